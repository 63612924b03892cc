#!/usr/bin/env python3
"""Vt census of an ASAP7 netlist, DEF or OpenROAD database."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

FLAVOURS = ("R", "L", "SL", "SRAM")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CensusError(Exception):
    pass


def read_verilog(path):
    """Return the cell names of every leaf instance, through the module hierarchy."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        body = body[body.find(";") + 1:]
        cells = [m.group(1) for m in INSTANCE.finditer(body) if m.group(1) not in KEYWORDS]
        modules[match.group(1)] = cells
    if not modules:
        raise CensusError(f"{path}: no module found")
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CensusError(f"{path}: cannot tell the top module among {sorted(tops)[:5]}")

    counts = collections.Counter()

    def expand(name, times, depth):
        if depth > 64:
            raise CensusError(f"{path}: module hierarchy too deep at {name}")
        for cell in modules[name]:
            if cell in modules:
                expand(cell, times, depth + 1)
            else:
                counts[cell] += times

    expand(tops[0], 1, 0)
    return counts


def read_def(path):
    """Return the cell names of the COMPONENTS section."""
    counts = collections.Counter()
    inside = False
    declared = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                counts[words[2]] += 1
    if declared is None:
        raise CensusError(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise CensusError(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts


def read_odb(path):
    """Return the master names of every instance, by odb in openroad -python."""
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise CensusError("openroad is not installed, so an .odb cannot be read")
        result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__),
                                 "--dump-odb", path], capture_output=True, text=True)
        counts = collections.Counter()
        for line in result.stdout.splitlines():
            if line.startswith("MASTER "):
                _, name, count = line.split()
                counts[name] = int(count)
        if result.returncode != 0 or not counts:
            detail = " / ".join(result.stderr.strip().splitlines()[:2])
            raise CensusError(f"{path}: openroad could not read it ({detail})")
        return counts
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CensusError(f"{path}: not an OpenROAD database")
    counts = collections.Counter()
    for inst in database.getChip().getBlock().getInsts():
        counts[inst.getMaster().getName()] += 1
    return counts


def census(counts):
    """Sort cells by flavour; return the rows of the table and the SLVT count."""
    flavours = collections.Counter()
    others = collections.Counter()
    for cell, count in counts.items():
        match = CELL.search(cell)
        if match:
            flavours[match.group(1)] += count
        else:
            others[cell] += count
    cells = sum(flavours.values())
    rows = []
    for flavour in FLAVOURS:
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        rows.append((NAMES[flavour], flavours[flavour], f"{share:.1f}%"))
    for cell, count in sorted(others.items()):
        rows.append((cell, count, "macro or block"))
    rows.append(("standard cells", cells, ""))
    return rows, flavours["SL"], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v), DEF (.def) or database (.odb)")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--dump-odb", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_odb:
        for name, count in sorted(read_odb(args.design).items()):
            print(f"MASTER {name} {count}")
        return 0

    print(f"vt_census: reading {args.design}")
    try:
        if not os.path.isfile(args.design):
            raise CensusError(f"{args.design}: no such file")
        extension = os.path.splitext(args.design)[1]
        readers = {".v": read_verilog, ".def": read_def, ".odb": read_odb}
        if extension not in readers:
            raise CensusError(f"{args.design}: unknown kind {extension!r}")
        rows, slvt, cells = census(readers[extension](args.design))
        if cells == 0:
            raise CensusError(f"{args.design}: no ASAP7 standard cell found")
    except (CensusError, OSError, ValueError, IndexError) as error:
        print(f"vt_census: FAIL {error}")
        return 1

    width = max(len(row[0]) for row in rows)
    lines = [f"{'flavour':<{width}}  {'instances':>9}  share", "-" * (width + 20)]
    lines += [f"{name:<{width}}  {count:>9}  {share}" for name, count, share in rows]
    table = "\n".join(lines)
    print(table)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(f"Vt census of {args.design}\n\n{table}\n")
    if slvt:
        print(f"vt_census: FAIL {slvt} SLVT instances in {args.design}")
        return 1
    print(f"vt_census: PASS no SLVT instance among {cells} standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
