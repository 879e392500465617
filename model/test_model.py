"""Reference model tests"""

import sys
import time
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# Import the model first, because it limits the threads of numpy
import acq_model as acq
import gen_cases
import sched_model as sched

import numpy as np
import pytest

# First ten chips of the C/A code in octal (IS-GPS-200, table 3-Ia)
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 7: 0o1131, 13: 0o1764, 19: 0o1633, 24: 0o1706, 32: 0o1712}


def small_config(**changes):
    values = dict(prn_index=0, window_ms=1, windows=1, coh_shift=0, carrier_step=0,
                  code_rate=acq.NOMINAL_CODE_RATE, start_chip=0, start_frac=0, nc_shift=0,
                  tag=0)
    values.update(changes)
    return acq.Config(**values)


def stream_of(*parts):
    words = list(acq.ALIGN)
    for part in parts:
        words.extend(part)
    return words


def config_packet(cfg):
    return [acq.header(acq.TYPE_CONFIG, 6)] + acq.config_words(cfg)


# Code replica

@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_first_ten_chips(prn):
    chips = acq.ca_code(prn)[:10]
    value = int("".join(str(int(c)) for c in chips), 2)
    print(f"PRN {prn}: first chips {value:04o}")
    assert value == FIRST_CHIPS[prn]


def test_codes_are_balanced_and_distinct():
    codes = [acq.ca_code(prn) for prn in range(1, 33)]
    assert all(int(code.sum()) == 512 for code in codes)
    assert len({code.tobytes() for code in codes}) == 32


def test_code_phase_wraps_and_reads_1023_as_0():
    cfg = small_config(start_chip=1022, start_frac=0xC0000000, code_rate=0x80000000)
    values = acq.code_values(cfg, 3)
    code = 1 - 2 * acq.ca_code(1).astype(np.int64)
    assert list(values) == [code[1022], code[0], code[0]]
    payload = acq.config_words(small_config())
    payload[3] = 1023
    assert acq.Config.from_words(payload).start_chip == 0


# Detection

@pytest.mark.parametrize("doppler_hz, lane, bin_index", [(0.0, 40, 5), (-3150.0, 77, 2)])
def test_finds_clean_signal(doppler_hz, lane, bin_index):
    cfg = gen_cases.make_config(7, 10, 2, 6, 14, 0x5A, doppler_hz=doppler_hz, start_chip=300)
    signal = gen_cases.Signal(prn=7, lane=lane, bin=bin_index, cn0_dbhz=50.0,
                              bit_edge_ms=0.0, seed=3)
    words = gen_cases.synthesize(cfg, signal, cfg.search_ms)
    started = time.perf_counter()
    winner, peaks = acq.run_search(cfg, words)
    elapsed = time.perf_counter() - started
    print(f"20 ms search in {elapsed:.2f} s, peaks {peaks}")
    assert elapsed < 5.0
    assert peaks[0][1:] == (lane, bin_index)


def test_set_without_bit_edge_wins():
    cfg = gen_cases.make_config(7, 10, 2, 6, 14, 0x5B, start_chip=300)
    for edge, expected in ((5.0, 1), (15.0, 0)):
        signal = gen_cases.Signal(prn=7, lane=60, bin=3, cn0_dbhz=50.0, bit_edge_ms=edge, seed=4)
        winner, peaks = acq.run_search(cfg, gen_cases.synthesize(cfg, signal, cfg.search_ms))
        print(f"bit edge at {edge} ms: set {winner} wins")
        assert winner == expected


# Arithmetic on hand-made inputs

def test_rotation_shift_rounds_down_and_saturates():
    cfg = small_config(coh_shift=1)
    ri, rq = acq.rotate(cfg, np.array([[-1, 3]]), np.array([[-3, 1]]))
    assert list(ri[0, :, 0]) == [-64, 190]
    assert list(rq[0, :, 0]) == [-191, 63]
    cfg = small_config(coh_shift=0)
    ri, rq = acq.rotate(cfg, np.array([[24576, -24576]]), np.array([[0, 0]]))
    assert list(ri[0, :, 3]) == [32767, -32768]


