# -----------------------------------------------------------------------------
# cfm_model.py
# Functional reference model of Barathea-CFM
# -----------------------------------------------------------------------------

from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

LANES          = 4
BANKS          = 8
BANK_ENTRIES   = 512
MEPS           = BANKS * BANK_ENTRIES
MA_ROWS        = 256
MASK32         = (1 << 32) - 1
TIMER_MAX      = (1 << 28) - 1

CLASS_DATA     = 0
CLASS_CFM      = 1

OPCODE_CCM     = 1
OPCODE_LBR     = 2
OPCODE_LBM     = 3
OPCODE_LTR     = 4
OPCODE_LTM     = 5
OPCODE_LMR     = 42
OPCODE_LMM     = 43

ACTION_FORWARD   = 0
ACTION_INTERCEPT = 1
ACTION_DROP      = 2
ACTION_COPY_CPU  = 3

OP_DATA_RX     = 0
OP_DATA_TX     = 1
OP_CCM_RX      = 2
OP_CCM_TX      = 3
OP_LM_READ     = 4

CFG_READ_COUNTER     = 0
CFG_WRITE_COUNTER    = 1
CFG_READ_SESSION     = 2
CFG_WRITE_SESSION    = 3
CFG_ACK_SESSION      = 4
CFG_READ_THRESHOLD   = 5
CFG_WRITE_THRESHOLD  = 6

RESET_THRESHOLDS = (0, 201, 601, 6_009, 60_082, 600_815, 3_604_889, 36_048_890)

# -----------------------------------------------------------------------------
# Field layouts
# -----------------------------------------------------------------------------

class Layout:

    def __init__(self, name, width, fields):
        self.name = name
        self.width = width
        self.fields = {}
        used = 0
        for field, msb, lsb in fields:
            mask = ((1 << (msb - lsb + 1)) - 1) << lsb
            if msb >= width or lsb > msb or used & mask:
                raise ValueError(f"{name}.{field} overlaps or exceeds {width} bits")
            used |= mask
            self.fields[field] = (lsb, msb - lsb + 1)

    def pack(self, **values):
        word = 0
        for field, value in values.items():
            lsb, size = self.fields[field]
            if not 0 <= value < (1 << size):
                raise ValueError(f"{self.name}.{field} = {value} does not fit {size} bits")
            word |= value << lsb
        return word

    def unpack(self, word):
        if not 0 <= word < (1 << self.width):
            raise ValueError(f"{self.name} word wider than {self.width} bits")
        return {field: (word >> lsb) & ((1 << size) - 1)
                for field, (lsb, size) in self.fields.items()}

    def get(self, word, field):
        lsb, size = self.fields[field]
        return (word >> lsb) & ((1 << size) - 1)

    def put(self, word, field, value):
        lsb, size = self.fields[field]
        mask = ((1 << size) - 1) << lsb
        return (word & ~mask) | ((value << lsb) & mask)


DESCRIPTOR = Layout("descriptor", 96, [
    ("handle",     9,   0),
    ("cls",       11,  10),
    ("level",     14,  12),
    ("opcode",    22,  15),
    ("dir",       23,  23),
    ("seq",       55,  24),
    ("lm",        87,  56),
    ("tag",       95,  88),
])

CCM_LM = Layout("ccm_lm", 32, [
    ("rmep",      12,   0),
    ("interval",  15,  13),
    ("rdi",       16,  16),
])

RESPONSE = Layout("response", 128, [
    ("tag",        7,   0),
    ("action",     9,   8),
    ("txfcl",     41,  10),
    ("rxfcl",     73,  42),
    ("seq",      105,  74),
    ("mep",      117, 106),
    ("flags",    127, 118),
])

FLAGS = Layout("flags", 10, [
    ("seq_error",  0,   0),
    ("error_ccm",  1,   1),
    ("loc",        2,   2),
    ("rdi",        3,   3),
    ("level",      4,   4),
    ("no_mep",     5,   5),
    ("mip_hit",    6,   6),
    ("invalid",    7,   7),
    ("bank_error", 8,   8),
    ("mep_rx",     9,   9),
])

MA_ENTRY = Layout("ma_entry", 32, [
    ("mep_valid",  0,   0),
    ("mep",       12,   1),
    ("mep_level", 15,  13),
    ("up",        16,  16),
    ("mip_mask",  24,  17),
    ("unused",    31,  25),
])

