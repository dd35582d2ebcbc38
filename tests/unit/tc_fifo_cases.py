#!/usr/bin/env python3
"""Write the tc_fifo unit case: per-cycle inputs and the outputs the model expects."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
from xpdr_model.tc_fifo import TcFifo  # noqa: E402

# thresholds of the random segment, one for each 200 clocks
RANDOM_THRESHOLDS = (1, 3, 2, 5, 0, 4, 6, 2, 1, 3, 7, 2, 4, 1, 3)


class Driver:
    """Steps the model one clock at a time and keeps the lines of the case file."""

    def __init__(self):
        self.model = TcFifo()
        self.counter = 0x1000
        self.sent = []
        self.taken = []
        self.lines = []
        self.segment = 0
        self.segment_events = 0
        self.segment_levels = []
        self.take_at_threshold = 0
        self.last_event = 0

    @property
    def level(self):
        return self.model.count + self.model.prefetch_valid + self.model.tc_valid

    def step(self, push, stby_drain, tc_ready, clock_running, level_thresh=0):
        data = self.counter & 0xFFFF
        self.counter += 0x3B
        level = self.level
        if (push and tc_ready and self.model.tc_valid and clock_running and level_thresh != 0
                and level == level_thresh - 1):
            self.take_at_threshold += 1
        outputs = self.model.step(push, data, stby_drain, tc_ready, clock_running, level_thresh)
        if outputs["transfer"]:
            self.taken.append(outputs["tc_data"])
        if push and clock_running and not self.model.overflow_event:
            self.sent.append(data)
        if outputs["level_event"] and not self.last_event:
            self.segment_events += 1
        self.last_event = outputs["level_event"]
        self.segment_levels.append(outputs["level"])
        self.lines.append(f"{int(push)} {data:04x} {int(stby_drain)} {int(tc_ready)} {int(clock_running)} "
                          f"{level_thresh:03x} {self.segment} "
                          f"{outputs['tc_valid']:d} {outputs['tc_data']:04x} {outputs['level']:03x} "
                          f"{outputs['overflow_event']:d} {outputs['level_event']:d}\n")


def require(condition, message):
    if not condition:
        print(f"FAIL case generation: {message}")
        sys.exit(1)


# Traffic segments of release 1.1's case, with their old stimulus and a threshold added

def back_to_back(driver, rng):
    """Back-to-back pushes, then a drain at one word per clock."""
    for cycle in range(24):
        driver.step(1, 0, 1, 1, 2)
    for cycle in range(40):
        driver.step(0, 0, 1, 1, 2)


def ready_pattern(driver, rng):
    """Ready pattern 1, 1, 0."""
    for cycle in range(30):
        driver.step(1, 0, cycle % 3 != 2, 1, 3)
    for cycle in range(60):
        driver.step(0, 0, cycle % 3 != 2, 1, 3)


def random_traffic(driver, rng):
    """Random pushes and random ready, with the threshold changed every 200 clocks."""
    for cycle in range(3000):
        driver.step(rng.random() < 0.3, 0, rng.random() < 0.5, 1, RANDOM_THRESHOLDS[cycle // 200])


def full_fifo(driver, rng):
    """Pushes beyond 258 words overflow, then a random drain; the interface page's threshold of 200."""
    for cycle in range(300):
        driver.step(1, 0, 0, 1, 200)
    for cycle in range(700):
        driver.step(0, 0, rng.random() < 0.7, 1, 200)


def standby_pending(driver, rng):
    """Standby with a word pending: drain request, clock stops, the word is taken once."""
    for cycle in range(6):
        driver.step(1, 0, 0, 1, 6)
    for cycle in range(8):
        driver.step(0, 0, 0, 1, 6)
    for cycle in range(4):
        driver.step(0, 1, 0, 1, 6)
    for cycle in range(10):
        driver.step(0, 1, 0, 0, 6)
    for cycle in range(20):
        driver.step(0, 1, cycle % 2, 0, 6)
    for cycle in range(4):
        driver.step(0, 1, 1, 1, 6)
    for cycle in range(40):
        driver.step(0, 0, 1, 1, 6)


def standby_ready_high(driver, rng):
    """Standby request while the decoder holds ready high."""
    for cycle in range(5):
        driver.step(1, 0, 1, 1, 5)
    for cycle in range(6):
        driver.step(0, 1, 1, 1, 5)
    for cycle in range(10):
        driver.step(0, 1, 1, 0, 5)
    for cycle in range(30):
        driver.step(0, 0, 1, 1, 5)


