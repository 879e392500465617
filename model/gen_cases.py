"""Test case generator"""

import argparse
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# Import the model first, because it limits the threads of numpy
import acq_model as acq
import sched_model as sched

import numpy as np

SAMPLE_RATE = 2.048e6
L1_HZ = 1575.42e6
NONE = 0xFFFFFFFF

FLAG_IN_GAPS = 1 << 0
FLAG_RES_RANDOM = 1 << 1
FLAG_RES_HOLD = 1 << 2
FLAG_WORKLOAD = 1 << 3
FLAG_TEST_RESET = 1 << 4

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def carrier_step(hz):
    return int(round(hz / SAMPLE_RATE * 2**32)) & 0xFFFFFFFF


def code_rate(doppler_hz):
    return int(round(acq.NOMINAL_CODE_RATE * (1 + doppler_hz / L1_HZ)))


def bin_offset_hz(bin_index):
    return (2 * bin_index - 7) * 1638 / 65536 * 1000


def make_config(prn, window_ms, windows, coh_shift, nc_shift, tag, doppler_hz=0.0,
                start_chip=0, start_frac=0):
    return acq.Config(
        prn_index=prn - 1,
        window_ms=window_ms,
        windows=windows,
        coh_shift=coh_shift,
        carrier_step=carrier_step(doppler_hz),
        code_rate=code_rate(doppler_hz),
        start_chip=start_chip,
        start_frac=start_frac,
        nc_shift=nc_shift,
        tag=tag,
    )


@dataclass
class Signal:
    """A satellite at a lane and bin of a configuration, with noise."""

    prn: int
    lane: int
    bin: int
    cn0_dbhz: float = 45.0
    bit_edge_ms: float = 5.0
    threshold: float = 1.0
    noise: float = 1.0
    amplitude: float = None
    chip_offset: float = 0.0
    seed: int = 1


def synthesize(cfg, signal, ms, lanes=acq.LANES):
    """Sample words of ms milliseconds (2-bit I and Q), as sent on the link."""
    rng = np.random.default_rng(signal.seed)
    count = int(round(ms * acq.MS_SAMPLES))
    count -= count % 8
    n = np.arange(count, dtype=np.float64)

    # Place the code phase where lane signal.lane correlates
    rate = cfg.code_rate / 2**32
    phase = cfg.start_chip + cfg.start_frac / 2**32 + (lanes - 1 - signal.lane) * rate
    chips = np.floor(phase + signal.chip_offset + n * rate).astype(np.int64) % 1023
    code = 1.0 - 2.0 * acq.ca_code(signal.prn)[chips]

    # Put the carrier at the centre of the bin
    nco_hz = (cfg.carrier_step if cfg.carrier_step < 2**31 else cfg.carrier_step - 2**32)
    nco_hz = nco_hz / 2**32 * SAMPLE_RATE
    carrier_hz = nco_hz + bin_offset_hz(signal.bin)
    carrier = np.exp(1j * (2 * np.pi * carrier_hz * n / SAMPLE_RATE + rng.uniform(0, 2 * np.pi)))

    # Modulate 50 bit/s data with an edge at bit_edge_ms
    bit_index = np.floor((n / acq.MS_SAMPLES - signal.bit_edge_ms) / 20).astype(np.int64)
    bits = rng.choice([-1.0, 1.0], size=bit_index.max() - bit_index.min() + 2)
    bits[1] = -bits[0]
    data = bits[bit_index - bit_index.min()]

    amplitude = signal.amplitude
    if amplitude is None:
        amplitude = math.sqrt(2 * 10 ** (signal.cn0_dbhz / 10) / SAMPLE_RATE)
    noise = signal.noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    x = amplitude * data * code * carrier + noise

    # Quantize to sign and magnitude
    i = np.where(x.real < 0, -1, 1) * np.where(np.abs(x.real) > signal.threshold, 3, 1)
    q = np.where(x.imag < 0, -1, 1) * np.where(np.abs(x.imag) > signal.threshold, 3, 1)
    return acq.pack_samples(i, q)


def noise_words(count, seed):
    rng = np.random.default_rng(seed)
    return [int(w) for w in rng.integers(0, 2**32, size=count, dtype=np.uint64)]


