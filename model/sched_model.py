"""Bank scheduler reference model"""

import copy
import random
from dataclasses import dataclass

LANES = 104
BINS = 8
BANKS = 4
MS_CYCLES = 1024
SWEEP_DELAY = 8
SWEEP_ADDRESSES = 512
NC_DELAY = 3
LANDED_DELAY = 4
DONE_DELAY = 8
LOST_LIMIT = 4

INPUT_FIELDS = (
    # name, low bit, width
    ("acc_req", 0, 1),
    ("acc_set", 1, 1),
    ("acc_lane", 2, 7),
    ("acc_half", 9, 1),
    ("acc_win_first", 10, 1),
    ("acc_win_last", 11, 1),
    ("acc_search_last", 12, 1),
    ("dump_start", 13, 1),
    ("dump_set", 14, 1),
    ("dump_first", 15, 1),
    ("dump_peak", 16, 1),
    ("search_start", 17, 1),
    ("search_abort", 18, 1),
)

OUTPUT_FIELDS = (
    ("acc_take", 32, 1),
    ("coh_valid", 33, 4),
    ("coh_acc", 37, 4),
    ("coh_addr0", 41, 9),
    ("coh_addr1", 50, 9),
    ("coh_addr2", 59, 9),
    ("coh_addr3", 68, 9),
    ("dump_valid", 77, 1),
    ("dump_cell", 78, 10),
    ("dump_set_out", 88, 1),
    ("dump_peak_out", 89, 1),
    ("nc_valid", 90, 2),
    ("nc_addr0", 92, 9),
    ("nc_addr1", 101, 9),
    ("nc_set", 110, 1),
    ("nc_first", 111, 1),
    ("landed", 112, 1),
    ("landed_set", 113, 1),
    ("landed_search_last", 114, 1),
    ("dump_done", 115, 1),
)


def idle_inputs():
    return {name: 0 for name, _, _ in INPUT_FIELDS}


def idle_outputs():
    return {name: 0 for name, _, _ in OUTPUT_FIELDS}


def pack_line(inputs, outputs):
    line = 0
    for fields, values in ((INPUT_FIELDS, inputs), (OUTPUT_FIELDS, outputs)):
        for name, low, width in fields:
            value = values[name]
            assert 0 <= value < 1 << width, (name, value)
            line |= value << low
    return line


def unpack_line(line):
    values = {}
    for name, low, width in INPUT_FIELDS + OUTPUT_FIELDS:
        values[name] = (line >> low) & ((1 << width) - 1)
    return values


