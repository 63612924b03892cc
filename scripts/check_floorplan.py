#!/usr/bin/env python3
"""Hold a placed design and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passes += 1
            print(f"  pass  {what}")
        else:
            self.misses.append(f"{what}: {detail}" if detail else what)
            print(f"  MISS  {what}" + (f": {detail}" if detail else ""))
        return ok


def read_settings(path):
    """Read the plain assignments of a flow configuration (config.mk)."""
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(odb, path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    elif path.endswith(".def"):
        if not lefs:
            raise RuntimeError("a DEF needs the LEF files named in the targets")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"LEF {lef} is missing")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        raise RuntimeError(f"unknown kind of design file {path}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macro_key(name, keys):
    for key in keys:
        if re.search(rf"(^|[./]){re.escape(key)}([./]|$)", name):
            return key
    return None


def pin_side(inst):
    """The edge of the placed macro that carries its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, _ = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    if all(abs(x - box.xMin()) < abs(x - box.xMax()) for x in xs):
        return "west"
    if all(abs(x - box.xMax()) < abs(x - box.xMin()) for x in xs):
        return "east"
    return f"mixed (mean x {middle})"


def check_utilization(block, targets, checker):
    print("utilization")
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    percent = 100.0 * used / core_area
    low, high = targets["min_pct"], targets["max_pct"]
    checker.check(low <= percent <= high, f"utilization {percent:.1f}% within {low}% to {high}%",
                  f"{used:.0f} um2 of cells, taps and macros in {core_area:.0f} um2 of core")


def check_macros(block, targets, settings, checker):
    print("macros")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    checker.check(len(macros) == targets["count"], f"{targets['count']} macros",
                  f"found {len(macros)}")
    keys = sorted({key for pair in targets["facing_pairs"] + targets["stacks"] for key in pair})
    named = {}
    for inst in macros:
        key = macro_key(inst.getName(), keys)
        if key:
            named[key] = inst
    checker.check(set(named) == set(keys), "every named macro found",
                  f"missing {sorted(set(keys) - set(named))}")

    # Placement, core and overlaps
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        checker.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and inside,
                      f"{inst.getName()} fixed inside the core",
                      f"status {inst.getPlacementStatus()}, box {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if overlap:
                checker.check(False, f"{first.getName()} clear of {second.getName()}", "they overlap")

    # Keep-outs: no standard cell within the halo
    halo_x = round(targets["halo_x_um"] * block.getDbUnitsPerMicron())
    halo_y = round(targets["halo_y_um"] * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        intruders = []
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            other = cell.getBBox()
            if (other.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < other.xMax()
                    and other.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < other.yMax()):
                intruders.append(cell.getName())
        checker.check(not intruders,
                      f"{inst.getName()} keep-out {targets['halo_x_um']} x {targets['halo_y_um']} um",
                      f"{len(intruders)} cells inside, such as {intruders[:3]}")

    # Orientation: each pair's pin edges face one channel
    for west_key, east_key in targets["facing_pairs"]:
        if west_key not in named or east_key not in named:
            continue
        west, east = named[west_key], named[east_key]
        west_box, east_box = west.getBBox(), east.getBBox()
        sides = (pin_side(west), pin_side(east))
        channel = um(block, east_box.xMin() - west_box.xMax())
        same_row = west_box.yMin() < east_box.yMax() and east_box.yMin() < west_box.yMax()
        checker.check(sides == ("east", "west") and same_row,
                      f"{west_key} ({west.getOrient()}) and {east_key} ({east.getOrient()}) face each other",
                      f"pin edges {sides[0]} and {sides[1]}, same row {same_row}")
        checker.check(channel >= targets["min_channel_um"],
                      f"channel {west_key}|{east_key} {channel:.2f} um, at least {targets['min_channel_um']} um")
    for upper_key, lower_key in targets["stacks"]:
        if upper_key not in named or lower_key not in named:
            continue
        upper, lower = named[upper_key].getBBox(), named[lower_key].getBBox()
        checker.check(upper.xMin() == lower.xMin() and upper.yMin() >= lower.yMax(),
                      f"{upper_key} straight above {lower_key}",
                      f"x {um(block, upper.xMin()):.3f} against {um(block, lower.xMin()):.3f}")

    # Row halo of the flow
    for name, target in (("MACRO_ROWS_HALO_X", targets["halo_x_um"]), ("MACRO_ROWS_HALO_Y", targets["halo_y_um"])):
        value = settings.get(name)
        checker.check(value is not None and float(value) >= target, f"flow setting {name} = {value}, at least {target}")


def check_pins(block, rules, checker):
    print("pins")
    die = block.getDieArea()
    misplaced = {}
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(base, pattern) for pattern in rule["ports"])), None)
        if rule is None:
            unmatched.append(name)
            continue
        pins = list(bterm.getBPins())
        problems = []
        if not pins:
            problems.append("no pin")
        for pin in pins:
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                problems.append("not placed")
            for box in pin.getBoxes():
                sides = []
                if box.yMax() == die.yMax():
                    sides.append("north")
                if box.yMin() == die.yMin():
                    sides.append("south")
                if box.xMin() == die.xMin():
                    sides.append("west")
                if box.xMax() == die.xMax():
                    sides.append("east")
                if rule["edge"] not in sides:
                    problems.append(f"on {'/'.join(sides) or 'no edge'}")
                if box.getTechLayer().getName() != rule["layer"]:
                    problems.append(f"on {box.getTechLayer().getName()}")
                if "center_within_um" in rule:
                    offset = um(block, abs((box.xMin() + box.xMax()) - (die.xMin() + die.xMax())) / 2)
                    if offset > rule["center_within_um"]:
                        problems.append(f"{offset:.2f} um from the middle")
        if problems:
            misplaced[name] = f"{', '.join(sorted(set(problems)))} (wanted {rule['edge']} {rule['layer']})"
    checker.check(not unmatched, "every signal port has a planned edge", f"unplanned {unmatched[:5]}")
    for rule in rules:
        names = [name for name in misplaced if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in rule["ports"])]
        detail = "; ".join(f"{name} {misplaced[name]}" for name in names[:5])
        checker.check(not names, f"{' '.join(rule['ports'])} on the {rule['edge']} edge, {rule['layer']}",
                      f"{len(names)} ports misplaced: {detail}")


