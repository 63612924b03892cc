#!/usr/bin/env python3
"""Vt census of an ASAP7 netlist, DEF or OpenROAD database."""

import argparse
import collections
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("R", "L", "SL", "SRAM")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"(?:^|;)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# Instance classes, from the names that the flow gives its buffers
CLASSES = ("clock-tree buffers", "hold buffers", "fill, tap and decap cells", "other cells")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_|delaybuf_)")
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CensusError(Exception):
    pass


def read_verilog(path):
    """Return the top module and every leaf instance with its cell, through the module hierarchy."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        body = body[body.find(";") + 1:]
        instances = [(m.group(2).lstrip("\\"), m.group(1)) for m in INSTANCE.finditer(body)
                     if m.group(1) not in KEYWORDS]
        modules[match.group(1)] = instances
    if not modules:
        raise CensusError(f"{path}: no module found")
    used = {cell for instances in modules.values() for _, cell in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CensusError(f"{path}: cannot tell the top module among {sorted(tops)[:5]}")

    leaves = []

    def expand(name, prefix, depth):
        if depth > 64:
            raise CensusError(f"{path}: module hierarchy too deep at {name}")
        for instance, cell in modules[name]:
            if cell in modules:
                expand(cell, f"{prefix}{instance}/", depth + 1)
            else:
                leaves.append((prefix + instance, cell))

    expand(tops[0], "", 0)
    return tops[0], leaves


def read_def(path):
    """Return the design and the instances of the COMPONENTS section."""
    leaves = []
    inside = False
    declared = None
    design = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                leaves.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise CensusError(f"{path}: no COMPONENTS section")
    if len(leaves) != declared:
        raise CensusError(f"{path}: {len(leaves)} components read, {declared} declared")
    return design, leaves


def read_odb(path):
    """Return the block and every instance with its master, by odb in openroad -python."""
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise CensusError("openroad is not installed, so an .odb cannot be read")
        result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__),
                                 "--dump-odb", path], capture_output=True, text=True)
        design = None
        leaves = []
        for line in result.stdout.splitlines():
            if line.startswith("BLOCK\t"):
                design = line.split("\t")[1]
            elif line.startswith("INSTANCE\t"):
                _, name, master = line.split("\t")
                leaves.append((name, master))
        if result.returncode != 0 or design is None or not leaves:
            detail = " / ".join(result.stderr.strip().splitlines()[:2])
            raise CensusError(f"{path}: openroad could not read it ({detail})")
        return design, leaves
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise CensusError(f"{path}: not an OpenROAD database")
    block = database.getChip().getBlock()
    leaves = [(inst.getName(), inst.getMaster().getName()) for inst in block.getInsts()]
    return block.getName(), leaves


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


def read_sizes(platform):
    """Return the area in um2 of every cell and macro in the platform's LEF files."""
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not files:
        raise CensusError(f"{platform}/lef holds no LEF file")
    areas = {}
    for path in files:
        macro = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise CensusError(f"{path}: cannot read the size of {macro}: {line.strip()}")
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not any(CELL.search(name) for name in areas):
        raise CensusError(f"{platform}/lef holds no ASAP7 standard cell")
    return areas


def cell_area(cell, areas):
    if cell in areas:
        return areas[cell]

    # The platform has its SLVT files removed, so an SLVT cell takes the size of its RVT twin.
    # The kit draws the three flavours of a cell on one footprint.
    match = CELL.search(cell)
    if match and match.group(1) == "SL":
        twin = cell[:match.start(1)] + "R"
        if twin in areas:
            return areas[twin]
    return None


def classify(name, cell):
    leaf = name.rsplit("/", 1)[-1]
    if PHYSICAL_CELL.match(cell):
        return "fill, tap and decap cells"
    if CLOCK_NAME.match(name) and BUFFER_CELL.match(cell):
        return "clock-tree buffers"
    if HOLD_NAME.match(leaf) and cell.startswith("BUF"):
        return "hold buffers"
    return "other cells"


def detail(leaves, areas, path):
    """Count instances and area by class and flavour; list macros apart."""
    counts = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for name, cell in leaves:
        match = CELL.search(cell)
        if not match:
            macros[cell] += 1
            continue
        size = cell_area(cell, areas)
        if size is None:
            raise CensusError(f"{path}: the platform's LEF files give no size for {cell}")
        group = classify(name, cell)
        counts[group, match.group(1)] += 1
        area[group, match.group(1)] += size
    for group in CLASSES:
        for flavour in FLAVOURS:
            counts["all standard cells", flavour] += counts[group, flavour]
            area["all standard cells", flavour] += area[group, flavour]
    return counts, area, macros


def flavours_shown(results):
    shown = ["R", "L", "SL"]
    if any(result["counts"][group, "SRAM"] for result in results for group in CLASSES):
        shown.append("SRAM")
    return shown


def detail_rows(result, shown):
    rows = []
    for group in CLASSES + ("all standard cells",):
        row = [group]
        for flavour in shown:
            row.append(f"{result['counts'][group, flavour]}")
            if flavour != "SL":
                row.append(f"{result['area'][group, flavour]:.2f}")
        total = sum(result["area"][group, flavour] for flavour in FLAVOURS)
        row.append(f"{total:.2f}")
        rows.append(row)
    return rows


def detail_header(shown):
    header = ["Cells"]
    for flavour in shown:
        header.append(NAMES[flavour])
        if flavour != "SL":
            header.append(f"{NAMES[flavour]} area (um2)")
    return header + ["Area (um2)"]


def print_detail(result, shown):
    header = detail_header(shown)
    rows = detail_rows(result, shown)
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                        for index, cell in enumerate(row)))
    for macro, count in sorted(result["macros"].items()):
        print(f"{macro}: {count} macro or block instances")


