#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEFs of one layout, and the metal and via
layers that the differing wiring uses, for the record of a metal-only ECO.

    wires_changed.py BASE.def ECO.def

A net counts as changed when its routed shapes (the text of its routing statements) differ or
when it exists in one DEF only. Special nets (the supply grid) are compared the same way.
"""
import collections
import re
import sys

LAYER = re.compile(r"\b(Metal[1-5]|TopMetal[12])\b")
VIA = re.compile(r"\b(Via[1-4]|TopVia[12])\w*")


def nets(path):
    result = {}
    section = None
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                name = section + ":" + stripped.split()[1]
                body = []
            if name is not None:
                body.append(stripped)
                # a net's statement ends with a lone ';' or one after a space
                if stripped == ";" or stripped.endswith(" ;"):
                    result[name] = body
                    name = None
    if not result:
        sys.exit(f"wires_changed: no nets in {path}")
    return result


def main():
    base, eco = (nets(p) for p in sys.argv[1:3])
    changed = sorted(n for n in set(base) | set(eco) if base.get(n) != eco.get(n))
    layers = collections.Counter()
    for name in changed:
        for line in eco.get(name, []) + base.get(name, []):
            layers.update(LAYER.findall(line))
            layers.update(v.group(1) for v in VIA.finditer(line))
    print(f"{len(changed)} nets differ of {len(base)} in the base")
    for name in changed:
        print(f"  {name}")
    print("layers and vias in their wiring (both DEFs): " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))


if __name__ == "__main__":
    main()
