#!/usr/bin/env python3
"""Write the run-record excerpt of an offset table made by
scripts/checks/offset_table.tcl: the SRAM rows in full and the select-loop
and useful-skew rows summed up.

usage: offset_excerpt.py TABLE.rst TITLE SOURCE > EXCERPT.rst
TITLE is the excerpt's heading, SOURCE a sentence naming the run and database.
"""
import sys

COLUMNS = ["clock pin", "kind", "arrival (ps)", "offset (ps)", "plan (ps)",
           "setup in (ps)", "hold in (ps)", "setup out (ps)", "hold out (ps)"]


def rows(lines):
    """Return the table's rows as lists of cell texts."""
    out, row = [], None
    for line in lines:
        if line.startswith("   * - "):
            if row is not None:
                out.append(row)
            row = [line[len("   * - "):].strip()]
        elif line.startswith("     - ") and row is not None:
            row.append(line[len("     - "):].strip())
    if row is not None:
        out.append(row)
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    table, title, source = sys.argv[1:]
    lines = open(table).read().splitlines()
    body = rows(lines)
    if not body or body[0] != COLUMNS:
        sys.exit(f"offset_excerpt: {table}: header is not {COLUMNS}")
    body = body[1:]
    for row in body:
        if len(row) != len(COLUMNS):
            sys.exit(f"offset_excerpt: {table}: row {row[0]} has {len(row)} cells")
    notes = [l for l in lines if l.startswith("Each arrival") or l.startswith("Offsets are taken")]
    if len(notes) != 2:
        sys.exit(f"offset_excerpt: {table}: the arrival and reference notes are missing")
    captions = [l for l in lines if l.startswith(".. list-table:: Scheduled clock offsets of ")]
    if len(captions) != 1:
        sys.exit(f"offset_excerpt: {table}: the table's caption is missing")
    level = captions[0].split(" of ", 1)[1].split(",", 1)[0]
    sram = [r for r in body if r[1] == "SRAM"]
    others = [r for r in body if r[1] != "SRAM"]
    if not sram:
        sys.exit(f"offset_excerpt: {table}: no SRAM rows")
    print(title)
    print("=" * len(title))
    print()
    print(f"Made by ``scripts/offset_excerpt.py`` from the table that "
          f"``make offset-table-{level}`` (``scripts/checks/offset_table.tcl``) writes. {source}")
    print("This excerpt keeps the SRAM rows and sums up the others. Setup and hold")
    print('"in" are the worst slacks of paths ending at the element, "out" of paths')
    print("starting from it.")
    print()
    for note in notes:
        print(note)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [COLUMNS] + sram:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
    for kind in sorted({r[1] for r in others}):
        group = [r for r in others if r[1] == kind]
        def worst(i):
            return min(float(r[i]) for r in group if r[i] not in ("", "-"))
        offsets = [float(r[3]) for r in group]
        print(f"{kind} rows ({len(group)}): offsets {min(offsets):.1f} to {max(offsets):.1f} ps; "
              f"worst slack setup in {worst(5):.1f}, hold in {worst(6):.1f}, "
              f"setup out {worst(7):.1f}, hold out {worst(8):.1f} ps.")
        print()
    negative = [(r[0], c) for r in body for c, v in zip(COLUMNS[5:], r[5:])
                if v not in ("", "-") and float(v) < 0]
    print(f"Slacks below zero in the table: {len(negative)}.")


if __name__ == "__main__":
    main()
