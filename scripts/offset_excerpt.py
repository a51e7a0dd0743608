#!/usr/bin/env python3
"""Offset tables written by scripts/checks/offset_table.tcl and
scripts/checks/flat_timing.tcl.

usage:
  offset_excerpt.py excerpt TABLE.rst TITLE SOURCE > EXCERPT.rst
  offset_excerpt.py merge --out OUT.rst TABLE.rst ...
  offset_excerpt.py compare GENERATED.rst DOCUMENT.rst

excerpt writes a run record's excerpt of one session's table: the SRAM rows
in full and the other rows summed up. TITLE is its heading, SOURCE a
sentence naming the run and database.

merge joins the SS and FF tables of the partition's and the top's own runs
and of the flat run into the table that doc/integration.rst holds, one row
per scheduled element of every partition copy and of the top. --without
"CONTEXT CORNER" writes a table whose session did not finish as "not run"
cells, and says so in the table's text.

compare checks that a generated table matches the copy in a document.
"""
import argparse
import csv
import re
import sys

COLUMNS = ["clock pin", "kind", "arrival (ps)", "offset (ps)", "plan (ps)",
           "setup in (ps)", "hold in (ps)", "setup out (ps)", "hold out (ps)"]
CAPTION = ".. list-table:: Scheduled clock offsets of "
PARTITIONS = [f"u_port{i}" for i in range(8)]
BEGIN = ".. offset-table begin"
END = ".. offset-table end"
SLACKS = ["setup in", "setup out", "hold in", "hold out"]
SLACK_INDEX = {"setup in": 5, "hold in": 6, "setup out": 7, "hold out": 8}
MEAN = re.compile(r"``([^`]+)`` (-?[0-9.]+) ps over ([0-9]+) flops")


class TableError(Exception):
    pass


def rows(lines):
    """Return a list-table's rows as lists of cell texts."""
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


