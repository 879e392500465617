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
FLAG_STALLS = 1 << 5

PAUSE_RESULT_DUE = 1
PAUSE_RESULT_OFFERED = 2
PAUSE_RESET_PULSE = 3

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
    phase: float = None
    alternate_bits: bool = False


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
    carrier_phase = rng.uniform(0, 2 * np.pi)
    if signal.phase is not None:
        carrier_phase = signal.phase
    carrier = np.exp(1j * (2 * np.pi * carrier_hz * n / SAMPLE_RATE + carrier_phase))

    # Modulate 50 bit/s data with an edge at bit_edge_ms
    bit_index = np.floor((n / acq.MS_SAMPLES - signal.bit_edge_ms) / 20).astype(np.int64)
    bits = rng.choice([-1.0, 1.0], size=bit_index.max() - bit_index.min() + 2)
    bits[1] = -bits[0]
    if signal.alternate_bits:
        bits = bits[0] * (-1.0) ** np.arange(len(bits))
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
    pauses: list = field(default_factory=list)

    def align(self):
        self.words.extend(acq.ALIGN)

    def raw(self, words):
        self.words.extend(int(w) & 0xFFFFFFFF for w in words)

    def config(self, cfg, pause=None, last_pause=None):
        if pause:
            self.pause(*pause)
        self.words.append(acq.header(acq.TYPE_CONFIG, 6))
        words = acq.config_words(cfg)
        self.words.extend(words[:-1])
        if last_pause:
            self.pause(*last_pause)
        self.words.append(words[-1])

    def pause(self, kind, cycles):
        """Hold the next word back, as the bench's pause of this kind does."""
        self.pauses.append((len(self.words), kind, cycles))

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
    check: str = None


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
    return Case("short_windows", stream, FLAG_STALLS)


def case_saturate():
    cfg = make_config(25, 2, 3, 0, 15, 0x91, doppler_hz=700.0, start_chip=900)
    signal = Signal(prn=25, lane=20, bin=4, noise=0.3, amplitude=1.0, threshold=0.5, seed=91)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(768,))
    return Case("saturate", stream), (cfg, signal)


def case_saturate_max():
    cfg = make_config(4, 1, 255, 0, 8, 0x92, doppler_hz=-1200.0, start_chip=512)
    signal = Signal(prn=4, lane=60, bin=2, noise=0.3, amplitude=1.0, threshold=0.5, seed=92)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(1024,))
    return Case("saturate_max", stream), (cfg, signal)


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


def case_wait_result():
    first = make_config(16, 2, 1, 4, 14, 0xF1, doppler_hz=1700.0, start_chip=33)
    second = make_config(23, 1, 3, 5, 12, 0xF2, doppler_hz=-2600.0, start_chip=700,
                         start_frac=0x0F0F0F0F)
    stream = Stream()
    stream.align()

    # B right behind the last sample of A, with other window, shift and tag fields
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=16, lane=22, bin=6, seed=151), 2),
                   sizes=(512,))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=23, lane=81, bin=1, seed=152), 3),
                   sizes=(768,))

    # Measure when the result of a 1 ms search starts, twice, so that a measure is always at hand
    for index in range(2):
        cfg = make_config(RACE_PRNS[index], 1, 1, 4, 14, 0xF3 + index,
                          doppler_hz=400.0 * index - 900.0, start_chip=100 + 37 * index)
        pause = (PAUSE_RESULT_OFFERED, 40) if index else None
        stream.config(cfg, pause=pause)
        signal = Signal(prn=RACE_PRNS[index], lane=9 * index + 5, bin=index + 2, seed=153 + index)
        stream.samples(cfg.tag, synthesize(cfg, signal, 1), sizes=(256,))

    # Headers that arrive a few cycles before the result ahead of them, last words after it
    for index, lead in enumerate(RACE_LEADS):
        prn = RACE_PRNS[index + 2]
        cfg = make_config(prn, 1, 1, 4, 14, 0xF5 + index, doppler_hz=300.0 * index - 1000.0,
                          start_chip=(211 * index + 50) % 1023)
        stream.config(cfg, pause=(PAUSE_RESULT_DUE, lead), last_pause=(PAUSE_RESULT_OFFERED, 0))
        signal = Signal(prn=prn, lane=(13 * index + 30) % acq.LANES, bin=index % 8, seed=160 + index)
        stream.samples(cfg.tag, synthesize(cfg, signal, 1), sizes=(256,))
    return Case("wait_result", stream)


