"""Net activity from a SAIF file, for one instance scope."""

import re

ENTRY = re.compile(r"\(\s*((?:\\.|[^\s()\\])+)\s+((?:\(\s*T[01XCZ]\w*\s+\d+\s*\)\s*)+)\)")
FIELD = re.compile(r"\(\s*(T[01XCZ]\w*)\s+(\d+)\s*\)")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path, scope):
    """Duration in ps and {net: {T0, T1, TX, TC, ...}} of the nets directly under scope."""
    text = open(path).read()
    found = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    scale = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}
    if not found or found.group(2) not in scale:
        raise SaifError(f"{path}: no TIMESCALE")
    unit = int(found.group(1)) * scale[found.group(2)]
    found = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not found:
        raise SaifError(f"{path}: no DURATION")
    duration = int(found.group(1)) * unit

    # Walk the instance tree down to the scope, then read its NET section.
    position = 0
    for level in scope.split("/"):
        found = re.compile(r"\(INSTANCE\s+" + re.escape(level) + r"\s").search(text, position)
        if not found:
            raise SaifError(f"{path}: no instance {level} of {scope}")
        position = found.end()
    found = re.compile(r"\(NET\s").search(text, position)
    if not found:
        raise SaifError(f"{path}: no NET section under {scope}")
    start = found.end()
    depth = 1
    end = start
    for end in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            break
    nets = {}
    for entry in ENTRY.finditer(text, start, end):
        fields = {key: int(value) for key, value in FIELD.findall(entry.group(2))}
        for key in ("T0", "T1", "TX", "TZ"):
            if key in fields:
                fields[key] *= unit
        nets[unescape(entry.group(1))] = fields
    if not nets:
        raise SaifError(f"{path}: no nets under {scope}")
    return duration, nets
