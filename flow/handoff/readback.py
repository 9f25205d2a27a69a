"""Read-back of one level's hand-off views, one verdict line per check."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CAPACITANCE_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SUPPLY_VOLTAGES = {"slow": "1p08V", "typ": "1p20V", "fast": "1p32V"}

# Tool messages that the read-back expects
# OpenSTA does not know the supply pins of the kit's Liberty (and the block
# models have none), so the LVS netlist's supply connections are reported
# once an instance. Every other warning fails the check.
SUPPLY_PORT = re.compile(r"instance .+ port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found")
# The core and link clocks are asynchronous, and their crossings are bounded
# by set_max_delay, so the timer finds no common period for them.
NO_COMMON_PERIOD = re.compile(r"STA-1010\b.*No common period")
MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


class Checks:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def verdict(self, name, problems, detail):
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:3])
            more = f" (and {len(problems) - 3} more)" if len(problems) > 3 else ""
            print(f"FAIL  {self.level} {name}: {shown}{more}", flush=True)
        else:
            print(f"PASS  {self.level} {name}: {detail}", flush=True)


def run(command, log_file, env=None):
    """Runs a tool; returns its exit status and output, which go to the log too."""
    full_env = dict(os.environ, **(env or {}))
    try:
        result = subprocess.run(command, env=full_env, capture_output=True, text=True, timeout=3600)
        status, text = result.returncode, result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        status, text = -1, f"error: {error}\n"
    log_file.parent.mkdir(parents=True, exist_ok=True)
    log_file.write_text(text)
    return status, text


def tool_problems(status, text, log_file, allowed=()):
    problems = []
    if status != 0:
        problems.append(f"exit status {status}, see {log_file}")
    for line in text.splitlines():
        if MESSAGE.search(line) and not any(pattern.search(line) for pattern in allowed):
            problems.append(line.strip())
    return problems


def bus_bases(names):
    return {re.sub(r"\[\d+\]$", "", name) for name in names if name.endswith("]")}


def lef_antenna(lef_file):
    """Pins of the LEF text with ANTENNAGATEAREA or ANTENNADIFFAREA."""
    gate, diff, pin = set(), set(), None
    for line in lef_file.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["ANTENNAGATEAREA"] and pin:
            gate.add(pin)
        elif words[:1] == ["ANTENNADIFFAREA"] and pin:
            diff.add(pin)
    return gate, diff


def spef_unit(spef_file):
    with open(spef_file) as spef:
        for _, line in zip(range(40), spef):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if match:
                return float(match.group(1))
    return None


def write_wrapper(netlist, level, wrapper):
    """A module with the block's ports around one instance of the block."""
    declarations, names = [], []
    for line in netlist.read_text().splitlines():
        match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if match:
            if match.group(3) in ("VDD", "VSS"):
                continue
            declarations.append(f"  {match.group(1)} {match.group(2) or ''}{match.group(3)};")
            names.append(match.group(3))
        elif names and re.match(r"^\s*(wire|sg13g2|\S+\s+\S+\s*\()", line):
            break
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    wrapper.write_text(
        f"module {level}_model ({', '.join(names)});\n" + "\n".join(declarations)
        + f"\n  {level} block (\n    {connections});\nendmodule\n")
    return len(names)