def case_held_result():
    first = make_config(26, 2, 1, 4, 14, 0xF8, doppler_hz=-500.0, start_chip=404)
    second = make_config(3, 2, 1, 3, 13, 0xF9, doppler_hz=2200.0, start_chip=18)
    stream = Stream()
    stream.align()
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=26, lane=44, bin=4, seed=171), 2),
                   sizes=(512,))

    # Offer B long after the queue has emptied, while the result of A is held
    stream.config(second, pause=(PAUSE_RESULT_OFFERED, 100))
    stream.samples(second.tag, synthesize(second, Signal(prn=3, lane=2, bin=7, seed=172), 2),
                   sizes=(512,))
    return Case("held_result", stream, FLAG_RES_HOLD)


def case_held_abort():
    first = make_config(24, 2, 2, 4, 14, 0xB5, doppler_hz=-700.0, start_chip=150)
    second = make_config(10, 2, 1, 4, 14, 0xB6, doppler_hz=1900.0, start_chip=975)
    third = make_config(1, 2, 1, 4, 14, 0xB7, doppler_hz=-2400.0, start_chip=222)
    stream = Stream()
    stream.align()
    stream.raw(noise_words(2, 241))

    # Hold the aborted packet of A until B has started
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=24, lane=48, bin=2, seed=242), 3.5),
                   sizes=(640,))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=10, lane=86, bin=6, seed=243), 2),
                   sizes=(512,))
    stream.config(third)
    stream.samples(third.tag, synthesize(third, Signal(prn=1, lane=25, bin=3, seed=244), 2),
                   sizes=(512,))
    return Case("held_abort", stream, FLAG_RES_HOLD)


def case_abort_queue():
    first = make_config(7, 2, 2, 4, 14, 0xFA, doppler_hz=600.0, start_chip=5)
    second = make_config(12, 2, 1, 4, 14, 0xFB, doppler_hz=-1300.0, start_chip=890)
    third = make_config(19, 2, 1, 4, 14, 0xFC, doppler_hz=0.0, start_chip=1022)
    fourth = make_config(30, 2, 1, 4, 14, 0xFD, doppler_hz=2700.0, start_chip=61)
    stream = Stream()
    stream.align()

    # Abort after exactly two milliseconds, with the last of them still queued
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=7, lane=60, bin=3, seed=181), 2),
                   sizes=(512,))
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=12, lane=17, bin=5, seed=182), 2),
                   sizes=(512,))

    # Abort while the code replica still seeks, with the first sample words queued
    stream.config(third)
    stream.samples(third.tag, noise_words(24, 183), sizes=(24,))
    stream.config(fourth)
    stream.samples(fourth.tag, synthesize(fourth, Signal(prn=30, lane=96, bin=6, seed=184), 2),
                   sizes=(512,))
    return Case("abort_queue", stream)


def case_reset_payload():
    first = make_config(21, 2, 1, 4, 14, 0xE6, doppler_hz=-1500.0, start_chip=333)
    fake = make_config(4, 1, 1, 4, 14, 0xEE, doppler_hz=0.0, start_chip=0)
    second = make_config(27, 2, 1, 4, 14, 0xE7, doppler_hz=1100.0, start_chip=640)
    stream = Stream()
    stream.align()
    stream.config(first)

    # Sample payload that holds valid headers, a configuration and a partial alignment
    payload = synthesize(first, Signal(prn=21, lane=71, bin=2, seed=191), 2)
    headers = ([acq.header(acq.TYPE_CONFIG, 6)] + acq.config_words(fake)
               + [acq.header(acq.TYPE_SAMPLES, 4)] + noise_words(4, 192)
               + list(acq.ALIGN[:3]) + noise_words(1, 193)
               + [acq.header(acq.TYPE_ALIGN, 3)] + noise_words(3, 194)
               + [acq.header(acq.TYPE_CONFIG, 6)] + acq.config_words(fake))
    position = 300
    payload[position:position + len(headers)] = headers
    stream.samples(first.tag, payload, sizes=(512,))

    # Reset just before the first of them, so it is the first word offered after the release
    stream.cut = stream.sample_spans[first.tag][0] + position
    stream.align()
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=27, lane=38, bin=5, seed=195), 2),
                   sizes=(512,))
    return Case("reset_payload", stream, FLAG_RES_RANDOM)


