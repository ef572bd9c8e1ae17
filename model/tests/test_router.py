# Lane, reset and ordering tests

import pytest

from fhr_model import AnyOf, Beat, TimingDependent, null_transfers, pack_beats, read, stream_entry, write
from fhr_model.config import REPLY_ERROR
from fhr_model.frames import ethernet_frame, pattern, stream_message

from .helpers import config_frame, route, stream_frame


def test_null_transfers_after_power_up(router):
    for lane in range(8):
        beats = router.lane_beats(lane)
        assert beats == null_transfers()
        assert [b.tdest for b in beats] == list(range(16))
        assert all(b.tdata == 0 and b.tkeep == 0 and b.tlast for b in beats)


def test_each_port_to_its_own_lane(router):
    for port in range(8):
        route(router, port, 0x0100 + port, lane=7 - port, carrier=port)
        for sequence in range(3):
            router.receive(port, stream_frame(0x0100 + port, sequence, 100 + 8 * port + sequence, seed=port))
    for lane in range(8):
        messages = router.lane_messages(lane)
        print(f"lane {lane}: {len(messages)} messages from port {messages[0].port}")
        assert [m.port for m in messages] == [7 - lane] * 3
        assert router.check_lane(lane, router.lane_beats(lane)) == []


def test_core_reset_clears_everything(router):
    route(router, 3, 0x0505, 2, 4)
    router.receive(3, stream_frame(0x0505, 0, 40))
    router.receive(3, stream_frame(0x0505, 9, 40))
    router.receive(5, config_frame([read(0, 0)]))
    router.receive(0, config_frame([read(9, 0)]))
    router.core_reset()

    assert all(v == 0 for port in range(8) for v in router.counters(port).values())
    assert all(e == 0 for p in router.ports for e in p.stream.entries + p.sequence.entries)
    assert router.register(8, 0x002) == 0 and router.register(8, 0x003) == 0
    assert router.receive(3, stream_frame(0x0505, 10, 40)).outcome == "DROP_UNKNOWN"

    beats = router.lane_beats(2)
    assert beats[-16:] == null_transfers()
    assert router.check_lane(2, beats) == []


def test_core_reset_in_mid_traffic(router):
    route(router, 0, 0x0001, 4, 0)
    route(router, 1, 0x0002, 4, 1)
    router.receive(0, stream_frame(0x0001, 0, 200))
    router.receive(1, stream_frame(0x0002, 0, 200))
    router.core_reset(mid_traffic=True)
    route(router, 0, 0x0001, 4, 0)
    router.receive(0, stream_frame(0x0001, 0, 24, seed=9))

    # Carrier 0 was cut after 5 beats, carrier 1 never started
    first = router.lane_messages(4)[0].beats()[:5]
    seen = null_transfers() + first + null_transfers() + router.lane_messages(4)[2].beats()
    assert router.check_lane(4, seen) == []

    # A message that never reached the lane after the reset is reported
    assert router.check_lane(4, null_transfers() + first + null_transfers())


DROP_COUNTERS = ("DROP_RUNT", "DROP_ETHERTYPE", "DROP_HEADER", "DROP_TYPE", "DROP_UNKNOWN")


def outcome_counts(counters):
    return counters["RX_FRAMES"], sum(counters[name] for name in DROP_COUNTERS) + counters["FWD_FRAMES"]


def test_mac_reset_closes_message(router):
    route(router, 6, 0x0A0B, 1, 3)
    message = stream_message(0x0A0B, 0, pattern(492, 3))
    frame = ethernet_frame(message)
    result = router.mac_reset(6, frame, sent=300)
    print(f"cut message: {len(result.message)} bytes, {result.message.count(0)} zero bytes")

    assert result.forwarded and result.cut and not result.short
    assert result.message == message[:286] + bytes(2)
    counters = router.counters(6)
    assert (counters["RX_FRAMES"], counters["FWD_FRAMES"], counters["MAC_RESET_CUTS"], counters["SHORT_FRAMES"]) == (
        1,
        1,
        1,
        0,
    )
    assert all(v == 0 for port in range(8) if port != 6 for v in router.counters(port).values())

    # Up to 14 beats lost in the ingress slice and the staging FIFO move the cut point earlier
    item = router.lane_messages(1)[0]
    earlier = message[:286 - 112] + bytes(2)
    assert item.accepts(earlier) and item.accepts(result.message)
    assert not item.accepts(message[:286 - 120] + bytes(2))
    assert not item.accepts(message[:286] + bytes(len(message) - 286))
    assert not item.accepts(message)
    beats = null_transfers() + pack_beats(earlier, tdest=3)
    assert router.check_lane(1, beats) == []


def test_mac_reset_with_known_parser_bytes(router):
    route(router, 6, 0x0A0B, 1, 3)
    message = stream_message(0x0A0B, 0, pattern(492))
    result = router.mac_reset(6, ethernet_frame(message), sent=300, reached=22)
    assert result.forwarded and result.cut
    assert result.message == message[:8]
    assert router.lane_messages(1)[0].accepts(result.message)
    assert not router.lane_messages(1)[0].accepts(message[:16])