@dataclass
class Stream:
    """West-link words of a case, with the positions the bench needs."""

    words: list = field(default_factory=list)
    cut: int = NONE
    sample_spans: dict = field(default_factory=dict)

    def align(self):
        self.words.extend(acq.ALIGN)

    def raw(self, words):
        self.words.extend(int(w) & 0xFFFFFFFF for w in words)

    def config(self, cfg):
        self.words.append(acq.header(acq.TYPE_CONFIG, 6))
        self.words.extend(acq.config_words(cfg))

    def samples(self, tag, words, sizes=(1024,), extra=0, extra_seed=0):
        """Sample packets of the given sizes, repeated, with extra words at the end."""
        words = list(words) + noise_words(extra, extra_seed)
        position = 0
        packet = 0
        while position < len(words):
            size = min(sizes[packet % len(sizes)], len(words) - position, 4095)
            self.words.append(acq.header(acq.TYPE_SAMPLES, size))
            first = len(self.words)
            self.words.extend(words[position:position + size])
            span = self.sample_spans.setdefault(tag, [first, first])
            span[1] = len(self.words) - 1
            position += size
            packet += 1
        if extra:
            self.sample_spans[tag][1] -= extra


@dataclass
class Case:
    name: str
    stream: Stream
    flags: int = 0
    expect: list = None
    packets: list = None


def case_workload():
    cfg = make_config(7, 10, 2, 6, 14, 0x11, doppler_hz=1250.0, start_chip=300,
                      start_frac=0x40000000)
    signal = Signal(prn=7, lane=40, bin=5, cn0_dbhz=45.0, bit_edge_ms=5.0, seed=11)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(1024,))
    return Case("workload", stream, FLAG_WORKLOAD), (cfg, signal)


def case_backpressure():
    cfg = make_config(12, 2, 4, 4, 14, 0x22, doppler_hz=-600.0, start_chip=812,
                      start_frac=0x9E3779B9)
    signal = Signal(prn=12, lane=100, bin=1, cn0_dbhz=44.0, bit_edge_ms=3.0, seed=22)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(300, 77, 1))
    return Case("backpressure", stream, FLAG_IN_GAPS | FLAG_RES_RANDOM)


def case_reset_before():
    first = make_config(3, 2, 1, 4, 14, 0x31, doppler_hz=200.0, start_chip=17)
    second = make_config(19, 2, 1, 4, 14, 0x32, doppler_hz=-1800.0, start_chip=1000,
                         start_frac=0x12345678)
    stream = Stream()
    stream.align()
    stream.config(first)
    partial = synthesize(first, Signal(prn=3, lane=5, bin=6, seed=31), 400 / 256)
    stream.samples(first.tag, partial, sizes=(400,))
    stream.cut = len(stream.words) - 220

    # Leave a partial alignment sequence among the words before the real one
    stream.raw(acq.ALIGN[:2])
    stream.raw(noise_words(1, 33))
    stream.align()
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=19, lane=96, bin=0, seed=32), 2),
                   sizes=(200,))
    return Case("reset_before", stream, FLAG_RES_RANDOM)


def case_reset_after():
    first = make_config(5, 2, 1, 4, 14, 0x41, doppler_hz=0.0, start_chip=1023)
    second = make_config(9, 2, 2, 4, 14, 0x42, doppler_hz=900.0, start_chip=450)
    third = make_config(14, 2, 1, 4, 14, 0x43, doppler_hz=-300.0, start_chip=64,
                        start_frac=0xFFFFFFFF)
    stream = Stream()
    stream.align()
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=5, lane=0, bin=3, seed=41), 2),
                   sizes=(512,))
    stream.config(second)
    partial = synthesize(second, Signal(prn=9, lane=64, bin=4, seed=42), 600 / 256)
    stream.samples(second.tag, partial, sizes=(600,))
    stream.cut = len(stream.words) - 600 + 333
    stream.align()
    stream.config(third)
    stream.samples(third.tag, synthesize(third, Signal(prn=14, lane=103, bin=7, seed=43), 2),
                   sizes=(256,))
    return Case("reset_after", stream, FLAG_RES_RANDOM)


def case_abort():
    first = make_config(21, 2, 2, 4, 14, 0x51, doppler_hz=2500.0, start_chip=600)
    second = make_config(2, 2, 1, 4, 14, 0x52, doppler_hz=-2500.0, start_chip=2)
    stream = Stream()
    stream.align()
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=21, lane=33, bin=2, seed=51), 3.5),
                   sizes=(512, 384))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=2, lane=90, bin=5, seed=52), 2),
                   sizes=(512,))
    return Case("abort", stream)


def case_config_first():
    first = make_config(30, 4, 3, 5, 14, 0x61, doppler_hz=100.0, start_chip=99)
    second = make_config(31, 2, 1, 4, 14, 0x62, doppler_hz=-100.0, start_chip=777)
    stream = Stream()
    stream.align()
    stream.config(first)
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=31, lane=12, bin=3, seed=62), 2),
                   sizes=(512,))
    return Case("config_first", stream)


def case_stream_stop():
    cfg = make_config(11, 2, 2, 4, 14, 0x71, doppler_hz=1500.0, start_chip=511)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, Signal(prn=11, lane=70, bin=4, seed=71), 4),
                   sizes=(1000, 24))
    return Case("stream_stop", stream)


