#!/usr/bin/env python3
import argparse
import sys

LANES = 16
WARPS = 8
REGS = 64
MASK = 0xFFFFFFFF
CEILING = 63

NONE, WRITE_BACK, LOAD = 0, 1, 2


# REGISTER MAPPING

def group(reg):
    return reg & 1


def bank(reg):
    return 4 * (reg & 1) + ((reg >> 1) & 3)


def pattern(tag):
    return tuple((tag * 0x9E3779B1 + lane) & MASK for lane in range(LANES))


# INSTRUCTION WORD

def encode_op(warp, srcs=(), dst=0, dkind=0, info=0):
    padded = list(srcs) + [0] * (3 - len(srcs))
    return ((info & MASK) | padded[0] << 32 | padded[1] << 38 | padded[2] << 44
            | len(srcs) << 50 | dst << 52 | dkind << 58 | warp << 61)


class Op:
    def __init__(self, word):
        self.word = word
        self.info = word & MASK
        self.nsrc = (word >> 50) & 3
        self.srcs = [(word >> shift) & 63 for shift in (32, 38, 44)][:self.nsrc]
        self.dst = (word >> 52) & 63
        self.warp = (word >> 61) & 7
        dkind = (word >> 58) & 7

        # reserved codes 010 and 011 fold onto 000 and 001
        if dkind & 4:
            self.kind, self.count = LOAD, (dkind & 3) + 1
        elif dkind & 1:
            self.kind, self.count = WRITE_BACK, 0
        else:
            self.kind, self.count = NONE, 0

    def reads(self):
        merged = []
        for slot, reg in enumerate(self.srcs):
            for read in merged:
                if read[0] == reg:
                    read[1].append(slot)
                    break
            else:
                merged.append((reg, [slot]))
        return merged


# ISSUE BUFFER

class IssueBuffer:
    def __init__(self):
        self.entries = []

    @property
    def ready(self):
        return len(self.entries) <= 1

    def head(self):
        return self.entries[0] if self.entries else None

    def update(self, bound, accepted):
        if bound:
            self.entries.pop(0)
        if accepted is not None:
            self.entries.append(accepted)


# OUTSTANDING COUNTS AND READ GROUPS

class Tracker:
    def __init__(self):
        self.counts = [[0, 0] for _ in range(WARPS)]
        self.read_group = [0] * WARPS

    def busy(self):
        bits = 0
        for warp in range(WARPS):
            for grp in range(2):
                if self.counts[warp][grp]:
                    bits |= 1 << (2 * warp + grp)
        return bits

    def collides(self, op):
        groups = {group(reg) for reg in op.srcs}
        if op.kind == WRITE_BACK:
            groups.add(group(op.dst))
        return any(self.counts[op.warp][grp] for grp in groups)

    def over_ceiling(self, op):
        if op.kind != LOAD:
            return False
        return self.counts[op.warp][group(op.dst)] + op.count > CEILING

    def is_swap(self, op):
        return op.nsrc > 0 and group(op.srcs[0]) != self.read_group[op.warp]

    def bind(self, op):
        swap = self.is_swap(op)
        if op.nsrc:
            self.read_group[op.warp] = group(op.srcs[0])
        return swap

    def update(self, load, granted_return):
        orphan = False

        # An orphan is judged on the count before this edge, so a load bound
        # in the same cycle does not absorb it.
        if granted_return is not None:
            warp, reg = granted_return[0], granted_return[1]
            if self.counts[warp][group(reg)]:
                self.counts[warp][group(reg)] -= 1
            else:
                orphan = True
        if load is not None:
            self.counts[load.warp][group(load.dst)] += load.count
        return orphan


# BANK ARBITER

class Arbiter:
    def resolve(self, write_bank, return_bank, reads):
        taken = set()
        if write_bank is not None:
            taken.add(write_bank)
        return_granted = return_bank is not None and return_bank not in taken
        if return_granted:
            taken.add(return_bank)

        granted, lost = [], []
        for read in reads:
            if bank(read[0]) in taken:
                lost.append(read)
            else:
                taken.add(bank(read[0]))
                granted.append(read)
        return return_granted, granted, lost


