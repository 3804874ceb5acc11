# -----------------------------------------------------------------------------
# cfm_schedule.py
# Cycle model of the scheduler and bank pipeline
# -----------------------------------------------------------------------------

import argparse
import random
from collections import deque
from dataclasses import dataclass

from cfm_model import (
    BANKS, BANK_ENTRIES, CFG_READ_THRESHOLD, CFG_WRITE_THRESHOLD, CONFIG, DEFECT,
    DESCRIPTOR, LANES, MA_ENTRY, REQUEST, RESET_THRESHOLDS, RESPONSE, TIMER_MAX,
    CCM_LM, CFG_WRITE_COUNTER, CFG_WRITE_SESSION, CLASS_CFM, CLASS_DATA, OPCODE_CCM,
    OPCODE_LBM, OPCODE_LMM, OPCODE_LMR, SESSION, CfmModel, Classified,
    bank_config, bank_request, sweep_session,
)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

SWEEP_PERIOD       = 128
SWEEP_READ         = 64
SWEEP_WRITE        = 66
EARLIEST           = 3
LATEST             = 18
BANK_MAP_SPAN      = 21
WRITE_DELAY        = 2
FANOUT_DELAY       = 2
RESPONSE_DELAY     = 4
SLOT_MODULO        = 32
SLOT_PASSED        = range(17, 32)
LANE_ONLY_WAITING  = 4
FRONT_STAGES       = 4
UNCONTENDED        = 11
RELEASE_TICK       = 260

QUEUE_DEPTH        = 8
ELASTIC_DEPTH      = 8

SEARCH_WINDOW      = sum(1 << offset for offset in range(EARLIEST, LATEST + 1))
MEP_BANK_SHIFT     = RESPONSE.fields["mep"][0] + 9


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def earliest(busy):
    free = ~busy & SEARCH_WINDOW
    if free == 0:
        return None
    return (free & -free).bit_length() - 1


def slot_distance(op, tick):
    return (CONFIG.get(op.word, "slot") - tick) % SLOT_MODULO


def sweeper_busy(cycle):
    return cycle % SWEEP_PERIOD in (SWEEP_READ, SWEEP_WRITE)

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class Flight:
    lane:       int
    order:      int
    accepted:   int
    descriptor: int
    classified: Classified | None = None
    slot:       int | None = None


@dataclass
class BankOp:
    kind:  str
    slot:  int
    entry: int
    word:  int
    lane:  int | None = None
    owner: object = None
    read:  tuple = (0, 0)

# -----------------------------------------------------------------------------
# Lane front
# -----------------------------------------------------------------------------

class LaneFront:

    def __init__(self, depth):
        self.depth = depth
        self.stages = [None] * FRONT_STAGES
        self.buffer = deque()
        self.ready = True

    # E0, E1 (MA read), E2 (MA entry) and E3 (classified, the head when the
    # buffer is empty)
    def head(self):
        return self.buffer[0] if self.buffer else self.stages[-1]

    def advance(self, taken, accepted, classify):
        if taken:
            if self.buffer:
                self.buffer.popleft()
            else:
                self.stages[-1] = None
        if self.stages[-1] is not None:
            self.buffer.append(self.stages[-1])
        check(len(self.buffer) <= self.depth, "elastic buffer overflow")

        if self.stages[-2] is not None:
            classify(self.stages[-2])
        self.stages = [accepted] + self.stages[:-1]

        # ready registered from the count after this edge
        held = len(self.buffer) + sum(stage is not None for stage in self.stages)
        self.ready = held + 1 <= self.depth

# -----------------------------------------------------------------------------
# Bank read-modify-write pipeline
# -----------------------------------------------------------------------------

