# Reference model unit checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import imc_model
from imc_model import (LANES, LFSR_SEED, CTRL_ADDR, STEP_ADDR, WarthogImc, ModelError, saturate,
                       round_shift, fir_output, image_products, window_scale, lfsr_advance,
                       dither_value, average_update, combine, tap_update, merge_deltas,
                       field_index, pack_taps, pack_averages, split_words, tap_address,
                       average_address, ctrl_value, step_value)

IDENTITY = (16384, 0, 0, 16384)
ZERO_TAP = (0, 0, 0, 0)


def check(label, got, want):
    if isinstance(got, list) and isinstance(want, list) and len(got) == len(want) > 8:
        for index, (g, w) in enumerate(zip(got, want)):
            assert g == w, f"{label}: item {index} is {g}, want {w}"
    assert got == want, f"{label}: got {got}, want {want}"


# Arithmetic

def test_saturation_widths():
    for bits, high in ((12, 2047), (14, 8191), (16, 32767)):
        check(f"sat{bits} high", saturate(high + 1, bits), high)
        check(f"sat{bits} in range", saturate(high, bits), high)
        check(f"sat{bits} low", saturate(-high - 2, bits), -high - 1)
        check(f"sat{bits} low in range", saturate(-high - 1, bits), -high - 1)


def test_round_half_up():
    check("0.5", round_shift(2048, 12), 1)
    check("0.4998", round_shift(2047, 12), 0)
    check("1.5", round_shift(6144, 12), 2)
    check("-0.5", round_shift(-2048, 12), 0)
    check("-0.5002", round_shift(-2049, 12), -1)
    check("-1.5", round_shift(-6144, 12), -1)
    check("no shift", round_shift(-7, 0), -7)


def test_fir_identity_and_sum():
    check("identity is 4x", fir_output([IDENTITY], [(2047, -2048)]), (8188, -8192))
    taps = [IDENTITY, (8192, 4096, -4096, 8192)]
    check("two taps", fir_output(taps, [(100, -50), (1000, 2000)]), (4400, 2800))
    check("round half up", fir_output([(1, 0, 0, -1)], [(2048, 0)]), (1, 0))
    check("round below half", fir_output([(1, 0, 0, 0)], [(2047, 0)]), (0, 0))
    check("negative half", fir_output([(-1, 0, 0, 0)], [(2048, 0)]), (0, 0))


def test_fir_saturation():
    top = (32767, 32767, 32767, 32767)
    bottom = (-32768, -32768, -32768, -32768)
    check("positive", fir_output([top], [(2047, 2047)]), (8191, 8191))
    check("negative", fir_output([top], [(-2048, -2048)]), (-8192, -8192))
    check("negative coefficients", fir_output([bottom, bottom], [(-2048, -2048)] * 2), (8191, 8191))


def test_image_products():
    check("c and d", image_products((3, 4), (5, -2)), (23, 14))


def test_window_scaling():
    check("K=1 one", window_scale(8192, 1), 1)
    check("K=1 half up", window_scale(4096, 1), 1)
    check("K=1 below half", window_scale(4095, 1), 0)
    check("K=1 negative half", window_scale(-4096, 1), 0)
    check("K=1 below negative half", window_scale(-4097, 1), -1)
    check("K=12 positive saturation", window_scale((1 << 40) - 1, 12), 32767)
    check("K=12 negative saturation", window_scale(-(1 << 40), 12), -32768)
    check("K=12 full-scale product", window_scale(4096 * 8192 * 8192, 12), 16384)


def test_lfsr():
    lfsr = LFSR_SEED
    sequence = []
    for _ in range(4):
        lfsr = lfsr_advance(lfsr)
        sequence.append(lfsr)
    check("first steps", sequence, [0xE270, 0x7138, 0x389C, 0x1C4E])
    period = 1
    lfsr = lfsr_advance(LFSR_SEED)
    while lfsr != LFSR_SEED:
        lfsr = lfsr_advance(lfsr)
        period += 1
    check("period", period, 65535)


