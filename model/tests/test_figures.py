# Planning figure tests

import pytest

from fhr_model import figures


def test_line_rate():
    rate = figures.line_rate()
    print(f"line rate {rate:.4f} beats per core cycle")
    assert rate == pytest.approx(390.625 / 900)
    assert 0.43 < rate < 0.435


def test_single_carrier_lane_rate():
    beats = figures.message_beats()
    rate = figures.single_carrier_lane_rate()
    planned = figures.single_carrier_lane_rate(buffered=8 + figures.INPUT_BUFFER_DEPTH + figures.SENDER_REGISTERS)
    print(f"1,500-byte frames: {beats} beats a message, single-carrier lane rate {rate:.3f} (depth 8: {planned:.3f})")
    assert beats == 186
    assert figures.STAGING_DEPTH == 12
    assert rate == pytest.approx(0.486, abs=0.002)
    assert planned == pytest.approx(0.47, abs=0.006)
    assert figures.single_carrier_lane_rate(handoff_cycles=1) < rate

    # Very long messages fall to the MAC rate, short ones leave the buffer at full rate
    assert figures.single_carrier_lane_rate(beats=100000) == pytest.approx(figures.line_rate(), abs=0.001)
    assert figures.single_carrier_lane_rate(beats=16) == 1.0


def test_carriers_for_full_lane():
    assert figures.carriers_for_full_lane() == 3
    assert 2 * figures.single_carrier_lane_rate() < 1.0


def test_credit_loop():
    assert figures.credit_loop_cycles() == 4
    assert figures.input_buffer_depth() == 5
    assert figures.input_buffer_depth(transit_registers=1) == 7
    assert figures.credit_link_rate(5, figures.credit_loop_cycles()) == 1.0

    # Four entries against one extra register in the loop
    assert figures.credit_link_rate(4, 5) == pytest.approx(0.8)
    assert figures.credit_link_rate(5, figures.credit_loop_cycles(1)) < 1.0


def test_staging_depth():
    for depth in (4, 6, 7, 8, 12):
        print(f"staging depth {depth}: {figures.staging_rate(depth):.3f} beats per MAC cycle")
    assert figures.minimum_staging_depth() == 8
    assert figures.staging_rate(8) == 1.0
    assert figures.staging_rate(4) == 0.5
    assert figures.staging_rate(7) < 1.0
    assert figures.staging_rate(6, slot_return=figures.SLOT_RETURN_MIN) == 1.0


def test_latency_table():
    cycles = [cycle for cycle, _ in figures.LATENCY_STAGES]
    assert cycles == list(range(6))
    assert figures.crossbar_latency() == 5
    assert figures.spare_latency_cycles() == 3
    assert figures.crossbar_latency(transit_registers=3) == figures.LATENCY_LIMIT


def test_lane_input_budget():
    assert figures.lane_input_budget_ps() == 628
    assert figures.CORE_PERIOD_PS == pytest.approx(1111.1, abs=0.1)
