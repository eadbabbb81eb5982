#!/usr/bin/env python3
# ==============================================================================
# units_equiv.py
# eqcheck jobs and verdict lines of the unit proofs
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

CLOCK_PERIODS = {"pclk": 26.04}
CORE_PERIOD = 8.68

# Inputs of the clock gates' test pins, held at 0 as in mode func and named in
# the verdict line
TEST_INPUTS = ("scan_en",)


# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

def port_table(ports):
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def module_ports(json_file, module):
    modules = json.loads(pathlib.Path(json_file).read_text())["modules"]
    if module not in modules:
        names = [name for name in modules if name.split("__")[0] == module]
        if len(names) != 1:
            raise KeyError(f"module {module} not in {json_file}")
        module = names[0]
    return port_table(modules[module]["ports"])


def port_changes(golden, candidate, held=()):
    changes = []
    for name in sorted(set(golden) | set(candidate)):
        if name in held:
            continue
        if name not in candidate:
            changes.append(f"-{name}")
        elif name not in golden:
            changes.append(f"+{name}")
        elif golden[name] != candidate[name]:
            changes.append(f"{name} {golden[name][0]} {golden[name][1]} -> {candidate[name][0]} {candidate[name][1]}")
    return changes


def box_names(boxes_file):
    # Boxes with parameters stand under a hashed name, with a comment that
    # gives the module behind it
    if not boxes_file.exists():
        return None
    text = boxes_file.read_text()
    names = set(re.findall(r"^module\s+(\w+)", text, re.M))
    named = dict(re.findall(r"^//\s*(\w+):\s*(\w+)\s*#", text, re.M))
    return sorted({named.get(name, name.split("__")[0]) for name in names})


def changes(arguments):
    golden = json.loads(pathlib.Path(arguments.golden).read_text())["modules"]
    candidate = json.loads(pathlib.Path(arguments.candidate).read_text())["modules"]
    ports = {}
    for module in sorted(set(golden) | set(candidate)):
        if module not in candidate:
            ports[module] = ["module removed"]
        elif module not in golden:
            ports[module] = ["module added"]
        else:
            found = port_changes(port_table(golden[module]["ports"]), port_table(candidate[module]["ports"]))
            if found:
                ports[module] = found

    hierarchy = pathlib.Path(arguments.hierarchy)
    children = {}
    for reference in sorted(hierarchy.glob("*_*.v")):
        module = reference.stem.split("_", 1)[1]
        found = box_names(reference.parent / (reference.name + ".boxes"))
        if found is not None:
            children.setdefault(module, set()).update(found)
    table = {"ports": ports, "children": {module: sorted(found) for module, found in children.items()}}
    pathlib.Path(arguments.output).write_text(json.dumps(table, indent=1) + "\n")
    for module, found in ports.items():
        print(f"{module}: {', '.join(found)}")


def read_changes(file):
    return json.loads(pathlib.Path(file).read_text())


# ------------------------------------------------------------------------------
# Black boxes
# ------------------------------------------------------------------------------

def boxes(arguments):
    # A unit whose ports changed cannot stand as a box on both sides, so it is
    # built into every unit above it, and those lines name it.
    folder = pathlib.Path(arguments.folder)
    table = read_changes(arguments.changes)
    changed = table["ports"]
    children = table["children"]
    kept = [box for box in arguments.boxes if box not in changed]
    built_in = []
    pending = list(children.get(arguments.top, []))
    while pending:
        module = pending.pop()
        if (module in changed or module in arguments.built_in) and module not in built_in:
            built_in.append(module)
            pending += children.get(module, [])
    (folder / "boxes.txt").write_text(" ".join(kept) + "\n")
    (folder / "built_in.txt").write_text(" ".join(sorted(built_in)) + "\n")


# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

def read_code(folder, step):
    file = folder / f"{step}.rc"
    if not file.exists():
        return None
    text = file.read_text().strip()
    return int(text) if text.lstrip("-").isdigit() else None


def last_error(log_file):
    if not log_file.exists():
        return "no log"
    lines = [line.strip() for line in log_file.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if re.search(r"error|ERROR|refused|cannot", line)]
    return (errors or lines or ["empty log"])[-1][:200]


def stop(folder, reason):
    (folder / "stop.txt").write_text(reason + "\n")


