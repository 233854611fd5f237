"""Register map"""

from dataclasses import dataclass

FULL = 0xFFFFFFFF

# Kinds of register, by what a read after a write returns
CONSTANT = "constant"     # fixed value
SETTING = "setting"       # the written value, clamped to its range
REQUEST = "request"       # a write gives one-cycle requests, reads 0
STATUS = "status"         # moves by itself
COUNTER = "counter"       # counts events, cleared by a write when write_clears
MAXIMUM = "maximum"       # queue occupancy, a write sets the maximum to the occupancy


@dataclass(frozen=True)
class Register:
    name: str             # "block.NAME" or "block.NAME_k" for lane, link, bank or chip k
    block: str
    address: int
    access: str           # RO, RW or W1, as in the register tables
    kind: str
    reset: object         # value after a core reset, None where it depends on the design state
    mask: int             # bits that can read 1
    low: int = 0          # legal range of the written word, clamped outside
    high: int = FULL
    write_clears: bool = False
    keep: bool = False    # a changed value would stop the data path

    @property
    def writable(self):
        return self.access != "RO"

    @property
    def clamped(self):
        return self.low != 0 or self.high != FULL

    def store(self, value):
        """Value read back after writing value, and whether the write is clamped."""
        value &= FULL
        if self.clamped:
            kept = min(max(value, self.low), self.high)
            return kept & self.mask, kept != value
        return value & self.mask, False


# Blocks: name, base, stride of the instances, instances, words decoded
BLOCKS = [
    ("system", 0x0000, 0, 1, 11),
    ("link", 0x1000, 0x100, 4, 64),
    ("calibration", 0x2000, 0x100, 4, 64),
    ("drift", 0x3000, 0, 1, 256),
    ("queue", 0x4000, 0, 1, 256),
    ("packer", 0x5000, 0, 1, 23),
    ("binner", 0x6000, 0x100, 4, 64),
]

SYSTEM = [
    ("IDENTITY", 0x00, "RO", CONSTANT, 0x54544147, FULL),
    ("VERSION", 0x04, "RO", CONSTANT, 0x00010000, FULL),
    ("CONTROL", 0x08, "W1", REQUEST, 0, 0),
    ("STATUS", 0x0C, "RO", STATUS, None, 0xFF01),
    ("SLOT_LOW", 0x10, "RO", STATUS, None, FULL),
    ("SLOT_HIGH", 0x14, "RO", STATUS, 0, 0xFFFF),
    ("CLAMP_COUNT", 0x18, "RO", COUNTER, 0, FULL),
    ("UNMAPPED_COUNT", 0x1C, "RO", COUNTER, 0, FULL),
    ("TIMEOUT_COUNT", 0x20, "RO", COUNTER, 0, FULL),
    ("STREAM_SEQUENCE", 0x24, "RO", STATUS, None, 0xFFFF),
    ("SCRATCH", 0x28, "RW", SETTING, 0, FULL),
]

LINK = [
    ("CONTROL", 0x00, "RW", SETTING, 1, 0x1),
    ("STATUS", 0x04, "RO", STATUS, 0x28, 0x3F),
    ("OFFSET", 0x08, "RO", STATUS, 0, 0xFF),
    ("WATERMARK_LOW", 0x0C, "RO", STATUS, 0, FULL),
    ("WATERMARK_HIGH", 0x10, "RO", STATUS, 0, 0xFFFF),
] + [(name, 0x20 + 4 * n, "RW", COUNTER, 0, FULL) for n, name in enumerate(
    ["FRAMES", "CRC_ERRORS", "COARSE_ERRORS", "DROPS", "DOWNS", "HUNTS", "FIFO_DROPS", "CLOCK_LOSSES", "FLUSHED",
     "SLIPS"])]