def shown_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return absolute


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def write_rst(path, results, platform):
    shown = flavours_shown(results)
    title = "Vt census"
    lines = [title, "=" * len(title), ""]
    lines += [
        "This file is generated by ``scripts/vt_census.py``. It counts the standard cells of each "
        "level's synthesized netlist and of its final layout by threshold voltage, and takes their "
        f"area from the cell sizes in the platform's LEF files (``{shown_path(platform)}/lef``).",
        "",
        "Clock-tree buffers are the buffers and inverters whose names begin with ``clkbuf_``, "
        "``clock_`` or ``delaybuf_``, as clock tree synthesis and the project's clock scripts name "
        "them. Hold buffers are the buffers that timing repair names ``hold`` and a number. A final "
        "database also holds the fill, tap and decap cells, which a netlist leaves out.",
        "",
    ]
    slvt = sum(result["counts"]["all standard cells", "SL"] for result in results)
    if slvt:
        lines += [f"The files hold {slvt} SLVT instances, so the census fails.", ""]
    else:
        lines += ["No file holds an SLVT instance.", ""]

    # One section per level and layout
    sections = collections.OrderedDict()
    for result in results:
        sections.setdefault((result["design"], result["layout"]), []).append(result)
    for (design, layout), group in sections.items():
        heading = f"{design} ({layout})" if layout else design
        lines += [heading, "-" * len(heading), ""]
        for result in group:
            lines.append(f"This table counts ``{shown_path(result['path'])}`` (SHA-256 ``{result['digest'][:16]}``).")
            lines.append("")
            lines += [".. list-table::", "   :header-rows: 1", ""]
            for row in [detail_header(shown)] + detail_rows(result, shown):
                lines.append(f"   * - {row[0]}")
                lines += [f"     - {cell}" for cell in row[1:]]
            lines.append("")
            if result["macros"]:
                macros = ", ".join(f"{count} ``{macro}``" for macro, count in sorted(result["macros"].items()))
                lines += [f"The file also holds {macros}, which the census leaves out.", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def split_design(argument):
    """Split LAYOUT=PATH into its layout name and path."""
    if os.path.exists(argument) or "=" not in argument:
        return "", argument
    layout, path = argument.split("=", 1)
    return layout, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", metavar="design",
                        help="Verilog netlist (.v), DEF (.def) or database (.odb), "
                             "optionally as LAYOUT=PATH to name its layout")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--detail", action="store_true",
                        help="also count clock-tree buffers, hold buffers and areas by flavour")
    parser.add_argument("--rst", help="write the detailed census of every design to this file")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "platform", "asap7"),
                        help="platform folder whose lef/ gives the cell sizes")
    parser.add_argument("--dump-odb", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_odb:
        design, leaves = read_odb(args.designs[0])
        print(f"BLOCK\t{design}")
        for name, master in leaves:
            print(f"INSTANCE\t{name}\t{master}")
        return 0

    # Read the cell sizes once
    areas = None
    if args.detail or args.rst:
        try:
            areas = read_sizes(args.platform)
        except (CensusError, OSError, ValueError) as error:
            print(f"vt_census: FAIL {error}")
            return 1
        print(f"vt_census: read the sizes of {len(areas)} cells and macros from {shown_path(args.platform)}/lef")

    results = []
    failures = 0
    unread = 0
    outputs = []
    for argument in args.designs:
        layout, path = split_design(argument)
        print(f"vt_census: reading {path}")
        try:
            if not os.path.isfile(path):
                raise CensusError(f"{path}: no such file")
            extension = os.path.splitext(path)[1]
            readers = {".v": read_verilog, ".def": read_def, ".odb": read_odb}
            if extension not in readers:
                raise CensusError(f"{path}: unknown kind {extension!r}")
            design, leaves = readers[extension](path)
            counts = collections.Counter(cell for _, cell in leaves)
            rows, slvt, cells = census(counts)
            if cells == 0:
                raise CensusError(f"{path}: no ASAP7 standard cell found")
            if areas is not None:
                classes, area, macros = detail(leaves, areas, path)
        except (CensusError, OSError, ValueError, IndexError) as error:
            print(f"vt_census: FAIL {error}")
            failures += 1
            unread += 1
            continue

        width = max(len(row[0]) for row in rows)
        lines = [f"{'flavour':<{width}}  {'instances':>9}  share", "-" * (width + 20)]
        lines += [f"{name:<{width}}  {count:>9}  {share}" for name, count, share in rows]
        table = "\n".join(lines)
        print(table)
        outputs.append(f"Vt census of {path}\n\n{table}\n")

        # Show clock-tree and hold buffers and areas
        if areas is not None:
            result = {"design": design, "layout": layout, "path": path, "digest": digest(path),
                      "counts": classes, "area": area, "macros": macros}
            results.append(result)
            print_detail(result, flavours_shown([result]))
            for group in CLASSES:
                if classes[group, "SL"]:
                    print(f"vt_census: FAIL {classes[group, 'SL']} SLVT instances among the {group} of {path}")

        if slvt:
            print(f"vt_census: FAIL {slvt} SLVT instances in {path}")
            failures += 1
        else:
            print(f"vt_census: PASS no SLVT instance among {cells} standard cells")

    if args.out and outputs:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(outputs))
    if args.rst:
        if unread:
            print(f"vt_census: {args.rst} is not written, as {unread} design(s) could not be read")
        else:
            write_rst(args.rst, results, args.platform)
            print(f"vt_census: wrote {args.rst}")
    if len(args.designs) > 1:
        print(f"vt_census: {len(args.designs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
