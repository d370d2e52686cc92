#!/usr/bin/env python3
"""Compare two LEF abstracts of the block for a drop-in: outline, pins, their order and shapes.

Size, origin, class and symmetry, and each pin's direction, use and shapes (layer and rectangle)
must be equal, pins in the same order. Antenna figures and obstructions may differ and are only
counted. Exits 1 on any difference, and 2 when a file holds no macro or no pin.

    compare_lef.py OLD.lef NEW.lef
"""
import re
import sys


def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        return None
    name, body = macro.groups()
    head = body.split("\n  PIN ", 1)[0]
    outline = {key: " ".join(v.strip() for v in re.findall(rf"^\s*{key}\s+([^;]*);", head, re.M)) for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY")}
    pins = []
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        fields = {key: " ".join(re.findall(rf"^\s*{key}\s+([^;]*);", pin_body, re.M)) for key in ("DIRECTION", "USE")}
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(v), 3) for v in found.group(1).split())))
        antenna = len(re.findall(r"^\s*ANTENNA\w+", pin_body, re.M))
        pins.append((pin, fields, sorted(shapes), antenna))
    obstructions = len(re.findall(r"^\s*RECT", body.split("\n  OBS", 1)[1], re.M)) if "\n  OBS" in body else 0
    return name, outline, pins, obstructions


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    old, new = read_macro(sys.argv[1]), read_macro(sys.argv[2])
    for path, macro in ((sys.argv[1], old), (sys.argv[2], new)):
        if macro is None or not macro[2]:
            print(f"lef: no macro or no pin in {path}")
            return 2
    differences = 0
    if old[0] != new[0]:
        print(f"lef: macro {old[0]} became {new[0]}")
        differences += 1
    for key in old[1]:
        if old[1][key] != new[1][key]:
            print(f"lef: {key} {old[1][key]} became {new[1][key]}")
            differences += 1
    old_names = [pin[0] for pin in old[2]]
    new_names = [pin[0] for pin in new[2]]
    for name in sorted(set(old_names) ^ set(new_names)):
        print(f"lef: pin {name} only in {sys.argv[1] if name in old_names else sys.argv[2]}")
        differences += 1
    common = [name for name in old_names if name in new_names]
    if common != [name for name in new_names if name in old_names]:
        print("lef: the pins are in another order")
        differences += 1
    new_pins = {pin[0]: pin for pin in new[2]}
    antenna_changed = 0
    for name, fields, shapes, antenna in old[2]:
        if name not in new_pins:
            continue
        _, new_fields, new_shapes, new_antenna = new_pins[name]
        if fields != new_fields:
            print(f"lef: pin {name} {fields} became {new_fields}")
            differences += 1
        if shapes != new_shapes:
            print(f"lef: pin {name} shapes {shapes[:2]} became {new_shapes[:2]}")
            differences += 1
        antenna_changed += antenna != new_antenna
    print(f"lef: {len(old_names)} and {len(new_names)} pins, outline {new[1]['SIZE']}; "
          f"{antenna_changed} pins with other antenna figures, obstruction rectangles {old[3]} and {new[3]}")
    print(f"lef: {'equal for a drop-in' if differences == 0 else f'{differences} differences'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
