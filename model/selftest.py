#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# selftest.py
# Self-test of the reference and cycle models
# -----------------------------------------------------------------------------

import math
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfm_model import *              # noqa: E402,F403
import cfm_schedule as schedule      # noqa: E402

# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------

CASES = []
FIGURES = []


class Expect:

    def __init__(self):
        self.count = 0

    def __call__(self, condition, message):
        self.count += 1
        if not condition:
            raise AssertionError(message)

    def equal(self, actual, wanted, message):
        self(actual == wanted, f"{message}: got {actual!r}, expected {wanted!r}")


def case(function):
    CASES.append(function)
    return function

# -----------------------------------------------------------------------------
# Fixtures
# -----------------------------------------------------------------------------

LEVEL          = 4
DOWN_HANDLE    = 1
MIP_HANDLE     = 2
INVALID_HANDLE = 3
UP_HANDLE      = 4
MEP_DOWN       = 0x2A5
MEP_UP         = 0x7FF
RMEP           = 0x1234


def fixture():
    model = CfmModel()
    model.write_ma_entry(0, DOWN_HANDLE, MA_ENTRY.pack(mep_valid=1, mep=MEP_DOWN, mep_level=LEVEL))
    model.write_ma_entry(0, UP_HANDLE, MA_ENTRY.pack(mep_valid=1, mep=MEP_UP, mep_level=LEVEL, up=1))
    model.write_ma_entry(0, MIP_HANDLE, MA_ENTRY.pack(mip_mask=1 << 3))
    return model


def desc(handle=DOWN_HANDLE, cls=CLASS_CFM, level=LEVEL, opcode=OPCODE_CCM, direction=0,
         seq=0, lm=0, tag=0x5A):
    return DESCRIPTOR.pack(handle=handle, cls=cls, level=level, opcode=opcode, dir=direction,
                           seq=seq, lm=lm, tag=tag)


def ccm_lm(rmep=RMEP, interval=1, rdi=0):
    return CCM_LM.pack(rmep=rmep, interval=interval, rdi=rdi)


def raised(response):
    bits = FLAGS.unpack(RESPONSE.get(response, "flags"))
    return {name for name, value in bits.items() if value}


def counter(model, mep):
    return COUNTER.unpack(model.counters[mep])


def session(model, mep):
    return SESSION.unpack(model.sessions[mep])


def set_session(model, mep, **fields):
    model.sessions[mep] = SESSION.pack(**fields)


def sweep_to(model, mep):
    bank = mep >> 9
    while model.sweep_next[bank] != mep & (BANK_ENTRIES - 1):
        model.sweep(bank)
    return model.sweep(bank)

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

@case
def layouts(expect):
    rng = random.Random(11)
    widths = {DESCRIPTOR: 96, RESPONSE: 128, MA_ENTRY: 32, COUNTER: 128, SESSION: 64,
              REQUEST: 77, CONFIG: 145, DEFECT: 12, FLAGS: 10}
    for layout, width in widths.items():
        covered = sum(size for _, size in layout.fields.values())
        expect.equal(covered, width, f"{layout.name} fields cover the word")
        for _ in range(50):
            word = rng.getrandbits(width)
            expect.equal(layout.pack(**layout.unpack(word)), word, f"{layout.name} round trip")

    expect.equal(DESCRIPTOR.fields["tag"], (88, 8), "descriptor tag")
    expect.equal(DESCRIPTOR.fields["lm"], (56, 32), "descriptor lm")
    expect.equal(RESPONSE.fields["seq"], (74, 32), "response seq")
    expect.equal(RESPONSE.fields["flags"], (118, 10), "response flags")
    expect.equal(SESSION.fields["timer"], (16, 28), "session timer")
    expect.equal(REQUEST.fields["rdi"], (76, 1), "request rdi")
    expect.equal(CONFIG.fields["data"], (17, 128), "config data")
    expect.equal(DEFECT_FIRST.fields["pending"], (31, 1), "DEFECT_FIRST pending")
    try:
        DESCRIPTOR.pack(cls=4)
        expect(False, "pack takes a value wider than its field")
    except ValueError:
        expect(True, "pack refuses a value wider than its field")

# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

@case
def row_1_other_ethertype(expect):
    model = fixture()
    result = model.classify(0, desc(cls=2, direction=0))
    expect.equal((result.row, result.bank), (1, None), "class 2 with a MEP")
    response = result.response
    expect.equal(RESPONSE.get(response, "action"), ACTION_FORWARD, "action")
    expect.equal(RESPONSE.get(response, "mep"), MEP_DOWN, "MEP index")
    expect.equal(raised(response), {"mep_rx"}, "flags")
    expect.equal(RESPONSE.get(response, "txfcl") | RESPONSE.get(response, "seq"), 0, "counters")

    response = model.descriptor(0, desc(handle=INVALID_HANDLE, cls=3))
    expect.equal(raised(response), {"no_mep"}, "class 3 without a MEP")
    expect.equal(model.counters[MEP_DOWN], 0, "no counter touched")