class BankScheduler:
    """Cycle model of the scheduler, one call of step() a clock cycle.

    step() takes the registered inputs of cycle t and returns the outputs seen
    in cycle t: acc_take decided from those inputs, and the registers loaded at
    the edges before. With b1 set, the anti-starvation rule of revision B1 is
    on.
    """

    def __init__(self, lanes=LANES, b1=False):
        self.lanes = lanes
        self.cells = BINS * lanes
        self.b1 = b1
        self.cycle = 0
        self.registered = idle_outputs()
        self.events = {}
        self.sweep_at = None
        self.sweep_address = None
        self.dump = None
        self.dirty = [0, 0]
        self.lost = 0

    def _schedule(self, line, kind, values):
        self.events.setdefault(line, []).append((kind, values))

    def step(self, inputs):
        t = self.cycle
        outputs = dict(self.registered)
        outputs["acc_take"] = 0
        grant = None

        # Apply the pulses seen in this cycle
        seen = self.events.pop(t, [])
        for kind, values in seen:
            outputs.update(values)

        abort = inputs["search_abort"]
        if abort:
            # End sweep and dump, and drop the pulses still in the pipeline
            self.sweep_at = None
            self.sweep_address = None
            self.dump = None
            self.lost = 0
            for line in list(self.events):
                kept = [e for e in self.events[line] if e[0] == "nc"]
                if kept:
                    self.events[line] = kept
                else:
                    del self.events[line]
        else:
            if inputs["search_start"]:
                self.sweep_at = t + SWEEP_DELAY
                self.sweep_address = None
            if inputs["dump_start"]:
                assert self.dump is None, f"dump_start in cycle {t} while a dump runs"
                self.dump = {
                    "cell": 0,
                    "set": inputs["dump_set"],
                    "first": inputs["dump_first"],
                    "peak": inputs["dump_peak"],
                }
            if self.sweep_at is not None and t >= self.sweep_at:
                self.sweep_address = t - self.sweep_at

            # Decide the cycle's slot
            sweep_busy = self.sweep_at is not None
            dirty_block = inputs["acc_win_first"] and self.dirty[inputs["acc_set"]]
            starved = self.b1 and self.dump is not None and self.lost >= LOST_LIMIT
            take = inputs["acc_req"] and not sweep_busy and not dirty_block and not starved
            outputs["acc_take"] = int(bool(take))
            if self.sweep_address is not None:
                grant = ("sweep", self.sweep_address)
            elif take:
                grant = ("acc", inputs)
            elif self.dump is not None:
                grant = ("dump", dict(self.dump))

        # Load the registers at the edge
        registered = self.registered
        for name in ("coh_valid", "coh_acc", "coh_addr0", "coh_addr1", "coh_addr2",
                     "coh_addr3", "dump_valid", "dump_cell", "dump_set_out", "dump_peak_out"):
            registered[name] = 0
        if grant and grant[0] == "sweep":
            address = grant[1]
            registered["coh_valid"] = 0xF
            for bank in range(BANKS):
                registered[f"coh_addr{bank}"] = address
            if address == SWEEP_ADDRESSES - 1:
                self.sweep_at = None
                self.sweep_address = None
        elif grant and grant[0] == "acc":
            request = grant[1]
            address = request["acc_set"] << 8 | request["acc_lane"] << 1 | request["acc_half"]
            registered["coh_valid"] = 0xF
            registered["coh_acc"] = 0xF
            for bank in range(BANKS):
                registered[f"coh_addr{bank}"] = address
            if (request["acc_win_last"] and request["acc_half"]
                    and request["acc_lane"] == self.lanes - 1):
                self._schedule(t + 1 + LANDED_DELAY, "landed", {
                    "landed": 1,
                    "landed_set": request["acc_set"],
                    "landed_search_last": request["acc_search_last"],
                })
        elif grant and grant[0] == "dump":
            dump = grant[1]
            cell = dump["cell"]
            bank = cell & 3
            registered["coh_valid"] = 1 << bank
            registered[f"coh_addr{bank}"] = dump["set"] << 8 | (cell >> 3) << 1 | (cell >> 2) & 1
            registered["dump_valid"] = 1
            registered["dump_cell"] = cell
            registered["dump_set_out"] = dump["set"]
            registered["dump_peak_out"] = dump["peak"]
            half = cell & 1
            self._schedule(t + 1 + NC_DELAY, "nc", {
                "nc_valid": 1 << half,
                f"nc_addr{half}": cell >> 1,
                "nc_set": dump["set"],
                "nc_first": dump["first"],
            })
            if cell == self.cells - 1:
                self._schedule(t + 1 + DONE_DELAY, "done", {
                    "dump_done": 1,
                    "done_set": dump["set"],
                })
                self.dump = None
            else:
                self.dump["cell"] = cell + 1

        # Count refusals of a running dump for revision B1
        if self.dump is not None and not (grant and grant[0] == "dump"):
            self.lost = min(self.lost + 1, 7)
        else:
            self.lost = 0

        # Mark and release the sets from this cycle's pulses
        if abort:
            self.dirty = [0, 0]
        else:
            if outputs["landed"]:
                self.dirty[outputs["landed_set"]] = 1
            if outputs["dump_done"]:
                self.dirty[outputs.pop("done_set")] = 0
        outputs.pop("done_set", None)

        self.cycle += 1
        return outputs


@dataclass
class SearchPlan:
    window_ms: int
    windows: int
    abort_dump: tuple = None
    abort_landing: int = None
    abort_armed: bool = False


@dataclass
class Scenario:
    name: str
    searches: list
    lanes: int = LANES
    b1: bool = False
    seed: int = 1
    drain_gap: float = 0.0
    dump_gap: int = 0
    ms_jitter: int = 0
    first_drain: int = 1100
    next_search: int = 40
    tail: int = 24


