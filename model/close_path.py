# ============================================================================
# close_path.py  -  Cycle model of the merger's close path
# ============================================================================
"""Cycle model of the completion merger's close path.

Old24 is the merger of today, with closed batches held in their lines until
the CQE port takes them. Leave is the revised close path, in which a closed
batch leaves its line for the skid or for a row of the pending array. Both
share the front end and the CQE port, and every run is judged by
check_cqes() and check_limits().

Run from the repository root: python3 -m model.close_path [old24 A B B2 cases | variations]
"""

import random
import sys
from collections import deque
from dataclasses import dataclass, field

from model.fanworm import CLOSE_CONSUMED, CLOSE_FULL, CLOSE_TIMER, Context, descriptor, place

NUM_CQ = 256
MACROS = 8
CREDITS = 12          # collector entries per port
ALLOW_LIMIT = 9       # accept_allow when credits used <= 9 (fw_cpl_collect)
POP_DELAY = 8         # accept to collector head; the grant follows 2 cycles later
PLACE_DELAY = 8       # accept to placement at the pins (the bench's clock)
TIMER_WINDOW = 600    # a timer CQE leaves by deadline + 600, plus cycles with cqe_ready low
EPOCH = 64            # coarse timer granularity of the candidate
CODE_EPOCHS = 32      # 5-bit epoch code
NEAR_EPOCHS = 29      # periods up to 29 epochs are held as a code from the open
CHECKPOINT_EPOCHS = 28
FAR_QUEUE = 4         # far write queue of the batch-state macro
RESET_LEN = 32        # core reset, cycles (Fanworm-SRQ Specification, Section 7.4)


