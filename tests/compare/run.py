#!/usr/bin/env python3
# =============================================================================
# run.py
# Stimulus by seed and runs of the release comparison
# =============================================================================

import argparse
import concurrent.futures
import os
import random
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORKLOAD_CASE = os.path.join(ROOT, "tests", "cases", "workload")

CLK_PS = 8680
PCLK_PS = 26040
CHIP_CLOCKS = 30
SET_WORDS = 97
SLOT_MARK = 1024
WORKLOAD_SLOT = 1100
UPDATE_CLOCKS = 17100

ID, BUF_DELAY, DEC_DELAY, SCALE, STATUS, EVENTS, UPDATE = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18
MAPPED = [ID, BUF_DELAY, DEC_DELAY, SCALE, STATUS, EVENTS, UPDATE]
LEGAL = {BUF_DELAY: (1, 1012), DEC_DELAY: (0, 22), SCALE: (0, 13)}

DOMAIN_CORE, DOMAIN_APB, DOMAIN_BOTH = 0, 1, 2
TRIGGER_TIME, TRIGGER_UPDATE, TRIGGER_STATUS, TRIGGER_TRANSFER = 0, 1, 2, 3

PASS_LINE = re.compile(r"^COMPARE PASS seed (\d+): (.*)$")
FAIL_LINE = re.compile(r"^COMPARE FAIL seed (\d+): (\S+) at (.*)$")


def pack(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def weighted(generator, choices):
    total = sum(weight for weight, _ in choices)
    point = generator.uniform(0, total)
    for weight, value in choices:
        point -= weight
        if point <= 0:
            return value
    return choices[-1][1]


# -----------------------------------------------------------------------------
# Locked workload case
# -----------------------------------------------------------------------------

def workload_case():
    """Path-estimate groups and sample words of the locked workload case."""
    groups = []
    with open(os.path.join(WORKLOAD_CASE, "groups.txt")) as handle:
        numbers = handle.read().split("\n", 1)[1].split()
    position = 1
    for _group in range(int(numbers[0])):
        words = int(numbers[position + 1])
        position += 2
        group = []
        for _word in range(words):
            group.append((int(numbers[position]), int(numbers[position + 1]), int(numbers[position + 2], 16)))
            position += 3
        groups.append(group)
    samples = []
    with open(os.path.join(WORKLOAD_CASE, "beats.txt")) as handle:
        for line in handle.read().split("\n")[2:]:
            fields = line.split()
            if len(fields) == 4:
                samples.append(int(fields[3], 16))
    return groups, samples


# -----------------------------------------------------------------------------
# Path-estimate sets
# -----------------------------------------------------------------------------

def two_path_set(generator):
    scale = generator.choice((1500, 4000, 8000))
    words = [generator.randrange(0, 2000) | (generator.randrange(0, 1 << 16) << 16)]
    delays = sorted(generator.sample(range(24), 2))
    for _pair in range(4):
        gains = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) * 0.8,
                 complex(generator.gauss(0, 1), generator.gauss(0, 1)) * 0.5]
        for tap in range(24):
            value = 0
            for gain, delay in zip(gains, delays):
                offset = abs(tap - delay)
                value += gain * (1.0 if offset == 0 else 0.45 if offset == 1 else 0.0)
            real = max(-32768, min(32767, int(round(value.real * scale))))
            imaginary = max(-32768, min(32767, int(round(value.imag * scale))))
            words.append(pack(real, imaginary))
    return words


def path_set(generator, kind):
    if kind == "two-path":
        return two_path_set(generator)
    if kind == "random":
        return [generator.getrandbits(32) for _ in range(SET_WORDS)]
    if kind == "all zero":
        return [0] * SET_WORDS
    if kind == "full scale positive":
        return [0xFFFF] + [pack(32767, 32767)] * (SET_WORDS - 1)
    if kind == "full scale negative":
        return [0] + [pack(-32768, -32768)] * (SET_WORDS - 1)
    if kind == "mixed signs":
        return [generator.choice((0, 0x8000, 0xFFFF))] + [
            pack(generator.choice((32767, -32768)), generator.choice((32767, -32768))) for _ in range(SET_WORDS - 1)]
    raise ValueError(kind)


