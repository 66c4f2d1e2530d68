# Test vector generator

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

from imc_model import (LANES, CTRL_ADDR, STEP_ADDR, ID_ADDR, OUTPUT_LATENCY, TAPS_SAMPLED,
                       CORR_TO_AVERAGE, AVERAGE_TO_TAP_STORE, UPDATE_TO_WORKING, TUNE_TO_LOAD,
                       LOAD_GUARD, WarthogImc, ModelError, tap_address, average_address,
                       pack_taps, pack_averages, split_words, ctrl_value, step_value)
from signals import impaired_tone, stream, image_dbc

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
IDLE_AFTER_RUN = 64
FULL_POSITIVE = 2047
FULL_NEGATIVE = -2048


def identity_taps(taps):
    return [(16384, 0, 0, 16384)] + [(0, 0, 0, 0)] * (taps - 1)


class Case:
    """Setup writes, stimulus lines and final reads of one vector case, run through the model."""

    def __init__(self, name, taps, settings):
        self.name = name
        self.taps = taps
        self.settings = dict(settings)
        self.tap_words = {}
        self.average_words = {}
        self.ctrl = 0x0010
        self.step = 0
        self.lines = []

    def set_taps(self, state, lane_taps):
        self.tap_words[state] = [list(t) for t in lane_taps]

    def set_averages(self, state, fields):
        self.average_words[state] = list(fields)

    def add_line(self, tune_state, valid, samples):
        self.lines.append((tune_state, int(valid), [tuple(s) for s in samples]))

    def setup_writes(self):
        writes = []
        for state, lane_taps in self.tap_words.items():
            for lane in range(LANES):
                words = split_words(pack_taps(lane_taps[lane]), 2 * self.taps)
                writes += [(tap_address(lane, state, w), d) for w, d in enumerate(words)]
        for state, fields in self.average_words.items():
            words = split_words(pack_averages(fields), 3 * self.taps)
            writes += [(average_address(state, w), d) for w, d in enumerate(words)]
        writes.append((STEP_ADDR, self.step))
        writes.append((CTRL_ADDR, self.ctrl))
        return writes

    def final_addresses(self):
        addresses = []
        for state in self.tap_words:
            for lane in range(LANES):
                addresses += [tap_address(lane, state, w) for w in range(2 * self.taps)]
        for state in self.average_words:
            addresses += [average_address(state, w) for w in range(3 * self.taps)]
        return addresses + [CTRL_ADDR, STEP_ADDR, ID_ADDR]

    def run(self):
        model = WarthogImc(self.taps, self.lines[0][0])
        self.writes = self.setup_writes()
        for address, data in self.writes:
            model.write(address, data)
        self.expected = [model.clock_edge(*line) for line in self.lines]
        model.idle(IDLE_AFTER_RUN)
        if model.busy():
            raise ModelError(f"{self.name}: still busy {IDLE_AFTER_RUN} cycles after the run")
        self.reads = [(a, model.read(a)) for a in self.final_addresses()]
        self.model = model
        return model

    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "setup.hex", "w") as out:
            out.writelines(f"{a:04x} {d:08x}\n" for a, d in self.writes)
        with open(directory / "stimulus.hex", "w") as out:
            for tune_state, valid, samples in self.lines:
                fields = " ".join(f"{i & 0xFFF:03x} {q & 0xFFF:03x}" for i, q in samples)
                out.write(f"{tune_state:02x} {valid:x} {fields}\n")
        with open(directory / "expected.hex", "w") as out:
            for valid, samples in self.expected:
                fields = " ".join(f"{i & 0x3FFF:04x} {q & 0x3FFF:04x}" for i, q in samples)
                out.write(f"{valid:x} {fields}\n")
        with open(directory / "final.hex", "w") as out:
            out.writelines(f"{a:04x} {d:08x}\n" for a, d in self.reads)
        with open(directory / "case.txt", "w") as out:
            out.writelines(f"{key} {value}\n" for key, value in self.settings.items())


def record_registers(case, adapt, update, window, smooth, gain, steps):
    case.ctrl = ctrl_value(adapt, update, window, smooth, gain)
    case.step = step_value(steps)
    case.settings.update({"ctrl": f"0x{case.ctrl:04x}", "step": f"0x{case.step:04x}",
                          "adapt": adapt, "update": update, "window_k": window,
                          "smooth_s": smooth, "gain_g": gain,
                          "steps_mu": " ".join(str(mu) for mu in steps)})


def record_counts(case, model, keys):
    for key in keys:
        case.settings[key] = model.counts[key]


