Telecommand FIFO
================

``tc_fifo`` buffers the words of ``tc_demod`` against back-pressure from the command decoder. Words are kept
in the 256 x 16 single-port SRAM ``u_tcfifo`` and move from there through the read register, the prefetch
register and the decoder output register (``tc_data``, ``tc_valid``). The output register runs on the free
core clock ``clk_free`` and everything else on ``clk``, the same clock behind the root gate, so the two are
synchronous whenever ``clk`` runs. The FIFO holds up to 258 words: 256 in the SRAM, one in the prefetch
register and one in the output register.

Decoder handshake
-----------------

A word transfers on a ``clk_free`` edge at which ``tc_valid`` and ``tc_ready`` are both 1. ``tc_ready`` is
not registered. It selects the next state of the output register and of the prefetch register through one
level of logic, so a word is never repeated or dropped, whatever the ready pattern. While ``tc_ready`` stays
1 and words are queued, one word transfers on every clock, except that after a stall that filled both the
output and the prefetch register the third word can come one clock late, and a push holds the SRAM port for
its clock.

Reads
-----

The SRAM port takes a read or a write each clock, and a read returns its word in the read register two clocks
after the request (one clock in the macro, then the register at its pins, which takes the macro output every
clock with no logic in front). Reads are speculative. The next unread word is requested on every clock in
which there is one and no push. When a word reaches the read register, it goes to the output register if that
is free, else to the prefetch register if that is empty. If both are full it is dropped together with the
read behind it, and the same words are read again, because the SRAM head only moves on when a word is
accepted into one of the two registers. The read address is therefore head + the number of reads in flight
(0 to 2), and the SRAM never holds a word twice or loses one. The decoder sees the words in push order.

Pushes
------

``push`` writes ``push_data`` to the SRAM in the same clock and has the port, so a read waits one clock. Pushes
may come on consecutive clocks. A push while the SRAM holds 256 words is dropped and ``overflow_event`` is
high for one clock after it. Words in the prefetch and output registers do not count against the 256.

.. list-table:: Priorities at the SRAM port
   :header-rows: 1

   * - request in one clock
     - outcome
   * - push, SRAM not full
     - write at the write pointer, no read
   * - push, SRAM full
     - word dropped, ``overflow_event`` next clock, no read
   * - no push, unread word
     - read at head + reads in flight
   * - no push, none unread
     - port idle

Level and standby
-----------------

``level`` (9 bits) counts the words held: the SRAM words not yet accepted, plus ``prefetch_valid`` plus
``tc_valid``. It is combinational from registers and goes to the status registers.

With ``stby_drain`` = 1 no word is loaded into the output register. A word already there stays valid until
the decoder takes it once, and ``tc_valid`` then stays low, so standby never waits for ``tc_ready``. Words in
the SRAM and the prefetch register stay there through standby and follow once ``stby_drain`` returns to 0.
``stby_drain`` must be 1 whenever ``clk`` is stopped, because the output register keeps running.

A reset clears the pointers, the count and both registers, so the words held are lost. ``tc_valid`` is low in
reset.

Level event
-----------

``level_event`` tells the register block that the level has risen onto the software threshold
``level_thresh`` (TC_CFG.LEVEL_THRESH, 9 bits). It is a register on ``clk``, high for the one clock after an
edge at which an accepted push, with no word taken by the decoder at that edge, finds the level at
``level_thresh`` - 1. Only such a push raises the level, and by one word, so this is exactly the edge at which
the level rises from ``level_thresh`` - 1 to ``level_thresh``. A push and a take in the same clock leave the
level where it is and raise nothing, and so does a push that overflows.

``level_thresh`` = 0 never raises the event. The level reaches at most 258, so thresholds of 259 to 511 never
raise it either. The compare uses the threshold held before the edge, so a new threshold counts from the next
push on, and a threshold written at or below the level raises nothing until the level has fallen below it and
risen back.

``level_event`` holds while ``clk`` is stopped, so a rise at the last edge before standby leaves it high
through standby. The core bridge takes only its rising edge, so that rise counts once. A reset clears it.

Verification and implementation
-------------------------------

``model/xpdr_model/tc_fifo.py`` is a cycle-exact model, the level event included.
``tests/unit/run_tc_fifo.sh`` drives the RTL and the model with the same inputs for 4,297 clocks and compares
``tc_valid``, ``tc_data``, ``level`` and ``overflow_event`` on every clock. The bench's SRAM returns garbage
on any clock without a read. The run covers back-to-back pushes with a drain at one word per clock, ready
patterns 1, 1, 0 and random, a full FIFO with overflow, standby with a word pending (the clock stops and ready
toggles, the word is taken once), and standby entered with ready held at 1. The model's level event is tested
by ``model/tests/test_tc_level.py``: one rise onto each threshold from 1 to 258 as the FIFO fills, none for 0
and 259 to 511, a push with a take at ``level_thresh`` - 1, a fall below the threshold and a new rise,
threshold writes at and below the level and on the edge of a push, the event held while ``clk`` is stopped,
and random traffic against the rule read off the level trace. The RTL's level event is tested at the ports by
the bench's ``tc_level`` run (:doc:`../verification`).

Trial synthesis against the slow Liberty gave 246 cells, 78 of them flip-flops (16 in the read register).
Static timing at 6.54 ns (7.142 ns less 0.6 ns), with 3.9 ns input delay on ``tc_ready`` and 5.4 ns on the
SRAM read data, met setup with 0.25 ns of slack on the worst path, from ``tc_ready`` to the
prefetch register. Wire load and placement are not included in that figure. Both figures are from the FIFO
before the level event was added and were not measured again.
