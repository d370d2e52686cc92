"""Rewrites the except list of the [frozen] table in an ECO's sign-off configuration from the
cells that the ECO scripts reported as removed (changes.txt of each stage's last round)."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--changes', action='append', required=True)
parser.add_argument('--toml', required=True)
args = parser.parse_args()

removed = list(dict.fromkeys(line.split()[1] for path in args.changes for line in open(path) if line.startswith('removed ')))
items = [f'"{name}"' for name in removed]
lines = []
current = ''
for item in items:
    if current and len(current) + len(item) + 2 > 96:
        lines.append(current.rstrip())
        current = ''
    current += item + ', '
lines.append(current.rstrip().rstrip(','))
block = 'except = [\n  ' + '\n  '.join(lines) + '\n]'

text = open(args.toml).read()
text, count = re.subn(r'except = \[\n(?:.*?\n)?\]', lambda _: block, text, count=1, flags=re.S)
if count != 1:
    raise SystemExit(f'no except list in {args.toml}')
open(args.toml, 'w').write(text)
print(f'{args.toml}: {len(removed)} removed cells in the except list')