SET_KINDS = [(40, "two-path"), (16, "random"), (8, "all zero"), (8, "full scale positive"),
             (8, "full scale negative"), (8, "mixed signs"), (6, "short"), (6, "long")]


def random_north(generator, clocks):
    """Words as (gap, last, data): sets of every kind with random valid gaps."""
    words = []
    ends = []
    if generator.random() < 0.5:
        words.append((generator.randrange(0, 50), 1, generator.getrandbits(32)))
        ends.append((0, "lone last word"))
    for _set in range(clocks // 12000 + 8):
        kind = weighted(generator, SET_KINDS)
        if kind == "short":
            data = [generator.getrandbits(32) for _ in range(generator.randrange(1, SET_WORDS))]
        elif kind == "long":
            data = [generator.getrandbits(32) for _ in range(generator.randrange(SET_WORDS + 1, 140))]
        else:
            data = path_set(generator, kind)
        pace = weighted(generator, [(4, "none"), (3, "light"), (2, "heavy"), (1, "stall")])
        between = weighted(generator, [(5, 0), (3, generator.randrange(1, 3000)),
                                       (2, generator.randrange(5000, 40000))])
        for index, word in enumerate(data):
            if index == 0:
                gap = between
            elif pace == "none":
                gap = 0
            elif pace == "light":
                gap = generator.choice((0, 0, 0, 1, 2))
            elif pace == "heavy":
                gap = generator.randrange(0, 20)
            else:
                gap = generator.randrange(200, 800) if generator.random() < 0.03 else generator.randrange(0, 3)
            words.append((gap, 1 if index == len(data) - 1 else 0, word))
        ends.append((len(words) - 1, kind))
    return words, ends


def workload_north(groups, clocks):
    """The locked case's discard word, then its sets back to back."""
    words = [(0, last, data) for _gap, last, data in groups[0]]
    ends = [(len(words) - 1, "lone last word")]
    sets = groups[1:]
    for number in range(clocks // UPDATE_CLOCKS + 4):
        for index, (gap, last, data) in enumerate(sets[number % len(sets)]):
            words.append((0 if index == 0 else gap, last, data))
        ends.append((len(words) - 1, "workload set %d" % (number % len(sets) + 1)))
    return words, ends


# -----------------------------------------------------------------------------
# Sample beats
# -----------------------------------------------------------------------------

def random_beats(generator, clocks):
    """Beats as absolute (cycle, odd, slot, samples), near the nominal rate."""
    beats = []
    start = generator.randrange(0, 60)
    chip = 0
    marker_after = SLOT_MARK + generator.randrange(0, 80)
    since_marker = 0
    pause = 0
    while start + CHIP_CLOCKS * chip < clocks:
        nominal = start + CHIP_CLOCKS * chip
        chip += 1
        since_marker += 1
        if pause > 0:
            pause -= 1
            continue
        event = generator.random()
        if event < 0.0004:
            pause = generator.randrange(2, 400)
            continue
        if event < 0.003:
            continue
        odd = nominal + (generator.randrange(-6, 7) if generator.random() < 0.97 else generator.randrange(-14, 14))
        even = odd - generator.randrange(1, 15)
        slot = 0
        if since_marker >= marker_after:
            slot = 1
            since_marker = 0
            marker_after = SLOT_MARK + generator.randrange(0, 80)
        elif generator.random() < 0.0005:
            slot = 1
        beats.append((even, 0, slot, generator.getrandbits(32)))
        if event < 0.005:
            beats.append((even + 1, 0, 0, generator.getrandbits(32)))
        elif event < 0.007:
            continue
        beats.append((odd, 1, 0, generator.getrandbits(32)))
        if event > 0.997:
            beats.append((odd + 1, 0, 0, generator.getrandbits(32)))
            beats.append((odd + 2, 1, 0, generator.getrandbits(32)))
        elif event > 0.995:
            beats.append((odd + 3, 1, 0, generator.getrandbits(32)))
    return beats


def workload_beats(samples, clocks):
    """Nominal beats with the case's samples and a slot marker every 1,100 chips."""
    # The schedule starts some chips after the first beat, so markers at
    # exactly 1,024 chips would fall short of a slot and be ignored.
    beats = []
    chip = 0
    while CHIP_CLOCKS * chip < clocks:
        slot = 1 if chip > 0 and chip % WORKLOAD_SLOT == 0 else 0
        beats.append((CHIP_CLOCKS * chip, 0, slot, samples[(2 * chip) % len(samples)]))
        beats.append((CHIP_CLOCKS * chip + 15, 1, 0, samples[(2 * chip + 1) % len(samples)]))
        chip += 1
    return beats


def beat_gaps(beats):
    """Absolute beats as idle gaps, dropping any that collide with an earlier one."""
    rows = []
    last = -1
    for cycle, odd, slot, samples in sorted(beats, key=lambda beat: beat[0]):
        if cycle <= last:
            continue
        rows.append((cycle - last - 1, odd, slot, samples))
        last = cycle
    return rows


# -----------------------------------------------------------------------------
# APB accesses
# -----------------------------------------------------------------------------

def legal_value(generator, address):
    low, high = LEGAL[address]
    return generator.choice((low, high, low + 1, high - 1, generator.randrange(low, high + 1),
                             64 if address == BUF_DELAY else generator.randrange(low, high + 1)))


def illegal_value(generator, address):
    low, high = LEGAL[address]
    values = [high + 1, high + 2, 1023, 1024, 0xFFFFFFFF, 0x80000000 | low, (1 << 16) | high,
              generator.randrange(high + 1, 1 << 32)]
    if low > 0:
        values.append(low - 1)
    return generator.choice(values)


def unmapped_address(generator):
    if generator.random() < 0.5:
        return generator.randrange(0x1C, 0x100, 4)
    return generator.choice([address + offset for address in MAPPED for offset in (1, 2, 3)]
                            + [generator.randrange(0, 0x100) | 1])


def random_apb(generator, clocks):
    """Accesses as (gap, write, address, data)."""
    accesses = []
    spent = 0
    while spent < clocks // 3:
        gap = weighted(generator, [(3, 0), (4, generator.randrange(1, 9)), (2, generator.randrange(9, 80)),
                                   (0.5, generator.randrange(200, 3000))])
        kind = weighted(generator, [(45, "read"), (5, "read unmapped"), (14, "write legal"), (10, "write illegal"),
                                    (4, "write delay"), (5, "write read-only"), (5, "write unmapped")])
        if kind == "read":
            access = (0, generator.choice(MAPPED), generator.getrandbits(32))
        elif kind == "read unmapped":
            access = (0, unmapped_address(generator), generator.getrandbits(32))
        elif kind == "write legal":
            address = generator.choice((DEC_DELAY, SCALE))
            access = (1, address, legal_value(generator, address))
        elif kind == "write illegal":
            address = generator.choice((BUF_DELAY, DEC_DELAY, SCALE))
            access = (1, address, illegal_value(generator, address))
        elif kind == "write delay":
            access = (1, BUF_DELAY, legal_value(generator, BUF_DELAY))
        elif kind == "write read-only":
            access = (1, generator.choice((ID, STATUS, EVENTS, UPDATE)), generator.getrandbits(32))
        else:
            access = (1, unmapped_address(generator), generator.getrandbits(32))
        accesses.append((gap,) + access)
        spent += gap + 2
    return accesses


def workload_apb(generator, clocks):
    accesses = [(0, 1, BUF_DELAY, 64), (0, 1, DEC_DELAY, 11), (0, 1, SCALE, 8)]
    spent = 6
    while spent < clocks // 3:
        gap = 500 + generator.randrange(0, 200)
        accesses.append((gap, 0, generator.choice((STATUS, EVENTS, UPDATE)), 0))
        spent += gap + 2
    return accesses


# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

def random_resets(generator, clocks, spacing):
    """Resets after power-up as (domain, trigger, delay_ps, length_ps)."""
    # Every trigger comes once in a random order, and more follow on long runs
    triggers = [TRIGGER_TIME, TRIGGER_UPDATE, TRIGGER_STATUS, TRIGGER_TRANSFER]
    generator.shuffle(triggers)
    for _extra in range(generator.randrange(0, clocks // spacing + 1)):
        triggers.append(weighted(generator, [(3, TRIGGER_TIME), (3, TRIGGER_UPDATE), (3, TRIGGER_STATUS),
                                             (2, TRIGGER_TRANSFER)]))
    resets = []
    for trigger in triggers:
        domain = weighted(generator, [(5, DOMAIN_CORE), (3, DOMAIN_APB), (2, DOMAIN_BOTH)])
        if trigger == TRIGGER_TIME:
            delay = generator.randrange(1000 * CLK_PS, max(2000, clocks // (len(triggers) + 1)) * CLK_PS)
        elif trigger == TRIGGER_UPDATE:
            delay = generator.randrange(0, UPDATE_CLOCKS * CLK_PS)
        elif trigger == TRIGGER_STATUS:
            delay = generator.randrange(0, 8 * PCLK_PS)
        else:
            delay = generator.randrange(0, 12 * CLK_PS)
        length = weighted(generator, [(4, generator.randrange(1000, 3 * CLK_PS)),
                                      (3, generator.randrange(3 * CLK_PS, 100 * CLK_PS)),
                                      (1, generator.randrange(100 * CLK_PS, 5000 * CLK_PS))])
        resets.append((domain, trigger, delay, length))
    return resets


# -----------------------------------------------------------------------------
# One seed
# -----------------------------------------------------------------------------

def pclk_phase(generator):
    """A phase that keeps pclk's edges and input changes clear of clk's."""
    half = CLK_PS // 2
    windows = [(250, 750), (1250, 3090), (3590, 4090)]
    low, high = generator.choice(windows)
    return generator.randrange(0, 6) * half + generator.randrange(low, high + 1)


def write_stimulus(seed, clocks, profile, folder):
    generator = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    phase = pclk_phase(generator)
    fill = 1 if generator.random() < 0.7 else 0
    notes = []

    if profile == "workload":
        groups, samples = workload_case()
        core_up = generator.randrange(100, 400) * 1000
        apb_up = generator.randrange(40, 300) * 1000
        beats = workload_beats(samples, clocks)
        north, ends = workload_north(groups, clocks)
        accesses = workload_apb(generator, clocks)
        resets = []
        notes.append("locked workload case, sets back to back")
    else:
        core_up = (generator.randrange(20, 300) if generator.random() < 0.6
                   else generator.randrange(2000, 40000)) * 1000
        apb_up = (generator.randrange(40, 300) if generator.random() < 0.7
                  else generator.randrange(2000, 20000)) * 1000
        beats = random_beats(generator, clocks)
        north, ends = random_north(generator, clocks)
        accesses = random_apb(generator, clocks)
        resets = random_resets(generator, clocks, 15000 if profile == "resets" else 100000)

    with open(os.path.join(folder, "settings.txt"), "w") as handle:
        handle.write("%d %d %d %d %d %d %d\n" % (seed, clocks, phase, fill, seed * 7919 + 1, core_up, apb_up))
    rows = beat_gaps(beats)
    with open(os.path.join(folder, "beats.txt"), "w") as handle:
        handle.write("%d\n" % len(rows))
        for row in rows:
            handle.write("%d %d %d %08x\n" % row)
    with open(os.path.join(folder, "north.txt"), "w") as handle:
        handle.write("%d\n" % len(north))
        for row in north:
            handle.write("%d %d %08x\n" % row)
    with open(os.path.join(folder, "apb.txt"), "w") as handle:
        handle.write("%d\n" % len(accesses))
        for row in accesses:
            handle.write("%d %d %02x %08x\n" % row)
    with open(os.path.join(folder, "resets.txt"), "w") as handle:
        handle.write("%d\n" % len(resets))
        for row in resets:
            handle.write("%d %d %d %d\n" % row)
    notes.append("pclk phase %.3f ns, memories %s, power-up release core %.0f ns, APB %.0f ns"
                 % (phase / 1000, "random" if fill else "unknown", core_up / 1000, apb_up / 1000))
    return notes, ends, accesses


def delivered(line, ends, accesses):
    """What of the stimulus the run took, from its counts of words and accesses."""
    notes = []
    words = re.search(r"(\d+) north-port words", line)
    if words:
        kinds = {}
        for last, kind in ends:
            if last < int(words.group(1)):
                kinds[kind] = kinds.get(kind, 0) + 1
        notes.append("sets sent: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    counts = re.search(r"(\d+) APB reads, (\d+) APB writes", line)
    if counts:
        done = accesses[:int(counts.group(1)) + int(counts.group(2))]
        for address, name in ((BUF_DELAY, "BUF_DELAY"), (DEC_DELAY, "DEC_DELAY"), (SCALE, "SCALE")):
            low, high = LEGAL[address]
            legal = sorted({data for _gap, write, target, data in done
                            if write and target == address and low <= data <= high})
            illegal = sum(1 for _gap, write, target, data in done
                          if write and target == address and not low <= data <= high)
            if legal or illegal:
                notes.append("%s %s, %d illegal" % (name, "%d values %d to %d" % (len(legal), legal[0], legal[-1])
                                                     if legal else "no legal value", illegal))
        unmapped = sum(1 for _gap, _write, target, _data in done if target not in MAPPED)
        notes.append("%d unmapped accesses" % unmapped)
    return notes


def run_seed(seed, clocks, profile, simulator, build):
    folder = os.path.join(build, "seed_%d" % seed)
    notes, ends, accesses = write_stimulus(seed, clocks, profile, folder)
    command = shlex.split(simulator) + ["+stimulus=%s" % folder]
    start = time.time()
    try:
        completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                   timeout=max(600, clocks // 500))
        output, returncode = completed.stdout + completed.stderr, completed.returncode
    except subprocess.TimeoutExpired as error:
        output, returncode = "simulation did not finish: %s\n" % error, None
    seconds = time.time() - start
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    passed = [line for line in lines if PASS_LINE.match(line)]
    failed = [line for line in lines if FAIL_LINE.match(line)]
    if failed:
        verdict, line = "FAIL", failed[0]
    elif passed and returncode == 0:
        verdict, line = "PASS", passed[0]
    else:
        verdict, line = "NOT RUN", "no verdict (exit %s): %s" % (returncode, " | ".join(lines[-5:]))
    notes += delivered(line, ends, accesses)
    return {"seed": seed, "profile": profile, "clocks": clocks, "verdict": verdict, "line": line,
            "seconds": seconds, "notes": notes, "returncode": returncode}


def profile_of(seed, profile):
    if profile != "mixed":
        return profile
    return {0: "workload", 1: "resets"}.get(seed % 5, "random")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command with its sources, less +stimulus")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", required=True, help="seeds, as 3 or 1-16 or 1,4,9")
    parser.add_argument("--clocks", type=int, default=150000)
    parser.add_argument("--profile", default="mixed", choices=("mixed", "random", "resets", "workload"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--log", help="one line a seed")
    parser.add_argument("--expect-fail", metavar="SIGNALS",
                        help="pass only if every seed fails with a first difference on one of these signals")
    arguments = parser.parse_args()

    seeds = []
    for part in arguments.seeds.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds += list(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))

    os.makedirs(arguments.build, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_seed, seed, arguments.clocks, profile_of(seed, arguments.profile),
                               arguments.simulator, arguments.build) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            print("seed %-4d %-8s %4.0f s  %s" % (result["seed"], result["profile"], result["seconds"], result["line"]),
                  flush=True)

    results.sort(key=lambda result: result["seed"])
    if arguments.log:
        with open(arguments.log, "w") as handle:
            for result in results:
                handle.write("seed %d  %s  %d clocks  %.0f s  %s  [%s]\n"
                             % (result["seed"], result["profile"], result["clocks"], result["seconds"],
                                result["line"], "; ".join(result["notes"])))

    if arguments.expect_fail:
        signals = arguments.expect_fail.split(",")
        caught = 0
        for result in results:
            match = FAIL_LINE.match(result["line"])
            if result["verdict"] == "FAIL" and result["returncode"] != 0 and match and match.group(2) in signals:
                caught += 1
        if caught == len(results):
            print("COMPARE FAULT CAUGHT: %d of %d seeds stop on %s" % (caught, len(results), " or ".join(signals)))
            return 0
        print("COMPARE FAULT MISSED: %d of %d seeds stop on %s" % (caught, len(results), " or ".join(signals)))
        return 1

    passed = sum(result["verdict"] == "PASS" for result in results)
    updates = 0
    for result in results:
        match = re.search(r"(\d+) tap updates", result["line"])
        if result["verdict"] == "PASS" and match:
            updates += int(match.group(1))
    print("COMPARE %s: %d of %d seeds pass, %d tap updates"
          % ("PASS" if passed == len(results) else "FAIL", passed, len(results), updates))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
