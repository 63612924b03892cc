#!/usr/bin/env python3
"""Clock skew with on-chip variation, from the sinks and tree of one clock latency session."""

import argparse
import sys


def read_table(path, header):
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != "\t".join(header):
            sys.exit(f"clock_skew: {path}: unknown header '{first}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"clock_skew: {path}: line {number} has {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"clock_skew: {path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"clock_skew: {where}: '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sinks.tsv of a session")
    parser.add_argument("tree", help="tree.tsv of the same session")
    args = parser.parse_args()

    sinks = read_table(args.sinks, ["group", "place", "pin", "late_ps", "early_ps", "driver"])
    tree = read_table(args.tree, ["node", "parent", "late_ps", "early_ps"])

    # Read the tree and the credit at each driver
    parent = {}
    credit = {}
    for row in tree:
        node = row["node"]
        if node in parent:
            sys.exit(f"clock_skew: tree node {node} appears twice")
        parent[node] = row["parent"]
        credit[node] = number(row["late_ps"], node) - number(row["early_ps"], node)
    roots = [node for node, up in parent.items() if up == "-"]
    if len(roots) != 1:
        sys.exit(f"clock_skew: the tree has {len(roots)} roots")
    for node, up in parent.items():
        if up != "-" and up not in parent:
            sys.exit(f"clock_skew: the parent {up} of {node} is not in the tree")

    # Give each tree node its depth, and refuse loops
    depth = {roots[0]: 0}
    for node in parent:
        chain = []
        step = node
        while step not in depth:
            chain.append(step)
            step = parent[step]
            if len(chain) > len(parent):
                sys.exit(f"clock_skew: the tree has a loop through {node}")
        for index, each in enumerate(reversed(chain)):
            depth[each] = depth[step] + index + 1

    # Carry each branch's latest late and earliest early sink up the tree
    # Each node keeps its two best children on each side, so that the worst pair through it
    # can be taken from two different children.
    late_best = {node: [] for node in parent}
    early_best = {node: [] for node in parent}

    def offer(table, node, value, child, pin, keep_high):
        entries = table[node]
        entries.append((value, child, pin))
        entries.sort(key=lambda entry: -entry[0] if keep_high else entry[0])
        del entries[2:]

    for index, row in enumerate(sinks):
        driver = row["driver"]
        if driver not in parent:
            sys.exit(f"clock_skew: the driver {driver} of {row['pin']} is not in the tree")
        late = number(row["late_ps"], row["pin"])
        early = number(row["early_ps"], row["pin"])
        child = ("sink", index)
        offer(late_best, driver, late, child, row["pin"], True)
        offer(early_best, driver, early, child, row["pin"], False)

    worst = None
    for node in sorted(parent, key=lambda each: -depth[each]):
        for late, late_child, late_pin in late_best[node]:
            for early, early_child, early_pin in early_best[node]:
                if late_child == early_child:
                    continue
                skew = late - early - credit[node]
                if worst is None or skew > worst[0]:
                    worst = (skew, late, early, credit[node], late_pin, early_pin, node)
        up = parent[node]
        if up == "-":
            continue
        if late_best[node]:
            value, _, pin = late_best[node][0]
            offer(late_best, up, value, ("node", node), pin, True)
            value, _, pin = early_best[node][0]
            offer(early_best, up, value, ("node", node), pin, False)

    if worst is None:
        sys.exit("clock_skew: fewer than two sinks")
    skew, late, early, common_credit, late_pin, early_pin, node = worst
    print(f"skew_ps {skew:.1f}")
    print(f"late_ps {late:.1f}")
    print(f"early_ps {early:.1f}")
    print(f"credit_ps {common_credit:.1f}")
    print(f"late_pin {late_pin}")
    print(f"early_pin {early_pin}")
    print(f"common_node {node}")


if __name__ == "__main__":
    main()
