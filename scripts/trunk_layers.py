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

    segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: TAPER)?(?: \+ MASK \d)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)")
    checked = 0
    failures = []
    for name, text in nets_of(sys.argv[1]):
        if not TRUNK.match(name):
            continue
        checked += 1
        lengths = collections.Counter()
        for layer, x0, y0, x1, y1 in segment.findall(text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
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