# WRITE PATH

class WritePath:
    def __init__(self):
        self.regs = [[None] * REGS for _ in range(WARPS)]
        self.sampled = None
        self.returns = []
        self.performing = []

    @property
    def ready(self):
        return len(self.returns) <= 1

    def head(self):
        return self.returns[0] if self.returns else None

    def perform(self):
        done = {WRITE_BACK: 0, LOAD: 0}
        for source, (warp, reg, data) in self.performing:
            self.regs[warp][reg] = data
            done[source] += 1
        self.performing = []
        return done

    def read(self, warp, reg):
        return self.regs[warp][reg]


# DISPATCH

class Dispatch:
    KIND_CODE = {NONE: 0, WRITE_BACK: 1, LOAD: 2}

    def __init__(self):
        self.schedule = {}
        self.valid = 0
        self.warp = 0
        self.dst = 0
        self.kind = 0
        self.info = 0
        self.src = [None, None, None]
        self.op = None

    def post(self, edge, op, operands):
        assert edge not in self.schedule
        self.schedule[edge] = (op, operands)

    def update(self, edge):
        entry = self.schedule.pop(edge, None)
        if entry is None:
            self.valid = 0
            return False
        op, operands = entry
        self.valid = 1
        self.op = op
        self.warp, self.dst, self.info = op.warp, op.dst, op.info
        self.kind = self.KIND_CODE[op.kind]
        for slot in range(op.nsrc):
            self.src[slot] = operands[slot]
        return True


# CORE

COUNTERS = ("DISPATCHED", "LOAD_RETURNS", "WRITE_BACKS", "HOLD_CYCLES",
            "SWAP_POINTS", "SWAP_HOLD_CYCLES", "READ_RETRIES", "CYCLES")


class PoyangRF:
    def __init__(self, collectors=2):
        self.collectors = collectors
        self.issue = IssueBuffer()
        self.tracker = Tracker()
        self.arbiter = Arbiter()
        self.write = WritePath()
        self.dispatch = Dispatch()
        self.waiting = None
        self.granted_last = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.orphan = 0
        self.ceiling = 0
        self.cycle = 0

    @property
    def iss_ready(self):
        return int(self.issue.ready)

    @property
    def lr_ready(self):
        return int(self.write.ready)

    @property
    def iss_busy(self):
        return self.tracker.busy()

    def clock(self, iss=None, lr=None, wb=None):
        count = self.counters

        # head check
        head = self.issue.head()
        bind = False
        if head is not None:
            collides = self.tracker.collides(head)
            ceiling = self.tracker.over_ceiling(head)
            single = self.collectors == 1 and self.granted_last
            if collides or ceiling:
                count["HOLD_CYCLES"] += 1
            if collides and self.tracker.is_swap(head):
                count["SWAP_HOLD_CYCLES"] += 1
            if ceiling:
                self.ceiling = 1
            waiting = self.waiting is not None
            bind = not (collides or ceiling or single or waiting)

        # bank requests
        if self.waiting is not None:
            requester, reads, operands = self.waiting
        elif bind:
            requester, reads, operands = head, head.reads(), [None, None, None]
        else:
            requester, reads, operands = None, [], None
        wb_sampled = self.write.sampled
        lr_head = self.write.head()
        return_granted, granted, lost = self.arbiter.resolve(
            bank(wb_sampled[1]) if wb_sampled else None,
            bank(lr_head[1]) if lr_head else None,
            reads)
        count["READ_RETRIES"] += len(lost)

        # edge updates
        edge = self.cycle + 1

        # Writes granted at the previous edge land before this edge's reads
        # are captured, which gives write-before-read for earlier grants.
        done = self.write.perform()
        count["WRITE_BACKS"] += done[WRITE_BACK]
        count["LOAD_RETURNS"] += done[LOAD]

        for reg, slots in granted:
            data = self.write.read(requester.warp, reg)
            for slot in slots:
                operands[slot] = data

        if wb_sampled is not None:
            self.write.performing.append((WRITE_BACK, wb_sampled))
        if return_granted:
            self.write.performing.append((LOAD, lr_head))

        # collector and dispatch slot
        granted_waiting = self.waiting is not None and bool(granted)
        if requester is not None:
            if lost:
                self.waiting = (requester, lost, operands)
            else:
                self.waiting = None
                self.dispatch.post(edge + 3, requester, operands)
        if bind and self.tracker.bind(head):
            count["SWAP_POINTS"] += 1
        self.granted_last = bind or granted_waiting

        # counts
        load = head if bind and head.kind == LOAD else None
        if self.tracker.update(load, lr_head if return_granted else None):
            self.orphan = 1

        # buffers and write-back sampling
        iss_accepted = iss is not None and self.issue.ready
        lr_accepted = lr is not None and self.write.ready
        self.issue.update(bind, Op(iss) if iss_accepted else None)
        if return_granted:
            self.write.returns.pop(0)
        if lr_accepted:
            self.write.returns.append(tuple(lr))
        self.write.sampled = tuple(wb) if wb is not None else None

        if self.dispatch.update(edge):
            count["DISPATCHED"] += 1
        count["CYCLES"] += 1
        self.cycle = edge
        return iss_accepted, lr_accepted