@case
def row_2_mip_copy(expect):
    model = fixture()
    for opcode in (OPCODE_LBM, OPCODE_LTM):
        result = model.classify(0, desc(handle=MIP_HANDLE, level=3, opcode=opcode))
        expect.equal(result.row, 2, "MIP at the frame's level")
        expect.equal(RESPONSE.get(result.response, "action"), ACTION_COPY_CPU, "action")
        expect.equal(raised(result.response), {"no_mep", "mip_hit"}, "flags")
        expect.equal(RESPONSE.get(result.response, "mep"), 0, "MEP field")


@case
def row_3_no_mep(expect):
    model = fixture()
    cases = [
        (desc(handle=MIP_HANDLE, level=3, opcode=OPCODE_CCM), {"no_mep"}),
        (desc(handle=MIP_HANDLE, level=5, opcode=OPCODE_LBM), {"no_mep"}),
        (desc(handle=MIP_HANDLE, cls=CLASS_DATA), {"no_mep"}),
        (desc(handle=INVALID_HANDLE, opcode=OPCODE_LBM), {"no_mep", "invalid"}),
    ]
    for word, wanted in cases:
        result = model.classify(0, word)
        expect.equal((result.row, result.bank), (3, None), "row")
        expect.equal(RESPONSE.get(result.response, "action"), ACTION_FORWARD, "action")
        expect.equal(raised(result.response), wanted, "flags")


@case
def row_4_data(expect):
    model = fixture()
    response = model.descriptor(0, desc(cls=CLASS_DATA, direction=0))
    expect.equal(raised(response), {"mep_rx"}, "down MEP receives from the wire")
    expect.equal(RESPONSE.get(response, "rxfcl"), 1, "RxFCl counted")
    response = model.descriptor(0, desc(cls=CLASS_DATA, direction=1))
    expect.equal(raised(response), set(), "down MEP transmit")
    expect.equal(RESPONSE.get(response, "txfcl"), 1, "TxFCl counted")
    expect.equal(RESPONSE.get(response, "mep"), MEP_DOWN, "MEP index with bank filled in")

    result = model.classify(0, desc(level=LEVEL + 1, opcode=OPCODE_LBM, direction=0))
    expect.equal((result.row, REQUEST.get(result.request, "op")), (4, OP_DATA_RX), "CFM above level")
    model.execute(result.bank, result.request)
    expect.equal(counter(model, MEP_DOWN)["rxfcl"], 2, "CFM above level counted as data")

    response = model.descriptor(0, desc(handle=UP_HANDLE, cls=CLASS_DATA, direction=1))
    expect.equal(raised(response), {"mep_rx"}, "up MEP receives frames sent towards the wire")
    expect.equal(counter(model, MEP_UP)["rxfcl"], 1, "up MEP RxFCl")
    expect.equal(RESPONSE.get(response, "action"), ACTION_FORWARD, "data forwarded")


@case
def row_5_below_level(expect):
    model = fixture()
    for direction, wanted in ((0, {"level", "mep_rx"}), (1, {"level"})):
        result = model.classify(0, desc(level=LEVEL - 1, direction=direction))
        expect.equal((result.row, result.bank), (5, None), "lane-only drop")
        expect.equal(RESPONSE.get(result.response, "action"), ACTION_DROP, "action")
        expect.equal(raised(result.response), wanted, "flags")
        expect.equal(RESPONSE.get(result.response, "mep"), MEP_DOWN, "MEP index")


@case
def row_6_ccm(expect):
    model = fixture()
    response = model.descriptor(0, desc(direction=0, seq=0))
    expect.equal(RESPONSE.get(response, "action"), ACTION_INTERCEPT, "received CCM intercepted")
    expect.equal(raised(response), {"mep_rx"}, "in-sequence CCM on a disabled session")
    expect.equal(counter(model, MEP_DOWN)["rx_seq"], 1, "expected sequence advanced")

    response = model.descriptor(0, desc(direction=0, seq=7))
    expect.equal(raised(response), {"mep_rx", "seq_error"}, "sequence gap flagged")
    expect.equal(RESPONSE.get(response, "seq"), 1, "expected sequence before the update")
    expect.equal(counter(model, MEP_DOWN)["rx_seq"], 8, "expected sequence follows the frame")

    response = model.descriptor(0, desc(direction=1, seq=99))
    expect.equal(RESPONSE.get(response, "action"), ACTION_FORWARD, "own CCM forwarded")
    expect.equal(raised(response), set(), "transmit CCM flags")
    response = model.descriptor(0, desc(direction=1))
    expect.equal(RESPONSE.get(response, "seq"), 1, "transmit sequence before the update")
    expect.equal(counter(model, MEP_DOWN)["tx_seq"], 2, "transmit sequence advanced")


