# Slice timing view before the clock tree

# Before the slice's tree exists, write_timing_model gives mclk the load of every clock pin
# (about 1 pF) and clock-tree arcs of the unbuffered net (2 to 5 ns). The tree will drive that
# load from one root buffer, so the view drops those arcs and gives mclk the input capacitance
# of that buffer. The other arcs are timed with ideal clocks, as the slice's placement is.
import re
import sys

ROOT_PIN_FF = 2.0

for path in sys.argv[1:]:
    with open(path) as handle:
        text = handle.read()
    start = text.find('pin("mclk")')
    if start < 0:
        sys.exit(f"views_pre_tree: no mclk pin in {path}")
    end = text.find('pin("', start + 1)
    block = text[start:end]

    # Drop the clock tree arcs and set the root load
    trimmed, arcs = re.subn(r"\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (?:min|max)_clock_tree_path;.*?\n      \}", "", block, flags=re.S)
    trimmed, loads = re.subn(r"capacitance : [0-9.]+;", f"capacitance : {ROOT_PIN_FF};", trimmed, count=1)
    if arcs != 2 or loads != 1:
        sys.exit(f"views_pre_tree: {path}: expected 2 clock tree arcs and one capacitance, found {arcs} and {loads}")
    with open(path, "w") as handle:
        handle.write(text[:start] + trimmed + text[end:])
    print(f"views_pre_tree: {path}: dropped the clock tree arcs, mclk load {ROOT_PIN_FF} fF")
