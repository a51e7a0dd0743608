#!/usr/bin/env python3
"""Bump feed points for the top's IR analysis."""
# Rewrites the sources of [power] in signoff/suwannee_tm.toml. Each bump is a
# pad of PAD_UM whose via array lands on the M9 strap of its rail, so the feed
# is that strap under the pad, given as points 1.3 um apart (sign-off makes a
# strap-wide square of each).
import pathlib
import re
import sys

PAD_UM = 12.0
STEP_UM = 1.3
PITCH_UM = 50.0
COLUMNS = 17
ROWS = 8
BUMPS = {
    # rail: (x of the first bump column, y of the first bump row)
    "VDD": (13.264, 25.0),
    "VSS": (10.864, 50.0),
}


def points(x0, y0):
    count = int(round((PAD_UM - 1.6) / STEP_UM)) + 1
    offsets = [-(count - 1) * STEP_UM / 2 + k * STEP_UM for k in range(count)]
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = x0 + PITCH_UM * column
            y = y0 + PITCH_UM * row
            for offset in offsets:
                yield f'["M9", {x:.3f}, {y + offset:.3f}]'


def block():
    lines = []
    for rail, (x0, y0) in BUMPS.items():
        items = list(points(x0, y0))
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(items), 6):
            tail = "," if start + 6 < len(items) else ""
            lines.append("  " + ", ".join(items[start:start + 6]) + tail)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    path = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/suwannee_tm.toml")
    text = path.read_text()
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"bump_sources: no sources block in {path}")
    path.write_text(pattern.sub(lambda _: block(), text, count=1))
    print(f"bump_sources: wrote {2 * ROWS * COLUMNS} bumps of {PAD_UM} um to {path}")


if __name__ == "__main__":
    main()