@case
def row_7_loss_measurement(expect):
    model = fixture()
    model.counters[MEP_DOWN] = COUNTER.pack(txfcl=10, rxfcl=20, tx_seq=30, rx_seq=40)
    set_session(model, MEP_DOWN, rmep=RMEP, interval=1, rdi=1, ack=1)
    before = model.counters[MEP_DOWN], model.sessions[MEP_DOWN]

    response = model.descriptor(0, desc(opcode=OPCODE_LMM, direction=0))
    fields = RESPONSE.unpack(response)
    expect.equal(fields["action"], ACTION_INTERCEPT, "received LMM intercepted")
    expect.equal((fields["txfcl"], fields["rxfcl"], fields["seq"]), (10, 20, 40), "counters read")
    expect.equal(raised(response), {"mep_rx", "rdi"}, "session flags reported")

    response = model.descriptor(0, desc(opcode=OPCODE_LMR, direction=1))
    expect.equal(RESPONSE.get(response, "action"), ACTION_FORWARD, "transmitted LMR forwarded")
    expect.equal(RESPONSE.get(response, "seq"), 30, "transmit side reports tx_seq")
    expect.equal((model.counters[MEP_DOWN], model.sessions[MEP_DOWN]), before, "LM read changes nothing")


@case
def row_8_other_opcode(expect):
    model = fixture()
    for direction, action, wanted in ((0, ACTION_COPY_CPU, {"mep_rx"}), (1, ACTION_FORWARD, set())):
        result = model.classify(0, desc(opcode=OPCODE_LBM, direction=direction))
        expect.equal((result.row, result.bank), (8, None), "lane-only at the MEP's level")
        expect.equal(RESPONSE.get(result.response, "action"), action, "action")
        expect.equal(raised(result.response), wanted, "flags")
        expect.equal(RESPONSE.get(result.response, "mep"), MEP_DOWN, "MEP index")

# -----------------------------------------------------------------------------
# Endpoint rules
# -----------------------------------------------------------------------------

@case
def counter_wrap(expect):
    model = fixture()
    model.counters[MEP_DOWN] = COUNTER.pack(txfcl=MASK32, rxfcl=MASK32, tx_seq=MASK32, rx_seq=5)
    model.descriptor(0, desc(cls=CLASS_DATA, direction=1))
    model.descriptor(0, desc(cls=CLASS_DATA, direction=0))
    model.descriptor(0, desc(direction=1))
    response = model.descriptor(0, desc(direction=0, seq=MASK32))
    expect.equal(counter(model, MEP_DOWN), dict(txfcl=0, rxfcl=0, tx_seq=0, rx_seq=0), "all wrap to 0")
    expect.equal(RESPONSE.get(response, "seq"), 5, "sequence before the wrap")


@case
def ccm_session_rules(expect):
    model = fixture()
    set_session(model, MEP_DOWN, rmep=RMEP, interval=1, timer=150, loc=1, ack=1, spare=0xBEEF)

    response = model.descriptor(0, desc(direction=0, lm=ccm_lm(rdi=1)))
    state = session(model, MEP_DOWN)
    expect.equal((state["timer"], state["loc"], state["error_ccm"]), (0, 0, 0), "match clears")
    expect.equal((state["rdi"], state["ack"], state["spare"]), (1, 0, 0xBEEF), "RDI loaded, ack cleared")
    expect.equal(raised(response), {"mep_rx", "rdi"}, "flags after the update")

    model.axi_write(REG_IND_ADDR, IND_ADDR.pack(kind=KIND_SESSION, index=MEP_DOWN))
    model.axi_write(REG_IND_DATA, DEFECT_FIRST.pack(rdi=1))
    model.axi_write(REG_IND_CMD, CMD_ACK)
    expect.equal(session(model, MEP_DOWN)["ack"], 1, "RDI acknowledged")
    response = model.descriptor(0, desc(direction=0, seq=1, lm=ccm_lm(rmep=RMEP + 1, rdi=1)))
    state = session(model, MEP_DOWN)
    expect.equal((state["error_ccm"], state["ack"], state["rdi"]), (1, 0, 1), "wrong MEP ID")
    expect.equal(raised(response), {"mep_rx", "rdi", "error_ccm"}, "error CCM reported")

    set_session(model, MEP_DOWN, rmep=RMEP, interval=1, timer=9, error_ccm=1, ack=1)
    model.descriptor(0, desc(direction=0, lm=ccm_lm(interval=2)))
    expect.equal(session(model, MEP_DOWN)["timer"], 9, "mismatch keeps the timer")
    expect.equal(session(model, MEP_DOWN)["ack"], 1, "defect already set keeps ack")

    model.descriptor(0, desc(direction=0, lm=ccm_lm()))
    expect.equal(session(model, MEP_DOWN)["error_ccm"], 0, "match clears error CCM")

    set_session(model, MEP_DOWN, rmep=RMEP, interval=0, timer=3)
    before = model.sessions[MEP_DOWN]
    model.descriptor(0, desc(direction=0, seq=40, lm=ccm_lm(rmep=1, interval=3)))
    expect.equal(model.sessions[MEP_DOWN], before, "disabled session unchanged")
    expect.equal(counter(model, MEP_DOWN)["rx_seq"], 41, "disabled session still counts")

    model.descriptor(0, desc(direction=1, lm=ccm_lm(rmep=1)))
    expect.equal(model.sessions[MEP_DOWN], before, "transmit CCM leaves the session")