def test_phasor_table_and_bin_phase():
    assert (acq.PHASOR_COS[4], acq.PHASOR_SIN[4]) == (117, 49)
    assert (acq.PHASOR_COS[8], acq.PHASOR_SIN[8]) == (90, 90)
    assert (acq.PHASOR_COS[52], acq.PHASOR_SIN[52]) == (49, -117)
    cfg = small_config()
    si = np.array([[0], [100]])
    ri, rq = acq.rotate(cfg, si, np.zeros_like(si))
    assert (ri[1, 0, 0], rq[1, 0, 0]) == (4900, 11700)
    assert (ri[1, 0, 7], rq[1, 0, 7]) == (6000, -11200)


def test_coherent_sums_saturate_without_wrapping():
    cfg = small_config(window_ms=3, windows=1)
    ri = np.zeros((3, 2, acq.BINS), dtype=np.int64)
    rq = np.zeros_like(ri)
    ri[:, 0, 0] = [30000, 30000, -1]
    ri[:, 1, 0] = [-30000, -30000, 5]
    rq[:, 0, 1] = [20000, 20000, -20000]
    winner, peaks, steps = acq.combine(cfg, ri, rq)
    ai, aq = steps["coherent"][0]
    assert (ai[0, 0], ai[1, 0], aq[0, 1]) == (32766, -32763, 12767)


def test_power_and_noncoherent_limits():
    cfg = small_config(window_ms=1, windows=3, nc_shift=1)
    ri = np.zeros((3, 1, acq.BINS), dtype=np.int64)
    rq = np.zeros_like(ri)
    ri[:, 0, 0] = [-32768, 100, 300]
    ri[:, 0, 1] = [200, 7, 200]
    rq[:, 0, 1] = [-200, 0, -200]
    winner, peaks, steps = acq.combine(cfg, ri, rq)
    assert steps["powers"][0][0, 0] == 65535
    assert steps["powers"][0][0, 1] == 40000
    assert steps["nc"][0][0, 0] == 65535
    assert steps["nc"][0][0, 1] == 65535
    assert steps["nc"][1][0, 1] == 24


def test_peak_order():
    nc = np.zeros((4, acq.BINS), dtype=np.int64)
    nc[3, 7] = 9
    nc[1, 2] = 9
    nc[0, 5] = 4
    nc[2, 0] = 12
    nc[0, 1] = 4
    assert acq.peak_list(nc) == [(12, 2, 0), (9, 1, 2), (9, 3, 7), (4, 0, 1)]
    nc[:] = 0
    nc[3, 3] = 1
    assert acq.peak_list(nc) == [(1, 3, 3), (0, 0, 0), (0, 0, 0), (0, 0, 0)]


# First peaks of set 0 and set 1, and the set that must win, by window count
WINNER_CASES = (
    (1, 50, 0, 0),
    (1, 0, 0, 0),
    (2, 50, 50, 0),
    (2, 50, 51, 1),
    (2, 51, 50, 0),
    (3, 100, 51, 1),
    (3, 100, 50, 0),
    (3, 100, 49, 0),
    (5, 300, 201, 1),
    (5, 300, 200, 0),
    (5, 300, 199, 0),
    (254, 65535, 65535, 0),
    (255, 65535, 65535, 1),
)


def winner_misses(rule):
    """Where a rule differs from the table of hand-made peak pairs."""
    misses = []
    for windows, peak0, peak1, expected in WINNER_CASES:
        found = rule(windows, peak0, peak1)
        if found != expected:
            misses.append(f"N = {windows}, peaks {peak0} and {peak1}: set {found}, expected {expected}")
    return misses


def old_rule(windows, peak0, peak1):
    return 1 if peak1 > peak0 else 0