CALIBRATION = [
    ("CONTROL", 0x00, "RW", SETTING, 0, 0x1),
    ("ROUND_K", 0x04, "RW", SETTING, 16, 0x1F, 8, 24),
    ("GUARD_G", 0x08, "RW", SETTING, 1040, 0xFFFF, 0, 0xFFFF),
    ("STATUS", 0x0C, "RO", STATUS, None, 0x1FFFFFF),
    ("DECODE_ERRORS", 0x10, "RO", COUNTER, 0, FULL),
    ("SWAPS", 0x14, "RO", COUNTER, 0, FULL),
    ("STALL_CYCLES", 0x18, "RO", COUNTER, 0, FULL),
    ("REBUILDS", 0x1C, "RO", COUNTER, 0, FULL),
    ("HIST_ADDR", 0x40, "RW", SETTING, 0, 0x701FF),
    ("HIST_DATA", 0x44, "RO", STATUS, 0, 0x1FFFFFF),
    ("TABLE_ADDR", 0x50, "RW", SETTING, 0, 0x703FF),
    ("TABLE_DATA", 0x54, "RO", STATUS, 0, 0x3FFFF),
]

# The drift tracker's table follows rtl/tt_drift_tracker.v, word index = offset / 4
DRIFT = [
    ("ENABLE", 0x00, "RW", SETTING, 0, 0x1),
    ("INTERVAL", 0x04, "RW", SETTING, 256, 0xFFFF, 64, 0xFFFF),
    ("GAIN", 0x08, "RW", SETTING, 4, 0xF, 1, 12),
    ("EXPECTED_PHASE", 0x0C, "RW", SETTING, 0, 0x1FFFF),
    ("BUSY", 0x30, "RO", STATUS, None, 0xF),
]
DRIFT_PER_CHIP = [("PULSES", 0x10), ("WITHHELD", 0x20)]

QUEUE = [
    ("STATUS", 0x00, "RO", STATUS, 0, 0x1F),
    ("CLOSE_LOW", 0x04, "RO", STATUS, 0, FULL),
    ("CLOSE_HIGH", 0x08, "RO", STATUS, 0, 0xFFFF),
]
QUEUE_PER_BANK = [("OCCUPANCY", 0x10), ("LATE", 0x20), ("FULL", 0x30), ("STALE", 0x40), ("RANGE", 0x50),
                  ("FLUSHED", 0x60), ("BINNER_FULL", 0x80), ("RESTART_DROPS", 0x90)]

PACKER = [
    ("LOCAL_MAC_HIGH", 0x00, "RW", SETTING, 0x00000254, 0xFFFF),
    ("LOCAL_MAC_LOW", 0x04, "RW", SETTING, 0x54000001, FULL),
    ("LOCAL_IP", 0x08, "RW", SETTING, 0x0A000002, FULL),
    ("DEST_MAC_HIGH", 0x0C, "RW", SETTING, 0x0000FFFF, 0xFFFF),
    ("DEST_MAC_LOW", 0x10, "RW", SETTING, 0xFFFFFFFF, FULL),
    ("DEST_IP", 0x14, "RW", SETTING, 0x0A000001, FULL),
    ("DATA_PORTS", 0x18, "RW", SETTING, 0x54545454, FULL),
    ("CONTROL_PORT", 0x1C, "RW", SETTING, 0x00005455, 0xFFFF),
    ("FLUSH_TIME", 0x20, "RW", SETTING, 1200, 0x7FF, 16, 1200),
] + [(name, 0x24 + 4 * n, "RO", COUNTER, 0, FULL) for n, name in enumerate(
    ["PACKETS", "RECORDS", "MARKERS", "STALLS", "TX_DROPS", "FCS_ERRORS", "ARP_REPLIES", "COMMANDS", "MALFORMED",
     "RX_DROPS", "COMMAND_FULL", "COMMAND_DROPS", "REPLY_DROPS", "STALE"])]

# Binner blocks, one per lane, each register once per channel at the offset plus 4 * channel. The names carry
# the record's channel number 8 * lane + channel. DEAD_TIME clamps the whole written word, so any value above
# 0xFFFF stores 0xFFFF and counts a clamp.
BINNER_PER_CHANNEL = [("DEAD_TIME", 0x00, SETTING, 0xFFFF, 0, 0xFFFF), ("SUPPRESSED", 0x20, COUNTER, FULL)]
DEAD_TIME_MAX = 0xFFFF