def prepare(arguments):
    folder = pathlib.Path(arguments.folder)
    for step in ("golden", "candidate"):
        code = read_code(folder, step)
        if code != 0:
            stop(folder, f"{step} RTL not read (exit {code}): {last_error(folder / (step + '.log'))}")
            return

    golden = module_ports(folder / "golden.json", arguments.top)
    candidate = module_ports(folder / "candidate.json", arguments.top)

    # Test inputs are held at 0 wherever the candidate has them, since a new
    # clock gate opens on them. One that only the candidate has is tied off in
    # its netlist, and one that both have is held by the job.
    held = [name for name in TEST_INPUTS if candidate.get(name) == ("input", 1)]
    tied = [name for name in held if name not in golden]

    # An output that only the candidate has is taken off its netlist. The
    # unit's ports changed, so it is built into the unit above, whose line
    # covers that output.
    dropped = [name for name, (direction, _width) in candidate.items()
               if direction == "output" and name not in golden]
    found = port_changes(golden, candidate, tied + dropped)
    if found:
        stop(folder, "ports changed: " + ", ".join(found))
        return

    clocks = [name for name, (direction, width) in candidate.items()
              if direction == "input" and width == 1 and name.endswith("clk")]
    (folder / "clocks.txt").write_text(
        " ".join(f"{name}:{CLOCK_PERIODS.get(name, CORE_PERIOD)}" for name in clocks) + "\n")
    (folder / "tied.txt").write_text(" ".join(tied) + "\n")
    (folder / "dropped.txt").write_text(" ".join(dropped) + "\n")
    (folder / "held.txt").write_text(" ".join(held) + "\n")

    findings = folder / "in" / "ref.found"
    golden_x = "free"
    if findings.exists() and re.search(r"^(x|undriven|full_case|parallel_case) ", findings.read_text(), re.M):
        golden_x = "dont_care"

    libraries = ", ".join(f"'{library}'" for library in arguments.libs)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{name}'" for name in clocks) + "]",
    ]
    # Units on two clocks, or on a clock and its gated copy, are checked
    # without the pulse rule, as the whole design is.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    constants = [name for name in held if name not in tied]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in constants) + "}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def remove_port(text, top, name):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        raise SystemExit(f"tie: {name} is no port of {top}")
    ports.remove(name)
    return text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]


def tie(arguments):
    # The synthesized netlist is kept as netlist_synth.v, and the proof reads
    # a copy in which each tied input is a wire at 0 and each dropped output
    # a plain wire.
    folder = pathlib.Path(arguments.folder)
    netlist = folder / "in" / "netlist.v"
    text = netlist.read_text()
    (folder / "netlist_synth.v").write_text(text)
    for name in (folder / "tied.txt").read_text().split():
        text = remove_port(text, arguments.top, name)
        text, count = re.subn(rf"^(\s*)input\s+{re.escape(name)}\s*;",
                              rf"\1wire {name};\n\1assign {name} = 1'b0;", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"tie: no input declaration of {name}")
    dropped = folder / "dropped.txt"
    for name in (dropped.read_text().split() if dropped.exists() else []):
        text = remove_port(text, arguments.top, name)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"tie: no output declaration of {name}")
    netlist.write_text(text)


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def difference_text(report):
    why = report.get("why") or ""
    differences = report.get("comparison", {}).get("differences") or []
    if differences and isinstance(differences[0], dict):
        first = differences[0]
        text = f"{first.get('golden', '?')} in frame {first.get('frames', '?')}"
        suspect = re.search(r"suspect .*", why)
        return text + (f", {suspect.group(0)}" if suspect else "")
    return why or "none listed"


def read_report(folder, name):
    file = folder / name
    return json.loads(file.read_text()) if file.exists() else {}


def race(arguments):
    # A difference is tried again with a clock edge at the very end of a clear
    # taken as settled (race: hold). Every clear is released by a synchronizer
    # in its own domain, and recovery and removal are timed, so a unit that
    # passes only then is proved with that let-off, and its line says so.
    folder = pathlib.Path(arguments.folder)
    if read_code(folder, "eqcheck") != 1:
        return
    job = (folder / "job.yaml").read_text()
    job = job.replace("hints:", "race: hold\nhints:", 1)
    job = job.replace("report_json: report.json", "report_json: report_race.json")
    job = job.replace("log_file: eqcheck.log", "log_file: eqcheck_race.log")
    (folder / "job_race.yaml").write_text(job)


def after_reset(arguments):
    # A unit that differs only from some power-up is tried again from the
    # reset that the checker names, held for one clock. Every reset of the
    # block is asserted from power-up, so the line says proved after reset.
    folder = pathlib.Path(arguments.folder)
    if read_code(folder, "eqcheck") != 2:
        return
    details = [reason.get("detail", "") for reason in read_report(folder, "report.json").get("reasons", [])
               if isinstance(reason, dict) and reason.get("code") == "no-reset"]
    named = re.search(r"after a reset \(([^)]*)\)", details[0]) if details else None
    if not named:
        return
    resets = re.findall(r"(\w+)=([01])", named.group(1))
    if not resets:
        return
    job = (folder / "job.yaml").read_text()
    values = ", ".join(f"{name}: {value}" for name, value in resets)
    job = job.replace("hints:", f"reset: {{{values}}}\nreset_cycles: 1\nhints:", 1)
    job = job.replace("report_json: report.json", "report_json: report_reset.json")
    job = job.replace("log_file: eqcheck.log", "log_file: eqcheck_reset.log")
    (folder / "job_reset.yaml").write_text(job)


