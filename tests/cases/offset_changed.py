#!/usr/bin/env python3
"""Offset comparison fault case: the generated table with the own-run offset
of its first SRAM row moved 10 ps later."""
import sys

lines = open(sys.argv[1]).read().splitlines()
begin = lines.index(".. offset-table begin")
end = lines.index(".. offset-table end")
for number in range(begin, end):
    cells = lines[number].split(", ")
    if len(cells) > 4 and cells[1] == '"SRAM"':
        offset = float(cells[3].strip('"'))
        cells[3] = f'"{offset + 10.0:.1f}"'
        lines[number] = ", ".join(cells)
        print(f"fault: {cells[0].strip()} own-run offset {offset:.1f} to {offset + 10.0:.1f} ps", file=sys.stderr)
        break
else:
    sys.exit("fault: no SRAM row to change")
print("\n".join(lines[begin:end + 1]))