def case_short_windows():
    cfg = make_config(17, 1, 120, 4, 14, 0x81, doppler_hz=-900.0, start_chip=250)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, Signal(prn=17, lane=55, bin=2, seed=81), 120),
                   sizes=(256,))
    return Case("short_windows", stream)


def case_saturate():
    cfg = make_config(25, 2, 3, 0, 15, 0x91, doppler_hz=700.0, start_chip=900)
    signal = Signal(prn=25, lane=20, bin=4, noise=0.3, amplitude=1.0, threshold=0.5, seed=91)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(768,))
    return Case("saturate", stream), (cfg, signal)


def case_headers():
    first = make_config(8, 2, 1, 4, 14, 0xA1, doppler_hz=400.0, start_chip=123)
    second = make_config(28, 1, 1, 4, 14, 0xA2, doppler_hz=-400.0, start_chip=321)
    stream = Stream()
    stream.align()

    # Junk, a sample packet outside a search, an alignment packet, bad headers
    stream.raw([0x12345678, acq.header(acq.TYPE_SAMPLES, 0), 0xCB5A3001])
    stream.raw([acq.header(acq.TYPE_SAMPLES, 5)] + noise_words(5, 101))
    stream.raw([acq.header(acq.TYPE_ALIGN, 3)] + noise_words(3, 102))
    stream.raw([acq.header(acq.TYPE_CONFIG, 5), 0xCB5B1006])

    # A search with extra sample words after its last sample
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=8, lane=99, bin=1, seed=103), 2),
                   sizes=(300, 219), extra=7, extra_seed=104)
    stream.raw([acq.header(acq.TYPE_SAMPLES, 3)] + noise_words(3, 105))
    stream.raw([0x00000000])

    # A second configuration that waits for the first result
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=28, lane=3, bin=6, seed=106), 1),
                   sizes=(256,))
    return Case("headers", stream, FLAG_RES_HOLD)


def case_doppler():
    doppler = -3150.0
    cfg = make_config(13, 2, 4, 4, 14, 0xB1, doppler_hz=doppler, start_chip=700,
                      start_frac=0x80000000)
    signal = Signal(prn=13, lane=77, bin=2, cn0_dbhz=45.0, bit_edge_ms=3.0, seed=111)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(1024,))
    return Case("doppler", stream), (cfg, signal)


def case_b2b():
    first = make_config(1, 2, 2, 4, 14, 0xC1, doppler_hz=3000.0, start_chip=1)
    second = make_config(32, 2, 2, 4, 14, 0xC2, doppler_hz=-1000.0, start_chip=1022)
    stream = Stream()
    stream.align()
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=1, lane=10, bin=7, seed=121), 4),
                   sizes=(1024,))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=32, lane=90, bin=0, seed=122), 4),
                   sizes=(1024,))
    return Case("b2b", stream)


# PRNs that no other case searches, each with the lane of its signal
PRN_LANES = (
    (4, 83), (6, 8), (10, 19), (15, 27), (16, 36), (18, 45), (20, 52),
    (22, 68), (23, 74), (24, 61), (26, 88), (27, 95), (29, 101),
)


def case_prns():
    stream = Stream()
    stream.align()
    for index, (prn, lane) in enumerate(PRN_LANES):
        tag = 0xD0 + index
        doppler = 250.0 * (index - 6)
        cfg = make_config(prn, 2, 1, 4, 16, tag, doppler_hz=doppler, start_chip=77 * index + 5,
                          start_frac=0x1357 * index)
        signal = Signal(prn=prn, lane=lane, bin=index % 8, cn0_dbhz=47.0, seed=130 + index)
        words = acq.config_words(cfg)

        # Send zero window fields, which the block reads as 1
        if prn == 4:
            cfg = replace(cfg, window_ms=1, windows=1)
            words = acq.config_words(cfg)
            words[0] &= ~0x00FFFF00

        # Step the code by two chips in some sample pairs
        if prn == 15:
            cfg = replace(cfg, code_rate=0x90000000)
            words = acq.config_words(cfg)

        # Drive both rotated sums of the peak cells below -32,768, with powers under the limit
        if prn == 24:
            cfg = make_config(prn, 1, 1, 5, 16, tag, doppler_hz=-1200.0, start_chip=333)
            signal = Signal(prn=prn, lane=lane, bin=6, amplitude=1.0, noise=0.4, threshold=0.5,
                            seed=16)
            words = acq.config_words(cfg)

        stream.words.append(acq.header(acq.TYPE_CONFIG, 6))
        stream.words.extend(words)
        stream.samples(tag, synthesize(cfg, signal, cfg.search_ms), sizes=(256,))
    return Case("prns", stream)


