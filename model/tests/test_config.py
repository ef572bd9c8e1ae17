# Configuration decoder tests

import pytest

from fhr_model import AnyOf, Command, LatencyReading, read, stream_entry, write
from fhr_model.config import OP_READ, REPLY_ERROR, TOP_ID, credit_address, lock_address
from fhr_model.frames import ecpri_header, ethernet_frame

from .helpers import config_frame, stream_frame

TOP = 8
RX_FRAMES = 0x200
FWD_FRAMES = 0x201
DROP_TYPE = 0x204
SEQ_ERRORS = 0x208
ID = 0x000
LAT_MAX = 0x001
VENDOR_DROPS = 0x002
CMD_ERRORS = 0x003
MSG_DISCARDS = 0x004


def execute(router, *commands):
    result = router.receive(0, config_frame(commands))
    assert result.forwarded and result.lane is None
    return result.replies


def test_stream_table_write_and_read(router):
    value = stream_entry(5, 12, 0x9A, spare=0x00550000)
    replies = execute(router, write(3, 0x0AB, value), read(3, 0x0AB))
    assert replies == [0, value]

    # The new entry routes the stream
    result = router.receive(3, stream_frame(0x9AAB, 0, 30))
    assert (result.lane, result.carrier) == (5, 12)


def test_sequence_table_write_and_read(router):
    replies = execute(router, write(7, 0x1FF, 0x1234_5678), read(7, 0x1FF), read(7, 0x1FE))
    assert replies == [0, 0x1234_5678, 0]


def test_write_then_read_across_messages(router):
    execute(router, write(1, 0x010, 0x8000_0A21))
    assert execute(router, read(1, 0x010)) == [0x8000_0A21]


def test_counter_cleared_by_any_write(router):
    for _ in range(3):
        router.receive(4, ethernet_frame(ecpri_header(0x09, 12) + bytes(12)))
    assert execute(router, read(4, DROP_TYPE), write(4, DROP_TYPE, 0xDEAD), read(4, DROP_TYPE)) == [3, 0, 0]
    assert router.counters(4)["RX_FRAMES"] == 3


@pytest.mark.parametrize(
    "command",
    [
        Command(0x00, 0, 0x200),
        Command(0x03, 0, 0x200),
        Command(0xFF, TOP, ID),
        Command(OP_READ, 9, 0x000),
        Command(OP_READ, 0xFF, 0x000),
        read(0, 0x20A),
        read(6, 0x300),
        read(6, 0xFFFF),
        write(2, 0x20A, 1),
        read(TOP, 0x005),
        read(TOP, 0x0FF),
        read(TOP, 0x180),
        read(TOP, 0x280),
        write(TOP, 0x180, 1),
    ],
    ids=lambda c: f"op{c.opcode:02x}-t{c.target}-a{c.address:03x}",
)
def test_error_reply(router, command):
    before = [list(p.stream.entries) for p in router.ports]
    replies = execute(router, command, read(TOP, CMD_ERRORS))
    print(f"{command}: replies {[hex(r) for r in replies]}")
    assert replies == [REPLY_ERROR, 1]
    assert [list(p.stream.entries) for p in router.ports] == before


def test_read_only_write_ignored(router):
    replies = execute(
        router,
        write(TOP, ID, 0),
        read(TOP, ID),
        write(TOP, credit_address(7, 15), 3),
        read(TOP, credit_address(7, 15)),
        write(TOP, lock_address(0, 0), 0xF),
        read(TOP, lock_address(0, 0)),
        read(TOP, CMD_ERRORS),
    )
    assert replies == [0, TOP_ID, 0, 64, 0, 0, 0]


def test_error_counter_clear(router):
    replies = execute(router, read(9, 0), read(9, 0), read(TOP, CMD_ERRORS), write(TOP, CMD_ERRORS, 0), read(TOP, CMD_ERRORS))
    assert replies == [REPLY_ERROR, REPLY_ERROR, 2, 0, 0]


def test_replies_in_order(router):
    commands = [write(0, 0x100 + i, 0x100 * i + 7) for i in range(4)] + [read(0, 0x100 + i) for i in range(4)]
    assert execute(router, *commands) == [0] * 4 + [0x007, 0x107, 0x207, 0x307]
    assert router.replies[-8:] == [0] * 4 + [0x007, 0x107, 0x207, 0x307]


def test_eight_commands_executed(router):
    commands = [write(0, i, i) for i in range(7)] + [read(0, 6)]
    assert execute(router, *commands) == [0] * 7 + [6]
    assert router.message_discards == 0


@pytest.mark.parametrize("extra", [0, 1, 7])
def test_longer_message_discarded(router, extra):
    commands = [write(0, i, i + 1) for i in range(8 + (extra == 0))]
    result = router.receive(0, partial_commands(4 + 8 * len(commands) + extra, commands))
    assert result.forwarded and result.replies == [] and router.replies == []
    assert router.ports[0].stream.entries[:9] == [0] * 9
    assert execute(router, read(TOP, MSG_DISCARDS), write(TOP, MSG_DISCARDS, 5), read(TOP, MSG_DISCARDS)) == [1, 0, 0]