def read_table(path):
    """Read one session's table as a dict with context, corner, mode,
    parasitics, notes, means and rows."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    body = rows(lines)
    if not body or body[0] != COLUMNS:
        raise TableError(f"{path}: header is not {COLUMNS}")
    body = body[1:]
    for row in body:
        if len(row) != len(COLUMNS):
            raise TableError(f"{path}: row {row[0]} has {len(row)} cells")
    notes = [l for l in lines if l.startswith("Each arrival") or l.startswith("Offsets are taken")]
    if len(notes) != 2:
        raise TableError(f"{path}: the arrival and reference notes are missing")
    captions = [l for l in lines if l.startswith(CAPTION)]
    if len(captions) != 1:
        raise TableError(f"{path}: the table's caption is missing")
    fields = captions[0][len(CAPTION):].split(", ", 3)
    if len(fields) != 4 or not fields[1].endswith(" corner") or not fields[2].endswith(" mode"):
        raise TableError(f"{path}: caption '{captions[0]}' is not 'context, corner, mode, parasitics'")
    means = {key: (float(mean), int(count)) for key, mean, count in MEAN.findall(notes[1])}
    return {"path": path, "context": fields[0], "corner": fields[1].split()[0],
            "mode": fields[2].split()[0], "parasitics": fields[3], "notes": notes,
            "means": means, "rows": {row[0].strip("`"): row for row in body}}


def excerpt(args):
    table = read_table(args.table)
    body = list(table["rows"].values())
    sram = [r for r in body if r[1] == "SRAM"]
    others = [r for r in body if r[1] != "SRAM"]
    if not sram:
        raise TableError(f"{args.table}: no SRAM rows")
    context = table["context"]
    flat = context.endswith(" flat")
    target = "flat-timing" if flat else f"offset-table-{context}"
    script = "flat_timing.tcl" if flat else "offset_table.tcl"
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Made by ``scripts/offset_excerpt.py`` from the table that "
          f"``make {target}`` (``scripts/checks/{script}``) writes. {args.source}")
    print("This excerpt keeps the SRAM rows and sums up the others. Setup and hold")
    print('"in" are the worst slacks of paths ending at the element, "out" of paths')
    print("starting from it.")
    print()
    for note in table["notes"]:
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
            return min(float(r[i]) for r in group if r[i] not in ("", "-", "none"))
        offsets = [float(r[3]) for r in group]
        print(f"{kind} rows ({len(group)}): offsets {min(offsets):.1f} to {max(offsets):.1f} ps; "
              f"worst slack setup in {worst(5):.1f}, hold in {worst(6):.1f}, "
              f"setup out {worst(7):.1f}, hold out {worst(8):.1f} ps.")
        print()
    negative = [(r[0], c) for r in body for c, v in zip(COLUMNS[5:], r[5:])
                if v not in ("", "-", "none") and float(v) < 0]
    print(f"Slacks below zero in the table: {len(negative)}.")


def merge(args):
    tables = {}
    for path in args.tables:
        table = read_table(path)
        if table["mode"] != "func":
            raise TableError(f"{path}: mode {table['mode']}, the merged table is of the functional mode")
        key = (table["context"], table["corner"])
        if key in tables:
            raise TableError(f"{path}: a second table of {key[0]} at {key[1]}")
        tables[key] = table
    needed = [(context, corner) for context in ("port_sched", "suwannee_tm", "suwannee_tm flat")
              for corner in ("SS", "FF")]
    without = [tuple(entry.rsplit(" ", 1)) for entry in args.without]
    for key in without:
        if key not in needed or key[1] == "SS" or key in tables:
            raise TableError(f"--without '{' '.join(key)}' names no FF table that is left out")
        tables[key] = None
    missing = [f"{context} at {corner}" for context, corner in needed if (context, corner) not in tables]
    if missing:
        raise TableError(f"no table of {', '.join(missing)}")

    # Pair each flat element with its element in its level's own run
    partition = tables[("port_sched", "SS")]["rows"]
    top = tables[("suwannee_tm", "SS")]["rows"]
    flat = tables[("suwannee_tm flat", "SS")]["rows"]
    expected = [f"{copy}/{name}" for copy in PARTITIONS for name in partition] + list(top)
    absent = [name for name in expected if name not in flat]
    extra = [name for name in flat if name not in expected]
    if absent or extra:
        raise TableError(f"flat and own-run elements differ: {len(absent)} only in the own runs "
                         f"{absent[:3]}, {len(extra)} only in the flat run {extra[:3]}")
    for (context, corner), table in tables.items():
        if table is None:
            continue
        reference = tables[(context, "SS")]["rows"]
        if set(table["rows"]) != set(reference):
            raise TableError(f"{table['path']}: elements differ from the SS table of {context}")

    def own(name):
        head, _, rest = name.partition("/")
        return ("port_sched", rest) if head in PARTITIONS and rest in partition else ("suwannee_tm", name)

    header = ["clock pin", "kind", "plan (ps)", "offset, own run (ps)", "offset, flat (ps)"]
    header += [f"{run} {corner} {slack}" for run in ("own", "flat") for corner in ("SS", "FF") for slack in SLACKS]
    lines = [BEGIN, "",
             "Generated by ``make offset-table`` (``scripts/checks/offset_table.tcl``,",
             "``scripts/checks/flat_timing.tcl`` and ``scripts/offset_excerpt.py``) in the",
             "functional mode. ``make offset-check`` compares it with a fresh run.",
             *([f"Sessions that did not finish, whose columns read \"not run\": {', '.join(' '.join(key) for key in without)}."]
               if without else []),
             "", ".. csv-table:: Mean flop arrival at SS, the reference of the offsets",
             '   :header: "run", "flops in", "clock", "mean arrival (ps)", "flops"', ""]
    for context, run in (("port_sched", "own"), ("suwannee_tm", "own"), ("suwannee_tm flat", "flat")):
        for key, (mean, count) in tables[(context, "SS")]["means"].items():
            group, _, clock = key.rpartition(" ")
            group = group or ("top" if context.startswith("suwannee_tm") else "partition")
            lines.append(f'   "{run}", "{group}", "{clock}", {mean:.1f}, {count}')
    lines += ["", ".. csv-table:: Scheduled clock offsets and slack at each scheduled element",
              "   :header: " + ", ".join(f'"{title}"' for title in header), ""]
    counts, negative = {}, 0
    for name in expected:
        context, own_name = own(name)
        own_rows = {corner: tables[(context, corner)]["rows"][own_name] if tables[(context, corner)]
                    else None for corner in ("SS", "FF")}
        flat_rows = {corner: tables[("suwannee_tm flat", corner)]["rows"][name] if tables[("suwannee_tm flat", corner)]
                     else None for corner in ("SS", "FF")}
        kind = own_rows["SS"][1]
        if flat_rows["SS"][1] != kind:
            raise TableError(f"{name}: {kind} in the own run, {flat_rows['SS'][1]} in the flat run")
        counts[kind] = counts.get(kind, 0) + 1
        cells = [f"``{name}``", kind, own_rows["SS"][4], own_rows["SS"][3], flat_rows["SS"][3]]
        for table_rows in (own_rows, flat_rows):
            for corner in ("SS", "FF"):
                cells += [table_rows[corner][SLACK_INDEX[slack]] if table_rows[corner] else "not run"
                          for slack in SLACKS]
        negative += sum(1 for cell in cells[5:] if cell not in ("none", "not run") and float(cell) < 0)
        lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    lines += ["", END]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"offset_table: {len(expected)} scheduled elements ({summary}), {negative} slacks below zero; wrote {args.out}")


def block(path):
    """The generated block of a file, as its lines, or an error."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        raise TableError(f"{path}: no single '{BEGIN}' ... '{END}' block")
    return lines[lines.index(BEGIN):lines.index(END) + 1]


