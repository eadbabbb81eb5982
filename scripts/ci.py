#!/usr/bin/env python3
# ==============================================================================
# ci.py
# Continuous integration steps and their tally
# ==============================================================================

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each step has the key under which signoff/pending may list it. A signoff
# run passes when its verdict is PASS, PARTIAL or OPEN, since OPEN means that
# every failure stands on the pending list.
STEPS = [
    ("function", "signoff run signoff/ceq_v13.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function"),
    ("status", "make test-status"),
    ("unit_solver", "make unit-solver"),
    ("flow", "make ci-flow"),
    ("placement", "make place"),
    ("early", "make early"),
    ("read_latency", "make -f checks/checks.mk check-read"),
    ("utilization", "make -f checks/checks.mk check-util"),
    ("withdrawn_macro", "make -f checks/checks.mk check-withdrawn"),
    ("unit_solver_v2", "make unit-solver-v2"),
    ("unit_mac", "make unit-mac"),
    ("compare", "make compare"),
    ("compare_fault", "make compare-fault"),
    ("function_v23", "make v21-rtl && signoff run signoff/ceq_v23.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-v23"),
    ("status_v21", "make test-status-v21"),
    ("compare_2.3", "make compare-2.3"),
    ("compare_fault_2.3", "make compare-2.3-fault"),
    ("flow_v21", "make v21-ci-flow"),
    ("placement_v21", "make v21-place"),
    ("early_v23", "make v22-early"),
]

VERDICTS_PASSED = ("SIGNOFF PASS", "SIGNOFF PARTIAL", "SIGNOFF OPEN")


def pending_keys():
    keys = set()
    pending = ROOT / "signoff" / "pending"
    if pending.exists():
        for line in pending.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def run_step(name, command):
    log = LOGS / f"{name}.log"
    start = time.time()
    with log.open("w") as stream:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    passed = result.returncode == 0
    if "signoff run" in command or name.startswith("early"):
        passed = passed and any(verdict in text for verdict in VERDICTS_PASSED)
    return passed, time.time() - start, text


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    passed = 0
    failed = 0
    misses = []
    for name, command in STEPS:
        ok, seconds, text = run_step(name, command)
        tail = "\n".join(text.rstrip().splitlines()[-8:])
        if ok:
            state = "PASS"
            passed += 1
        elif name in listed:
            state = "MISS"
            misses.append(name)
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:4}  {name:16} {seconds:6.0f} s  {command}", flush=True)
        if state != "PASS":
            print(tail, flush=True)
    if misses:
        print(f"{len(misses)} listed misses, counted neither way (signoff/pending): {' '.join(misses)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
