#!/usr/bin/env python3
# =============================================================================
# accuracy.py
# Fixed-point taps against a double-precision LMMSE solve
# =============================================================================

import argparse
import os
import sys

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tap_update  # noqa: E402

PROFILES = {
    "one path": [(0.0, 1.0)],
    "two paths": [(0.0, 0.6), (2.5, 0.4)],
    "four paths": [(0.0, 0.4), (1.0, 0.3), (3.5, 0.2), (6.0, 0.1)],
}
DELAYS = (6, 11, 16)
RMS_LSB = 32.0

# Largest median relative error accepted at each SNR (dB)
LIMITS = {10: 0.03, 15: 0.06, 20: 0.25}


def pulse(offset, rolloff=0.22):
    """Root-raised-cosine pulse at offset chips."""
    x = float(offset)
    if abs(x) < 1e-9:
        return 1.0 - rolloff + 4.0 * rolloff / numpy.pi
    if abs(abs(4.0 * rolloff * x) - 1.0) < 1e-9:
        return rolloff / numpy.sqrt(2.0) * ((1 + 2 / numpy.pi) * numpy.sin(numpy.pi / (4 * rolloff))
                                             + (1 - 2 / numpy.pi) * numpy.cos(numpy.pi / (4 * rolloff)))
    numerator = numpy.sin(numpy.pi * x * (1 - rolloff)) + 4 * rolloff * x * numpy.cos(numpy.pi * x * (1 + rolloff))
    return numerator / (numpy.pi * x * (1 - (4 * rolloff * x) ** 2))


def channel_set(generator, paths, snr_db):
    """A set of 97 words for a 2x2 channel at 32 LSB RMS per sample."""
    estimates = numpy.zeros((2, 2, 24), complex)
    for stream in range(2):
        for antenna in range(2):
            for delay, power in paths:
                gain = complex(generator.normal(), generator.normal()) * numpy.sqrt(power / 2)
                for tap in range(24):
                    estimates[stream, antenna, tap] += gain * pulse(tap / 2.0 - 3.0 - delay)
    power = numpy.mean([numpy.sum(numpy.abs(estimates[:, antenna, :]) ** 2) / 2 for antenna in range(2)])
    snr = 10.0 ** (snr_db / 10.0)
    estimates *= numpy.sqrt(RMS_LSB ** 2 * snr / (1 + snr) / power)
    noise = RMS_LSB ** 2 / (1 + snr)
    words = [int(round(4 * noise)) & 0xFFFF]
    for stream in range(2):
        for antenna in range(2):
            for tap in range(24):
                value = numpy.round(estimates[stream, antenna, tap] * 256)
                words.append(((int(value.real) & 0xFFFF) << 16) | (int(value.imag) & 0xFFFF))
    return words


def reference_taps(words, delay):
    """Double-precision LMMSE taps, in units of the 16-bit shadow words."""
    channel = tap_update.channel_blocks(words)
    g = numpy.array([[[complex(*channel[t][i][j]) for j in range(4)] for i in range(12)] for t in range(2)])
    noise = (words[0] & 0xFFFF) * 2.0 ** tap_update.CORRELATION_SHIFT
    lags = [sum(numpy.outer(g[t, i], g[t, i - k].conj()) for t in range(2) for i in range(k, 12))
            for k in range(12)]
    lags[0] = lags[0] + noise * numpy.eye(4)
    matrix = numpy.zeros((48, 48), complex)
    for first in range(12):
        for second in range(12):
            lag = second - first
            block = lags[lag] if lag >= 0 else lags[-lag].conj().T
            matrix[4 * first:4 * first + 4, 4 * second:4 * second + 4] = block
    rhs = numpy.zeros((48, 2), complex)
    for lag in range(12):
        if 0 <= delay - lag <= 11:
            for stream in range(2):
                rhs[4 * lag:4 * lag + 4, stream] = g[stream, delay - lag]
    solution = numpy.linalg.solve(matrix, rhs).conj()
    scale = 2.0 ** (tap_update.CORRELATION_SHIFT + tap_update.SOLUTION_FRACTION)
    return solution * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong-delay", action="store_true",
                        help="compare against the reference for the next decision delay")
    arguments = parser.parse_args()

    generator = numpy.random.default_rng(1)
    failures = 0
    print("SNR   median    maximum   peak 8-bit tap")
    for snr_db in sorted(LIMITS):
        errors = []
        peaks = []
        for paths in PROFILES.values():
            for delay in DELAYS:
                words = channel_set(generator, paths, snr_db)
                shadow = tap_update.shadow_words(words, delay)
                fixed = numpy.array([[complex(*shadow[2 * lag + stream][element]) for stream in range(2)]
                                     for lag in range(12) for element in range(4)])
                reference = reference_taps(words, delay + 1 if arguments.wrong_delay else delay)
                errors.append(numpy.linalg.norm(fixed - reference) / numpy.linalg.norm(reference))
                taps = tap_update.update_taps(words, delay)
                peaks.append(max(max(abs(re), abs(im)) for stream in taps for lag in stream for re, im in lag))
        median = float(numpy.median(errors))
        print("%2d    %6.2f %%  %6.2f %%  %d to %d" % (snr_db, 100 * median, 100 * max(errors), min(peaks), max(peaks)))
        if median > LIMITS[snr_db]:
            print("FAIL: median error %.3f at %d dB exceeds %.2f" % (median, snr_db, LIMITS[snr_db]))
            failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