def test_dither_rotation():
    check("field 0", dither_value(0xACE1, 0, 3), 1)
    check("field 4", dither_value(0xACE1, 4, 3), 6)
    check("field 15", dither_value(0xACE1, 15, 3), 3)
    check("field 16 wraps to 0", dither_value(0xACE1, 16, 3), 1)
    check("field 17 wraps to 1", dither_value(0xACE1, 17, 3), 0)
    check("field 8, 7 bits", dither_value(0xACE1, 8, 7), 0x2C)
    check("S = 0", dither_value(0xACE1, 5, 0), 0)


def test_average_update():
    check("gain 0", average_update(0, 100, 0, 0, 0), 6)
    check("gain 3", average_update(0, 100, 3, 0, 0), 50)
    check("12-bit saturation high", average_update(0, 32767, 7, 0, 0), 2047)
    check("12-bit saturation low", average_update(0, -32768, 1, 0, 0), -2048)
    check("smooth, dither 3", average_update(10, 100, 0, 2, 3), 9)
    check("smooth, dither 0 up", average_update(10, 200, 0, 2, 0), 10)
    check("smooth, dither 1 up", average_update(10, 200, 0, 2, 1), 11)


def test_combiner():
    for averages in ([10, 2, 6, -2], [2047, -2048, 5, -7], [0, 0, 0, 1]):
        check(f"identity {averages}", combine(averages, [0, 0, 0, 0]), averages)
    check("steps 1 2 3 0", combine([10, 2, 6, -2], [1, 2, 3, 0]), [3, 1, 3, 1])
    check("negative rounding", combine([-3, -3, -3, -3], [2, 0, 0, 0]), [-1, -1, -1, -1])
    check("step 15", combine([2047, 2047, 2047, 2047], [15, 15, 15, 15]), [0, 0, 0, 0])


def test_tap_update():
    check("cross-coupled", tap_update((100, 200, 300, 400), 10, -5), (90, 205, 305, 410))
    check("saturation", tap_update((-32768, 32767, -32760, 32760), 100, -100),
          (-32768, 32767, -32660, 32767))


def test_pending_merge():
    check("sum", merge_deltas(((1, 2),), ((3, -4),)), ((4, -2),))
    check("saturation", merge_deltas(((30000, -30000), (0, 0)), ((5000, -5000), (-1, 1))),
          ((32767, -32768), (-1, 1)))


def test_word_formats():
    check("tap words", split_words(pack_taps([(1, -1, 2, -2)]), 2), [0xFFFF0001, 0xFFFE0002])
    check("field across words", split_words(pack_averages([0, 0, 0x7AB]), 2), [0xAB000000, 0x7])
    check("tap address", tap_address(3, 0xFF, 3), 0x7FEC)
    check("average address", average_address(0xFF, 5), 0xBFD4)
    check("CTRL", ctrl_value(1, 1, 12, 3, 4), 0x43C3)
    check("STEP", step_value((1, 2, 3, 4)), 0x4321)


# Cycle-level model

def configured(taps, states, ctrl=0x0010, step=0, tune_state=None):
    """Model after setup: states maps each state to the taps of every lane."""
    model = WarthogImc(taps, tune_state if tune_state is not None else next(iter(states)))
    for state, lane_taps in states.items():
        for lane in range(LANES):
            for w, data in enumerate(split_words(pack_taps(lane_taps), 2 * taps)):
                model.write(tap_address(lane, state, w), data)
        for w in range(3 * taps):
            model.write(average_address(state, w), 0)
    model.write(STEP_ADDR, step)
    model.write(CTRL_ADDR, ctrl)
    return model


def test_window_register_clamp():
    model = configured(1, {0: [IDENTITY]}, ctrl=ctrl_value(1, 0, 15, 0, 0))
    check("K above 12", model.window_k, 12)
    model.write(CTRL_ADDR, ctrl_value(1, 0, 0, 0, 0))
    check("K below 1", model.window_k, 1)


