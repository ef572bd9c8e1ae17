# Frames, messages and beats

from dataclasses import dataclass

ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100

MSG_IQ_DATA = 0x00
MSG_RT_CONTROL = 0x02
MSG_CONFIG = 0x80

ETHERNET_MIN_BYTES = 60
BEAT_BYTES = 8


@dataclass(frozen=True)
class Beat:
    tdata: int
    tkeep: int
    tlast: bool
    tdest: int = 0

    def data_bytes(self):
        return bytes((self.tdata >> (8 * i)) & 0xFF for i in range(BEAT_BYTES) if self.tkeep >> i & 1)

    def __str__(self):
        return f"tdata=0x{self.tdata:016x} tkeep=0x{self.tkeep:02x} tlast={int(self.tlast)} tdest={self.tdest}"


def keep_mask(count):
    return (1 << count) - 1


def pack_beats(data, tdest=0):
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        beats.append(Beat(
            tdata=int.from_bytes(chunk, "little"),
            tkeep=keep_mask(len(chunk)),
            tlast=start + BEAT_BYTES >= len(data),
            tdest=tdest,
        ))
    return beats


def ecpri_header(msg_type, payload_size, revision=1, concatenation=0, reserved=0):
    first = (revision & 0xF) << 4 | (reserved & 0x7) << 1 | (concatenation & 1)
    return bytes([first, msg_type & 0xFF]) + (payload_size & 0xFFFF).to_bytes(2, "big")


def stream_message(eaxc_id, sequence, body, msg_type=MSG_IQ_DATA, payload_size=None, **header):
    # Sequence ID is the sequence number and the E bit with subsequence
    fields = (eaxc_id & 0xFFFF).to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])
    payload = fields + bytes(body)
    size = len(payload) if payload_size is None else payload_size
    return ecpri_header(msg_type, size, **header) + payload


def pattern(length, seed=0):
    return bytes((seed + 37 * i + (i >> 8)) & 0xFF for i in range(length))


def ethernet_frame(message, vlan=None, ethertype=ETHERTYPE_ECPRI, pad=True):
    header = bytes.fromhex("02000000000a") + bytes.fromhex("02000000000b")
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    frame = header + ethertype.to_bytes(2, "big") + bytes(message)
    if pad and len(frame) < ETHERNET_MIN_BYTES:
        frame += bytes(ETHERNET_MIN_BYTES - len(frame))
    return frame
