#!/usr/bin/env python3
# mclk trunk layers on the routed top
#
# Usage: scripts/trunk_layers.py DEF
# Every net of the trunk, its branches, the band arms and their feeders must run on M6 and M7
# with the trunk's non-default rule. Below M6 only the pin access at each buffer may lie, 2 um
# a pin at most; a net no longer than that may lie below M6 entirely.
import collections
import re
import sys

TRUNK = re.compile(r"^clock_(trunk|half|pair|slice_west|slice_east|branch|band_west|band_east)")
RULE = "clock_trunk_rule"
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
LOW_LIMIT_UM_PER_PIN = 2.0


def nets_of(path):
    """Yield (name, text) for every net of the DEF's NETS section."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- ") and current:
                yield current[0].split()[1], " ".join(current)
                current = []
            current.append(text)
    if current:
        yield current[0].split()[1], " ".join(current)


VIA = re.compile(r"^VIA(\d)(\d)$")
POINT = re.compile(r"^\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)$")


def route_lengths(text, units):
    """Wire length per layer of one net's regular routing.

    Each ROUTED or NEW statement is a layer, optional TAPER, TAPERRULE, STYLE or MASK words,
    then points and via names in any order: consecutive points make a wire on the current
    layer, a via takes the path to its other layer, a RECT patch adds no length and a VIRTUAL
    point moves the path without metal, as DEF has it. A via whose layers its name does not
    give, or any other word, raises ValueError, so that a route that is not understood is never
    counted as short.
    """
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ (?!MASK)[A-Z]| ;|$)", text)
    lengths = collections.Counter()
    if not routing:
        return lengths
    body = re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD) ", "", routing.group(0)[2:])
    for statement in re.split(r"\s+NEW\s+", body):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens or not re.match(r"^M\d$", tokens[0]):
            raise ValueError(f"statement '{statement[:40]}' has no metal layer")
        layer = int(tokens[0][1:])
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in ("TAPER", "+"):
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
                continue
            if token == "RECT":
                # A metal patch around the last point, four offsets: no wire length
                if index >= len(tokens) or len(tokens[index].strip("()").split()) != 4:
                    raise ValueError("RECT without four offsets")
                index += 1
                continue
            if token == "VIRTUAL":
                # A jump to the next point with no metal
                point = POINT.match(tokens[index]) if index < len(tokens) else None
                if not point or last is None:
                    raise ValueError("VIRTUAL without a point")
                x, y = point.group(1), point.group(2)
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                index += 1
                continue
            point = POINT.match(token)
            if point:
                x, y = point.group(1), point.group(2)
                if last is None:
                    if x == "*" or y == "*":
                        raise ValueError("a path starts with '*'")
                    last = (int(x), int(y))
                    continue
                here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[f"M{layer}"] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
                last = here
                continue
            via = VIA.match(token)
            if via:
                low, high = int(via.group(1)), int(via.group(2))
                if layer not in (low, high):
                    raise ValueError(f"via {token} does not touch M{layer}")
                layer = high if layer == low else low
                continue
            raise ValueError(f"word '{token}' not understood")
    return lengths


def main():
    if len(sys.argv) != 2:
        print("usage: trunk_layers.py DEF")
        return 2
    units = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    if units is None:
        print("trunk layers: FAIL, no UNITS line in the DEF")
        return 1

    checked = 0
    failures = []
    for name, text in nets_of(sys.argv[1]):
        if not TRUNK.match(name):
            continue
        checked += 1
        try:
            lengths = route_lengths(text, units)
        except ValueError as error:
            failures.append(f"{name}: routing not parsed ({error})")
            continue
        low = sum(length for layer, length in lengths.items() if layer in LOW_LAYERS)
        pins = len(re.findall(r"\( (?!PIN)\S+ \S+ \)", text.split(" + ")[0]))
        limit = LOW_LIMIT_UM_PER_PIN * max(pins, 1)
        upper = lengths["M6"] + lengths["M7"]
        summary = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        print(f"trunk layers: {name}: {summary}")
        if RULE not in text:
            failures.append(f"{name} has no {RULE}")
        if low > limit:
            failures.append(f"{name} has {low:.1f} um below M6, {limit:.0f} um allowed for {pins} pins")
        # A net no longer than its pin access needs no M6 or M7: an arm drives its feeders
        # beside it, and a slice buffer stands under its slice pin.
        if upper == 0.0 and low > limit:
            failures.append(f"{name} has no wire on M6 or M7")
    if checked == 0:
        print("trunk layers: FAIL, no trunk net found")
        return 1
    for failure in failures:
        print(f"trunk layers: FAIL, {failure}")
    print(f"trunk layers: {checked} nets checked, {len(failures)} failures")
    return 1 if failures else 0


sys.exit(main())
