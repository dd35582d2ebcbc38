"""Telecommand demodulator and FIFO models: bit recovery, settling time and word delivery."""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from xpdr_model.tc_demod import BIT_RATES, TcDemod  # noqa: E402
from xpdr_model.tc_fifo import TcFifo  # noqa: E402
from xpdr_model.tc_stimulus import bit_errors, telecommand_q  # noqa: E402

EBN0_DB = 10.0
BITS = 120
SETTLING_LIMIT = 32


def demodulate(subcarrier_16k, bit_rate_sel, seed, amplitude=2000, ebn0_db=EBN0_DB):
    sent = np.random.default_rng(seed + 100).integers(0, 2, BITS)
    samples = telecommand_q(sent, BIT_RATES[bit_rate_sel], 16000.0 if subcarrier_16k else 8000.0,
                            amplitude, ebn0_db, seed=seed)
    model = TcDemod(subcarrier_16k=subcarrier_16k, bit_rate_sel=bit_rate_sel)
    words = model.run(samples)
    return sent, model, words


@pytest.mark.parametrize("subcarrier_16k", [1, 0])
@pytest.mark.parametrize("bit_rate_sel", [0, 1, 3])
@pytest.mark.parametrize("seed", [1, 2])
def test_bits_recovered(subcarrier_16k, bit_rate_sel, seed):
    sent, model, words = demodulate(subcarrier_16k, bit_rate_sel, seed)
    lock = next(index for index, (_, locked, _) in enumerate(model.bits) if locked)
    received = [bit for bit, _, _ in model.bits[lock:]]
    errors, compared, lag, inverted = bit_errors(received, list(sent[lock:]))
    print(f"subcarrier_16k={subcarrier_16k} rate={BIT_RATES[bit_rate_sel]:.0f} seed={seed}: "
          f"bit lock after {lock} bits, {errors} errors in {compared}, inverted={inverted}")
    assert lock <= SETTLING_LIMIT
    assert compared >= BITS - lock - 8
    assert errors <= 1

    # words carry runs of 16 bits decided under bit lock, first received bit in bit 15
    expected = []
    run = []
    for bit, locked, _ in model.bits:
        run = run + [bit] if locked else []
        if len(run) == 16:
            expected.append(sum(value << (15 - position) for position, value in enumerate(run)))
            run = []
    assert [word for word, _ in words] == expected
    assert len(words) >= (BITS - lock) // 16 - 2


def test_amplitude_range():
    for amplitude in (300, 12000):
        sent, model, _ = demodulate(1, 0, 3, amplitude=amplitude, ebn0_db=None)
        lock = next(index for index, (_, locked, _) in enumerate(model.bits) if locked)
        received = [bit for bit, _, _ in model.bits[lock:]]
        errors, _, _, _ = bit_errors(received, list(sent[lock:]))
        assert lock <= SETTLING_LIMIT and errors == 0


def first_lock(model):
    return next(index for index, (_, locked, _) in enumerate(model.bits) if locked)


def test_noise_free_lock():
    """The performance table's conditions without noise, 12 random bit patterns per case."""
    locks = []
    for subcarrier_16k in (1, 0):
        for bit_rate_sel in (0, 1, 3):
            for seed in range(1, 13):
                sent, model, _ = demodulate(subcarrier_16k, bit_rate_sel, seed, ebn0_db=None)
                lock = first_lock(model)
                received = [bit for bit, _, _ in model.bits[lock:]]
                assert bit_errors(received, list(sent[lock:]))[0] == 0
                locks.append(lock)
    print(f"noise-free: bit lock after {min(locks)} to {max(locks)} bits over {len(locks)} runs")
    assert len(locks) == 72 and max(locks) <= 8


def test_slow_lock():
    """16 kHz, 2000 bit/s, 6,800 LSB, 6.150 rad, first bit 0.054 bit after the first sample, no noise."""
    sent = np.random.default_rng(1429).integers(0, 2, BITS)
    samples = telecommand_q(sent, 2000.0, 16000.0, 6800, None, bit_offset=0.054, subcarrier_phase=6.150)
    model = TcDemod(subcarrier_16k=1, bit_rate_sel=1)
    model.run(samples)
    # Costas lock at the first arm sample, a quarter of the first bit
    assert model.trace[0][2] == 1
    lock = first_lock(model)
    received = [bit for bit, _, _ in model.bits[lock:]]
    assert lock == 46 and bit_errors(received, list(sent[lock:]))[0] == 0


def test_words_issued_with_decimated_samples():
    _, _, words = demodulate(0, 1, 4)
    assert words
    assert all(index % 64 == 63 for _, index in words)


def test_step_matches_run():
    sent = np.random.default_rng(9).integers(0, 2, 40)
    samples = telecommand_q(sent, 4000.0, 16000.0, 2000, 12.0, seed=9)
    by_run = TcDemod().run(samples)
    model = TcDemod()
    by_step = []
    for index, sample in enumerate(samples):
        word = model.step(int(sample))
        if word is not None:
            by_step.append((word, index))
    assert by_step == by_run and by_run


def run_fifo(ready, pushes, cycles, standby=lambda cycle: (0, 1)):
    fifo = TcFifo()
    rng = random.Random(1)
    accepted = []
    taken = []
    transfers = []
    for cycle in range(cycles):
        push = pushes(cycle, rng)
        data = (cycle * 7 + 3) & 0xFFFF
        stby_drain, running = standby(cycle)
        outputs = fifo.step(push, data, stby_drain, ready(cycle, rng), running)
        if push and not fifo.overflow_event:
            accepted.append(data)
        if outputs["transfer"]:
            taken.append(outputs["tc_data"])
        transfers.append(bool(outputs["transfer"]))
    return accepted, taken, transfers


def test_fifo_back_to_back():
    accepted, taken, transfers = run_fifo(lambda c, r: 1, lambda c, r: c < 50, 200)
    assert taken == accepted and len(taken) == 50
    first = transfers.index(True)
    assert all(transfers[first:first + 50])


def test_fifo_ready_patterns():
    accepted, taken, _ = run_fifo(lambda c, r: c % 3 != 2, lambda c, r: r.random() < 0.2, 3000)
    assert taken == accepted[:len(taken)] and len(accepted) - len(taken) <= 2
    accepted, taken, _ = run_fifo(lambda c, r: r.random() < 0.4, lambda c, r: r.random() < 0.3, 3000)
    assert taken == accepted[:len(taken)]


def test_fifo_overflow():
    fifo = TcFifo()
    events = [fifo.step(1, n, 0, 0)["overflow_event"] for n in range(262)]
    assert fifo.count == 256 and sum(events) == 5


def test_fifo_standby_takes_pending_word_once():
    fifo = TcFifo()
    for n in range(4):
        fifo.step(1, 100 + n, 0, 0)
    for _ in range(8):
        fifo.step(0, 0, 0, 0)
    assert fifo.tc_valid and fifo.tc_data == 100
    taken = []
    for cycle in range(20):
        outputs = fifo.step(0, 0, 1, cycle % 2, cycle >= 2 and False or cycle < 2)
        if outputs["transfer"]:
            taken.append(outputs["tc_data"])
    assert taken == [100] and not fifo.tc_valid
    for _ in range(10):
        outputs = fifo.step(0, 0, 0, 1)
        if outputs["transfer"]:
            taken.append(outputs["tc_data"])
    assert taken == [100, 101, 102, 103]
