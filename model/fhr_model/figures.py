# Planning figures

import math

CORE_MHZ = 900.0
MAC_MHZ = 390.625
CORE_PERIOD_PS = 1e6 / CORE_MHZ

# Credit link and latency
CREDIT_LOOP_CYCLES = 4
SPARE_BUFFER_ENTRIES = 1
LATENCY_LIMIT = 8
LATENCY_STAGES = (
    (0, "sender register presents the beat (xbi_valid), the crossbar request"),
    (1, "beat written into the top's input buffer"),
    (2, "grant register and the input's hold register loaded"),
    (3, "crossbar output register loaded"),
    (4, "destination partition's receive register loaded"),
    (5, "beat written into its queue bank"),
)

# Staging FIFO slot return, in MAC cycles
SLOT_RETURN_MIN = 5
SLOT_RETURN_MAX = 7

# Beats held by a blocked sender
INPUT_BUFFER_DEPTH = 5
SENDER_REGISTERS = 3
STAGING_DEPTH = 12
LONG_FRAME_BYTES = 1500
ETHERNET_HEADER_BYTES = 14


def line_rate():
    return MAC_MHZ / CORE_MHZ


def message_beats(frame_bytes=LONG_FRAME_BYTES, header_bytes=ETHERNET_HEADER_BYTES):
    return math.ceil((frame_bytes - header_bytes) / 8)


def lock_holder_cycles(beats, buffered, supply):
    # Buffered beats leave at one a cycle while the MAC refills behind them
    burst = buffered / (1.0 - supply)
    if beats <= burst:
        return float(beats)
    return burst + (beats - burst) / supply


def single_carrier_lane_rate(beats=None, buffered=None, supply=None, handoff_cycles=0):
    beats = message_beats() if beats is None else beats
    buffered = STAGING_DEPTH + INPUT_BUFFER_DEPTH + SENDER_REGISTERS if buffered is None else buffered
    supply = line_rate() if supply is None else supply
    return beats / (lock_holder_cycles(beats, buffered, supply) + handoff_cycles)


def carriers_for_full_lane(supply=None):
    supply = line_rate() if supply is None else supply
    return math.ceil(1.0 / supply)


def credit_loop_cycles(transit_registers=0):
    return CREDIT_LOOP_CYCLES + 2 * transit_registers


def input_buffer_depth(transit_registers=0):
    return credit_loop_cycles(transit_registers) + SPARE_BUFFER_ENTRIES


def credit_link_rate(depth, loop_cycles):
    return min(1.0, depth / loop_cycles)


def staging_rate(depth, slot_return=SLOT_RETURN_MAX):
    return min(1.0, depth / (slot_return + 1))


def minimum_staging_depth(slot_return=SLOT_RETURN_MAX):
    return slot_return + 1


def crossbar_latency(transit_registers=0):
    return LATENCY_STAGES[-1][0] + transit_registers


def spare_latency_cycles(transit_registers=0):
    return LATENCY_LIMIT - crossbar_latency(transit_registers)


def lane_input_budget_ps(external_ps=450.0, uncertainty_ps=33.0, period_ps=None):
    period_ps = round(CORE_PERIOD_PS) if period_ps is None else period_ps
    return period_ps - external_ps - uncertainty_ps
