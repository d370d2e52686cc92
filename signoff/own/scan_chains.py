#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out through the scan data pins."""

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError, read_outputs

SCAN_FLOP = "sg13g2_sdfrbp_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CONSTANT = re.compile(r"^1'b[01]$")
SPARE_PREFIX = "spare_"


def following(netlist, loads, net):
    """Scan data pins and output ports that a net reaches through buffers and inverters."""
    flops, ports = [], []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.scan_outputs.get(net, []):
            ports.append((port, inverted))
        for instance, pin in loads.get(net, []):
            cell, pins = netlist.cells[instance]
            if cell == SCAN_FLOP and pin == "SCD":
                flops.append((instance, inverted))
            elif BUFFER.match(cell) and pin == "A":
                frontier.append((netlist.net(pins["X"]), inverted))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((netlist.net(pins["Y"]), not inverted))
    return flops, ports


def trace(netlist, loads, chain):
    """Flops of one chain in shift order, and whether scan_out sees the data inverted."""
    order = []
    net = netlist.net(f"scan_in[{chain}]")
    inverted = False
    on_chain = set()
    while True:
        flops, ports = following(netlist, loads, net)
        if len(flops) > 1:
            names = ", ".join(name for name, _ in flops[:4])
            raise NetlistError(f"chain {chain} forks after {len(order)} flops into {names}")
        if flops:
            instance, through_inverter = flops[0]
            if instance in on_chain:
                raise NetlistError(f"chain {chain} loops back to {instance}")
            if ports:
                raise NetlistError(f"chain {chain} reaches {ports[0][0]} before its last flop")
            on_chain.add(instance)
            order.append(instance)
            inverted ^= through_inverter
            net = netlist.net(netlist.cells[instance][1]["Q"])
            continue
        wanted = [(port, through) for port, through in ports if port == f"scan_out[{chain}]"]
        if not wanted:
            reached = ", ".join(port for port, _ in ports) or "nothing"
            raise NetlistError(f"chain {chain} ends after {len(order)} flops at {reached}, "
                               f"not at scan_out[{chain}]")
        return order, inverted ^ wanted[0][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog of the cells and macros")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", required=True, help="chain lengths for the shift bench")
    parser.add_argument("--plusargs", required=True, help="the same as simulator plusargs")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        loads, _ = netlist.loads_and_drivers(read_outputs(args.models))
        netlist.scan_outputs = {}
        for chain in range(args.chains):
            port = f"scan_out[{chain}]"
            if port not in netlist.ports:
                raise NetlistError(f"the netlist has no port {port}")
            netlist.scan_outputs.setdefault(netlist.net(port), []).append(port)

        chains = []
        chained = set()
        for chain in range(args.chains):
            order, inverted = trace(netlist, loads, chain)
            if not order:
                raise NetlistError(f"chain {chain} has no flops")
            chained.update(order)
            chains.append({"chain": chain, "length": len(order), "inverted": inverted,
                           "first": order[0], "last": order[-1]})
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    flops = [name for name, (cell, _) in netlist.cells.items() if re.match(r"sg13g2_\w*df\w*_\d+$", cell)]
    # Spare flops (name prefix spare_) whose clock pin a tie cell or a constant holds belong to
    # no chain by design; only those are left out, and the count is printed.
    tie_nets = {netlist.net(net) for cell, pins in netlist.cells.values() if TIE.match(cell)
                for pin, net in pins.items() if pin in ("L_LO", "L_HI")}
    spare_flops = [name for name in flops if name.startswith(SPARE_PREFIX)
                   and (netlist.net(netlist.cells[name][1].get("CLK", "")) in tie_nets
                        or CONSTANT.match(netlist.cells[name][1].get("CLK", "")))]
    flops = [name for name in flops if name not in spare_flops]
    if spare_flops:
        print(f"{len(spare_flops)} spare flops with a tied clock left out of the chains")
    plain_flops = [name for name in flops if netlist.cells[name][0] != SCAN_FLOP]
    unchained = [name for name in flops if name not in chained]

    for entry in chains:
        print(f"chain {entry['chain']}: {entry['length']} flops, {entry['first']} to {entry['last']}"
              + (", inverted at scan_out" if entry["inverted"] else ""))
    print(f"{len(chained)} of {len(flops)} flops on the chains")

    with open(args.json, "w") as out:
        json.dump({"netlist": args.netlist, "flops": len(flops), "chains": chains}, out, indent=1)
    with open(args.plusargs, "w") as out:
        for entry in chains:
            out.write(f"+length{entry['chain']}={entry['length']} +inverted{entry['chain']}={int(entry['inverted'])}\n")

    if plain_flops or unchained:
        for name in (plain_flops + unchained)[:10]:
            print(f"  not on a chain: {name} ({netlist.cells[name][0]})")
        print(f"FAIL scan chains: {len(unchained)} flops on no chain, {len(plain_flops)} not scan flops")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