def case_reset_pulse():
    stream = Stream()
    stream.align()
    for index, delay in enumerate(PULSE_DELAYS):

        # Pulse the reset in test mode a few cycles either side of the search's last pair
        prn = RACE_PRNS[index]
        cfg = make_config(prn, 1, 1, 4, 14, 0xC0 + 2 * index, doppler_hz=500.0 * index - 1500.0,
                          start_chip=(97 * index + 3) % 1023)
        signal = Signal(prn=prn, lane=(11 * index + 7) % acq.LANES, bin=(index + 3) % 8,
                        seed=221 + index)
        stream.config(cfg)
        stream.samples(cfg.tag, synthesize(cfg, signal, 1), sizes=(256,))
        stream.pause(PAUSE_RESET_PULSE, delay)
        stream.align()

        # Then a search that must end as usual
        prn = RACE_PRNS[-1 - index]
        cfg = make_config(prn, 1, 1, 4, 14, 0xC1 + 2 * index, doppler_hz=1700.0 - 400.0 * index,
                          start_chip=(131 * index + 600) % 1023)
        signal = Signal(prn=prn, lane=(17 * index + 60) % acq.LANES, bin=(5 * index) % 8,
                        seed=231 + index)
        stream.config(cfg)
        stream.samples(cfg.tag, synthesize(cfg, signal, 1), sizes=(256,))
    return Case("reset_pulse", stream)


def case_code_doppler():
    cfg = make_config(20, 10, 12, 6, 17, 0xE8, doppler_hz=9000.0, start_chip=480,
                      start_frac=0x2468ACE0)
    signal = Signal(prn=20, lane=57, bin=3, cn0_dbhz=45.0, bit_edge_ms=7.0, seed=201)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(2048,))
    return Case("code_doppler", stream), (cfg, signal)


def case_coherent_limits():
    stream = Stream()
    stream.align()
    searches = []
    for index, phase in enumerate(LIMIT_PHASES):
        cfg = make_config(9, 3, 1, 6, 16, 0xE9 + index, doppler_hz=-1100.0, start_chip=210)
        signal = Signal(prn=9, lane=70 - 30 * index, bin=5, amplitude=1.0, noise=0.35,
                        threshold=0.5, bit_edge_ms=100.0, seed=211, phase=phase)
        stream.config(cfg)
        stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(768,))
        searches.append((cfg, signal))
    return Case("coherent_limits", stream), searches


# PRNs of the 1 ms searches that race the result ahead of them, and how early each header comes
RACE_PRNS = (2, 5, 8, 11, 14, 17, 22, 25, 28, 31)
RACE_LEADS = (2, 3, 4, 5, 6, 7, 8, 9)

# Cycles from the last sample word to a reset pulse, around the cycle in which the last pair
# leaves the wipe-off (130 cycles at full rate)
PULSE_DELAYS = (127, 128, 129, 130, 131, 132, 133)

# Carrier phases that drive the peak cell's I and Q past opposite limits
LIMIT_PHASES = (2.36, 5.5)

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


def case_late_windows():
    first = make_config(2, 1, 70, 4, 18, 0xA8, doppler_hz=1400.0, start_chip=515)
    second = make_config(11, 1, 10, 4, 14, 0xA9, doppler_hz=-2100.0, start_chip=88,
                         start_frac=0x5A5A5A5A)
    stream = Stream()
    stream.align()

    # Enough 1 ms windows at full rate for the late count to saturate
    stream.config(first)
    stream.samples(first.tag, synthesize(first, Signal(prn=2, lane=64, bin=3, seed=241), 70),
                   sizes=(256,))

    # Then a shorter search right behind it, whose count must start again from 0
    stream.config(second)
    stream.samples(second.tag, synthesize(second, Signal(prn=11, lane=17, bin=6, seed=242), 10),
                   sizes=(256,))
    return Case("late_windows", stream)