COUNTER = Layout("counter", 128, [
    ("txfcl",     31,   0),
    ("rxfcl",     63,  32),
    ("tx_seq",    95,  64),
    ("rx_seq",   127,  96),
])

SESSION = Layout("session", 64, [
    ("rmep",      12,   0),
    ("interval",  15,  13),
    ("timer",     43,  16),
    ("loc",       44,  44),
    ("error_ccm", 45,  45),
    ("rdi",       46,  46),
    ("ack",       47,  47),
    ("spare",     63,  48),
])

REQUEST = Layout("request", 77, [
    ("slot",       4,   0),
    ("entry",     13,   5),
    ("op",        16,  14),
    ("tag",       24,  17),
    ("action",    26,  25),
    ("mep_rx",    27,  27),
    ("seq",       59,  28),
    ("rmep",      72,  60),
    ("interval",  75,  73),
    ("rdi",       76,  76),
])

CONFIG = Layout("config", 145, [
    ("slot",       4,   0),
    ("entry",     13,   5),
    ("op",        16,  14),
    ("data",     144,  17),
])

DEFECT = Layout("defect", 12, [
    ("entry",      8,   0),
    ("loc",        9,   9),
    ("error_ccm", 10,  10),
    ("rdi",       11,  11),
])

DEFECT_FIRST = Layout("defect_first", 32, [
    ("mep",       11,   0),
    ("loc",       12,  12),
    ("error_ccm", 13,  13),
    ("rdi",       14,  14),
    ("pending",   31,  31),
])

IND_ADDR = Layout("ind_addr", 15, [
    ("index",     11,   0),
    ("kind",      14,  12),
])

# -----------------------------------------------------------------------------
# Classifier
# -----------------------------------------------------------------------------

@dataclass
class Classified:
    row:      int
    mep:      int | None
    bank:     int | None
    request:  int | None
    response: int | None


def flags(**names):
    return FLAGS.pack(**{name: int(bool(value)) for name, value in names.items()})


def classify(entry_word, descriptor_word):
    desc = DESCRIPTOR.unpack(descriptor_word)
    entry = MA_ENTRY.unpack(entry_word)
    has_mep = entry["mep_valid"] == 1
    mep = entry["mep"] if has_mep else None
    # A down MEP receives from the wire (dir 0) and an up MEP towards it (dir 1).
    rx = 1 ^ desc["dir"] ^ entry["up"]
    cfm = desc["cls"] == CLASS_CFM
    level = desc["level"]
    opcode = desc["opcode"]

    def lane_only(row, action, **names):
        response = RESPONSE.pack(tag=desc["tag"], action=action, mep=mep or 0,
                                 flags=flags(**names))
        return Classified(row, mep, None, None, response)

    def bank_op(row, op, action):
        lm = CCM_LM.unpack(desc["lm"] & MASK32)
        request = REQUEST.pack(entry=mep & (BANK_ENTRIES - 1), op=op, tag=desc["tag"],
                               action=action, mep_rx=rx, seq=desc["seq"], **lm)
        return Classified(row, mep, mep >> 9, request, None)

    # rows 1 to 3, no bank
    if desc["cls"] >= 2:
        if has_mep:
            return lane_only(1, ACTION_FORWARD, mep_rx=rx)
        return lane_only(1, ACTION_FORWARD, no_mep=1)
    if not has_mep:
        mip = (entry["mip_mask"] >> level) & 1
        if cfm and mip and opcode in (OPCODE_LBM, OPCODE_LTM):
            return lane_only(2, ACTION_COPY_CPU, no_mep=1, mip_hit=1)
        return lane_only(3, ACTION_FORWARD, no_mep=1, invalid=entry["mip_mask"] == 0)

    # rows 4 to 8, MEP named
    if not cfm or level > entry["mep_level"]:
        return bank_op(4, OP_DATA_RX if rx else OP_DATA_TX, ACTION_FORWARD)
    if level < entry["mep_level"]:
        return lane_only(5, ACTION_DROP, level=1, mep_rx=rx)
    own_side = ACTION_INTERCEPT if rx else ACTION_FORWARD
    if opcode == OPCODE_CCM:
        return bank_op(6, OP_CCM_RX if rx else OP_CCM_TX, own_side)
    if opcode in (OPCODE_LMM, OPCODE_LMR):
        return bank_op(7, OP_LM_READ, own_side)
    return lane_only(8, ACTION_COPY_CPU if rx else ACTION_FORWARD, mep_rx=rx)

