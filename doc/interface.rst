Interface
=========

``xpdr`` is seen from outside through four data ports, a register port and the test pins. This page gives
everything that can be observed there: the ports and their timing, the register map, and the outcome
wherever two requests meet on one register or resource. The units' own pages give the numeric behaviour
behind the registers.

Ports
-----

Every output is driven straight from a flip-flop, and every data or valid input goes straight into one.
The ready inputs ``tc_ready``, ``s_axi_bready`` and ``s_axi_rready`` are the exception: each reaches the
next state of its output register through one level of logic, so a held ready takes exactly one transfer
per clock. Budgets are the time left to the outside of the block, counted from the mean clock arrival at
the port registers. Input minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - budget
   * - ``core_clk``
     - in
     - 1
     - west
     - 140 MHz, free-running
     - root gate within 50 um
   * - ``core_rst_n``
     - in
     - 1
     - west
     - none
     - asserted asynchronously
   * - ``axi_clk``
     - in
     - 1
     - north
     - 70 MHz, ``core_clk`` / 2, edge 0 to 0.5 ns after ``core_clk``
     -
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - none
     - asserted asynchronously
   * - ``adc_data``
     - in
     - 12
     - west
     - ``core_clk``
     - input 2.9 ns
   * - ``mod_freq_word``
     - out
     - 32
     - east
     - ``core_clk``
     - output 3.6 ns
   * - ``mod_range_chip``
     - out
     - 1
     - east
     - ``core_clk``
     - output 3.6 ns
   * - ``mod_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - output 3.6 ns
   * - ``tc_data``
     - out
     - 16
     - south
     - ``core_clk``
     - output 3.9 ns
   * - ``tc_valid``
     - out
     - 1
     - south
     - ``core_clk``
     - output 3.9 ns
   * - ``tc_ready``
     - in
     - 1
     - south
     - ``core_clk``
     - input 3.9 ns
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - north
     - ``axi_clk``
     - input 6.4 ns
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3
     - north
     - ``axi_clk``
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - 1
     - north
     - ``axi_clk``
     - input 6.4 ns
   * - ``s_axi_wdata``
     - in
     - 32
     - north
     - ``axi_clk``
     - input 6.4 ns
   * - ``s_axi_wstrb``
     - in
     - 4
     - north
     - ``axi_clk``
     - input 6.4 ns
   * - ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - north
     - ``axi_clk``
     - input 6.4 ns
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1
     - north
     - ``axi_clk``
     - output 6.4 ns
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - north
     - ``axi_clk``
     - output 6.4 ns
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - north
     - ``axi_clk``
     - output 6.4 ns
   * - ``s_axi_rdata``
     - out
     - 32
     - north
     - ``axi_clk``
     - output 6.4 ns
   * - ``irq``
     - out
     - 1
     - north
     - ``axi_clk``
     - output 6.4 ns, level
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - none given
   * - ``scan_en``
     - in
     - 1
     - south
     - both, shift at 25 MHz
     - half the shift period
   * - ``scan_in``
     - in
     - 8
     - south
     - both, shift at 25 MHz
     - half the shift period
   * - ``scan_out``
     - out
     - 8
     - south
     - both, shift at 25 MHz
     - half the shift period

``test_mode`` opens every clock gate and hands every reset straight from its pin to the flops. It is 0 in
functional use.

Register port
-------------

The register port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit data. The protection bits are
ignored, and address bits 1 and 0 are ignored, so every access is a whole register. ``wstrb`` selects the
bytes written in read-write registers and the bytes of IRQ_STATUS that a write of ones clears. The responses
are OKAY (``00``) and SLVERR (``10``).

The address, write data and read address channels each take a two-entry buffer, so ``awready``, ``wready``
and ``arready`` are flip-flops. A master may send the address or the data of a write first, and it may send
a new request in every cycle. At most 8 writes are outstanding (address accepted, response not yet taken).
With 8 outstanding, ``awready`` stays low until a response is taken. Each request gets exactly one response
beat, in order per channel, even with ``bready`` and ``rready`` held high.