def test_latency_and_gaps():
    model = configured(2, {0: [IDENTITY, (0, 0, 0, 8192)]})
    outputs = []
    blocks = {0: [(100, 10)] * 4, 2: [(200, 20)] * 4}
    for edge in range(10):
        outputs.append(model.clock_edge(0, edge in blocks, blocks.get(edge, [(999, 999)] * 4)))
    check("before latency", outputs[5], (0, [(0, 0)] * 4))
    check("first block", outputs[6], (1, [(400, 40), (400, 60), (400, 60), (400, 60)]))
    check("gap holds data", outputs[7], (0, outputs[6][1]))
    check("second block, lag from first", outputs[8], (1, [(800, 100), (800, 120), (800, 120), (800, 120)]))


def test_tune_load_timing():
    double = (32767, 0, 0, 32767)
    model = configured(1, {1: [IDENTITY], 2: [double]}, tune_state=1)
    outputs = []
    for edge in range(24):
        tune_state = 2 if edge >= 10 else 1
        outputs.append(model.clock_edge(tune_state, 1, [(64, 0)] * 4))
    check("block T+2 old taps", outputs[12 + 6][1][0], (256, 0))
    check("block T+3 new taps", outputs[13 + 6][1][0], (512, 0))
    check("load command", [entry[:3] for entry in model.log], [(12, "tap", "load")])


def test_update_timing_and_schedule():
    model = configured(1, {0: [IDENTITY]}, ctrl=ctrl_value(1, 1, 1, 0, 0))
    outputs = []
    for edge in range(40):
        outputs.append(model.clock_edge(0, 1, [(1000, 1000)] * 4))
    check("block 22 unchanged", outputs[22 + 6][1][0], (4000, 4000))
    assert outputs[23 + 6][1][0] != (4000, 4000), "block 23 should see the first update"
    averages = [e for e, store, _, _ in model.log if store == "average"]
    updates = [e for e, store, _, _ in model.log if store == "tap"]
    check("average commands", averages[:3], [14, 16, 18])
    check("tap commands", updates[:3], [21, 23, 25])


def test_load_displaces_update():
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY]}, ctrl=ctrl_value(1, 1, 1, 0, 0))
    for edge in range(40):
        # change sampled at 19, so the load arrives at 21 with the first update
        model.clock_edge(1 if edge >= 19 else 0, 1, [(1000, 1000)] * 4)
    tap_log = [(e, kind, state) for e, store, kind, state in model.log if store == "tap"]
    check("load first, updates merged after", tap_log[:3],
          [(21, "load", 1), (23, "update", 0), (25, "update", 0)])
    check("merged", model.counts["updates_merged"], 1)


def average_commands(model):
    return [(e, state) for e, store, _, state in model.log if store == "average"]


def test_average_pending_replacement():
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY]}, ctrl=ctrl_value(1, 0, 1, 0, 0))
    zero = [[0]] * LANES

    # Hold off two correlations of one state, then two of different states
    model.avg_issues.update({99, 100, 109, 110})
    model.corr_arrivals[100] = (0, [[1000]] * LANES, zero)
    model.corr_arrivals[102] = (0, [[2000]] * LANES, zero)
    model.corr_arrivals[110] = (0, [[1000]] * LANES, zero)
    model.corr_arrivals[112] = (1, [[2000]] * LANES, zero)
    for _ in range(116):
        model.clock_edge(0, 0, [(0, 0)] * 4)
    check("replaced", model.counts["corr_replaced"], 2)
    check("commands", average_commands(model), [(104, 0), (114, 1)])
    check("newer window used, replaced ones dropped", model.avg_sram[0][0], 125)
    check("newer state updated", model.avg_sram[1][0], 125)


def guard_run(change_line, commit_line=None):
    """Constant blocks at K = 2, a change to state 1 and a commit to state 0 at the lines given."""
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY]}, ctrl=ctrl_value(1, 0, 2, 0, 0))
    for line in range(48):
        if line == commit_line:
            for w, data in enumerate(split_words(pack_taps([(8192, 0, 0, 8192)]), 2)):
                model.write(tap_address(0, 0, w), data)
        model.clock_edge(1 if line >= change_line else 0, 1, [(500, 300)] * 4)
    model.idle(20)
    return model


