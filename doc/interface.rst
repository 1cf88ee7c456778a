Akagera-GC interface
====================

This document specifies what is seen at the ports of gc_top and gc_lane and in the registers,
with the outcome wherever two requests meet on one address or resource. The design, its formats
and its window rules are given in the Akagera-GC specification, which this document refers to
by section. Cycles are core_clk cycles unless another clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1,474.56 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - presetn
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - rx_clk0 to rx_clk3
     - in
     - 1
     -
     - recovered clock of lane L, 781.25 MHz +/-100 ppm
   * - rx_rst_n0 to rx_rst_n3
     - in
     - 1
     - asynchronous
     - reset of lane L's link side, active low
   * - rx_data0 to rx_data3
     - in
     - 66
     - rx_clkL
     - one 64b/66b block per cycle, sync header in [1:0]
   * - sym_strobe
     - in
     - 1
     - core_clk
     - one-cycle pulse at each 30 kHz symbol start
   * - sym_index
     - in
     - 5
     - core_clk
     - 30 kHz symbol in the subframe (0 to 27), valid with sym_strobe
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB control
   * - apb_paddr
     - in
     - 16
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid with apb_pready
   * - apb_pready
     - out
     - 1
     - pclk
     - access complete, one pclk cycle
   * - apb_pslverr
     - out
     - 1
     - pclk
     - unmapped address, valid with apb_pready
   * - ifft_valid
     - out
     - 1
     - core_clk
     - one grid word in this cycle
   * - ifft_data
     - out
     - 128
     - core_clk
     - RE k (0 to 3) in [32k+31:32k], I in [32k+15:32k], Q in [32k+31:32k+16]
   * - ifft_antenna
     - out
     - 5
     - core_clk
     - ``8 * lane + lane antenna``
   * - ifft_numerology
     - out
     - 1
     - core_clk
     - 0 for 30 kHz, 1 for 15 kHz
   * - ifft_first
     - out
     - 1
     - core_clk
     - grid word 0 of an antenna's symbol
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 21
     - shift clock of each chain
     - chain 4L + k is lane L's chain k (k = 0 to 2 on core_clk, 3 on rx_clkL), 16 to 19
       are the top's core_clk chains and 20 its pclk chain

Every ``ifft_`` output is driven straight from a flop, and ``sym_`` and ``rx_data`` inputs are
captured straight into flops. The scan outputs are tied low in the RTL and connected when the
chains are stitched.

Lane link
~~~~~~~~~