def record_loads(case, model, tally=False):
    """Blocks in the window in progress at each load request, and the longest load delays."""
    found = [blocks for _, _, blocks in model.load_requests]
    if tally:
        case.settings["window_blocks_at_requests"] = " ".join(
            f"{blocks}:{found.count(blocks)}" for blocks in sorted(set(found)))
    else:
        case.settings["window_blocks_at_requests"] = " ".join(str(blocks) for blocks in found)
    if model.load_landings:
        case.settings["longest_request_to_issue"] = max(issue - request for request, issue, _
                                                        in model.load_landings)
        case.settings["longest_request_to_landing"] = max(landing - request for request, _, landing
                                                          in model.load_landings)


def output_stream(case, first, last):
    """Full-rate corrected stream of the blocks captured at lines first to last - 1."""
    blocks = [case.expected[n + OUTPUT_LATENCY][1] for n in range(first, last)
              if case.lines[n][1] and n + OUTPUT_LATENCY < len(case.expected)]
    return stream(blocks)


# Cases

def workload(taps):
    """Full-scale samples that alternate in sign every cycle on every lane, K = 1, updates on."""
    state = 0x5A
    case = Case("workload", taps, {"description": "power-virus run: full-scale samples "
                                   "alternating in sign on every lane, window of 2 cycles, "
                                   "an update written every window"})
    lane_taps = [(11000, 1500, -1500, 11000), (2500, 500, -500, 2500), (600, 200, -200, 600)]
    case.set_taps(state, [lane_taps[:taps]] * LANES)
    case.set_averages(state, [0] * (8 * taps))
    record_registers(case, 1, 1, 1, 2, 0, (9, 8, 9, 10))
    cycles = 2000
    for m in range(cycles):
        block = []
        for p in range(LANES):
            sign_i = (m + p) % 2
            sign_q = (m + p + (p >> 1)) % 2
            block.append((FULL_NEGATIVE if sign_i else FULL_POSITIVE,
                          FULL_NEGATIVE if sign_q else FULL_POSITIVE))
        case.add_line(state, 1, block)
    model = case.run()

    saturated = sum(abs(v) >= 8191 for valid, samples in case.expected if valid
                    for s in samples for v in s)
    accessed = access_edges(model)
    first = last = cycles // 2
    while first - 1 in accessed:
        first -= 1
    while last + 1 in accessed:
        last += 1
    if first > 30 or last < cycles - 1:
        raise ModelError(f"workload: SRAMs accessed in every edge only from {first} to {last}")
    case.settings.update({"tune_state": f"0x{state:02x}", "cycles": cycles,
                          "saturated_outputs": saturated,
                          "sram_every_edge": f"{first} to {last}"})
    record_counts(case, model, ("windows", "average_updates", "tap_updates", "updates_waited"))
    return case


def access_edges(model):
    """Edges at which both the tap and the average SRAMs are read or written."""
    tap, average = set(), set()
    for edge, store, kind, _ in model.log:
        target = tap if store == "tap" else average
        target.add(edge + 1)
        if kind == "update":
            target.add(edge + 4)
    return tap & average


