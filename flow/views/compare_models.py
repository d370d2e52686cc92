#!/usr/bin/env python3
"""Compare two Liberty timing models of the block, pin by pin.

For every pin that both models have, it reads the pin capacitance and, for each arc (related
pin and timing type), the first entry of each delay or constraint table (the smallest slew and
load), the larger of rise and fall. It prints, for each
timing type, how many arcs moved and the largest change with its pin, then the largest pin
capacitance change. Pins or arcs that only one model has are listed. It exits 1 when a model
holds no pin or no arc, so an unread file never looks like "no change".

    compare_models.py OLD.lib NEW.lib
"""
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def blocks(text, start):
    """Yield (name, body) of each 'pin("name") { ... }' group, by brace count."""
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text[start:]):
        begin = start + match.end()
        depth = 1
        pos = begin
        while depth and pos < len(text):
            if text[pos] == "{":
                depth += 1
            elif text[pos] == "}":
                depth -= 1
            pos += 1
        yield match.group(1), text[begin:pos - 1]


def timing_groups(body):
    for match in re.finditer(r"\btiming\(\)\s*\{", body):
        begin = match.end()
        depth = 1
        pos = begin
        while depth and pos < len(body):
            if body[pos] == "{":
                depth += 1
            elif body[pos] == "}":
                depth -= 1
            pos += 1
        yield body[begin:pos - 1]


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in blocks(text, 0):
        cap = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)", body, re.M)
        arcs = {}
        for group in timing_groups(body):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not related or not kind:
                continue
            worst = None
            for table in TABLES:
                for values in re.findall(table + r"\([^)]*\)\s*\{\s*values\(([^;]*)\);", group):
                    numbers = [float(v) for v in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values)]
                    if numbers:
                        top = numbers[0]
                        worst = top if worst is None else max(worst, top)
            if worst is not None:
                key = (related.group(1), kind.group(1))
                arcs[key] = max(worst, arcs.get(key, worst))
        pins[name] = (float(cap.group(1)) if cap else None, arcs)
    return pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    old, new = read_model(sys.argv[1]), read_model(sys.argv[2])
    for path, model in ((sys.argv[1], old), (sys.argv[2], new)):
        if not model or not any(arcs for _, arcs in model.values()):
            print(f"compare: no pin or no arc read from {path}")
            return 1
    changes = {}
    only = []
    for pin in sorted(set(old) | set(new)):
        if pin not in old or pin not in new:
            only.append(f"{pin} only in {'the new' if pin in new else 'the old'} model")
            continue
        old_arcs, new_arcs = old[pin][1], new[pin][1]
        for key in sorted(set(old_arcs) | set(new_arcs)):
            if key not in old_arcs or key not in new_arcs:
                only.append(f"{pin} arc {key[1]} from {key[0]} only in {'the new' if key in new_arcs else 'the old'} model")
                continue
            changes.setdefault(key[1], []).append((new_arcs[key] - old_arcs[key], pin, key[0], old_arcs[key], new_arcs[key]))
    for kind in sorted(changes):
        rows = changes[kind]
        low = min(rows)
        high = max(rows)
        mean = sum(r[0] for r in rows) / len(rows)
        print(f"compare {kind}: {len(rows)} arcs, mean change {mean:+.3f} ns, "
              f"from {low[0]:+.3f} ({low[1]}, {low[3]:.3f} to {low[4]:.3f}) "
              f"to {high[0]:+.3f} ns ({high[1]}, {high[3]:.3f} to {high[4]:.3f})")
    caps = [(new[p][0] - old[p][0], p, old[p][0], new[p][0]) for p in old
            if p in new and old[p][0] is not None and new[p][0] is not None]
    if caps:
        low, high = min(caps), max(caps)
        print(f"compare capacitance: {len(caps)} pins, from {low[0]*1000:+.1f} fF ({low[1]}) "
              f"to {high[0]*1000:+.1f} fF ({high[1]}, {high[2]*1000:.1f} to {high[3]*1000:.1f} fF)")
    for line in only:
        print(f"compare: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