A write retires one ``axi_clk`` cycle after its handshake, which is the later of its address and data
handshakes. Retiring never waits, because the response has room from the moment the address was accepted.
A write to a core register takes effect at the third ``core_clk`` rising edge after the handshake edge: the
register's output changes at that edge and the unit acts on the new value from the next edge on. A command
bit (NCO_CMD.LOAD, CODE_CMD.LOAD, BANK_CTRL.RELEASE, SNAP_CTRL.START) gives a pulse that is high for the one
``core_clk`` cycle after that edge. A pulse to a unit whose clock is disabled is lost. A write to a register
of the bus side (STANDBY, IRQ_STATUS, IRQ_ENABLE) takes effect at the retire edge.

Reads run one at a time. With nothing ahead of it, a read of a bus-side register answers 2 ``axi_clk``
cycles after its address handshake (``rvalid`` is high from that edge), a read of a core register 6 cycles
after it. A window read takes longer by the time its unit needs to answer, and its latency can differ by one
cycle with the offset between the clocks. The write response comes 4 cycles after the write's handshake
when no earlier response waits.

.. list-table:: SLVERR cases
   :header-rows: 1

   * - access
     - answers SLVERR when
   * - any, to an unmapped address (gaps in the map included)
     - always
   * - write to a window
     - always
   * - write to a core register
     - CORE_READY is 0, or STANDBY.REQ or STANDBY.ACK is 1, when the write retires, or the core reset
       asserts before the first ``axi_clk`` edge after the write has taken effect
   * - read of a core register
     - CORE_READY is 0 when the read is issued, or the core reset asserts before its data is captured
   * - read of a window
     - CORE_READY is 0, or STANDBY.REQ or STANDBY.ACK is 1, when the read is issued, the core reset asserts
       before its data is captured, or the unit refuses it (see the window table)

A write to a read-only register is ignored and answers OKAY. A write that answers SLVERR changes nothing.
Read data is 0 with SLVERR.

Register map
------------

