#!/usr/bin/env python3
"""A bad input for the own scan check: copies a netlist and puts the first spare flop's clock
pin on the clock net of the first scan flop that is not a spare.

    clock_a_spare.py IN.v OUT.v
"""
import re
import sys

FLOP = re.compile(r"(sg13g2_sdfrbp_1\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.S)
CLK = re.compile(r"\.CLK\s*\(\s*(.*?)\s*\)", re.S)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    clock = None
    spare = None
    for match in FLOP.finditer(text):
        name = match.group(2).lstrip("\\")
        pin = CLK.search(match.group(3))
        if not pin:
            continue
        if name.startswith("spare_"):
            spare = spare or match
        elif clock is None:
            clock = pin.group(1)
        if spare and clock:
            break
    if not (spare and clock):
        sys.exit("clock_a_spare: no spare flop or no clocked scan flop in the netlist")
    body = CLK.sub(f".CLK({clock})", spare.group(3), count=1)
    text = text[:spare.start(3)] + body + text[spare.end(3):]
    open(target, "w").write(text)
    print(f"clock_a_spare: {spare.group(2)} now on {clock}")


if __name__ == "__main__":
    main()
