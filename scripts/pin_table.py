#!/usr/bin/env python3
# Pin tables by edge
#
# Usage: scripts/pin_table.py SLICE_LEF TOP_DEF
# Prints reStructuredText tables of the slice's pins from its abstract and of the top's pins
# from its final DEF, edge by edge, with the supply pins and the slice row. Of the DEF only the
# DIEAREA line and the COMPONENTS and PINS sections are read. Any line of the LEF, or of those
# DEF sections, that is not understood stops the script, and so does a signal pin off the edge.
import collections
import re
import sys

GAP_UM = 5.0
LANE_BUSES = ("_data", "_be", "_mask")
SUPPLIES = ("VDD", "VSS")


class TableError(Exception):
    pass


def progress(text):
    print(f"pin_table: {text}", file=sys.stderr, flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}") from error


# LEF abstract
LEF_SKIP = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE MICRONS|END UNITS|FOREIGN|"
                      r"CLASS|ORIGIN|SYMMETRY|SITE|SHAPE|END LIBRARY)\b")
LEF_RECT = re.compile(r"^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$")


def read_lef(path):
    """Return the macro's size, its pins {name: (direction, use, [(layer, box)])} and its
    obstruction layers."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for number, raw in read_lines(path):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or LEF_SKIP.match(line):
            continue
        if re.match(r"^MACRO\s+\S+$", line):
            continue
        if match := re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", line):
            size = (float(match[1]), float(match[2]))
        elif match := re.match(r"^PIN\s+(\S+)$", line):
            pin = match[1]
            pins[pin] = ["", "", []]
        elif match := re.match(r"^DIRECTION\s+(\S+)\s*;$", line):
            pins[pin][0] = match[1]
        elif match := re.match(r"^USE\s+(\S+)\s*;$", line):
            pins[pin][1] = match[1]
        elif line == "PORT":
            layer = None
        elif line == "OBS":
            in_obs = True
        elif match := re.match(r"^LAYER\s+(\S+)\s*;$", line):
            layer = match[1]
            if in_obs:
                obstructions.append(layer)
        elif match := LEF_RECT.match(line):
            if layer is None:
                raise TableError(f"{where}: a rectangle without a layer")
            if not in_obs:
                pins[pin][2].append((layer, tuple(float(value) for value in match.groups())))
        elif line == "END":
            in_obs = False
            layer = None
        elif match := re.match(r"^END\s+(\S+)$", line):
            if pin is not None and match[1] == pin:
                pin = None
        else:
            raise TableError(f"{where}: line not understood: {line}")
    if size is None:
        raise TableError(f"{path}: no SIZE")
    if not pins:
        raise TableError(f"{path}: no PIN")
    return size, pins, obstructions


# DEF
DEF_COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) "
                           r"\( (-?\d+) (-?\d+) \) (\S+) ;$")
DEF_PIN = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$")
DEF_LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
DEF_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def read_def(path):
    """Return the die box, the placed slices and the pins {name: (direction, use, [(layer,
    box)])}, with boxes in um."""
    units = None
    die = None
    slices = []
    pins = {}
    section = None
    pin = None
    shapes = []
    lines = 0
    for number, raw in read_lines(path):
        lines = number
        line = raw.strip()
        where = f"{path}:{number}"
        if number % 500_000 == 0:
            progress(f"{path}: line {number:,}")
        if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line):
            units = int(match[1])
        elif line.startswith("DIEAREA"):
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
            if not match or units is None:
                raise TableError(f"{where}: DIEAREA not understood: {line}")
            die = tuple(int(value) / units for value in match.groups())
        elif re.match(r"^(COMPONENTS|PINS) \d+ ;$", line):
            section = line.split()[0]
        elif line in ("END COMPONENTS", "END PINS"):
            section = None
        elif section == "COMPONENTS" and line:
            match = DEF_COMPONENT.match(line)
            if not match:
                raise TableError(f"{where}: component not understood: {line}")
            if match[2] == "wcc_slice":
                slices.append((match[1], int(match[4]) / units, int(match[5]) / units, match[6]))
        elif section == "PINS" and line:
            if match := DEF_PIN.match(line):
                pin = match[1]
                shapes = []
                pins[pin] = [match[3], match[4], []]
            elif line == "+ PORT":
                continue
            elif match := DEF_LAYER.match(line):
                shapes.append((match[1], [int(value) for value in match.groups()[1:]]))
            elif match := DEF_PLACE.match(line):
                if pin is None or match[4] != "N":
                    raise TableError(f"{where}: placement without a pin or not in N: {line}")
                x, y = int(match[2]), int(match[3])
                for layer, (lx, ly, ux, uy) in shapes:
                    box = ((x + lx) / units, (y + ly) / units, (x + ux) / units, (y + uy) / units)
                    pins[pin][2].append((layer, box))
                pin = None
            else:
                raise TableError(f"{where}: pin line not understood: {line}")
    if die is None:
        raise TableError(f"{path}: no DIEAREA")
    if not pins:
        raise TableError(f"{path}: no PINS section")
    progress(f"{path}: {lines:,} lines, {len(pins)} pins, {len(slices)} slices")
    return die, sorted(slices, key=lambda item: item[1]), pins


# Grouping
def edge_of(name, shapes, die):
    """Return the edge that a signal pin touches, its layer and its place along the edge."""
    lx0, ly0, ux0, uy0 = die
    for layer, (lx, ly, ux, uy) in shapes:
        if abs(ly - ly0) < 1e-6:
            return "south", layer, (lx + ux) / 2
        if abs(uy - uy0) < 1e-6:
            return "north", layer, (lx + ux) / 2
        if abs(lx - lx0) < 1e-6:
            return "west", layer, (ly + uy) / 2
        if abs(ux - ux0) < 1e-6:
            return "east", layer, (ly + uy) / 2
    raise TableError(f"pin {name} touches no edge")


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


def run_key(name, by_role):
    """Pins of one key that follow each other on an edge form one row: byte lanes apart from
    control pins, or, without roles, every pin alike."""
    base, _ = split_bit(name)
    return "lanes" if by_role and base.endswith(LANE_BUSES) else "control"


def ranges(bits):
    """Write sorted bit numbers as [high:low] spans, highest first."""
    spans = []
    for bit in sorted(bits):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return [f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(spans)]


def members(names):
    buses = collections.OrderedDict()
    for name in names:
        base, bit = split_bit(name)
        buses.setdefault(base, [])
        if bit is not None:
            buses[base].append(bit)
    parts = []
    for base, bits in buses.items():
        if bits:
            parts.extend(f"``{base}{span}``" for span in ranges(bits))
        else:
            parts.append(f"``{base}``")
    return ", ".join(parts)


def signal_rows(pins, die, by_role):
    """Return rows (edge, members, count, layer, from, to, step) of the signal pins."""
    placed = collections.defaultdict(list)
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or name in SUPPLIES:
            continue
        if not shapes:
            raise TableError(f"pin {name} has no shape")
        edge, layer, place = edge_of(name, shapes, die)
        placed[edge].append((place, name, layer))
    rows = []
    for edge in ("north", "south", "west", "east"):
        run = []
        for place, name, layer in sorted(placed[edge]):
            if run and (run_key(name, by_role) != run_key(run[-1][1], by_role) or place - run[-1][0] > GAP_UM):
                rows.append((edge, run))
                run = []
            run.append((place, name, layer))
        if run:
            rows.append((edge, run))
    table = []
    for edge, run in rows:
        places = [place for place, _, _ in run]
        layers = sorted({layer for _, _, layer in run})
        steps = [b - a for a, b in zip(places, places[1:])]
        step = f"{min(steps):.3f}" if steps else ""
        table.append((edge, members([name for _, name, _ in run]), str(len(run)), ", ".join(layers),
                      f"{places[0]:.3f}", f"{places[-1]:.3f}", step))
    return table


def supply_rows(pins):
    """Return rows (net, layer, direction, count, width, length, pitch, from, to) of the supply
    straps, where the length is the most common one and the shorter pieces are counted apart."""
    table = []
    for net in SUPPLIES:
        if net not in pins:
            raise TableError(f"no supply pin {net}")
        by_layer = collections.defaultdict(list)
        for layer, box in pins[net][2]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            for direction in ("horizontal", "vertical"):
                straps = [box for box in boxes if ((box[2] - box[0]) > (box[3] - box[1])) == (direction == "horizontal")]
                if not straps:
                    continue
                axis = 1 if direction == "horizontal" else 0
                middles = sorted((box[axis] + box[axis + 2]) / 2 for box in straps)
                widths = sorted({round(box[axis + 2] - box[axis], 3) for box in straps})
                pitches = collections.Counter(round(b - a, 3) for a, b in zip(middles, middles[1:]))
                pitch = f"{pitches.most_common(1)[0][0]:.3f}" if pitches else ""
                lengths = collections.Counter(round(box[3 - axis] - box[1 - axis], 3) for box in straps)
                length, full = lengths.most_common(1)[0]
                count = f"{full}" if full == len(straps) else f"{full}, and {len(straps) - full} shorter"
                table.append((net, layer, direction, count, ", ".join(f"{w:.3f}" for w in widths),
                              f"{length:.3f}", pitch, f"{middles[0]:.3f}", f"{middles[-1]:.3f}"))
    return table


def list_table(title, header, rows):
    lines = [f".. {title}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) != 3:
        print("usage: scripts/pin_table.py SLICE_LEF TOP_DEF", file=sys.stderr)
        return 2
    lef_path, def_path = argv[1], argv[2]
    signal_header = ("Edge", "Pins", "Count", "Layer", "From (um)", "To (um)", "Least pitch (um)")
    supply_header = ("Net", "Layer", "Straps", "Count", "Width (um)", "Length (um)", "Pitch (um)",
                     "First (um)", "Last (um)")

    progress(f"reading {lef_path}")
    size, slice_pins, obstructions = read_lef(lef_path)
    progress(f"slice {size[0]} x {size[1]} um, {len(slice_pins)} pins, obstructions on {' '.join(obstructions)}")
    slice_die = (0.0, 0.0, size[0], size[1])
    print(list_table(f"slice signal pins, generated by scripts/pin_table.py from the slice abstract",
                     signal_header, signal_rows(slice_pins, slice_die, True)))
    print(list_table("slice supply pins, generated by scripts/pin_table.py from the slice abstract",
                     supply_header, supply_rows(slice_pins)))

    progress(f"reading {def_path}")
    die, slices, top_pins = read_def(def_path)
    progress(f"top {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(list_table("top signal pins, generated by scripts/pin_table.py from the top's final DEF",
                     signal_header, signal_rows(top_pins, die, False)))
    print(list_table("top supply pins, generated by scripts/pin_table.py from the top's final DEF",
                     supply_header, supply_rows(top_pins)))
    slice_rows = [(name, f"{x:.3f}", f"{y:.3f}", orient) for name, x, y, orient in slices]
    print(list_table("slice row, generated by scripts/pin_table.py from the top's final DEF",
                     ("Instance", "Origin x (um)", "Origin y (um)", "Orientation"), slice_rows))
    progress("done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except TableError as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        sys.exit(1)