class RmwPipeline:

    def __init__(self, bank):
        self.bank = bank
        self.counters = [0] * BANK_ENTRIES
        self.sessions = [0] * BANK_ENTRIES
        self.thresholds = list(RESET_THRESHOLDS)
        self.in_flight = {}
        self.write_register = None
        self.forwarded = 0

    def edge(self, cycle, issued, bank_error):
        result = None
        updating = self.in_flight.pop(cycle - WRITE_DELAY, None)
        if updating is not None:
            result = self.update(updating, bank_error)

        # macro read at the slot edge
        if issued is not None:
            check(updating is None, f"bank {self.bank} reads and writes at {cycle}")
            issued.read = (self.counters[issued.entry], self.sessions[issued.entry])
            self.in_flight[cycle] = issued
        return result

    def update(self, op, bank_error):
        counter, session = op.read
        previous = self.write_register
        if previous is not None and previous[0] == op.slot - 1 and previous[1] == op.entry:
            counter, session = previous[2], previous[3]
            self.forwarded += 1

        output = None
        writes = True
        if op.kind == "request":
            counter, session, output = bank_request(op.word, counter, session, bank_error)
        elif op.kind == "sweep":
            session, output = sweep_session(session, self.thresholds)
        else:
            config = CONFIG.unpack(op.word)
            if config["op"] in (CFG_READ_THRESHOLD, CFG_WRITE_THRESHOLD):
                code = config["entry"] & 7
                output = self.thresholds[code]
                if config["op"] == CFG_WRITE_THRESHOLD:
                    self.thresholds[code] = config["data"] & TIMER_MAX
                writes = False
            else:
                counter, session, output = bank_config(config["op"], config["data"],
                                                       counter, session)

        # write port and forwarding register
        if writes:
            self.counters[op.entry] = counter
            self.sessions[op.entry] = session
            self.write_register = (op.slot, op.entry, counter, session)
        else:
            self.write_register = None
        return op, output

# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------

class Bank:

    def __init__(self, index, queue_depth, owner):
        self.index = index
        self.queue_depth = queue_depth
        self.owner = owner
        self.queues = [deque() for _ in range(LANES)]
        self.config = deque()
        self.port = set()
        self.sweep_next = 0
        self.error = 0
        self.pipeline = RmwPipeline(index)
        self.expected = {}

    def edge(self, cycle, arrivals):
        tick = cycle % SLOT_MODULO
        issued = []

        # queue heads due or passed
        for queue in self.queues + [self.config]:
            while queue and slot_distance(queue[0], tick) in SLOT_PASSED:
                queue.popleft()
                self.error = 1
                self.owner.model.bank_error[self.index] = 1
            if queue and slot_distance(queue[0], tick) == 0:
                issued.append(queue.popleft())

        # sweeper slot
        if cycle % SWEEP_PERIOD == SWEEP_READ:
            issued.append(BankOp("sweep", cycle, self.sweep_next, 0))
            self.sweep_next = (self.sweep_next + 1) % BANK_ENTRIES

        check(len(issued) <= 1, f"bank {self.index} issues {len(issued)} operations at {cycle}")
        op = issued[0] if issued else None
        self.port.discard(cycle - 1)
        if op is not None:
            check(op.slot == cycle, f"bank {self.index} issues slot {op.slot} at {cycle}")
            for use in (cycle, cycle + WRITE_DELAY):
                check(use not in self.port, f"bank {self.index} port used twice at {use}")
                self.port.add(use)
            self.expected[cycle] = self.owner.execute(self.index, op)

        # read-modify-write against the functional model
        result = self.pipeline.edge(cycle, op, self.error)
        if result is not None:
            done, output = result
            expected = self.expected.pop(done.slot)
            if done.kind == "request":
                output |= self.index << MEP_BANK_SHIFT
            if done.kind == "sweep" and output is not None:
                output = DEFECT.pack(entry=done.entry, **output)
            check(output == expected,
                  f"bank {self.index} slot {done.slot} {done.kind}: pipeline "
                  f"{output!r} against sequential {expected!r}")

        # input register
        check(len(arrivals) <= 1, f"bank {self.index} takes {len(arrivals)} requests at {cycle}")
        for op in arrivals:
            queue = self.config if op.kind == "config" else self.queues[op.lane]
            queue.append(op)
            limit = 1 if op.kind == "config" else self.queue_depth
            check(len(queue) <= limit, f"bank {self.index} queue overflow at {cycle}")

# -----------------------------------------------------------------------------
# Scheduler and block
# -----------------------------------------------------------------------------

