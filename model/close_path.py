# ============================================================================
# close_path.py  -  Cycle model of the merger's close path
# ============================================================================
"""Cycle model of the completion merger's close path.

Old24 is the merger of today, with closed batches held in their lines until
the CQE port takes them. Leave is the revised close path, in which a closed
batch leaves its line for the skid or for a row of the pending array. Both
share the front end and the CQE port, and every run is judged by
check_cqes().

Run from the repository root: python3 -m model.close_path [old24 A B]
"""

import random
import sys
from collections import deque
from dataclasses import dataclass, field

from model.fanworm import CLOSE_CONSUMED, CLOSE_FULL, CLOSE_TIMER, Context, descriptor, place, bits

NUM_CQ = 256
MACROS = 8
CREDITS = 12          # collector entries per port
ALLOW_LIMIT = 9       # accept_allow when credits used <= 9 (fw_cpl_collect)
POP_DELAY = 8         # accept to collector head; the grant follows 2 cycles later
PLACE_DELAY = 8       # accept to placement at the pins (the bench's clock)
TIMER_WINDOW = 600
TIMER_SLACK = 64
EPOCH = 64            # coarse timer granularity of the candidate


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    name: str
    period: int
    ports: list                      # per port: list of (queue, length)
    contexts: dict                   # queue -> Context
    window: tuple                    # (offset from reference, length)
    reference: str                   # 'first_placement' or 'start'
    cqe_ready: str = "always"        # or 'random' (tb random_cqe_ready)
    seed: int = 1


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


