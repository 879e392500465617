"""Acquisition engine reference model"""

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

SYNC = 0xCB5A
ALIGN = (0xCB5A0003, 0x9E3779B9, 0x7F4A7C15, 0xF39CC060)
TYPE_ALIGN = 0
TYPE_CONFIG = 1
TYPE_SAMPLES = 2
TYPE_RESULT = 8
TYPE_ABORTED = 9

LANES = 104
BINS = 8
MS_SAMPLES = 2048
PEAKS = 4
NOMINAL_CODE_RATE = 0x7FE00000

# G2 phase-select taps of PRN 1 to 32 (IS-GPS-200, table 3-Ia)
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

PHASOR_COS = np.rint(127 * np.cos(2 * np.pi * np.arange(64) / 64)).astype(np.int64)
PHASOR_SIN = np.rint(127 * np.sin(2 * np.pi * np.arange(64) / 64)).astype(np.int64)
BIN_STEP = np.array([(2 * b - 7) * 1638 for b in range(BINS)], dtype=np.int64)


@lru_cache(maxsize=None)
def ca_code(prn):
    """Chips 0 to 1022 of the C/A code of PRN 1 to 32, as bits."""
    tap_a, tap_b = G2_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.zeros(1023, dtype=np.uint8)
    for chip in range(1023):
        chips[chip] = g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    chips.setflags(write=False)
    return chips


def sat16(values):
    return np.clip(values, -32768, 32767)


@dataclass(frozen=True)
class Config:
    prn_index: int
    window_ms: int
    windows: int
    coh_shift: int
    carrier_step: int
    code_rate: int
    start_chip: int
    start_frac: int
    nc_shift: int
    tag: int

    @classmethod
    def from_words(cls, payload):
        word0 = payload[0]
        start_chip = payload[3] & 0x3FF
        return cls(
            prn_index=word0 & 0x1F,
            window_ms=((word0 >> 8) & 0xFF) or 1,
            windows=((word0 >> 16) & 0xFF) or 1,
            coh_shift=(word0 >> 24) & 0xF,
            carrier_step=payload[1] & 0xFFFFFFFF,
            code_rate=payload[2] & 0xFFFFFFFF,
            start_chip=0 if start_chip == 1023 else start_chip,
            start_frac=payload[4] & 0xFFFFFFFF,
            nc_shift=payload[5] & 0x1F,
            tag=(payload[5] >> 8) & 0xFF,
        )

    @property
    def search_ms(self):
        return self.window_ms * self.windows

    @property
    def search_samples(self):
        return MS_SAMPLES * self.search_ms


def config_words(cfg):
    """Payload words of a configuration packet, header excluded."""
    return [
        (cfg.prn_index & 0x1F) | (cfg.window_ms & 0xFF) << 8
        | (cfg.windows & 0xFF) << 16 | (cfg.coh_shift & 0xF) << 24,
        cfg.carrier_step & 0xFFFFFFFF,
        cfg.code_rate & 0xFFFFFFFF,
        cfg.start_chip & 0x3FF,
        cfg.start_frac & 0xFFFFFFFF,
        (cfg.nc_shift & 0x1F) | (cfg.tag & 0xFF) << 8,
    ]


def header(packet_type, length):
    return SYNC << 16 | packet_type << 12 | length


def is_valid_header(word):
    if word >> 16 != SYNC:
        return False
    packet_type = (word >> 12) & 0xF
    length = word & 0xFFF
    if packet_type == TYPE_ALIGN:
        return length == 3
    if packet_type == TYPE_CONFIG:
        return length == 6
    if packet_type == TYPE_SAMPLES:
        return 1 <= length <= 4095
    return False


def unpack_samples(words):
    """I and Q of the eight samples of each word, earliest first."""
    words = np.asarray(words, dtype=np.uint32).astype(np.int64)
    nibbles = (words[:, None] >> (4 * np.arange(8))) & 0xF
    nibbles = nibbles.reshape(-1)
    i = (1 + 2 * ((nibbles >> 2) & 1)) * (1 - 2 * ((nibbles >> 3) & 1))
    q = (1 + 2 * (nibbles & 1)) * (1 - 2 * ((nibbles >> 1) & 1))
    return i, q