def fir_edges(taps):
    """Extreme samples and coefficients, adaptation off, tuning-state changes and gaps."""
    rng = random.Random(0xF1E)
    states = (0x00, 0xFF, 0x80, 0x01)
    case = Case("fir_edges", taps, {"description": "saturation both ways, adaptation off, "
                                    "tuning-state loads single, back to back, coalesced, "
                                    "2 and 3 edges apart and inside an adc_valid gap"})
    extremes = (-32768, 32767, 0, 16384, -16384)

    def coefficient():
        return rng.choice(extremes) if rng.random() < 0.6 else rng.randint(-32768, 32767)

    for index, state in enumerate(states):
        lanes = []
        for lane in range(LANES):
            if index == 0 and lane == 0:
                lanes.append(identity_taps(taps))
            elif index == 1 and lane == 1:
                lanes.append([(32767, 32767, 32767, 32767)] * taps)
            elif index == 1 and lane == 2:
                lanes.append([(-32768, -32768, -32768, -32768)] * taps)
            else:
                lanes.append([tuple(coefficient() for _ in range(4)) for _ in range(taps)])
        case.set_taps(state, lanes)
        case.set_averages(state, [rng.randint(-2048, 2047) for _ in range(8 * taps)])
    record_registers(case, 0, 0, 1, 0, 0, (0, 0, 0, 0))

    # tuning-state changes, (first line, state)
    changes = [(0, 0x00), (150, 0xFF), (250, 0x80), (251, 0x00), (252, 0x01),
               (350, 0xFF), (351, 0x80), (450, 0x00), (550, 0xFF), (552, 0x01),
               (650, 0x80), (653, 0x00)]
    cycles = 720
    tune_states = []
    for line in range(cycles):
        if changes and changes[0][0] == line:
            current = changes.pop(0)[1]
        tune_states.append(current)

    def sample():
        roll = rng.random()
        if roll < 0.35:
            return FULL_NEGATIVE
        if roll < 0.7:
            return FULL_POSITIVE
        return rng.randint(FULL_NEGATIVE, FULL_POSITIVE)

    for line in range(cycles):
        gap = (80 <= line < 100 and rng.random() < 0.5) or 440 <= line < 460 or line >= cycles - 10
        block = [(sample(), sample()) for _ in range(LANES)]
        case.add_line(tune_states[line], not gap, block)
    model = case.run()

    positive = sum(v == 8191 for valid, samples in case.expected if valid for s in samples for v in s)
    negative = sum(v == -8192 for valid, samples in case.expected if valid for s in samples for v in s)
    if not positive or not negative:
        raise ModelError("fir_edges: output does not saturate both ways")
    loads = [(edge, state) for edge, store, kind, state in model.log if kind == "load"]
    case.settings.update({"cycles": cycles, "states": " ".join(f"0x{s:02x}" for s in states),
                          "outputs_at_8191": positive, "outputs_at_-8192": negative,
                          "load_commands": " ".join(f"{e}:0x{s:02x}" for e, s in loads)})
    record_counts(case, model, ("loads", "loads_replaced"))
    return case


def complex_text(value):
    value = complex(value)
    if value.imag == 0:
        return f"{value.real:g}"
    if value.real == 0:
        return f"{value.imag:g}j"
    return f"{value.real:g}{value.imag:+g}j"


def tone_settings(tone):
    settings = {"tone_frequency": f"{tone['frequency']:.7g} cycles per sample",
                "tone_dbfs": f"{20 * math.log10(tone['amplitude']):.1f}",
                "input_image_dbc": f"{20 * math.log10(abs(tone['image'])):.1f}"}
    if "lane_images" in tone:
        settings["lane_images"] = " ".join(complex_text(b) for b in tone["lane_images"])
    if "lane_gains" in tone:
        settings["lane_gains"] = " ".join(complex_text(a) for a in tone["lane_gains"])
    return settings


def first_updated_block(window, first_block=0):
    """First block filtered with taps from the window that starts at first_block."""
    delay = CORR_TO_AVERAGE + AVERAGE_TO_TAP_STORE + UPDATE_TO_WORKING - TAPS_SAMPLED
    return first_block + (1 << window) - 1 + delay


def first_block_after_change(line):
    """First block that can be qualified after a tuning-state change at this line."""
    return line + TUNE_TO_LOAD + LOAD_GUARD - TAPS_SAMPLED


def change_at_phase(first_block, window, phase, earliest):
    """Earliest line from earliest whose change finds phase blocks in the window in progress.

    Windows run back to back from the block captured at first_block, every block valid.
    """
    length = 1 << window
    line = earliest
    while (line + TUNE_TO_LOAD - TAPS_SAMPLED - first_block) % length != phase:
        line += 1
    return line


def tone_case(name, taps, description, state_plan, cycles, registers, tone, segments):
    """Impaired tone run; state_plan lists (first line, state) of each tuning-state period."""
    case = Case(name, taps, {"description": description})
    states = sorted({s for _, s in state_plan})
    for state in states:
        case.set_taps(state, [identity_taps(taps)] * LANES)
        case.set_averages(state, [0] * (8 * taps))
    record_registers(case, *registers)
    blocks = impaired_tone(cycles, **tone)
    plan = list(state_plan)
    for line, block in enumerate(blocks):
        if plan and plan[0][0] == line:
            current = plan.pop(0)[1]
        case.add_line(current, 1, block)
    model = case.run()
    case.settings.update({"cycles": cycles, "states": " ".join(f"0x{s:02x}" for s in states)})
    if len(state_plan) > 1:
        case.settings["state_changes"] = " ".join(f"line {line} to 0x{s:02x}"
                                                  for line, s in state_plan[1:])
    case.settings.update(tone_settings(tone))
    for label, first, last in segments:
        level = image_dbc(output_stream(case, first, last), tone["frequency"])
        case.settings[f"image_dbc_{label}"] = f"{level:.1f} (blocks {first} to {last - 1})"
    return case, model