def trace_loads(net, seen):
    """SI pins reached from a net, through buffers and inverters only."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        term = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and term == "SI":
            reached.append(inst)
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    reached += trace_loads(other.getNet(), seen)
    return reached


def clock_port(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|INV|ICG|HB)", drivers[0].getInst().getMaster().getName()):
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
    return None


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None and reaches_port(other.getNet(), port, seen):
                    return True
    return False


def check_scan(block, targets, checker):
    print("scan")
    plain = []
    scan = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        if SCAN_FLOP.match(master):
            scan.append(inst)
        elif not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in targets["plain_flops"]):
            plain.append(f"{inst.getName()} ({master})")
    checker.check(not plain, f"{len(scan)} flops are scan flops, none left plain",
                  f"{len(plain)} plain flops, such as {plain[:3]}")

    # Scan enable on every scan flop
    unconnected = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
    checker.check(not unconnected, f"SE of every scan flop connected",
                  f"{len(unconnected)} open, such as {unconnected[:3]}")

    # Follow each chain from its input port to its output port, on one clock
    on_chain = {}
    lengths = []
    for entry in targets["chains"]:
        chain, clock = entry.split(":")
        port_in = block.findBTerm(f"{targets['in_port']}[{chain}]")
        port_out = f"{targets['out_port']}[{chain}]"
        if port_in is None or port_in.getNet() is None:
            checker.check(False, f"chain {chain} starts at {targets['in_port']}[{chain}]", "no such connected port")
            lengths.append(0)
            continue
        net = port_in.getNet()
        length = 0
        problem = ""
        clocks = set()
        last = None
        while True:
            if reaches_port(net, port_out, set()):
                break
            following = trace_loads(net, set())
            if len(following) != 1:
                problem = f"after {length} flops the chain reaches {len(following)} scan inputs"
                break
            flop = following[0]
            if flop.getName() in on_chain:
                problem = f"{flop.getName()} is already on chain {on_chain[flop.getName()]}"
                break
            on_chain[flop.getName()] = chain
            clocks.add(clock_port(flop.findITerm("CLK")))
            last = flop
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problem = f"{flop.getName()} has an open QN"
                break
        checker.check(not problem and length > 0, f"chain {chain} runs from {targets['in_port']}[{chain}] to {port_out}",
                      problem or "no flop on it")
        checker.check(clocks == {clock}, f"chain {chain} holds only flops on {clock}", f"clocks {sorted(map(str, clocks))}")
        if last is not None:
            ends = [p for p in targets.get("not_last", []) if fnmatch.fnmatchcase(last.getName(), p)]
            checker.check(not ends, f"chain {chain} does not end on a synchronizer's first stage", last.getName())
        lengths.append(length)
    missing = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    checker.check(not missing, f"every scan flop on a chain ({sum(lengths)} of {len(scan)})",
                  f"{len(missing)} off every chain, such as {missing[:3]}")
    if lengths:
        by_clock = {}
        for entry, length in zip(targets["chains"], lengths):
            by_clock.setdefault(entry.split(":")[1], []).append(length)
        for clock, group in sorted(by_clock.items()):
            checker.check(max(group) - min(group) <= targets["max_imbalance"],
                          f"{clock} chain lengths {group} differ by at most {targets['max_imbalance']}")


def check_routing(block, targets, settings, checker):
    print("routing layers")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(targets["top_layer"]).getRoutingLevel()
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(name)
        layer = tech.findLayer(value) if value else None
        checker.check(layer is not None and 1 <= layer.getRoutingLevel() <= top,
                      f"flow setting {name} = {value}, within M1 to {targets['top_layer']}")
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    checker.check(not high, f"every port pin at or below {targets['top_layer']}", f"above it: {sorted(high)[:5]}")
    supply_high = set()
    signal_high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    supply_high.add(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    signal_high.add(net.getName())
                    break
    checker.check(not supply_high, f"supply wiring at or below {targets['top_layer']}",
                  f"above it on {sorted(supply_high)}")
    checker.check(not signal_high, f"signal wiring at or below {targets['top_layer']}",
                  f"{len(signal_high)} nets above it, such as {sorted(signal_high)[:3]}")
    for kind in ("POWER", "GROUND"):
        supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() == kind]
        layers = {box.getTechLayer().getName() for bterm in supplies for pin in bterm.getBPins() for box in pin.getBoxes()}
        checker.check(supplies and layers == {targets["supply_pin_layer"]},
                      f"{kind.lower()} pins on {targets['supply_pin_layer']} for the level above",
                      f"pins on {sorted(layers) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed database (.odb) or DEF")
    parser.add_argument("--targets", required=True, help="floorplan targets (TOML)")
    parser.add_argument("--config", required=True, help="the level's flow configuration (config.mk)")
    args = parser.parse_args()

    try:
        global odb
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_floorplan: FAIL openroad is not installed")
            return 1
        command = [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith(("OpenROAD ", "Features ", "This program", "Components of", "[WARNING ORD-0039]"))]
        print("\n".join(lines))
        if result.returncode != 0 and "check_floorplan:" not in result.stdout:
            print("check_floorplan: FAIL openroad stopped:", " / ".join(result.stderr.strip().splitlines()[:3]))
            return 1
        return result.returncode

    print(f"check_floorplan: {args.design} against {args.targets}")
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        settings = read_settings(args.config)
        block = load(odb, args.design, targets.get("lefs", []))
    except (OSError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL {error}")
        return 1

    checker = Checker()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    checker.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced, such as {unplaced[:3]}")
    check_utilization(block, targets["utilization"], checker)
    check_macros(block, targets["macros"], settings, checker)
    check_pins(block, targets["pins"], checker)
    check_scan(block, targets["scan"], checker)
    check_routing(block, targets["routing"], settings, checker)

    if checker.misses:
        print(f"check_floorplan: FAIL {len(checker.misses)} of {len(checker.misses) + checker.passes} checks missed")
        for miss in checker.misses:
            print(f"  {miss}")
        return 1
    print(f"check_floorplan: PASS {checker.passes} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