# Counters that only the host's own frames move, so the host knows their value
CONTROL_COUNTERS = ["system.CLAMP_COUNT", "system.UNMAPPED_COUNT", "system.TIMEOUT_COUNT", "packer.FCS_ERRORS",
                    "packer.ARP_REPLIES", "packer.COMMANDS", "packer.MALFORMED", "packer.RX_DROPS",
                    "packer.COMMAND_FULL", "packer.COMMAND_DROPS", "packer.REPLY_DROPS"]


def _make(block, base, rows, suffix=""):
    registers = []
    for row in rows:
        name, offset, access, kind, reset, mask = row[:6]
        low, high = row[6:8] if len(row) > 6 else (0, FULL)
        registers.append(Register(f"{block}.{name}{suffix}", block, base + offset, access, kind, reset, mask,
                                  low, high, write_clears=(block in ("link", "drift", "binner") and kind == COUNTER),
                                  keep=(block == "link" and name == "CONTROL")))
    return registers


def _build():
    table = _make("system", 0x0000, SYSTEM)
    for k in range(4):
        table += _make("link", 0x1000 + 0x100 * k, LINK, f"_{k}")
    for k in range(4):
        table += _make("calibration", 0x2000 + 0x100 * k, CALIBRATION, f"_{k}")
    table += _make("drift", 0x3000, DRIFT)
    for name, offset in DRIFT_PER_CHIP:
        table += _make("drift", 0x3000, [(f"{name}_{k}", offset + 4 * k, "RW", COUNTER, 0, FULL) for k in range(4)])
    table += _make("queue", 0x4000, QUEUE)
    for name, offset in QUEUE_PER_BANK:
        if name == "OCCUPANCY":
            rows = [(f"{name}_{k}", offset + 4 * k, "RW", MAXIMUM, 0, 0x1FFF1FFF) for k in range(4)]
        else:
            rows = [(f"{name}_{k}", offset + 4 * k, "RO", COUNTER, None if name == "FLUSHED" else 0, FULL)
                    for k in range(4)]
        table += _make("queue", 0x4000, rows)
    table += _make("packer", 0x5000, PACKER)
    for lane in range(4):
        for name, offset, kind, mask, *limits in BINNER_PER_CHANNEL:
            rows = [(f"{name}_{8 * lane + c}", offset + 4 * c, "RW", kind, 0, mask, *limits) for c in range(8)]
            table += _make("binner", 0x6000 + 0x100 * lane, rows)
    return table


TABLE = _build()
BY_NAME = {register.name: register for register in TABLE}
BY_ADDRESS = {register.address: register for register in TABLE}


def lookup(name):
    """Register of a name; raise KeyError with the name when there is none."""
    try:
        return BY_NAME[name]
    except KeyError:
        raise KeyError(f"no register {name}") from None


def dead_times(values):
    """Dead time of each of the 32 channels after writing values, a map of register names or address strings."""
    times = [0] * 32
    for target, value in values.items():
        text = str(target)
        register = decode(int(text, 0)) if text.lower().startswith("0x") or text.isdigit() else lookup(text)
        if isinstance(register, Register) and register.name.startswith("binner.DEAD_TIME_"):
            number = int(value, 0) if isinstance(value, str) else int(value)
            times[channel_of(register)] = register.store(number)[0]
    return times


def channel_of(register):
    """Record channel number of a per-channel binner register."""
    return int(register.name.rsplit("_", 1)[1])


def decode(address):
    """Register at a byte address, "unused" for a free offset inside a block, or "unmapped"."""
    if address & 3:
        return "unmapped"
    if address in BY_ADDRESS:
        return BY_ADDRESS[address]
    for _name, base, stride, instances, words in BLOCKS:
        for k in range(instances):
            start = base + stride * k
            if start <= address < start + 4 * words:
                return "unused"
    return "unmapped"