class DrainSource:
    """Accumulate requests of a correlator and rotator, held until taken."""

    def __init__(self, scenario, plan, begin, rng):
        self.scenario = scenario
        self.plan = plan
        self.rng = rng
        self.requests = 2 * scenario.lanes
        self.ms = 0
        self.index = 0
        self.ready_at = begin + scenario.first_drain
        self.ms_end = self.ready_at
        self.finished = False

    def request(self, t):
        if self.finished or t < self.ready_at:
            return None
        plan = self.plan
        w = self.ms // plan.window_ms
        lane, half = divmod(self.index, 2)
        return {
            "acc_req": 1,
            "acc_set": w % 2,
            "acc_lane": lane,
            "acc_half": half,
            "acc_win_first": int(self.ms % plan.window_ms == 0),
            "acc_win_last": int(self.ms % plan.window_ms == plan.window_ms - 1),
            "acc_search_last": int(self.ms == plan.window_ms * plan.windows - 1),
        }

    def taken(self, t):
        self.index += 1
        gap = 0
        if self.scenario.drain_gap and self.rng.random() < self.scenario.drain_gap:
            gap = self.rng.randint(1, 6)
        if self.index < self.requests:
            self.ready_at = t + 1 + gap
            return

        # Start the next millisecond's drain once the chain is free
        self.index = 0
        self.ms += 1
        if self.ms == self.plan.window_ms * self.plan.windows:
            self.finished = True
            return
        jitter = self.rng.randint(0, self.scenario.ms_jitter) if self.scenario.ms_jitter else 0
        self.ms_end = max(self.ms_end + MS_CYCLES + jitter, t + 1)
        self.ready_at = self.ms_end


class DumpSource:
    """Dump unit: one dump after each landed pulse, in window order."""

    def __init__(self, scenario, plan, rng):
        self.scenario = scenario
        self.plan = plan
        self.rng = rng
        self.landed = 0
        self.dumped = 0
        self.busy = False
        self.start_at = None
        self.done = 0
        self.last_done = False

    def observe(self, t, outputs):
        if outputs["landed"]:
            self.landed += 1
        if outputs["dump_done"]:
            self.busy = False
            self.done += 1
            if self.done == self.plan.windows:
                self.last_done = True
        if not self.busy and self.start_at is None and self.dumped < self.landed:
            gap = self.rng.randint(0, self.scenario.dump_gap) if self.scenario.dump_gap else 0
            self.start_at = t + 1 + gap

    def inputs(self, t):
        if self.start_at is None or t < self.start_at:
            return {}
        w = self.dumped
        self.dumped += 1
        self.busy = True
        self.start_at = None
        return {
            "dump_start": 1,
            "dump_set": w % 2,
            "dump_first": int(w < 2),
            "dump_peak": int(w >= self.plan.windows - 2),
        }


def plan_abort(plan, inputs, outputs, dump, lanes, t):
    """Cycle of the planned abort, once its condition has been seen."""

    # Abort during a dump, in a cycle that also holds a request
    if plan.abort_dump is not None:
        window, cell = plan.abort_dump
        if (outputs["dump_valid"] and outputs["dump_cell"] >= cell
                and dump.dumped - 1 == window):
            plan.abort_dump = None
            plan.abort_armed = True
    if plan.abort_armed and inputs["acc_req"]:
        plan.abort_armed = False
        return t + 1

    # Abort while the landed pulse of a window is in flight
    if (plan.abort_landing is not None and outputs["acc_take"] and inputs["acc_win_last"]
            and inputs["acc_half"] and inputs["acc_lane"] == lanes - 1
            and dump.landed == plan.abort_landing):
        plan.abort_landing = None
        return t + 2
    return None


def simulate(scenario):
    """Runs a scenario and returns its trace lines and some figures."""
    if isinstance(scenario, Script):
        return run_script(scenario)
    rng = random.Random(scenario.seed)
    sched = BankScheduler(scenario.lanes, scenario.b1)
    lines = []
    figures = {"blocked_dirty": 0, "dump_refused": 0, "aborted": 0}
    pending = copy.deepcopy(scenario.searches)
    plan = drain = dump = None
    start_at = 4
    abort_at = None
    finish_at = None
    t = 0

    while finish_at is None or t <= finish_at:
        assert t < 200000, "scenario does not end"
        inputs = idle_inputs()

        # Start the next search
        if plan is None and pending and t >= start_at:
            plan = pending.pop(0)
            inputs["search_start"] = 1
            drain = DrainSource(scenario, plan, t, rng)
            dump = DumpSource(scenario, plan, rng)

        # Offer the held request, and start a dump after landed
        elif drain is not None:
            request = drain.request(t)
            if request:
                inputs.update(request)
            if t != abort_at:
                inputs.update(dump.inputs(t))

        # Abort when the planned dump has reached its cell
        if t == abort_at:
            inputs["search_abort"] = 1

        if inputs["acc_req"] and inputs["acc_win_first"] and sched.dirty[inputs["acc_set"]]:
            figures["blocked_dirty"] += 1
        if inputs["acc_req"] and sched.dump is not None:
            figures["dump_refused"] += 1
        outputs = sched.step(inputs)
        lines.append(pack_line(inputs, outputs))

        # Let the sources see the cycle
        if inputs["search_abort"]:
            figures["aborted"] += 1
            plan = drain = dump = None
            abort_at = None
            start_at = t + 7
        elif drain is not None:
            if outputs["acc_take"]:
                drain.taken(t)
            dump.observe(t, outputs)
            abort_at = abort_at or plan_abort(plan, inputs, outputs, dump, scenario.lanes, t)
            if dump.last_done:
                plan = drain = dump = None
                start_at = t + scenario.next_search
                if not pending:
                    finish_at = t + scenario.tail
        t += 1

    figures["cycles"] = len(lines)
    return lines, figures