# -----------------------------------------------------------------------------
# Endpoint updates
# -----------------------------------------------------------------------------

DEFECTS = ("loc", "error_ccm", "rdi")


def raise_clears_ack(before, after):
    if any(after[name] and not before[name] for name in DEFECTS):
        after["ack"] = 0


def bank_request(request_word, counter_word, session_word, bank_error=0):
    request = REQUEST.unpack(request_word)
    counter = COUNTER.unpack(counter_word)
    session = SESSION.unpack(session_word)
    before = dict(session)
    op = request["op"]
    seq = counter["rx_seq"] if request["mep_rx"] else counter["tx_seq"]
    seq_error = 0

    if op == OP_DATA_RX:
        counter["rxfcl"] = (counter["rxfcl"] + 1) & MASK32
    elif op == OP_DATA_TX:
        counter["txfcl"] = (counter["txfcl"] + 1) & MASK32
    elif op == OP_CCM_RX:
        seq_error = int(request["seq"] != counter["rx_seq"])
        counter["rx_seq"] = (request["seq"] + 1) & MASK32
        if session["interval"] != 0:
            match = (request["rmep"] == session["rmep"]
                     and request["interval"] == session["interval"])
            if match:
                session.update(timer=0, loc=0, error_ccm=0, rdi=request["rdi"])
            else:
                session["error_ccm"] = 1
            raise_clears_ack(before, session)
    elif op == OP_CCM_TX:
        counter["tx_seq"] = (counter["tx_seq"] + 1) & MASK32
    elif op != OP_LM_READ:
        raise ValueError(f"bank request op {op} is not defined")

    response = RESPONSE.pack(
        tag=request["tag"], action=request["action"],
        txfcl=counter["txfcl"], rxfcl=counter["rxfcl"], seq=seq, mep=request["entry"],
        flags=flags(seq_error=seq_error, error_ccm=session["error_ccm"], loc=session["loc"],
                    rdi=session["rdi"], bank_error=bank_error, mep_rx=request["mep_rx"]))
    return COUNTER.pack(**counter), SESSION.pack(**session), response


# The acknowledge's data names the defects that software has been shown, in
# DEFECT_FIRST's flag bits. ack is set only if no other defect is set.
ACK_SEEN = {name: DEFECT_FIRST.fields[name][0] for name in DEFECTS}


def acknowledge(session_word, data):
    session = SESSION.unpack(session_word)
    if any(session[name] and not data >> ACK_SEEN[name] & 1 for name in DEFECTS):
        return session_word
    return SESSION.put(session_word, "ack", 1)


def bank_config(op, data, counter_word, session_word):
    if op == CFG_READ_COUNTER:
        return counter_word, session_word, counter_word
    if op == CFG_WRITE_COUNTER:
        return data & ((1 << 128) - 1), session_word, counter_word
    if op == CFG_READ_SESSION:
        return counter_word, session_word, session_word
    if op == CFG_WRITE_SESSION:
        return counter_word, data & ((1 << 64) - 1), session_word
    if op == CFG_ACK_SESSION:
        return counter_word, acknowledge(session_word, data), session_word
    raise ValueError(f"config op {op} does not address an entry")


def sweep_session(session_word, thresholds):
    session = SESSION.unpack(session_word)
    if session["interval"] == 0:
        return session_word, None
    before = dict(session)
    session["timer"] = min(session["timer"] + 1, TIMER_MAX)
    if session["timer"] >= thresholds[session["interval"]]:
        session["loc"] = 1
    raise_clears_ack(before, session)
    event = None
    if any(session[name] for name in DEFECTS) and not session["ack"]:
        event = {name: session[name] for name in DEFECTS}
    return SESSION.pack(**session), event

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_ID            = 0x000
REG_STATUS        = 0x004
REG_IND_ADDR      = 0x008
REG_IND_CMD       = 0x00C
REG_IND_DATA      = 0x010
REG_IRQ_PENDING   = 0x020
REG_IRQ_ENABLE    = 0x024
REG_DEFECT_FIRST  = 0x040

ID_VALUE          = 0x4346_4D31
OKAY              = 0
SLVERR            = 2

KIND_MA           = 0
KIND_COUNTER      = 1
KIND_SESSION      = 2
KIND_THRESHOLD    = 3

CMD_READ          = 0
CMD_WRITE         = 1
CMD_ACK           = 2


