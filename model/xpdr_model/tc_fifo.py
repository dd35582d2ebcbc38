"""Cycle-exact model of the telecommand word FIFO (tc_fifo)."""

DEPTH = 256


class TcFifo:
    """256-word FIFO on a single-port SRAM with prefetch and decoder output registers.

    step(push, push_data, stby_drain, tc_ready, clock_running=True, level_thresh=0) models one edge of
    clk_free, and of clk when clock_running (clk stopped means standby, with stby_drain 1 and no push).
    level_thresh is TC_CFG.LEVEL_THRESH in the cycle before the edge. It returns the outputs seen during
    that cycle as a dict with tc_data, tc_valid, level, overflow_event, level_event and transfer (a word
    was taken by the decoder at this edge).
    Reads are speculative: a word read from the SRAM that finds no free register is dropped and
    read again, and the SRAM head only advances when a word is accepted.
    level_event is high for the one clock after an edge at which the level rose from level_thresh - 1
    to level_thresh, which needs an accepted push and no word taken. A threshold of 0 never raises it.
    """

    def __init__(self):
        self.memory = [0] * DEPTH
        self.write_pointer = 0
        self.head = 0
        self.count = 0
        self.read_first = 0
        self.read_second = 0
        self.read_data = 0
        self.sram_out = 0
        self.prefetch_valid = 0
        self.prefetch_data = 0
        self.tc_valid = 0
        self.tc_data = 0
        self.overflow_event = 0
        self.level_event = 0

    def step(self, push, push_data, stby_drain, tc_ready, clock_running=True, level_thresh=0):
        level = self.count + self.prefetch_valid + self.tc_valid
        outputs = {
            "tc_data": self.tc_data,
            "tc_valid": self.tc_valid,
            "level": level,
            "overflow_event": self.overflow_event,
            "level_event": self.level_event,
            "transfer": self.tc_valid and tc_ready,
        }

        # SRAM port: a push has the port, otherwise read the next unread word
        push_accept = push and self.count != DEPTH
        read_issue = not push and self.count > self.read_first + self.read_second
        address = (self.head + self.read_first + self.read_second) % DEPTH

        # output and prefetch registers
        output_free = (not self.tc_valid) or tc_ready
        load_prefetch = output_free and not stby_drain and self.prefetch_valid
        load_read = output_free and not stby_drain and not self.prefetch_valid and self.read_second
        accept = self.read_second and (load_prefetch or not self.prefetch_valid)
        flush = self.read_second and not accept

        next_tc_valid = 1 if (load_prefetch or load_read or (self.tc_valid and not tc_ready)) else 0
        if load_prefetch:
            next_tc_data = self.prefetch_data
        elif load_read:
            next_tc_data = self.read_data
        else:
            next_tc_data = self.tc_data

        if load_prefetch:
            next_prefetch_valid = self.read_second
            next_prefetch_data = self.read_data if self.read_second else self.prefetch_data
        elif not self.prefetch_valid and self.read_second and not load_read:
            next_prefetch_valid = 1
            next_prefetch_data = self.read_data
        else:
            next_prefetch_valid = self.prefetch_valid
            next_prefetch_data = self.prefetch_data

        # read pipeline: the word in the read register is always the one at the head
        if flush:
            next_first, next_second = 0, 0
        else:
            next_first, next_second = (1 if read_issue else 0), self.read_first
        next_head = (self.head + 1) % DEPTH if accept else self.head
        next_count = self.count + (1 if push_accept else 0) - (1 if accept else 0)

        # level event: a push without a take at level_thresh - 1
        level_thresh &= 0x1FF
        level_rise = push_accept and not (self.tc_valid and tc_ready)
        next_level_event = 1 if (level_rise and level_thresh != 0 and level == level_thresh - 1) else 0

        if not clock_running:
            self.tc_valid, self.tc_data = next_tc_valid, next_tc_data
            return outputs

        # clock edge; the read register takes the SRAM output of the read issued one cycle earlier
        self.read_data = self.sram_out if self.read_first else 0xDEAD
        if read_issue:
            self.sram_out = self.memory[address]
        if push_accept:
            self.memory[self.write_pointer] = push_data & 0xFFFF
            self.write_pointer = (self.write_pointer + 1) % DEPTH
        self.read_first, self.read_second = next_first, next_second
        self.head = next_head
        self.count = next_count
        self.prefetch_valid, self.prefetch_data = next_prefetch_valid, next_prefetch_data
        self.tc_valid, self.tc_data = next_tc_valid, next_tc_data
        self.overflow_event = 1 if (push and not push_accept) else 0
        self.level_event = next_level_event
        return outputs