def drain_requests(acc_set, first, last, search_last=0, lanes=LANES, start=0):
    """The requests of one millisecond's drain, from request index start."""
    requests = []
    for index in range(start, 2 * lanes):
        lane, half = divmod(index, 2)
        requests.append({
            "acc_req": 1,
            "acc_set": acc_set,
            "acc_lane": lane,
            "acc_half": half,
            "acc_win_first": first,
            "acc_win_last": last,
            "acc_search_last": search_last,
        })
    return requests


class Requests:
    """Requests offered in order from a cycle each, each held until taken."""

    def __init__(self, batches):
        self.queue = [(ready, request) for ready, batch in batches for request in batch]

    def inputs(self, t):
        if self.queue and t >= self.queue[0][0]:
            return dict(self.queue[0][1])
        return {}

    def observe(self, t, inputs, outputs):
        if outputs["acc_take"]:
            self.queue.pop(0)

    def idle(self):
        return not self.queue


class Pulses:
    """Inputs given for single cycles."""

    def __init__(self, pulses):
        self.pulses = pulses

    def inputs(self, t):
        return dict(self.pulses.get(t, {}))

    def observe(self, t, inputs, outputs):
        pass

    def idle(self):
        return True


class DumpUnit:
    """Starts a dump in the cycle after landed or dump_done, one at a time."""

    def __init__(self, limit=None):
        self.limit = limit
        self.waiting = []
        self.started = 0
        self.set_dumps = [0, 0]
        self.busy = False
        self.start_at = None

    def inputs(self, t):
        if self.start_at != t:
            return {}
        dump_set, search_last = self.waiting.pop(0)
        first = int(self.set_dumps[dump_set] == 0)
        self.set_dumps[dump_set] += 1
        self.started += 1
        self.busy = True
        self.start_at = None
        return {"dump_start": 1, "dump_set": dump_set, "dump_first": first,
                "dump_peak": search_last}

    def observe(self, t, inputs, outputs):
        if inputs["search_abort"] or inputs["search_start"]:
            self.waiting = []
            self.set_dumps = [0, 0]
            self.busy = False
            self.start_at = None
            return
        if outputs["landed"]:
            self.waiting.append((outputs["landed_set"], outputs["landed_search_last"]))
        if outputs["dump_done"]:
            self.busy = False
        if (not self.busy and self.waiting and self.start_at is None
                and (self.limit is None or self.started < self.limit)):
            self.start_at = t + 1

    def idle(self):
        return not self.busy and (not self.waiting or self.started == self.limit)


@dataclass
class Script:
    """A scenario whose inputs are scripted at the scheduler's ports."""
    name: str
    sources: object
    lanes: int = LANES
    b1: bool = False
    tail: int = 24


def run_script(script):
    """Runs a scripted scenario until every source and the scheduler are idle."""
    sched = BankScheduler(script.lanes, script.b1)
    sources = script.sources()
    lines = []
    figures = {"blocked_dirty": 0, "dump_refused": 0, "aborted": 0}
    quiet = 0
    t = 0
    while quiet < script.tail:
        assert t < 200000, "script does not end"
        inputs = idle_inputs()
        for source in sources:
            inputs.update(source.inputs(t))
        if inputs["acc_req"] and inputs["acc_win_first"] and sched.dirty[inputs["acc_set"]]:
            figures["blocked_dirty"] += 1
        if inputs["acc_req"] and sched.dump is not None:
            figures["dump_refused"] += 1
        figures["aborted"] += inputs["search_abort"]
        outputs = sched.step(inputs)
        lines.append(pack_line(inputs, outputs))
        for source in sources:
            source.observe(t, inputs, outputs)

        # Count the quiet cycles once everything has drained
        busy = (sched.sweep_at is not None or sched.dump is not None or sched.events
                or not all(source.idle() for source in sources))
        quiet = 0 if busy else quiet + 1
        t += 1

    figures["cycles"] = len(lines)
    return lines, figures