def swapped_weights(windows, peak0, peak1):
    return 1 if peak1 * (windows // 2) > peak0 * ((windows + 1) // 2) else 0


def ties_to_set1(windows, peak0, peak1):
    return 1 if peak1 * ((windows + 1) // 2) >= peak0 * (windows // 2) else 0


def test_winning_set_weighs_peaks_by_window_count():
    misses = winner_misses(acq.winning_set)
    for miss in misses:
        print(miss)
    assert not misses
    print(f"{len(WINNER_CASES)} hand-made peak pairs match")


@pytest.mark.parametrize("rule", (old_rule, swapped_weights, ties_to_set1), ids=lambda r: r.__name__)
def test_winner_check_fails_on_bad_rule(rule):
    misses = winner_misses(rule)
    print(f"{rule.__name__}: {len(misses)} misses, first: {misses[0] if misses else None}")
    assert misses


def test_combine_applies_the_winner_rule():
    # Each window's rotated sum of I in one cell, and the set that must win
    for windows, sums, expected in ((1, (50,), 0), (2, (50, 50), 0), (2, (50, 51), 1),
                                    (3, (10, 30, 40), 1), (3, (10, 20, 40), 0),
                                    (3, (7, 7, 7), 0), (5, (10, 10, 10, 10, 10), 0),
                                    (5, (10, 11, 10, 10, 10), 1)):
        cfg = small_config(window_ms=1, windows=windows)
        ri = np.zeros((windows, 1, acq.BINS), dtype=np.int64)
        ri[:, 0, 0] = sums
        winner, peaks, steps = acq.combine(cfg, ri, np.zeros_like(ri))
        firsts = [steps["peaks"][s][0][0] for s in (0, 1)]
        print(f"N = {windows}, first peaks {firsts}: set {winner}")
        assert winner == expected, (windows, sums)
        assert peaks == steps["peaks"][winner]


# Stream parsing

def test_discards_and_alignment():
    before_alignment = [0xCB5A0003, 0xCB5A2001, 7]
    junk = [acq.header(acq.TYPE_SAMPLES, 0), 0x11111111]
    outside = [acq.header(acq.TYPE_SAMPLES, 2), 1, 2]
    alignment_packet = [acq.header(acq.TYPE_ALIGN, 3), 5, 6, 7]
    samples = [acq.header(acq.TYPE_SAMPLES, 260)] + [0] * 260
    words = before_alignment + stream_of(
        junk, outside, alignment_packet, config_packet(small_config(tag=0x44)), samples,
        config_packet(small_config(tag=0x45)), config_packet(small_config(tag=0x46)))
    out = acq.run(words)
    assert len(out) == 10
    assert out[0] == 0xCB5A8644 and out[5] == 1 << 16 | 4 and out[6] == 1 << 16
    assert out[7:] == [0xCB5A9245, 1 << 31 | 4, 0]


def test_abort_counts_whole_windows_and_milliseconds():
    cfg = small_config(window_ms=2, windows=3, tag=0x12)
    words = stream_of(config_packet(cfg), [acq.header(acq.TYPE_SAMPLES, 1000)] + [0] * 1000,
                      config_packet(small_config(tag=0x13)))
    out = acq.run(words)
    assert out[:3] == [0xCB5A9212, 1 << 31 | 1 << 16, 3 << 16]


def test_zero_window_fields_read_as_one():
    payload = acq.config_words(small_config())
    payload[0] = 0
    cfg = acq.Config.from_words(payload)
    assert (cfg.window_ms, cfg.windows) == (1, 1)


def test_reset_drops_search_and_counts_nothing_before_alignment():
    cfg = small_config(tag=0x21)
    before = stream_of(config_packet(cfg), [acq.header(acq.TYPE_SAMPLES, 100)] + [0] * 50)
    after = [0] * 50 + stream_of(config_packet(small_config(tag=0x22)),
                                 [acq.header(acq.TYPE_SAMPLES, 256)] + [0] * 256)
    out = acq.run(before + after, cut=len(before))
    assert len(out) == 7 and out[0] == 0xCB5A8622 and out[5] & 0xFFFF == 0


# Generated cases

def test_cases_are_current(tmp_path):
    for function in gen_cases.CASES:
        case = gen_cases.build(function)
        gen_cases.write_case(case, tmp_path)
        for suffix in ("words", "expect", "meta"):
            name = f"{case.name}.{suffix}.hex"
            assert (tmp_path / name).read_text() == (gen_cases.CASES_DIR / name).read_text(), name
        print(f"case {case.name} matches")
    for scenario in sched.SCENARIOS:
        gen_cases.write_trace(scenario, tmp_path)
        name = f"sched_{scenario.name}.trace.hex"
        assert (tmp_path / name).read_text() == (gen_cases.CASES_DIR / name).read_text(), name
        print(f"trace {name} matches")


def test_saturate_case_saturates():
    case, (cfg, signal) = gen_cases.case_saturate()
    winner, peaks, steps = acq.run_search(cfg, gen_cases.synthesize(cfg, signal, cfg.search_ms),
                                          detail=True)
    assert (steps["ri"] == 32767).any() and (steps["ri"] == -32768).any()
    ai, aq = steps["coherent"][0]
    assert (ai == 32767).any() and (ai == -32768).any()
    assert any((power == 65535).any() for power in steps["powers"])
    assert (steps["nc"][0] == 65535).sum() > (steps["powers"][0] == 65535).sum()


def test_bit_edges_case_checks_both_rules():
    made = gen_cases.case_bit_edges()
    print(gen_cases.check_bit_edges(made))


# Bad inputs of the bit_edges check, each with the start of the message it must fail with
BIT_EDGES_BAD = {
    "old_rule": r"^\(0, \[",
    "edge_in_set1": r"^\[15\]$",
    "saturating": r"^window 0$",
}


@pytest.mark.parametrize("bad", sorted(BIT_EDGES_BAD))
def test_bit_edges_check_fails_on_bad_case(bad, monkeypatch):
    case, (cfg, signal) = gen_cases.case_bit_edges()
    if bad == "old_rule":
        monkeypatch.setattr(acq, "winning_set", old_rule)
    elif bad == "edge_in_set1":
        # Move the edges into set 1's window, and leave room for set 0's two clean windows
        signal = replace(signal, bit_edge_ms=15.0)
        cfg = replace(cfg, nc_shift=14)
    else:
        cfg = replace(cfg, coh_shift=6)
    with pytest.raises(AssertionError, match=BIT_EDGES_BAD[bad]) as caught:
        gen_cases.check_bit_edges((case, (cfg, signal)))
    print(f"{bad}: {caught.value!r}")


def test_saturate_max_case_checks_the_tie():
    made = gen_cases.case_saturate_max()
    print(gen_cases.check_saturate_max(made))


def seven_bit_count(windows, peak0, peak1):
    return 1 if peak1 * (((windows + 1) // 2) % 128) > peak0 * (windows // 2) else 0


# Bad inputs of the saturate_max check, each with the start of the message it must fail with
SATURATE_MAX_BAD = {
    "old_rule": r"^\(0, \[\(65535, 0, 0\)",
    "seven_bit_count": r"^\(0, \[\(65535, 0, 0\)",
    "slow_saturation": r"^\[\d+, \d+\]$",
}


@pytest.mark.parametrize("bad", sorted(SATURATE_MAX_BAD))
def test_saturate_max_check_fails_on_bad_case(bad, monkeypatch):
    case, (cfg, signal) = gen_cases.case_saturate_max()
    if bad == "old_rule":
        monkeypatch.setattr(acq, "winning_set", old_rule)
    elif bad == "seven_bit_count":
        monkeypatch.setattr(acq, "winning_set", seven_bit_count)
    else:
        cfg = replace(cfg, nc_shift=15)
    with pytest.raises(AssertionError, match=SATURATE_MAX_BAD[bad]) as caught:
        gen_cases.check_saturate_max((case, (cfg, signal)))
    print(f"{bad}: {caught.value!r}")


# Scheduler

def trace_of(scenario):
    lines, figures = sched.simulate(scenario)
    return [sched.unpack_line(line) for line in lines], figures


def check_trace(rows, lanes=sched.LANES, b1=False):
    """Checks a trace against the memory schedule, apart from the model."""
    cells = sched.BINS * lanes
    dirty = [0, 0]
    sweep_from = None
    dump_cell = None
    refused = longest = 0
    expected_nc = {}
    expected_landed = {}
    expected_done = {}
    for t, row in enumerate(rows):
        nxt = rows[t + 1] if t + 1 < len(rows) else None
        take = row["acc_take"]
        dirty_seen = list(dirty)

        # Pulses and noncoherent operations
        if row["nc_valid"] or t in expected_nc:
            cell, dump_set, first = expected_nc.pop(t)
            assert row["nc_valid"] == 1 << (cell & 1)
            assert row[f"nc_addr{cell & 1}"] == cell >> 1
            assert (row["nc_set"], row["nc_first"]) == (dump_set, first)
        if row["landed"] or t in expected_landed:
            assert row["landed"] and (row["landed_set"], row["landed_search_last"]) == expected_landed.pop(t)
            dirty[row["landed_set"]] = 1
        if row["dump_done"] or t in expected_done:
            assert row["dump_done"]
            dirty[expected_done.pop(t)] = 0

        # Rule 1
        if row["search_abort"]:
            dirty = [0, 0]
            dump_cell = None
            sweep_from = None
            expected_landed = {k: v for k, v in expected_landed.items() if k <= t}
            expected_done = {k: v for k, v in expected_done.items() if k <= t}
            assert not take
            if nxt:
                assert nxt["coh_valid"] == 0
            continue
        if row["search_start"]:
            sweep_from = t + sched.SWEEP_DELAY
        if row["dump_start"]:
            assert dump_cell is None
            dump_cell = 0
            dump = (row["dump_set"], row["dump_first"], row["dump_peak"])

        # Rules 4 and 5
        blocked = sweep_from is not None or (row["acc_win_first"] and dirty_seen[row["acc_set"]])
        if b1 and refused >= 4:
            blocked = True
        assert take == (row["acc_req"] and not blocked), t

        # Grants seen in the next cycle
        if nxt is not None:
            if sweep_from is not None and t >= sweep_from:
                address = t - sweep_from
                assert nxt["coh_valid"] == 15 and nxt["coh_acc"] == 0
                assert all(nxt[f"coh_addr{b}"] == address for b in range(4))
                if address == 511:
                    sweep_from = None
            elif take:
                address = row["acc_set"] << 8 | row["acc_lane"] << 1 | row["acc_half"]
                assert nxt["coh_valid"] == 15 and nxt["coh_acc"] == 15
                assert all(nxt[f"coh_addr{b}"] == address for b in range(4))
                if row["acc_win_last"] and row["acc_half"] and row["acc_lane"] == lanes - 1:
                    expected_landed[t + 5] = (row["acc_set"], row["acc_search_last"])
            elif dump_cell is not None:
                bank = dump_cell & 3
                assert nxt["dump_valid"] and nxt["dump_cell"] == dump_cell
                assert nxt["coh_valid"] == 1 << bank and nxt["coh_acc"] == 0
                assert nxt[f"coh_addr{bank}"] == dump[0] << 8 | (dump_cell >> 3) << 1 | (dump_cell >> 2) & 1
                expected_nc[t + 4] = (dump_cell, dump[0], dump[1])
                if dump_cell == cells - 1:
                    expected_done[t + 9] = dump[0]
                    dump_cell = None
                else:
                    dump_cell += 1
            else:
                assert nxt["coh_valid"] == 0 and not nxt["dump_valid"]
        refused = refused + 1 if (dump_cell is not None and take) else 0
        longest = max(longest, refused)

    assert not expected_nc and not expected_landed and not expected_done
    return longest


@pytest.mark.parametrize("scenario", sched.SCENARIOS, ids=lambda s: s.name)
def test_schedule_follows_rules(scenario):
    rows, figures = trace_of(scenario)
    print(f"sched_{scenario.name}: {figures}")
    check_trace(rows, scenario.lanes)
    if scenario.name == "w1":
        assert figures["blocked_dirty"] > 0
    if scenario.name == "abort":
        assert figures["aborted"] == 2


def test_requests_are_taken_once_in_order():
    rows, figures = trace_of(sched.SCENARIOS[1])
    taken = [(r["acc_lane"], r["acc_half"]) for r in rows if r["acc_take"]]
    order = [(lane, half) for lane in range(sched.LANES) for half in range(2)]
    assert taken == order * 8


def test_b1_rule_limits_refusals():
    plan = [sched.SearchPlan(1, 4)]
    longest_a0 = check_trace(trace_of(sched.Scenario("a0", plan, seed=1))[0])
    plan = [sched.SearchPlan(1, 4)]
    longest_b1 = check_trace(trace_of(sched.Scenario("b1", plan, b1=True, seed=1))[0], b1=True)
    print(f"longest run of refused dump cycles: A0 {longest_a0}, B1 {longest_b1}")
    assert longest_a0 > sched.LOST_LIMIT and longest_b1 == sched.LOST_LIMIT


# Revision M1's count of late windows

def pulse_rows(*cycles):
    """Scheduler-port rows, one a cycle, with the named pulses set."""
    rows = []
    for names in cycles:
        row = {**sched.idle_inputs(), **sched.idle_outputs()}
        for name in names:
            row[name] = 1
        rows.append(row)
    return rows


# Each cycle's pulses, and the count after it
HAND_CYCLES = (
    (("search_start",), 0),
    (("landed",), 0),
    (("dump_start",), 0),
    (("landed", "dump_done"), 0),
    (("dump_start",), 0),
    (("landed",), 1),
    (("landed", "dump_done"), 2),
    (("dump_start",), 2),
    (("dump_done",), 2),
    (("dump_start",), 2),
    (("search_abort",), 2),
    (("landed",), 2),
    (("search_start",), 0),
    (("landed",), 0),
    (("dump_start",), 0),
) + tuple((("landed",), min(n, 63)) for n in range(1, 70))

# Count after each landed pulse of a search at full rate, by window length and count
FULL_RATE = {
    (10, 2): [0, 0],
    (2, 6): [0] * 6,
    (1, 3): [0, 0, 0],
    (1, 70): [0, 0, 0] + list(range(1, 64)) + [63] * 4,
}


def late_by_window(window_ms, windows, counter):
    late = counter()
    counts = []
    for row in acq.full_rate_rows(window_ms, windows):
        late.step(row)
        if row["landed"]:
            counts.append(late.count)
    return counts


def late_count_misses(counter):
    """Where a counter differs from the hand-made cycles and the full-rate counts."""
    misses = []
    late = counter()
    for t, (row, (names, expected)) in enumerate(zip(pulse_rows(*[c[0] for c in HAND_CYCLES]),
                                                     HAND_CYCLES)):
        late.step(row)
        if late.count != expected:
            misses.append(f"cycle {t} ({', '.join(names)}): count {late.count}, expected {expected}")
    for (window_ms, windows), expected in FULL_RATE.items():
        counts = late_by_window(window_ms, windows, counter)
        if counts != expected:
            misses.append(f"W = {window_ms}, N = {windows}: counts {counts}, expected {expected}")
    return misses


class LateOnDone(acq.LateCount):
    """Counts a window late although the dump before it ends in its landed cycle."""

    def is_late(self, row):
        return self.waiting > 0 or self.running


class LateRunningOnly(acq.LateCount):
    """Misses a window that lands behind one still waiting for its dump."""

    def is_late(self, row):
        return self.running and not row["dump_done"]


class LateWaitingOnly(acq.LateCount):
    """Counts only windows that land behind one still waiting."""

    def is_late(self, row):
        return self.waiting > 0


class LateWraps(acq.LateCount):
    """Wraps to 0 after 63 instead of holding."""

    def step(self, row):
        full = self.count == acq.LATE_LIMIT and row["landed"] and self.is_late(row)
        super().step(row)
        if full and not (row["search_start"] or row["search_abort"]):
            self.count = 0


def test_late_count_follows_its_definition():
    misses = late_count_misses(acq.LateCount)
    for miss in misses:
        print(miss)
    assert not misses
    print(f"{len(HAND_CYCLES)} hand-made cycles and {len(FULL_RATE)} full-rate searches match")


@pytest.mark.parametrize("counter", (LateOnDone, LateRunningOnly, LateWaitingOnly, LateWraps),
                         ids=lambda c: c.__name__)
def test_late_count_check_fails_on_bad_counter(counter):
    misses = late_count_misses(counter)
    print(f"{counter.__name__}: {len(misses)} misses, first: {misses[0] if misses else None}")
    assert misses


def test_late_windows_by_window_length():
    expected = {(10, 2): 0, (10, 255): 0, (2, 255): 0, (255, 255): 0, (1, 1): 0, (1, 3): 0,
                (1, 4): 1, (1, 8): 5, (1, 65): 62, (1, 66): 63, (1, 255): 63}
    for (window_ms, windows), count in expected.items():
        print(f"W = {window_ms}, N = {windows}: {acq.late_windows(window_ms, windows)} late")
        assert acq.late_windows(window_ms, windows) == count

    # Windows of 2 ms or more skip the simulation, so simulate some in full
    for window_ms, windows in ((2, 8), (3, 5), (10, 3)):
        assert late_by_window(window_ms, windows, acq.LateCount) == [0] * windows


def test_late_count_runs_on_the_committed_scheduler_model():
    def rows_of(name):
        lines = (gen_cases.CASES_DIR / f"{name}.trace.hex").read_text().split()
        return [int(line, 16) for line in lines]

    # The full-rate search is the B1 trace sched_w1_long, cycle for cycle
    trace = rows_of("b1/sched_w1_long")
    rows = [sched.pack_line(row, row) for row in acq.full_rate_rows(1, 12)]
    assert rows == trace[:len(rows)]
    assert acq.late_windows(1, 12) == 9

    # Counts of the committed traces, gaps and delays included
    expected = {"sched_w10": [0], "sched_w2": [0], "b1/sched_w1_long": [9], "b1/sched_gaps": [0],
                "b1/sched_abort": [0, 0]}
    for name, counts in expected.items():
        found = acq.late_counts([sched.unpack_line(line) for line in rows_of(name)])
        print(f"{name}: {found}")
        assert found == counts


def test_m1_switch_sets_only_late_field():
    first = small_config(window_ms=1, windows=8, tag=0x31)
    aborted = small_config(window_ms=1, windows=8, tag=0x32)
    last = small_config(window_ms=2, windows=3, tag=0x33)
    words = stream_of(
        config_packet(first), [acq.header(acq.TYPE_SAMPLES, 2048)] + [0] * 2048,
        config_packet(aborted), [acq.header(acq.TYPE_SAMPLES, 1500)] + [0] * 1500,
        config_packet(last), [acq.header(acq.TYPE_SAMPLES, 1536)] + [0] * 1536)
    base = acq.run(words)
    m1 = acq.run(words, m1=True)
    assert base == acq.AcqModel().feed(words)
    assert len(base) == len(m1) == 7 + 3 + 7
    changed = [index for index in range(len(base)) if base[index] != m1[index]]
    assert changed == [5]
    assert m1[5] ^ base[5] == 5 << 24
    assert (m1[8] >> 24) & 0x3F == 0 and (m1[15] >> 24) & 0x3F == 0
    print(f"status 0 words with the switch on: {m1[5]:08x}, {m1[8]:08x}, {m1[15]:08x}")
