# Lane, reset and ordering tests

import pytest

from fhr_model import Beat, Unspecified, null_transfers, pack_beats, read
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


def test_mac_reset_closes_message(router):
    route(router, 6, 0x0A0B, 1, 3)
    message = stream_message(0x0A0B, 0, pattern(492, 3))
    frame = ethernet_frame(message)
    result = router.mac_reset(6, frame, sent=300)
    print(f"cut message: {len(result.message)} bytes, {result.message.count(0)} zero bytes")

    assert result.forwarded and result.cut and not result.short
    assert result.message == message[:286] + bytes(len(message) - 286)
    counters = router.counters(6)
    assert (counters["RX_FRAMES"], counters["FWD_FRAMES"], counters["MAC_RESET_CUTS"], counters["SHORT_FRAMES"]) == (
        1,
        1,
        1,
        0,
    )
    assert all(v == 0 for port in range(8) if port != 6 for v in router.counters(port).values())

    # Beats lost in the staging FIFO move the cut point earlier
    item = router.lane_messages(1)[0]
    earlier = message[:286 - 64] + bytes(len(message) - 286 + 64)
    assert item.accepts(earlier) and item.accepts(result.message)
    assert not item.accepts(message[:286 - 72] + bytes(len(message) - 286 + 72))
    assert not item.accepts(message)
    beats = null_transfers() + pack_beats(earlier, tdest=3)
    assert router.check_lane(1, beats) == []


def test_mac_reset_too_early_is_unspecified(router):
    route(router, 6, 0x0A0B, 1, 3)
    frame = ethernet_frame(stream_message(0x0A0B, 0, pattern(492)))
    with pytest.raises(Unspecified):
        router.mac_reset(6, frame, sent=14 + 8 + 63)
    assert router.mac_reset(6, frame, sent=0) is None


def test_mac_reset_in_dropped_frame_is_unspecified(router):
    frame = ethernet_frame(stream_message(0x0A0B, 0, pattern(492)))
    with pytest.raises(Unspecified):
        router.mac_reset(6, frame, sent=200)


def test_tail_after_reset_discarded(router):
    route(router, 2, 0x0303, 0, 0)
    assert router.discard(2).outcome == "discarded"
    assert router.receive(2, stream_frame(0x0303, 0, 64)).forwarded
    assert router.counters(2)["RX_FRAMES"] == 1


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