def proved_text(report):
    counted = report.get("counted", {})
    stores = counted.get("stores", ["?", "?"])
    seconds = report.get("resources", {}).get("wall_s", 0)
    return (f"{counted.get('outputs_compared', '?')} outputs, {counted.get('box_pins_compared', 0)} box pins, "
            f"registers {stores[0]}/{stores[1]}, {seconds:.0f} s")


def verdict(arguments):
    folder = pathlib.Path(arguments.folder)

    def words(name):
        file = folder / name
        return file.read_text().split() if file.exists() else []

    notes = [f"{name} held at 0" for name in words("held.txt")]
    notes += [f"{name} left out" for name in words("dropped.txt")]
    notes += [f"{name} built in" for name in words("built_in.txt")]
    note = f" ({'; '.join(notes)})" if notes else ""
    label = f"{arguments.name:<16s} {arguments.top:<18s}"

    if (folder / "stop.txt").exists():
        return f"{label} not comparable  {(folder / 'stop.txt').read_text().strip()}{note}"
    code = read_code(folder, "synth")
    if code != 0:
        return f"{label} not comparable  not synthesized (exit {code}): {last_error(folder / 'synth.log')}{note}"
    code = read_code(folder, "tie")
    if code not in (None, 0):
        return f"{label} not comparable  test input not tied (exit {code}){note}"

    code = read_code(folder, "eqcheck")
    report = read_report(folder, "report.json")
    if code == 0 and report.get("verdict") == "EQUIVALENT":
        return f"{label} proved          {proved_text(report)}{note}"
    if code == 1:
        plain = difference_text(report)
        race_code = read_code(folder, "eqcheck_race")
        race_report = read_report(folder, "report_race.json")
        if race_code == 0 and race_report.get("verdict") == "EQUIVALENT":
            return (f"{label} proved          under race: hold, {proved_text(race_report)}; "
                    f"without it not equal at {plain}{note}")
        if race_code == 1:
            return f"{label} not equal       first difference: {difference_text(race_report)} (also under race: hold){note}"
        return (f"{label} {column(race_code)} under race: hold "
                f"{undecided_text(race_code, race_report, folder / 'eqcheck_race.log')}; "
                f"without it not equal at {plain}{note}")
    if code == 2:
        reset_code = read_code(folder, "eqcheck_reset")
        reset_report = read_report(folder, "report_reset.json")
        if reset_code == 0 and reset_report.get("verdict") == "EQUIVALENT":
            return (f"{label} proved          after reset, {proved_text(reset_report)}; "
                    f"from power-up {undecided_text(code, report, folder / 'eqcheck.log')}{note}")
        if reset_code == 1:
            return (f"{label} not equal       first difference after reset: {difference_text(reset_report)}; "
                    f"from power-up {undecided_text(code, report, folder / 'eqcheck.log')}{note}")
        if reset_code is not None:
            return (f"{label} {column(reset_code)} after reset "
                    f"{undecided_text(reset_code, reset_report, folder / 'eqcheck_reset.log')}; "
                    f"from power-up {undecided_text(code, report, folder / 'eqcheck.log')}{note}")
    return f"{label} {column(code)} {undecided_text(code, report, folder / 'eqcheck.log')}{note}"


def column(code):
    return "undecided      " if code == 2 else "not comparable "


def undecided_text(code, report, log_file):
    kind = {2: "undecided", 3: "candidate refused", 4: "job refused", 5: "checker failed"}.get(code, f"exit {code}")
    reasons = report.get("why") or "; ".join(map(str, report.get("reasons", []))) or last_error(log_file)
    reasons = reasons.split("; name the reset")[0]
    unpaired = ""
    if log_file.exists():
        found = re.search(r"diagnosis: (\d+) registers have no partner", log_file.read_text(errors="replace"))
        if found:
            unpaired = f", {found.group(1)} registers without partner (moved or merged)"
    return f"{kind}: {reasons}{unpaired}"[:400]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("changes")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("hierarchy")
    command.add_argument("output")

    command = commands.add_parser("boxes")
    command.add_argument("folder")
    command.add_argument("--top", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--boxes", nargs="*", default=[])
    command.add_argument("--built-in", nargs="*", default=[])

    command = commands.add_parser("prepare")
    command.add_argument("folder")
    command.add_argument("--top", required=True)
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, default=1800)
    command.add_argument("--libs", nargs="+", required=True)

    command = commands.add_parser("tie")
    command.add_argument("folder")
    command.add_argument("--top", required=True)

    command = commands.add_parser("race")
    command.add_argument("folder")

    command = commands.add_parser("after-reset")
    command.add_argument("folder")

    command = commands.add_parser("verdict")
    command.add_argument("folder")
    command.add_argument("--name", required=True)
    command.add_argument("--top", required=True)

    arguments = parser.parse_args()
    if arguments.command == "verdict":
        print(verdict(arguments))
    else:
        {"changes": changes, "boxes": boxes, "prepare": prepare, "tie": tie, "race": race,
         "after-reset": after_reset}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