class CycleModel:

    def __init__(self, model=None, queue_depth=QUEUE_DEPTH, elastic_depth=ELASTIC_DEPTH,
                 ordered_lane_only=True):
        self.model = model if model is not None else CfmModel()
        self.queue_depth = queue_depth
        self.ordered_lane_only = ordered_lane_only
        self.now = RELEASE_TICK
        self.fronts = [LaneFront(elastic_depth) for _ in range(LANES)]
        self.banks = [Bank(bank, queue_depth, self) for bank in range(BANKS)]

        # reservation maps, bit i is cycle now + i
        sweeper = sum(1 << offset for offset in range(BANK_MAP_SPAN)
                      if sweeper_busy(self.now + offset))
        self.bank_map = [sweeper] * BANKS
        self.lane_map = [0] * LANES
        self.waiting = [[deque() for _ in range(BANKS)] for _ in range(LANES)]
        self.lane_only_waiting = [deque() for _ in range(LANES)]
        self.priority = [0] * BANKS
        self.last_slot = [[-1] * BANKS for _ in range(LANES)]

        self.indirect = deque()
        self.indirect_results = []
        self.indirect_free = 0
        self.in_transit = {}
        self.deliveries = {}

        # statistics and order checks
        self.accepted = [0] * LANES
        self.answered = 0
        self.latencies = []
        self.bank_order = {}
        self.any_order = {}
        self.lane_only_overtakes = 0

    # functional model at the slot
    def execute(self, bank, op):
        if op.kind == "request":
            response = self.model.execute(bank, op.word)
            self.deliver_at(op.slot + RESPONSE_DELAY, op.lane, response, op.owner)
            return response
        if op.kind == "sweep":
            check(self.model.sweep_next[bank] == op.entry, f"bank {bank} sweep order")
            return self.model.sweep(bank)
        value = self.model.configure(bank, op.word)
        self.indirect_results.append((op.owner, value))
        return value

    def deliver_at(self, cycle, lane, response, flight):
        due = self.deliveries.setdefault(cycle, [])
        check(all(other != lane for other, _, _ in due), f"lane {lane} has two responses at {cycle}")
        due.append((lane, response, flight))

    def submit_indirect(self, bank, op, entry, data=0, owner=None):
        self.indirect.append((bank, CONFIG.pack(entry=entry, op=op, data=data), owner))

    def classify(self, flight):
        flight.classified = self.model.classify(flight.lane, flight.descriptor)

    # one clock edge
    def step(self, offers):
        now = self.now

        # banks: issue, pipeline, input register
        arriving = self.in_transit.pop(now, [])
        for bank in self.banks:
            bank.edge(now, [op for target, op in arriving if target == bank.index])

        # lane output registers
        for lane, response, flight in self.deliveries.pop(now, []):
            self.answer(now, lane, response, flight)

        # reservations at E3
        for lane in range(LANES):
            for queue in self.waiting[lane]:
                while queue and queue[0] < now:
                    queue.popleft()
            while self.lane_only_waiting[lane] and self.lane_only_waiting[lane][0] < now:
                self.lane_only_waiting[lane].popleft()
        taken = self.reserve(now)

        # lane fronts
        accepted = [False] * LANES
        for lane, front in enumerate(self.fronts):
            arrival = None
            if offers[lane] is not None and front.ready:
                arrival = Flight(lane, self.accepted[lane], now, offers[lane])
                self.accepted[lane] += 1
                accepted[lane] = True
            front.advance(taken[lane], arrival, self.classify)

        # window moves to the next cycle
        top = BANK_MAP_SPAN - 1
        for bank in range(BANKS):
            self.bank_map[bank] = (self.bank_map[bank] >> 1) | (sweeper_busy(now + 1 + top) << top)
        for lane in range(LANES):
            self.lane_map[lane] >>= 1
        self.now += 1
        return accepted

    def reserve(self, now):
        taken = [False] * LANES
        claimed = set()

        # indirect access ahead of lanes
        if self.indirect and now >= self.indirect_free:
            bank, word, owner = self.indirect[0]
            offset = earliest(self.bank_map[bank] | self.bank_map[bank] >> WRITE_DELAY)
            if offset is not None:
                self.indirect.popleft()
                slot = now + offset
                self.indirect_free = slot + RESPONSE_DELAY
                self.claim_port(bank, offset)
                op = BankOp("config", slot, CONFIG.get(word, "entry"),
                            CONFIG.put(word, "slot", slot % SLOT_MODULO), owner=owner)
                self.in_transit.setdefault(now + FANOUT_DELAY, []).append((bank, op))
                claimed.add(bank)

        # lane heads
        competing = {}
        for lane, front in enumerate(self.fronts):
            head = front.head()
            if head is None:
                continue
            classified = head.classified
            if classified.bank is None:
                if len(self.lane_only_waiting[lane]) >= LANE_ONLY_WAITING:
                    continue
                busy = self.lane_map[lane]
                if self.ordered_lane_only and classified.mep is not None:
                    behind = self.last_slot[lane][classified.mep >> 9] - now
                    if behind >= 0:
                        busy |= (2 << behind) - 1
                offset = earliest(busy)
                if offset is None:
                    continue
                slot = now + offset
                self.lane_map[lane] |= 1 << offset
                self.lane_only_waiting[lane].append(slot)
                head.slot = slot
                self.deliver_at(slot + RESPONSE_DELAY, lane, classified.response, head)
                taken[lane] = True
                continue
            bank = classified.bank
            if bank in claimed or len(self.waiting[lane][bank]) >= self.queue_depth:
                continue
            busy = self.bank_map[bank] | self.bank_map[bank] >> WRITE_DELAY | self.lane_map[lane]
            offset = earliest(busy)
            if offset is not None:
                competing.setdefault(bank, []).append((lane, offset))

        # one reservation per bank, rotating priority
        for bank, entries in competing.items():
            first = self.priority[bank]
            lane, offset = min(entries, key=lambda entry: (entry[0] - first) % LANES)
            self.priority[bank] = (lane + 1) % LANES
            head = self.fronts[lane].head()
            slot = now + offset
            check(slot > self.last_slot[lane][bank],
                  f"lane {lane} bank {bank} slot {slot} after {self.last_slot[lane][bank]}")
            self.last_slot[lane][bank] = slot
            self.claim_port(bank, offset)
            self.lane_map[lane] |= 1 << offset
            self.waiting[lane][bank].append(slot)
            head.slot = slot
            word = REQUEST.put(head.classified.request, "slot", slot % SLOT_MODULO)
            op = BankOp("request", slot, REQUEST.get(word, "entry"), word, lane, head)
            self.in_transit.setdefault(now + FANOUT_DELAY, []).append((bank, op))
            taken[lane] = True
        return taken

    def claim_port(self, bank, offset):
        uses = (1 << offset) | (1 << (offset + WRITE_DELAY))
        check(self.bank_map[bank] & uses == 0, f"bank {bank} map reserved twice")
        self.bank_map[bank] |= uses

    # lane port response
    def answer(self, now, lane, response, flight):
        check(RESPONSE.get(response, "tag") == DESCRIPTOR.get(flight.descriptor, "tag"),
              f"lane {lane} response tag mismatch")
        check(now == flight.slot + RESPONSE_DELAY, f"lane {lane} response off its slot")
        self.answered += 1
        self.latencies.append((flight, now - flight.accepted))

        mep = flight.classified.mep
        if mep is None:
            return
        key = (lane, mep)
        if flight.classified.bank is not None:
            check(flight.order > self.bank_order.get(key, -1),
                  f"lane {lane} MEP {mep} bank operations answered out of order")
            self.bank_order[key] = flight.order
        if flight.order < self.any_order.get(key, -1):
            self.lane_only_overtakes += 1
            check(not self.ordered_lane_only, f"lane {lane} MEP {mep} answered out of order")
        self.any_order[key] = max(flight.order, self.any_order.get(key, -1))

    def idle(self, cycles):
        for _ in range(cycles):
            self.step([None] * LANES)

    def drain(self, limit=200):
        for _ in range(limit):
            busy = (any(front.head() is not None or any(front.stages) for front in self.fronts)
                    or self.deliveries or self.in_transit or self.indirect
                    or any(bank.pipeline.in_flight or bank.config or any(bank.queues)
                           for bank in self.banks))
            if not busy:
                break
            self.idle(1)
        check(self.answered == sum(self.accepted), "descriptors left unanswered")

    def check_state(self):
        for bank in self.banks:
            base = bank.index * BANK_ENTRIES
            pipeline = bank.pipeline
            check(pipeline.counters == self.model.counters[base:base + BANK_ENTRIES],
                  f"bank {bank.index} counters differ from sequential application")
            check(pipeline.sessions == self.model.sessions[base:base + BANK_ENTRIES],
                  f"bank {bank.index} sessions differ from sequential application")
            check(pipeline.thresholds == self.model.thresholds[bank.index],
                  f"bank {bank.index} thresholds differ")
            check(bank.error == 0, f"bank {bank.index} missed a reserved slot")