def case_late_gaps():
    cfg = make_config(6, 1, 24, 4, 16, 0xAB, doppler_hz=2300.0, start_chip=707,
                      start_frac=0x3C3C3C3C)
    words = synthesize(cfg, Signal(prn=6, lane=31, bin=5, seed=251), cfg.search_ms)
    half = len(words) // 2
    stream = Stream()
    stream.align()
    stream.config(cfg)

    # Send the first half in full packets, which the gaps still offer faster than the
    # correlator takes them, so that the dumps fall behind
    stream.samples(cfg.tag, words[:half], sizes=(256,))

    # Send the second half with a header before each sample word, so that with the gaps the
    # input is slower than the correlator and the dumps catch up
    stream.samples(cfg.tag, words[half:], sizes=(1,))
    return Case("late_gaps", stream, FLAG_IN_GAPS)


def case_bit_edges():
    cfg = replace(make_config(21, 10, 3, 8, 13, 0xAC, doppler_hz=-1850.0, start_chip=260,
                              start_frac=0x6B6B6B6B),
                  code_rate=acq.NOMINAL_CODE_RATE)

    # Put the carrier midway between bins 3 and 4, with data edges at 5 and 25 ms
    signal = Signal(prn=21, lane=52, bin=3.5, amplitude=0.5, noise=1.0, bit_edge_ms=5.0,
                    alternate_bits=True, seed=261)
    stream = Stream()
    stream.align()
    stream.config(cfg)
    stream.samples(cfg.tag, synthesize(cfg, signal, cfg.search_ms), sizes=(1024,))
    return Case("bit_edges", stream), (cfg, signal)


def lane_of_peak(power):
    return int(np.argmax(power.max(axis=1)))


def check_code_doppler(made):
    """The peak stays in the signal's lane in every window, and leaves it at the nominal rate."""
    case, (cfg, signal) = made
    words = synthesize(cfg, signal, cfg.search_ms)
    _, peaks, steps = acq.run_search(cfg, words, detail=True)
    lanes = [lane_of_peak(power) for power in steps["powers"]]
    assert lanes == [signal.lane] * cfg.windows, lanes
    assert peaks[0][1] == signal.lane, peaks
    _, _, drifted = acq.run_search(replace(cfg, code_rate=acq.NOMINAL_CODE_RATE), words, detail=True)
    moved = [lane_of_peak(power) for power in drifted["powers"]]
    assert moved[-1] != signal.lane, moved
    return f"peak in lane {signal.lane} in all {cfg.windows} windows, at the nominal rate in lanes {moved}"


def check_bit_edges(made):
    """No sum saturates, set 1 wins in bin 3 or 4, and the old rule gives set 0 in bin 2 or 5."""
    case, (cfg, signal) = made
    words = synthesize(cfg, signal, cfg.search_ms)
    winner, peaks, steps = acq.run_search(cfg, words, detail=True)

    # Check that every sum stays inside its limits
    for name in ("ri", "rq"):
        assert -32768 < steps[name].min() and steps[name].max() < 32767, name
    for w, (ai, aq) in enumerate(steps["coherent"]):
        assert -32768 < min(ai.min(), aq.min()) and max(ai.max(), aq.max()) < 32767, f"window {w}"
    assert max(power.max() for power in steps["powers"]) < 65535, "power"
    assert steps["nc"].max() < 65535, "noncoherent sum"

    # Check that the data bit flips at 5 and 25 ms only, inside windows 0 and 2
    ms_sums = steps["si"][:, signal.lane] + 1j * steps["sq"][:, signal.lane]
    flips = [t for t in range(1, len(ms_sums)) if (ms_sums[t] * np.conj(ms_sums[t - 1])).real < 0]
    assert flips == [5, 25], flips

    # Compare the two rules on the same first peaks
    firsts = [steps["peaks"][s][0] for s in (0, 1)]
    old_winner = 1 if firsts[1][0] > firsts[0][0] else 0
    assert winner == 1 and peaks[0][2] in (3, 4), (winner, firsts)
    assert old_winner == 0 and firsts[0][2] in (2, 5), (old_winner, firsts)
    assert peaks[0][1] == signal.lane, firsts
    return (f"set 0 first peak {firsts[0]}, set 1 first peak {firsts[1]} (power, lane, bin); "
            f"set {winner} wins, set {old_winner} under the old rule")