# Level event cases from the interface page. Each starts and ends with an empty FIFO.

def fill_alternate(driver, threshold, pushes):
    """A push on every second clock with ready low, so reads fill both registers and the level reaches 258."""
    for cycle in range(pushes):
        driver.step(1, 0, 0, 1, threshold)
        driver.step(0, 0, 0, 1, threshold)


def idle(driver, threshold, cycles, tc_ready=0):
    for cycle in range(cycles):
        driver.step(0, 0, tc_ready, 1, threshold)


def drain_to(driver, threshold, level):
    for cycle in range(400):
        if driver.level <= level:
            break
        driver.step(0, 0, 1, 1, threshold)
    require(driver.level == level, f"drain stopped at level {driver.level}, not {level}")
    idle(driver, threshold, 4)


def threshold_zero(driver, rng):
    """LEVEL_THRESH = 0 through a full FIFO, an overflow and random traffic."""
    fill_alternate(driver, 0, 300)
    require(max(driver.segment_levels) == 258, "threshold 0 fill does not reach 258")
    idle(driver, 0, 4)
    drain_to(driver, 0, 0)
    for cycle in range(600):
        driver.step(rng.random() < 0.5, 0, rng.random() < 0.4, 1, 0)
    drain_to(driver, 0, 0)


def threshold_beyond_reach(driver, rng):
    """Thresholds of 259 and 511 with the level at 258."""
    fill_alternate(driver, 259, 300)
    require(max(driver.segment_levels) == 258, "threshold 259 fill does not reach 258")
    idle(driver, 511, 4)
    idle(driver, 511, 100, 1)
    fill_alternate(driver, 511, 120)
    drain_to(driver, 511, 0)


def threshold_40(driver, rng):
    """One event per rise onto 40: none while the level stays at or above it, one more after a fall below."""
    fill_alternate(driver, 40, 300)
    idle(driver, 40, 4)
    idle(driver, 40, 30, 1)
    require(driver.level > 40, "threshold 40 fell below the threshold too early")
    fill_alternate(driver, 40, 40)
    drain_to(driver, 40, 0)
    for cycle in range(60):
        driver.step(1, 0, 0, 1, 40)
    idle(driver, 40, 4)
    drain_to(driver, 40, 0)


def threshold_1(driver, rng):
    """LEVEL_THRESH = 1: the first push raises the event, later pushes nothing until the FIFO is empty again."""
    driver.step(1, 0, 0, 1, 1)
    idle(driver, 1, 5)
    for cycle in range(3):
        driver.step(1, 0, 0, 1, 1)
    idle(driver, 1, 4)
    drain_to(driver, 1, 0)
    driver.step(1, 0, 0, 1, 1)
    idle(driver, 1, 4)
    drain_to(driver, 1, 0)


def threshold_258(driver, rng):
    """LEVEL_THRESH = 258 reached with the SRAM full and both registers full."""
    fill_alternate(driver, 258, 300)
    require(max(driver.segment_levels) == 258, "threshold 258 fill does not reach 258")
    idle(driver, 258, 4)
    drain_to(driver, 258, 0)


def threshold_257_after_loss(driver, rng):
    """Pushes on every clock lose a word at level 256, before LEVEL_THRESH = 257; later pushes reach it."""
    for cycle in range(300):
        driver.step(1, 0, 0, 1, 257)
    require(max(driver.segment_levels) == 256 and driver.segment_events == 0,
            "back-to-back pushes pass level 256 or raise the event")
    idle(driver, 257, 10)
    require(driver.level == 256, f"level {driver.level} after the registers fill, not 256")
    fill_alternate(driver, 257, 4)
    idle(driver, 257, 4)
    drain_to(driver, 257, 0)


def take_at_threshold(driver, rng):
    """A push and a take in one clock at LEVEL_THRESH - 1 raise nothing; a later push alone raises one event."""
    fill_alternate(driver, 0, 6)
    idle(driver, 0, 4)
    require(driver.level == 6 and driver.model.tc_valid, "take at threshold does not start at level 6")
    before = driver.take_at_threshold
    for repeat in range(3):
        driver.step(1, 0, 1, 1, 7)
        idle(driver, 7, 4)
        require(driver.level == 6, f"level {driver.level} after a push and a take, not 6")
    require(driver.take_at_threshold - before == 3, "a push and a take at LEVEL_THRESH - 1 not reached")
    driver.step(1, 0, 0, 1, 7)
    idle(driver, 7, 4)
    drain_to(driver, 7, 0)


