#!/usr/bin/env python3
"""Reset domains: registers that an asynchronous reset's assertion changes at once may reach a register it leaves alone (at data, enable or clock) only through a synchronizer first stage, a flop without enable or synchronous reset that is reached only at its data input and whose output drives nothing but the data input of one such flop on the same clock edge."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"
SYNC_RULE = ("a flop without enable or synchronous reset, reached only at its data input, "
             "whose output drives nothing but the data input of one such flop on the same clock edge")

# Pin roles of the Yosys register cells. Asynchronous pins decide who is
# changed by the reset; every other input is a place where a path ends.
REGISTER_PINS = {
    "$dff": {"CLK": "clock", "D": "data"},
    "$dffe": {"CLK": "clock", "EN": "enable", "D": "data"},
    "$adff": {"CLK": "clock", "ARST": "async", "D": "data"},
    "$adffe": {"CLK": "clock", "ARST": "async", "EN": "enable", "D": "data"},
    "$sdff": {"CLK": "clock", "SRST": "sync reset", "D": "data"},
    "$sdffe": {"CLK": "clock", "SRST": "sync reset", "EN": "enable", "D": "data"},
    "$sdffce": {"CLK": "clock", "SRST": "sync reset", "EN": "enable", "D": "data"},
    "$dffsr": {"CLK": "clock", "SET": "async", "CLR": "async", "D": "data"},
    "$dffsre": {"CLK": "clock", "SET": "async", "CLR": "async", "EN": "enable", "D": "data"},
    "$aldff": {"CLK": "clock", "ALOAD": "async", "AD": "load data", "D": "data"},
    "$aldffe": {"CLK": "clock", "ALOAD": "async", "AD": "load data", "EN": "enable", "D": "data"},
    "$dlatch": {"EN": "clock", "D": "data"},
    "$adlatch": {"EN": "clock", "ARST": "async", "D": "data"},
    "$dlatchsr": {"EN": "clock", "SET": "async", "CLR": "async", "D": "data"},
    "$sr": {"SET": "async", "CLR": "async"},
}
PLAIN_FLOPS = {"$dff", "$adff", "$dffsr", "$aldff"}
PER_BIT_ASYNC = {"SET", "CLR"}

# Combinational cells. Bitwise ones map output bit i to input bit i; the
# others are taken as every input reaching every output.
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$tribuf",
    "$lut", "$sop", "$alu", "$lcu", "$fa", "$macc", "$bweqx",
}
IGNORED = {"$scopeinfo"}


class CheckError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def design_sources(design, substitute):
    files = list(design["files"])
    if substitute:
        replacements = sorted(Path(substitute).glob("*.sv"))
        if not replacements:
            raise CheckError(f"no .sv file in {substitute}")
        for replacement in replacements:
            matches = [i for i, name in enumerate(files) if Path(name).name == replacement.name]
            if len(matches) != 1:
                raise CheckError(f"{replacement} replaces {len(matches)} files of the design, not one")
            files[matches[0]] = str(replacement)
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"missing source {name}")
    return files


def elaborate(design, files, ties, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    sram_lib = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [sram_lib / f"{macro}_typ_1p20V_25C.lib" for macro in design.get("macros", [])]
    for path in libraries + [Path(CLOCK_GATE_MODEL)]:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    netlist = work / "netlist.json"
    top = design["top"]
    commands = [f"read_verilog -lib {CLOCK_GATE_MODEL}"]
    commands += [f"read_liberty -lib {path}" for path in libraries]
    commands += [
        f"read_slang --ignore-assertions --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
    ]
    # Held inputs become internal wires driven by their constant
    for name, value in ties:
        commands += [
            f"select -assert-count 1 {top}/i:{name}",
            f"delete -input {top}/w:{name}",
            f"connect -set {name} 1'b{value}",
        ]
    # The front end names each register cell after its variable, and opt
    # renames the cells it splits, so the names are read before opt.
    elaborated = work / "elaborated.json"
    commands += [f"write_json {elaborated}", "opt", f"write_json {netlist}"]

    log = work / "yosys.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran over 600 s, see {log}")
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "ERROR" in line or "error:" in line]
        raise CheckError(f"yosys stopped with status {result.returncode} ({'; '.join(errors[:3])}), see {log}")
    with open(elaborated) as handle:
        cells = json.load(handle)["modules"][top]["cells"]
    variables = {re.sub(r"\[\d+:\d+\]$", "", name[len("$driver$"):])
                 for name, cell in cells.items()
                 if name.startswith("$driver$") and cell["type"] in REGISTER_PINS}
    with open(netlist) as handle:
        return json.load(handle)["modules"][top], variables


class Netlist:
    def __init__(self, module, macros, variables):
        self.sinks = defaultdict(list)   # bit -> [(cell, pin, index)]
        self.cells = module["cells"]
        self.output_bits = {}
        self.macros = set(macros)

        for name, port in module["ports"].items():
            if port["direction"] in ("output", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.output_bits[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            known = (kind in REGISTER_PINS or kind in COMBINATIONAL or kind == CLOCK_GATE
                     or kind in self.macros)
            if not known:
                raise CheckError(f"unknown cell type {kind} ({name})")
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"no pin directions for {kind} ({name})")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.sinks[bit].append((name, pin, index))
                elif directions.get(pin) != "output":
                    raise CheckError(f"pin {pin} of {kind} ({name}) is {directions.get(pin)}")
            if kind in REGISTER_PINS:
                for pin in cell["connections"]:
                    if directions[pin] == "input" and pin not in REGISTER_PINS[kind]:
                        raise CheckError(f"unknown pin {pin} of {kind} ({name})")

        # Register names from the nets their outputs drive, the register's
        # own variable first
        aliases = defaultdict(list)
        for net, entry in module["netnames"].items():
            if entry["hide_name"]:
                continue
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    aliases[bit].append(net)
        self.bit_name = {}
        for name, cell in self.cells.items():
            if cell["type"] not in REGISTER_PINS:
                continue
            for bit in cell["connections"].get("Q", []):
                if not isinstance(bit, int):
                    continue
                names = aliases.get(bit, [])
                own = [net for net in names if net in variables]
                if own or names:
                    self.bit_name[bit] = sorted(own or names, key=lambda net: (net.count("."), len(net), net))[0]
                else:
                    self.bit_name[bit] = name

    def register_name(self, cell, index):
        entry = self.cells[cell]
        if entry["type"] in REGISTER_PINS:
            bit = entry["connections"]["Q"][index]
            return self.bit_name.get(bit, cell)
        return cell

    def fanout(self, bit):
        """Combinational cone from one bit: the register, gate and macro pins it ends at."""
        ends = []
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            for cell, pin, index in self.sinks.get(current, []):
                kind = self.cells[cell]["type"]
                if kind in COMBINATIONAL:
                    for out in self.comb_reach(cell, pin, index):
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            stack.append(out)
                else:
                    ends.append((cell, pin, index))
        ports = [self.output_bits[b] for b in seen if b in self.output_bits]
        return ends, ports

    def comb_reach(self, cell, pin, index):
        entry = self.cells[cell]
        kind = entry["type"]
        outputs = [p for p, d in entry["port_directions"].items() if d == "output"]
        if kind in BITWISE and len(outputs) == 1:
            width = len(entry["connections"][outputs[0]])
            if len(entry["connections"][pin]) == width:
                return [entry["connections"][outputs[0]][index]]
        if kind in ("$mux", "$bwmux") and pin in ("A", "B"):
            return [entry["connections"]["Y"][index]]
        if kind == "$pmux" and pin in ("A", "B"):
            width = len(entry["connections"]["Y"])
            return [entry["connections"]["Y"][index % width]]
        return [bit for p in outputs for bit in entry["connections"][p]]


def pin_role(netlist, cell, pin):
    kind = netlist.cells[cell]["type"]
    if kind in REGISTER_PINS:
        return REGISTER_PINS[kind][pin]
    if kind == CLOCK_GATE:
        return "clock" if pin == "CLK" else "enable"
    return f"macro pin {pin}"


def changed_bits(netlist, cell, pin, index):
    """Register output bits that an asynchronous pin changes."""
    entry = netlist.cells[cell]
    q = entry["connections"].get("Q", [])
    bits = [q[index]] if pin in PER_BIT_ASYNC else q
    return [bit for bit in bits if isinstance(bit, int)]


def is_first_stage(netlist, cell, index, roles):
    entry = netlist.cells[cell]
    if entry["type"] not in PLAIN_FLOPS or roles != {"data"}:
        return False
    q = entry["connections"]["Q"][index]
    if q in netlist.output_bits:
        return False
    sinks = netlist.sinks.get(q, [])
    if len(sinks) != 1:
        return False
    second, pin, second_index = sinks[0]
    following = netlist.cells[second]
    if pin != "D" or following["type"] not in PLAIN_FLOPS or (second, second_index) == (cell, index):
        return False
    return (following["connections"]["CLK"] == entry["connections"]["CLK"]
            and following["parameters"].get("CLK_POLARITY") == entry["parameters"].get("CLK_POLARITY"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design file (designs/LEVEL.json)")
    parser.add_argument("--reset", required=True, help="asynchronous reset input")
    parser.add_argument("--tie", action="append", default=None, metavar="INPUT=0|1",
                        help="input held constant (default test_mode=0)")
    parser.add_argument("--substitute", help="folder whose .sv files replace the design's files of the same name")
    parser.add_argument("--work", default="build/checks/reset_domains", help="folder for the netlist and log")
    args = parser.parse_args()
    label = f"reset domains: {args.reset}"

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        ties = []
        for tie in args.tie or ["test_mode=0"]:
            name, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"bad --tie {tie}")
            ties.append((name, value))
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        files = design_sources(design, args.substitute)
        module, variables = elaborate(design, files, ties, work)
        netlist = Netlist(module, design.get("macros", []), variables)

        port = module["ports"].get(args.reset)
        if not port or port["direction"] != "input":
            raise CheckError(f"{design['top']} has no input {args.reset}")

        print(f"{label}: {design['top']}, held {', '.join(f'{n}={v}' for n, v in ties)}")
        for name in files:
            if args.substitute and Path(name).parent == Path(args.substitute):
                print(f"{label}: {name} replaces the design's file of that name")
        print(f"{label}: synchronizer first stage: {SYNC_RULE}")

        # Registers the assertion changes at once, grown from the input
        # through every register it resets
        changed = set()
        sources = [bit for bit in port["bits"] if isinstance(bit, int)]
        cones = {}
        while sources:
            bit = sources.pop()
            cones[bit] = netlist.fanout(bit)
            for cell, pin, index in cones[bit][0]:
                if pin_role(netlist, cell, pin) != "async":
                    continue
                for q in changed_bits(netlist, cell, pin, index):
                    if q not in changed:
                        changed.add(q)
                        sources.append(q)
        if not changed:
            raise CheckError(f"{args.reset} resets no register asynchronously")

        # Every place the changed registers and the input reach
        reached = defaultdict(lambda: defaultdict(set))   # (cell, index) -> source name -> roles
        ports_reached = set()
        for bit, (ends, ports) in cones.items():
            source = netlist.bit_name.get(bit, args.reset)
            ports_reached.update(ports)
            for cell, pin, index in ends:
                role = pin_role(netlist, cell, pin)
                if role == "async":
                    continue
                entry = netlist.cells[cell]
                if entry["type"] not in REGISTER_PINS:
                    reached[(cell, 0)][source].add(role)
                    continue
                q = entry["connections"]["Q"]
                shared = pin in ("CLK", "EN", "SRST", "ALOAD")
                for other in range(len(q)) if shared else [index]:
                    if q[other] not in changed:
                        reached[(cell, other)][source].add(role)

        first_stages = set()
        violations = defaultdict(set)   # (register, source) -> roles
        for (cell, index), by_source in reached.items():
            roles = set().union(*by_source.values())
            name = netlist.register_name(cell, index)
            if is_first_stage(netlist, cell, index, roles):
                first_stages.add(name)
                continue
            for source, source_roles in by_source.items():
                violations[(name, source)] |= source_roles
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL  {label}: cannot check: {error}")
        return 2

    changed_names = sorted({netlist.bit_name[bit] for bit in changed}, key=natural)
    print(f"{label}: registers its assertion changes at once ({len(changed)} bits): {', '.join(changed_names)}")
    print(f"{label}: synchronizer first stages they reach ({len(first_stages)}): "
          f"{', '.join(sorted(first_stages, key=natural)) or 'none'}")
    if ports_reached:
        ports = sorted({bit.split("[")[0] for bit in ports_reached}, key=natural)
        print(f"{label}: outputs of {design['top']} they reach, not followed ({len(ports_reached)} bits): "
              f"{', '.join(ports)}")

    for (name, source), roles in sorted(violations.items(), key=lambda item: (natural(item[0][0]), item[0][1])):
        print(f"FAIL  {label} reaches {name} from {source}")
        print(f"      at {', '.join(sorted(roles))}")
    if violations:
        targets = {name for name, _ in violations}
        sources = {source for _, source in violations}
        print(f"FAIL  {label}: {len(violations)} paths, to {len(targets)} registers, clock gates or macros "
              f"that it leaves alone, from {len(sources)} of the {len(changed_names)} registers it changes at once")
        return 1
    print(f"PASS  {label}: the {len(changed_names)} registers it changes at once reach "
          f"{len(first_stages)} synchronizer first stages and no other register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