def check_saturate_max(made):
    """Every noncoherent sum saturates within each set's second window, and set 1 wins the tie."""
    case, (cfg, signal) = made
    words = synthesize(cfg, signal, cfg.search_ms)
    winner, peaks, steps = acq.run_search(cfg, words, detail=True)
    assert (cfg.window_ms, cfg.windows) == (1, 255), (cfg.window_ms, cfg.windows)

    # Find the window in which each set's sums are all at the limit
    sums = [np.zeros_like(steps["powers"][0]), np.zeros_like(steps["powers"][0])]
    saturated = [None, None]
    for w, power in enumerate(steps["powers"]):
        s = w % 2
        sums[s] = np.minimum(sums[s] + power, 65535)
        if saturated[s] is None and (sums[s] == 65535).all():
            saturated[s] = w
    assert None not in saturated and max(saturated) <= 3, saturated
    assert (steps["nc"] == 65535).all(), "noncoherent sum"

    # Compare the rule with the old one, and with set 0's count wrapped to 7 bits
    firsts = [steps["peaks"][s][0][0] for s in (0, 1)]
    old_winner = 1 if firsts[1] > firsts[0] else 0
    wrapped_count = ((cfg.windows + 1) // 2) % 128
    wrapped_winner = 1 if firsts[1] * wrapped_count > firsts[0] * (cfg.windows // 2) else 0
    assert firsts == [65535, 65535], firsts
    assert winner == 1 and peaks[0][0] == 65535, (winner, peaks)
    assert old_winner == 0 and wrapped_winner == 0, (old_winner, wrapped_winner)
    return (f"every noncoherent sum at 65535 from window {saturated[0]} (set 0) and "
            f"{saturated[1]} (set 1); first peaks {firsts[0]} and {firsts[1]}, set {winner} wins, "
            f"set {old_winner} under the old rule, set {wrapped_winner} with a 7-bit count of set 0")


def faulty_limit(total, sign, kind):
    """A coherent sum limited wrongly in one direction: wrapped, or stopped one short."""
    at_limit = total > 32767 if sign > 0 else total < -32768
    if kind == "wrap":
        return np.where(at_limit, ((total + 32768) & 0xFFFF) - 32768, acq.sat16(total))
    return np.where(at_limit, 32766 if sign > 0 else -32767, acq.sat16(total))


def result_with_fault(cfg, ri, rq, component, sign, kind):
    nc = np.zeros((2, ri.shape[1], acq.BINS), dtype=np.int64)
    peaks = [[(0, 0, 0)] * acq.PEAKS, [(0, 0, 0)] * acq.PEAKS]
    for w in range(cfg.windows):
        s = w % 2
        sums = [np.zeros(ri.shape[1:], dtype=np.int64), np.zeros(ri.shape[1:], dtype=np.int64)]
        for t in range(w * cfg.window_ms, (w + 1) * cfg.window_ms):
            for index, rotated in enumerate((ri[t], rq[t])):
                total = sums[index] + rotated
                if index == component:
                    sums[index] = faulty_limit(total, sign, kind)
                else:
                    sums[index] = acq.sat16(total)
        power = np.minimum((sums[0] ** 2 + sums[1] ** 2) >> cfg.nc_shift, 65535)
        nc[s] = power if w < 2 else np.minimum(nc[s] + power, 65535)
        if w >= cfg.windows - 2:
            peaks[s] = acq.peak_list(nc[s])
    winner = acq.winning_set(cfg.windows, peaks[0][0][0], peaks[1][0][0])
    return winner, peaks[winner]


def check_coherent_limits(made):
    """Each wrong limit of I or Q, in either direction, changes some search's result."""
    case, searches = made
    runs = []
    for cfg, signal in searches:
        words = synthesize(cfg, signal, cfg.search_ms)
        winner, peaks, steps = acq.run_search(cfg, words, detail=True)
        assert np.abs(steps["ri"]).max() < 32767 and np.abs(steps["rq"]).max() < 32767
        runs.append((cfg, steps, (winner, peaks)))
    caught = []
    for component, name in ((0, "I"), (1, "Q")):
        for sign in (1, -1):
            for kind in ("wrap", "short"):
                seen = [result_with_fault(cfg, steps["ri"], steps["rq"], component, sign, kind)
                        != result for cfg, steps, result in runs]
                assert any(seen), (name, sign, kind)
                caught.append(f"{name}{'+' if sign > 0 else '-'} {kind}")
    return f"{len(caught)} wrong limits change the result ({', '.join(caught)})"


CASE_CHECKS = {
    case_code_doppler: check_code_doppler,
    case_coherent_limits: check_coherent_limits,
    case_bit_edges: check_bit_edges,
    case_saturate_max: check_saturate_max,
}


CASES = (
    case_workload, case_backpressure, case_reset_before, case_reset_after, case_abort,
    case_config_first, case_stream_stop, case_short_windows, case_saturate, case_headers,
    case_doppler, case_b2b, case_prns, case_interrupts, case_wait_result, case_held_result,
    case_held_abort, case_abort_queue, case_reset_payload, case_reset_pulse, case_code_doppler,
    case_coherent_limits, case_late_windows, case_late_gaps, case_bit_edges, case_saturate_max,
)


def build(function):
    made = function()
    case = made[0] if isinstance(made, tuple) else made
    if function in CASE_CHECKS:
        case.check = CASE_CHECKS[function](made)
    stream = case.stream
    pulses = [index for index, kind, _ in stream.pauses if kind == PAUSE_RESET_PULSE]
    stops = sorted(pulses + ([] if stream.cut == NONE else [stream.cut]))
    model = acq.AcqModel()
    start = 0
    for stop in stops:
        if stop in pulses:
            # A pulse comes a few cycles after the search's last sample, and drops its result
            model.feed(stream.words[start:stop - 1])
            assert model.search is not None and model.remaining == 1, case.name
            dropped = model.feed(stream.words[stop - 1:stop])
            assert dropped and model.packets[-1][0] == "result", case.name
            del model.out[-len(dropped):]
            model.packets.pop()
        else:
            model.feed(stream.words[start:stop])
            # Check that the reset drops a search in the middle of its samples
            assert model.search is not None and model.remaining > 16, case.name
        model.reset()
        start = stop
    model.feed(stream.words[start:])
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
    fields = [
        len(stream.words),
        len(case.expect),
        len(case.packets),
        stream.cut,
        case.flags,
        ms,
        first_sample,
        last_sample,
        len(stream.pauses),
    ]
    for pause in stream.pauses:
        fields.extend(pause)
    return fields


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
        if case.check:
            print(f"case {case.name}: {case.check}", flush=True)

    # Write the scheduler traces
    for scenario in sched.SCENARIOS:
        figures = write_trace(scenario, args.out)
        print(f"trace sched_{scenario.name}: {figures['cycles']} cycles, "
              f"{figures['blocked_dirty']} cycles blocked by a dirty set, "
              f"{figures['aborted']} aborts", flush=True)


# Revision B1 scheduler traces, kept apart from A0's in their own folder

B1_CASES_DIR = CASES_DIR / "b1"

B1_SCENARIOS = (
    sched.Scenario("w1", [sched.SearchPlan(1, 6)], b1=True, seed=1, dump_gap=1000),
    sched.Scenario("w1_long", [sched.SearchPlan(1, 12)], b1=True, seed=3),
    sched.Scenario("abort", [sched.SearchPlan(1, 4, abort_dump=(1, 300)),
                             sched.SearchPlan(1, 3)], b1=True, seed=7),
    sched.Scenario("gaps", [sched.SearchPlan(1, 4)], b1=True, seed=5,
                   drain_gap=0.05, dump_gap=12, ms_jitter=60, next_search=25),
)


def dump_refusals(lines, lanes=sched.LANES):
    """Longest run of refusals of a running dump, and its grants after four or more with a request held."""
    rows = [sched.unpack_line(line) for line in lines]
    last_cell = sched.BINS * lanes - 1
    running = False
    run = longest = wins = 0
    for t, row in enumerate(rows[:-1]):
        granted = rows[t + 1]["dump_valid"]
        if row["search_abort"]:
            running = False
        elif row["dump_start"]:
            running = True
        if running and granted and row["acc_req"] and run >= sched.LOST_LIMIT:
            wins += 1
        run = run + 1 if running and not granted else 0
        longest = max(longest, run)
        if granted and rows[t + 1]["dump_cell"] == last_cell:
            running = False
    return longest, wins


def sweep_and_abort_lines():
    """A sweep that refuses a running dump past the count's limit, an abort while the dump wins,
    and a dump started in the cycle after the abort."""
    scheduler = sched.BankScheduler(b1=True)
    lines = []
    dump_at = 4 + sched.SWEEP_DELAY + sched.SWEEP_ADDRESSES + 4
    restart_at = dump_at + 40
    abort_at = end_at = None
    lane = half = 0
    t = 0
    while end_at is None or t < end_at:
        inputs = sched.idle_inputs()
        after_abort = t - abort_at if abort_at is not None else None
        inputs["search_start"] = int(t in (4, restart_at) or after_abort == 7)
        if t == dump_at or after_abort == 1:
            inputs.update(dump_start=1, dump_set=t & 1, dump_first=1, dump_peak=1)

        # Hold a request from the second search on, as the rotator does
        if t >= restart_at + 4:
            inputs.update(acc_req=1, acc_lane=lane, acc_half=half)

        # Abort in a cycle in which the dump wins, once the sweep is over
        if abort_at is None and lane >= 40 and scheduler.lost == sched.LOST_LIMIT:
            abort_at = t
            inputs["search_abort"] = 1
        outputs = scheduler.step(inputs)
        lines.append(sched.pack_line(inputs, outputs))
        if outputs["acc_take"]:
            half ^= 1
            lane = (lane + (half == 0)) % sched.LANES
        if end_at is None and abort_at is not None and t > abort_at + 1 and scheduler.dump is None:
            end_at = t + 24
        t += 1
    return lines


def write_b1_traces(directory):
    directory.mkdir(parents=True, exist_ok=True)
    for scenario in B1_SCENARIOS:
        lines, _ = sched.simulate(scenario)
        a0_lines, _ = sched.simulate(replace(scenario, b1=False))
        name = f"sched_{scenario.name}"
        write_hex(directory / f"{name}.trace.hex", lines, 32)
        write_hex(directory / f"{name}.meta.hex", [len(lines), 1], 8)
        longest, wins = dump_refusals(lines)
        longest_a0, wins_a0 = dump_refusals(a0_lines)
        print(f"trace b1/{name}: {len(lines)} cycles, longest refusal run {longest} (A0 {longest_a0}), "
              f"{wins} grants to the dump over a held request after four refusals (A0 {wins_a0})", flush=True)

    lines = sweep_and_abort_lines()
    name = "sched_sweep_abort"
    write_hex(directory / f"{name}.trace.hex", lines, 32)
    write_hex(directory / f"{name}.meta.hex", [len(lines), 1], 8)
    longest, wins = dump_refusals(lines)
    print(f"trace b1/{name}: {len(lines)} cycles, longest refusal run {longest}, "
          f"{wins} grants to the dump over a held request after four refusals", flush=True)


def main_b1():
    parser = argparse.ArgumentParser(description="B1 scheduler traces")
    parser.add_argument("--b1", action="store_true", required=True)
    parser.add_argument("--out", type=Path, default=B1_CASES_DIR)
    args = parser.parse_args()
    write_b1_traces(args.out)


if __name__ == "__main__":
    if "--b1" in sys.argv[1:]:
        main_b1()
    else:
        main()