def threshold_at_level(driver, rng):
    """Thresholds written at and below the level raise nothing until the level falls below and rises again."""
    fill_alternate(driver, 0, 10)
    idle(driver, 10, 4)
    idle(driver, 5, 4)
    fill_alternate(driver, 5, 5)
    drain_to(driver, 5, 3)
    driver.step(1, 0, 0, 1, 5)
    driver.step(0, 0, 0, 1, 5)
    driver.step(1, 0, 0, 1, 5)
    idle(driver, 5, 4)
    drain_to(driver, 5, 0)


def event_into_standby(driver, rng):
    """An event at the last edge before the clock stops holds through standby and counts once; the next rise
    after the exit raises one more."""
    for cycle in range(2):
        driver.step(1, 0, 0, 1, 3)
    idle(driver, 3, 4)
    require(driver.level == 2 and driver.model.tc_valid, "no word in the output register before standby")
    # the push at the last of the four drain clocks
    for cycle in range(3):
        driver.step(0, 1, 0, 1, 3)
    driver.step(1, 1, 0, 1, 3)
    for cycle in range(6):
        driver.step(0, 1, 0, 0, 3)
    for cycle in range(6):
        driver.step(0, 1, cycle % 2, 0, 3)
    require(driver.model.level_event and driver.level == 2, "standby does not hold the event at level 2")
    for cycle in range(2):
        driver.step(0, 1, 0, 1, 3)
    idle(driver, 3, 4)
    driver.step(1, 0, 0, 1, 3)
    idle(driver, 3, 4)
    drain_to(driver, 3, 0)


# name, level events expected from the interface page (None where only the model and the rule judge), stimulus
TRAFFIC_SEGMENTS = [
    ("back_to_back", None, back_to_back),
    ("ready_110", None, ready_pattern),
    ("random", None, random_traffic),
    ("full_overflow_threshold_200", 1, full_fifo),
    ("standby_pending_threshold_6", 1, standby_pending),
    ("standby_ready_high", None, standby_ready_high),
]
LEVEL_SEGMENTS = [
    ("threshold_0", 0, threshold_zero),
    ("threshold_259_511", 0, threshold_beyond_reach),
    ("threshold_40_two_rises", 2, threshold_40),
    ("threshold_1_two_rises", 2, threshold_1),
    ("threshold_258", 1, threshold_258),
    ("threshold_257_after_loss", 1, threshold_257_after_loss),
    ("push_and_take_below_threshold", 1, take_at_threshold),
    ("threshold_at_and_below_level", 1, threshold_at_level),
    ("event_held_in_standby", 2, event_into_standby),
]


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    driver = Driver()
    rng = random.Random(5)
    level_rng = random.Random(11)
    segment_lines = []
    # the traffic segments keep their random stream, so their clocks are those of release 1.1's case
    segments = [(segment, rng) for segment in TRAFFIC_SEGMENTS] + [(segment, level_rng) for segment in LEVEL_SEGMENTS]
    for index, ((name, expected, stimulus), stream) in enumerate(segments):
        driver.segment = index
        driver.segment_events = 0
        driver.segment_levels = []
        stimulus(driver, stream)
        # the model must raise the events that the interface page gives
        require(expected is None or driver.segment_events == expected,
                f"model raises {driver.segment_events} level events in {name}, expected {expected}")
        segment_lines.append(f"{index} {-1 if expected is None else expected} {name}\n")
    (folder / "tc_fifo.cycles").write_text("".join(driver.lines))
    (folder / "tc_fifo.segments").write_text("".join(segment_lines))

    # the model itself must deliver every accepted word once and in order
    words_left = len(driver.sent) - len(driver.taken)
    require(driver.taken == driver.sent[:len(driver.taken)] and words_left == 0,
            f"model scoreboard: {len(driver.sent)} accepted, {len(driver.taken)} taken")
    print(f"{len(driver.lines)} cycles, {len(driver.sent)} words")


if __name__ == "__main__":
    main()