The ID, VERSION, STANDBY and interrupt registers sit on the bus side and are cleared by ``axi_rst_n``. All
others are core registers, cleared by ``core_rst_n`` and clocked behind the root gate, so they hold their
values in standby. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x58504452
     - ``XPDR`` in ASCII
   * - 0x0004
     - VERSION
     - RO
     - 0x00034E0A
     - [7:0] LANES (10), [15:8] phases (78), [31:16] map version (0x0003; release 1.3 reads 0x0002,
       so 0x00024E0A after reset)
   * - 0x0008
     - STANDBY
     - RW
     - 0x0
     - [0] REQ, [1] ACK (RO, root gate closed), [2] CORE_READY (RO)
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0x0
     - [0] BANK_READY, [1] OVERRUN, [2] SNAP_DONE, [3] TC_OVERFLOW, [4] LOCK_CHANGE, [5] TC_LEVEL
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0x0
     - same bits as IRQ_STATUS
   * - 0x0100
     - CTRL
     - RW
     - 0x0
     - [0] RX_EN, [1] RANGE_EN, [2] TC_EN, [3] MOD_EN
   * - 0x0104
     - STATUS
     - RO
     - 0x0
     - [0] LOCKED, [1] SWEEPING, [2] COSTAS_LOCK, [3] BIT_LOCK, [4] SNAP_BUSY, [5] SW_VALID, [6] SW_BANK,
       [7] OVERRUN, [24:16] TC_LEVEL
   * - 0x0200
     - NCO_LOAD_LO
     - RW
     - 0x0
     - F load value [31:0]
   * - 0x0204
     - NCO_LOAD_HI
     - RW
     - 0x0
     - [7:0] F load value [39:32]
   * - 0x0208
     - NCO_CMD
     - RW
     - 0x0
     - [0] LOAD (write 1 for a pulse, reads 0), [1] HOLD
   * - 0x020C
     - SWEEP_RATE
     - RW
     - 0x0
     - unsigned Q8.24, F LSBs per clock
   * - 0x0210
     - SWEEP_LIMIT
     - RW
     - 0x0
     - unsigned F LSBs, the sweep reverses at plus and minus this value
   * - 0x0214
     - RATE_AID
     - RW
     - 0x0
     - signed Q8.24
   * - 0x0218
     - LOOP_CTRL
     - RW
     - 0x0
     - [0] LOOP_EN, [1] SWEEP_EN, [7:4] LOCK_WINDOW
   * - 0x021C, 0x0220, 0x0224
     - LOOP_K1, LOOP_K2, LOOP_K3
     - RW
     - 0x0
     - [15:0] loop gains
   * - 0x0228
     - LOCK_THRESH
     - RW
     - 0x0
     - [15:0]
   * - 0x0230
     - F_LO
     - RO
     - 0x0
     - F[31:0], a read also captures F[39:32] into F_HI
   * - 0x0234
     - F_HI
     - RO
     - 0x0
     - [7:0] F[39:32] as captured by the last F_LO read
   * - 0x0238
     - LOCK_LEVEL
     - RO
     - 0x0
     - [15:0] window average, signed, saturated to 16 bits
   * - 0x0300
     - RATIO
     - RW
     - 0x02ED0370
     - [15:0] NUM (880), [31:16] DEN (749)
   * - 0x0304
     - MOD_WORD
     - RO
     - 0x0
     - turnaround frequency word
   * - 0x0400
     - CHIP_RATE
     - RW
     - 0x0
     - chip NCO increment per baseband sample
   * - 0x0404
     - CHIP_AID
     - RW
     - 0x0
     - [15:0] carrier aiding coefficient, [16] CODE_T2B, [17] CHIP_INVERT (release 1.4; release 1.3
       lacks it, and its bit 17 reads 0 and ignores writes)
   * - 0x0408
     - CODE_PHASE
     - RW
     - 0x0
     - [21:0] component phases to load
   * - 0x040C
     - CODE_CMD
     - RW
     - 0x0
     - [0] LOAD (write 1 for a pulse, reads 0)
   * - 0x0410
     - BANK_ROUNDS
     - RW
     - 0x10
     - [15:0] rounds per bank period
   * - 0x0414
     - BANK_CTRL
     - RW
     - 0x0
     - [0] RELEASE (write 1 for a pulse, reads 0)
   * - 0x0418
     - BANK_STATUS
     - RO
     - 0x0
     - [0] SW_BANK, [1] SW_VALID, [2] OVERRUN, [31:16] BANK_COUNT
   * - 0x0500
     - TC_CFG
     - RW
     - 0x0
     - [0] SUBCARRIER_16K, [3:1] BIT_RATE_SEL, [12:4] LEVEL_THRESH
   * - 0x0504
     - TC_COSTAS
     - RW
     - 0x0
     - [15:0] Costas loop gains
   * - 0x0508
     - TC_TIMING
     - RW
     - 0x0
     - [15:0] timing loop gains
   * - 0x050C
     - TC_STATUS
     - RO
     - 0x0
     - [8:0] FIFO level, [9] COSTAS_LOCK, [10] BIT_LOCK
   * - 0x0600
     - SNAP_CTRL
     - RW
     - 0x0
     - [0] START (write 1 for a pulse, reads 0)
   * - 0x0604
     - SNAP_STATUS
     - RO
     - 0x0
     - [0] BUSY
   * - 0x1000 to 0x13FC
     - CORR
     - RO window
     -
     - word n is word n of the bank that software owns
   * - 0x2000 to 0x2FFC
     - SNAP
     - RO window
     -
     - address 0x2000 + 8w + 4h is half h of 64-bit word w