def test_window_guard():
    # A window ends on the block with edge 1 at 4k and reaches the average store 12 edges later
    model = guard_run(11)
    check("request on a window boundary", model.load_requests, [(13, 1, 0)])
    check("boundary: windows kept, restart at edge 21",
          average_commands(model)[:5], [(16, 0), (20, 0), (24, 0), (36, 1), (40, 1)])
    check("boundary: nothing discarded", model.counts["discarded"], 0)
    check("boundary: blocks guarded", model.counts["guarded_blocks"], 8)

    model = guard_run(10)
    check("request one block short", model.load_requests, [(12, 1, 3)])
    check("one short: window discarded, restart at edge 20",
          average_commands(model)[:4], [(16, 0), (20, 0), (35, 1), (39, 1)])
    check("one short: discarded", model.counts["discarded"], 1)


def test_commit_keeps_window():
    plain = guard_run(100)
    committed = guard_run(100, commit_line=6)
    check("same windows", average_commands(committed), average_commands(plain))
    check("nothing discarded", committed.counts["discarded"], 0)
    check("working registers take the commit", committed.working[0], ((8192, 0, 0, 8192),))


def test_guard_is_needed():
    saved = imc_model.LOAD_GUARD
    imc_model.LOAD_GUARD = 1
    try:
        guard_run(10)
    except ModelError as error:
        assert "joins a window of state" in str(error), f"wrong error: {error}"
    else:
        raise AssertionError("a guard shorter than the load landing was not caught")
    finally:
        imc_model.LOAD_GUARD = saved


def test_tune_load_on_difference():
    model = configured(1, {1: [IDENTITY], 2: [IDENTITY], 3: [IDENTITY]}, tune_state=1)
    tune = {10: 2, 11: 1, 20: 2, 21: 3, 22: 2}
    current = 1
    for edge in range(40):
        current = tune.get(edge, current)
        model.clock_edge(current, 0, [(0, 0)] * 4)
    check("requests", [(e, state) for e, state, _ in model.load_requests],
          [(12, 2), (13, 1), (22, 2), (23, 3), (24, 2)])
    check("loads, unissued requests replaced",
          [(e, state) for e, store, kind, state in model.log if kind == "load"],
          [(12, 2), (14, 1), (22, 2), (24, 2)])
    check("replaced", model.counts["loads_replaced"], 1)
    check("loaded", model.working_state, 2)


def test_update_merged_at_free_slot():
    model = configured(1, {0: [IDENTITY]}, ctrl=ctrl_value(0, 1, 1, 0, 0))
    deltas = [((10, -4),)] * LANES
    model.tap_issues.add(99)
    model.update_arrivals[100] = (0, deltas)
    model.update_arrivals[101] = (0, [((1, 2),)] * LANES)
    for _ in range(110):
        model.clock_edge(0, 0, [(0, 0)] * 4)
    check("issued on arrival", [e for e, store, _, _ in model.log if store == "tap"], [101])
    check("merged", model.counts["updates_merged"], 1)
    check("both deltas written", model.tap_sram[0][0], ((16384 - 11, 2, 2, 16384 + 11),))


def test_updates_of_two_states_wait():
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY], 2: [IDENTITY]}, ctrl=ctrl_value(0, 1, 1, 0, 0))
    model.tap_issues.update(range(99, 104))
    model.update_arrivals[100] = (0, [((10, -4),)] * LANES)
    model.update_arrivals[102] = (1, [((1, 2),)] * LANES)
    for _ in range(110):
        model.clock_edge(0, 0, [(0, 0)] * 4)
    check("issued in arrival order", [(e, s) for e, store, _, s in model.log if store == "tap"], [(107, 0), (109, 1)])
    check("state 0 written", model.tap_sram[0][0], ((16384 - 10, 4, 4, 16384 + 10),))
    check("state 1 written", model.tap_sram[0][1], ((16384 - 1, -2, -2, 16384 + 1),))

    # A third state while two wait is out of the schedule's bounds
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY], 2: [IDENTITY]}, ctrl=ctrl_value(0, 1, 1, 0, 0))
    model.tap_issues.update(range(99, 110))
    for edge, state in ((100, 0), (102, 1), (104, 2)):
        model.update_arrivals[edge] = (state, [((1, 1),)] * LANES)
    try:
        for _ in range(110):
            model.clock_edge(0, 0, [(0, 0)] * 4)
    except ModelError as error:
        assert "while updates of states 0 and 1 wait" in str(error), f"wrong error: {error}"
    else:
        raise AssertionError("a third waiting state was not caught")


