# Ingress parser

from dataclasses import dataclass

from .frames import BEAT_BYTES, ETHERTYPE_ECPRI, ETHERTYPE_VLAN, MSG_CONFIG, MSG_IQ_DATA, MSG_RT_CONTROL

UNTAGGED_START = 14
TAGGED_START = 18
DECISION_BYTES = 8

FORWARD = "forward"
DROP_RUNT = "DROP_RUNT"
DROP_ETHERTYPE = "DROP_ETHERTYPE"
DROP_HEADER = "DROP_HEADER"
DROP_TYPE = "DROP_TYPE"
DROP_UNKNOWN = "DROP_UNKNOWN"

STREAM_TYPES = (MSG_IQ_DATA, MSG_RT_CONTROL)
FORWARDED_TYPES = STREAM_TYPES + (MSG_CONFIG,)


@dataclass
class Parsed:
    outcome: str
    tagged: bool = False
    start: int = UNTAGGED_START
    msg_type: int = 0
    payload_size: int = 0
    eaxc_id: int = 0
    sequence: int = 0
    message: bytes = b""
    short: bool = False
    trimmed: int = 0

    @property
    def is_stream(self):
        return self.msg_type in STREAM_TYPES


def parse_frame(frame):
    frame = bytes(frame)
    tagged = len(frame) >= 14 and int.from_bytes(frame[12:14], "big") == ETHERTYPE_VLAN
    start = TAGGED_START if tagged else UNTAGGED_START
    result = Parsed(outcome=FORWARD, tagged=tagged, start=start)

    # Runt, on the bytes present
    if len(frame) < start + DECISION_BYTES:
        result.outcome = DROP_RUNT
        return result

    ethertype = int.from_bytes(frame[start - 2:start], "big")
    if ethertype != ETHERTYPE_ECPRI:
        result.outcome = DROP_ETHERTYPE
        return result

    # Common header
    header = frame[start:start + 4]
    revision = header[0] >> 4
    concatenation = header[0] & 1
    result.msg_type = header[1]
    result.payload_size = int.from_bytes(header[2:4], "big")
    if revision != 1 or concatenation or result.payload_size < 4:
        result.outcome = DROP_HEADER
        return result
    if result.msg_type not in FORWARDED_TYPES:
        result.outcome = DROP_TYPE
        return result

    result.eaxc_id = int.from_bytes(frame[start + 4:start + 6], "big")
    result.sequence = frame[start + 6]

    # Trim padding. A short frame's message ends in the beat of its last byte,
    # or at the stated end, with zero bytes after the last byte received.
    length = 4 + result.payload_size
    present = frame[start:start + length]
    result.short = len(present) < length
    result.trimmed = max(0, len(frame) - start - length)
    result.message = present + bytes(short_end(len(present), length) - len(present))
    return result


def short_end(present, length):
    return min(length, -(-present // BEAT_BYTES) * BEAT_BYTES)
