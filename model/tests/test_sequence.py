# Sequence checker tests

from fhr_model import sequence_entry

from .helpers import route, stream_frame

EAXC = 0x0344


def send(router, sequence, port=2, msg_type=0):
    return router.receive(port, stream_frame(EAXC, sequence, 24, msg_type=msg_type))


def entry(router, port=2):
    return router.ports[port].sequence.entries[EAXC & 0xFF]


def test_first_message_is_never_an_error(router):
    route(router, 2, EAXC, 1, 1)
    result = send(router, 200)
    assert not result.sequence_error
    assert entry(router) == sequence_entry(201)


def test_in_order_stream(router):
    route(router, 2, EAXC, 1, 1)
    for sequence in range(250, 256 + 10):
        assert not send(router, sequence & 0xFF).sequence_error
    print(f"entry after wrap 0x{entry(router):08x}")
    assert entry(router) == sequence_entry(10)
    assert router.counters(2)["SEQ_ERRORS"] == 0


def test_gap_counted_and_forwarded(router):
    route(router, 2, EAXC, 1, 1)
    send(router, 7)
    result = send(router, 9)
    assert result.sequence_error and result.forwarded
    assert entry(router) == sequence_entry(10, errors=1)

    # Repeat of the last number is an error too
    assert send(router, 9).sequence_error
    assert router.counters(2)["SEQ_ERRORS"] == 2
    assert len(router.lane_messages(1)) == 3


def test_real_time_control_checked(router):
    route(router, 2, EAXC, 1, 1)
    send(router, 0, msg_type=2)
    assert send(router, 5, msg_type=2).sequence_error


def test_error_count_saturates(router):
    route(router, 2, EAXC, 1, 1)
    router.ports[2].sequence.entries[EAXC & 0xFF] = sequence_entry(0, errors=0xFFFE)
    send(router, 1)
    send(router, 1)
    assert entry(router) == sequence_entry(2, errors=0xFFFF)
    assert router.counters(2)["SEQ_ERRORS"] == 2


def test_write_back_clears_other_bits(router):
    route(router, 2, EAXC, 1, 1)
    router.ports[2].sequence.entries[EAXC & 0xFF] = 0x7F00_0000 | sequence_entry(4, seen=False)
    assert not send(router, 60).sequence_error
    assert entry(router) == sequence_entry(61)


def test_cleared_entry_restarts(router):
    route(router, 2, EAXC, 1, 1)
    send(router, 1)
    router.ports[2].sequence.entries[EAXC & 0xFF] = 0
    assert not send(router, 90).sequence_error


def test_dropped_frame_not_checked(router):
    send(router, 1)
    assert entry(router) == 0
