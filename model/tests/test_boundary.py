# Boundary slice tests

import pytest

from fhr_model import boundary
from fhr_model.figures import CORE_PERIOD_PS, LATENCY_STAGES

MAC_PERIOD_PS = 2560


def clock(first, period, count=2000):
    return [first + period * k for k in range(count)]


# Clock phases of port 3 in the testbench, in ps
CORE_EDGES = clock(556, 1111)
MAC_EDGES = clock(83 + 317 * 3, MAC_PERIOD_PS)


def test_slices_stay_out_of_the_latency():
    assert LATENCY_STAGES[-1][0] == 5
    assert boundary.INGRESS_SLICE_MAC_CYCLES == 1 and boundary.LANE_SLICE_CORE_CYCLES == 1
    assert boundary.LANE_READ_AHEAD == 8


def test_ready_fall_in_core_reset():
    reset = 10000
    first_core = boundary.edge_after(CORE_EDGES, reset, 1)
    fall = boundary.ready_fall(CORE_EDGES, MAC_EDGES, reset)
    print(f"core reset at {reset} ps, first core edge {first_core} ps, rx3_tready low from {fall} ps")
    later = [edge for edge in MAC_EDGES if first_core < edge <= fall]
    assert len(later) == 4
    assert 3 * MAC_PERIOD_PS < fall - first_core <= 4 * MAC_PERIOD_PS


def test_same_instant_edge_is_not_after():
    edges = [0, 10, 20, 30]
    assert boundary.edge_after(edges, 10, 1) == 20
    assert boundary.edge_after(edges, 11, 1) == 20


def test_ready_rise_after_core_reset():
    release = 50000
    clear = boundary.table_clear_edge(CORE_EDGES, release)
    rise = boundary.ready_rise(CORE_EDGES, MAC_EDGES, core_release=release)
    print(f"table clear ends at {clear} ps, rx3_tready rises at {rise} ps, {(rise - release) / CORE_PERIOD_PS:.1f} core cycles after the release")
    assert 258 * 1111 < clear - release <= 259 * 1111
    assert len([edge for edge in MAC_EDGES if clear < edge <= rise]) == 4


def test_ready_rise_takes_the_later_rule():
    mac_release = 400000
    alone = boundary.ready_rise(CORE_EDGES, MAC_EDGES, mac_release=mac_release)
    assert len([edge for edge in MAC_EDGES if mac_release < edge <= alone]) == 6

    # A core release long before leaves the MAC rule, one just before leaves the clear's
    assert boundary.ready_rise(CORE_EDGES, MAC_EDGES, core_release=0, mac_release=mac_release) == alone
    late = boundary.ready_rise(CORE_EDGES, MAC_EDGES, core_release=mac_release - 100000, mac_release=mac_release)
    assert late > alone


def test_partition_ready_leads_by_one_edge():
    reset = 10000
    release = 50000
    fall = boundary.ready_fall(CORE_EDGES, MAC_EDGES, reset)
    partition_fall = boundary.ready_fall(CORE_EDGES, MAC_EDGES, reset, partition=True)
    rise = boundary.ready_rise(CORE_EDGES, MAC_EDGES, core_release=release)
    partition_rise = boundary.ready_rise(CORE_EDGES, MAC_EDGES, core_release=release, partition=True)
    print(f"partition 3's rx_tready low from {partition_fall} ps and high from {partition_rise} ps")
    assert boundary.edge_after(MAC_EDGES, partition_fall, 1) == fall
    assert boundary.edge_after(MAC_EDGES, partition_rise, 1) == rise

    mac_release = 400000
    alone = boundary.ready_rise(CORE_EDGES, MAC_EDGES, mac_release=mac_release, partition=True)
    assert len([edge for edge in MAC_EDGES if mac_release < edge <= alone]) == 5


def test_mac_reset_drops_both_readies_at_edge_1():
    reset = MAC_EDGES[20] + 500
    fall = boundary.ready_fall_mac_reset(MAC_EDGES, reset)
    assert fall == MAC_EDGES[21]
    assert boundary.ready_fall_mac_reset(MAC_EDGES, MAC_EDGES[20]) == MAC_EDGES[21]


def test_slice_passes_at_line_rate():
    ready = [1] * 10 + [0] * 6
    valid = [1] * 16
    passes = boundary.slice_passes(ready, valid)
    print(f"transfers {len(passes)}, passed {passes}")
    assert len(passes) == 10
    assert passes[:8] == list(range(1, 9))
    assert passes[8:] == [None, None]
    assert boundary.kept_beats(ready, valid) == 2


def test_slice_keeps_an_older_beat_when_held_off():
    # The partition's ready drops for one cycle, then for good
    ready = [1, 1, 1, 0, 1, 0, 0, 0]
    valid = [1] * 8
    passes = boundary.slice_passes(ready, valid)
    print(f"passed {passes}")
    assert passes == [1, 3, None, None]


def test_slice_never_holds_more_than_two():
    for pattern in range(256):
        ready = [(pattern >> bit) & 1 for bit in range(8)] + [0, 0]
        passes = boundary.slice_passes(ready, [1] * 10)
        assert sum(1 for cycle in passes if cycle is None) <= boundary.INGRESS_SLICE_BEATS


def test_core_reset_keeps_a_frame_that_starts_in_the_slice():
    # Frame A's tail passed, frame B's first two beats are kept
    beats = [("A", True, False), ("A", False, False), ("A", False, True), ("B", True, False), ("B", False, False)]
    assert boundary.core_reset_frames(beats, 2) == {"A": boundary.LOST, "B": boundary.KEPT}

    # Frame A's tlast is kept, so the partition discards it and B is whole
    beats = [("A", True, False), ("A", False, True), ("B", True, False)]
    assert boundary.core_reset_frames(beats, 2) == {"A": boundary.LOST, "B": boundary.KEPT}

    # With nothing kept, every started frame is lost
    assert boundary.core_reset_frames(beats, 0) == {"A": boundary.LOST, "B": boundary.LOST}
    with pytest.raises(ValueError):
        boundary.core_reset_frames(beats, 3)