def pack_samples(i, q):
    """Inverse of unpack_samples, for a multiple of eight samples."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    nibbles = ((i < 0).astype(np.int64) << 3 | (np.abs(i) == 3).astype(np.int64) << 2
               | (q < 0).astype(np.int64) << 1 | (np.abs(q) == 3).astype(np.int64))
    nibbles = nibbles.reshape(-1, 8)
    words = np.zeros(nibbles.shape[0], dtype=np.int64)
    for j in range(8):
        words |= nibbles[:, j] << (4 * j)
    return [int(w) for w in words]


def wipe_off(cfg, i, q):
    n = np.arange(len(i), dtype=np.uint64)
    theta = (n * np.uint64(cfg.carrier_step)) & np.uint64(0xFFFFFFFF)
    index = (theta >> np.uint64(29)).astype(np.int64)
    cos = CARRIER_COS[index]
    sin = CARRIER_SIN[index]
    return i * cos + q * sin, q * cos - i * sin


def code_values(cfg, count):
    """Code value (+1 or -1) at generator index 0 to count - 1."""
    modulus = np.uint64(1023 << 32)
    m = np.arange(count, dtype=np.uint64)
    start = np.uint64((cfg.start_chip << 32) + cfg.start_frac) % modulus
    phase = (start + (m * np.uint64(cfg.code_rate)) % modulus) % modulus
    chips = ca_code(cfg.prn_index + 1)[(phase >> np.uint64(32)).astype(np.int64)]
    return 1 - 2 * chips.astype(np.int64)


def correlate(cfg, wi, wq, lanes=LANES):
    """SI and SQ of every millisecond and lane, shape (ms, lanes)."""
    ms_count = len(wi) // MS_SAMPLES
    code = code_values(cfg, ms_count * MS_SAMPLES + lanes - 1).astype(np.float64)
    wiped = np.stack([wi, wq]).astype(np.float64)
    si = np.zeros((ms_count, lanes), dtype=np.int64)
    sq = np.zeros((ms_count, lanes), dtype=np.int64)
    for t in range(ms_count):
        first = t * MS_SAMPLES
        segment = code[first:first + MS_SAMPLES + lanes - 1]
        # Row r is delayed by lanes - 1 - r samples, so reverse for lane order
        replica = np.lib.stride_tricks.sliding_window_view(segment, MS_SAMPLES)[::-1]
        sums = replica @ wiped[:, first:first + MS_SAMPLES].T
        si[t] = np.rint(sums[:, 0]).astype(np.int64)
        sq[t] = np.rint(sums[:, 1]).astype(np.int64)
    return si, sq


def rotate(cfg, si, sq):
    """RI and RQ of every millisecond, lane and bin, shape (ms, lanes, bins)."""
    t = np.arange(si.shape[0], dtype=np.int64)[:, None]
    phase = (t * BIN_STEP[None, :]) & 0xFFFF
    index = phase >> 10
    cos = PHASOR_COS[index][:, None, :]
    sin = PHASOR_SIN[index][:, None, :]
    si = si[:, :, None]
    sq = sq[:, :, None]
    ri = sat16((si * cos + sq * sin) >> cfg.coh_shift)
    rq = sat16((sq * cos - si * sin) >> cfg.coh_shift)
    return ri, rq


def peak_list(nc):
    """Four strongest cells in visiting order, each (power, lane, bin)."""
    flat = nc.reshape(-1)
    cells = np.arange(flat.size)
    order = np.lexsort((cells, -flat))
    peaks = []
    for cell in order[:PEAKS]:
        if flat[cell] > 0:
            peaks.append((int(flat[cell]), int(cell) // BINS, int(cell) % BINS))
    while len(peaks) < PEAKS:
        peaks.append((0, 0, 0))
    return peaks


def winning_set(windows, peak0, peak1):
    """Set 1 wins when its first peak, weighed by set 0's window count, is strictly larger.

    Set 0 holds ceil(N / 2) windows and set 1 floor(N / 2), so each first peak is
    multiplied by the other set's count, which compares the sets per window.
    """
    return 1 if peak1 * ((windows + 1) // 2) > peak0 * (windows // 2) else 0


def combine(cfg, ri, rq):
    """Coherent windows, noncoherent sums, peaks and the winning set."""
    lanes = ri.shape[1]
    nc = np.zeros((2, lanes, BINS), dtype=np.int64)
    peaks = [[(0, 0, 0)] * PEAKS, [(0, 0, 0)] * PEAKS]
    coherent = []
    powers = []
    for w in range(cfg.windows):
        s = w % 2

        # Accumulate the window one millisecond at a time
        ai = np.zeros((lanes, BINS), dtype=np.int64)
        aq = np.zeros((lanes, BINS), dtype=np.int64)
        for t in range(w * cfg.window_ms, (w + 1) * cfg.window_ms):
            ai = sat16(ai + ri[t])
            aq = sat16(aq + rq[t])

        # Square into the set's noncoherent sums
        power = np.minimum((ai * ai + aq * aq) >> cfg.nc_shift, 65535)
        if w < 2:
            nc[s] = power
        else:
            nc[s] = np.minimum(nc[s] + power, 65535)
        if w >= cfg.windows - 2:
            peaks[s] = peak_list(nc[s])
        coherent.append((ai, aq))
        powers.append(power)

    winner = winning_set(cfg.windows, peaks[0][0][0], peaks[1][0][0])
    return winner, peaks[winner], {
        "coherent": coherent, "powers": powers, "nc": nc, "peaks": peaks,
    }


def run_search(cfg, sample_words, lanes=LANES, detail=False):
    """Winning set and its peaks for the samples of a complete search."""
    i, q = unpack_samples(sample_words)
    assert len(i) == cfg.search_samples
    wi, wq = wipe_off(cfg, i, q)
    si, sq = correlate(cfg, wi, wq, lanes)
    ri, rq = rotate(cfg, si, sq)
    winner, peaks, steps = combine(cfg, ri, rq)
    if not detail:
        return winner, peaks
    steps.update({"si": si, "sq": sq, "ri": ri, "rq": rq})
    return winner, peaks, steps


def result_packet(cfg, winner, peaks, discards, late=0):
    words = [SYNC << 16 | TYPE_RESULT << 12 | 6 << 8 | cfg.tag]
    for power, lane, bin_index in peaks:
        words.append(power << 16 | lane << 8 | bin_index)
    words.append(winner << 30 | late << 24 | cfg.windows << 16 | min(discards, 65535))
    words.append(cfg.search_ms << 16)
    return words


def aborted_packet(cfg, samples_taken, discards):
    ms = samples_taken // MS_SAMPLES
    windows = ms // cfg.window_ms
    return [
        SYNC << 16 | TYPE_ABORTED << 12 | 2 << 8 | cfg.tag,
        1 << 31 | windows << 16 | min(discards, 65535),
        ms << 16,
    ]


# Revision M1's count of late dumps

LATE_LIMIT = 63


class LateCount:
    """Late windows of a search, fed one scheduler-port row (inputs and outputs) a cycle.

    A window is late when its landed pulse shows while a dump runs and its
    dump_done is not showing in the same cycle, or while an earlier window still
    waits for its dump. search_start clears the count, and search_abort only the
    dump state, as in the RTL.
    """

    def __init__(self):
        self.count = 0
        self.running = False
        self.waiting = 0

    def step(self, row):
        if row["search_start"] or row["search_abort"]:
            self.running = False
            self.waiting = 0
            if row["search_start"]:
                self.count = 0
            return
        if row["dump_start"]:
            self.running = True
            self.waiting = max(self.waiting - 1, 0)
        if row["landed"]:
            if self.is_late(row):
                self.count = min(self.count + 1, LATE_LIMIT)
            self.waiting += 1
        if row["dump_done"]:
            self.running = False

    def is_late(self, row):
        return self.waiting > 0 or (self.running and not row["dump_done"])


def late_counts(rows):
    """The count at the end of each search in a scheduler trace."""
    late = LateCount()
    counts = []
    for row in rows:
        if row["search_start"] and counts:
            counts[-1] = late.count
        if row["search_start"]:
            counts.append(0)
        late.step(row)
    if counts:
        counts[-1] = late.count
    return counts


def full_rate_rows(window_ms, windows, lanes=LANES):
    """Scheduler-port rows of one search whose samples arrive at full rate.

    The scheduler model runs with B1's rule on, as in the speed grade. The
    rotator offers a millisecond's requests back to back, 1,024 cycles after
    the previous millisecond's, and the dump unit starts each dump in the cycle
    after its landed pulse or after the previous dump_done.
    """

    # Import here, so that the model without M1 loads as before
    import sched_model as sched

    scenario = sched.Scenario("m1", [], lanes=lanes, b1=True)
    plan = sched.SearchPlan(window_ms, windows)
    scheduler = sched.BankScheduler(lanes, b1=True)
    drain = dump = None
    t = 0
    while dump is None or not dump.last_done:
        inputs = sched.idle_inputs()
        if t == 4:
            inputs["search_start"] = 1
            drain = sched.DrainSource(scenario, plan, t, None)
            dump = sched.DumpSource(scenario, plan, None)
        elif drain is not None:
            inputs.update(drain.request(t) or {})
            inputs.update(dump.inputs(t))
        outputs = scheduler.step(inputs)
        yield {**inputs, **outputs}

        if drain is not None:
            if outputs["acc_take"]:
                drain.taken(t)
            dump.observe(t, outputs)
        t += 1


@lru_cache(maxsize=None)
def late_windows(window_ms, windows, lanes=LANES):
    """Status 0 bits 29:24 of revision M1's result packet, at full rate.

    The count comes from the scheduler model's landed, dump_start and dump_done
    pulses for the same window length and count, with the samples offered at
    full rate and B1's rule on. The result link does not enter, because the
    count is final before the packet is formed and the next search starts only
    after the packet has been taken. Gaps on the west link are left out. They
    lengthen the milliseconds, so with 1 ms windows the block can report fewer
    late windows than this. How long the correlator waits is the drain source's
    own estimate, but the waits start long after the count has saturated.
    """

    # Windows of 2 ms or more leave a dump at least 1,632 free slots before the next
    # landed pulse, against the 832 it needs, so skip the simulation
    if window_ms >= 2:
        return 0

    late = LateCount()
    for row in full_rate_rows(window_ms, windows, lanes):
        late.step(row)
        if late.count == LATE_LIMIT:
            break
    return late.count


@dataclass
class Search:
    cfg: Config
    discards: int
    words: list = field(default_factory=list)
    samples: int = 0


class AcqModel:
    """Parses the west-link stream and gives the north-link words."""

    def __init__(self, lanes=LANES, m1=False):
        self.lanes = lanes
        self.m1 = m1
        self.out = []
        self.packets = []
        self.reset()

    def reset(self):
        self.aligned = False
        self.recent = []
        self.packet_type = None
        self.remaining = 0
        self.payload = []
        self.discards = 0
        self.search = None

    def _discard(self, count=1):
        self.discards = min(self.discards + count, 65535)

    def _emit(self, words, kind):
        self.out.extend(words)
        self.packets.append((kind, words))

    def _config(self, payload):
        cfg = Config.from_words(payload)
        self.search = Search(cfg, self.discards)
        self.discards = 0

    def _samples(self, words):
        search = self.search
        if search is None:
            self._discard(len(words))
            return
        wanted = (search.cfg.search_samples - search.samples) // 8
        taken = words[:wanted]
        search.words.extend(taken)
        search.samples += 8 * len(taken)
        if len(words) > wanted:
            self._discard(len(words) - wanted)
        if search.samples == search.cfg.search_samples:
            winner, peaks = run_search(search.cfg, search.words, self.lanes)
            late = late_windows(search.cfg.window_ms, search.cfg.windows, self.lanes) if self.m1 else 0
            self._emit(result_packet(search.cfg, winner, peaks, search.discards, late), "result")
            self.search = None

    def feed(self, words):
        """Takes words in order and returns the result words they complete."""
        start = len(self.out)
        words = [int(w) & 0xFFFFFFFF for w in words]
        index = 0
        while index < len(words):
            word = words[index]

            # Discard everything until the alignment sequence
            if not self.aligned:
                self.recent = (self.recent + [word])[-4:]
                if tuple(self.recent) == ALIGN:
                    self.aligned = True
                index += 1
                continue

            # Take payload, a whole run of sample words at once
            if self.remaining:
                if self.packet_type == TYPE_SAMPLES:
                    count = min(self.remaining, len(words) - index)
                    self.remaining -= count
                    self._samples(words[index:index + count])
                    index += count
                    continue
                self.payload.append(word)
                self.remaining -= 1
                if self.remaining == 0 and self.packet_type == TYPE_CONFIG:
                    self._config(self.payload)
                index += 1
                continue

            # Parse a header
            index += 1
            if not is_valid_header(word):
                self._discard()
                continue
            self.packet_type = (word >> 12) & 0xF
            self.remaining = word & 0xFFF
            self.payload = []
            if self.packet_type == TYPE_CONFIG and self.search is not None:
                search = self.search
                self._emit(aborted_packet(search.cfg, search.samples, search.discards), "aborted")
                self.search = None
        return self.out[start:]


def run(words, cut=None, lanes=LANES, m1=False):
    """Result words of a stream, with an optional reset before word cut.

    A reset drops the search that is taking samples. The caller must place the
    cut where no result packet is waiting, as the cases do. With m1 set, result
    packets carry revision M1's count of late windows.
    """
    model = AcqModel(lanes, m1)
    if cut is None:
        return model.feed(words)
    model.feed(words[:cut])
    model.reset()
    model.feed(words[cut:])
    return model.out
