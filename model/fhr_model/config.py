# Configuration messages and register maps

from dataclasses import dataclass

from .frames import MSG_CONFIG, ecpri_header

OP_READ = 0x01
OP_WRITE = 0x02
TARGET_TOP = 8
REPLY_ERROR = 0xFFFFFFFF
REPLY_WRITE = 0
TOP_ID = 0x46485201

# Partition map
STREAM_BASE = 0x000
SEQUENCE_BASE = 0x100
PORT_COUNTERS = (
    "RX_FRAMES",
    "FWD_FRAMES",
    "DROP_ETHERTYPE",
    "DROP_HEADER",
    "DROP_TYPE",
    "DROP_RUNT",
    "DROP_UNKNOWN",
    "SHORT_FRAMES",
    "SEQ_ERRORS",
    "MAC_RESET_CUTS",
)
COUNTER_BASE = 0x200
PORT_ADDRESS = {name: COUNTER_BASE + i for i, name in enumerate(PORT_COUNTERS)}

# Top map
TOP_ADDRESS = {"ID": 0x000, "LAT_MAX": 0x001, "VENDOR_DROPS": 0x002, "CMD_ERRORS": 0x003, "MSG_DISCARDS": 0x004}
CREDIT_BASE = 0x100
LOCK_BASE = 0x200

# Longest message that the decoder holds whole: header, reserved word and 8 commands
MESSAGE_LIMIT = 72


def credit_address(lane, carrier):
    return CREDIT_BASE + 16 * lane + carrier


def lock_address(lane, carrier):
    return LOCK_BASE + 16 * lane + carrier


class AnyOf(frozenset):
    """A reply or counter whose value depends on timing."""

    def __repr__(self):
        return "AnyOf(" + ", ".join(f"0x{v:x}" for v in sorted(self)) + ")"


class LatencyReading:
    """LAT_MAX once a lane beat has been written after the clear, 5 to 255 cycles."""

    UNCONTENDED = 5
    SATURATED = 0xFF

    def __contains__(self, value):
        return self.UNCONTENDED <= value <= self.SATURATED

    def __repr__(self):
        return "LatencyReading(5 to 255)"


def matches(expected, observed):
    if isinstance(expected, (AnyOf, LatencyReading)):
        return observed in expected
    return expected == observed


@dataclass(frozen=True)
class Command:
    opcode: int
    target: int
    address: int
    data: int = 0

    def encode(self):
        return bytes([self.opcode & 0xFF, self.target & 0xFF]) + (self.address & 0xFFFF).to_bytes(2, "big") + (
            self.data & 0xFFFFFFFF
        ).to_bytes(4, "big")

    @classmethod
    def decode(cls, raw):
        return cls(raw[0], raw[1], int.from_bytes(raw[2:4], "big"), int.from_bytes(raw[4:8], "big"))


def read(target, address):
    return Command(OP_READ, target, address)


def write(target, address, data):
    return Command(OP_WRITE, target, address, data)


def config_message(commands, reserved=0):
    body = reserved.to_bytes(4, "big") + b"".join(c.encode() for c in commands)
    return ecpri_header(MSG_CONFIG, len(body)) + body


def message_commands(message):
    # Bytes after the last whole command are ignored
    payload_size = int.from_bytes(message[2:4], "big")
    count = max(0, payload_size - 4) // 8
    return [Command.decode(message[8 + 8 * k:16 + 8 * k]) for k in range(count)]