def test_late_load_is_an_error():
    model = configured(1, {0: [IDENTITY], 1: [IDENTITY]})

    # Hold every slot, so the load of the change at 10 cannot issue
    model.tap_issues.update(range(10, 30))
    try:
        for edge in range(30):
            model.clock_edge(1 if edge >= 10 else 0, 0, [(0, 0)] * 4)
    except ModelError as error:
        assert "cannot land within 6 edges" in str(error), f"wrong error: {error}"
        check("stopped at", model.edge, 16)
    else:
        raise AssertionError("a load held off past 6 edges was not caught")


def stream_form(taps, window, smooth, gain, steps, blocks, initial_taps):
    """The Algorithm section written over the full-rate stream, for a run that nothing delays."""
    x = [s for block in blocks for s in block]
    y = []
    memory = [list(initial_taps) for _ in range(LANES)]
    filtering = [list(initial_taps) for _ in range(LANES)]
    changes = {}
    averages = [0] * (8 * taps)
    lfsr = LFSR_SEED
    length = 1 << window
    for m in range(len(blocks)):
        filtering = changes.pop(m, filtering)
        for p in range(LANES):
            n = 4 * m + p
            y.append(fir_output(filtering[p], [x[n - t] if n >= t else (0, 0) for t in range(taps)]))

        # Accumulate the window
        if m % length == 0:
            sums = [[[0, 0] for _ in range(taps)] for _ in range(LANES)]
        for p in range(LANES):
            n = 4 * m + p
            for t in range(taps):
                c, d = image_products(y[n], y[n - t] if n >= t else (0, 0))
                sums[p][t][0] += c
                sums[p][t][1] += d
        if m % length != length - 1:
            continue

        # Update averages and taps at the end of the window
        for p in range(LANES):
            for t in range(taps):
                for component in (0, 1):
                    f = field_index(p, t, component, taps)
                    corr = window_scale(sums[p][t][component], window)
                    averages[f] = average_update(averages[f], corr, gain, smooth,
                                                 dither_value(lfsr, f, smooth))
        lfsr = lfsr_advance(lfsr)
        for t in range(taps):
            c_updates = combine([averages[field_index(p, t, 0, taps)] for p in range(LANES)], steps)
            d_updates = combine([averages[field_index(p, t, 1, taps)] for p in range(LANES)], steps)
            for p in range(LANES):
                memory[p][t] = tap_update(memory[p][t], c_updates[p], d_updates[p])
        changes[m + 22] = [list(lane) for lane in memory]
    return y, memory, averages


def test_model_matches_stream_form():
    for taps, window in ((1, 1), (2, 1), (2, 3), (3, 2)):
        initial = [(16384, 0, 0, 16384)] + [(1200, -700, 300, 900)] * (taps - 1)
        steps = (1, 0, 2, 1)
        model = configured(taps, {0x33: initial}, ctrl=ctrl_value(1, 1, window, 1, 2),
                           step=step_value(steps))
        blocks = [[(int(1500 * ((7 * m + 3 * p) % 11 - 5) / 5), int(900 * ((5 * m + p) % 7 - 3) / 3))
                   for p in range(LANES)] for m in range(300)]
        outputs = []
        for block in blocks:
            outputs.append(model.clock_edge(0x33, 1, block))
        model.idle(40)
        want, memory, averages = stream_form(taps, window, 1, 2, steps, blocks, initial)
        got = [s for valid, samples in outputs[6:] for s in samples]
        check(f"TAPS {taps} K {window} outputs", got, want[:len(got)])
        check(f"TAPS {taps} K {window} taps", [list(model.tap_sram[p][0x33]) for p in range(LANES)],
              memory)
        check(f"TAPS {taps} K {window} averages", model.avg_sram[0x33], averages)


def main():
    tests = [(name, f) for name, f in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"{name} ... ok", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"{name} ... FAIL: {error}", flush=True)
        except Exception as error:
            failed += 1
            print(f"{name} ... FAIL: {type(error).__name__}: {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