def adapt_tone(taps):
    window = 4
    tone = {"frequency": 13 / 128, "amplitude": 0.5, "image": 0.1 * cmath.exp(0.7j),
            "lane_images": (0.02, -0.015j, -0.01, 0.012 + 0.01j),
            "lane_gains": (1, 1.01, 0.99 * cmath.exp(0.005j), 1), "seed": 7}

    # Place each change at its own phase of the window in progress, 0 being a window boundary
    phases = (2, 0, 15, 8)
    states = (0x05, 0x03, 0x05, 0x03)
    earliest = (2000, 3390, 3500, 3610)
    plan = [(0, 0x03)]
    first_block = 0
    for phase, state, line in zip(phases, states, earliest):
        line = change_at_phase(first_block, window, phase, line)
        plan.append((line, state))
        first_block = first_block_after_change(line)
    to_five, back = plan[1][0], plan[2][0]

    case, model = tone_case(
        "adapt_tone", taps,
        "impaired tone (common image, interleave images, lane gain mismatch) converging in "
        "state 0x03, then in state 0x05 from identity taps, then back in 0x03 with a short "
        "return to 0x05; the four changes find 2, 0, 15 and 8 blocks in the window in "
        "progress, and the loads at 2 and 15 blocks meet an update of the old state, which "
        "waits one slot",
        plan, 4000, (1, 1, window, 2, 2, (0, 1, 1, 1)), tone,
        [("start", 0, first_updated_block(window)),
         ("state3_end", to_five - 256, to_five + 3),
         ("state5_start", to_five + 3,
          first_updated_block(window, first_block_after_change(to_five))),
         ("state5_end", back - 256, back + 3), ("end", 3744, 3994)])
    found = [blocks for _, _, blocks in model.load_requests]
    if found != list(phases):
        raise ModelError(f"adapt_tone: windows hold {found} blocks at the load requests, "
                         f"planned {list(phases)}")
    if model.counts["updates_waited"] != 2:
        raise ModelError(f"adapt_tone: {model.counts['updates_waited']} updates waited, planned 2")
    record_counts(case, model, ("windows", "discarded", "guarded_blocks", "average_updates",
                                "tap_updates", "updates_waited", "loads"))
    record_loads(case, model)
    return case


def window_k12(taps):
    rng = random.Random(0x12)
    tone = {"frequency": 0.0917, "amplitude": 0.9, "image": 0.15j,
            "lane_images": (0.03, 0.0, -0.02j, 0.01), "seed": 12}
    cycles = 4096 + 8 + 40
    case = Case("window_k12", taps, {"description": "one window of 4096 blocks at K = 12 with "
                                     "8 gap cycles inside it, averages from non-zero values, "
                                     "12-bit saturation of the D averages, one update"})
    state = 0xC7
    case.set_taps(state, [identity_taps(taps)] * LANES)
    case.set_averages(state, [rng.randint(-2048, 2047) for _ in range(8 * taps)])
    record_registers(case, 1, 1, 12, 3, 4, (1, 2, 3, 4))
    blocks = impaired_tone(cycles, **tone)
    for line, block in enumerate(blocks):
        gap = 1000 <= line < 1008 or line >= 4096 + 8
        case.add_line(state, not gap, block)
    model = case.run()
    if model.counts["windows"] != 1 or model.counts["tap_updates"] != 1:
        raise ModelError("window_k12: expected exactly one window and one update")
    case.settings.update({"tune_state": f"0x{state:02x}", "cycles": cycles,
                          "gaps": "lines 1000 to 1007 and from 4104", **tone_settings(tone)})
    record_counts(case, model, ("windows", "average_updates", "tap_updates"))
    return case


def small_signal_run(taps, gain):
    window = 5
    tone = {"frequency": 29 / 256, "amplitude": 0.1,
            "image": 10 ** (-30 / 20) * cmath.exp(2.0j), "seed": 20}
    return tone_case(
        "small_signal", taps,
        f"-20 dBFS tone with a -30 dBc image, G = {gain} raises the correlations into the "
        "12-bit averages, dither on (S = 2)",
        [(0, 0x40)], 4000, (1, 1, window, 2, gain, (0, 0, 0, 0)), tone,
        [("start", 0, first_updated_block(window)), ("end", 3488, 3994)])


def small_signal(taps):
    case, model = small_signal_run(taps, 7)
    stalled, _ = small_signal_run(taps, 0)
    case.settings["image_dbc_end_with_g0"] = stalled.settings["image_dbc_end"]
    record_counts(case, model, ("windows", "average_updates", "tap_updates"))
    return case