def strobe_merge(old, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old

# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class CfmModel:

    def __init__(self):
        self.ma_rows = [[0] * MA_ROWS for _ in range(LANES)]
        self.core_in_reset = False
        self.axi_in_reset = False
        self.reset_axi()
        self.reset_core()

    # core reset and clear walk
    def assert_core_reset(self):
        self.core_in_reset = True
        self.walk_done = False

    def release_core_reset(self):
        self.core_in_reset = False

    def end_clear_walk(self):
        for lane in range(LANES):
            self.ma_rows[lane] = [0] * MA_ROWS
        self.counters = [0] * MEPS
        self.sessions = [0] * MEPS
        self.thresholds = [list(RESET_THRESHOLDS) for _ in range(BANKS)]
        self.sweep_next = [0] * BANKS
        self.bank_error = [0] * BANKS
        self.walk_done = True

    def reset_core(self):
        self.assert_core_reset()
        self.release_core_reset()
        self.end_clear_walk()

    @property
    def core_ready(self):
        return self.walk_done and not self.core_in_reset

    # AXI reset
    def reset_axi(self):
        self.ind_addr = 0
        self.ind_data = [0] * 4
        self.command_error = 0
        self.irq_pending = 0
        self.irq_enable = 0
        self.defect_first = [0] * BANKS

    def assert_axi_reset(self):
        self.axi_in_reset = True
        self.reset_axi()

    def release_axi_reset(self):
        self.axi_in_reset = False

    # MA tables
    def ma_entry(self, lane, handle):
        return (self.ma_rows[lane][handle >> 2] >> (32 * (handle & 3))) & MASK32

    def write_ma_entry(self, lane, handle, word):
        row = self.ma_rows[lane][handle >> 2]
        shift = 32 * (handle & 3)
        self.ma_rows[lane][handle >> 2] = (row & ~(MASK32 << shift)) | ((word & MASK32) << shift)

    # lane descriptors
    def classify(self, lane, descriptor_word):
        if not self.core_ready:
            raise RuntimeError("lane does not accept descriptors before the clear walk ends")
        handle = DESCRIPTOR.get(descriptor_word, "handle")
        return classify(self.ma_entry(lane, handle), descriptor_word)

    def execute(self, bank, request_word):
        mep = bank * BANK_ENTRIES + REQUEST.get(request_word, "entry")
        self.counters[mep], self.sessions[mep], response = bank_request(
            request_word, self.counters[mep], self.sessions[mep], self.bank_error[bank])
        return response | (bank << (RESPONSE.fields["mep"][0] + 9))

    def descriptor(self, lane, descriptor_word):
        result = self.classify(lane, descriptor_word)
        if result.bank is None:
            return result.response
        return self.execute(result.bank, result.request)

    # bank indirect port
    def configure(self, bank, config_word):
        config = CONFIG.unpack(config_word)
        op = config["op"]
        if op in (CFG_READ_THRESHOLD, CFG_WRITE_THRESHOLD):
            code = config["entry"] & 7
            old = self.thresholds[bank][code]
            if op == CFG_WRITE_THRESHOLD:
                self.thresholds[bank][code] = config["data"] & TIMER_MAX
            return old
        mep = bank * BANK_ENTRIES + config["entry"]
        self.counters[mep], self.sessions[mep], old = bank_config(
            op, config["data"], self.counters[mep], self.sessions[mep])
        return old

    # sweeper
    def sweep(self, bank):
        entry = self.sweep_next[bank]
        self.sweep_next[bank] = (entry + 1) % BANK_ENTRIES
        mep = bank * BANK_ENTRIES + entry
        self.sessions[mep], event = sweep_session(self.sessions[mep], self.thresholds[bank])
        if event is None:
            return None
        defect = DEFECT.pack(entry=entry, **event)
        self.interrupt_cycle(events=[(bank, defect)])
        return defect

    # defect interrupt
    def interrupt_cycle(self, events=(), clear=0):
        if self.axi_in_reset:
            return
        pending = self.irq_pending & ~clear
        for bank, defect in events:
            if not pending >> bank & 1:
                event = DEFECT.unpack(defect)
                self.defect_first[bank] = DEFECT_FIRST.pack(
                    mep=bank * BANK_ENTRIES + event["entry"], loc=event["loc"],
                    error_ccm=event["error_ccm"], rdi=event["rdi"])
            pending |= 1 << bank
        self.irq_pending = pending

    @property
    def irq(self):
        return int(not self.axi_in_reset and (self.irq_pending & self.irq_enable) != 0)

    # indirect command
    def command(self, op):
        fields = IND_ADDR.unpack(self.ind_addr)
        kind = fields["kind"]
        index = fields["index"]
        refused = (not self.core_ready or kind > KIND_THRESHOLD or op > CMD_ACK
                   or (op == CMD_ACK and kind != KIND_SESSION))
        if refused:
            return SLVERR
        write = op == CMD_WRITE
        data = self.ind_data

        if kind == KIND_MA:
            lane = index >> 10
            handle = index & 0x3FF
            if write:
                self.write_ma_entry(lane, handle, data[0])
            else:
                data[0] = self.ma_entry(lane, handle)
            return OKAY

        if kind == KIND_THRESHOLD:
            bank = index >> 3 & 7
            config_op = CFG_WRITE_THRESHOLD if write else CFG_READ_THRESHOLD
            value = self.configure(bank, CONFIG.pack(entry=index & 7, op=config_op,
                                                     data=data[0] & TIMER_MAX))
            if not write:
                data[0] = value
            return OKAY

        bank = index >> 9
        entry = index & (BANK_ENTRIES - 1)
        if kind == KIND_COUNTER:
            words = 4
            config_op = CFG_WRITE_COUNTER if write else CFG_READ_COUNTER
        else:
            words = 2
            config_op = {CMD_READ: CFG_READ_SESSION, CMD_WRITE: CFG_WRITE_SESSION,
                         CMD_ACK: CFG_ACK_SESSION}[op]
        packed = sum(data[word] << (32 * word) for word in range(words))
        value = self.configure(bank, CONFIG.pack(entry=entry, op=config_op, data=packed))
        if op == CMD_READ:
            for word in range(words):
                data[word] = (value >> (32 * word)) & MASK32
        return OKAY

    # AXI4-Lite slave
    def axi_write(self, address, data, strobe=0xF):
        if self.axi_in_reset:
            raise RuntimeError("AXI slave does not accept a write during aresetn")
        if address == REG_IND_ADDR:
            self.ind_addr = strobe_merge(self.ind_addr, data, strobe) & ((1 << IND_ADDR.width) - 1)
        elif address == REG_IND_CMD:
            response = self.command(data & 3)
            self.command_error = int(response == SLVERR)
            return response
        elif REG_IND_DATA <= address < REG_IND_DATA + 16 and address % 4 == 0:
            word = (address - REG_IND_DATA) // 4
            self.ind_data[word] = strobe_merge(self.ind_data[word], data, strobe)
        elif address == REG_IRQ_PENDING:
            self.interrupt_cycle(clear=strobe_merge(0, data, strobe) & 0xFF)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = strobe_merge(self.irq_enable, data, strobe) & 0xFF
        elif address in (REG_ID, REG_STATUS) or self.defect_first_bank(address) is not None:
            pass
        else:
            return SLVERR
        return OKAY

    def axi_read(self, address):
        if self.axi_in_reset:
            raise RuntimeError("AXI slave does not accept a read during aresetn")
        bank = self.defect_first_bank(address)
        if address == REG_ID:
            return OKAY, ID_VALUE
        if address == REG_STATUS:
            status = (int(self.core_in_reset) << 1) | (int(self.core_ready) << 2)
            return OKAY, status | (self.command_error << 3)
        if address == REG_IND_ADDR:
            return OKAY, self.ind_addr
        if REG_IND_DATA <= address < REG_IND_DATA + 16 and address % 4 == 0:
            return OKAY, self.ind_data[(address - REG_IND_DATA) // 4]
        if address == REG_IRQ_PENDING:
            return OKAY, self.irq_pending
        if address == REG_IRQ_ENABLE:
            return OKAY, self.irq_enable
        if bank is not None:
            pending = self.irq_pending >> bank & 1
            return OKAY, DEFECT_FIRST.put(self.defect_first[bank], "pending", pending)
        return SLVERR, 0

    @staticmethod
    def defect_first_bank(address):
        offset = address - REG_DEFECT_FIRST
        if 0 <= offset < 4 * BANKS and offset % 4 == 0:
            return offset // 4
        return None

    # indirect access helper
    def indirect(self, kind, index, op, data=()):
        self.axi_write(REG_IND_ADDR, IND_ADDR.pack(index=index, kind=kind))
        for word, value in enumerate(data):
            self.axi_write(REG_IND_DATA + 4 * word, value)
        response = self.axi_write(REG_IND_CMD, op)
        return response, list(self.ind_data)
