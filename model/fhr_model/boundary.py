# Top boundary slices

# Two entries in each slice, and one more register stage each way
INGRESS_SLICE_BEATS = 2
LANE_SLICE_BEATS = 2
INGRESS_SLICE_MAC_CYCLES = 1
LANE_SLICE_CORE_CYCLES = 1

# Beats read from a lane's queues before they reach the pins: the queue manager's
# read-ahead buffer, the partition's lane skid buffer and the lane slice
LANE_READ_AHEAD = 4 + 2 + LANE_SLICE_BEATS

# rx{p}_tready around the resets, in rising clock edges
TABLE_CLEAR_CORE_EDGES = 259
CORE_RESET_FALL_MAC_EDGES = 4
TABLE_CLEAR_RISE_MAC_EDGES = 4
MAC_RELEASE_RISE_MAC_EDGES = 6
MAC_RESET_FALL_MAC_EDGES = 1

# The partition's own rx_tready leads rx{p}_tready by the slice's register, except at a
# MAC reset's assertion, where both fall at the same edge
PARTITION_LEAD_MAC_EDGES = 1

KEPT = "kept"
LOST = "lost"


def edge_after(edges, time, count):
    """Time of the count-th edge strictly after time. An edge at the same instant is not after it."""
    later = [edge for edge in edges if edge > time]
    return later[count - 1]


def table_clear_edge(core_edges, release):
    return edge_after(core_edges, release, TABLE_CLEAR_CORE_EDGES)


def ready_fall(core_edges, mac_edges, core_reset, partition=False):
    """Latest MAC edge at which rx{p}_tready, or the partition's rx_tready, goes low in a core
    reset asserted at core_reset."""
    first_core_edge = edge_after(core_edges, core_reset, 1)
    lead = PARTITION_LEAD_MAC_EDGES if partition else 0
    return edge_after(mac_edges, first_core_edge, CORE_RESET_FALL_MAC_EDGES - lead)


def ready_fall_mac_reset(mac_edges, mac_reset):
    """MAC edge at which rx{p}_tready and the partition's rx_tready go low in a MAC reset."""
    return edge_after(mac_edges, mac_reset, MAC_RESET_FALL_MAC_EDGES)


def ready_rise(core_edges, mac_edges, core_release=None, mac_release=None, partition=False):
    """MAC edge at which rx{p}_tready, or the partition's rx_tready, rises after the resets,
    the later of the two rules.

    core_release is None when the core was not reset, mac_release when the MAC was not.
    The MAC reset must have been held for at least 8 MAC cycles.
    """
    lead = PARTITION_LEAD_MAC_EDGES if partition else 0
    rises = []
    if core_release is not None:
        clear = table_clear_edge(core_edges, core_release)
        rises.append(edge_after(mac_edges, clear, TABLE_CLEAR_RISE_MAC_EDGES - lead))
    if mac_release is not None:
        rises.append(edge_after(mac_edges, mac_release, MAC_RELEASE_RISE_MAC_EDGES - lead))
    return max(rises)


def slice_passes(ready, valid):
    """Cycle in which each transfer at rx{p} passes from the ingress slice into the partition.

    ready and valid are rx{p}_tready and rx{p}_tvalid in each MAC cycle. The slice's ready
    is the partition's ready one cycle late, so the partition's ready in cycle k is
    ready[k + 1]. A transfer still in the slice after the last cycle given maps to None.
    """
    held = []
    passes = []
    for cycle in range(len(ready)):
        if held and cycle + 1 < len(ready) and ready[cycle + 1]:
            passes[held.pop(0)] = cycle
        if ready[cycle] and valid[cycle]:
            held.append(len(passes))
            passes.append(None)
        if len(held) > INGRESS_SLICE_BEATS:
            raise AssertionError(f"ingress slice holds {len(held)} beats in cycle {cycle}")
    return passes


def kept_beats(ready, valid):
    """Transfers that the slice holds when rx{p}_tready has fallen for a core reset."""
    return sum(1 for cycle in slice_passes(ready, valid) if cycle is None)


def core_reset_frames(beats, kept):
    """What becomes of each frame when the slice keeps the last `kept` of the transfers.

    beats lists (frame, first, last) for every transfer at rx{p} up to the fall of
    rx{p}_tready. Beats that reached the partition are lost with the core reset, and so
    is the rest of a frame that they started. A frame whose first beat the slice kept is
    accepted whole once rx{p}_tready rises, provided the MAC completes it.
    """
    if not 0 <= kept <= min(INGRESS_SLICE_BEATS, len(beats)):
        raise ValueError(f"the ingress slice keeps 0 to {INGRESS_SLICE_BEATS} beats, not {kept}")
    outcome = {}
    for position, (frame, first, _last) in enumerate(beats):
        if frame in outcome:
            continue
        if not first:
            outcome[frame] = LOST
        else:
            outcome[frame] = KEPT if position >= len(beats) - kept else LOST
    return outcome