def case_interrupts():
    first = make_config(18, 1, 4, 4, 14, 0xE1, doppler_hz=800.0, start_chip=40)
    second = make_config(6, 2, 1, 4, 14, 0xE2, doppler_hz=-700.0, start_chip=610)
    third = make_config(10, 2, 1, 4, 14, 0xE3, doppler_hz=300.0, start_chip=12)
    fourth = make_config(29, 2, 2, 4, 14, 0xE4, doppler_hz=1900.0, start_chip=205)
    fifth = make_config(15, 2, 1, 4, 14, 0xE5, doppler_hz=-2200.0, start_chip=950)
    stream = Stream()
    stream.align()

    # An alignment header with a bad sync code, and three words that are headers again
    stream.raw([0x4B5A0003] + noise_words(3, 141))

    # Abort a search of 1 ms windows after its second window has drained
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=18, lane=0, bin=2, cn0_dbhz=55.0,
                                                       seed=142), 2.5),
                   sizes=(320,))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=6, lane=50, bin=5, cn0_dbhz=38.0,
                                                         seed=143), 2),
                   sizes=(512,))

    # Abort a search before its first sample, just after a search has ended
    stream.config(third)

    # Reset in test mode in the middle of a sample packet, late enough to see a result of the abort
    stream.config(fourth)
    partial = synthesize(fourth, Signal(prn=29, lane=30, bin=1, seed=144), 2)
    stream.samples(fourth.tag, partial, sizes=(512,))
    stream.cut = len(stream.words) - 512 + 480
    stream.align()
    stream.config(fifth)
    stream.samples(fifth.tag, synthesize(fifth, Signal(prn=15, lane=92, bin=4, seed=145), 2),
                   sizes=(512,))
    return Case("interrupts", stream, FLAG_RES_RANDOM | FLAG_TEST_RESET)


CASES = (
    case_workload, case_backpressure, case_reset_before, case_reset_after, case_abort,
    case_config_first, case_stream_stop, case_short_windows, case_saturate, case_headers,
    case_doppler, case_b2b, case_prns, case_interrupts,
)


def build(function):
    made = function()
    case = made[0] if isinstance(made, tuple) else made
    stream = case.stream
    cut = None if stream.cut == NONE else stream.cut
    model = acq.AcqModel()
    if cut is None:
        model.feed(stream.words)
    else:
        model.feed(stream.words[:cut])
        # Check that the reset drops a search in the middle of its samples
        assert model.search is not None and model.remaining > 16, case.name
        model.reset()
        model.feed(stream.words[cut:])
    case.expect = list(model.out)
    case.packets = list(model.packets)
    return case


def meta_fields(case):
    stream = case.stream
    ms = 0
    first_sample = last_sample = NONE
    for kind, words in case.packets:
        if kind != "result":
            continue
        ms += words[-1] >> 16
        tag = words[0] & 0xFF
        if first_sample == NONE:
            first_sample, last_sample = stream.sample_spans[tag]
    return [
        len(stream.words),
        len(case.expect),
        len(case.packets),
        stream.cut,
        case.flags,
        ms,
        first_sample,
        last_sample,
    ]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, directory):
    write_hex(directory / f"{case.name}.words.hex", case.stream.words, 8)
    write_hex(directory / f"{case.name}.expect.hex", case.expect, 8)
    write_hex(directory / f"{case.name}.meta.hex", meta_fields(case), 8)


def write_trace(scenario, directory):
    lines, figures = sched.simulate(scenario)
    name = f"sched_{scenario.name}"
    write_hex(directory / f"{name}.trace.hex", lines, 32)
    write_hex(directory / f"{name}.meta.hex", [len(lines), int(scenario.b1)], 8)
    return figures


def describe(case):
    parts = []
    for kind, words in case.packets:
        status = words[-2]
        text = f"{kind} tag {words[0] & 0xFF:02x} discards {status & 0xFFFF}"
        if kind == "result":
            power, lane, bin_index = words[1] >> 16, (words[1] >> 8) & 0x7F, words[1] & 7
            text += f" set {(status >> 30) & 1} peak {power} lane {lane} bin {bin_index}"
        else:
            text += f" windows {(status >> 16) & 0xFF} ms {words[-1] >> 16}"
        parts.append(text)
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Write the top-level cases
    for function in CASES:
        case = build(function)
        write_case(case, args.out)
        print(f"case {case.name}: {len(case.stream.words)} words, "
              f"{len(case.expect)} result words ({describe(case)})", flush=True)

    # Write the scheduler traces
    for scenario in sched.SCENARIOS:
        figures = write_trace(scenario, args.out)
        print(f"trace sched_{scenario.name}: {figures['cycles']} cycles, "
              f"{figures['blocked_dirty']} cycles blocked by a dirty set, "
              f"{figures['aborted']} aborts", flush=True)


if __name__ == "__main__":
    main()