# SUSTAINED WORKLOAD

LOAD_COUNT = 4
RETURN_DELAY = 20
LANE_DELAY = 6


def R(grp, bank_index, row):
    return grp + 2 * bank_index + 8 * row


ARITHMETIC = (
    ((0, 0), (1, 0), (2, 0), 4),
    ((0, 1), (1, 1), (2, 1), 5),
    ((1, 2), (2, 2), (0, 2), 6),
    ((2, 3), (0, 3), (1, 3), 7),
)


# short loop: slot, then the sources' (bank, row) and the load row or the
# write-back (bank, row)
SHORT_LOOP = (
    (((0, 7),), 0),
    (((0, 0), (1, 0), (2, 0)), (3, 2)),
    (((0, 1), (1, 1), (2, 1)), (3, 3)),
    (((1, 0), (2, 1), (0, 0)), (3, 4)),
    (((1, 7),), 1),
    (((2, 0), (0, 1), (1, 1)), (3, 5)),
    (((0, 0), (2, 1), (1, 0)), (3, 6)),
    (((1, 1), (0, 0), (2, 0)), (3, 7)),
)

# loop length: iterations
LOOPS = {16: 16, 8: 32}


def short_loop_op(warp, iteration, slot):
    g = iteration % 2
    h = 1 - g
    info = warp << 16 | iteration << 8 | slot
    sources, target = SHORT_LOOP[slot]
    srcs = [R(g, bank_index, row) for bank_index, row in sources]
    if len(srcs) == 1:
        dkind = 0b100 | (LOAD_COUNT - 1)
        return encode_op(warp, srcs, R(h, 0, target), dkind, info)
    return encode_op(warp, srcs, R(g, *target), 1, info)


def loop_op(warp, iteration, slot, slots=16):
    if slots == 8:
        return short_loop_op(warp, iteration, slot)
    g = iteration % 2
    h = 1 - g
    info = warp << 16 | iteration << 8 | slot

    # loads in slots 0, 4, 8 and 12
    if slot % 4 == 0:
        load = slot // 4
        dkind = 0b100 | (LOAD_COUNT - 1)
        return encode_op(warp, [R(g, load % 3, 7)], R(h, 0, load), dkind, info)

    # three-source instructions in the other slots
    k = slot - slot // 4 - 1
    *sources, row = ARITHMETIC[k % 4]
    srcs = [R(g, bank_index, src_row) for bank_index, src_row in sources]
    return encode_op(warp, srcs, R(g, 3, row), 1, info)


LONE_WARP = 7
LONE_INFO = 0x80000000