@pytest.mark.parametrize("reached", [1, 8, 13, 14, 21])
def test_mac_reset_before_message_byte_8_is_runt(router, reached):
    route(router, 6, 0x0A0B, 1, 3)
    frame = ethernet_frame(stream_message(0x0A0B, 0, pattern(492)))
    result = router.mac_reset(6, frame, sent=200, reached=reached)
    print(f"reset with {reached} bytes at the parser: {result.outcome}")
    assert result.outcome == "DROP_RUNT"
    counters = router.counters(6)
    assert counters["RX_FRAMES"] == 1 and counters["DROP_RUNT"] == 1
    assert counters["MAC_RESET_CUTS"] == 0 and sum(counters.values()) == 2
    assert router.lane_messages(1) == []


def test_mac_reset_before_frame_start_counts_nothing(router):
    frame = ethernet_frame(stream_message(0x0A0B, 0, pattern(492)))
    assert router.mac_reset(6, frame, sent=0) is None
    assert router.mac_reset(6, frame, sent=64, reached=0) is None
    assert all(v == 0 for v in router.counters(6).values())


@pytest.mark.parametrize(
    "name, frame, outcome",
    [
        ("unknown stream", ethernet_frame(stream_message(0x0A0C, 0, pattern(492))), "DROP_UNKNOWN"),
        ("ipv4", ethernet_frame(stream_message(0x0A0B, 0, pattern(492)), ethertype=0x0800), "DROP_ETHERTYPE"),
        ("type 5", ethernet_frame(stream_message(0x0A0B, 0, pattern(492), msg_type=5)), "DROP_TYPE"),
    ],
)
def test_mac_reset_in_dropped_frame_keeps_drop(router, name, frame, outcome):
    route(router, 6, 0x0A0B, 1, 3)
    result = router.mac_reset(6, frame, sent=200)
    print(f"{name}: {result.outcome}")
    assert result.outcome == outcome
    counters = router.counters(6)
    assert counters["RX_FRAMES"] == 1 and counters[outcome] == 1
    assert counters["MAC_RESET_CUTS"] == 0 and sum(counters.values()) == 2


def test_mac_reset_near_decision_needs_parser_bytes(router):
    route(router, 6, 0x0A0B, 1, 3)
    frame = ethernet_frame(stream_message(0x0A0B, 0, pattern(492)))

    # Runt or forward, depending on the beats lost in the staging FIFO
    with pytest.raises(TimingDependent):
        router.mac_reset(6, frame, sent=14 + 8 + 63)
    assert all(v == 0 for v in router.counters(6).values())
    assert router.mac_reset(6, frame, sent=14 + 8 + 63, reached=14 + 8 + 63).cut


def test_mac_reset_in_padding_is_not_a_cut(router):
    route(router, 6, 0x0A0B, 1, 3)
    message = stream_message(0x0A0B, 0, pattern(5))
    result = router.mac_reset(6, ethernet_frame(message), sent=56, reached=48)
    assert result.forwarded and not result.cut and result.message == message
    counters = router.counters(6)
    assert (counters["FWD_FRAMES"], counters["MAC_RESET_CUTS"], counters["SHORT_FRAMES"]) == (1, 0, 0)


def test_mac_reset_cuts_configuration_message(router):
    commands = [write(0, 0x005, 0x8000_0005), read(0, 0x005), read(8, 0x000)]
    result = router.mac_reset(0, config_frame(commands), sent=48, reached=32)

    # Command 1 has its opcode and target only, and the whole message is discarded
    print(f"replies {[hex(r) for r in result.replies]}")
    assert result.forwarded and result.cut
    assert result.replies == [] and router.replies == []
    assert router.ports[0].stream.entries[5] == 0
    assert router.counters(0)["MAC_RESET_CUTS"] == 1 and router.counters(0)["SHORT_FRAMES"] == 0
    assert router.register(8, 0x004) == 1


def test_every_frame_counted_once(router):
    route(router, 3, 0x0A0B, 2, 2)
    message = stream_message(0x0A0B, 0, pattern(200))
    router.receive(3, ethernet_frame(message))
    router.receive(3, ethernet_frame(message, pad=False)[:60])
    router.receive(3, stream_frame(0x0A0C, 1, 40))
    router.receive(3, bytes(20))
    router.mac_reset(3, ethernet_frame(message), sent=160, reached=120)
    router.mac_reset(3, ethernet_frame(message), sent=160, reached=16)
    router.mac_reset(3, ethernet_frame(message), sent=160, reached=0)
    router.discard(3)

    counters = router.counters(3)
    print(f"port 3 counters: {counters}")
    assert outcome_counts(counters) == (6, 6)
    assert (counters["FWD_FRAMES"], counters["SHORT_FRAMES"], counters["MAC_RESET_CUTS"]) == (3, 1, 1)
    assert (counters["DROP_UNKNOWN"], counters["DROP_RUNT"]) == (1, 2)


