# Slice timing view pin slew limit

# Usage: views_pin_slew.py LIMIT_PS LIBERTY...
# Gives every data input of the slice view a max_transition, so that the top's repair holds the
# nets into the slice pins to the transition at which the view's slow corner was written. The
# clock pin keeps the top's clock slew limit.
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: views_pin_slew.py LIMIT_PS LIBERTY...")
limit = float(sys.argv[1])

for path in sys.argv[2:]:
    with open(path) as handle:
        text = handle.read()
    if "max_transition" in text:
        sys.exit(f"views_pin_slew: {path} already has a max_transition")

    # Add the limit after each input direction, except in the clock pin's group
    count = 0
    out = []
    group = None
    for line in text.split("\n"):
        match = re.match(r'\s*(?:pin|bus)\("([^"]+)"\)', line)
        if match:
            group = match.group(1)
        out.append(line)
        if line.strip() == "direction : input;" and group != "mclk":
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.1f};")
            count += 1
    if count == 0:
        sys.exit(f"views_pin_slew: no input pin found in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"views_pin_slew: {path}: max_transition {limit:.1f} ps on {count} input pins and buses")
