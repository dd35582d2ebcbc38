"""Level event of the telecommand FIFO model (TC_CFG.LEVEL_THRESH, IRQ_STATUS.TC_LEVEL)."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from xpdr_model.tc_fifo import TcFifo  # noqa: E402


def run(fifo, cycles, push, ready, threshold, running=lambda cycle: True, drain=lambda cycle: 0):
    """Step `cycles` edges and return the outputs of each cycle, with the threshold of that cycle."""
    seen = []
    for cycle in range(cycles):
        value = threshold(cycle)
        outputs = fifo.step(push(cycle), cycle & 0xFFFF, drain(cycle), ready(cycle), running(cycle), value)
        outputs["threshold"] = value
        seen.append(outputs)
    return seen


def event_levels(seen):
    return [outputs["level"] for outputs in seen if outputs["level_event"]]


def fill(threshold, pushes):
    """Push on every second clock with the decoder stalled.

    The clocks between pushes let reads fill the prefetch and output registers, so the level reaches 258.
    """
    fifo = TcFifo()
    return fifo, run(fifo, 2 * pushes + 8, lambda c: c % 2 == 0 and c < 2 * pushes, lambda c: 0,
                     lambda c: threshold)


# Rise onto the threshold
def test_event_once_at_each_threshold():
    for threshold in range(1, 259):
        _, seen = fill(threshold, 262)
        assert event_levels(seen) == [threshold]
        assert max(outputs["level"] for outputs in seen) == 258


def test_no_event_outside_reach():
    for threshold in [0] + list(range(259, 512)):
        _, seen = fill(threshold, 262)
        assert event_levels(seen) == []


def test_full_before_registers_fill():
    # pushes on every clock leave no clock for reads, so a word is lost at level 256
    fifo = TcFifo()
    seen = run(fifo, 270, lambda c: 1, lambda c: 0, lambda c: 257)
    assert max(outputs["level"] for outputs in seen) == 256
    assert any(outputs["overflow_event"] for outputs in seen) and event_levels(seen) == []


def test_event_in_clock_after_push_edge():
    fifo = TcFifo()
    seen = run(fifo, 6, lambda c: c < 3, lambda c: 0, lambda c: 3)
    levels = [outputs["level"] for outputs in seen]
    events = [outputs["level_event"] for outputs in seen]
    assert levels == [0, 1, 2, 3, 3, 3]
    assert events == [0, 0, 0, 1, 0, 0]


# Push and take in one clock at LEVEL_THRESH - 1
def test_push_with_take_raises_nothing():
    fifo = TcFifo()
    run(fifo, 12, lambda c: c < 2, lambda c: 0, lambda c: 0)
    assert fifo.tc_valid and fifo.count + fifo.prefetch_valid + fifo.tc_valid == 2
    seen = run(fifo, 1, lambda c: 1, lambda c: 1, lambda c: 3)
    assert seen[0]["transfer"]
    seen = run(fifo, 12, lambda c: 0, lambda c: 0, lambda c: 3)
    assert seen[0]["level"] == 2 and event_levels(seen) == []

    # a later push without a take
    seen = run(fifo, 4, lambda c: c == 0, lambda c: 0, lambda c: 3)
    assert event_levels(seen) == [3]


# Falling below and rising again
def take(fifo, threshold):
    """One word taken by the decoder, then the registers refill."""
    seen = run(fifo, 1, lambda c: 0, lambda c: 1, lambda c: threshold)
    assert seen[0]["transfer"]
    return seen + run(fifo, 10, lambda c: 0, lambda c: 0, lambda c: threshold)


def test_event_again_after_falling_below():
    fifo = TcFifo()
    seen = run(fifo, 20, lambda c: c < 5, lambda c: 0, lambda c: 4)
    assert seen[-1]["level"] == 5 and event_levels(seen) == [4]
    seen = take(fifo, 4)
    assert seen[-1]["level"] == 4 and event_levels(seen) == []
    seen = take(fifo, 4)
    assert seen[-1]["level"] == 3 and event_levels(seen) == []
    seen = run(fifo, 4, lambda c: c < 2, lambda c: 0, lambda c: 4)
    assert seen[-1]["level"] == 5 and event_levels(seen) == [4]


# Threshold writes
def test_threshold_written_at_or_below_level():
    fifo = TcFifo()
    run(fifo, 12, lambda c: c < 4, lambda c: 0, lambda c: 0)
    for threshold in (4, 3, 1):
        seen = run(fifo, 6, lambda c: 0, lambda c: 0, lambda c: threshold)
        assert event_levels(seen) == []
    seen = run(fifo, 6, lambda c: c == 0, lambda c: 0, lambda c: 4)
    assert seen[-1]["level"] == 5 and event_levels(seen) == []


def test_push_on_threshold_write_edge_uses_old_value():
    fifo = TcFifo()
    run(fifo, 12, lambda c: c < 2, lambda c: 0, lambda c: 0)
    seen = run(fifo, 4, lambda c: c == 0, lambda c: 0, lambda c: 9 if c == 0 else 3)
    assert event_levels(seen) == []
    fifo = TcFifo()
    run(fifo, 12, lambda c: c < 2, lambda c: 0, lambda c: 0)
    seen = run(fifo, 4, lambda c: c == 0, lambda c: 0, lambda c: 3 if c == 0 else 9)
    assert event_levels(seen) == [3]


# Standby
def test_event_held_while_clock_stopped():
    fifo = TcFifo()
    run(fifo, 2, lambda c: 1, lambda c: 0, lambda c: 2)
    seen = run(fifo, 5, lambda c: 0, lambda c: 0, lambda c: 2, running=lambda c: False, drain=lambda c: 1)
    assert all(outputs["level_event"] for outputs in seen)
    seen = run(fifo, 2, lambda c: 0, lambda c: 0, lambda c: 2)
    assert [outputs["level_event"] for outputs in seen] == [1, 0]


# Against the levels seen, with random traffic and thresholds
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_event_matches_level_trace(seed):
    rng = random.Random(seed)
    fifo = TcFifo()
    thresholds = [rng.choice([0, 1, 2, 3, 4, 6, 40, 256, 257, 258, 259, 511]) for _ in range(40)]
    push_rate = rng.choice([0.3, 0.6, 0.95])
    ready_rate = rng.choice([0.05, 0.3, 0.6])
    seen = run(fifo, 20000, lambda c: rng.random() < push_rate, lambda c: rng.random() < ready_rate,
               lambda c: thresholds[(c // 500) % len(thresholds)])
    events = 0
    for before, after in zip(seen, seen[1:]):
        assert abs(after["level"] - before["level"]) <= 1
        threshold = before["threshold"]
        rose_onto = threshold != 0 and before["level"] == threshold - 1 and after["level"] == threshold
        assert after["level_event"] == rose_onto
        events += rose_onto
    assert events > 0