def cells(lines):
    """Rows of the block's tables by (table, first cell), and its text lines."""
    found, text, table = {}, [], 0
    for line in lines:
        if line.startswith(".. csv-table::"):
            table += 1
        if line.startswith("   ") and not line.startswith("   :"):
            row = next(csv.reader([line.strip()], skipinitialspace=True))
            key = (table, row[0] if table == 2 else ", ".join(row[:3]))
            if key in found:
                raise TableError(f"row '{key[1]}' appears twice")
            found[key] = row
        else:
            text.append(line)
    return found, text


def compare(args):
    generated, generated_text = cells(block(args.generated))
    committed, committed_text = cells(block(args.document))
    differences = []
    if generated_text != committed_text:
        differences.append("the text around the tables differs")
    for key in generated.keys() - committed.keys():
        differences.append(f"{key[1]} only in the generated table")
    for key in committed.keys() - generated.keys():
        differences.append(f"{key[1]} only in the committed copy")
    header = None
    for key in sorted(generated.keys() & committed.keys()):
        new, old = generated[key], committed[key]
        if len(new) != len(old):
            differences.append(f"{key[1]}: {len(new)} cells against {len(old)}")
            continue
        for column, (a, b) in enumerate(zip(new, old)):
            try:
                same = abs(float(a) - float(b)) <= args.tolerance + 1e-9
            except ValueError:
                same = a == b
            if not same:
                differences.append(f"{key[1]} column {column + 1}: {a} generated, {b} committed")
    rows_compared = len(generated.keys() & committed.keys())
    if differences:
        print(f"check: FAIL offset table matches {args.document} ({len(differences)} differences "
              f"over {rows_compared} rows, such as: {'; '.join(differences[:5])})")
        print("offset_compare: FAIL")
        return 1
    print(f"check: PASS offset table matches {args.document} ({rows_compared} rows, "
          f"within {args.tolerance} ps)")
    print("offset_compare: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("excerpt")
    command.add_argument("table")
    command.add_argument("title")
    command.add_argument("source")
    command = commands.add_parser("merge")
    command.add_argument("--out", required=True)
    command.add_argument("--without", action="append", default=[])
    command.add_argument("tables", nargs="+")
    command = commands.add_parser("compare")
    command.add_argument("generated")
    command.add_argument("document")
    command.add_argument("--tolerance", type=float, default=0.1)
    args = parser.parse_args()
    try:
        status = {"excerpt": excerpt, "merge": merge, "compare": compare}[args.command](args)
    except (TableError, ValueError, IndexError) as error:
        name = "offset_compare" if args.command == "compare" else "offset_table"
        print(f"check: FAIL {name} cannot run ({error})")
        print(f"{name}: FAIL")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