def test_tail_after_reset_discarded(router):
    route(router, 2, 0x0303, 0, 0)
    assert router.discard(2).outcome == "discarded"
    assert router.receive(2, stream_frame(0x0303, 0, 64)).forwarded
    assert router.counters(2)["RX_FRAMES"] == 1


# Frames of port 0 that stay counted in RX_FRAMES after each reset
COUNTED_BEFORE_FIRST_MESSAGE = {
    "power-up": 0,
    "core reset between frames": 0,
    "core reset in mid-frame": 0,
    "MAC reset between frames": 1,
    "MAC reset in mid-frame": 2,
}


def reset_port_0(router, reset):
    route(router, 0, 0x0B61, 2, 9)
    router.receive(0, stream_frame(0x0B61, 0, 64))
    if reset == "core reset between frames":
        router.core_reset()
    elif reset == "core reset in mid-frame":
        router.core_reset(mid_traffic=True)
        router.discard(0)
    elif reset == "MAC reset between frames":
        assert router.mac_reset(0) is None
    else:
        assert router.mac_reset(0, stream_frame(0x0B61, 1, 404), sent=200, reached=160).cut


@pytest.mark.parametrize("reset", list(COUNTED_BEFORE_FIRST_MESSAGE))
def test_first_message_after_reset_is_kept(router, reset):
    if reset != "power-up":
        reset_port_0(router, reset)
    entry = stream_entry(2, 9, 0x0B)
    commands = [write(0, 0x061, entry), read(0, 0x061), read(0, 0x205), read(0, 0x200)]
    result = router.receive(0, config_frame(commands))
    print(f"{reset}: replies {result.replies}")

    # Every command answers, RX_FRAMES may count the message itself, and the write routes the stream
    counted = COUNTED_BEFORE_FIRST_MESSAGE[reset]
    assert result.forwarded and len(result.replies) == 4
    assert result.replies[:3] == [0, entry, 0]
    assert result.replies[3] == AnyOf({counted, counted + 1})
    assert router.counters(0)["RX_FRAMES"] == counted + 1
    assert router.receive(0, stream_frame(0x0B61, 2, 64)).lane == 2


def hotspot(router, carriers, messages=2, length=61):
    for port in range(8):
        route(router, port, 0x0700 + port, 5, carriers[port])
        for sequence in range(messages):
            router.receive(port, stream_frame(0x0700 + port, sequence, length + port, seed=16 * port + sequence))


def round_robin(groups):
    # Interleave beat lists one beat at a time
    out = []
    while any(groups):
        for group in groups:
            if group:
                out.append(group.pop(0))
    return out


def test_carriers_interleave_on_a_lane(router):
    hotspot(router, carriers=list(range(8)))
    per_carrier = [[b for m in router.lane_messages(5) if m.carrier == c for b in m.beats()] for c in range(8)]
    beats = null_transfers() + round_robin(per_carrier)
    assert router.check_lane(5, beats) == []


def test_one_carrier_takes_messages_in_any_port_order(router):
    hotspot(router, carriers=[2] * 8)
    messages = router.lane_messages(5)
    reordered = sorted(messages, key=lambda m: -m.port)
    beats = null_transfers() + [b for m in reordered for b in m.beats()]
    assert router.check_lane(5, beats) == []


def test_order_within_a_port_is_checked(router):
    hotspot(router, carriers=[2] * 8)
    messages = router.lane_messages(5)
    swapped = [messages[1], messages[0]] + messages[2:]
    problems = router.check_lane(5, null_transfers() + [b for m in swapped for b in m.beats()])
    print("\n".join(problems))
    assert problems


def test_messages_mixed_within_a_carrier_are_caught(router):
    hotspot(router, carriers=[2] * 8)
    messages = router.lane_messages(5)
    beats = null_transfers() + round_robin([messages[0].beats(), messages[2].beats()])
    beats += [b for m in messages[1:2] + messages[3:] for b in m.beats()]
    assert router.check_lane(5, beats)


def test_beat_errors_are_caught(router):
    hotspot(router, carriers=list(range(8)), messages=1)
    good = null_transfers() + [b for m in router.lane_messages(5) for b in m.beats()]

    # Partial tkeep before the last beat
    bad = list(good)
    bad[17] = Beat(bad[17].tdata, 0x7F, bad[17].tlast, bad[17].tdest)
    assert any("before the last beat" in p for p in router.check_lane(5, bad))

    # Missing message
    assert any("not seen" in p for p in router.check_lane(5, good[:-8]))

    # Null transfers out of order
    assert router.check_lane(5, good[1:2] + good[0:1] + good[2:])

    # Wrong carrier
    bad = list(good)
    bad[16:24] = [Beat(b.tdata, b.tkeep, b.tlast, 15) for b in bad[16:24]]
    assert router.check_lane(5, bad)