# Scripted scenarios start a search in cycle 4. Its sweep grants address 511 in
# cycle 523, so accumulates are taken from cycle 524.
SCRIPT_START = 4
SCRIPT_FREE = SCRIPT_START + SWEEP_DELAY + SWEEP_ADDRESSES


def script_flood():
    """Window 0 of set 0, then eight drains of set 1 back to back."""
    window_1 = []
    for ms in range(8):
        window_1 += drain_requests(1, int(ms == 0), int(ms == 7), search_last=1)
    return [
        Pulses({SCRIPT_START: {"search_start": 1}}),
        Requests([(SCRIPT_FREE, drain_requests(0, 1, 1)), (SCRIPT_FREE, window_1)]),
        DumpUnit(),
    ]


def script_dirty_edge():
    """The first drain of set 0's next window right behind its last accumulate."""
    return [
        Pulses({SCRIPT_START: {"search_start": 1}}),
        Requests([(SCRIPT_FREE, drain_requests(0, 1, 1)),
                  (SCRIPT_FREE, drain_requests(0, 1, 1, search_last=1))]),
        DumpUnit(),
    ]


def script_abort_drain():
    """An abort in a drain, with the rest of the drain still offered after it."""
    abort = SCRIPT_FREE + MS_CYCLES + 100
    return [
        Pulses({SCRIPT_START: {"search_start": 1},
                abort: {"search_abort": 1},
                abort + 6: {"search_start": 1}}),
        Requests([(SCRIPT_FREE, drain_requests(0, 1, 0)),
                  (SCRIPT_FREE + MS_CYCLES, drain_requests(0, 0, 1))]),
    ]


def script_abort_done():
    """Aborts with a dump_done on its way, then with one showing."""
    # Search A's dump of window 0 is granted its last cell in cycle 1568, so
    # its dump_done is due in cycle 1577 and the abort in 1572 drops it.
    # Search B starts in 1578, takes its window from 2098 to 2305, and its
    # dump_done shows in cycle 3151, the cycle of the second abort.
    second = 1578 + SWEEP_DELAY + SWEEP_ADDRESSES
    return [
        Pulses({SCRIPT_START: {"search_start": 1}, 1572: {"search_abort": 1},
                1578: {"search_start": 1}, 3151: {"search_abort": 1}}),
        Requests([(SCRIPT_FREE, drain_requests(0, 1, 1)), (second, drain_requests(0, 1, 1))]),
        DumpUnit(),
    ]


def script_clear_wins():
    """landed and dump_done of set 0 in one cycle, then a first drain of set 0."""
    # Window 0's last accumulate is taken in cycle 731, so its dump runs from
    # cycle 737 to 1568 and dump_done shows in cycle 1577. A request taken in
    # cycle 1572 shows its landed in that cycle too.
    last = drain_requests(0, 0, 1, start=2 * LANES - 1)
    return [
        Pulses({SCRIPT_START: {"search_start": 1}}),
        Requests([(SCRIPT_FREE, drain_requests(0, 1, 1)), (1572, last),
                  (1579, drain_requests(0, 1, 0)[:1])]),
        DumpUnit(limit=1),
    ]


SCENARIOS = (
    Scenario("w10", [SearchPlan(10, 2)], seed=10),
    Scenario("w2", [SearchPlan(2, 4)], seed=2),
    Scenario("w1", [SearchPlan(1, 6)], seed=1, dump_gap=1000),
    Scenario("abort", [SearchPlan(2, 4, abort_dump=(1, 700)),
                       SearchPlan(1, 4, abort_landing=1),
                       SearchPlan(1, 2)], seed=7),
    Scenario("gaps", [SearchPlan(2, 2), SearchPlan(1, 3)], seed=5,
             drain_gap=0.05, dump_gap=12, ms_jitter=60, next_search=25),
    Scenario("early", [SearchPlan(2, 2)], seed=3, first_drain=1),
    Script("flood", script_flood),
    Script("dirty_edge", script_dirty_edge),
    Script("abort_drain", script_abort_drain),
    Script("clear_wins", script_clear_wins),
    Script("abort_done", script_abort_done),
)