def cq_stream(name, queues, stalls=False):
    contexts = {}
    for index in range(queues):
        contexts[index + 1280] = Context(enable=1, stride_code=0, buffer_code=11, cq=index,
                                         wqe=0, producer=50)
    ports = [[((p + 4 * s) % queues + 1280, 64) for s in range(1600)] for p in range(4)]
    return Stream(name, 300, ports, contexts, (100, 1400), "start",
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


def check_cqes(result, expected, period):
    """Judge a run. expected: cq -> list of Mini in stream order."""
    errors = []
    per_cycle = {}
    for cqe in result.cqes:
        per_cycle[cqe.cycle] = per_cycle.get(cqe.cycle, 0) + 1
    crowded = [c for c, n in per_cycle.items() if n > 1]
    if crowded:
        errors.append(f"{len(crowded)} cycles with more than one CQE (first {min(crowded)})")
    got = {}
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
        if cqe.reason == CLOSE_TIMER and cqe.cycle < cqe.minis[0].placed + period - 2:
            errors.append(f"timer close of CQ {cqe.cq} before its deadline")
        got.setdefault(cqe.cq, []).extend(m.seq for m in cqe.minis)
    for cq in set(expected) | set(got):
        want = [m.seq for m in expected.get(cq, [])]
        have = got.get(cq, [])
        if have != want:
            errors.append(f"CQ {cq}: {len(have)} mini-CQEs out, {len(want)} in, order or count differs")
    if result.macro_overuse:
        errors.append(f"{result.macro_overuse} macro-cycles with more than one access")
    if errors:
        raise CheckError("; ".join(errors[:4]) + (f" (+{len(errors) - 4})" if len(errors) > 4 else ""))


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

@dataclass
class Cqe:
    cycle: int
    cq: int
    minis: list
    reason: int


@dataclass
class Result:
    name: str
    merger: str
    rate: float = 0.0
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
    max_macro_per_cycle: int = 0
    timer_late_max: int = 0
    timer_late_count: int = 0
    timer_closes: int = 0
    cycles: int = 0
    stall_cycles: int = 0
    state_macro: int = 0         # batch-state macro accesses (old)
    state_macro_peak_wait: int = 0


# ----------------------------------------------------------------------------
# Front end and run loop
# ----------------------------------------------------------------------------

class FrontEnd:
    """Ports, per-port credits, bank caches and collector FIFOs."""

    def __init__(self, stream):
        self.stream = stream
        self.contexts = dict(stream.contexts)
        self.next_step = [0] * 4
        self.used = [0] * 4                 # credits used
        self.accepts = [deque() for _ in range(4)]   # accept cycles not yet counted
        self.pops = [deque() for _ in range(4)]
        self.fifo = [deque() for _ in range(4)]
        self.cache = [deque() for _ in range(4)]     # LRU of 8 queues per bank
        self.bank_busy = [0] * 4
        self.expected = {}
        self.accept_log = []
        self.first_accept = None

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
            queue, length = self.stream.ports[port][self.next_step[port]]
            cache = self.cache[port]
            if queue in cache:
                cache.remove(queue)
            else:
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
    """Output ring of three (CQE register and two-entry skid)."""

    def __init__(self, stream, result, ports_per_cycle=1):
        self.ring = deque()
        self.inflight = []       # (cycle it lands, Cqe)
        self.rng = random.Random(stream.seed)
        self.mode = stream.cqe_ready
        self.ready = True
        self.result = result
        self.per_cycle = ports_per_cycle

    def room(self):
        return len(self.ring) + len(self.inflight) <= 2

    def push(self, cycle, cqe):
        self.inflight.append((cycle + 1, cqe))

    def step(self, cycle):
        if self.mode == "random":
            self.ready = self.rng.randrange(100) < (97 if self.ready else 5)
        if not self.ready:
            self.result.stall_cycles += 1
        if self.ready:
            for _ in range(self.per_cycle):
                if self.ring and self.ring[0].cycle <= cycle:
                    cqe = self.ring.popleft()
                    cqe.cycle = cycle
                    self.result.cqes.append(cqe)
        landed = [c for c in self.inflight if c[0] <= cycle]
        self.inflight = [c for c in self.inflight if c[0] > cycle]
        for when, cqe in landed:
            cqe.cycle = when + 1
            self.ring.append(cqe)


class Macros:
    """Per-cycle access record of the eight pending macros."""

    def __init__(self, result, limit=1):
        self.result = result
        self.use = [0] * MACROS
        self.limit = limit

    def free(self, macros):
        return all(self.use[m] < self.limit for m in macros)

    def take(self, macros, kind):
        for m in macros:
            self.use[m] += 1
        self.result.access[kind] = self.result.access.get(kind, 0) + len(macros)

    def end_cycle(self):
        n = sum(1 for u in self.use if u)
        self.result.busy_macro_cycles += n
        self.result.full_cycles += n == MACROS
        self.result.macro_overuse += sum(1 for u in self.use if u > 1)
        self.result.max_macro_per_cycle = max(self.result.max_macro_per_cycle, max(self.use))
        self.use = [0] * MACROS


def run(stream, merger_class, limit_cycles=200000, **options):
    result = Result(stream.name, merger_class.__name__)
    front = FrontEnd(stream)
    port = CqePort(stream, result, options.pop("ports_per_cycle", 1))
    merger = merger_class(stream, result, port, **options)
    cycle = 0
    stall_before = []
    while cycle < limit_cycles:
        stall_before.append(result.stall_cycles)
        port.step(cycle)
        front.step(cycle)
        merger.step(cycle, front)
        front.trim(cycle)
        cycle += 1
        if front.done() and merger.idle() and not port.ring and not port.inflight \
                and cycle > (front.first_accept or 0) + 4 * stream.period + 2000:
            break
    result.cycles = cycle
    # rate over the bench's window
    offset, length = stream.window
    if stream.reference == "first_placement":
        start = front.first_accept + PLACE_DELAY + offset - PLACE_DELAY
    else:
        start = front.first_accept + offset
    result.rate = sum(1 for c in front.accept_log if start <= c < start + length) / length
    # timer lateness as the bench counts it
    for cqe in result.cqes:
        if cqe.reason == CLOSE_TIMER:
            result.timer_closes += 1
            first = cqe.minis[0]
            stalls = stall_before[min(cqe.cycle, len(stall_before) - 1)] - \
                stall_before[min(first.placed, len(stall_before) - 1)]
            latest = first.placed + stream.period + TIMER_WINDOW + TIMER_SLACK + stalls
            if cqe.cycle > latest:
                result.timer_late_count += 1
                result.timer_late_max = max(result.timer_late_max, cqe.cycle - latest)
    return result, front.expected


# ----------------------------------------------------------------------------
# Batches and the stage, shared
# ----------------------------------------------------------------------------

@dataclass
class Batch:
    cq: int
    minis: list
    base: int = 0           # slots held in the pending array
    opened: int = 0         # grant cycle of the first mini
    deadline: int = 0
    reason: int = 0
    closed_at: int = -1


class StageMixin:
    """Row, spare and stage of four lanes (fw_merger), in groups."""

    def init_stage(self):
        self.rowq = deque()      # groups taken from the collector: row, then spare
        self.stage = []          # entries still waiting for a grant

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
            self.macros.take(self.spill_prev, "evict")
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
                    self.macros.take(reads, "drain")
                self.port.push(cycle, Cqe(cycle, b.cq, b.minis, b.reason))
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
        self.macros.end_cycle()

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

class Leave(StageMixin):
    """Lines hold open batches only, closed ones leave for skid or pool."""

    def __init__(self, stream, result, port, lines=16, queue=48, line_ports=2,
                 writethrough=True, leave_delay=1, macro_limit=1, drop_one=False,
                 timer_per_cycle=1, lines_first=False, flush_max=8, short_ports=0):
        self.period = stream.period
        self.result = result
        self.port = port
        self.n = lines
        self.qdepth = queue
        self.ports = line_ports
        self.writethrough = writethrough
        self.leave_delay = leave_delay
        self.drop_one = drop_one
        self.timer_per_cycle = timer_per_cycle
        self.lines_first = lines_first
        self.flush_max = flush_max
        self.short_ports = short_ports
        self.line = [None] * lines
        self.closed = [False] * lines
        self.free_at = [0] * lines
        self.cq_line = {}
        self.fill = [0] * NUM_CQ
        self.in_row = {}                     # cq -> open Batch held (partly) in row cq
        self.row = [None] * NUM_CQ           # None, ('own', cq), ('closed', Batch)
        self.closeq = deque()                # Batch records, close order
        self.where = {}                      # id(Batch) -> ('line', l) or ('row', r)
        self.due_at = {}                     # cq -> cycle its due flag is set
        self.due = set()
        self.pick = 0
        self.macros = Macros(result, macro_limit)
        self.row_wait = 0
        self.init_stage()

    def idle(self):
        return not self.stage and not self.rowq and not self.closeq and not self.cq_line \
            and not self.in_row

    def rot(self, r, first, last):
        return [(r + k) % MACROS for k in range(first, last)]

    def free_line(self, cycle):
        for l in range(self.n):
            if self.line[l] is None and self.free_at[l] <= cycle:
                return l
        return None

    def open_batch(self, cq, cycle):
        b = Batch(cq, [], opened=cycle, deadline=cycle + self.period + 1)
        # due flag at the first epoch boundary at or after the deadline,
        # registered once
        self.due_at[cq] = -(-b.deadline // EPOCH) * EPOCH + 1
        return b

    def close(self, b, reason, cycle, loc):
        b.reason = reason
        b.closed_at = cycle
        self.due_at.pop(b.cq, None)
        self.due.discard(b.cq)
        self.closeq.append(b)
        self.where[id(b)] = loc
        if loc[0] == "line":
            self.closed[loc[1]] = True
            self.cq_line.pop(b.cq, None)
        else:
            self.row[loc[1]] = ("closed", b)
        self.in_row.pop(b.cq, None)
        self.fill[b.cq] = 0

    def step(self, cycle, front):
        r = self.result
        self.take_lanes(cycle, front)
        self.advance_stage(cycle)
        stage_cqs = {e.cq for e in self.stage}
        ports = self.ports

        # ---- 1. drain into the skid: the head of the close queue, or with
        # lines_first the oldest closed batch still in a line whose CQ has
        # no older batch waiting
        if self.closeq and self.port.room():
            b = self.closeq[0]
            if self.lines_first:
                waiting = set()
                for c in self.closeq:
                    kind, _ = self.where[id(c)]
                    if kind == "line" and c.cq not in waiting and c.closed_at + self.leave_delay <= cycle:
                        b = c
                        break
                    waiting.add(c.cq)
            kind, idx = self.where[id(b)]
            if b.closed_at + self.leave_delay <= cycle:
                if kind == "line":
                    reads = self.rot(b.cq, 0, b.base)
                    if ports >= 1 and self.macros.free(reads):
                        self.macros.take(reads, "drain")
                        ports -= 1
                        self.release_line(idx, cycle)
                        if b.base:
                            self.row[b.cq] = None
                        self.emit(b, cycle)
                else:
                    reads = self.rot(idx, 0, len(b.minis))
                    if self.macros.free(reads):
                        self.macros.take(reads, "drain")
                        self.row[idx] = None
                        self.emit(b, cycle)

        # ---- 2. timer: due flags, then one timer close a cycle
        for cq, at in list(self.due_at.items()):
            if at <= cycle:
                self.due.add(cq)
        timer_closes = 0
        if self.due and len(self.closeq) < self.qdepth:
            order = sorted(self.due, key=lambda c: (c - self.pick) % NUM_CQ)
            for cq in order:
                if timer_closes >= self.timer_per_cycle or len(self.closeq) >= self.qdepth:
                    break
                if cq in stage_cqs:
                    continue
                if cq in self.cq_line:
                    l = self.cq_line[cq]
                    self.close(self.line[l], CLOSE_TIMER, cycle, ("line", l))
                elif cq in self.in_row:
                    self.close(self.in_row[cq], CLOSE_TIMER, cycle, ("row", cq))
                else:
                    self.due.discard(cq)
                    continue
                self.pick = (cq + 1) % NUM_CQ
                timer_closes += 1

        # ---- 3. lanes
        free_lines = [l for l in range(self.n) if self.line[l] is None and self.free_at[l] <= cycle]
        lines_limit = min(len(free_lines), 4)
        closes_limit = 4 - timer_closes
        room = self.qdepth - len(self.closeq)
        sum_l = sum_c = 0
        seen = set()
        granted = []
        blocked = False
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
            # where each mini goes: line (hit or new) or through to the row
            need_l = 0
            through = []
            if not hit:
                if sum_l + need_l < lines_limit:
                    need_l += 1
                elif self.writethrough and self.row_ok(e.cq):
                    through.append(self.rot(e.cq, cnt, cnt + 1))
                else:
                    need_l += 1
            second_through = False
            if two:
                # the packet opens the next batch: a line, or its own row
                # when the filler's batch leaves no slot in it
                row_clear = (b is None or b.base == 0) and self.row_ok(e.cq)
                if sum_l + need_l < lines_limit:
                    need_l += 1
                elif self.writethrough and row_clear and not through:
                    through.append(self.rot(e.cq, 0, 1))
                    second_through = True
                else:
                    need_l += 1
            need_c = close_first + close_second
            macros_ok = all(self.macros.free(m) for m in through)
            plain = need_l == 0 and need_c == 0 and not through
            if plain or (not blocked and sum_l + need_l <= lines_limit
                         and sum_c + need_c <= min(closes_limit, room) and macros_ok):
                sum_l += need_l
                sum_c += need_c
                for m in through:
                    self.macros.take(m, "entry")
                granted.append(e)
                self.apply_new(e, hit, bool(through) and not second_through, second_through,
                               cycle, free_lines)
            else:
                sum_l += need_l
                sum_c += need_c
                blocked = True
        for e in granted:
            self.stage.remove(e)

        # ---- 4. closed batches leave their lines: flush into the pool.
        # A short port reads the first two slots of a line only.
        short = self.short_ports
        for b in list(self.closeq):
            if ports <= 0 and short <= 0:
                break
            kind, l = self.where[id(b)]
            if kind != "line" or b.closed_at + self.leave_delay > cycle:
                continue
            if len(b.minis) > self.flush_max:
                continue
            use_short = len(b.minis) <= 2 and b.base == 0 and short > 0
            if not use_short and ports <= 0:
                continue
            if b.base:
                writes = self.rot(b.cq, b.base, len(b.minis))
                if self.macros.free(writes):
                    self.macros.take(writes, "flush")
                    self.row[b.cq] = ("closed", b)
                    self.where[id(b)] = ("row", b.cq)
                    self.release_line(l, cycle)
                    ports -= 1
                continue
            row = self.find_row(len(b.minis))
            if row is None:
                continue
            self.macros.take(self.rot(row, 0, len(b.minis)), "flush")
            self.row[row] = ("closed", b)
            self.where[id(b)] = ("row", row)
            self.release_line(l, cycle)
            if use_short:
                short -= 1
            else:
                ports -= 1

        occupied = sum(1 for b in self.line if b is not None)
        r.peak_lines = max(r.peak_lines, occupied)
        r.peak_closed_lines = max(r.peak_closed_lines, sum(self.closed))
        r.peak_open_lines = max(r.peak_open_lines, occupied - sum(self.closed))
        r.peak_rows = max(r.peak_rows, sum(1 for x in self.row if x is not None))
        r.peak_queue = max(r.peak_queue, len(self.closeq))
        self.macros.end_cycle()

    def row_ok(self, cq):
        state = self.row[cq]
        return state is None or state == ("own", cq)

    def find_row(self, n):
        """A free row whose rotation puts n slots on free macros, rows not
        owned by a CQ with an open batch. Rows of quiet CQs are used first."""
        for start in range(MACROS):
            if not self.macros.free(self.rot(start, 0, n)):
                continue
            for row in range(start, NUM_CQ, MACROS):
                if self.row[row] is None and row not in self.in_row and row not in self.cq_line:
                    return row
            for row in range(start, NUM_CQ, MACROS):
                if self.row[row] is None and row not in self.in_row:
                    return row
        return None

    def release_line(self, l, cycle):
        self.line[l] = None
        self.closed[l] = False
        self.free_at[l] = cycle + 1

    def emit(self, b, cycle):
        self.closeq.remove(b)
        self.where.pop(id(b))
        if self.drop_one and b.cq == 1 and not getattr(self, "dropped", False):
            self.dropped = True
            return
        self.port.push(cycle, Cqe(cycle, b.cq, b.minis, b.reason))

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
            self.row[cq] = ("own", cq)
            loc = ("row", cq)
        else:
            l = free_lines.pop(0)
            b = self.in_row.pop(cq, None)
            if b is None:
                b = self.open_batch(cq, cycle)
            self.line[l] = b
            self.cq_line[cq] = l
            loc = ("line", l)
        b.minis.append(first)
        if through:
            b.base = len(b.minis)
            self.fill[cq] = b.base
        if first.retires or len(b.minis) == 8:
            self.close(b, close_reason(b.minis), cycle, loc)
        if minis:
            second = minis[0]
            b2 = self.open_batch(cq, cycle)
            b2.minis.append(second)
            if second_through:
                b2.base = 1
                self.fill[cq] = 1
                self.in_row[cq] = b2
                self.row[cq] = ("own", cq)
                loc2 = ("row", cq)
            else:
                l2 = free_lines.pop(0)
                self.line[l2] = b2
                self.cq_line[cq] = l2
                loc2 = ("line", l2)
            if second.retires:
                self.close(b2, CLOSE_CONSUMED, cycle, loc2)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def summary(result):
    per_cycle = {k: v / result.cycles for k, v in result.access.items()}
    return (f"{result.name:16s} {result.merger:6s} rate {result.rate:5.3f}  lines {result.peak_lines:2d} "
            f"(open {result.peak_open_lines:2d}, closed {result.peak_closed_lines:2d})  rows {result.peak_rows:3d}  "
            f"queue {result.peak_queue:3d}  late {result.timer_late_max:4d} ({result.timer_late_count}/"
            f"{result.timer_closes})  macro use {result.busy_macro_cycles / result.cycles / MACROS:4.2f} "
            f"full {result.full_cycles / result.cycles:4.2f}  "
            + " ".join(f"{k} {v:4.2f}" for k, v in sorted(per_cycle.items())))


def evaluate(stream, merger_class, **options):
    result, expected = run(stream, merger_class, **options)
    check_cqes(result, expected, stream.period)
    return result


# Candidate A: 20 lines, two line ports (skid and one flush), lines first.
CANDIDATE_A = dict(lines=20, line_ports=2, lines_first=True)
# Candidate B: 24 lines, two line ports and two short flush ports (two
# slots each), lines first.
CANDIDATE_B = dict(lines=24, line_ports=2, short_ports=2, lines_first=True)

CONFIGS = [("old24", Old24, {}), ("A", Leave, CANDIDATE_A), ("B", Leave, CANDIDATE_B)]


def main(argv):
    configs = [c for c in CONFIGS if not argv or c[0] in argv]
    failed = 0
    for stalls in (False, True):
        for stream in streams(stalls):
            for label, cls, options in configs:
                try:
                    result = evaluate(stream, cls, **options)
                    result.merger = label
                    print(summary(result), flush=True)
                except CheckError as error:
                    failed += 1
                    print(f"{stream.name:16s} {label:6s} CHECK FAIL {error}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main(sys.argv[1:]))