class Workload:
    def __init__(self, collectors, slots=16):
        self.rf = PoyangRF(collectors)
        self.length = LOOPS[slots] * slots
        self.program = [[Op(loop_op(warp, i, s, slots)) for i in range(LOOPS[slots])
                         for s in range(slots)] for warp in range(WARPS)]
        self.next_index = [0] * WARPS
        self.offer = None
        self.last_warp = LONE_WARP
        self.marked = None
        self.lane_writes = {}
        self.memory = []
        self.loop_started = False

        self.lone_accepted = None
        self.lone_captured = None
        self.first_issue = None
        self.last_dispatch = None
        self.first_return = None
        self.last_return = None
        self.loop_dispatched = 0
        self.returns_accepted = 0

    # scheduler

    def would_collide(self, op, busy):
        groups = {group(reg) for reg in op.srcs}
        if op.kind == WRITE_BACK:
            groups.add(group(op.dst))
        for grp in groups:
            if busy >> (2 * op.warp + grp) & 1:
                return True
            if self.marked == (op.warp, grp):
                return True
        return False

    def choose(self):
        busy = self.rf.iss_busy
        for step in range(1, WARPS + 1):
            warp = (self.last_warp + step) % WARPS
            if self.next_index[warp] >= self.length:
                continue
            op = self.program[warp][self.next_index[warp]]
            if not self.would_collide(op, busy):
                return op
        return None

    # lanes and memory

    def observe(self, n):
        rf = self.rf
        if not rf.dispatch.valid:
            return
        op = rf.dispatch.op
        if op.info == LONE_INFO:
            self.lone_captured = n + 1
            return
        self.loop_dispatched += 1
        self.last_dispatch = n
        if op.kind == WRITE_BACK and op.nsrc == 3:
            total = tuple(sum(lanes) & MASK for lanes in zip(*rf.dispatch.src))
            self.lane_writes[n + LANE_DELAY] = (op.warp, op.dst, total)
        elif op.kind == LOAD:
            for k in range(op.count):
                reg = op.dst + 2 * k
                data = pattern(0x10000 + (op.info << 6) + reg)
                self.memory.append((n + RETURN_DELAY, op.warp, reg, data))

    def run(self, limit=200000):
        rf = self.rf
        setup_writes = WARPS * REGS
        lone_offer_cycle = setup_writes + 2
        total = WARPS * self.length
        n = 0
        while True:
            if n >= limit:
                raise RuntimeError("workload did not finish")
            self.observe(n)
            finished = (self.loop_dispatched == total and not self.memory
                        and not rf.write.returns and not rf.write.performing
                        and not self.lane_writes and rf.write.sampled is None)
            if finished:
                break

            # set-up write-backs, then lane write-backs
            if n < setup_writes:
                wb = (n // REGS, n % REGS, pattern(n))
            else:
                wb = self.lane_writes.pop(n, None)

            # issue: lone instruction first, loop once it is captured
            if self.lone_accepted is None and n >= lone_offer_cycle:
                self.offer = Op(encode_op(LONE_WARP, [R(0, 0, 0), R(0, 1, 0),
                                                      R(0, 2, 0)], 0, 0, LONE_INFO))
            elif self.lone_captured is not None and n >= self.lone_captured:
                self.loop_started = True
            if self.loop_started and self.offer is None:
                self.offer = self.choose()

            lr = None
            if self.memory and self.memory[0][0] <= n:
                lr = self.memory[0][1:]

            iss_accepted, lr_accepted = rf.clock(
                self.offer.word if self.offer else None, lr, wb)
            edge = n + 1

            self.marked = None
            if iss_accepted:
                op = self.offer
                self.offer = None
                if op.info == LONE_INFO:
                    self.lone_accepted = edge
                else:
                    if self.first_issue is None:
                        self.first_issue = edge
                    self.next_index[op.warp] += 1
                    self.last_warp = op.warp
                    if op.kind == LOAD:
                        self.marked = (op.warp, group(op.dst))
            if lr_accepted:
                self.memory.pop(0)
                self.returns_accepted += 1
                if self.first_return is None:
                    self.first_return = edge
                self.last_return = edge
            n += 1
        return self.report()

    def report(self):
        dispatch_window = self.last_dispatch - self.first_issue + 1
        return_window = self.last_return - self.first_return + 1
        counters = self.rf.counters
        return {
            "dispatch_rate_pct": 100 * self.loop_dispatched // dispatch_window,
            "load_return_rate_pct": 100 * self.returns_accepted // return_window,
            "latency_cycles": self.lone_captured - self.lone_accepted,
            "instructions": self.loop_dispatched,
            "load_returns": self.returns_accepted,
            "dispatch_window_cycles": dispatch_window,
            "load_return_window_cycles": return_window,
            "hold_cycles": counters["HOLD_CYCLES"],
            "swap_hold_cycles": counters["SWAP_HOLD_CYCLES"],
            "read_retries": counters["READ_RETRIES"],
            "swap_points": counters["SWAP_POINTS"],
            "total_cycles": counters["CYCLES"],
        }


def print_report(collectors, slots, result):
    print(f"collectors {collectors}, loop of {slots}")
    for name in ("dispatch_rate_pct", "load_return_rate_pct", "latency_cycles"):
        print(f"FIGURE {name} {result[name]}")
    for name, value in result.items():
        if not name.endswith(("_pct", "latency_cycles")):
            print(f"{name} {value}")


# DIRECTED SCENARIOS

class Bench:
    def __init__(self, collectors=2):
        self.rf = PoyangRF(collectors)
        self.ops = []
        self.returns = []
        self.writes = {}
        self.dispatches = []
        self.accepted = []
        self.ready = []
        self.busy = []

    def preload(self, warp, reg, data):
        self.rf.write.regs[warp][reg] = data

    def run(self, cycles):
        rf = self.rf
        for n in range(cycles):
            if rf.dispatch.valid:
                self.dispatches.append((n, rf.dispatch.info, list(rf.dispatch.src)))
            self.ready.append(rf.iss_ready)
            self.busy.append(rf.iss_busy)
            iss = self.ops[0][1] if self.ops and self.ops[0][0] <= n else None
            lr = self.returns[0][1:] if self.returns and self.returns[0][0] <= n else None
            iss_accepted, lr_accepted = rf.clock(iss, lr, self.writes.get(n))
            if iss_accepted:
                self.ops.pop(0)
                self.accepted.append(n + 1)
            if lr_accepted:
                self.returns.pop(0)
        return self

    def cycles_of(self, info=None):
        return [c for c, i, _ in self.dispatches if info is None or i == info]


def three(warp, info, regs=(0, 2, 4), dst=0, dkind=0):
    return encode_op(warp, list(regs), dst, dkind, info)


def scenario_lone():
    bench = Bench()
    bench.ops = [(0, three(0, 1))]
    bench.run(12)
    lone = bench.cycles_of(1)
    capture = lone[0] + 1
    bare = Bench()
    bare.ops = [(0, encode_op(0, [], 0, 0, 2))]
    bare.run(12)
    return [
        ("lone instruction latency", capture - bench.accepted[0], 5),
        ("lone instruction dispatch cycle", lone, [5]),
        ("sourceless instruction dispatch cycle", bare.cycles_of(2), [5]),
    ]


def scenario_same_bank():
    # r0 and r8 share bank 0, r0 twice is one read
    pair = Bench()
    pair.preload(0, 0, pattern(1))
    pair.preload(0, 8, pattern(2))
    pair.ops = [(0, three(0, 1, (0, 8, 2))), (0, three(1, 2, (2, 4, 6)))]
    pair.run(12)
    same = Bench()
    same.preload(0, 0, pattern(1))
    same.ops = [(0, three(0, 1, (0, 0, 2))), (0, three(1, 2, (2, 4, 6)))]
    same.run(12)
    chain = Bench()
    chain.ops = [(0, three(0, 1, (0, 8, 16))), (0, three(1, 2, (2, 4, 6)))]
    chain.run(14)
    return [
        ("same-bank pair dispatch cycles", pair.cycles_of(), [6, 7]),
        ("same-bank pair read retries", pair.rf.counters["READ_RETRIES"], 1),
        ("same-bank pair operand b", pair.dispatches[0][2][1], pattern(2)),
        ("same-register pair dispatch cycles", same.cycles_of(), [5, 6]),
        ("same-register pair read retries", same.rf.counters["READ_RETRIES"], 0),
        ("same-register pair operands a and b",
         same.dispatches[0][2][0] == same.dispatches[0][2][1] == pattern(1), True),
        ("three in one bank dispatch cycles", chain.cycles_of(), [7, 8]),
        ("three in one bank read retries", chain.rf.counters["READ_RETRIES"], 3),
    ]


def scenario_load_holds_reader():
    # load of one into r1 (group 1), then a reader of r1, then warp 1 filler
    bench = Bench()
    bench.preload(0, 1, pattern(7))
    bench.ops = [(0, encode_op(0, [0], 1, 0b100, 1)),
                 (0, encode_op(0, [1], 0, 0, 2)),
                 (0, three(1, 3)),
                 (0, three(1, 4))]
    bench.returns = [(10, 0, 1, pattern(8))]
    bench.run(24)
    busy_bit = [b >> 1 & 1 for b in bench.busy]
    return [
        ("load dispatch cycle", bench.cycles_of(1), [5]),
        ("reader dispatch cycle", bench.cycles_of(2), [16]),
        ("reader sees returned data", bench.dispatches[1][2][0], pattern(8)),
        ("fillers behind the reader", bench.cycles_of(3) + bench.cycles_of(4), [17, 18]),
        ("iss_busy[1] high cycles", [c for c, b in enumerate(busy_bit) if b],
         list(range(2, 12))),
        ("iss_ready low cycles", [c for c, r in enumerate(bench.ready) if not r],
         list(range(3, 13))),
        ("hold cycles", bench.rf.counters["HOLD_CYCLES"], 10),
        ("orphan flag", bench.rf.orphan, 0),
    ]


def scenario_write_ordering():
    # write-back sampled at the acceptance edge of a reader of that register
    first = Bench()
    first.preload(0, 0, pattern(1))
    first.writes = {0: (0, 0, pattern(2))}
    first.ops = [(0, three(0, 1))]
    first.run(10)

    # write-back and orphan load return to one register in one cycle
    order = Bench()
    order.preload(2, 5, pattern(3))
    order.writes = {0: (2, 5, pattern(4))}
    order.returns = [(0, 2, 5, pattern(5))]
    order.ops = [(5, encode_op(2, [5], 0, 0, 1))]
    order.run(14)
    return [
        ("write-back first, read one cycle later", first.cycles_of(), [6]),
        ("read sees the write-back", first.dispatches[0][2][0], pattern(2)),
        ("read retries behind the write-back", first.rf.counters["READ_RETRIES"], 1),
        ("load return value remains", order.dispatches[0][2][0], pattern(5)),
        ("reader after both writes", order.cycles_of(), [10]),
        ("orphan flag", order.rf.orphan, 1),
        ("count stays at zero", order.rf.iss_busy, 0),
        ("write-backs and load returns written",
         (order.rf.counters["WRITE_BACKS"], order.rf.counters["LOAD_RETURNS"]), (1, 1)),
    ]


def scenario_one_collector():
    results = []
    for collectors, expected in ((1, list(range(5, 20, 2))), (2, list(range(5, 13))),
                                 (3, list(range(5, 13)))):
        bench = Bench(collectors)
        bench.ops = [(0, three(k, k + 1)) for k in range(8)]
        bench.run(24)
        results.append((f"{collectors} collector dispatch cycles", bench.cycles_of(), expected))
    return results


def selftest():
    failures = 0
    for scenario in (scenario_lone, scenario_same_bank, scenario_load_holds_reader,
                     scenario_write_ordering, scenario_one_collector):
        for name, got, expected in scenario():
            verdict = "ok" if got == expected else "FAIL"
            if got != expected:
                failures += 1
                print(f"{verdict} {name}: got {got}, expected {expected}")
            else:
                print(f"{verdict} {name}")
    print(f"selftest {'passed' if not failures else f'failed ({failures})'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--collectors", type=int, choices=(1, 2, 3))
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--loop", type=int, choices=(8, 16), help="loop length; both by default")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.all:
        counts = (1, 2, 3)
    elif args.collectors:
        counts = (args.collectors,)
    else:
        parser.error("give --collectors N, --all or --selftest")
    lengths = (args.loop,) if args.loop else (16, 8)
    for slots in lengths:
        for collectors in counts:
            print_report(collectors, slots, Workload(collectors, slots).run())
    return 0


if __name__ == "__main__":
    sys.exit(main())
