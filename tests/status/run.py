#!/usr/bin/env python3
# =============================================================================
# run.py
# Status handshake test on one RTL folder
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODULES = ["ceq_pkg.sv", "ceq_sync.sv", "ceq_apb_regs.sv", "ceq_status_sync.sv"]
BENCH = os.path.join(ROOT, "tests", "status", "status_tb.sv")
SUMMARY = re.compile(r"^SUMMARY cases (\d+) failures (\d+) worst (.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder with the RTL under test")
    parser.add_argument("build", help="folder for the simulation's files")
    parser.add_argument("--simulator", required=True,
                        help="simulator command line, to which the sources are added")
    parser.add_argument("--log", help="copy of everything printed")
    parser.add_argument("--expect-fault", action="store_true",
                        help="pass only when the test reports a fault")
    parser.add_argument("--case", type=int, help="run this case alone")
    arguments = parser.parse_args()

    rtl = os.path.abspath(arguments.rtl)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    sources = [os.path.join(rtl, module) for module in MODULES] + [BENCH]
    command = shlex.split(arguments.simulator) + sources
    if arguments.case is not None:
        command.append("+case=%d" % arguments.case)

    report = ["command: " + " ".join(shlex.quote(word) for word in command)]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        output, returncode = "", None
        report.append("missing sources: " + " ".join(missing))
    else:
        try:
            completed = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=600)
            output, returncode = completed.stdout + completed.stderr, completed.returncode
        except subprocess.TimeoutExpired:
            output, returncode = "", None
            report.append("simulation timed out after 600 s")
    with open(os.path.join(build, "sim.log"), "w") as handle:
        handle.write(output)

    # Outcome
    lines = output.splitlines()
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    verdicts = [line for line in lines if "STATUS HANDSHAKE PASS" in line or "STATUS HANDSHAKE FAIL" in line]
    shown = [line for line in lines if line.startswith(("FAIL ", "PHASE ", "SUMMARY ", "FIRST FAILURE "))]
    report += shown

    failures = None
    if len(summaries) != 1 or not verdicts or returncode is None:
        report += lines[-30:]
        report.append("NOT RUN: the simulation gave no complete result (exit %s)" % returncode)
    else:
        cases, failures = int(summaries[0].group(1)), int(summaries[0].group(2))
        if cases == 0 or (failures == 0) != (returncode == 0):
            report += lines[-30:]
            report.append("NOT RUN: %d cases, %d failures and exit %d disagree" % (cases, failures, returncode))
            failures = None

    if failures is None:
        status = 2
    elif arguments.expect_fault:
        status = 0 if failures > 0 else 1
        report.append("fault reported as expected" if failures > 0 else "FAIL: no fault reported on this RTL")
    else:
        status = 0 if failures == 0 else 1
        report.append("PASS" if failures == 0 else "FAIL")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.log:
        with open(arguments.log, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
