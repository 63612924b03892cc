#!/usr/bin/env python3
# Mutant copies and proof models

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOPS = ("$dff", "$dffe")
RESET_FLOPS = ("$adff", "$aldff")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
CLOCK_GATE = "ICGx2_ASAP7_75t_R"
COPIES = ("u_gold.", "u_mutant.")


def say(text):
    print(f"mutate: {text}", flush=True)


def fail(text):
    print(f"mutate: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Load the mutation and proof tables
def load_table():
    return tomllib.loads((HERE / "mutants.toml").read_text())


def entry_named(entries, name, kind):
    for entry in entries:
        if entry["name"] == name:
            return entry
    fail(f"no {kind} named {name} in mutants.toml")


# Copy the RTL with every module renamed and at most one mutation applied
def mutant_source(files, mutation, suffix):
    texts = {path: (ROOT / path).read_text() for path in files}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    # Apply the mutation on its own line, which must hold the text exactly once
    if mutation:
        path = mutation["file"]
        if path not in texts:
            fail(f"{path} is not among the sources")
        lines = texts[path].split("\n")
        number = mutation["line"]
        found = lines[number - 1].count(mutation["from"])
        if found != 1:
            fail(f"{path}:{number} holds '{mutation['from']}' {found} times, not once")
        lines[number - 1] = lines[number - 1].replace(mutation["from"], mutation["to"])
        texts[path] = "\n".join(lines)
        say(f"mutation {mutation['name']}: {path}:{number}: '{mutation['from']}' -> '{mutation['to']}'")

    # Rename the modules, so that both copies can stand in one design
    parts = []
    for path in files:
        parts.append(f"// {path}, modules renamed with {suffix}\n")
        parts.append(pattern.sub(lambda match: match[1] + suffix, texts[path]))
    return "".join(parts)


# Elaborate and flatten with Yosys, library cells and macros kept as boxes
def elaborate(top, files, defines, boxes, folder, stem):
    script = folder / f"{stem}.ys"
    raw = folder / f"{stem}.raw.json"
    flags = " ".join([*(f"-D {name}" for name in ["SYNTHESIS", *defines]), *(f"--blackboxed-module {name}" for name in boxes)])
    script.write_text(
        f"read_verilog -sv -lib {HERE / 'cells.v'}\n"
        f"read_slang --top {top} -j 1 --single-unit --compat vcs --ignore-timing {flags} -I {HERE} "
        + " ".join(str(path) for path in files) + "\n"
        "proc\n"
        "flatten\n"
        "memory_collect\n"
        "memory_map\n"
        "opt_clean\n"
        f"write_json {raw}\n")
    log = folder / f"{stem}.yosys.log"
    with open(log, "w") as stream:
        done = subprocess.run(["yosys", "-m", "slang", "-s", str(script)], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode != 0:
        fail(f"yosys failed on {top}; see {log}")
    return json.loads(raw.read_text())["modules"][top]


class Model:
    """A flat miter module, edited in place."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, name, kind, parameters, inputs, outputs):
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") if isinstance(value, int) else value for key, value in parameters.items()},
            "attributes": {},
            "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
            "connections": {**inputs, **outputs},
        }

    def add_net(self, name, bits, hidden=1, attributes=None):
        self.module["netnames"][name] = {"hide_name": hidden, "bits": bits, "attributes": attributes or {}}

    # Tie undefined constant bits to 0, as the signoff check does
    # Slang leaves x in index and function defaults that no path selects. Left as x, each
    # copy would take its own free value there and the copies could never agree.
    def tie_undefined(self):
        count = 0
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                for at, bit in enumerate(bits):
                    if bit == "x":
                        bits[at] = "0"
                        count += 1
        return count

    # Leave out the RTL's own assertions, as the signoff check does
    def drop_rtl_checks(self):
        dropped = [name for name, cell in self.cells.items()
                   if cell["type"] == "$check" and "formal/mutants/" not in cell["attributes"].get("src", "")]
        for name in dropped:
            del self.cells[name]
        return len(dropped)

    # Turn each latch clock gate into a load enable of the flops behind it
    # The model holds for the functional mode: scan_en is 0, and the latch passes the
    # enable of the cycle before each rising edge.
    def ungate(self):
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == CLOCK_GATE}
        for name, cell in gates.items():
            wires = cell["connections"]
            gated = wires["GCLK"][0]
            enable = self.fresh(1)
            self.add_cell(f"$enable${name}", "$or", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                          {"A": wires["ENA"], "B": wires["SE"]}, {"Y": enable})
            for flop in self.cells.values():
                if flop["type"] in FLOPS and flop["connections"]["CLK"] == [gated]:
                    if flop["type"] == "$dffe":
                        fail(f"a flop behind {name} has its own enable")
                    flop["type"] = "$dffe"
                    flop["parameters"]["EN_POLARITY"] = format(1, "032b")
                    flop["connections"]["EN"] = enable
                    flop["port_directions"]["EN"] = "input"
                    flop["connections"]["CLK"] = wires["CLK"]
            del self.cells[name]
            readers = [other for other, cell in self.cells.items()
                       if any(gated in bits for port, bits in cell["connections"].items() if cell["port_directions"][port] == "input")]
            if readers:
                fail(f"the gated clock of {name} also reaches {readers[0]}")
        return len(gates)

    # Cut each macro out and let its read data register load a free value
    # Both copies share the value of a macro, which stands for any contents. The miter
    # checks that the copies write alike and that two reads in one cycle are of one row.
    def cut_macros(self):
        macros = {name: cell for name, cell in self.cells.items() if cell["type"] in MACROS}
        values = {}
        for name, cell in macros.items():
            wires = cell["connections"]
            path = re.sub(r"\.u_macro$", "", name)
            key = path
            for copy in COPIES:
                key = key.removeprefix(copy)
            width = len(wires["rdata_out"])
            if key not in values:
                values[key] = self.fresh(width)
                port = "value_" + key.replace(".", "_")
                self.module["ports"][port] = {"direction": "input", "bits": values[key]}
                self.add_net(port, values[key], hidden=0)
            self.add_cell(f"$hold${path}", "$dffe", {"WIDTH": width, "CLK_POLARITY": 1, "EN_POLARITY": 1},
                          {"CLK": wires["rclk"], "EN": wires["ren_in"], "D": values[key]}, {"Q": wires["rdata_out"]})
            self.add_net(f"{path}.hold", wires["rdata_out"], hidden=0)
            del self.cells[name]
        return len(macros)

    # Cut each boxed instance out, its outputs becoming free inputs
    def cut_boxes(self, boxes):
        found = {name: cell for name, cell in self.cells.items() if cell["type"] in boxes}
        for name, cell in found.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output" and bits:
                    free = "free_" + re.sub(r"\W", "_", f"{name}_{port}")
                    self.module["ports"][free] = {"direction": "input", "bits": bits}
                    self.add_net(free, bits, hidden=0)
            del self.cells[name]
        return len(found)

    # Name each flop after its register, less the copy prefix
    def flops(self):
        found = {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS:
                signal = re.sub(r"^\$(driver|hold)\$", "", name)
                found[name] = (signal, cell)
        return found

    # Check that each register of the original equals its twin in the mutant
    def equal_registers(self, relaxed):
        flops = self.flops()
        by_signal = {signal: cell for signal, cell in flops.values()}
        checked, skipped, alone = 0, [], []
        for signal, cell in sorted(flops.values(), key=lambda pair: pair[0]):
            if not signal.startswith(COPIES[0]):
                continue
            twin_signal = COPIES[1] + signal.removeprefix(COPIES[0])
            twin = by_signal.get(twin_signal)
            if twin is None:
                alone.append(signal)
                continue
            register = signal.removeprefix(COPIES[0])
            if any(re.search(pattern, register) for pattern in relaxed):
                skipped.append(register)
                continue
            gold_bits, mutant_bits = cell["connections"]["Q"], twin["connections"]["Q"]
            if len(gold_bits) != len(mutant_bits):
                fail(f"{register} has {len(gold_bits)} bits in the original and {len(mutant_bits)} in the mutant")
            equal = self.fresh(1)
            width = len(gold_bits)
            self.add_cell(f"$equal${register}", "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
                          {"A": gold_bits, "B": mutant_bits}, {"Y": equal})
            self.add_net(f"equal.{register}", equal, hidden=0)
            self.add_cell(f"$check${register}", "$check",
                          {"ARGS_WIDTH": 0, "FLAVOR": "assert", "FORMAT": " ", "PRIORITY": format(2**32 - 1, "032b"),
                           "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
                          {"A": equal, "ARGS": [], "EN": ["1"], "TRG": []}, {})
            checked += 1
        for pattern in relaxed:
            if not any(re.search(pattern, register) for register in skipped):
                fail(f"the relaxed pattern {pattern} matches no register")
        if alone:
            fail(f"registers without a twin: {', '.join(alone[:5])}")
        return checked, skipped

    # Start every flop at zero, as the signoff check does
    def zero_start(self):
        count = 0
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS + RESET_FLOPS:
                bits = cell["connections"]["Q"]
                self.add_net(f"$start${name}", bits, attributes={"init": "0" * len(bits)})
                count += len(bits)
        return count

    def check(self):
        left = sorted({cell["type"] for cell in self.cells.values() if not cell["type"].startswith("$")})
        if left:
            fail(f"instances left in the model: {', '.join(left)}")
        odd = sorted({cell["type"] for cell in self.cells.values()
                      if cell["type"].startswith(("$mem", "$adff", "$sdff", "$dlatch", "$aldff", "$ff")) and cell["type"] not in RESET_FLOPS})
        if odd:
            fail(f"cells that the model does not handle: {', '.join(odd)}")


def command_build(options):
    table = load_table()
    proof = entry_named(table["proof"], options.proof, "proof")
    folder = ROOT / "build" / "mutant-proofs" / "models"
    folder.mkdir(parents=True, exist_ok=True)
    stem = proof["name"]

    # Write the second copy, mutated or as written
    gold = [ROOT / path for path in proof["sources"]]
    copies = []
    if proof.get("copy", True):
        mutation = entry_named(table["mutation"], proof["mutation"], "mutation") if proof.get("mutation") else None
        copies.append(folder / f"{stem}_mutant.sv")
        copies[0].write_text(mutant_source(proof["sources"], mutation, "_mutant"))
        if not mutation:
            say(f"{stem}: second copy as written")
    wrapper = [HERE / path for path in proof["wrapper"]]

    # Elaborate the miter and edit it into a proof model
    say(f"{stem}: elaborating {proof['top']}")
    boxes = proof.get("boxes", [])
    model = Model(elaborate(proof["top"], [*gold, *copies, *wrapper], proof.get("defines", []), boxes, folder, stem))
    undefined = model.tie_undefined()
    dropped = model.drop_rtl_checks()
    boxed = model.cut_boxes(boxes)
    gates = model.ungate()
    macros = model.cut_macros()
    model.check()
    checked, skipped = model.equal_registers(proof.get("relaxed", [])) if copies else (0, [])
    if boxes:
        say(f"{stem}: {boxed} instances of {', '.join(boxes)} cut out, their outputs free")
    bits = model.zero_start()
    say(f"{stem}: {gates} clock gates as load enables, {macros} macros cut, {undefined} undefined bits at 0, {dropped} RTL assertions left out")
    say(f"{stem}: {bits} flop bits from zero, {checked} register pairs checked equal, {len(skipped)} relaxed")
    for pattern in proof.get("relaxed", []):
        matched = [register for register in skipped if re.search(pattern, register)]
        say(f"{stem}: relaxed {pattern}: {len(matched)} registers, {matched[0]} first")
    out = folder / f"{stem}.json"
    out.write_text(json.dumps({"modules": {proof["top"]: model.module}}))
    say(f"{stem}: model written to {out.relative_to(ROOT)}")


def main():
    parser = argparse.ArgumentParser(description="Mutant copies and proof models")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build", help="the proof model of one entry of mutants.toml")
    build.add_argument("proof")
    options = parser.parse_args()
    if options.command == "build":
        command_build(options)


if __name__ == "__main__":
    main()