def test_vendor_message_on_other_ports(router):
    for port in range(1, 8):
        result = router.receive(port, config_frame([write(0, 0x000, 0xFFFF_FFFF)] * 3))
        assert result.forwarded and not result.replies
        assert router.counters(port)["FWD_FRAMES"] == 1

    # Each 32-byte message is four beats
    assert execute(router, read(TOP, VENDOR_DROPS), read(0, 0x000)) == [7 * 4, 0]


def test_own_counts_of_port_0(router):
    router.receive(0, stream_frame(0x0101, 0, 30))
    replies = execute(router, read(0, RX_FRAMES), read(0, FWD_FRAMES), read(0, 0x205))
    print(f"own counts: {replies}")
    assert replies == [AnyOf({1, 2}), AnyOf({0, 1}), 0]
    assert router.counters(0)["RX_FRAMES"] == 2

    execute(router, write(0, FWD_FRAMES, 0))
    assert router.counters(0)["FWD_FRAMES"] == AnyOf({0, 1})
    assert execute(router, read(1, FWD_FRAMES)) == [0]


def test_latency_reading(router):
    assert execute(router, read(TOP, LAT_MAX)) == [0]

    # One written beat gives 5 to 255 cycles
    router.ports[1].stream.entries[0x22] = stream_entry(3, 3, 0x00)
    router.receive(1, stream_frame(0x0022, 0, 64))
    reading = execute(router, read(TOP, LAT_MAX))[0]
    print(f"LAT_MAX after one message: {reading!r}")
    assert isinstance(reading, LatencyReading)
    assert 5 in reading and 255 in reading
    assert 0 not in reading and 4 not in reading and 256 not in reading

    # Zero again after a clear and after a core reset
    assert execute(router, write(TOP, LAT_MAX, 0), read(TOP, LAT_MAX)) == [0, 0]
    router.receive(1, stream_frame(0x0022, 1, 64))
    router.core_reset()
    assert execute(router, read(TOP, LAT_MAX)) == [0]


@pytest.mark.parametrize("present", [8, 16, 20, 23])
def test_short_configuration_message_discarded(router, present):
    frame = config_frame([write(0, 0x005, 0x8000_0001), write(0, 0x006, 0x8000_0002)])
    result = router.receive(0, frame[:14 + present])
    assert result.forwarded and result.replies == [] and router.replies == []
    assert router.ports[0].stream.entries[5:7] == [0, 0]
    assert router.counters(0)["SHORT_FRAMES"] == 1

    # The next whole message is executed
    assert execute(router, read(TOP, MSG_DISCARDS), read(0, 0x005)) == [1, 0]


def test_configuration_sequence_write_seen_by_next_message(router):
    execute(router, write(0, 0x033, stream_entry(2, 2, 0x01)), write(0, 0x133, 0x8000_0010))
    result = router.receive(0, stream_frame(0x0133, 0x10, 24))
    assert not result.sequence_error
    assert execute(router, read(0, 0x133), read(0, SEQ_ERRORS)) == [0x8000_0011, 0]


def partial_commands(payload_size, commands):
    body = bytes(4) + b"".join(c.encode() for c in commands)
    body = (body + bytes(payload_size))[:payload_size]
    return ethernet_frame(ecpri_header(0x80, payload_size) + body)


@pytest.mark.parametrize(
    "payload_size, replies",
    [(4, []), (5, []), (11, []), (12, [0]), (13, [0]), (19, [0]), (20, [0, 0x8000_0007]), (27, [0, 0x8000_0007])],
)
def test_bytes_after_last_command_ignored(router, payload_size, replies):
    commands = [write(2, 0x040, 0x8000_0007), read(2, 0x040), write(2, 0x040, 0)]
    result = router.receive(0, partial_commands(payload_size, commands))
    print(f"payload size {payload_size}: replies {[hex(r) for r in result.replies]}")
    assert result.forwarded and result.replies == replies
    assert router.replies == replies
    assert router.ports[2].stream.entries[0x40] == (0x8000_0007 if replies else 0)
    counters = router.counters(0)
    assert (counters["RX_FRAMES"], counters["FWD_FRAMES"], counters["SHORT_FRAMES"]) == (1, 1, 0)
    assert router.command_errors == 0


@pytest.mark.parametrize("payload_size", [0, 3])
def test_configuration_payload_below_4_dropped(router, payload_size):
    result = router.receive(0, partial_commands(payload_size, [read(TOP, ID)]))
    assert result.outcome == "DROP_HEADER" and router.replies == []
    assert router.counters(0)["DROP_HEADER"] == 1