def ceil_div(a, b):
    return -(-a // b)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    name: str
    period: int
    ports: list                      # per port: (queue, length) or (queue, length, not_before)
    contexts: dict                   # queue -> Context
    window: tuple                    # (offset from reference, length), or None
    reference: str                   # 'first_placement' or 'start'
    cqe_ready: str = "always"        # 'random' (tb random_cqe_ready) or 'windows'
    seed: int = 1
    ready_low: tuple = ()            # (start, end) windows of cqe_ready low
    fast_banks: bool = False         # every context lookup hits
    reset_at: int = None             # core reset of RESET_LEN cycles
    limits: dict = field(default_factory=dict)
    cycles: int = 200000             # a run that never empties ends here


def workload_queue(port, index):
    return port + 4 * (index % 2) + 8 * (index // 2) + 32 * 5


def workload_stream(name, steps, period, window, stalls=False):
    contexts = {}
    for port in range(4):
        for index in range(8):
            contexts[workload_queue(port, index)] = Context(
                enable=1, stride_code=0, buffer_code=9, cq=4 * port + index // 2,
                wqe=index, producer=index + 4)
    ports = [[(workload_queue(p, s % 8), 1500) for s in range(steps)] for p in range(4)]
    return Stream(name, period, ports, contexts, window, "first_placement",
                  "random" if stalls else "always")


def cq_stream(name, queues, stalls=False, buffer_code=11, steps=1600, period=300, window=(100, 1400)):
    contexts = {}
    for index in range(queues):
        contexts[index + 1280] = Context(enable=1, stride_code=0, buffer_code=buffer_code, cq=index,
                                         wqe=0, producer=50)
    ports = [[((p + 4 * s) % queues + 1280, 64) for s in range(steps)] for p in range(4)]
    return Stream(name, period, ports, contexts, window, "start",
                  "random" if stalls else "always")


def streams(stalls=False):
    tag = "_stalls" if stalls else ""
    return [
        workload_stream("workload" + tag, 4700, 512, (499, 4000), stalls),
        workload_stream("in_step" + tag, 1700, 600, (199, 1400), stalls),
        cq_stream("cq_20" + tag, 20, stalls),
        cq_stream("cq_256" + tag, 256, stalls),
    ]


# ----------------------------------------------------------------------------
# Directed streams of the review findings
# ----------------------------------------------------------------------------

def one_stride_stream(name="one_stride_256", steps=800):
    """256 CQs whose buffers hold one stride: every packet closes a batch."""
    return cq_stream(name, 256, buffer_code=0, steps=steps, window=(100, 2000))


def quiet_lines_stream(period, name=None):
    """Every line holds a quiet open batch when CQ 100, whose batch is in its
    own row, gets a filler and a packet. The packet needs a line."""
    contexts = {}
    ports = [[] for _ in range(4)]
    for cq in range(24):
        queue = 1280 + cq
        contexts[queue] = Context(enable=1, buffer_code=11, cq=cq, wqe=0, producer=50)
        ports[cq % 4].append((queue, 64))
    contexts[1500] = Context(enable=1, buffer_code=2, cq=100, wqe=0, producer=50)
    for length in (64, 64, 64, 128):
        ports[0].append((1500, length, 40))
    for port in range(1, 4):
        for index in range(12):
            queue = 1600 + 4 * index + port
            contexts[queue] = Context(enable=1, buffer_code=11, cq=128 + 4 * index + port, wqe=0, producer=50)
            ports[port].append((queue, 64, 42))
    stream = Stream(name or f"quiet_lines_{period}", period, ports, contexts, None, "start")
    stream.limits = {"stage_wait": 64}
    return stream


def far_reopen_stream(period=4000):
    """CQ 7 goes far, and its batch closes on a filler and reopens while the
    sweep reads it; the new batch goes far in turn."""
    contexts = {1290: Context(enable=1, buffer_code=2, cq=7, wqe=0, producer=50)}
    # the filler's close meets the first sweep read of the far CQ: open at
    # cycle 9, checkpoint at epoch 29, push, write, read, then the close
    ports = [[(1290, 128, 0), (1290, 192, (CHECKPOINT_EPOCHS + 1) * EPOCH + 4 - 9)], [], [], []]
    stream = Stream(f"far_reopen_{period}", period, ports, contexts, None, "start")
    stream.limits = {"reopen_hits": 1}
    return stream


def due_in_stage_stream(period=300):
    """Sixty CQs open a batch, then retire it one entry at a time while
    cqe_ready is low. The entry that meets a full close queue waits in the
    stage while its CQ falls due, and the next batch of each CQ must close
    on its own deadline."""
    contexts = {}
    ports = [[] for _ in range(4)]
    for index in range(60):
        queue = 1280 + index
        contexts[queue] = Context(enable=1, buffer_code=2, cq=index, wqe=0, producer=50)
        ports[index % 4].append((queue, 128, 0))
    for index in range(60):
        ports[0].append((1280 + index, 192, 150))
    stream = Stream("due_in_stage", period, ports, contexts, None, "start",
                    cqe_ready="windows", ready_low=((150, 800),))
    stream.limits = {"due_in_stage": 1}
    return stream


def due_at_once_stream(one_slot=False, period=1000):
    """256 CQs open one batch each within one epoch, so that all fall due at
    the same epoch boundary. The banks always hit, so that the opens take
    one epoch. With one_slot, CQs 0 to 31 also take one-stride packets, each
    its own CQE, around the deadline."""
    contexts = {}
    ports = [[] for _ in range(4)]
    first = (1 - 10 - period) % EPOCH + EPOCH       # deadlines in one epoch
    for cq in range(NUM_CQ):
        queue = 1280 + cq
        contexts[queue] = Context(enable=1, buffer_code=11, cq=cq, wqe=0, producer=50)
        ports[cq % 4].append((queue, 64, first + cq // 4))
    if one_slot:
        for index in range(32):
            contexts[2000 + index] = Context(enable=1, buffer_code=0, cq=index, wqe=0, producer=50)
        start = first + period - 40
        for step in range(300):
            for port in range(4):
                ports[port].append((2000 + (port + 4 * step) % 32, 64, start + 2 * step))
    name = "due_at_once" + ("_one_slot" if one_slot else "") + ("" if period == 1000 else f"_{period}")
    stream = Stream(name, period, ports, contexts, None, "start", fast_banks=True)
    stream.limits = {"timer_bound": True}
    return stream


def reset_stream(offset, window=(300, 420)):
    """Short workload with cqe_ready low over a filler burst and a core reset
    at the given cycle of that window."""
    stream = workload_stream(f"reset_at_{window[0] + offset}", 900, 512, (99, 600))
    stream.cqe_ready = "windows"
    stream.ready_low = (window,)
    stream.reset_at = window[0] + offset
    return stream


RESET_OFFSETS = (0, 1, 2, 13, 47, 88, 119)
LONG_PERIODS = (3713, 4000, 2 ** 31 - 1)


def single_cq_stream(name="single_cq", ready_low=(), steps=2000):
    """One CQ on one port, one-stride buffers at one descriptor a cycle:
    every packet closes a one-slot batch, and one CQE must leave a cycle."""
    contexts = {1280: Context(enable=1, buffer_code=0, cq=0, wqe=0, producer=50)}
    ports = [[(1280, 64) for _ in range(steps)], [], [], []]
    stream = Stream(name, 300, ports, contexts, (100, 1500), "start", fast_banks=True)
    if ready_low:
        stream.cqe_ready = "windows"
        stream.ready_low = ready_low
    else:
        stream.limits = {"rate": 1.0}
    return stream


FIRST_PICK = 10       # the first one-slot batch of single_cq closes at cycle 9


def ready_drop_stream(after):
    """cqe_ready low from the given cycle after a pick: first after the pick
    of a lone batch, then in full flow for 1 to 4 and 40 cycles."""
    starts = [FIRST_PICK + after] + [400 * k + after for k in range(1, 6)]
    lengths = (3, 1, 2, 3, 4, 40)
    stream = single_cq_stream(f"ready_drop_{after}",
                              tuple((start, start + length) for start, length in zip(starts, lengths)))
    stream.ports[0][0] = (1280, 64, 0)
    stream.ports[0][1] = (1280, 64, 100)
    return stream


def empty_queue_stream():
    """One batch of four slots closes into an empty close queue. It drains
    from its line at the first pick, four cycles from the pins."""
    contexts = {1280: Context(enable=1, buffer_code=2, cq=3, wqe=0, producer=50)}
    ports = [[(1280, 64)] * 4, [], [], []]
    stream = Stream("empty_queue", 300, ports, contexts, None, "start", fast_banks=True, cycles=4000)
    stream.limits = {"pins": 5}
    return stream


def far_write_reopen_stream(offset, period=4000):
    """CQ 7 goes long, and its batch closes on a filler and reopens in the
    cycle of its checkpoint push (offset 0) or of its far write (1)."""
    contexts = {1290: Context(enable=1, buffer_code=2, cq=7, wqe=0, producer=50)}
    # open at cycle 9, checkpoint match at epoch 29, push a cycle later,
    # write the cycle after
    close = 29 * EPOCH + 1 + offset
    ports = [[(1290, 128, 0), (1290, 192, close - 9)], [], [], []]
    stream = Stream(f"far_write_reopen_{offset}", period, ports, contexts, None, "start",
                    fast_banks=True)
    stream.limits = {"write_reopens": 1}
    return stream


def open_phases_stream(period):
    """64 long batches, opened one in each cycle phase of an epoch."""
    contexts = {}
    ports = [[], [], [], []]
    for phase in range(EPOCH):
        contexts[1280 + phase] = Context(enable=1, buffer_code=11, cq=phase, wqe=0, producer=50)
        ports[0].append((1280 + phase, 64, (EPOCH + 1) * phase))
    stream = Stream(f"open_phases_{period}", period, ports, contexts, None, "start", fast_banks=True)
    stream.limits = {"due_window": (0, 2 * EPOCH - 1)}
    return stream


def quiet_row_stream(period=5000):
    """Every line holds a quiet open batch, and CQ 100's own row holds its
    closed batch while cqe_ready is low. CQ 100's next packet needs a line."""
    contexts = {}
    ports = [[] for _ in range(4)]
    for cq in range(24):
        contexts[1280 + cq] = Context(enable=1, buffer_code=11, cq=cq, wqe=0, producer=50)
        ports[cq % 4].append((1280 + cq, 64))
    # one-slot batches that fill the CQE output while cqe_ready is low
    for index in range(8):
        contexts[1600 + index] = Context(enable=1, buffer_code=0, cq=200 + index, wqe=0, producer=50)
        ports[1 + index % 3].append((1600 + index, 64, 20))
    contexts[1500] = Context(enable=1, buffer_code=2, cq=100, wqe=0, producer=50)
    for length in (64, 64, 64, 64, 64):
        ports[0].append((1500, length, 40))
    stream = Stream(f"quiet_row_{period}", period, ports, contexts, None, "start",
                    cqe_ready="windows", ready_low=((30, 600),))
    stream.limits = {"stage_wait": 12}
    return stream


# ----------------------------------------------------------------------------
# Mini-CQEs and entries
# ----------------------------------------------------------------------------

@dataclass
class Mini:
    cq: int
    seq: int          # position in its CQ's stream
    retires: bool
    placed: int       # placement cycle at the pins (bench time)


@dataclass
class Entry:
    port: int
    cq: int
    minis: list       # one or two (filler first)
    ready: int        # cycle it can leave the collector


# ----------------------------------------------------------------------------
# Checks, shared by every merger
# ----------------------------------------------------------------------------

class CheckError(Exception):
    pass


def order_errors(result, expected):
    """Each CQ's mini-CQEs leave once and in order. After a core reset,
    mini-CQEs accepted before it may be lost, but never leave after it."""
    errors = []
    got = {}
    for cqe in result.cqes:
        got.setdefault(cqe.cq, []).extend(cqe.minis)
    reset = result.reset_at
    for cq in set(expected) | set(got):
        want = expected.get(cq, [])
        have = got.get(cq, [])
        if reset is None:
            if [m.seq for m in have] != [m.seq for m in want]:
                errors.append(f"CQ {cq}: {len(have)} mini-CQEs out, {len(want)} in, order or count differs")
            continue
        before = [m for m in want if m.placed - PLACE_DELAY < reset]
        after = [m for m in want if m.placed - PLACE_DELAY >= reset]
        have_before = [m for m in have if m.placed - PLACE_DELAY < reset]
        have_after = [m for m in have if m.placed - PLACE_DELAY >= reset]
        if [m.seq for m in have_before] != [m.seq for m in before[:len(have_before)]]:
            errors.append(f"CQ {cq}: mini-CQEs from before the reset out of order")
        if [m.seq for m in have_after] != [m.seq for m in after]:
            errors.append(f"CQ {cq}: {len(have_after)} of {len(after)} mini-CQEs after the reset, "
                          f"order or count differs")
    if reset is not None:
        stale = [c for c in result.cqes if c.cycle >= reset
                 and any(m.placed - PLACE_DELAY < reset for m in c.minis)]
        if stale:
            errors.append(f"{len(stale)} CQEs after the reset hold a mini-CQE from before it "
                          f"(first at cycle {stale[0].cycle})")
    return errors


def check_cqes(result, expected, period):
    """Judge a run. expected: cq -> list of Mini in stream order."""
    errors = []
    per_cycle = {}
    for cqe in result.cqes:
        per_cycle[cqe.cycle] = per_cycle.get(cqe.cycle, 0) + 1
    crowded = [c for c, n in per_cycle.items() if n > 1]
    if crowded:
        errors.append(f"{len(crowded)} cycles with more than one CQE (first {min(crowded)})")
    for cqe in result.cqes:
        if not 1 <= len(cqe.minis) <= 8:
            errors.append(f"CQE of CQ {cqe.cq} with {len(cqe.minis)} slots")
        for k, mini in enumerate(cqe.minis):
            if mini.cq != cqe.cq:
                errors.append(f"mini of CQ {mini.cq} in CQE of CQ {cqe.cq}")
            if mini.retires and k != len(cqe.minis) - 1:
                errors.append(f"CQE of CQ {cqe.cq} continues after a retire")
        last = cqe.minis[-1].retires
        n = len(cqe.minis)
        ok = ((cqe.reason == CLOSE_CONSUMED or (n == 8 and cqe.reason == CLOSE_FULL)) if last
              else (cqe.reason in (CLOSE_FULL, CLOSE_TIMER)) if n == 8 else cqe.reason == CLOSE_TIMER)
        if not ok:
            errors.append(f"CQE of CQ {cqe.cq} count {n} reason {cqe.reason}")
        # the deadline is taken at the grant of the batch's first mini-CQE
        deadline = cqe.batch.deadline if cqe.batch else cqe.minis[0].placed + period - 2
        if cqe.reason == CLOSE_TIMER and cqe.cycle < deadline:
            errors.append(f"timer close of CQ {cqe.cq} before its deadline (cycle {cqe.cycle})")
    errors += order_errors(result, expected)
    if result.macro_overuse:
        errors.append(f"{result.macro_overuse} macro-cycles with more than one access")
    errors += result.leave_errors + result.state_errors + result.row_errors
    if errors:
        raise CheckError("; ".join(errors[:4]) + (f" (+{len(errors) - 4})" if len(errors) > 4 else ""))


def check_limits(result, stream):
    """The limits that a directed stream or a candidate sets."""
    errors = []
    limits = dict(stream.limits)
    if result.drain_limit is not None and result.drain_wait_max > result.drain_limit:
        errors.append(f"close to drain {result.drain_wait_max} cycles, limit {result.drain_limit}")
    if limits.get("timer_bound", result.timer_bound) and result.late_over is not None \
            and result.late_over > 0:
        errors.append(f"timer CQE {result.late_over} cycles past deadline + {TIMER_WINDOW}")
    if "rate" in limits and (result.rate or 0) < limits["rate"] - 1e-9:
        errors.append(f"rate {result.rate:.3f} below {limits['rate']:.3f}")
    if "stage_wait" in limits and result.stage_wait_max > limits["stage_wait"]:
        errors.append(f"a lane waited {result.stage_wait_max} cycles in the stage, "
                      f"limit {limits['stage_wait']}")
    if "due_in_stage" in limits and result.due_held + result.stage_timer_closes < limits["due_in_stage"]:
        errors.append("no due CQ met its own lane in the stage, case not reached")
    if "reopen_hits" in limits and result.reopen_hits < limits["reopen_hits"]:
        errors.append(f"{result.reopen_hits} reopens under a sweep read, case not reached")
    if "write_reopens" in limits and result.write_reopens < limits["write_reopens"]:
        errors.append(f"{result.write_reopens} reopens of a writing CQ, case not reached")
    if "pins" in limits and result.pins_max > limits["pins"]:
        errors.append(f"close to the pins {result.pins_max} cycles, limit {limits['pins']}")
    if "timer_room" in limits and result.timer_refusals > limits["timer_room"]:
        errors.append(f"a timer pick found the close queue full in {result.timer_refusals} cycles")
    if "due_window" in limits:
        low, high = limits["due_window"]
        if result.due_first is None:
            errors.append("no timer batch fell due, case not reached")
        elif result.due_first < low or result.due_last > high:
            errors.append(f"due flags {result.due_first} to {result.due_last} cycles after the "
                          f"deadline, limits {low} to {high}")
    if errors:
        raise CheckError("; ".join(errors))


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

@dataclass
class Cqe:
    cycle: int
    cq: int
    minis: list
    reason: int
    batch: object = None     # the closed batch, for its waits
    drained: int = 0


@dataclass
class Result:
    name: str
    merger: str
    rate: float = None
    cqes: list = field(default_factory=list)
    peak_lines: int = 0          # lines holding a batch (open or closed)
    peak_closed_lines: int = 0
    peak_open_lines: int = 0
    peak_rows: int = 0           # pending rows holding a batch
    peak_queue: int = 0          # closed batches not yet in the skid
    access: dict = field(default_factory=dict)   # kind -> accesses (slot count)
    busy_macro_cycles: int = 0
    full_cycles: int = 0         # cycles with all eight macros used
    macro_overuse: int = 0
    peak_macros: int = 0         # most macros used in one cycle
    cycles: int = 0
    stall_cycles: int = 0
    state_macro: int = 0         # batch-state macro accesses (old)
    drain_wait_max: int = 0      # close to drain, less cycles with cqe_ready low
    drain_limit: int = None
    timer_bound: bool = False
    timer_closes: int = 0
    late_max: int = None         # timer CQE out, cycles after the deadline
    late_over: int = None        # most cycles past deadline + 600 + stall cycles
    terms: dict = field(default_factory=dict)    # timer delay terms, max cycles
    stage_wait_max: int = 0
    line_moves: int = 0
    far_writes: int = 0
    sweep_reads: int = 0
    due_held: int = 0            # due CQs closed by their own lane while the stage held them
    stage_timer_closes: int = 0  # timer closes of a CQ whose lane waited in the stage
    reopen_hits: int = 0         # far CQs closed while their sweep read was in flight
    write_reopens: int = 0       # closes of a CQ in writing mode or with its far write queued
    timer_refusals: int = 0      # cycles a timer pick found no room in the close queue
    due_first: int = None        # earliest due flag of a timer batch, cycles after its deadline
    due_last: int = None
    pins_max: int = 0            # close to the pins, less cycles with cqe_ready low
    reset_at: int = None
    leave_errors: list = field(default_factory=list)
    state_errors: list = field(default_factory=list)
    row_errors: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Front end and run loop
# ----------------------------------------------------------------------------

class FrontEnd:
    """Ports, per-port credits, bank caches and collector FIFOs."""

    def __init__(self, stream):
        self.stream = stream
        self.contexts = dict(stream.contexts)
        self.next_step = [0] * 4
        self.expected = {}
        self.accept_log = []
        self.first_accept = None
        self.reset()

    def reset(self):
        # contexts are kept, as if rewritten by the host after the reset
        self.accepts = [deque() for _ in range(4)]   # accept cycles not yet counted
        self.pops = [deque() for _ in range(4)]
        self.fifo = [deque() for _ in range(4)]
        self.cache = [deque() for _ in range(4)]     # LRU of 8 queues per bank
        self.bank_busy = [0] * 4

    def allow(self, port, cycle):
        # used as registered two cycles back: accepts of the last three
        # cycles and pops of the last two are not yet seen
        seen_acc = sum(1 for c in self.accepts[port] if c <= cycle - 3)
        seen_pop = sum(1 for c in self.pops[port] if c <= cycle - 2)
        return seen_acc - seen_pop <= ALLOW_LIMIT

    def step(self, cycle):
        for port in range(4):
            if self.next_step[port] >= len(self.stream.ports[port]):
                continue
            if self.bank_busy[port] > cycle or not self.allow(port, cycle):
                continue
            step = self.stream.ports[port][self.next_step[port]]
            queue, length = step[0], step[1]
            if len(step) > 2 and cycle < step[2]:
                continue
            cache = self.cache[port]
            if queue in cache:
                cache.remove(queue)
            elif not self.stream.fast_banks:
                self.bank_busy[port] = cycle + 2   # miss: read and write-back
                if len(cache) == 8:
                    cache.popleft()
            cache.append(queue)
            self.next_step[port] += 1
            self.accepts[port].append(cycle)
            self.accept_log.append(cycle)
            if self.first_accept is None:
                self.first_accept = cycle
            ctx = self.contexts[queue]
            _, minis, new = place(ctx, descriptor(queue, length))
            if new.wqe != ctx.wqe:
                new = Context(**{**new.__dict__, "producer": (new.wqe + 4) & 0xFFFF})
            self.contexts[queue] = new
            if minis:
                made = []
                for m in minis:
                    seq_list = self.expected.setdefault(m.cq, [])
                    mini = Mini(m.cq, len(seq_list), m.retires, cycle + PLACE_DELAY)
                    seq_list.append(mini)
                    made.append(mini)
                self.fifo[port].append(Entry(port, ctx.cq, made, cycle + POP_DELAY))
            else:
                self.pops[port].append(cycle + POP_DELAY)   # drop returns its credit

    def heads(self, cycle):
        """Lanes the collector offers: heads not younger than another head."""
        ready = [self.fifo[p][0] if self.fifo[p] and self.fifo[p][0].ready <= cycle else None
                 for p in range(4)]
        oldest = min((e.ready for e in ready if e), default=None)
        return [e if e and e.ready == oldest else None for e in ready]

    def pop(self, port, cycle):
        self.pops[port].append(cycle)
        return self.fifo[port].popleft()

    def trim(self, cycle):
        for p in range(4):
            while self.accepts[p] and self.accepts[p][0] <= cycle - 3 and self.pops[p] \
                    and self.pops[p][0] <= cycle - 2:
                self.accepts[p].popleft()
                self.pops[p].popleft()

    def done(self):
        return all(self.next_step[p] >= len(self.stream.ports[p]) and not self.fifo[p] for p in range(4))


class CqePort:
    """CQE register and its skid. Old24 has three places and counts them
    after this cycle's CQE has left. Leave sets five places, counted from
    the registers: CQEs held, those read and those picked."""

    def __init__(self, stream, result, ports_per_cycle=1):
        self.ring = deque()
        self.inflight = []       # (cycle it lands, Cqe)
        self.reserved = 0        # picked, not yet read
        self.places = 3
        self.count = "after_pop"
        self.count_start = 0
        self.held_start = 0
        self.rng = random.Random(stream.seed)
        self.mode = stream.cqe_ready
        self.low = stream.ready_low
        self.ready = True
        self.result = result
        self.per_cycle = ports_per_cycle

    def room(self):
        if self.count == "after_pop":
            return len(self.ring) + len(self.inflight) + self.reserved < self.places
        if self.count == "held":
            return self.held_start < self.places
        return self.count_start < self.places

    def reserve(self):
        self.reserved += 1

    def push(self, cycle, cqe):
        self.reserved = max(0, self.reserved - 1)
        if cqe is not None:
            self.inflight.append((cycle + 1, cqe))

    def reset(self):
        self.ring.clear()
        self.inflight = []
        self.reserved = 0

    def sample(self, cycle):
        if self.mode == "random":
            self.ready = self.rng.randrange(100) < (97 if self.ready else 5)
        elif self.mode == "windows":
            self.ready = not any(start <= cycle < end for start, end in self.low)
        if not self.ready:
            self.result.stall_cycles += 1

    def step(self, cycle):
        self.held_start = len(self.ring)
        self.count_start = len(self.ring) + len(self.inflight) + self.reserved
        self.sample(cycle)
        if self.ready:
            for _ in range(self.per_cycle):
                if self.ring and self.ring[0].cycle <= cycle:
                    cqe = self.ring.popleft()
                    cqe.cycle = cycle
                    self.result.cqes.append(cqe)
        landed = [c for c in self.inflight if c[0] <= cycle]
        self.inflight = [c for c in self.inflight if c[0] > cycle]
        for when, cqe in landed:
            if len(self.ring) >= self.places:
                self.result.leave_errors.append(f"CQE of CQ {cqe.cq} lost at cycle {when}, "
                                                f"{self.places} CQEs held")
                continue
            cqe.cycle = when + 1
            self.ring.append(cqe)


class Macros:
    """Accesses of the eight pending macros, booked by macro cycle."""

    def __init__(self, result, limit=1):
        self.result = result
        self.limit = limit
        self.book = {}

    def free(self, cycle, macros):
        use = self.book.get(cycle)
        return use is None or all(use[m] < self.limit for m in macros)

    def take(self, cycle, macros, kind):
        use = self.book.setdefault(cycle, [0] * MACROS)
        for m in macros:
            use[m] += 1
        self.result.access[kind] = self.result.access.get(kind, 0) + len(macros)

    def end_cycle(self, cycle):
        use = self.book.pop(cycle, None)
        if use is None:
            return
        n = sum(1 for u in use if u)
        self.result.busy_macro_cycles += n
        self.result.full_cycles += n == MACROS
        self.result.macro_overuse += sum(1 for u in use if u > 1)
        self.result.peak_macros = max(self.result.peak_macros, n)

    def clear(self):
        self.book = {}


def run(stream, merger_class, **options):
    result = Result(stream.name, merger_class.__name__)
    result.reset_at = stream.reset_at
    front = FrontEnd(stream)
    port = CqePort(stream, result, options.pop("ports_per_cycle", 1))
    reset_ring = options.pop("reset_ring", True)
    merger = merger_class(stream, result, port, **options)
    cycle = 0
    stall_before = []
    reset_end = None
    while cycle < stream.cycles:
        stall_before.append(result.stall_cycles)
        if cycle == stream.reset_at:
            if reset_ring:
                port.reset()
            front.reset()
            merger.reset(cycle)
            reset_end = cycle + RESET_LEN
        if reset_end is not None and cycle < reset_end:
            port.sample(cycle)
            cycle += 1
            continue
        if cycle == reset_end:
            result.state_errors += merger.state_errors("after the reset")
        port.step(cycle)
        front.step(cycle)
        merger.step(cycle, front)
        front.trim(cycle)
        cycle += 1
        if front.done() and merger.idle() and not port.ring and not port.inflight \
                and cycle > (front.first_accept or 0) + 4 * stream.period + 2000:
            break
    result.cycles = cycle
    result.state_errors += merger.state_errors("at the end")
    stall_before.append(result.stall_cycles)

    def stalls(first, last):
        last = min(last, len(stall_before) - 1)
        return stall_before[last] - stall_before[min(first, last)]

    # rate over the bench's window
    if stream.window is None:
        result.rate = None
    else:
        offset, length = stream.window
        if stream.reference == "first_placement":
            start = front.first_accept + PLACE_DELAY + offset - PLACE_DELAY
        else:
            start = front.first_accept + offset
        result.rate = sum(1 for c in front.accept_log if start <= c < start + length) / length

    # waits and timer lateness from each CQE's batch
    terms = {}
    for cqe in result.cqes:
        b = cqe.batch
        if b is None:
            continue
        wait = cqe.drained - b.closed_at - stalls(b.closed_at, cqe.drained)
        result.drain_wait_max = max(result.drain_wait_max, wait)
        result.pins_max = max(result.pins_max, cqe.cycle - b.closed_at - stalls(b.closed_at, cqe.cycle))
        if cqe.reason != CLOSE_TIMER:
            continue
        result.timer_closes += 1
        if b.due_at is not None:
            due = b.due_at - b.deadline
            result.due_first = due if result.due_first is None else min(result.due_first, due)
            result.due_last = due if result.due_last is None else max(result.due_last, due)
        late = cqe.cycle - b.deadline
        over = late - stalls(b.opened, cqe.cycle) - TIMER_WINDOW
        result.late_max = late if result.late_max is None else max(result.late_max, late)
        result.late_over = over if result.late_over is None else max(result.late_over, over)
        if b.due_at is None:
            continue
        picked = b.picked if b.picked is not None else b.closed_at - 1
        for name, value in (("epoch", b.due_at - b.deadline),
                            ("round_robin", picked - b.due_at),
                            ("pick", b.closed_at - picked - b.held),
                            ("stage", b.held),
                            ("close_queue", cqe.drained - 1 - b.closed_at),
                            ("drain", 1),
                            ("skid", cqe.cycle - cqe.drained),
                            ("total", late)):
            terms[name] = max(terms.get(name, value), value)
    result.terms = terms
    return result, front.expected


# ----------------------------------------------------------------------------
# Batches and the stage, shared
# ----------------------------------------------------------------------------

@dataclass(eq=False)
class Batch:
    cq: int
    minis: list
    base: int = 0           # slots held in the pending array
    opened: int = 0         # grant cycle of the first mini
    deadline: int = 0
    reason: int = 0
    closed_at: int = -1
    last: int = 0           # last append to its line
    due_at: int = None      # first cycle its due flag is seen
    picked: int = None      # first cycle the round-robin pick holds it
    held: int = 0           # cycles the pick waited for the stage
    flag: bool = False      # older batch of its CQ in the array (one-bit rule)
    stamp: int = 0          # cycles with cqe_ready high before its close
    seq: int = 0            # place in close order


class StageMixin:
    """Row, spare and stage of four lanes (fw_merger), in groups."""

    def init_stage(self):
        self.rowq = deque()      # groups taken from the collector: row, then spare
        self.stage = []          # entries still waiting for a grant
        self.stage_at = 0

    def take_lanes(self, cycle, front):
        if len(self.rowq) < 2:           # lane_ready: the spare is empty
            group = []
            for p, e in enumerate(front.heads(cycle)):
                if e is not None:
                    group.append(front.pop(p, cycle))
            if group:
                self.rowq.append((cycle + 1, group))

    def advance_stage(self, cycle):
        if not self.stage and self.rowq and self.rowq[0][0] <= cycle:
            self.stage = list(self.rowq.popleft()[1])
            self.stage_at = cycle
            return True
        return False


def close_reason(minis):
    return CLOSE_CONSUMED if minis[-1].retires else CLOSE_FULL


# ----------------------------------------------------------------------------
# Old merger: 24 lines holding open and closed batches
# ----------------------------------------------------------------------------

class Old24(StageMixin):
    def __init__(self, stream, result, port, lines=24):
        self.period = stream.period
        self.result = result
        self.port = port
        self.n = lines
        self.line = [None] * lines           # Batch or None
        self.closed = [False] * lines
        self.touched = [0] * lines
        self.free = deque(range(lines))
        self.free_at = {}                    # line -> cycle usable
        self.cq_line = {}
        self.fill = [0] * NUM_CQ             # spilled slots of the open batch
        self.spilled = {}                    # cq -> Batch (open, spilled, no line)
        self.state_mem = [0] * NUM_CQ        # deadlines in the batch-state macro
        self.flag = [False] * NUM_CQ
        self.closeq = deque()                # (ready cycle, line)
        self.evict_wanted = False
        self.spill_prev = None               # macros written by last cycle's eviction
        self.state_write = False
        self.sweep = 0
        self.sweep_read = None               # cq read last cycle
        self.request = None
        self.check = 0
        self.expired = [False] * lines
        self.macros = Macros(result)
        self.init_stage()

    def idle(self):
        return not self.stage and not self.rowq and not self.closeq and not self.cq_line \
            and not self.spilled and all(b is None for b in self.line)

    def reset(self, cycle):
        raise NotImplementedError("the old merger is not modelled through a reset")

    def state_errors(self, when):
        return [] if self.idle() else [f"old merger not empty {when}"]

    def pending_macros(self, cq, first, last):
        return [(k + (cq & 1)) % MACROS for k in range(first, last)]

    def free_lines(self, cycle):
        return [l for l in self.free if self.free_at.get(l, 0) <= cycle]

    def take_line(self, cycle):
        for l in self.free:
            if self.free_at.get(l, 0) <= cycle:
                self.free.remove(l)
                return l
        raise AssertionError("no free line")

    def close_line(self, l, reason, cycle):
        b = self.line[l]
        b.reason = reason
        b.closed_at = cycle
        self.closed[l] = True
        if self.cq_line.get(b.cq) == l:
            del self.cq_line[b.cq]
        self.closeq.append((cycle + 2, l))
        if b.base:
            self.flag[b.cq] = False
            if self.request == b.cq:
                self.request = None

    def step(self, cycle, front):
        r = self.result
        self.take_lanes(cycle, front)
        self.advance_stage(cycle)
        stage_cqs = {e.cq for e in self.stage}

        # spill writes of last cycle's eviction land now
        state_write = self.state_write
        self.state_write = False
        if self.spill_prev:
            self.macros.take(cycle, self.spill_prev, "evict")
        spill_now = self.spill_prev
        self.spill_prev = None

        # ---- timer close, ahead of the lanes
        timer_close = timer_spill = timer_carrier = False
        stage_lines = {self.cq_line[c] for c in stage_cqs if c in self.cq_line}
        cand = [l for l in range(self.n) if self.expired[l] and self.line[l] is not None
                and not self.closed[l] and l not in stage_lines]
        if cand:
            l = cand[0]
            timer_spill = self.line[l].base > 0
            self.close_line(l, CLOSE_TIMER, cycle)
            self.expired[l] = False
            timer_close = True
        elif self.request is not None and self.request not in stage_cqs:
            cq = self.request
            if cq in self.cq_line:
                l = self.cq_line[cq]
                self.close_line(l, CLOSE_TIMER, cycle)
                timer_close = timer_spill = True
                self.request = None
            elif cq in self.spilled and self.free_lines(cycle):
                l = self.take_line(cycle)
                self.line[l] = self.spilled.pop(cq)
                self.fill[cq] = 0
                self.close_line(l, CLOSE_TIMER, cycle)
                timer_close = timer_spill = timer_carrier = True
                self.request = None
            elif cq not in self.spilled:
                self.request = None

        # ---- lanes
        lines_limit = min(len(self.free_lines(cycle)), 4) - timer_carrier
        closes_limit = 4 - timer_close
        spills_limit = 1 - (timer_close and timer_spill)
        sum_l = sum_c = sum_s = 0
        granted = []
        seen = set()
        starved = False
        for e in self.stage:
            active = e.cq not in seen
            seen.add(e.cq)
            if not active:
                continue
            hit = e.cq in self.cq_line
            two = len(e.minis) == 2
            first_retires = e.minis[0].retires
            if hit:
                cnt = len(self.line[self.cq_line[e.cq]].minis)
                base = self.line[self.cq_line[e.cq]].base
            else:
                cnt = base = self.fill[e.cq]
            close_first = first_retires or cnt == 7
            close_second = two and e.minis[1].retires
            need_l = (0 if hit else 1) + two
            need_c = close_first + close_second
            need_s = close_first and base > 0
            sum_l += need_l
            sum_c += need_c
            sum_s += need_s
            fit = sum_l <= lines_limit and sum_c <= closes_limit and sum_s <= spills_limit
            if sum_l > lines_limit:
                starved = True
            if (need_l == 0 and need_c == 0) or fit:
                granted.append(e)
                self.apply_old(e, hit, cycle)
        for e in granted:
            self.stage.remove(e)
        if self.stage:
            r.stall_grant = getattr(r, "stall_grant", 0) + 1

        # ---- engine: drain first, else evict
        output_room = self.port.room()
        drained = False
        if self.closeq and self.closeq[0][0] <= cycle and output_room:
            l = self.closeq[0][1]
            b = self.line[l]
            reads = self.pending_macros(b.cq, 0, b.base) if b.base else []
            if not (spill_now and set(reads) & set(spill_now)):
                self.closeq.popleft()
                if reads:
                    self.macros.take(cycle, reads, "drain")
                self.port.push(cycle, Cqe(cycle, b.cq, b.minis, b.reason, b, cycle))
                self.line[l] = None
                self.closed[l] = False
                self.free.append(l)
                self.free_at[l] = cycle + 1
                drained = True
        if not drained and self.evict_wanted:
            blocked = {self.line[l].cq for _, l in self.closeq if self.line[l].base}
            victims = [l for l in range(self.n) if self.line[l] is not None and not self.closed[l]
                       and l not in stage_lines and self.line[l].cq not in blocked
                       and self.line[l].cq not in {e.cq for e in granted}]
            if victims:
                l = min(victims, key=lambda v: self.touched[v])
                b = self.line[l]
                self.spill_prev = self.pending_macros(b.cq, b.base, len(b.minis))
                if b.base == 0:
                    self.state_mem[b.cq] = b.deadline
                    self.state_write = True
                b.base = len(b.minis)
                self.spilled[b.cq] = b
                self.fill[b.cq] = b.base
                del self.cq_line[b.cq]
                self.line[l] = None
                self.free.append(l)
                self.free_at[l] = cycle + 1
        self.evict_wanted = starved or (self.request is not None and self.request in self.spilled
                                        and not self.free_lines(cycle))

        # ---- line deadlines, one line a cycle
        l = self.check
        self.check = (self.check + 1) % self.n
        b = self.line[l]
        if b is not None and not self.closed[l] and cycle - b.deadline >= 0:
            self.expired[l] = True

        # ---- sweep of spilled deadlines through the batch-state macro
        if self.sweep_read is not None:
            cq = self.sweep_read
            self.sweep_read = None
            if cq in self.spilled and cycle - self.state_mem[cq] >= 0:
                if self.request is None:
                    self.request = cq
                else:
                    self.flag[cq] = True
        cq = self.sweep
        spilled = cq in self.spilled
        move = True
        if spilled and self.flag[cq]:
            if self.request is None:
                self.request = cq
                self.flag[cq] = False
            else:
                move = False
        elif spilled:
            if state_write or self.state_write:
                move = False
            else:
                self.sweep_read = cq
                r.state_macro += 1
        if move:
            self.sweep = (self.sweep + 1) % NUM_CQ

        occupied = sum(1 for b in self.line if b is not None)
        r.peak_lines = max(r.peak_lines, occupied)
        r.peak_closed_lines = max(r.peak_closed_lines, sum(self.closed))
        r.peak_open_lines = max(r.peak_open_lines, occupied - sum(self.closed))
        r.peak_rows = max(r.peak_rows, len(self.spilled) + sum(1 for _, l in self.closeq if self.line[l].base))
        r.peak_queue = max(r.peak_queue, len(self.closeq))
        self.macros.end_cycle(cycle)

    def apply_old(self, e, hit, cycle):
        minis = list(e.minis)
        first = minis.pop(0)
        if hit:
            l = self.cq_line[e.cq]
            b = self.line[l]
            b.minis.append(first)
        else:
            l = self.take_line(cycle)
            if e.cq in self.spilled:
                b = self.spilled.pop(e.cq)
                self.fill[e.cq] = 0
            else:
                b = Batch(e.cq, [], opened=cycle, deadline=cycle + self.period + 1)
            b.minis.append(first)
            self.line[l] = b
            self.cq_line[e.cq] = l
            self.expired[l] = False
        self.touched[l] = cycle
        if first.retires or len(b.minis) == 8:
            self.close_line(l, close_reason(b.minis), cycle)
        if minis:
            second = minis[0]
            l2 = self.take_line(cycle)
            b2 = Batch(e.cq, [second], opened=cycle, deadline=cycle + self.period + 1)
            self.line[l2] = b2
            self.cq_line[e.cq] = l2
            self.expired[l2] = False
            self.touched[l2] = cycle
            if second.retires:
                self.close_line(l2, CLOSE_CONSUMED, cycle)


# ----------------------------------------------------------------------------
# Candidate: lines hold open batches only, pool rows, rotated slots
# ----------------------------------------------------------------------------

OUTPUT_PLACES = 5     # CQE register and four-entry skid
PICK_TO_ACCESS = 2    # drain, move and flushes are decided two cycles before their macro access

# Faults of the draft that a Leave can be given, each to show that its check
# fails without the review's fix
FAULTS = {
    "one_bit_order": "a line batch may drain first when its CQ's one-bit flag was clear at its close (M1)",
    "flush_drain_pick": "the flushes may take the head or the rule-2 candidate, which the drain may pick "
                        "in the same cycle (M4, N2)",
    "keep_own_row": "the drain of a line batch with base slots keeps its own row (M5)",
    "write_over_closed": "a CQ writes through into its own row while that holds a closed batch",
    "far_write_at_open": "every open of a long period writes its full deadline (M6)",
    "far_at_push": "a CQ is marked far when its write enters the queue (M7)",
    "stale_sweep_result": "a sweep result is applied to a CQ that closed meanwhile (M7)",
    "keep_timer_at_close": "a close by a lane leaves the CQ's timer state (M8)",
    "pass_over": "the pointer passes a due CQ that the stage holds (M9)",
    "keep_drain_reg": "a core reset keeps the drain picks in flight (M10)",
    "output_three": "the output holds three CQEs, the CQE register and a two-entry skid (N1)",
    "output_count_held": "a drain is picked while fewer CQEs are held than places, those on their way "
                         "not counted (N1)",
    "rule2_with_base": "rule 2 also drains a line batch with base slots, whose macros the flushes do "
                       "not see (N2)",
    "no_row_pass_over": "a flush takes a residue row that a flush took the cycle before (N2)",
    "flag_kept": "a line granted in the cycle of a flush into its own row keeps its own-row flag (N3)",
    "keep_far_write": "a close leaves its CQ's far write queued, and the write marks the CQ far in any "
                      "mode (N5)",
    "first_at_read": "the next entry of a CQ becomes first only at the macro read of its older "
                     "entry (N7)",
    "queue_pointers": "the close queue is a ring with pointers, so a drain from the middle leaves a "
                      "hole that holds its place (N8)",
    "move_after_flushes": "the move takes the flush port only when no flush does (N9)",
    "open_epoch_late": "the far deadline counts the open from the epoch after Ec - 28 (N11)",
}


class Leave(StageMixin):
    """Lines hold open batches only, closed ones leave for skid or pool.

    Pending-macro uses of access cycle M (booked in Macros), each seeing
    the uses above it as taken:

      use            decided  from
      drain read     M - 2    close queue and places
      line move      M - 2    wait count, own-row flags, the head's macros
      flushes        M - 2    closed lines, residue rows of M - 3, the head's macros
      write-through  M - 1    the grant, against the registered uses above
    """

    def __init__(self, stream, result, port, lines=16, queue=48, line_ports=2, short_ports=0,
                 writethrough=True, lines_first=False, leave_delay=1, flush_max=8,
                 age_tick=None, age_from="ready", line_wait=None, move_victim="round_robin",
                 wait_ready=False, stage_close=False, hop=False, drain_limit=None,
                 macro_limit=1, drop_one=False, head_macros="always", rule2_ahead=False,
                 residue_rows=1, flush_search=None, row_guard=False, faults=()):
        unknown = set(faults) - set(FAULTS)
        if unknown:
            raise ValueError(f"unknown faults {sorted(unknown)}")
        self.period = stream.period
        self.result = result
        self.port = port
        self.n = lines
        self.qdepth = queue
        self.ports = line_ports
        self.short_ports = short_ports
        self.writethrough = writethrough
        self.lines_first = lines_first
        self.leave_delay = leave_delay
        self.flush_max = flush_max
        self.age_tick = age_tick
        self.age_from = age_from
        self.line_wait = line_wait
        self.move_victim = move_victim
        self.wait_ready = wait_ready
        self.stage_close = stage_close
        self.hop = hop
        self.drop_one = drop_one
        self.head_rule = head_macros
        self.rule2_ahead = rule2_ahead
        self.row_guard = row_guard
        self.residue_count = residue_rows
        self.flush_search = flush_search
        self.faults = set(faults)
        self.far_period = self.period > NEAR_EPOCHS * EPOCH
        if drain_limit is None and age_tick is not None:
            # close to drain: old at the second tick, then one drain a port
            # cycle for each older entry
            drain_limit = (queue * (age_tick + 1) if age_from == "head" else 2 * age_tick + queue) + 2
        result.drain_limit = drain_limit
        result.timer_bound = True
        port.places = 3 if "output_three" in self.faults else OUTPUT_PLACES
        port.count = "held" if "output_count_held" in self.faults else "registered"
        self.macros = Macros(result, macro_limit)
        # macro contents are not cleared by a reset
        self.mem = [[None] * MACROS for _ in range(NUM_CQ)]
        self.state_mem = [0] * NUM_CQ
        self.clear()

    def clear(self):
        n = self.n
        self.line = [None] * n
        self.closed = [False] * n
        self.free_at = [0] * n
        self.own_flag = [False] * n
        self.cq_line = {}
        self.fill = [0] * NUM_CQ
        self.in_row = {}                     # cq -> open Batch held (partly) in row cq
        self.row = [None] * NUM_CQ           # None, ('own', cq), ('base', Batch), ('closed', Batch)
        self.closeq = []                     # Batch records, close order, compacting
        self.next_seq = 0
        self.where = {}                      # Batch -> ('line', l) or ('row', r)
        self.array_map = set()               # one-bit rule: CQs with a batch in the array
        self.drains = deque()                # (pick cycle, Batch, place) until the macro read
        self.writes = {}                     # access cycle -> [(row, first slot, minis)]
        self.residue = [[] for _ in range(MACROS)]   # residue rows registered last cycle
        self.flushed_rows = set()            # rows the flushes of last cycle took
        self.flush_rows = set()              # rows the flushes of this cycle take
        self.own_rows = set()                # rows the move and write-throughs of this cycle take
        self.owned_rows = set()              # and of last cycle
        self.claims = {}                     # rows taken by this cycle's decisions -> state before
        self.candidate = None                # rule-2 candidate registered last cycle
        self.predicted = False               # a rule-2 candidate was left after last cycle's pick
        self.head = None
        self.head_since = 0
        self.ready_cycles = 0
        self.wait_count = 0
        self.move_wanted = False
        self.move_next = 0
        # timer
        self.valid = [False] * NUM_CQ
        self.code = [0] * NUM_CQ
        self.bucket = [set() for _ in range(CODE_EPOCHS)]
        self.due = set()
        self.far = set()
        self.long = set()                    # code is the 28-epoch checkpoint
        self.hopping = set()                 # code is 29 epochs short of the deadline
        self.checkpoint = set()              # checkpoint passed, far write wanted
        self.writing = set()                 # writing mode, from the checkpoint to the write
        self.writeq = deque()                # (cq, deadline epoch)
        self.sweep_ptr = 0
        self.sweep_read = None
        self.sweep_last = False
        self.pick_reg = None
        self.rr = 0
        self.match = ()
        self.touched = set()
        self.open_of = {}                    # cq -> open Batch (for the model's records)
        self.macros.clear()
        self.init_stage()

    def reset(self, cycle):
        kept = self.drains
        self.clear()
        if "keep_drain_reg" in self.faults:
            self.drains = kept

    def idle(self):
        return not self.stage and not self.rowq and not self.closeq and not self.cq_line \
            and not self.in_row and not self.drains and not self.writes

    def state_errors(self, when):
        checks = (
            ("lines", any(b is not None for b in self.line) or self.cq_line),
            ("close queue", self.closeq or self.where or self.drains),
            ("rows", any(r is not None for r in self.row) or self.in_row),
            ("write-through", not all(self.row_ok(cq, self.row[cq]) for cq in range(NUM_CQ))),
            ("fill counts", any(self.fill)),
            ("due codes", any(self.valid) or self.due or self.far or self.long or self.hopping
                          or self.checkpoint or self.writing),
            ("far path", self.writeq or self.sweep_read is not None),
            ("timer pick", self.pick_reg is not None),
            ("stage", self.stage or self.rowq),
        )
        return [f"{name} not empty {when}" for name, bad in checks if bad]

    def rot(self, r, first, last):
        return [(r + k) % MACROS for k in range(first, last)]

    # ---- timer state per CQ

    def long_code(self, cycle):
        return ceil_div(cycle + CHECKPOINT_EPOCHS * EPOCH, EPOCH) % CODE_EPOCHS

    def far_epoch(self, checkpoint_epoch):
        """Far deadline in epochs, from the epoch of the checkpoint match."""
        opened = checkpoint_epoch - CHECKPOINT_EPOCHS + ("open_epoch_late" in self.faults)
        return ceil_div(opened * EPOCH + self.period, EPOCH)

    def timer_open(self, b, cycle):
        cq = b.cq
        self.open_of[cq] = b
        self.touched.add(cq)
        self.writing.discard(cq)
        if self.far_period and "far_write_at_open" in self.faults:
            self.writeq.append((cq, ceil_div(b.deadline, EPOCH)))
            self.writing.add(cq)
            self.set_code(cq, None)
            self.valid[cq] = True
            return
        if self.hop and self.far_period and self.period <= 2 * NEAR_EPOCHS * EPOCH:
            # one hop: a code 29 epochs short of the deadline, then the rest
            code = ceil_div(b.deadline - NEAR_EPOCHS * EPOCH, EPOCH) % CODE_EPOCHS
            self.hopping.add(cq)
        elif self.far_period:
            code = self.long_code(cycle)
            self.long.add(cq)
        else:
            code = ceil_div(b.deadline, EPOCH) % CODE_EPOCHS
        self.set_code(cq, code)
        self.valid[cq] = True
        if "keep_timer_at_close" not in self.faults:
            self.due.discard(cq)

    def timer_clear(self, cq, reason):
        self.touched.add(cq)
        if "keep_timer_at_close" in self.faults and reason != CLOSE_TIMER:
            return
        self.valid[cq] = False
        self.set_code(cq, None)
        self.due.discard(cq)
        self.far.discard(cq)
        self.long.discard(cq)
        self.hopping.discard(cq)
        self.checkpoint.discard(cq)
        self.writing.discard(cq)
        if "keep_far_write" not in self.faults and any(w[0] == cq for w in self.writeq):
            self.writeq = deque(w for w in self.writeq if w[0] != cq)
        if self.pick_reg == cq:
            self.pick_reg = None
        self.open_of.pop(cq, None)

    def set_code(self, cq, code):
        self.bucket[self.code[cq]].discard(cq)
        if code is not None:
            self.code[cq] = code
            self.bucket[code].add(cq)

    # ---- batches

    def open_batch(self, cq, cycle):
        b = Batch(cq, [], opened=cycle, deadline=cycle + self.period + 1, last=cycle)
        self.timer_open(b, cycle)
        return b

    def close(self, b, reason, cycle, loc):
        cq = b.cq
        b.reason = reason
        b.closed_at = cycle
        b.stamp = self.ready_cycles
        b.seq = self.next_seq
        self.next_seq += 1
        if reason != CLOSE_TIMER and cq in self.due and self.pick_reg == cq and b.held:
            self.result.due_held += 1
        if self.sweep_read is not None and self.sweep_read[0] == cq:
            self.result.reopen_hits += 1
        if cq in self.writing or any(w[0] == cq for w in self.writeq):
            self.result.write_reopens += 1
        self.timer_clear(cq, reason)
        self.closeq.append(b)
        self.where[b] = loc
        if loc[0] == "line":
            self.closed[loc[1]] = True
            self.cq_line.pop(cq, None)
            if b.base:
                self.row[cq] = ("base", b)
            b.flag = cq in self.array_map
        else:
            self.row[loc[1]] = ("closed", b)
            self.array_map.add(cq)
        self.in_row.pop(cq, None)
        self.fill[cq] = 0

    def room(self):
        if "queue_pointers" in self.faults and self.closeq:
            return self.qdepth - (self.next_seq - min(b.seq for b in self.closeq))
        return self.qdepth - len(self.closeq)

    def release_line(self, l, cycle):
        # the line is read in the next cycle, and a grant of that cycle may
        # take it
        self.line[l] = None
        self.closed[l] = False
        self.own_flag[l] = False
        self.free_at[l] = cycle + 1

    def row_ok(self, cq, state):
        if "write_over_closed" in self.faults:
            return state is None or state[0] != "own" or state == ("own", cq)
        return state is None or state == ("own", cq)

    def seen_row(self, cq):
        """Row state as the grant sees it: the decisions of its own cycle are
        not yet registered."""
        return self.claims[cq] if cq in self.claims else self.row[cq]

    def row_error(self, use, cq, row, cycle):
        kind, owner = self.row[row] or ("free", None)
        held = {"free": "no base slots", "own": f"an open batch of CQ {owner}",
                "base": "the base slots of a closed batch", "closed": "a closed batch"}[kind]
        if kind in ("base", "closed"):
            held += f" of CQ {owner.cq}"
        self.result.row_errors.append(f"{use} of CQ {cq} into row {row}, which holds {held}, at cycle {cycle}")

    def write_row(self, r, first, minis):
        for k, mini in enumerate(minis):
            self.mem[r][first + k] = mini

    def schedule_write(self, cycle, r, first, minis):
        self.writes.setdefault(cycle, []).append((r, first, list(minis)))

    def macros_free(self, cycle, macros, head_macros):
        return self.macros.free(cycle, macros) and not set(macros) & head_macros

    # ---- one cycle

    def step(self, cycle, front):
        r = self.result
        self.take_lanes(cycle, front)
        self.advance_stage(cycle)
        stage_cqs = {e.cq for e in self.stage}
        self.touched = set()
        self.ready_cycles += self.port.ready
        if cycle % EPOCH == 0:
            epoch = cycle // EPOCH % CODE_EPOCHS
            self.match = [cq for cq in self.bucket[epoch] if self.valid[cq] and cq not in self.far]
        else:
            self.match = ()

        # residue encoders on this cycle's free map, for next cycle's flushes
        residue = self.residue
        self.residue = self.residue_rows()
        self.flushed_rows = self.flush_rows
        self.flush_rows = set()
        self.owned_rows = self.own_rows
        self.own_rows = set()
        self.claims = {}

        self.accesses(cycle)
        self.decide(cycle, stage_cqs, residue, self.owned_rows | stage_cqs if self.row_guard else set())
        timer_closes = self.timer_close(cycle, stage_cqs)
        self.grant(cycle, timer_closes)
        if not self.predicted:
            # a first line batch with base 0 pushed in this cycle
            fresh = [b for b in self.closeq if b.closed_at == cycle]
            self.predicted = self.line_choice(cycle + 1, fresh, {b.cq for b in self.closeq
                                                                 if b.closed_at < cycle}) is not None
        self.timer_registers(cycle)

        occupied = sum(1 for b in self.line if b is not None)
        r.peak_lines = max(r.peak_lines, occupied)
        r.peak_closed_lines = max(r.peak_closed_lines, sum(self.closed))
        r.peak_open_lines = max(r.peak_open_lines, occupied - sum(self.closed))
        r.peak_rows = max(r.peak_rows, sum(1 for x in self.row if x is not None))
        r.peak_queue = max(r.peak_queue, len(self.closeq))
        self.macros.end_cycle(cycle)

    # ---- macro accesses of this cycle: drain reads, then writes

    def accesses(self, cycle):
        while self.drains and self.drains[0][0] + PICK_TO_ACCESS <= cycle:
            picked, b, loc = self.drains.popleft()
            self.read(b, loc, picked, cycle)
        for r, first, minis in self.writes.pop(cycle, ()):
            self.write_row(r, first, minis)

    def read(self, b, loc, picked, cycle):
        if self.where.get(b) != loc:
            self.result.leave_errors.append(f"batch of CQ {b.cq} picked for the drain at cycle {picked} "
                                            f"left its place before the read")
            return
        kind, idx = loc
        if kind == "line":
            data = [self.mem[b.cq][k] for k in range(b.base)] + b.minis[b.base:]
            if b.base and "keep_own_row" not in self.faults:
                self.row[b.cq] = None
        else:
            data = [self.mem[idx][k] for k in range(len(b.minis))]
            self.row[idx] = None
            self.array_map.discard(b.cq)
        if any(x is not y for x, y in zip(data, b.minis)):
            self.result.leave_errors.append(f"pending row of CQ {b.cq} overwritten before its drain")
        del self.where[b]
        if self.drop_one and b.cq == 1 and not getattr(self, "dropped", False):
            self.dropped = True
            self.port.push(cycle, None)
            return
        self.port.push(cycle, Cqe(cycle, b.cq, data, b.reason, b, picked + 1))

    # ---- drain pick, move and flushes of access cycle + 2, side by side

    def decide(self, cycle, stage_cqs, residue, guarded):
        entries = list(self.closeq)
        if not entries:
            self.head = None
        elif entries[0] is not self.head:
            self.head = entries[0]
            self.head_since = cycle
        reading = {b.cq for _, b, _ in self.drains} if "first_at_read" in self.faults else set()
        head = entries[0] if entries and entries[0].closed_at < cycle else None
        if not self.lines_first:
            candidate = None
        elif self.rule2_ahead:
            candidate = self.candidate if self.candidate in entries \
                and self.where[self.candidate][0] == "line" else None
        else:
            candidate = self.line_choice(cycle, entries, reading)

        # drain pick, and the head's macros as the move and flushes see them
        head_taken = head is not None
        if head is not None and self.head_rule == "predicted":
            head_taken = self.head_old(cycle, head) or not self.predicted
        choice = None
        if head is not None and self.port.room():
            choice = head if self.head_old(cycle, head) or candidate is None else candidate
            if choice is head and not head_taken and self.place_macros(head) or choice.cq in reading:
                choice = None
        if self.head_rule == "picked":
            head_taken = head is not None and choice is head
        head_macros = set(self.place_macros(head)) if head_taken else set()
        place = self.where[choice] if choice is not None else None
        later = [b for b in entries if b is not choice and b.closed_at < cycle]
        if self.rule2_ahead:
            self.candidate = self.line_choice(cycle, later, reading)
        self.predicted = self.line_choice(cycle, later, reading) is not None

        # The flushes cannot see the drain's choice, so they pass over both
        # batches that it may take.
        passed = set() if "flush_drain_pick" in self.faults else {head, candidate}
        ports = self.ports - 1               # the other port is the skid's
        moved = None
        if self.move_wanted and ports > 0 and "move_after_flushes" not in self.faults:
            moved = self.move_line(cycle, stage_cqs, head_macros)
            ports -= moved is not None
        ports = self.flush(cycle, entries, ports, passed, head_macros, residue, guarded | {moved})
        if self.move_wanted and ports > 0 and "move_after_flushes" in self.faults:
            self.move_line(cycle, stage_cqs, head_macros)
        if choice is not None:
            self.pick(choice, place, cycle)

    def head_old(self, cycle, head):
        if self.age_tick is None:
            return False
        if self.age_from == "head":
            return cycle - self.head_since >= self.age_tick
        if self.age_from == "cycle":
            return cycle // self.age_tick - head.closed_at // self.age_tick >= 2
        return self.ready_cycles // self.age_tick - head.stamp // self.age_tick >= 2

    def place_macros(self, b):
        kind, idx = self.where[b]
        if kind == "line":
            return self.rot(b.cq, 0, b.base)
        return self.rot(idx, 0, len(b.minis))

    def line_choice(self, cycle, entries, reading):
        """Rule 2: the oldest first entry whose batch is in a line with base 0."""
        seen = set(reading)
        for b in entries:
            if b.closed_at >= cycle:
                break
            line = self.where[b][0] == "line" and (b.base == 0 or "rule2_with_base" in self.faults)
            if "one_bit_order" in self.faults:
                if line and not b.flag:
                    return b
            elif line and b.cq not in seen:
                return b
            seen.add(b.cq)
        return None

    def pick(self, b, place, cycle):
        kind, idx = place
        reads = self.rot(b.cq, 0, b.base) if kind == "line" else self.rot(idx, 0, len(b.minis))
        if reads:
            self.macros.take(cycle + PICK_TO_ACCESS, reads, "drain")
        # the queue is compacting: the entry leaves at its pick
        self.closeq.remove(b)
        if kind == "line":
            self.release_line(idx, cycle)
        self.drains.append((cycle, b, (kind, idx)))
        self.port.reserve()

    def move_line(self, cycle, stage_cqs, head_macros):
        """Move the next open line batch, round-robin, into its own row."""
        best = None
        for l, b in enumerate(self.line):
            if b is None or self.closed[l] or not self.own_flag[l]:
                continue
            if b.cq in stage_cqs or b.cq == self.pick_reg:
                continue
            if self.move_victim == "round_robin":
                key = (l - self.move_next) % self.n
            else:
                key = b.last
            if best is None or key < best[2]:
                best = (l, b, key)
        if best is None:
            return None
        l, b, _ = best
        writes = self.rot(b.cq, b.base, len(b.minis))
        if not self.macros_free(cycle + PICK_TO_ACCESS, writes, head_macros):
            return None
        self.move_next = (l + 1) % self.n
        state = self.row[b.cq]
        if not (state is None and b.base == 0 or state == ("own", b.cq)):
            self.row_error("move", b.cq, b.cq, cycle)
        self.claims.setdefault(b.cq, state)
        self.own_rows.add(b.cq)
        self.macros.take(cycle + PICK_TO_ACCESS, writes, "move")
        self.schedule_write(cycle + PICK_TO_ACCESS, b.cq, b.base, b.minis[b.base:])
        b.base = len(b.minis)
        self.fill[b.cq] = b.base
        self.in_row[b.cq] = b
        self.row[b.cq] = ("own", b.cq)
        del self.cq_line[b.cq]
        self.release_line(l, cycle)
        self.result.line_moves += 1
        self.move_wanted = False
        self.wait_count = 0
        return b.cq

    def flush(self, cycle, entries, ports, passed, head_macros, residue, guarded):
        """Flushes of closed lines, oldest first. Returns the flush ports left."""
        short = self.short_ports
        looked = {"port": 0, "short": 0}
        access = cycle + PICK_TO_ACCESS
        for b in entries:
            if ports <= 0 and short <= 0:
                break
            if b.closed_at + self.leave_delay > cycle:
                break
            kind, l = self.where.get(b, (None, None))
            if kind != "line" or b in passed or len(b.minis) > self.flush_max:
                continue
            use_short = len(b.minis) <= 2 and b.base == 0 and short > 0
            if not use_short and ports <= 0:
                continue
            size = "short" if use_short else "port"
            if self.flush_search is not None:
                # candidates each port examines
                if looked[size] >= self.flush_search * (self.short_ports if use_short else 1):
                    continue
                looked[size] += 1
            if b.base:
                writes = self.rot(b.cq, b.base, len(b.minis))
                if self.macros_free(access, writes, head_macros):
                    self.macros.take(access, writes, "flush")
                    self.schedule_write(access, b.cq, b.base, b.minis[b.base:])
                    self.row[b.cq] = ("closed", b)
                    self.leave_line(b, ("row", b.cq), l, cycle)
                    ports -= 1
                continue
            row = self.find_row(access, len(b.minis), residue, head_macros, guarded)
            if row is None:
                continue
            if self.row[row] is not None:
                self.row_error("flush", b.cq, row, cycle)
            self.claims.setdefault(row, self.row[row])
            self.flush_rows.add(row)
            if row in self.cq_line:
                self.own_flag[self.cq_line[row]] = False
            self.macros.take(access, self.rot(row, 0, len(b.minis)), "flush")
            self.schedule_write(access, row, 0, b.minis)
            self.row[row] = ("closed", b)
            self.leave_line(b, ("row", row), l, cycle)
            if use_short:
                short -= 1
            else:
                ports -= 1
        return ports

    def leave_line(self, b, loc, l, cycle):
        self.where[b] = loc
        self.array_map.add(b.cq)
        self.release_line(l, cycle)

    def residue_rows(self):
        """The registered free rows of each residue, from this cycle's map.
        Rows of CQs that hold no open batch come first."""
        rows = []
        for start in range(MACROS):
            quiet = []
            busy = []
            for row in range(start, NUM_CQ, MACROS):
                if self.row[row] is None:
                    (busy if row in self.cq_line else quiet).append(row)
                    if len(quiet) == self.residue_count:
                        break
            rows.append((quiet + busy)[:self.residue_count])
        return rows

    def find_row(self, access, n, residue, head_macros, guarded):
        for start in range(MACROS):
            if not self.macros_free(access, self.rot(start, 0, n), head_macros):
                continue
            for row in residue[start]:
                if row in guarded or row in self.flush_rows:
                    continue
                if row in self.flushed_rows and "no_row_pass_over" not in self.faults:
                    continue
                return row
        return None

    # ---- timer close of the CQ picked last cycle

    def timer_close(self, cycle, stage_cqs):
        cq = self.pick_reg
        if cq is None:
            return 0
        if cq not in self.due:
            self.pick_reg = None
            return 0
        b = self.line[self.cq_line[cq]] if cq in self.cq_line else self.in_row.get(cq)
        if b is None:
            self.due.discard(cq)
            self.pick_reg = None
            return 0
        if cq in stage_cqs and not self.stage_close:
            if "pass_over" not in self.faults:
                b.held += 1
            else:
                self.pick_reg = None
                self.rr = (cq + 1) % NUM_CQ
            return 0
        if self.room() <= 0:
            self.result.timer_refusals += 1
            return 0
        if cq in stage_cqs:
            self.result.stage_timer_closes += 1
        if cq in self.cq_line:
            self.close(b, CLOSE_TIMER, cycle, ("line", self.cq_line[cq]))
        else:
            self.close(b, CLOSE_TIMER, cycle, ("row", cq))
        self.rr = (cq + 1) % NUM_CQ
        self.pick_reg = None
        return 1

    # ---- lanes

    def grant(self, cycle, timer_closes):
        free_lines = [l for l in range(self.n) if self.line[l] is None and self.free_at[l] <= cycle]
        lines_limit = min(len(free_lines), 4)
        closes_limit = 4 - timer_closes
        room = self.room()
        opens_room = 8
        if self.far_period and "far_write_at_open" in self.faults:
            opens_room = FAR_QUEUE - len(self.writeq)
        sum_l = sum_c = sum_o = 0
        seen = set()
        granted = []
        blocked = False
        starved = False
        for e in self.stage:
            if e.cq in seen:
                continue
            seen.add(e.cq)
            hit = e.cq in self.cq_line
            two = len(e.minis) == 2
            b = self.line[self.cq_line[e.cq]] if hit else self.in_row.get(e.cq)
            cnt = len(b.minis) if b else 0
            close_first = e.minis[0].retires or cnt == 7
            close_second = two and e.minis[1].retires
            own = self.row_ok(e.cq, self.seen_row(e.cq))
            # where each mini goes: line (hit or new) or through to the row
            need_l = 0
            through = []
            if not hit:
                if sum_l + need_l < lines_limit:
                    need_l += 1
                elif self.writethrough and own:
                    through.append(self.rot(e.cq, cnt, cnt + 1))
                else:
                    need_l += 1
            second_through = False
            if two:
                # the packet opens the next batch: a line, or its own row
                # when the filler's batch leaves no slot in it
                row_clear = (b is None or b.base == 0) and own
                if sum_l + need_l < lines_limit:
                    need_l += 1
                elif self.writethrough and row_clear and not through:
                    through.append(self.rot(e.cq, 0, 1))
                    second_through = True
                else:
                    need_l += 1
            need_c = close_first + close_second
            need_o = (b is None) + two
            macros_ok = all(self.macros.free(cycle + 1, m) for m in through)
            plain = need_l == 0 and need_c == 0 and not through
            fits = (sum_l + need_l <= lines_limit and sum_c + need_c <= min(closes_limit, room)
                    and macros_ok and sum_o + need_o <= opens_room)
            if plain or (not blocked and fits):
                sum_l += need_l
                sum_c += need_c
                sum_o += need_o
                for m in through:
                    self.macros.take(cycle + 1, m, "entry")
                granted.append(e)
                self.result.stage_wait_max = max(self.result.stage_wait_max, cycle - self.stage_at)
                self.apply_new(e, hit, bool(through) and not second_through, second_through,
                               cycle, free_lines)
            else:
                if not blocked and sum_l + need_l > lines_limit:
                    starved = True
                sum_l += need_l
                sum_c += need_c
                sum_o += need_o
                blocked = True
        for e in granted:
            self.stage.remove(e)
        # a line batch that has closed leaves by itself, so only a wait
        # behind open batches counts
        if not starved:
            self.wait_count = 0
        elif self.port.ready or not self.wait_ready:
            self.wait_count += 1
        self.move_wanted = self.line_wait is not None and self.wait_count >= self.line_wait

    def write_through(self, cq, slot, mini, cycle):
        # written a cycle after the grant, after every flush decided before
        state = self.row[cq]
        if not (state is None or state == ("own", cq)) and "write_over_closed" not in self.faults:
            self.row_error("write-through", cq, cq, cycle)
        self.own_rows.add(cq)
        self.schedule_write(cycle + 1, cq, slot, [mini])

    def take_line(self, cq, b, free_lines):
        l = free_lines.pop(0)
        self.line[l] = b
        self.cq_line[cq] = l
        state = self.seen_row(cq)
        self.own_flag[l] = state is None and b.base == 0 or state == ("own", cq) and b.base > 0
        if cq in self.flush_rows and "flag_kept" not in self.faults:
            self.own_flag[l] = False
        return l

    def apply_new(self, e, hit, through, second_through, cycle, free_lines):
        minis = list(e.minis)
        first = minis.pop(0)
        cq = e.cq
        if hit:
            l = self.cq_line[cq]
            b = self.line[l]
            loc = ("line", l)
        elif through:
            b = self.in_row.get(cq) or self.open_batch(cq, cycle)
            self.in_row[cq] = b
            loc = ("row", cq)
        else:
            b = self.in_row.pop(cq, None)
            if b is None:
                b = self.open_batch(cq, cycle)
            l = self.take_line(cq, b, free_lines)
            loc = ("line", l)
        b.minis.append(first)
        b.last = cycle
        if through:
            self.write_through(cq, len(b.minis) - 1, first, cycle)
            self.row[cq] = ("own", cq)
            b.base = len(b.minis)
            self.fill[cq] = b.base
        if first.retires or len(b.minis) == 8:
            self.close(b, close_reason(b.minis), cycle, loc)
        if minis:
            second = minis[0]
            b2 = self.open_batch(cq, cycle)
            b2.minis.append(second)
            if second_through:
                self.write_through(cq, 0, second, cycle)
                b2.base = 1
                self.fill[cq] = 1
                self.in_row[cq] = b2
                self.row[cq] = ("own", cq)
                loc2 = ("row", cq)
            else:
                l2 = self.take_line(cq, b2, free_lines)
                loc2 = ("line", l2)
            if second.retires:
                self.close(b2, CLOSE_CONSUMED, cycle, loc2)

    # ---- timer registers for the next cycle, latest stage first

    def timer_registers(self, cycle):
        epoch = cycle // EPOCH

        # round-robin pick, from the due flags of this cycle
        if self.pick_reg is None and self.due:
            cq = min(self.due, key=lambda c: (c - self.rr) % NUM_CQ)
            self.pick_reg = cq
            b = self.open_of.get(cq)
            if b is not None and b.picked is None:
                b.picked = cycle

        # sweep result of last cycle's read
        if self.sweep_read is not None:
            cq, deadline_epoch = self.sweep_read
            self.sweep_read = None
            if "stale_sweep_result" in self.faults or (cq in self.far and cq not in self.touched):
                if deadline_epoch <= epoch:
                    self.far.discard(cq)
                    self.long.discard(cq)
                    self.set_due(cq, cycle)
                elif deadline_epoch - epoch < NEAR_EPOCHS:
                    self.far.discard(cq)
                    self.long.discard(cq)
                    self.set_code(cq, deadline_epoch % CODE_EPOCHS)

        # batch-state macro: a far write, or a sweep read at least every
        # second cycle. A write marks far only a CQ still in writing mode.
        if self.writeq and (not self.far or self.sweep_last):
            cq, deadline_epoch = self.writeq.popleft()
            self.state_mem[cq] = deadline_epoch
            if cq in self.writing or "keep_far_write" in self.faults:
                self.far.add(cq)
                self.long.discard(cq)
                self.writing.discard(cq)
            self.sweep_last = False
            self.result.far_writes += 1
        elif self.far:
            cq = min(self.far, key=lambda c: (c - self.sweep_ptr) % NUM_CQ)
            self.sweep_read = (cq, self.state_mem[cq])
            self.sweep_ptr = (cq + 1) % NUM_CQ
            self.sweep_last = True
            self.result.sweep_reads += 1
        else:
            self.sweep_last = False

        # a CQ past its checkpoint queues its far deadline, found from the
        # epoch of the checkpoint match
        if self.checkpoint and len(self.writeq) < FAR_QUEUE:
            cq = min(self.checkpoint)
            self.checkpoint.discard(cq)
            matched = epoch - (epoch - self.code[cq]) % CODE_EPOCHS
            self.writeq.append((cq, self.far_epoch(matched)))
            if "far_at_push" in self.faults:
                self.far.add(cq)

        # compare of the codes with the epoch: due flag, or the checkpoint
        for cq in self.match:
            if cq in self.touched or not self.valid[cq] or cq in self.far:
                continue
            if cq in self.long:
                self.checkpoint.add(cq)
                self.writing.add(cq)
                self.set_code(cq, None)
            elif cq in self.hopping:
                self.hopping.discard(cq)
                self.set_code(cq, (self.code[cq] + NEAR_EPOCHS) % CODE_EPOCHS)
            else:
                self.set_due(cq, cycle)

    def set_due(self, cq, cycle):
        self.due.add(cq)
        b = self.open_of.get(cq)
        if b is not None and b.due_at is None:
            b.due_at = cycle + 1


# ----------------------------------------------------------------------------
# Candidates and evaluation
# ----------------------------------------------------------------------------

AGE_TICK = 32         # close-queue age tick, in cycles with cqe_ready high
LINE_WAIT = 8         # cycles a lane waits for a line before a line move

# Candidate A: 20 lines, two line ports (skid and one flush), lines first.
CANDIDATE_A = dict(lines=20, line_ports=2, lines_first=True, age_tick=AGE_TICK, line_wait=LINE_WAIT,
                   stage_close=True, hop=True)
# Candidate B: 24 lines, two line ports and two short flush ports (two
# slots each), lines first.
CANDIDATE_B = dict(lines=24, line_ports=2, short_ports=2, lines_first=True, age_tick=AGE_TICK,
                   line_wait=LINE_WAIT, stage_close=True, hop=True)
# B2 is B with two changes to the schedule. The head's macros count as
# taken only when a register says that the drain may take the head, and a
# flush passes over the rows that the move and write-throughs may take.
CANDIDATE_B2 = dict(CANDIDATE_B, head_macros="predicted", row_guard=True)

CONFIGS = [("old24", Old24, {}), ("A", Leave, CANDIDATE_A), ("B", Leave, CANDIDATE_B),
           ("B2", Leave, CANDIDATE_B2)]


def judge(stream, merger_class, **options):
    """Run and judge one stream. Returns (result, order passed, errors)."""
    result, expected = run(stream, merger_class, **options)
    errors = []
    for check in (lambda: check_cqes(result, expected, stream.period), lambda: check_limits(result, stream)):
        try:
            check()
        except CheckError as error:
            errors.append(str(error))
    return result, not order_errors(result, expected), errors


def evaluate(stream, merger_class, **options):
    result, _, errors = judge(stream, merger_class, **options)
    if errors:
        raise CheckError("; ".join(errors))
    return result


def cases():
    """Directed streams of the review findings, with the limits each sets."""
    workload_4000 = workload_stream("workload_4000", 4700, 4000, (499, 4000))
    workload_4000.limits = {"rate": 4.0}
    due_one_slot = due_at_once_stream(one_slot=True)
    due_one_slot.limits["timer_room"] = 0
    return [one_stride_stream(), quiet_lines_stream(300), quiet_lines_stream(5000), workload_4000,
            far_reopen_stream(), due_at_once_stream(period=1900), due_in_stage_stream(),
            due_at_once_stream(), due_one_slot] \
        + [reset_stream(k) for k in RESET_OFFSETS] \
        + [single_cq_stream()] + [ready_drop_stream(k) for k in range(1, 5)] + [empty_queue_stream()] \
        + [far_write_reopen_stream(k) for k in (0, 1)] \
        + [open_phases_stream(period) for period in (3713, 4000)] + [quiet_row_stream()]


def timer_terms(queue=48):
    """Each term of the delay from a deadline to the timer CQE, from the
    rules of candidate B, with 256 CQs due and cqe_ready high. The timer
    close goes through the stage, so a waiting lane adds no term. The far
    term is the rounding of a long batch's far deadline."""
    terms = {
        "epoch": EPOCH,                          # flag at the first boundary, seen a cycle later
        "far": EPOCH,                            # long mode only: far deadline rounded up
        "round_robin": NUM_CQ - 1,               # one timer close a cycle for the CQs ahead
        "pick": 1,
        "close_queue": 2 * AGE_TICK + queue + 2,
        "drain": 1,
        "skid": 3,
    }
    terms["total"] = sum(terms.values())
    return terms


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

HEADER = (f"{'stream':20s} {'arch':5s} {'rate':>5s} {'order':5s} {'array':>5s} {'peak':>4s} "
          f"{'drain':>5s} {'stage':>5s} {'late':>5s} {'bound':>9s}  check")


def summary(result, order, errors):
    per_cycle = sum(result.access.values()) / result.cycles
    late = "-" if result.late_max is None else f"{result.late_max:5d}"
    bound = "-" if result.late_over is None else f"{result.late_over + TIMER_WINDOW:4d}/{TIMER_WINDOW}"
    rate = "-" if result.rate is None else f"{result.rate:5.3f}"
    return (f"{result.name:20s} {result.merger:5s} {rate:>5s} {'pass' if order else 'FAIL':5s} "
            f"{per_cycle:5.2f} {result.peak_macros:4d} {result.drain_wait_max:5d} "
            f"{result.stage_wait_max:5d} {late:>5s} {bound:>9s}  "
            + ("pass" if not errors else "FAIL " + "; ".join(errors)))


def details(result):
    per_cycle = {k: v / result.cycles for k, v in sorted(result.access.items())}
    return (f"{'':20s} lines {result.peak_lines} (open {result.peak_open_lines}, closed "
            f"{result.peak_closed_lines}), rows {result.peak_rows}, queue {result.peak_queue}, "
            f"timer closes {result.timer_closes}, moves {result.line_moves}, far writes "
            f"{result.far_writes}, sweep reads {result.sweep_reads}, uses "
            + " ".join(f"{k} {v:4.2f}" for k, v in per_cycle.items()))


SCHEDULES = [
    ("B, the schedule of the section", CANDIDATE_B),
    ("B with the row guard", dict(CANDIDATE_B, row_guard=True)),
    ("B, rule-2 candidate registered a cycle ahead", dict(CANDIDATE_B, rule2_ahead=True, row_guard=True)),
    ("B, head's macros only when the drain takes it", dict(CANDIDATE_B, head_macros="picked", row_guard=True)),
    ("B2", CANDIDATE_B2),
    ("B2 without the row guard", dict(CANDIDATE_B2, row_guard=False)),
    ("B2, one flush candidate a port", dict(CANDIDATE_B2, flush_search=1)),
    ("B2, two free rows a residue", dict(CANDIDATE_B2, residue_rows=2)),
]

VARIATIONS = [
    ("age as head time, 8 cycles (M2 as worded)", dict(age_from="head", age_tick=8)),
    ("age as head time, 14 cycles", dict(age_from="head", age_tick=14)),
    ("age ticks in every cycle", dict(age_from="cycle")),
    ("no age limit", dict(age_tick=None)),
    ("line wait counted with cqe_ready high only", dict(wait_ready=True)),
    ("line wait of 16 cycles", dict(line_wait=16)),
    ("quietest line moved, not round-robin", dict(move_victim="quiet")),
    ("no line moves", dict(line_wait=None)),
    ("no age limit, no moves", dict(age_tick=None, line_wait=None)),
]

SEEDED = [("B, the schedule of the section", CANDIDATE_B), ("B2", CANDIDATE_B2),
          ("B2, no age limit", dict(CANDIDATE_B2, age_tick=None)),
          ("B2, no line moves", dict(CANDIDATE_B2, line_wait=None)),
          ("B2, no age limit, no moves", dict(CANDIDATE_B2, age_tick=None, line_wait=None))]


def rates_line(label, options, chosen):
    rates = []
    for stream in chosen:
        result, _, errors = judge(stream, Leave, **options)
        rates.append(f"{result.rate:5.3f}" + ("*" if errors else " "))
    print(f"{label:48s} " + " ".join(f"{r:>15s}" for r in rates), flush=True)


def variations():
    """Rates of the schedules and of B2 with one rule changed, and the
    stalled streams over seeds."""
    chosen = streams() + streams(True)
    print(f"{'schedule':48s} " + " ".join(f"{s.name:>15s}" for s in chosen))
    for label, options in SCHEDULES:
        rates_line(label, options, chosen)
    print(f"\n{'variation of B2':48s} " + " ".join(f"{s.name:>15s}" for s in chosen))
    for label, change in VARIATIONS:
        rates_line(label, dict(CANDIDATE_B2, **change), chosen)
    print("(* a check failed)\n")

    print("Stalled streams, mean rate over seeds 1 to 8")
    for label, options in SEEDED:
        means = []
        for index in range(4):
            rates = []
            for seed in range(1, 9):
                stream = streams(True)[index]
                stream.seed = seed
                rates.append(judge(stream, Leave, **options)[0].rate)
            means.append(sum(rates) / len(rates))
        print(f"{label:48s} " + " ".join(f"{m:15.3f}" for m in means), flush=True)

    print("\nTimer cases with one rule changed (late: most cycles after the deadline)")
    for label, change, stream in (
            ("B2, timer close through the stage", {}, due_in_stage_stream()),
            ("pointer held on a staged due CQ", dict(stage_close=False), due_in_stage_stream()),
            ("B2, one hop below 3,712 cycles, no macro", {}, due_at_once_stream(period=1900)),
            ("256 CQs at 1,900 cycles through the macro", dict(hop=False), due_at_once_stream(period=1900))):
        result, _, errors = judge(stream, Leave, **dict(CANDIDATE_B2, **change))
        print(f"{label:48s} {stream.name:22s} late {result.late_max:5d}  "
              + ("pass" if not errors else "FAIL " + "; ".join(errors)), flush=True)
    return 0


def due_phases(period, **options):
    """Due flag of a long batch after its deadline, for each open phase in
    an epoch, from the code and far deadline of a Leave. The far path is
    taken at epoch level: the sweep turns the CQ near in time, and the code
    of the far deadline matches at its epoch."""
    stream = Stream("phases", period, [[], [], [], []], {}, None, "start")
    result = Result(stream.name, "Leave")
    merger = Leave(stream, result, CqePort(stream, result), **options)
    delays = []
    for phase in range(EPOCH):
        opened = 1000 * EPOCH + phase
        deadline = opened + period + 1
        code = merger.long_code(opened)
        checkpoint = opened // EPOCH + 1
        while checkpoint % CODE_EPOCHS != code:
            checkpoint += 1
        delays.append(merger.far_epoch(checkpoint) * EPOCH + 1 - deadline)
    return delays


def main(argv):
    if argv == ["variations"]:
        return variations()
    labels = [a for a in argv if a != "cases"] or ["old24", "B", "B2"]
    configs = [c for c in CONFIGS if c[0] in labels]
    failed = 0
    print(HEADER)
    for stalls in (False, True):
        for stream in streams(stalls):
            for label, cls, options in configs:
                result, order, errors = judge(stream, cls, **options)
                result.merger = label
                failed += bool(errors)
                print(summary(result, order, errors), flush=True)
    if argv and "cases" not in argv:
        return 1 if failed else 0

    terms = {}
    for label, options in (("B", CANDIDATE_B), ("B2", CANDIDATE_B2)):
        print(f"\nDirected cases, candidate {label}")
        print(HEADER)
        for stream in cases():
            result, order, errors = judge(stream, Leave, **options)
            result.merger = label
            failed += bool(errors)
            print(summary(result, order, errors), flush=True)
            print(details(result))
            if label == "B2" and stream.name.startswith("due_at_once") and stream.period == 1000:
                terms[stream.name] = result.terms

    print("\nTimer delay from deadline to CQE, 256 CQs due at once, cqe_ready high, B2 (cycles)")
    print(f"  {'term':12s} {'by rule':>8s} " + " ".join(f"{name:>20s}" for name in terms))
    for name, bound in timer_terms().items():
        print(f"  {name:12s} {bound:8d} " + " ".join(f"{t.get(name, 0):20d}" for t in terms.values()))

    print("\nDue flag of a long batch after its deadline, all 64 open phases (cycles)")
    for period in LONG_PERIODS:
        delays = due_phases(period, **CANDIDATE_B2)
        print(f"  period {period:10d}   {min(delays):4d} to {max(delays):4d}")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main(sys.argv[1:]))