@case
def sweeper_timer_and_threshold(expect):
    model = fixture()
    bank = MEP_DOWN >> 9
    sweep_seconds = BANK_ENTRIES * 128 / 1.125e9
    intervals = (3.33e-3, 10e-3, 100e-3, 1, 10, 60, 600)
    derived = [0] + [math.ceil(3.5 * interval / sweep_seconds) for interval in intervals]
    expect.equal(list(RESET_THRESHOLDS), derived, "reset thresholds cover 3.5 intervals")
    expect.equal(model.thresholds[bank][1], 201, "reset threshold for 3.33 ms")
    set_session(model, MEP_DOWN, rmep=RMEP, interval=1, timer=199)

    expect.equal(sweep_to(model, MEP_DOWN), None, "no event below the threshold")
    expect.equal(session(model, MEP_DOWN)["timer"], 200, "timer counts")
    expect.equal(session(model, MEP_DOWN)["loc"], 0, "loc clear at 200")
    event = sweep_to(model, MEP_DOWN)
    expect.equal(session(model, MEP_DOWN)["loc"], 1, "loc set at the threshold")
    expect.equal(event, DEFECT.pack(entry=MEP_DOWN & 511, loc=1), "defect event")

    set_session(model, MEP_DOWN, rmep=RMEP, interval=7, timer=TIMER_MAX - 1, loc=1, ack=1)
    sweep_to(model, MEP_DOWN)
    expect.equal(session(model, MEP_DOWN)["timer"], TIMER_MAX, "timer reaches its maximum")
    expect.equal(sweep_to(model, MEP_DOWN), None, "acknowledged loc sends no event")
    expect.equal(session(model, MEP_DOWN)["timer"], TIMER_MAX, "timer saturates")

    model.indirect(KIND_THRESHOLD, (bank << 3) | 2, CMD_WRITE, [3])
    set_session(model, MEP_DOWN, rmep=RMEP, interval=2, timer=1)
    sweep_to(model, MEP_DOWN)
    expect.equal(session(model, MEP_DOWN)["loc"], 0, "written threshold not yet reached")
    sweep_to(model, MEP_DOWN)
    expect.equal(session(model, MEP_DOWN)["loc"], 1, "written threshold applies")

    set_session(model, MEP_DOWN, interval=0, timer=5, loc=1)
    expect.equal(sweep_to(model, MEP_DOWN), None, "disabled session sends no event")
    expect.equal(session(model, MEP_DOWN)["timer"], 5, "disabled session skipped")


@case
def sweeper_visit_order(expect):
    model = fixture()
    for entry in (0, 7, 300, 511):
        set_session(model, 3 * BANK_ENTRIES + entry, interval=1, timer=500)
    seen = []
    for _ in range(BANK_ENTRIES + 8):
        event = model.sweep(3)
        if event is not None:
            seen.append(DEFECT.get(event, "entry"))
    expect.equal(seen, [0, 7, 300, 511, 0, 7], "entries in turn, wrapping after 511")
    expect.equal(model.sweep_next[3], 8, "next entry after one sweep and eight visits")
    expect.equal(model.sweep_next[2], 0, "other banks do not move")


@case
def ack_repeats_events(expect):
    model = fixture()
    bank = MEP_DOWN >> 9
    set_session(model, MEP_DOWN, rmep=RMEP, interval=1, rdi=1)
    model.axi_write(REG_IRQ_ENABLE, 1 << bank)
    for visit in range(3):
        expect(sweep_to(model, MEP_DOWN) is not None, f"event at visit {visit}")
    expect.equal(model.irq, 1, "irq with the bank enabled")

    _, first = model.axi_read(REG_DEFECT_FIRST + 4 * bank)
    response, _ = model.indirect(KIND_SESSION, MEP_DOWN, CMD_ACK, [first])
    expect.equal(response, OKAY, "acknowledge accepted")
    state = session(model, MEP_DOWN)
    expect.equal((state["ack"], state["rdi"], state["timer"]), (1, 1, 3), "ack changes only ack")
    model.axi_write(REG_IRQ_PENDING, 1 << bank)
    expect.equal(sweep_to(model, MEP_DOWN), None, "no event once acknowledged")
    expect.equal((model.irq_pending, model.irq), (0, 0), "pending stays clear")

    model.descriptor(0, desc(direction=0, lm=ccm_lm(rmep=1, rdi=1)))
    expect.equal(session(model, MEP_DOWN)["ack"], 0, "new defect clears ack")
    expect(sweep_to(model, MEP_DOWN) is not None, "events resume")