Lane L takes one block on every rising edge of rx_clkL. There is no valid signal, and idle
blocks fill the gaps between frames. The formats of blocks and frames are given in the
specification, section "Formats and arithmetic". Blocks are dropped while either side of the
lane's elastic buffer is held in reset, and then up to the next start block (see `Resets at the
ports`_).

Symbol timing
~~~~~~~~~~~~~

A strobe with sym_index 0 to 27 while ``CONTROL.readout_enable`` is 1 releases a period. With
the strobe at the pins in cycle 0, the first slot of the period drives ``ifft_valid`` in cycle 6
when it reads a released symbol. A strobe with sym_index above 27 is ignored. A strobe while
the previous period still has slots to issue cuts that period (``EARLY_STROBE`` counts it). The
release rules are in the specification, section "Read-out", subsection "Release".

Register port
~~~~~~~~~~~~~

The register port is an APB slave with wait states. You drive the setup phase (``apb_psel`` 1,
``apb_penable`` 0) for one pclk cycle and then the access phase (``apb_penable`` 1), and you hold
both, with address and data, until ``apb_pready`` is 1 for one cycle. An access completes about
five to seven pclk cycles after its access phase starts, because it crosses to core_clk and
back, so there is no zero-wait access. ``apb_prdata`` carries the read data with
``apb_pready`` and is 0 on a write. ``apb_pslverr`` is 1 with ``apb_pready`` for an unmapped or
unaligned address. Such an access changes nothing, and a read of it returns 0. ``apb_pready``
stays 0 while the core side or the register port is in reset.

IFFT stream
~~~~~~~~~~~

The stream has no back pressure. ``ifft_valid`` is 1 for each slot that reads a released
symbol, in the order of the specification's rounds. Round r is 96 slots in consecutive cycles,
three for each antenna: the 30 kHz grid words 2r and 2r + 1 and then the 15 kHz grid word. The
antennas go antenna-major, with lane L antenna a in slots 12a + 3L to 12a + 3L + 2, so
``ifft_antenna`` runs 0, 8, 16, 24, 1, 9, 17, 25 and so on to 31.

.. list-table:: Slot of a word in round r, counted from the round's first slot
   :header-rows: 1
   :widths: 40 60

   * - Word
     - Slot
   * - 30 kHz grid word 2r of antenna 8L + a
     - 12a + 3L
   * - 30 kHz grid word 2r + 1 of antenna 8L + a
     - 12a + 3L + 1
   * - 15 kHz grid word h * N / 8 + r of antenna 8L + a
     - 12a + 3L + 2

Round 0 starts in cycle 6 after the strobe, with antenna 0's slot 0. The rounds start
``D_r`` cycles apart as the specification's section "Rounds and schedule" gives, so a word's
cycle follows from its round and slot. ``ifft_antenna``, ``ifft_numerology`` and ``ifft_first``
are valid with ``ifft_valid``. Guard bins and REs of empty slots are 0.

``ifft_first`` is 1 with 30 kHz grid word 0 of each antenna, and with 15 kHz grid word 0 of each
antenna in the period that reads a 15 kHz first half. A second half starts at grid word N / 8
without ``ifft_first``, so you count the grid words of a 15 kHz symbol across the two periods.

A strobe that comes while a period still has slots to issue cuts it. With that strobe at the pins
in cycle 0, the cut period's last word on the stream is that of the slot issued in cycle 1, in
cycle 5, and slot 0 of the new period, with ``ifft_first``, follows in cycle 6. The words of the
cut period's remaining slots are never sent, not even as zeros. If the cut falls in round r, the
antennas whose blocks were issued in full have 30 kHz grid words 0 to 2r + 1, those not yet
reached have grid words 0 to 2r - 1, and the antenna whose block was cut has one or two words of
round r. The 15 kHz words of the period end the same way, at grid word h * N / 8 + r or the one
before it. A cut 30 kHz symbol, or a cut 15 kHz second half, is therefore shorter than N / 4 grid
words. A cut 15 kHz first half is followed by its second half from grid word N / 8 on, so that
symbol lacks the grid words between the last one sent and N / 8, for some antennas one more than
for others. The grid word of every word follows from its period and round: a period starts with
the ``ifft_first`` of antenna 0's 30 kHz grid word 0, and the 15 kHz word of round r of a second
half is grid word N / 8 + r. The front end fills the grid words that were not sent as it needs.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - core_clk
     - in
     - 1
     - core clock
   * - core_rst
     - in
     - 1
     - synchronous core reset, active high, registered once more inside the lane
   * - rx_clk
     - in
     - 1
     - recovered clock of this lane
   * - rx_rst_n
     - in
     - 1
     - asynchronous link-side reset, active low, synchronized inside the lane
   * - rx_data
     - in
     - 66
     - one block per rx_clk cycle, captured straight into flops
   * - reg_valid
     - in
     - 1
     - one-cycle register request
   * - reg_write
     - in
     - 1
     - 1 for a write
   * - reg_address
     - in
     - 8
     - register index k (byte address / 4 within the lane)
   * - reg_write_data
     - in
     - 32
     - write data
   * - reg_apply
     - in
     - 2
     - one-cycle pulses: bit 0 copies the shadow eAxC map to the staged map (stage), bit 1
       copies the staged map to the active map (activate), and both at once copy the shadow
       map to both
   * - reg_read_data
     - out
     - 32
     - read data, valid with reg_ready, 0 for a write
   * - reg_ready
     - out
     - 1
     - one-cycle answer to every request, exactly 3 cycles after reg_valid at the lane's ports
   * - phs_valid
     - in
     - 1
     - write one phasor entry into the copy that neither numerology uses
   * - phs_index
     - in
     - 6
     - entry 0 to 27 (30 kHz symbol), 28 to 41 (15 kHz symbol 0 to 13)
   * - phs_data
     - in
     - 32
     - ``{sin, cos}``, signed Q1.15
   * - phs_commit
     - in
     - 1
     - one-cycle pulse after the last entry: the written copy becomes pending
   * - phs_pending
     - out
     - 1
     - 1 from a commit until both numerologies have switched to the new copy, raised 3
       cycles after phs_commit at the lane's ports
   * - wr_valid
     - out
     - 1
     - one bank word
   * - wr_antenna
     - out
     - 3
     - antenna within the lane
   * - wr_numerology
     - out
     - 1
     - 0 for 30 kHz, 1 for 15 kHz
   * - wr_symbol
     - out
     - 5
     - 30 kHz ``(slotId mod 2) * 14 + symbolId`` (0 to 27), 15 kHz ``symbolId`` (0 to 13)
   * - wr_word
     - out
     - 10
     - part word ``(3 * startPrbu + n) mod 1024`` for the n-th word of a section
   * - wr_data
     - out
     - 128
     - four REs, laid out as ifft_data
   * - wr_credit
     - in
     - 1
     - one-cycle pulse: one landing FIFO entry freed
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 4
     - chains 0 to 2 on core_clk, 3 on rx_clk

Every core-side lane port is registered inside the lane, next to its pin.

Write port and credits
~~~~~~~~~~~~~~~~~~~~~~

The lane holds 16 credits after a core reset, one for each entry of its landing FIFO, and spends
one for each cycle in which ``wr_valid`` is 1. It sends only while it holds a credit. Each
``wr_credit`` pulse returns one. Writes leave in order, at most one per cycle. Credits come back
through the same number of pipeline stages as the writes take, so a lane that always holds a
credit sends one word per cycle.

Register bus
~~~~~~~~~~~~

The top sends at most one request to a lane at a time, and waits for ``reg_ready`` before the
next. The lane answers every request, including one to a register index from 26 to 255, which
reads 0 and ignores a write. ``reg_apply[0]`` comes at every strobe with sym_index 14 and
``reg_apply[1]`` at every strobe with sym_index 0, whether or not the read-out is enabled. While
the read-out is disabled and no period is open, every strobe with sym_index 0 to 27 sends both.
They reach the ports of every lane in the same cycle, 4 cycles after the strobe at the top's
pins, and the lane's copies change 2 cycles later.

Phasor table port
~~~~~~~~~~~~~~~~~

The phasor generator writes the 42 entries with ``phs_valid`` and then pulses ``phs_commit``. It
writes only while ``phs_pending`` is 0. ``phs_valid`` and ``phs_commit`` are ignored while the
lane's two numerologies use different copies of the table.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read as 0 and are ignored on a
write. Counters are 32 bits, wrap, and clear on a write of any value. A write to a read-only
register other than a counter (ID, PHASOR_STATUS, EB_HIGH_WATER) is ignored without an error.
Every register, counter and map entry returns to its reset value on a core reset only.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4743_0001
     - block identity
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - [0] readout_enable
   * - 0x0008
     - FFT_SIZE
     - RW
     - 12
     - [3:0] log2 N, values below 9 act as 9 and above 12 as 12
   * - 0x000C
     - ROUND_PERIOD
     - RW
     - 1,644
     - [15:0] round period in sixteenths of a core cycle (1,644 is 102.75 cycles)
   * - 0x0010
     - PART0_FIRST_BIN
     - RW
     - 0
     - [11:0] first bin b0 of the 30 kHz part (8 or above)
   * - 0x0014
     - PART0_NUM_PRB
     - RW
     - 0
     - [8:0] PRBs of the 30 kHz part
   * - 0x0018
     - PART1_FIRST_BIN
     - RW
     - 0
     - [11:0] first bin b0 of the 15 kHz part
   * - 0x001C
     - PART1_NUM_PRB
     - RW
     - 0
     - [8:0] PRBs of the 15 kHz part
   * - 0x0020
     - CARRIER_STEP
     - RW
     - 0
     - [31:0] turns per 30.72 MHz sample times 2^32. A write starts a phasor fill
   * - 0x0024
     - PHASOR_STATUS
     - RO
     - 0
     - [0] a fill is under way or a lane has not switched to its new table
   * - 0x0030
     - DROP_OUT_OF_PART
     - counter
     - 0
     - writes dropped beyond the part's end
   * - 0x0034
     - DROP_OUTSIDE_WINDOW
     - counter
     - 0
     - writes dropped outside the window
   * - 0x0038
     - DROP_SLOT_FULL
     - counter
     - 0
     - writes dropped on a full slot
   * - 0x003C
     - UNDERRUN
     - counter
     - 0
     - part words that a grid word uses and finds empty, one for each use. The reads of a cut
       period issued in cycles 2 and 3 after the strobe send nothing and count no UNDERRUN
   * - 0x0040
     - EARLY_STROBE
     - counter
     - 0
     - releasing strobes that cut a period
   * - 0x0044
     - RELEASE_COUNT
     - counter
     - 0
     - releasing strobes

The part settings and the FFT size take effect as the specification's section "Programming
during traffic" states.

Lane registers
~~~~~~~~~~~~~~

Lane L's register k is at byte address ``0x1000 + 0x100 * L + 4 * k``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 44

   * - k
     - Name
     - Access
     - Reset
     - Fields
   * - 0 to 15
     - EAXC_MAP
     - RW
     - 0
     - shadow entry k: [15:0] eAxC, [18:16] antenna, [19] numerology, [31] valid. Bits 30
       to 20 are reserved, ignored on a write and read as zero. A read returns the shadow entry.
       The staged and active copies cannot be read
   * - 16
     - BLOCK_ERRORS
     - counter
     - 0
     - sync errors, unknown block types and data or terminate blocks outside a frame, not
       counted while either side of the elastic buffer is held
   * - 17
     - FRAMES
     - counter
     - 0
     - frame starts, including frames that are aborted, other frames and unknown eAxC frames
   * - 18
     - FCS_ERRORS
     - counter
     - 0
     - frames whose FCS does not match. The FCS is checked only for frames parsed to the end
       of their payload, so frames with another EtherType or an unknown eAxC are not checked
   * - 19
     - UNKNOWN_EAXC
     - counter
     - 0
     - frames without a matching map entry
   * - 20
     - FORMAT_ERRORS
     - counter
     - 0
     - eCPRI or O-RAN header faults, bad compression method, symbolId above 13, a frame that
       ends inside a section or before its FCS, bytes after the FCS. A frame that an abort word
       ends counts only in ABORTED_FRAMES
   * - 21
     - ABORTED_FRAMES
     - counter
     - 0
     - frames that end in an abort word (a block error, an overflow or a link-side reset) or
       are cut by a new start
   * - 22
     - EB_OVERFLOWS
     - counter
     - 0
     - words dropped by a full elastic buffer, not counted while either side is held
   * - 23
     - EB_HIGH_WATER
     - RO
     - 0
     - [6:0] highest elastic buffer occupancy in words seen from the core side since the
       core reset (0 to 64), cleared only by a core reset. A build at another W has its own
       depth, and the field grows with it ([7:0] at W = 2, [8:0] at W = 1)
   * - 24
     - SECTIONS
     - counter
     - 0
     - sections whose header is read with compression method 1, also when the frame then ends
       inside the section. A section with another method does not count
   * - 25
     - OTHER_FRAMES
     - counter
     - 0
     - frames with another EtherType

The unmapped addresses are 0x0028 and 0x002C, every address from 0x0048 to 0x0FFF and from
0x1400 up, lane registers 26 to 63 of each lane's page, and every address that is not a multiple
of four. An access to one of them gives ``apb_pslverr``, reads 0 and has no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two or more lanes' writes for one bank in one cycle
     - The bank's round-robin arbiter grants one. The others wait in their landing FIFOs and are
       granted in later cycles, no lane waiting for more than three other lanes' grants. Their
       order is free, because they write different slots, and nothing is lost.
   * - A read-out read and writes for one bank in one cycle
     - The read goes first. The read-out tells the arbiters a cycle ahead, so no write is granted
       to that bank in that cycle and the writes wait. A read is never delayed.
   * - A write and a read of one slot
     - A write of part word w is accepted only when its check comes at least three cycles before
       its antenna's block that first reads w issues its first slot, and only into a slot whose
       previous word has had its last read from the bank. At 30 kHz that is the block that first
       reads it, since the read-out carries a word that the next round uses again (specification,
       "Carried words"). An accepted word is always read. A write checked in the
       two cycles before a block's new high bound applies is checked against either bound, and
       the outcome is one of the two. The cycles are in the specification's section "Timing of
       the window".
   * - Two writes of one part word (a repeated section)
     - The first one inside the window is stored. The later one finds the slot full and is
       dropped and counted as ``DROP_SLOT_FULL``.
   * - A write and a release's discard of one slot
     - They cannot meet. The window keeps a legal write of the next symbol away from the slots
       that a release discards. With the strobe at the pins in cycle 0, no write is granted in
       cycles 2 to 5, so none looks up its slot in cycles 4 to 7, and the discards clear their
       slots in cycle 6.
   * - A read and a release's discard of one slot in one cycle
     - The read finds the slot empty. It sends zeros for that word and counts an ``UNDERRUN``.
   * - A strobe while a period is open
     - The period is cut and counted as ``EARLY_STROBE``. Its unread words are discarded, and
       the new period starts as usual.
   * - A strobe in the cycle in which ``CONTROL.readout_enable`` changes
     - The strobe sees either value. The order is free.
   * - A register write during traffic
     - The register takes the value at once and a read returns it. The value takes effect as
       the specification's section "Programming during traffic" states. FFT size and round
       period wait until the read-out is disabled and no period is open, the part settings
       until their numerology's symbol 0 is released, and the eAxC map until it is staged at
       the next strobe with sym_index 14 and activated at the next strobe with sym_index 0
       after that.
   * - A stage (``reg_apply[0]``) and a write to an ``EAXC_MAP`` entry in one cycle at a lane
     - The stage copies the shadow map as it was before the write. The written entry is staged
       at the next strobe with sym_index 14.
   * - A stage or an activate and a frame whose eAxC has been looked up, before its O-RAN
       header is parsed (a few cycles later)
     - The frame keeps the hits of its lookup, but takes the antenna and numerology from the
       entry with the same index in the changed copy. With strobes in order and the read-out
       running, only a frame for the second half of a subframe that has already ended can
       meet an activate in this way, and it is far outside its arrival envelope.
   * - A ``CARRIER_STEP`` write while a fill is under way or pending
     - The fill under way completes with its step. A fill with the newest step follows once
       both numerologies of every lane have switched. Earlier steps that were never filled are
       skipped.
   * - A counter write and a counted event in one cycle
     - The counter takes the count of that cycle's events, so no event is lost.
   * - A counter read and counted events
     - The value read lies between the counts before and after the access. The order is free.
   * - Two APB accesses
     - APB allows one access at a time. The next one starts after ``apb_pready``.
   * - An APB access and a core reset
     - The access waits with ``apb_pready`` low and is carried out once after the reset ends.
   * - An APB access and ``presetn``
     - An access that the reset cuts may or may not take effect. Repeat it after the reset.
   * - ``phs_valid`` and a numerology's switch to the written copy
     - They cannot meet. Entries are written only into the copy that neither numerology uses,
       and the phasor generator waits until no lane is pending.
   * - ``wr_valid`` without a credit
     - Never sent by a lane. The landing FIFO cannot overflow.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The specification's section
"What a reset of one domain does" gives each reset's effect on traffic, and its section "Resets"
the least width of each reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Port
     - Access in the first cycle after the reset ends
   * - core_rst_n
     - ``sym_strobe``
     - Ignored while the synchronized core reset is still active (about six cycles after the
       pin rises), and in any case releases nothing, because the read-out is disabled after
       reset.
   * - core_rst_n
     - APB
     - Waits with ``apb_pready`` low until the register port has left reset, then completes once
       (see `Register port after a reset`_).
   * - core_rst_n
     - ``rx_dataL``
     - Dropped. The elastic buffer's read side comes back 32 cycles after its reset ends, and
       the lane then drops blocks up to the next start block.
   * - core_rst_n
     - lane write port
     - The lane holds 16 credits and may send in the first cycle after its core reset ends.
       The window accepts the first 64 part words of symbol 0 of either numerology.
   * - core_rst_n
     - lane register port
     - A request at the lane's ports in the first cycle after ``core_rst`` falls is ignored and
       gets no ``reg_ready``, because the lane's own copy of the reset is still active. The top
       cannot send one that early, because an access first crosses from pclk.
   * - rx_rst_nL
     - ``rx_dataL``
     - Dropped. The lane's link reset is synchronized in two rx_clkL cycles, the write side
       comes back 32 rx_clkL cycles after that reset ends, and the lane then drops blocks up to
       the next start block.
   * - presetn
     - APB
     - Waits with ``apb_pready`` low until the synchronized register port reset ends (two pclk
       cycles), then completes normally (see `Register port after a reset`_). The register values
       are those from before the reset.

Register port after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pclk side of the register port takes core_rst_n and presetn through a two-stage reset
synchronizer each, so it leaves reset on the second rising edge of pclk after either pin rises.
Number the rising edges of pclk from the first one after the release (edge 1). At edges 1 and 2
the port is still in reset, holds ``apb_pready`` at 0 and ignores ``apb_psel`` and
``apb_penable``. It takes an access phase from edge 3 on. The core side of the crossing is ready
long before the request reaches it, because it leaves reset about six core cycles after
core_rst_n rises and two core cycles after presetn rises.

An access whose setup phase is at edge 1 therefore runs as follows. A read of a top register
(ID, a setting or a counter) takes exactly these edges. A lane register's answer comes back
through the lane's request and answer pipelines and can take a pclk cycle more.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pclk edge
     - Register port
   * - 1
     - in reset, the setup phase is ignored
   * - 2
     - in reset, the access phase is ignored
   * - 3
     - takes the access
   * - 4
     - raises the request towards core_clk, which answers within about five core cycles
   * - 5, 6
     - synchronizes the acknowledge
   * - 7
     - drives ``apb_pready`` 1 with ``apb_prdata``
   * - 8
     - the master samples ``apb_pready`` and ends the transfer

The same access without a reset before it is taken at edge 2 and ends one cycle earlier. An access
whose setup phase follows the previous access's ``apb_pready`` with no idle cycle is taken a pclk
cycle later and ends a cycle later, because the crossing's handshake first returns to zero. With
its setup phase at edge 1, the master then samples ``apb_pready`` at edge 8 for a top register, and
at edge 8 or 9 for a lane register. After a
core reset every register reads its reset value, and after presetn the value from before the
reset. The reset_core and reset_apb runs of the testbench start a read at edge 1 after each
release and check that ``apb_pready`` comes after edge 7.