def corner_lib(pattern):
    found = sorted(Path(pattern.parent).glob(pattern.name))
    if len(found) != 1:
        print(f"FAIL  read-back: {len(found)} files match {pattern}", flush=True)
        sys.exit(1)
    return str(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--sram", required=True, help="the level's SRAM macro")
    parser.add_argument("--block-views", type=Path, help="hand-off folder of a block inside the level")
    parser.add_argument("--block", help="name of that block")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", type=Path, help="folder for logs, beside the views by default")
    args = parser.parse_args()

    level, views = args.level, args.dir
    work = args.work or views / "work"
    logs = work / "readback"
    platform = Path(os.environ["PLATFORM_DIR"])
    sram_dir = Path(os.environ["SRAM_DIR"])
    checks = Checks(level)

    # Files
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_lvs.v"]
    for corner in args.corners:
        expected += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
        expected += [f"{level}_{mode}_{corner}.sdc" for mode in args.modes]
    expected += [f"{level}_{mode}_inner.sdc" for mode in args.modes]
    missing = [name for name in expected if not (views / name).is_file()]
    checks.verdict("files", [f"missing {name}" for name in missing], f"{len(expected)} views in {views}")
    if missing:
        return 1

    # LEF
    log = logs / "lef.log"
    status, text = run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "readback_lef.tcl")], log,
                       {"READBACK_LEF": str(views / f"{level}.lef"), "READBACK_LEVEL": level})
    problems = tool_problems(status, text, log)
    macro = re.search(r"^macro \S+ (\S+) (\S+) (\S+) obstructions (\d+)", text, re.MULTILINE)
    pins = {match[0]: match[1:] for match in
            re.findall(r"^pin (\S+) (\S+) (\S+) (\d) (\S*)$", text, re.MULTILINE)}
    signal_pins = {name for name, (_, use, _, _) in pins.items() if use not in ("POWER", "GROUND")}
    gate, diff = lef_antenna(views / f"{level}.lef")
    width = height = 0.0
    if not macro:
        problems.append("no macro line")
    else:
        width, height = float(macro.group(2)), float(macro.group(3))
        if macro.group(1) != "BLOCK":
            problems.append(f"class {macro.group(1)}, not BLOCK")
        if int(macro.group(4)) == 0:
            problems.append("no obstruction")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, ("", ""))[1] != use:
            problems.append(f"no {use} pin {name}")
    inputs = {name for name in signal_pins if pins[name][0] == "INPUT"}
    outputs = {name for name in signal_pins if pins[name][0] == "OUTPUT"}
    problems += [f"pin {name} has no layer" for name in sorted(signal_pins) if not pins[name][3]]
    problems += [f"input {name} has no ANTENNAGATEAREA" for name in sorted(inputs - gate)]
    problems += [f"output {name} has no ANTENNADIFFAREA" for name in sorted(outputs - diff)]
    layers = sorted({layer for name in signal_pins for layer in pins[name][3].split(",") if layer})
    checks.verdict("lef", problems,
                   f"{len(signal_pins)} signal pins on {', '.join(layers)}, supply pins VDD and VSS, "
                   f"{macro.group(4) if macro else 0} obstruction layers, antenna data on "
                   f"{len(inputs & gate)} inputs and {len(outputs & diff)} outputs")

    # GDS
    log = logs / "gds.log"
    status, text = run([sys.executable, str(HERE / "readback_gds.py"), str(views / f"{level}.gds"), level], log)
    problems = tool_problems(status, text, log)
    gds = re.search(r"^gds (.+) layers (\d+) box (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE)
    if not gds:
        problems.append("no outline read")
    else:
        tops, layer_count = gds.group(1).split(), int(gds.group(2))
        box = [float(value) for value in gds.groups()[2:]]
        if tops != [level]:
            problems.append(f"top cells {' '.join(tops)}, not {level}")
        if layer_count == 0:
            problems.append("no layer")
        if max(abs(a - b) for a, b in zip(box, [0.0, 0.0, width, height])) > 0.0005:
            problems.append(f"outline {box} differs from the LEF's SIZE {width} BY {height}")
    checks.verdict("gds", problems,
                   f"top cell {level}, {gds.group(2) if gds else 0} layers, outline {width:.3f} x {height:.3f} um "
                   "as the LEF's SIZE")

    wrapper = work / f"{level}_model.v"
    write_wrapper(views / f"{level}.v", level, wrapper)

    netlist_ports = None
    for corner in args.corners:
        voltage = SUPPLY_VOLTAGES[corner]
        cell_lib = corner_lib(platform / "lib" / f"sg13g2_stdcell_{corner}_{voltage}_*.lib")
        libs = [cell_lib, corner_lib(sram_dir / "lib" / f"{args.sram}_{corner}_{voltage}_*.lib")]
        if args.block_views:
            libs.append(str(args.block_views / f"{args.block}_{corner}.lib"))

        for mode in args.modes:
            env = {"READBACK_LEVEL": level, "READBACK_DIR": str(views), "READBACK_CORNER": corner,
                   "READBACK_MODE": mode, "READBACK_LIBS": " ".join(libs)}

            # Logical netlist, once a mode
            if corner == args.corners[0]:
                log = logs / f"logical_{mode}.log"
                status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "readback_timing.tcl")],
                                   log, dict(env, READBACK_NETLIST="logical"))
                problems = tool_problems(status, text, log)
                netlist_ports = set(re.findall(r"^port (\S+) ", text, re.MULTILINE))
                cells = re.search(r"^logical ports \d+ cells (\d+)", text, re.MULTILINE)
                problems += [f"physical cell {name} ({master})" for name, master in
                             re.findall(r"^cell (\S+) (\S+)$", text, re.MULTILINE)]
                problems += [f"LEF pin {name} is no netlist port" for name in sorted(signal_pins - netlist_ports)]
                problems += [f"netlist port {name} is no LEF pin" for name in sorted(netlist_ports - signal_pins)]
                checks.verdict(f"netlist {mode}", problems,
                               f"logical netlist with {len(netlist_ports)} ports as the LEF's, {cells.group(1) if cells else '?'} cells, "
                               f"none physical, {level}_{mode}_{corner}.sdc and the inner exceptions find their objects")

            # LVS netlist with the SPEF, timed with the constraints
            log = logs / f"lvs_{mode}_{corner}.log"
            status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "readback_timing.tcl")],
                               log, dict(env, READBACK_NETLIST="lvs"))
            problems = tool_problems(status, text, log, [SUPPLY_PORT, NO_COMMON_PERIOD])
            lvs_ports = set(re.findall(r"^port (\S+) ", text, re.MULTILINE))
            cells = re.search(r"^lvs ports \d+ cells (\d+)", text, re.MULTILINE)
            physical = len(re.findall(r"^cell (\S+) (\S+)$", text, re.MULTILINE))
            if not {"VDD", "VSS"} <= lvs_ports:
                problems.append("no supply ports VDD and VSS")
            if physical == 0:
                problems.append("no fill, decap or antenna cell")
            unit = spef_unit(views / f"{level}_{corner}.spef")
            if unit is None or abs(unit - CAPACITANCE_FACTORS[corner]) > 1e-9:
                problems.append(f"SPEF capacitance unit {unit} pF, not {CAPACITANCE_FACTORS[corner]}")
            unannotated = re.search(r"Found (\d+) unannotated drivers", text)
            if not unannotated:
                problems.append("no parasitic annotation report")

            # Port slacks against the flow's constraints as sign-off reads them
            reference_file = work / f"{level}_{mode}_{corner}_ports.txt"
            reference = {}
            if reference_file.is_file():
                for line in reference_file.read_text().splitlines():
                    name, side, slack = line.split()
                    reference[(name, side)] = float(slack)
            else:
                problems.append(f"missing {reference_file}")
            measured = {(name, side): float(slack) for name, side, slack in
                        re.findall(r"^slack (\S+) (\S+) (\S+)$", text, re.MULTILINE)}
            worst = 0.0
            for key in sorted(set(reference) | set(measured)):
                if key not in measured or key not in reference:
                    problems.append(f"{key[0]} {key[1]} timed on one side only")
                    continue
                worst = max(worst, abs(measured[key] - reference[key]))
            if worst > 0.001:
                problems.append(f"port slack differs by up to {worst:.4f} ns from the flow's constraints")
            checks.verdict(f"timing {mode} {corner}", problems,
                           f"LVS netlist ({cells.group(1) if cells else '?'} cells, {physical} physical, supply ports), SPEF at "
                           f"C x {unit}, {unannotated.group(1) if unannotated else '?'} unannotated drivers "
                           f"(unconnected outputs); {len(measured)} port slacks within {worst:.4f} ns of the "
                           "flow's constraints")

            # Liberty alone with the level's constraints
            log = logs / f"model_{mode}_{corner}.log"
            status, text = run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "readback_model.tcl")],
                               log, dict(env, READBACK_CELL_LIB=cell_lib, READBACK_WRAPPER=str(wrapper)))
            problems = tool_problems(status, text, log, [NO_COMMON_PERIOD])
            lib_pins = set(re.findall(r"^libpin (\S+) ", text, re.MULTILINE))
            arcs = re.findall(r"^arc (\S+) (\S+) (\S+)$", text, re.MULTILINE)
            lef_names = set(pins) | bus_bases(pins)
            netlist_names = netlist_ports | lvs_ports | bus_bases(netlist_ports)
            problems += [f"Liberty pin {name} is not in the LEF" for name in sorted(lib_pins - lef_names)]
            problems += [f"Liberty pin {name} is not in the netlist" for name in sorted(lib_pins - netlist_names)]
            problems += [f"LEF pin {name} has no Liberty pin" for name in sorted(signal_pins - lib_pins)]
            for source, target, role in arcs:
                for name in (source, target):
                    # Clock tree arcs start from no pin
                    if name == "-":
                        continue
                    if name not in lef_names or name not in netlist_names:
                        problems.append(f"arc {source} to {target} ({role}) names {name}, which the LEF or the netlist lacks")
            if not arcs:
                problems.append("no timing arc")
            checks.verdict(f"liberty {mode} {corner}", problems,
                           f"{len(lib_pins)} pins and {len(arcs)} arcs, every one in the LEF and the netlist; "
                           f"{level}_{mode}_{corner}.sdc reads on the model alone")

    print(f"{'FAIL' if checks.failed else 'PASS'}  {level} read-back: {checks.failed} checks failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