@case
def ack_names_seen_defects(expect):
    model = fixture()
    mep = 4 * BANK_ENTRIES + 0x19
    bank = mep >> 9
    model.write_ma_entry(0, 0, MA_ENTRY.pack(mep_valid=1, mep=mep, mep_level=2))
    model.axi_write(REG_IRQ_ENABLE, 0xFF)

    def first():
        return model.axi_read(REG_DEFECT_FIRST + 4 * bank)[1]

    def data1():
        return model.indirect(KIND_SESSION, mep, CMD_READ)[1][1]

    def software():
        value = first()
        response, data = model.indirect(KIND_SESSION, mep, CMD_ACK, [value & 0x7000])
        expect.equal((response, data[0]), (OKAY, value & 0x7000), "acknowledge keeps the data words")
        model.axi_write(REG_IRQ_PENDING, 1 << bank)

    def bad_ccm():
        model.descriptor(0, desc(handle=0, level=2, lm=ccm_lm(rmep=322)))

    # error_ccm rises after the loc event and is left out of the acknowledge
    set_session(model, mep, rmep=321, interval=1, loc=1)
    expect.equal(sweep_to(model, mep), DEFECT.pack(entry=0x19, loc=1), "loc event")
    expect.equal((model.irq, first()), (1, 0x8000_1819), "loc shown")
    bad_ccm()
    software()
    expect.equal((model.irq_pending, model.irq, data1()), (0, 0, 0x3000), "error_ccm not acknowledged")
    expect.equal(sweep_to(model, mep), DEFECT.pack(entry=0x19, loc=1, error_ccm=1), "event again")
    expect.equal((model.irq, first()), (1, 0x8000_3819), "both shown")
    software()
    expect.equal(data1(), 0xB000, "both acknowledged")
    for visit in range(2):
        expect.equal(sweep_to(model, mep), None, f"no event at later visit {visit}")
    expect.equal((model.irq_pending, model.irq, first()), (0, 0, 0x3819), "quiet after the acknowledge")

    # A visit repeats the event behind the pending bit, whose DEFECT_FIRST keeps loc
    set_session(model, mep, rmep=321, interval=1, loc=1)
    sweep_to(model, mep)
    bad_ccm()
    sweep_to(model, mep)
    expect.equal(first(), 0x8000_1819, "first event's flags kept")
    software()
    expect.equal(session(model, mep)["ack"], 0, "loc alone leaves ack")
    expect.equal(sweep_to(model, mep), DEFECT.pack(entry=0x19, loc=1, error_ccm=1), "reported again")

    # A name of every set defect, or more, sets ack; other data bits are ignored
    for start, data, ack in ((dict(loc=1), 0x7000, 1), (dict(loc=1, rdi=1), 0x5000, 1),
                             (dict(loc=1), 0xFFFF_8FFF, 0), (dict(error_ccm=1, rdi=1), 0x4000, 0),
                             (dict(), 0, 1)):
        set_session(model, mep, rmep=321, interval=1, **start)
        model.indirect(KIND_SESSION, mep, CMD_ACK, [data, MASK32])
        expect.equal(session(model, mep)["ack"], ack, f"acknowledge of {sorted(start)} with {data:#x}")


@case
def two_defects_one_sweep(expect):
    model = fixture()
    bank = 3
    first, second = bank * BANK_ENTRIES + 10, bank * BANK_ENTRIES + 20
    for mep in (first, second):
        set_session(model, mep, interval=1, timer=300)
    model.axi_write(REG_IRQ_ENABLE, 1 << bank)

    def full_sweep():
        for _ in range(BANK_ENTRIES):
            model.sweep(bank)

    def handle():
        _, value = model.axi_read(REG_DEFECT_FIRST + 4 * bank)
        fields = DEFECT_FIRST.unpack(value)
        if fields["pending"]:
            model.indirect(KIND_SESSION, fields["mep"], CMD_ACK, [value])
            model.axi_write(REG_IRQ_PENDING, 1 << bank)
        return fields

    full_sweep()
    fields = handle()
    expect.equal((fields["pending"], fields["mep"], fields["loc"]), (1, first, 1), "first defect")
    expect.equal(model.irq, 0, "irq drops after the clear")
    full_sweep()
    expect.equal(model.irq, 1, "second defect raises irq again")
    fields = handle()
    expect.equal((fields["pending"], fields["mep"]), (1, second), "second defect reported")
    full_sweep()
    fields = handle()
    expect.equal(fields["pending"], 0, "both acknowledged")
    expect.equal(model.irq_pending, 0, "no pending bit")