# -----------------------------------------------------------------------------
# Workloads
# -----------------------------------------------------------------------------

MEP_LEVEL = 4


def spread_tables(model):
    for lane in range(LANES):
        for handle in range(1024):
            entry = MA_ENTRY.pack(mep_valid=1, mep=(handle << 2) | lane, mep_level=MEP_LEVEL)
            model.write_ma_entry(lane, handle, entry)


def bank_descriptor(rng, handle, tag):
    kind = rng.randrange(4)
    cls = CLASS_DATA if kind < 2 else CLASS_CFM
    opcode = OPCODE_CCM if kind == 2 else OPCODE_LMM
    return DESCRIPTOR.pack(handle=handle, cls=cls, level=MEP_LEVEL, opcode=opcode,
                           dir=rng.randrange(2), seq=rng.getrandbits(32), tag=tag)


def offered(system, rng, handles):
    pending = [None] * LANES
    tags = [0] * LANES
    while True:
        for lane in range(LANES):
            if pending[lane] is None:
                pending[lane] = bank_descriptor(rng, rng.choice(handles), tags[lane])
                tags[lane] = (tags[lane] + 1) & 0xFF
        accepted = system.step(pending)
        for lane in range(LANES):
            if accepted[lane]:
                pending[lane] = None
        yield