def tune_storm(taps):
    window = 1
    state_a, state_b = 0x11, 0x2E
    tone = {"frequency": 0.0713, "amplitude": 0.5, "image": 0.08 * cmath.exp(-1.1j),
            "lane_images": (0.01, 0.0, -0.012j, 0.006), "seed": 31}
    state_b_taps = [(15000, 900, -700, 15600), (300, -200, 150, 250), (100, 0, 0, -100)]

    # Alternate the two states every 1, 2, 3, 5 and 10 cycles, then settle in state_b
    periods = ((1, 100), (2, 100), (3, 102), (5, 100), (10, 200))
    storm_start = 200
    cycles = 1500
    tune = [state_a] * storm_start
    for period, length in periods:
        tune += [state_b if (k // period) % 2 == 0 else state_a for k in range(length)]
    storm_end = len(tune)
    tune += [state_b] * (cycles - storm_end)

    case = Case("tune_storm", taps, {"description": "a storm of loads: tune_state alternates "
                                     "between two states every 1, 2, 3, 5 and 10 cycles, then "
                                     "settles, with adaptation and updates at a window of "
                                     "2 cycles"})
    case.set_taps(state_a, [identity_taps(taps)] * LANES)
    case.set_taps(state_b, [state_b_taps[:taps]] * LANES)
    case.set_averages(state_a, [0] * (8 * taps))
    case.set_averages(state_b, [0] * (8 * taps))
    record_registers(case, 1, 1, window, 2, 0, (1, 1, 1, 1))
    for line, block in enumerate(impaired_tone(cycles, **tone)):
        case.add_line(tune[line], 1, block)
    model = case.run()

    loaded = {state for _, store, kind, state in model.log if kind == "load"}
    if loaded != {state_a, state_b} or not model.counts["loads_replaced"]:
        raise ModelError("tune_storm: the storm loads one state only or replaces no request")

    storm = []
    start = storm_start
    for period, length in periods:
        storm.append(f"every {period} from line {start}")
        start += length
    case.settings.update({"cycles": cycles, "states": f"0x{state_a:02x} 0x{state_b:02x}",
                          "storm": ", ".join(storm) + f", settled in 0x{state_b:02x} "
                                                      f"from line {storm_end}",
                          **tone_settings(tone)})
    segments = (("start", 0, first_updated_block(window)),
                ("before_storm", storm_start // 2, storm_start),
                ("after_storm", cycles - 400, cycles - 6))
    for label, first, last in segments:
        level = image_dbc(output_stream(case, first, last), tone["frequency"])
        case.settings[f"image_dbc_{label}"] = f"{level:.1f} (blocks {first} to {last - 1})"
    record_counts(case, model, ("load_requests", "loads", "loads_replaced", "windows",
                                "discarded", "guarded_blocks", "average_updates", "tap_updates",
                                "updates_waited", "updates_merged", "longest_update_wait"))
    record_loads(case, model, tally=True)
    return case


CASES = {"workload": workload, "adapt_tone": adapt_tone, "fir_edges": fir_edges,
         "window_k12": window_k12, "small_signal": small_signal, "tune_storm": tune_storm}


def main():
    parser = argparse.ArgumentParser(description="Write the vector cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help=f"cases to write (default all: {' '.join(CASES)})")
    parser.add_argument("--taps", type=int, default=2, choices=(1, 2, 3),
                        help="taps per phase; cases at 1 and 3 go to NAME_tapsN")
    args = parser.parse_args()
    for name in args.cases or CASES:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        folder = name if args.taps == 2 else f"{name}_taps{args.taps}"
        print(f"case {folder}: running the model", flush=True)
        case = CASES[name](args.taps)
        command = "python3 model/gen_cases.py" + ("" if args.taps == 2 else f" --taps {args.taps}")
        case.settings = {"case": folder, "command": f"{command} {name}", "taps": args.taps,
                         **case.settings}
        case.write_files(CASES_DIR / folder)
        summary = ", ".join(f"{k} {v}" for k, v in case.settings.items()
                            if k.startswith(("image_dbc", "windows", "tap_updates", "loads",
                                             "saturated", "outputs_at", "updates_waited",
                                             "longest_request")))
        print(f"case {folder}: {len(case.lines)} cycles, {len(case.writes)} writes, "
              f"{len(case.reads)} reads; {summary}", flush=True)


if __name__ == "__main__":
    main()