@case
def interrupt_registers(expect):
    model = fixture()
    event = DEFECT.pack(entry=33, error_ccm=1)
    model.interrupt_cycle(events=[(2, event)])
    expect.equal(model.irq, 0, "irq masked by IRQ_ENABLE")
    model.axi_write(REG_IRQ_ENABLE, 0x04)
    expect.equal(model.irq, 1, "irq enabled")
    model.interrupt_cycle(events=[(2, DEFECT.pack(entry=44, loc=1))])
    _, value = model.axi_read(REG_DEFECT_FIRST + 8)
    expect.equal(value, DEFECT_FIRST.pack(mep=2 * 512 + 33, error_ccm=1, pending=1), "first kept")

    model.axi_write(REG_IRQ_PENDING, 0x01)
    expect.equal(model.irq_pending, 0x04, "W1C clears only the written bits")
    model.interrupt_cycle(events=[(2, DEFECT.pack(entry=55, rdi=1))], clear=0x04)
    _, value = model.axi_read(REG_DEFECT_FIRST + 8)
    expect.equal(value, DEFECT_FIRST.pack(mep=2 * 512 + 55, rdi=1, pending=1), "event meets clear")

    model.axi_write(REG_IRQ_PENDING, 0x04, strobe=0x2)
    expect.equal(model.irq_pending, 0x04, "clear needs byte 0 strobe")
    model.reset_core()
    expect.equal((model.irq_pending, model.irq_enable, model.irq), (0x04, 0x04, 1), "rst_n keeps them")
    model.assert_axi_reset()
    expect.equal(model.irq, 0, "irq low in aresetn")
    model.interrupt_cycle(events=[(5, event)])
    model.release_axi_reset()
    expect.equal((model.irq_pending, model.irq_enable, model.defect_first), (0, 0, [0] * 8),
                 "aresetn clears the interrupt registers")

# -----------------------------------------------------------------------------
# Registers and indirect access
# -----------------------------------------------------------------------------

@case
def register_map(expect):
    model = fixture()
    expect.equal(model.axi_read(REG_ID), (OKAY, 0x4346_4D31), "ID")
    expect.equal(model.axi_read(REG_STATUS), (OKAY, 0b0100), "STATUS after the walk")
    expect.equal(model.axi_read(REG_IND_CMD)[0], SLVERR, "write-only register")
    expect.equal(model.axi_read(0x028)[0], SLVERR, "undecoded read")
    expect.equal(model.axi_write(0x060, 1), SLVERR, "undecoded write")
    expect.equal(model.axi_read(0x011)[0], SLVERR, "unaligned read")

    model.axi_write(REG_IND_DATA + 4, 0x1122_3344)
    model.axi_write(REG_IND_DATA + 4, 0xAABB_CCDD, strobe=0b0101)
    expect.equal(model.axi_read(REG_IND_DATA + 4), (OKAY, 0x11BB_33DD), "byte strobes")
    model.axi_write(REG_IND_ADDR, 0xFFFF_FFFF)
    expect.equal(model.axi_read(REG_IND_ADDR)[1], 0x7FFF, "IND_ADDR keeps bits 14 to 0")

    refused = [(KIND_SESSION, 3), (4, CMD_READ), (7, CMD_WRITE), (KIND_COUNTER, CMD_ACK),
               (KIND_MA, CMD_ACK), (KIND_THRESHOLD, CMD_ACK)]
    for kind, op in refused:
        model.axi_write(REG_IND_ADDR, IND_ADDR.pack(kind=kind, index=1))
        expect.equal(model.axi_write(REG_IND_CMD, op), SLVERR, f"kind {kind} op {op}")
        expect.equal(model.axi_read(REG_STATUS)[1] >> 3, 1, "STATUS.error set")
    model.axi_write(REG_IND_ADDR, IND_ADDR.pack(kind=KIND_COUNTER, index=1))
    expect.equal(model.axi_write(REG_IND_CMD, CMD_READ), OKAY, "good command")
    expect.equal(model.axi_read(REG_STATUS)[1] >> 3, 0, "STATUS.error cleared")

    model.assert_core_reset()
    expect.equal(model.axi_read(REG_STATUS)[1] & 0b110, 0b010, "core_reset while in reset")
    expect.equal(model.axi_write(REG_IND_CMD, CMD_READ), SLVERR, "command during rst_n")
    model.release_core_reset()
    expect.equal(model.axi_write(REG_IND_CMD, CMD_READ), SLVERR, "command before the walk ends")
    expect.equal(model.axi_read(REG_STATUS)[1] & 0b110, 0, "not ready during the walk")
    model.end_clear_walk()
    expect.equal(model.axi_write(REG_IND_CMD, CMD_READ), OKAY, "command after the walk")


