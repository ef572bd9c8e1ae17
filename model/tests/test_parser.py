# Parser and lane beat tests

import pytest

from fhr_model import ethernet_frame, parse_frame, stream_message
from fhr_model.frames import ecpri_header, pattern

from .helpers import route, stream_frame

EAXC = 0x2A11
LANE = 6
CARRIER = 9
MESSAGE_LENGTHS = list(range(8, 25)) + [60, 1486]


def ingress(router, frame, port=0):
    route(router, port, EAXC, LANE, CARRIER)
    return router.receive(port, frame)


@pytest.mark.parametrize("vlan", [None, 0x0064], ids=["untagged", "vlan"])
@pytest.mark.parametrize("length", MESSAGE_LENGTHS)
def test_every_length_modulo_8(router, length, vlan):
    frame = stream_frame(EAXC, 0, length, vlan=vlan)
    result = ingress(router, frame)
    assert result.forwarded and (result.lane, result.carrier) == (LANE, CARRIER)

    beats = [b for b in router.lane_beats(LANE) if b.tkeep]
    count = -(-length // 8)
    last_bytes = length - 8 * (count - 1)
    print(f"message {length} bytes, vlan {vlan}: {count} beats, last tkeep 0x{beats[-1].tkeep:02x}")

    assert len(beats) == count
    assert all(b.tkeep == 0xFF and not b.tlast for b in beats[:-1])
    assert beats[-1].tkeep == (1 << last_bytes) - 1 and beats[-1].tlast
    assert all(b.tdest == CARRIER for b in beats)
    assert b"".join(b.data_bytes() for b in beats) == frame[14 + 4 * (vlan is not None):][:length]
    assert beats[0].tdata & 0xFF == 0x10


def test_padding_trimmed(router):
    frame = stream_frame(EAXC, 0, 13)
    assert len(frame) == 60
    parsed = parse_frame(frame)
    assert parsed.trimmed == 60 - 14 - 13 and not parsed.short

    ingress(router, frame)
    beats = [b for b in router.lane_beats(LANE) if b.tkeep]
    assert [b.tkeep for b in beats] == [0xFF, 0x1F]
    assert router.counters(0)["SHORT_FRAMES"] == 0


@pytest.mark.parametrize(
    "present, forwarded, last_keep",
    [(8, 8, 0xFF), (9, 16, 0xFF), (15, 16, 0xFF), (16, 16, 0xFF), (17, 24, 0xFF), (40, 40, 0xFF), (99, 100, 0x0F)],
)
def test_short_frame_ends_in_its_last_beat(router, present, forwarded, last_keep):
    message = stream_message(EAXC, 3, pattern(92, 5))
    frame = ethernet_frame(message, pad=False)[:14 + present]
    result = ingress(router, frame)
    beats = [b for b in router.lane_beats(LANE) if b.tkeep]
    print(f"frame ends after {present} of {len(message)} message bytes: {len(beats)} beats")

    assert result.forwarded and result.short
    assert result.message == message[:present] + bytes(forwarded - present)
    assert len(beats) == -(-forwarded // 8) and beats[-1].tlast and beats[-1].tkeep == last_keep
    assert not any(b.tlast for b in beats[:-1])
    counters = router.counters(0)
    assert (counters["RX_FRAMES"], counters["FWD_FRAMES"], counters["SHORT_FRAMES"]) == (1, 1, 1)


def test_short_frame_with_vlan(router):
    message = stream_message(EAXC, 3, pattern(30))
    frame = ethernet_frame(message, vlan=7, pad=False)[:18 + 20]
    result = ingress(router, frame)
    assert result.short and result.message == message[:20] + bytes(4)


def test_short_frame_stating_65535_bytes(router):
    message = stream_message(EAXC, 3, pattern(42), payload_size=0xFFFF)
    frame = ethernet_frame(message, pad=False)[:64]
    result = ingress(router, frame)
    beats = [b for b in router.lane_beats(LANE) if b.tkeep]
    assert result.short and result.message == message[:50] + bytes(6)
    assert len(beats) == 7 and beats[-1].tlast and beats[-1].tkeep == 0xFF


def bad_header(**header):
    return ethernet_frame(ecpri_header(0, 20, **header) + bytes.fromhex("2a110080") + pattern(16))


DROPS = {
    "runt untagged": (ethernet_frame(stream_message(EAXC, 0, b""), pad=False)[:21], "DROP_RUNT"),
    "runt before ethertype": (bytes(13), "DROP_RUNT"),
    "runt tagged": (ethernet_frame(stream_message(EAXC, 0, b""), vlan=3, pad=False)[:25], "DROP_RUNT"),
    "runt with wrong ethertype": (bytes(12) + b"\x08\x00" + bytes(7), "DROP_RUNT"),
    "ethertype ipv4": (ethernet_frame(stream_message(EAXC, 0, b""), ethertype=0x0800), "DROP_ETHERTYPE"),
    "ethertype second vlan": (
        ethernet_frame(b"\x00\x05\xae\xfe" + stream_message(EAXC, 0, b""), vlan=4, ethertype=0x8100),
        "DROP_ETHERTYPE",
    ),
    "revision 0": (bad_header(revision=0), "DROP_HEADER"),
    "revision 2": (bad_header(revision=2), "DROP_HEADER"),
    "concatenation": (bad_header(concatenation=1), "DROP_HEADER"),
    "type 1": (ethernet_frame(stream_message(EAXC, 0, pattern(8), msg_type=1)), "DROP_TYPE"),
    "type 3": (ethernet_frame(stream_message(EAXC, 0, pattern(8), msg_type=3)), "DROP_TYPE"),
    "type 0x81": (ethernet_frame(stream_message(EAXC, 0, pattern(8), msg_type=0x81)), "DROP_TYPE"),
    "unknown tag": (stream_frame(0x2B11, 0, 40), "DROP_UNKNOWN"),
    "unknown index": (stream_frame(0x2A12, 0, 40), "DROP_UNKNOWN"),
    "unknown control": (stream_frame(0x2B11, 0, 40, msg_type=2), "DROP_UNKNOWN"),
}


@pytest.mark.parametrize("name", list(DROPS))
def test_drop_reason(router, name):
    frame, reason = DROPS[name]
    result = ingress(router, frame, port=5)
    print(f"{name}: {result.outcome}")
    assert result.outcome == reason

    counters = router.counters(5)
    assert counters["RX_FRAMES"] == 1 and counters[reason] == 1
    assert sum(counters.values()) == 2
    assert not any(b.tkeep for lane in range(8) for b in router.lane_beats(lane))


def test_invalid_entry_misses(router):
    router.ports[0].stream.entries[0x11] = 0x00002A35
    assert router.receive(0, stream_frame(0x2A11, 0, 20)).outcome == "DROP_UNKNOWN"


def test_check_order(router):
    # Check the header before the type, with a bad revision and a bad type
    frame = ethernet_frame(ecpri_header(0x44, 20, revision=3) + pattern(20))
    assert router.receive(0, frame).outcome == "DROP_HEADER"

    # Check the type before the stream, with a bad type and an unknown stream
    frame = ethernet_frame(stream_message(0x7777, 0, pattern(8), msg_type=5))
    assert router.receive(0, frame).outcome == "DROP_TYPE"


def test_reserved_bits_ignored(router):
    frame = ethernet_frame(stream_message(EAXC, 0, pattern(12), reserved=0x7))
    assert ingress(router, frame).forwarded


def test_runt_boundary(router):
    message = stream_message(EAXC, 0, pattern(40))
    frame = ethernet_frame(message, pad=False)
    assert ingress(router, frame[:22]).forwarded
    assert router.receive(0, frame[:21]).outcome == "DROP_RUNT"


@pytest.mark.parametrize("msg_type", [0x00, 0x02, 0x80, 0x44])
@pytest.mark.parametrize("payload_size", [0, 1, 2, 3])
def test_payload_below_4_is_header_drop(router, msg_type, payload_size):
    frame = ethernet_frame(ecpri_header(msg_type, payload_size) + bytes.fromhex("2a110080") + pattern(8))
    result = ingress(router, frame, port=4)
    print(f"type 0x{msg_type:02x}, payload size {payload_size}: {result.outcome}")
    assert result.outcome == "DROP_HEADER"
    counters = router.counters(4)
    assert counters["RX_FRAMES"] == 1 and counters["DROP_HEADER"] == 1
    assert sum(counters.values()) == 2
    assert router.register(8, 0x002) == 0 and router.replies == []


def test_payload_of_4_is_forwarded(router):
    frame = ethernet_frame(ecpri_header(0, 4) + bytes.fromhex("2a110080"))
    result = ingress(router, frame)
    assert result.forwarded and result.message == frame[14:22]


def test_payload_below_4_in_runt_is_runt(router):
    frame = ethernet_frame(ecpri_header(0, 2) + bytes.fromhex("2a11"), pad=False)
    assert router.receive(0, frame).outcome == "DROP_RUNT"