Each CTRL bit gates its unit's clock. Clearing a bit freezes the unit with its state, and setting it again
lets the unit go on from there, so software reloads what it needs after a gap. While RX_EN is clear, no unit
after the front end takes a baseband sample. A sample whose strobe was pending at the stop is taken once when
RX_EN is set again. After RANGE_EN is set again while RX_EN is set, the chip NCO's phase and the correlator's
first sample are free until software reloads the code phase. Clearing MOD_EN lowers ``mod_valid`` within a few
clocks, and only then does the modulator's clock stop, so ``mod_freq_word`` and ``mod_valid`` hold from that
point. ``mod_valid`` needs RX_EN and MOD_EN both set and the carrier locked.

The read-only status fields show the units' outputs at the moment of the read and have no reset value of
their own. VERSION shows the ``LANES`` parameter that the block was built with, and its map version tells
the metal revision: 0x0002 is release 1.3, 0x0003 release 1.4.

Chip polarity (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CHIP_AID.CHIP_INVERT selects the polarity of the regenerated ranging chip. With it clear, ``mod_range_chip``
is the voted chip, as in release 1.3. With it set, ``mod_range_chip`` is the inverse of the voted chip. The
inversion is taken at the data input of the port's own register, so the port stays a flop's output and
changes only at a rising edge of the ranging unit's clock (CTRL.RANGE_EN set, or the core in reset). The
port's reset value stays 0, whatever the polarity. CHIP_INVERT is a core register on the ranging page beside
CODE_T2B: cleared by ``core_rst_n`` only, kept in standby, written only when ``wstrb[2]`` is set, and read
back in bit 17. Its write takes effect at the third ``core_clk`` edge after the handshake like every core
register's, and the port's register loads the chip in the new polarity from the next edge at which the
ranging unit runs. Release 1.3 lacks the bit: there the port is always the voted chip. No other register
and no port changes.

Windows
-------

A window read is forwarded to its unit as a one-clock ``win_rd`` pulse with the word address and waits for
the unit's ``win_done``. The unit answers SLVERR by raising ``win_err`` together with ``win_done``.

.. list-table::
   :header-rows: 1

   * - window
     - address to the unit
     - OKAY data
     - answers SLVERR when
   * - CORR
     - ``corr_win_addr`` = byte address bits [9:2]
     - word of the owned bank (phase k: I at 2k, Q at 2k + 1). Words 156 to 255 read 0.
     - RANGE_EN is 0 at the request or falls before the answer, or no bank is owned
   * - SNAP
     - ``snap_win_addr`` = byte address bits [11:3] (0 to 255 SNAP0, 256 to 511 SNAP1)
     - bits [31:0] for h = 0, bits [63:32] for h = 1; sample 2w in the low half (I in [15:0], Q in
       [31:16]), sample 2w + 1 in the high half
     - a capture is running

Interrupt
---------

Each IRQ_STATUS bit is set by its event and stays set until software writes 1 to it. BANK_READY, SNAP_DONE,
TC_OVERFLOW and TC_LEVEL are set by the rising edge of the unit's event pulse, OVERRUN by the rising edge of
the correlator's overrun flag, and LOCK_CHANGE by either edge of the carrier lock flag. Events are gathered on
the core side and handed over for one whole ``axi_clk`` cycle, so none is lost and none counts twice. The
bit is set within three ``axi_clk`` cycles of the unit's pulse. ``irq`` is the registered OR of the
IRQ_STATUS bits whose IRQ_ENABLE bit is set, and follows them one cycle later.

TC_LEVEL warns software of decoder back-pressure before a word is lost, where TC_OVERFLOW only reports the
loss. The FIFO level, which TC_STATUS [8:0] and STATUS [24:16] show, rises by one with each accepted push
and falls by one as the decoder takes a word, so it moves by at most one word per clock. The FIFO raises a
one-clock pulse when the level rises from LEVEL_THRESH - 1 to LEVEL_THRESH, and that pulse sets
IRQ_STATUS.TC_LEVEL like the other events. The pulse is high from the push's edge, which is the edge at which
TC_STATUS shows the new level, and the threshold compared is the value that TC_CFG held before that edge. A
level that stays at or above the threshold raises nothing more, and a write of LEVEL_THRESH raises no event
by itself. LEVEL_THRESH = 0, its reset value, raises no event.

The level also counts the prefetch and output registers, so it can reach 258 (256 words in the SRAM and both
registers full). Every threshold from 1 to 258 raises TC_LEVEL when the level rises onto it, and thresholds
of 259 to 511 never raise it. A push is lost only when the SRAM holds 256 words, so a threshold of 1 to 256
raises TC_LEVEL before any word is lost, provided the level was below it. With 257 or 258 a word can be lost
first, when pushes on consecutive clocks leave the SRAM port no clock for the reads that fill the two
registers.

For example, with LEVEL_THRESH = 200 and the decoder holding ``tc_ready`` low, the push that brings the
level from 199 to 200 raises TC_LEVEL. Pushes up to the full FIFO raise nothing more. Once the decoder has
taken words and the level has fallen to 199 or below, the next push that brings it to 200 raises TC_LEVEL
again.

Standby
-------

Standby stops the core clock at the root gate while the register port stays alive. Software writes
STANDBY.REQ = 1. From the retire edge of that write on, core register writes and window reads answer SLVERR,
while core register reads go on and return the held values. The core side waits until no window read is in
flight, then raises ``stby_drain`` to the units for four ``core_clk`` cycles. In that time the turnaround
drops ``mod_valid`` and the FIFO stops loading its output register. A word already in that register stays
valid until the decoder takes it, because the register runs on the free clock, so standby never waits for
``tc_ready``. After the four cycles STANDBY.ACK rises and the root gate closes. TC_STATUS and
STATUS.TC_LEVEL show the live FIFO level, which falls by one if the decoder takes the waiting word.

Software leaves standby by writing STANDBY.REQ = 0. The root gate opens, and the first gated edge is the
second ``core_clk`` edge after the retire edge of that write. ``stby_drain`` is high at that edge and low from
the next, so the FIFO can load its output register again at the second gated edge. STANDBY.ACK falls with the
gate opening, and core register writes and window reads are accepted again once the bus side sees it low.

The carrier lock detector restarts from unlocked at every exit. ``lock_restart`` is high at the first gated
edge and stays high until an edge reaches ``rx_clk``: that edge when CTRL.RX_EN is set, or else the first edge
after RX_EN is set again. While it is high, STATUS.LOCKED reads 0 and ``mod_valid`` is low, so a lock
declared before standby falls at the exit and sets LOCK_CHANGE, as with RX_EN set. ``mod_valid`` stays low
until a whole window taken after the restart has reached LOCK_THRESH. An exit caused by an AXI reset, which
clears REQ, restarts the detector in the same way.

A request is always carried through. Clearing REQ before ACK has risen lets the core enter standby and leave
it again at once, with one lock restart. With no window read in flight, the root gate then still
stops the seventh ``core_clk`` edge after the retire edge of the REQ = 1 write, and it passes the next edge,
or the second edge after the retire edge of the REQ = 0 write if that is later.

Resets
------

``core_rst_n`` and ``axi_rst_n`` may be asserted at any time, with no relation to their clocks. Each is taken
through two flops of its own clock and clears only its own side.

An AXI reset alone clears the bus state, STANDBY.REQ, IRQ_STATUS and IRQ_ENABLE. The port's ready and valid
outputs and ``irq`` fall at once. The core keeps running with its configuration, so ``mod_freq_word`` and
every other output of the core go on undisturbed. A core in standby leaves it, because REQ is cleared. A
write whose handshake completed before the reset may still take effect, but its response is lost, and
events raised while the bus side is in reset are dropped. The bus side clears its inner state two
``axi_clk`` edges after ``axi_rst_n`` asserts, and only the port's own flops clear asynchronously, so that no
register that drives a core register or the root gate changes at an arbitrary time. ``awready``,
``wready`` and ``arready`` rise at the sixth ``axi_clk`` rising edge after ``axi_rst_n`` is released. A
request presented in the first cycle after the release waits for them and then completes normally.

A core reset alone clears the core and its configuration, and the bus side keeps its state. The core reset
asserts and releases at ``core_clk`` edges. The core's registers and SRAM inputs clear at the second
``core_clk`` rising edge after ``core_rst_n`` falls, or at the third if it falls within the setup and hold
window of the first flop. The flops of the ports clear at the next edge, so ``mod_valid``, ``tc_valid``,
``mod_freq_word``, ``mod_range_chip`` and ``tc_data`` fall at the third rising edge after ``core_rst_n``
falls (the fourth in that case). No output and no SRAM input changes between clock edges, so a reset never
starts a write, and SRAM words written before it keep their contents. STANDBY.CORE_READY falls two
``axi_clk`` edges after the core's own reset asserts and rises two ``axi_clk`` edges after the core's own reset
releases, which is two ``core_clk`` edges after ``core_rst_n`` rises. While it is 0, core register and window
accesses answer SLVERR, so an access in the first cycle after the core reset ends answers SLVERR. Software
polls CORE_READY before it configures the core. A read or write in flight when the core reset asserts answers
SLVERR as given in the SLVERR table. While the core is in reset, ``tc_valid`` and ``mod_valid`` are low. A
core reset in standby leaves STANDBY.REQ set, so the core, once out of reset, drains and enters standby again
(STANDBY reads 0x7).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read and write of one register, handshakes on the same ``axi_clk`` edge
     - The read returns the value from before the write. In general a read sees every write that retired
       at an earlier edge than the one at which the read is issued, and none at the same or a later edge.
       With the read engine idle, a read is issued one cycle after its address handshake, like a write's
       retirement. AXI4-Lite gives no order between the read and write channels, so a master that needs
       the new value waits for the write response.
   * - two writes in a row
     - They take effect in handshake order, one ``axi_clk`` cycle apart.
   * - IRQ_STATUS write of 1 and a new event on the same edge
     - The bit stays set.
   * - core register write and a core reset
     - The reset wins. The write answers SLVERR unless it took effect before the reset.
   * - window read and the dump engine
     - They never meet. The window reads only the bank that software owns, and the dump engine only
       writes the other one.
   * - window read and a bank swap or release
     - A read in the clock of a ``release_bank`` pulse is still answered from the bank. A swap needs the
       release first, so a read issued after the release answers SLVERR, and from a swap's decision to its
       hand-off no bank is owned and reads answer SLVERR. The correlator's page gives the clocks.
   * - swap falling due and a release in the same clock
     - The release is seen first and the swap proceeds. A swap due while software still owns its bank is
       refused and sets OVERRUN, and accumulation continues into the same bank.
   * - snapshot window read and a capture start
     - A read requested in the clock of an accepted start, or earlier, is served from the old contents. A
       read requested while the capture runs answers SLVERR.
   * - FIFO push and pop in one clock
     - A push writes the SRAM in that clock and has the port, so the read that refills the output side
       waits one clock. A push to a full SRAM is dropped and raises TC_OVERFLOW. No word is repeated, lost
       or reordered on the decoder side, whatever the ready pattern.
   * - standby request and a window read
     - A window read issued before the REQ write retires completes normally, and the gate closes only after
       it. One issued after it answers SLVERR.
   * - standby request and a core register write
     - A write that retires before the REQ write takes effect before the gate closes. Later writes answer
       SLVERR until STANDBY.ACK has fallen after the exit.
   * - standby exit and the first write
     - A write retiring once the bus side sees ACK low takes effect on a running clock.
   * - AXI reset and a core request in flight
     - A write retired before the reset reaches the bus side's inner state takes effect, without a response.
       A read in flight is dropped. Both window units answer within four ``core_clk`` cycles, far less than
       the six cycles the bus side needs to come back, so a late answer never meets a later read.
   * - first access after either reset
     - After an AXI reset the access waits for ready and completes. After a core reset a core access
       answers SLVERR until CORE_READY is 1.
   * - CHIP_AID write that changes CHIP_INVERT, taking effect at the edge at which the code registers
       step to a new chip (release 1.4)
     - At that edge the port's register still loads the old chip in the old polarity. At the next edge it
       loads the new chip in the new polarity, so the port changes at most once, and no clock shows the new
       chip in the old polarity or the old chip in the new one.
   * - CHIP_AID write that changes CHIP_INVERT while CTRL.RANGE_EN is clear (release 1.4)
     - The bit takes the write and reads back at once; the port holds its value, since the unit's clock is
       stopped. At the first edge after RANGE_EN is set again the port loads the held chip in the new
       polarity, so it can change at that edge although the code has not stepped.
   * - CHIP_AID write with ``wstrb[2]`` clear (release 1.4)
     - CHIP_INVERT and CODE_T2B keep their values; bytes 0 and 1 (the aiding coefficient) follow their own
       strobes. With ``wstrb[2]`` set, both bits take bits 16 and 17 of the data together.
   * - core reset alone with CHIP_INVERT set (release 1.4)
     - The reset clears CHIP_INVERT and CODE_T2B with the rest of the core, and the port's register to 0
       while the reset is asserted. After it the port is the voted chip again. The first CHIP_AID access
       after the reset ends answers SLVERR until CORE_READY is 1, then reads 0 in bits 16 and 17.
   * - AXI reset alone with CHIP_INVERT set (release 1.4)
     - The core keeps CHIP_INVERT, and the port goes on with the inverted chip through the reset without a
       break. The first CHIP_AID read after the bus side is back waits for ready and returns bit 17 set.
   * - standby with CHIP_INVERT set (release 1.4)
     - The bit is kept. The port holds its last value while the root gate is closed, and after the exit
       the port goes on in the inverted polarity. A CHIP_AID write in standby answers SLVERR and changes
       nothing; a read returns the held bit.
   * - IRQ_STATUS write of 1 to TC_LEVEL and a new TC_LEVEL event on the same edge
     - The bit stays set, as for the other events.
   * - FIFO push and a word taken by the decoder in one clock, with the level at LEVEL_THRESH - 1
     - The level stays at LEVEL_THRESH - 1 and no event is raised. A later push in a clock without a take
       raises TC_LEVEL.
   * - LEVEL_THRESH written at or below the current level
     - No event is raised, by the write or by later pushes while the level stays at or above the new
       threshold. TC_LEVEL is raised when the level has fallen below it and a push brings it back onto it. A
       push at the edge where the write takes effect is compared with the old threshold.
   * - core reset alone with the level above LEVEL_THRESH
     - The reset clears LEVEL_THRESH to 0 and empties the FIFO, so no TC_LEVEL event follows until software
       writes a threshold again. IRQ_STATUS.TC_LEVEL on the bus side keeps its value. An event that the core
       side has gathered but not yet handed over when the reset asserts is lost.
   * - AXI reset alone with a TC_LEVEL event in flight
     - The event is dropped, like every event raised while the bus side is in reset, and IRQ_STATUS and
       IRQ_ENABLE are cleared. The core keeps LEVEL_THRESH and the FIFO, so the next rise onto the threshold
       after the bus side is back sets TC_LEVEL.
   * - standby entry with the level at LEVEL_THRESH
     - The FIFO takes pushes and the decoder takes words until the root gate closes, so between the REQ write
       and the closing a take and a later push can bring the level back onto the threshold and raise TC_LEVEL,
       as at any other time. In standby and at the exit no event is raised, because the level does not rise
       while the gated clock is stopped. The decoder may take the word in the output register in standby, so
       the level can fall by one. After the exit the next push that brings the level back onto the threshold
       raises TC_LEVEL.
