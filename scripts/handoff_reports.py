#!/usr/bin/env python3
"""Hand-off timing and IR drop reports"""

import argparse
import csv
import glob
import json
import math
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Checks of the slack table: name, path type and record kind
CHECKS = (
    ("setup", "max", "setup"),
    ("hold", "min", "hold"),
    ("output setup", "max", "output setup"),
    ("output hold", "min", "output hold"),
)
PATH_CHECKS = ("setup", "hold")

# The report rounds slack to 0.1 ps, and the slack table keeps 1 fs.
ROUNDING = 0.00006

STAGE = re.compile(r"^(?P<numbers>[\s\d.\-]*?)\s(?P<edge>[v^])\s(?P<pin>\S+)(?:\s\((?P<cell>[^)]*)\))?\s*$")
EXTERNAL = re.compile(r"^\s*(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+[v^]?\s*input external delay\s*$")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time\s*$")
REQUIRED = re.compile(r"^\s*(-?[\d.]+)\s+data required time\s*$")
MISSES = re.compile(r"(\d+) of (\d+) endpoints miss, by (-?[\d.]+) ns in all")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def say(message):
    print(f"handoff_reports: {message}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    require(path)
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise ReportError(f"{path} is empty")
    return text


def require(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ReportError(f"{path} is empty")


def shown(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(ROOT + os.sep):
        return os.path.relpath(absolute, ROOT)
    return absolute


def ordered(names, preferred):
    known = [name for name in preferred if name in names]
    return known + sorted(name for name in names if name not in preferred)


def read_slack_table(path):
    """Return the worst slack of each endpoint by check, and the macro instances."""
    lines = read_text(path).splitlines()

    # Reject a table cut short
    if lines[-1].strip() != "end":
        raise ReportError(f"{path} does not close with its 'end' line, so it is cut short")

    # Collect slack records and macro instances
    worst = {kind: {} for _, _, kind in CHECKS}
    stated = {}
    macros = {}
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{index}"
        if fields[0] == "slack":
            if len(fields) != 7:
                raise ReportError(f"{where}: a slack record has {len(fields)} fields, not 7")
            _, path_type, kind, _, value, endpoint, startpoint = fields
            slack = number(value, where)
            stated.setdefault(path_type, slack)
            stated[path_type] = min(stated[path_type], slack)
            if kind not in worst:
                continue
            if endpoint not in worst[kind] or slack < worst[kind][endpoint][0]:
                worst[kind][endpoint] = (slack, startpoint)
        elif fields[0] == "worst":
            if len(fields) != 3:
                raise ReportError(f"{where}: a worst record has {len(fields)} fields, not 3")
            stated[f"worst {fields[1]}"] = number(fields[2], where)
        elif fields[0] == "cell":
            if len(fields) < 4:
                raise ReportError(f"{where}: a cell record names no instance")
            if not STANDARD_CELL.search(fields[1]):
                for instance in fields[3:]:
                    macros[instance] = fields[1]

    # Hold the records to the table's own worst lines
    for path_type in ("max", "min"):
        if f"worst {path_type}" not in stated:
            raise ReportError(f"{path} has no 'worst {path_type}' line")
        if path_type not in stated:
            raise ReportError(f"{path} has no {path_type} slack record")
        if abs(stated[path_type] - stated[f"worst {path_type}"]) > 1e-9:
            raise ReportError(f"{path}: the worst {path_type} slack is {stated[f'worst {path_type}']} "
                              f"but the records give {stated[path_type]}")
    for name, _, kind in CHECKS:
        if not worst[kind]:
            raise ReportError(f"{path} has no {kind} slack record")
    return worst, macros


def on_macro(pin, macros):
    return pin.rsplit("/", 1)[0] in macros


def summarize(endpoints, macros):
    """Return WNS, TNS, failing and total endpoints, and which figures rest on a macro."""
    worst_endpoint = min(endpoints, key=lambda endpoint: endpoints[endpoint][0])
    worst_slack, worst_start = endpoints[worst_endpoint]
    failing = {endpoint: record for endpoint, record in endpoints.items() if record[0] < 0}
    return {
        "wns": worst_slack,
        "tns": sum(record[0] for record in failing.values()),
        "failing": len(failing),
        "endpoints": len(endpoints),
        "endpoint": worst_endpoint,
        "startpoint": worst_start,
        "wns_estimate": on_macro(worst_endpoint, macros) or on_macro(worst_start, macros),
        "tns_estimate": any(on_macro(endpoint, macros) or on_macro(record[1], macros)
                            for endpoint, record in failing.items()),
    }


def described(lines, index, label):
    """Return the name after a label and its description in parentheses."""
    rest = lines[index][len(label):].strip()
    name, _, description = rest.partition(" ")
    description = description.strip()
    if not description and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
        description = lines[index + 1].strip()
    return name, description.strip("()")


def read_paths(path):
    """Split a path report into paths with their header, stages and slack."""
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path} holds no path")
    paths = []
    for number_of_path, first in enumerate(starts, 1):
        last = starts[number_of_path] if number_of_path < len(starts) else len(lines)
        block = lines[first:last]
        where = f"{path}, path {number_of_path} at line {first + 1}"
        found = {"stages": []}
        for index, line in enumerate(block):
            if line.startswith("Startpoint:"):
                found["start"], found["start_text"] = described(block, index, "Startpoint:")
            elif line.startswith("Endpoint:"):
                found["end"], found["end_text"] = described(block, index, "Endpoint:")
            elif line.startswith("Path Group:"):
                found["group"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                found["type"] = line.split(":", 1)[1].strip()
            elif "arrival" in found:
                if REQUIRED.match(line) and "required" not in found:
                    found["required"] = number(REQUIRED.match(line).group(1), where)
                elif SLACK.match(line):
                    found["slack"] = number(SLACK.match(line).group(1), where)
            elif ARRIVAL.match(line):
                found["arrival"] = number(ARRIVAL.match(line).group(1), where)
            elif EXTERNAL.match(line):
                match = EXTERNAL.match(line)
                found["stages"].append(("input external delay", "", number(match.group("delay"), where)))
            elif STAGE.match(line) and "type" in found:
                match = STAGE.match(line)
                values = match.group("numbers").split()
                if len(values) < 3:
                    raise ReportError(f"{where}: cannot read the stage line '{line.strip()}'")
                delay = number(values[-2], where)
                found["stages"].append((match.group("pin"), match.group("cell") or "", delay))
        for key in ("start", "end", "group", "type", "arrival", "required", "slack"):
            if key not in found:
                raise ReportError(f"{where} has no {key} line, so the report is cut short or changed")
        found["stages"] = data_stages(found, where)
        paths.append(found)
    return paths


def data_stages(found, where):
    """Keep the stages from the launch pin or the input delay to the endpoint."""
    for index, (pin, _, _) in enumerate(found["stages"]):
        if pin == "input external delay":
            return found["stages"][index:]
        if pin == found["start"] or pin.startswith(found["start"] + "/"):
            return found["stages"][index + 1:]
    raise ReportError(f"{where}: no stage reaches the startpoint {found['start']}")


def worst_path(paths, summary, path_type, report):
    """Find the reported path of the slack table's worst endpoint."""
    for path in paths:
        if path["type"] != path_type or not path["stages"]:
            continue
        if path["stages"][-1][0] == summary["endpoint"] and abs(path["slack"] - summary["wns"]) <= ROUNDING:
            return path
    raise ReportError(f"{report} holds no path to {summary['endpoint']} with slack {summary['wns']:.4f} ns, "
                      "the worst of the slack table")


def read_timing(signoff, figures, checks):
    """Read each mode and corner of the timing folder."""
    items = {item.get("name"): item for item in checks.get("slack", {}).get("items", [])}
    timing = os.path.join(signoff, "timing")
    if not os.path.isdir(timing):
        raise ReportError(f"{timing} is missing")
    modes = ordered(os.listdir(timing), MODES)
    if not modes:
        raise ReportError(f"{timing} holds no mode")
    results = []
    macros = {}
    for mode in modes:
        corners = ordered(os.listdir(os.path.join(timing, mode)), CORNERS)
        if not corners:
            raise ReportError(f"{timing}/{mode} holds no corner")
        for corner in corners:
            folder = os.path.join(timing, mode, corner)
            say(f"reading {shown(folder)}")
            endpoints, corner_macros = read_slack_table(os.path.join(folder, "sta.tsv"))
            macros.update(corner_macros)
            summaries = {name: summarize(endpoints[kind], corner_macros) for name, _, kind in CHECKS}

            # Compare with the figures of the sign-off report
            for name in PATH_CHECKS:
                key = f"{name}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise ReportError(f"report.json has no figure {key}")
                if abs(figures[key] - summaries[name]["wns"]) > 1e-6:
                    raise ReportError(f"report.json gives {key} = {figures[key]} but {folder}/sta.tsv gives "
                                      f"{summaries[name]['wns']}")

            # Compare failing endpoints with the sign-off items that count them
            for name, _, _ in CHECKS:
                key = f"{name.replace(' ', '_')}/{mode}/{corner}"
                if key not in items:
                    raise ReportError(f"report.json has no slack item {key}")
                counted = MISSES.search(items[key].get("text", ""))
                summary = summaries[name]
                if counted is None:
                    if summary["failing"]:
                        raise ReportError(f"report.json's {key} counts no failing endpoint but {folder}/sta.tsv "
                                          f"has {summary['failing']}")
                    continue
                failing, total, missed = int(counted.group(1)), int(counted.group(2)), float(counted.group(3))
                if (failing, total) != (summary["failing"], summary["endpoints"]) or \
                        abs(missed + summary["tns"]) > ROUNDING + 1e-4 * abs(missed):
                    raise ReportError(f"report.json's {key} says {counted.group(0)!r} but {folder}/sta.tsv gives "
                                      f"{summary['failing']} of {summary['endpoints']} and {summary['tns']:.4f} ns")

            # Find each check's worst path and mark a macro on it
            paths = {}
            for name, path_type, _ in CHECKS:
                if name not in PATH_CHECKS:
                    continue
                report = os.path.join(folder, f"{name}.rpt")
                path = worst_path(read_paths(report), summaries[name], path_type, report)
                cells = {cell for _, cell, _ in path["stages"]}
                path["estimate"] = summaries[name]["wns_estimate"] or bool(cells & set(corner_macros.values()))
                paths[name] = path
            results.append((mode, corner, summaries, paths))
    return results, macros


def filler(instance):
    return instance.startswith(("FILLER", "TAP", "DECAP", "PHY_"))


def read_ir(signoff, checks):
    """Read each rail's drop, its worst point, and the sign-off verdict."""
    folder = os.path.join(signoff, "ir")
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        raise ReportError(f"{folder} holds no rail log")
    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    rails = []
    for log in logs:
        rail = os.path.basename(log)[:-len(".log")]
        say(f"reading {shown(log)}")
        text = read_text(log)
        fields = {}
        for label in ("Net", "Supply voltage", "Worstcase voltage", "Worstcase IR drop", "Percentage drop"):
            match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
            if match is None:
                raise ReportError(f"{log} has no '{label}' line")
            fields[label] = match.group(1)
        if fields["Net"] != rail:
            raise ReportError(f"{log} reports net {fields['Net']}, not {rail}")
        supply = number(fields["Supply voltage"], log)
        stated_drop = number(fields["Worstcase IR drop"], log)
        percent = number(fields["Percentage drop"], log)

        # Find the worst point of the voltage map
        voltages = os.path.join(folder, f"{rail}.voltage.csv")
        say(f"reading {shown(voltages)}")
        require(voltages)
        worst = None
        with open(voltages, encoding="utf-8", newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise ReportError(f"{voltages} has the header {header}")
            for index, row in enumerate(rows, 2):
                if len(row) != 6:
                    raise ReportError(f"{voltages}:{index} has {len(row)} fields, not 6")
                voltage = number(row[5], f"{voltages}:{index}")
                drop = supply - voltage if supply > 0 else voltage - supply

                # Prefer a cell that draws current over a filler at the same drop
                if worst is None or drop > worst[0] or (drop == worst[0] and filler(worst[1][0])
                                                        and not filler(row[0])):
                    worst = (drop, row)
        if worst is None:
            raise ReportError(f"{voltages} holds no point")

        # Hold the map to the log, which keeps three digits
        if abs(worst[0] - stated_drop) > 0.006 * abs(stated_drop) + 1e-6:
            raise ReportError(f"{voltages} gives a worst drop of {worst[0] * 1000:.3f} mV but {log} "
                              f"gives {stated_drop * 1000:.3f} mV")
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"report.json has no IR item drop/{rail}")
        limit = re.search(r"\(at most ([\d.]+)\)", item.get("text", ""))
        if limit is None:
            raise ReportError(f"report.json's drop/{rail} states no limit: {item.get('text')!r}")
        rails.append({
            "rail": rail,
            "log": log,
            "supply": supply,
            "drop": worst[0],
            "stated_percent": percent,
            "limit": limit.group(1),
            "status": item.get("status", "unknown"),
            "point": worst[1],
        })

    # Take each drop as a share of the supply, as the log does to two digits
    nominal = max(rail["supply"] for rail in rails)
    if nominal <= 0:
        raise ReportError(f"{folder} has no rail with a positive supply voltage")
    for rail in rails:
        rail["percent"] = 100.0 * rail["drop"] / nominal
        if abs(rail["percent"] - rail["stated_percent"]) > 0.006:
            raise ReportError(f"{rail['log']} gives a drop of {rail['stated_percent']}% but its voltage map "
                              f"gives {rail['percent']:.3f}%")
    return rails


def read_summary(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON ({error})") from None
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"{path} has no '{key}'")
    databases = [name for name in report["inputs"] if name.endswith("6_final.odb")]
    if len(databases) != 1:
        raise ReportError(f"{path} names {len(databases)} final databases among its inputs, not one")
    report["database"] = (databases[0], report["inputs"][databases[0]])
    return report


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def marked(text, estimate):
    return f"{text} *(estimate)*" if estimate else text


def write_excerpt(path, level, layout, signoff, copy_folder, report, timing, macros, rails):
    masters = sorted(set(macros.values()))
    database, digest = report["database"]
    title = f"Timing and IR drop of {level}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"This file is generated by ``scripts/handoff_reports.py`` from the sign-off folder "
        f"``{shown(signoff)}`` of layout {layout}, whose sign-off verdict is {report['verdict']}. "
        f"That sign-off read ``{database}`` with SHA-256 ``{digest[:16]}``. "
        f"You can find the whole reports in ``{shown(copy_folder)}``. "
        "Run the script again rather than editing this file.",
        "",
    ]

    # Explain the estimates
    typical = [master for master in masters if master.startswith("fakeregfile_")]
    blocks = [master for master in masters if master not in typical]
    if typical:
        lines += [
            "Figures marked *(estimate)* rest on the typical-only timing view of "
            + ", ".join(f"``{master}``" for master in typical)
            + ", which every corner uses with a derate, as the specification's section Macro timing "
            "describes. A slack is marked when its path starts or ends at such a macro. The IR drop is "
            "marked because the macros' power is only what their views and the sign-off settings state.",
            "",
        ]
    if blocks:
        lines += [
            "Figures marked *(estimate)* rest on the abstract of "
            + ", ".join(f"``{master}``" for master in blocks)
            + ", whose timing view is written from the block's own layout on its typical-only SRAM "
            "views. A slack is marked when its path starts or ends at a pin of the block. The IR drop "
            "is marked because each block counts with the power of its own sign-off run.",
            "",
        ]

    # Slack summary
    lines += ["Slack", "-----", ""]
    lines.append("Slacks are in ns. The total negative slack (TNS) adds the worst slack of every failing "
                 "endpoint. The first table holds the paths to registers, macros and clock gates, and the "
                 "second the paths to output ports.")
    lines.append("")
    for checks in (("setup", "hold"), ("output setup", "output hold")):
        rows = []
        for mode, corner, summaries, _ in timing:
            row = [mode, corner]
            for name in checks:
                summary = summaries[name]
                row += [marked(f"{summary['wns']:.4f}", summary["wns_estimate"]),
                        marked(f"{summary['tns']:.4f}", summary["tns_estimate"]),
                        f"{summary['failing']} of {summary['endpoints']}"]
            rows.append(row)
        header = ["Mode", "Corner"]
        for name in checks:
            title = name[0].upper() + name[1:]
            header += [f"{title} WNS", f"{title} TNS", f"{title} failing endpoints"]
        lines += table(header, rows)

    # Worst paths
    lines += ["Worst paths", "-----------", ""]
    lines.append("Each path shows its largest data path stages, with the delay that each adds.")
    lines.append("")
    for mode, corner, _, paths in timing:
        for name in PATH_CHECKS:
            worst = paths[name]
            heading = f"Worst {name} path in {mode} at {corner}"
            lines.append(marked(heading, worst["estimate"]) + "::")
            lines.append("")
            lines.append(f"   start   {worst['start']} ({worst['start_text']})")
            lines.append(f"   end     {worst['end']} ({worst['end_text']})")
            lines.append(f"   group   {worst['group']}")
            lines.append(f"   slack   {worst['slack']:.4f} ns, arrival {worst['arrival']:.4f} ns, "
                         f"required {worst['required']:.4f} ns")
            largest = sorted(worst["stages"], key=lambda stage: -stage[2])[:3]
            lines.append(f"   stages  largest {len(largest)} of {len(worst['stages'])} in the data path")
            for pin, cell, delay in largest:
                lines.append(f"           {delay:+.4f} ns  {pin}" + (f" ({cell})" if cell else ""))
            lines.append("")

    # IR drop per rail
    estimate = bool(masters)
    lines += ["Static IR drop", "--------------", ""]
    lines.append("The worst point is the cell or macro terminal with the largest drop, at its layer and "
                 "position in um.")
    lines.append("")
    rows = []
    for rail in rails:
        instance, terminal, layer, x, y, _ = rail["point"]
        rows.append([rail["rail"], f"{rail['supply']:.3f}",
                     marked(f"{rail['drop'] * 1000:.2f}", estimate),
                     marked(f"{rail['percent']:.2f}", estimate), rail["limit"], rail["status"],
                     f"``{instance}`` {terminal} on {layer} at ({float(x):.3f}, {float(y):.3f})"])
    lines += table(["Rail", "Supply (V)", "Worst drop (mV)", "Drop (%)", "Limit (%)", "Sign-off",
                    "Worst point"], rows)

    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def copy_reports(signoff, folder, timing, rails):
    """Copy the whole reports, replacing an older copy."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    names = ["report.json"]
    for mode, corner, _, _ in timing:
        source = os.path.join(signoff, "timing", mode, corner)
        names += [os.path.relpath(report, signoff) for report in sorted(glob.glob(os.path.join(source, "*.rpt")))]
        names.append(os.path.join("timing", mode, corner, "sta.log"))
    for rail in rails:
        names += [os.path.join("ir", f"{rail['rail']}.log"), os.path.join("ir", f"{rail['rail']}.voltage.csv")]
    for name in names:
        source = os.path.join(signoff, name)
        if not os.path.isfile(source):
            raise ReportError(f"{source} is missing")
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one level, such as build/signoff/wcc_top")
    parser.add_argument("--layout", required=True, help="name of the layout that was signed off, such as top-route-4")
    parser.add_argument("--excerpt", required=True, help="excerpt file to write, such as runs/wcc_top_reports.rst")
    parser.add_argument("--copy", default=os.path.join(ROOT, "build", "handoff", "reports"),
                        help="folder that receives LEVEL/ with the whole reports")
    args = parser.parse_args()

    try:
        # Read the sign-off summary
        say(f"reading {shown(args.signoff)} of layout {args.layout}")
        report = read_summary(args.signoff)
        level = report["name"]

        # Read timing and IR drop
        timing, macros = read_timing(args.signoff, report["figures"], report["checks"])
        rails = read_ir(args.signoff, report["checks"])

        # Copy the reports and write the excerpt
        folder = os.path.join(args.copy, level)
        count = copy_reports(args.signoff, folder, timing, rails)
        say(f"copied {count} reports to {shown(folder)}")
        write_excerpt(args.excerpt, level, args.layout, args.signoff, folder, report, timing, macros, rails)
        say(f"wrote {shown(args.excerpt)}")
    except (ReportError, OSError, StopIteration, csv.Error) as error:
        say(f"FAIL {error}")
        return 1

    # Show the summary as it went into the excerpt
    for mode, corner, summaries, _ in timing:
        parts = [f"{name} {summaries[name]['wns']:+.4f} ns ({summaries[name]['failing']} failing)"
                 for name in PATH_CHECKS]
        say(f"{level} {mode} {corner}: " + ", ".join(parts))
    for rail in rails:
        say(f"{level} {rail['rail']}: {rail['drop'] * 1000:.2f} mV, {rail['percent']:.2f}% at {rail['point'][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
