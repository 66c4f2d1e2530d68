# Image suppression study

import argparse
import cmath
import math
import sys

from imc_model import (LANES, CTRL_ADDR, STEP_ADDR, WarthogImc, tap_address, average_address,
                       pack_taps, split_words, ctrl_value, step_value)
from signals import impaired_tone, stream, image_dbc

FREQUENCIES = (0.0383, 0.0917, 0.1713, -0.2291, 0.3337)
IMAGE = 0.1 * cmath.exp(0.7j)
LANE_IMAGES = (0.02, -0.015j, -0.01, 0.012 + 0.01j)
LANE_GAINS = (1, 1.01, 0.99 * cmath.exp(0.005j), 1)
AMPLITUDE = 0.5
WINDOW = 6
SMOOTH = 2
GAIN = 1
STEPS = (0, 0, 0, 0)
CYCLES = 12000
STATE = 0x21
REQUIRED_DROP_DB = 30.0
STEP_LSB = 8
DRIFT_LSB = 32
LAST_WINDOWS = 16
SEGMENT = 1024


def configure(taps):
    model = WarthogImc(taps, STATE)
    identity = [(16384, 0, 0, 16384)] + [(0, 0, 0, 0)] * (taps - 1)
    for lane in range(LANES):
        for w, data in enumerate(split_words(pack_taps(identity), 2 * taps)):
            model.write(tap_address(lane, STATE, w), data)
    for w in range(3 * taps):
        model.write(average_address(STATE, w), 0)
    model.write(STEP_ADDR, step_value(STEPS))
    model.write(CTRL_ADDR, ctrl_value(1, 1, WINDOW, SMOOTH, GAIN))
    return model


def study(taps, frequency):
    model = configure(taps)
    blocks = impaired_tone(CYCLES, frequency, AMPLITUDE, IMAGE, LANE_IMAGES, LANE_GAINS,
                           seed=int(abs(frequency) * 1e4))
    outputs = []
    snapshots = []
    for edge, block in enumerate(blocks):
        outputs.append(model.clock_edge(STATE, 1, block)[1])
        if edge % (1 << WINDOW) == 0:
            snapshots.append([model.tap_sram[lane][STATE] for lane in range(LANES)])

    # Measure before the first update reaches the filter (last block of window 0 plus 22 edges)
    first_update = (1 << WINDOW) - 1 + 22
    y = stream(outputs[6:])
    start = image_dbc(y[:4 * first_update], frequency)
    half = y.size // 2
    segments = [image_dbc(y[i:i + 4 * SEGMENT], frequency)
                for i in range(half, y.size - 4 * SEGMENT + 1, 4 * SEGMENT)]
    end = image_dbc(y[-4 * SEGMENT:], frequency)

    def largest_change(a, b):
        return max(abs(u - v) for lane_a, lane_b in zip(a, b)
                   for tap_a, tap_b in zip(lane_a, lane_b) for u, v in zip(tap_a, tap_b))

    recent = snapshots[-LAST_WINDOWS - 1:]
    settle = max(largest_change(a, b) for a, b in zip(recent, recent[1:]))
    drift = largest_change(recent[0], recent[-1])
    travel = largest_change(snapshots[0], snapshots[-1])
    return start, end, max(segments), settle, drift, travel


def main():
    parser = argparse.ArgumentParser(description="Image suppression of impaired tones, TAPS 1 to 3.")
    parser.add_argument("--taps", type=int, nargs="*", default=[1, 2, 3])
    args = parser.parse_args()

    offsets = " ".join(f"{20 * math.log10(abs(b)):.1f}" for b in LANE_IMAGES)
    print(f"tone {20 * math.log10(AMPLITUDE):.1f} dBFS, common image b = {abs(IMAGE):g}, "
          f"lane image offsets {offsets} dB, {CYCLES} cycles, K = {WINDOW}, S = {SMOOTH}, "
          f"G = {GAIN}, mu = {STEPS}", flush=True)
    print(f"{'TAPS':>4} {'frequency':>9} {'start dBc':>9} {'end dBc':>8} {'drop dB':>7} "
          f"{'worst 2nd half':>14} {'step LSB':>8} {'drift LSB':>9} {'travel LSB':>10}", flush=True)
    failures = 0
    for taps in args.taps:
        for frequency in FREQUENCIES:
            start, end, worst, settle, drift, travel = study(taps, frequency)
            passed = (start - end >= REQUIRED_DROP_DB and start - worst >= REQUIRED_DROP_DB
                      and settle <= STEP_LSB and drift <= DRIFT_LSB)
            failures += not passed
            print(f"{taps:>4} {frequency:>9.4f} {start:>9.1f} {end:>8.1f} {start - end:>7.1f} "
                  f"{worst:>14.1f} {settle:>8} {drift:>9} {travel:>10}  {'pass' if passed else 'FAIL'}",
                  flush=True)
    print(f"start: blocks before the first update; end: last {SEGMENT} blocks; worst: any "
          f"{SEGMENT}-block segment of the second half")
    print(f"step: largest coefficient change in one window, drift: net change, both over the last "
          f"{LAST_WINDOWS} windows; travel: net change over the run")
    print(f"criteria: drop at least {REQUIRED_DROP_DB:.0f} dB at the end and in every segment of the "
          f"second half, step at most {STEP_LSB} LSB, drift at most {DRIFT_LSB} LSB "
          f"(a coefficient error of {DRIFT_LSB} LSB is an image of "
          f"{20 * math.log10(DRIFT_LSB / 16384):.0f} dBc)")
    if failures:
        print(f"convergence: {failures} runs FAIL")
        sys.exit(1)
    print("convergence: all runs pass")


if __name__ == "__main__":
    main()