@case
def indirect_ma_entries(expect):
    model = CfmModel()
    words = {handle: 0xFE00_0000 | handle for handle in (4, 5, 6, 7)}
    for handle, word in words.items():
        expect.equal(model.indirect(KIND_MA, (2 << 10) | handle, CMD_WRITE, [word])[0], OKAY, "write")
    for handle, word in words.items():
        _, data = model.indirect(KIND_MA, (2 << 10) | handle, CMD_READ)
        expect.equal(data[0], word, f"handle {handle} kept by the row merge")
    expect.equal(model.ma_rows[2][1], sum(words[4 + e] << (32 * e) for e in range(4)), "row")
    expect.equal(sum(model.ma_rows[1]) + sum(model.ma_rows[3]), 0, "other lanes untouched")

    # one handle, a different MEP on each lane
    for lane, mep in ((0, 17), (3, 2100)):
        model.indirect(KIND_MA, (lane << 10) | 5, CMD_WRITE,
                       [MA_ENTRY.pack(mep_valid=1, mep=mep, mep_level=LEVEL)])
    for lane, mep in ((0, 17), (3, 2100)):
        response = model.descriptor(lane, desc(handle=5, cls=CLASS_DATA))
        expect.equal(RESPONSE.get(response, "mep"), mep, f"lane {lane} handle 5")
    expect.equal(counter(model, 2100)["rxfcl"], 1, "lane 3 endpoint counted")


@case
def indirect_entries(expect):
    model = fixture()
    values = [0x0101_0101, 0x0202_0202, 0x0303_0303, 0x0404_0404]
    expect.equal(model.indirect(KIND_COUNTER, MEP_DOWN, CMD_WRITE, values)[0], OKAY, "counter write")
    model.ind_data = [0] * 4
    _, data = model.indirect(KIND_COUNTER, MEP_DOWN, CMD_READ)
    expect.equal(data, values, "counter read")
    expect.equal(counter(model, MEP_DOWN), dict(txfcl=values[0], rxfcl=values[1], tx_seq=values[2],
                                                rx_seq=values[3]), "counter fields")
    model.descriptor(0, desc(cls=CLASS_DATA, direction=1))
    _, data = model.indirect(KIND_COUNTER, MEP_DOWN, CMD_READ)
    expect.equal(data[0], values[0] + 1, "read after an update")

    word = SESSION.pack(rmep=RMEP, interval=3, timer=77, rdi=1, spare=0x1234)
    model.indirect(KIND_SESSION, MEP_DOWN, CMD_WRITE, [word & MASK32, word >> 32, 0xDEAD, 0xBEEF])
    expect.equal(model.sessions[MEP_DOWN], word, "session write uses two words")
    model.ind_data = [9, 9, 9, 9]
    _, data = model.indirect(KIND_SESSION, MEP_DOWN, CMD_READ)
    expect.equal(data, [word & MASK32, word >> 32, 9, 9], "session read fills two words")
    model.indirect(KIND_SESSION, MEP_DOWN, CMD_ACK, [DEFECT_FIRST.pack(rdi=1)])
    expect.equal(model.sessions[MEP_DOWN], SESSION.put(word, "ack", 1), "acknowledge")

    model.indirect(KIND_THRESHOLD, (6 << 3) | 4, CMD_WRITE, [0xF123_4567])
    expect.equal(model.thresholds[6][4], 0x0123_4567, "threshold keeps 28 bits")
    _, data = model.indirect(KIND_THRESHOLD, (6 << 3) | 4, CMD_READ)
    expect.equal(data[0], 0x0123_4567, "threshold read")
    expect.equal(model.thresholds[5], list(RESET_THRESHOLDS), "other banks keep theirs")

    old = model.configure(1, CONFIG.pack(entry=MEP_DOWN & 511, op=CFG_WRITE_COUNTER, data=5))
    expect.equal(old & MASK32, values[0] + 1, "bank answer carries the value before the write")


@case
def clear_walk(expect):
    model = fixture()
    model.counters[100] = 1
    set_session(model, 200, interval=1, loc=1)
    model.thresholds[0][1] = 5
    model.sweep(4)
    model.axi_write(REG_IRQ_ENABLE, 0x81)
    model.reset_core()
    expect.equal(sum(model.counters) + sum(model.sessions), 0, "endpoint state zero")
    expect.equal(sum(sum(rows) for rows in model.ma_rows), 0, "MA tables zero")
    expect.equal(model.thresholds, [list(RESET_THRESHOLDS)] * BANKS, "thresholds at reset values")
    expect.equal(model.sweep_next, [0] * BANKS, "sweepers restart at entry 0")
    expect.equal(model.irq_enable, 0x81, "AXI side unchanged")
    response = model.descriptor(0, desc(handle=DOWN_HANDLE, cls=CLASS_DATA))
    expect.equal(raised(response), {"no_mep", "invalid"}, "cleared MA entry names nothing")


@case
def all_endpoints_reachable(expect):
    model = CfmModel()
    schedule.spread_tables(model)
    reached = {RESPONSE.get(model.descriptor(lane, desc(handle=handle, cls=CLASS_DATA)), "mep")
               for lane in range(LANES) for handle in range(1024)}
    expect.equal(len(reached), MEPS, "4,096 endpoints through four tables")
    expect.equal(sum(counter(model, mep)["rxfcl"] for mep in range(MEPS)), MEPS, "one hit each")