def throughput(handles, queue_depth=QUEUE_DEPTH, elastic_depth=ELASTIC_DEPTH,
               periods=60, warmup=4, seed=1):
    system = CycleModel(queue_depth=queue_depth, elastic_depth=elastic_depth)
    spread_tables(system.model)
    rng = random.Random(seed)
    driver = offered(system, rng, handles)
    for _ in range(warmup * SWEEP_PERIOD):
        next(driver)
    start = sum(system.accepted)
    cycles = periods * SWEEP_PERIOD
    for _ in range(cycles):
        next(driver)
    count = sum(system.accepted) - start
    system.drain()
    system.check_state()
    return count * 1000 / cycles


def desc_per_kcycle(**options):
    return throughput(range(1024), **options)


def hot_bank_desc_per_kcycle(bank=5, **options):
    return throughput(range(bank * 128, bank * 128 + 128), **options)


def uncontended_latency(gap=21):
    system = CycleModel()
    spread_tables(system.model)
    rng = random.Random(2)
    table = {}
    for bank in range(BANKS):
        for lane in range(LANES):
            handle = bank * 128 + 5
            base = (system.now // SWEEP_PERIOD + 1) * SWEEP_PERIOD
            for index in range(SWEEP_PERIOD):
                system.idle(base + index * gap - system.now)
                offers = [None] * LANES
                offers[lane] = bank_descriptor(rng, handle, index & 0xFF)
                check(system.step(offers)[lane], "uncontended descriptor refused")
            system.drain()
    for flight, latency in system.latencies:
        key = (flight.accepted % SWEEP_PERIOD, flight.lane)
        table.setdefault(key, {})[flight.classified.bank] = latency
    check(all(len(banks) == BANKS for banks in table.values()), "a phase misses a bank")
    check(len(table) == SWEEP_PERIOD * LANES, "an arrival phase was not covered")
    system.check_state()
    maximum = max(max(banks.values()) for banks in table.values())
    spread = max(max(banks.values()) - min(banks.values()) for banks in table.values())
    slow = sorted({phase for (phase, _), banks in table.items() if max(banks.values()) > UNCONTENDED})
    return maximum, spread, slow


HOT_MEPS = (1, 2, 3, 512 + 3, 3 * 512 + 4, 7 * 512 + 9, 7 * 512 + 10, 2 * 512 + 40)
MIP_HANDLE = 8
INVALID_HANDLE = 9
SESSION_RMEP = 100


def mixed_tables(model):
    for lane in range(LANES):
        for handle, mep in enumerate(HOT_MEPS):
            model.write_ma_entry(lane, handle, MA_ENTRY.pack(
                mep_valid=1, mep=mep, mep_level=MEP_LEVEL, up=(lane + handle) & 1))
        model.write_ma_entry(lane, MIP_HANDLE, MA_ENTRY.pack(mip_mask=1 << MEP_LEVEL))


def mixed_descriptor(rng, tag):
    handle = rng.choice((0, 0, 0, 1, 1, 2, 3, 4, 5, 6, 7))
    cls = CLASS_CFM
    level = MEP_LEVEL
    opcode = OPCODE_CCM
    lm = 0
    choice = rng.randrange(10)
    if choice < 3:
        cls = CLASS_DATA
    elif choice == 3:
        level = MEP_LEVEL + 2
    elif choice < 6:
        rmep = SESSION_RMEP + handle if rng.random() < 0.8 else 7
        lm = CCM_LM.pack(rmep=rmep, interval=1, rdi=int(rng.random() < 0.1))
    elif choice == 6:
        opcode = rng.choice((OPCODE_LMM, OPCODE_LMR))
    elif choice == 7:
        level = rng.choice((MEP_LEVEL - 1, MEP_LEVEL))
        opcode = OPCODE_LBM
    elif choice == 8:
        cls = rng.choice((2, 3))
    else:
        handle = rng.choice((MIP_HANDLE, INVALID_HANDLE))
        opcode = rng.choice((OPCODE_LBM, OPCODE_CCM))
    return DESCRIPTOR.pack(handle=handle, cls=cls, level=level, opcode=opcode,
                           dir=rng.randrange(2), seq=rng.getrandbits(32), lm=lm, tag=tag)


def random_indirect(system, rng):
    mep = rng.choice(HOT_MEPS)
    bank, entry = mep >> 9, mep & (BANK_ENTRIES - 1)
    op = rng.randrange(7)
    if op == CFG_WRITE_COUNTER:
        data = rng.getrandbits(128)
    elif op == CFG_WRITE_SESSION:
        data = SESSION.pack(rmep=SESSION_RMEP + HOT_MEPS.index(mep), interval=1,
                            timer=rng.randrange(4), loc=rng.randrange(2))
    elif op == CFG_WRITE_THRESHOLD:
        data = rng.randrange(1, 4)
    else:
        data = 0
    if op in (CFG_READ_THRESHOLD, CFG_WRITE_THRESHOLD):
        entry = 1
    system.submit_indirect(bank, op, entry, data)


def mixed_traffic(seed=3, cycles=8000, ordered_lane_only=True):
    system = CycleModel(ordered_lane_only=ordered_lane_only)
    mixed_tables(system.model)
    rng = random.Random(seed)

    # enabled sessions and short thresholds
    for index, mep in enumerate(HOT_MEPS):
        session = SESSION.pack(rmep=SESSION_RMEP + index, interval=1)
        system.submit_indirect(mep >> 9, CFG_WRITE_SESSION, mep & (BANK_ENTRIES - 1), session)
    for bank in sorted({mep >> 9 for mep in HOT_MEPS}):
        system.submit_indirect(bank, CFG_WRITE_THRESHOLD, 1, 1)

    pending = [None] * LANES
    tags = [0] * LANES
    events = 0
    for cycle in range(cycles):
        quiet = cycles // 2 <= cycle < cycles // 2 + 3 * SWEEP_PERIOD
        for lane in range(LANES):
            if pending[lane] is None and not quiet and rng.random() < 0.8:
                pending[lane] = mixed_descriptor(rng, tags[lane])
                tags[lane] = (tags[lane] + 1) & 0xFF
        if not system.indirect and rng.random() < 0.03:
            random_indirect(system, rng)
        pending_before = system.model.irq_pending
        accepted = system.step(pending)
        events += system.model.irq_pending != pending_before
        if system.model.irq_pending and rng.random() < 0.01:
            system.model.interrupt_cycle(clear=system.model.irq_pending)
        for lane in range(LANES):
            if accepted[lane]:
                pending[lane] = None
    system.drain()
    system.check_state()

    rows = {flight.classified.row for flight, _ in system.latencies}
    return dict(
        answered=system.answered,
        rows=rows,
        forwarded=sum(bank.pipeline.forwarded for bank in system.banks),
        indirect=len(system.indirect_results),
        events=events,
        lane_only_overtakes=system.lane_only_overtakes,
        latency_max=max(latency for _, latency in system.latencies),
    )


def main():
    parser = argparse.ArgumentParser(description="Scheduler cycle model figures")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--elastic-depth", type=int, default=ELASTIC_DEPTH)
    arguments = parser.parse_args()
    options = dict(queue_depth=arguments.queue_depth, elastic_depth=arguments.elastic_depth)
    print(f"desc_per_kcycle          {desc_per_kcycle(**options):8.1f}")
    print(f"hot_bank_desc_per_kcycle {hot_bank_desc_per_kcycle(**options):8.1f}")
    maximum, spread, slow = uncontended_latency()
    print(f"latency_uncontended_max  {maximum:8d}")
    print(f"latency_bank_spread      {spread:8d}")
    print(f"phases at 11             {slow}")


if __name__ == "__main__":
    main()