# -----------------------------------------------------------------------------
# Forwarding and slot order
# -----------------------------------------------------------------------------

@case
def forwarding_directed(expect):
    bank, entry = 2, 77
    request = REQUEST.pack(entry=entry, op=OP_DATA_TX, mep_rx=0)
    slots = [10, 11, 15, 16, 20, 24, 25, 28]
    reference = CfmModel()
    pipeline = schedule.RmwPipeline(bank)
    expected = {}
    for cycle in range(8, 32):
        issued = None
        if cycle in slots:
            word = REQUEST.put(request, "slot", cycle % 32)
            issued = schedule.BankOp("request", cycle, entry, word)
            expected[cycle] = reference.execute(bank, word) & ((1 << 115) - 1)
        result = pipeline.edge(cycle, issued, 0)
        if result is not None:
            op, response = result
            expect.equal(response, expected[op.slot], f"slot {op.slot} response")
    expect.equal(pipeline.counters[entry], reference.counters[bank * 512 + entry], "final entry")
    expect.equal(COUNTER.get(pipeline.counters[entry], "txfcl"), len(slots), "no update lost")
    expect.equal(pipeline.forwarded, 3, "back-to-back pairs forwarded")

    try:
        pipeline.edge(40, schedule.BankOp("request", 40, entry, request), 0)
        pipeline.edge(41, None, 0)
        pipeline.edge(42, schedule.BankOp("request", 42, entry, request), 0)
        expect(False, "read at s + 2 after a read at s accepted")
    except schedule.ModelError:
        expect(True, "port conflict detected")


@case
def missed_slot_sets_bank_error(expect):
    system = schedule.CycleModel()
    bank = system.banks[4]
    stale = schedule.BankOp("request", 0, 3, REQUEST.pack(slot=(system.now - 1) % 32), lane=0)
    bank.queues[0].append(stale)
    bank.edge(system.now, [])
    expect.equal((bank.error, len(bank.queues[0])), (1, 0), "passed head discarded, error set")
    response = system.model.execute(4, REQUEST.pack(entry=3, op=OP_LM_READ))
    expect.equal(raised(response), {"bank_error"}, "responses carry bank_error")


@case
def slot_order_traffic(expect):
    stats = schedule.mixed_traffic(seed=3)
    expect.equal(stats["rows"], set(range(1, 9)), "every classification row exercised")
    expect(stats["forwarded"] > 100, f"forwarded hits {stats['forwarded']}")
    expect(stats["indirect"] > 100, f"indirect accesses {stats['indirect']}")
    expect(stats["events"] > 0, "defect events raised")
    expect.equal(stats["lane_only_overtakes"], 0, "one lane to one endpoint in order")
    stated = schedule.mixed_traffic(seed=3, ordered_lane_only=False)
    FIGURES.append(("lane-only overtakes without the order rule", stated["lane_only_overtakes"], "-"))
    FIGURES.append(("forwarded hits in mixed traffic", stats["forwarded"], "-"))

# -----------------------------------------------------------------------------
# Scheduler figures
# -----------------------------------------------------------------------------

@case
def scheduler_figures(expect):
    uniform = schedule.desc_per_kcycle()
    hot = schedule.hot_bank_desc_per_kcycle()
    maximum, spread, slow = schedule.uncontended_latency()
    FIGURES.extend([
        ("desc_per_kcycle", f"{uniform:.1f}", ">= 2000"),
        ("hot_bank_desc_per_kcycle", f"{hot:.1f}", ">= 492"),
        ("latency_uncontended_max", maximum, "<= 13"),
        ("latency_bank_spread", spread, "== 0"),
        ("arrival phases at latency 12", " ".join(map(str, slow)), "3 of 128"),
    ])
    expect(uniform >= 2000, f"desc_per_kcycle {uniform:.1f} below 2000")
    expect(hot >= 492, f"hot_bank_desc_per_kcycle {hot:.1f} below 492")
    expect(maximum <= 13, f"latency_uncontended_max {maximum} above 13")
    expect.equal(spread, 0, "latency_bank_spread")
    expect.equal((maximum, len(slow)), (12, 3), "latency 12 at three phases, 11 elsewhere")

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def main():
    start = time.monotonic()
    failures = 0
    for function in CASES:
        expect = Expect()
        try:
            function(expect)
            if expect.count == 0:
                raise AssertionError("case made no check")
            status = "pass"
        except Exception:
            failures += 1
            status = "FAIL"
            traceback.print_exc()
        print(f"{status}  {function.__name__:32s} {expect.count:4d} checks")

    print()
    print(f"{'Figure':42s} {'Value':>12s}  Goal")
    for name, value, goal in FIGURES:
        print(f"{name:42s} {value!s:>12s}  {goal}")
    print()
    print(f"{len(CASES) - failures} of {len(CASES)} cases passed in {time.monotonic() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
