Akagera-GC specification
========================

Akagera-GC composes the frequency-domain grids of 32 antennas for the IFFTs of a 5G
massive-MIMO radio unit. The unit's baseband holds two of these blocks, each serving half of a
64T64R array. The carrier holds a 30 kHz and a 15 kHz bandwidth part with guard bands between
them.

Four 50GBASE-R fronthaul lanes bring O-RAN U-plane traffic for eight antennas each. Each lane
decodes its 64b/66b blocks, parses the eCPRI and O-RAN headers, decompresses the
block-floating-point resource elements (REs), rotates them by the phase compensation of their
bandwidth part and symbol, and writes them as 4-RE words into 16 grid banks. The banks keep a
window of 256 REs per antenna and numerology, which absorbs the skew between lanes. A read-out
streams both numerologies' grids to the front end at 4 REs per core cycle, with the guard bands
filled with zeros and the symbol boundaries of the two numerologies aligned.

The block is implemented in ASAP7 at 1,474.56 MHz (SS corner, 0.63 V, 100 C). What you see at
the ports and registers is specified in the Akagera-GC interface, and what you need to place the
block in a chip in the Akagera-GC integration notes. This document gives the design, its formats
and its rules.

Normal operation
----------------

After reset you program the part settings, the FFT size, the round period, the eAxC map of each
lane and the carrier step, and then set ``CONTROL.readout_enable``. The lanes take the eAxC map at
a strobe that comes while the read-out is still disabled, so let one strobe pass before you set
the bit (see `eAxC map changes`_). The 30 kHz part must start at bin 8 or above (see `Grid words
and zero fill`_). The timing unit sends one ``sym_strobe`` per 30 kHz symbol with ``sym_index``
(0 to 27, the 30 kHz symbol in the subframe).

Each strobe releases one 30 kHz symbol. The 15 kHz symbol ``j`` is released one strobe early,
at the strobe with ``sym_index`` equal to ``(2j - 1) mod 28``. Its first half of grid words is
read in that period and its second half in the next, so the 30 kHz and 15 kHz grids that start
together are complete together. The first output word leaves on ``ifft_valid`` in the sixth core
cycle after the strobe (the strobe is at the pin in cycle 0).

The senders send each section inside its arrival envelope (see `Arrival envelope`_). A lane
writes each word into its window slot. The read-out reads every 30 kHz slot once, and a 15 kHz
slot once or, when the part's first bin is not a multiple of four, twice. It clears each slot at
its last read and streams the grid.

Sizes and levels
----------------

The sizing parameter W is the number of REs per core cycle in a lane's decompressor and rotator.
The design accepts W from 1 to 4 and is built at W = 4, the value that brings a lane nearest its
estimate of 57,000 cells. A lane then takes 4 REs per cycle against about 2.2 REs per core cycle
that a saturated link brings within a burst of 16-PRB sections at 6-bit mantissas. The product's
load is 0.93 REs per core cycle per lane (8 antennas, two 30 kHz words and one 15 kHz word each
per round of 102.75 cycles), which W = 1 would carry with a 256-word elastic buffer and the
sender's burst rule (see `Line-rate bursts`_).

.. list-table:: Synthesized cells of one lane
   :header-rows: 1
   :widths: 10 30 30 30

   * - W
     - First RTL
     - Pipelined for the core clock
     - Note
   * - 1
     - 36,926
     - not built
     - counted with 64 buffer words. The 256 words that W = 1 needs (see `Elastic buffer`_)
       add 13,632 flops
   * - 2
     - 41,916
     - not built
     - counted with 64 buffer words. The 128 words of W = 2 add 4,544 flops
   * - 3
     - 46,688
     - 46,908
     - the first layout
   * - 4
     - 51,489
     - 51,745 to 52,247, and 53,643 with the staged eAxC map
     - the design as built, nearest 57,000

The top's own logic synthesizes to more cells than the plan's 55,000, mostly registers, and the
README's Status table gives the count of the released layout. The landing FIFOs, the 4,096 slot
valid bits and the read registers alone are about 15,000 registers.

============  ==========  ==================  ============================================
Level         Module      Instances           Contents
============  ==========  ==================  ============================================
Top           gc_top      1                   register port, symbol timer, phasor
                                              generator, write crossbar, 16 grid banks,
                                              read-out
Lane          gc_lane     u_lane0 to u_lane3  block decode, elastic buffer, U-plane
                                              parser, decompressor, rotator, word packer,
                                              registers
============  ==========  ==================  ============================================

gc_lane is hardened once and placed four times. It takes no parameter from the top (W is a
package constant), and it never needs its own index, because the top maps its writes to banks.

Units
~~~~~

========================  ==========  =========================================================
Unit                      Clock       Function
========================  ==========  =========================================================
lane_block_decode         rx_clk      sync-header check, descrambler, block types to a byte
                                      stream with frame marks, block error count
lane_elastic_buffer       both        asynchronous FIFO of 71-bit words in flops, 64 at W = 4,
                                      Gray pointers through two-flop synchronizers
lane_uplane_parser        core_clk    Ethernet, VLAN, eCPRI and O-RAN headers, sections, eAxC
                                      lookup, FCS check, cut-through frame end
lane_bfp_decompress       core_clk    bit unpacking for widths 1 to 16, exponent shift, W REs
                                      per cycle
lane_rotator              core_clk    W complex multiplies by the phasor of the RE's
                                      numerology and symbol, two copies of a 42-entry table
lane_word_pack            core_clk    4-RE bank words, write port with credits
lane_regs                 core_clk    eAxC map (shadow, staged and active copies), counters
gc_apb                    pclk, core  APB slave, handshake crossing, register bus to the lanes
gc_symbol_timer           core_clk    strobe capture, release, round schedule, shadow loads
gc_phasor                 core_clk    phase accumulator and iterative CORDIC, table fill
gc_write_xbar             core_clk    pipeline across the strip, landing FIFOs, window check,
                                      round-robin bank arbiters
gc_bank (16)              core_clk    one 256 x 128 macro and the valid bits of its 256 slots
gc_readout                core_clk    window bounds, read addresses, realignment, zero fill,
                                      gather, output registers
========================  ==========  =========================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper (gc_sram, gc_clock_gate, gc_sync,
gc_reset_sync).

Pipelines
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Stages
     - Clock
   * - ``rx_data`` to the elastic buffer's write port (block decode)
     - 3
     - rx_clk
   * - decompressor
     - 4
     - core_clk
   * - rotator
     - 6
     - core_clk
   * - register bus from gc_apb to lane L, and back
     - L + 2 each way
     - core_clk
   * - phasor bus from gc_phasor to lane L
     - L + 2
     - core_clk
   * - write crossbar from each lane's write port to its landing FIFO
     - 3
     - core_clk
   * - core reset from the reset synchronizer to the lanes' inputs
     - 4
     - core_clk

The register and phasor buses each run as one chain of stages along the strip, with a stage at
each lane and a tap register between the chain and the lane, so lane L sits L + 2 stages from
the register port. Answers and pending flags return on a second chain, merged by OR. The eAxC
map's stage and activate pulses have their own two stages, so every lane takes them in the same
cycle. The crossbar has the same number of stages for every lane, and the credits come back
through as many. Every core-side lane port is registered inside the lane. The stages each lane
adds at its ports are counted in the latencies that the Akagera-GC interface gives.

Clocks
------

===========  =====================  ==============  ==========================================
Clock        Frequency              SDC period      Domain
===========  =====================  ==============  ==========================================
core_clk     1,474.56 MHz           678 ps          top and the core half of every lane
rx_clk0..3   781.25 MHz, 100 ppm    1,279.8 ps      one lane's block decode and the write side
                                                    of its elastic buffer (rx_clk in gc_lane)
pclk         100 MHz                10 ns           APB register port
===========  =====================  ==============  ==========================================

core_clk is 48 times 30.72 MHz and comes from the unit's PLL. Each PHY recovers its own rx_clk,
so the four rx clocks are asynchronous to core_clk and to each other. pclk is asynchronous to
both. The SDC clock names equal the port names in both modes.

The block has two modes. In ``func`` every clock runs at its frequency and ``scan_en`` is 0. In
``shift`` every clock port carries the 100 MHz test clock (the PHYs pass it on their
recovered-clock outputs) and ``scan_en`` is 1. Full scan uses one group of chains per clock, so
no chain crosses a clock. Clock gating (an ICG behind gc_clock_gate) is used throughout, with
the gate's test enable on ``scan_en``.

The clocks are not declared as clock groups. A clock group takes the crossings out of timing
without making them safe, and it outranks every other exception (see "STA: Clock Edges and Clock
Groups", sections "Unrelated Clocks" and "Common Mistakes"). Instead each pair of asynchronous
clocks (core_clk and rx_clk in the lane, core_clk and pclk in the top) is bounded by a maximum
delay of 500 ps from clock to clock that ignores the clock latency, and its hold check is cut.
Every crossing has a synchronizer, and each Gray pointer bus is also held to 120 ps of spread
between its bits, in both directions, which the pointer report measures on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Crossing
     - Method
     - Bound
   * - elastic buffer pointers
     - Gray code, two synchronizer flops
     - 500 ps to the first flop, 120 ps of bit spread
   * - elastic buffer words
     - held stable, loaded by a pop that follows the synchronized write pointer
     - 500 ps
   * - each side's ready flag
     - one flag each way, two synchronizer flops
     - 500 ps
   * - lane event counts
     - 3-bit Gray counters, two synchronizer flops
     - 500 ps
   * - APB request and acknowledge
     - four-phase handshake, two synchronizer flops each way
     - 500 ps
   * - asynchronous resets
     - reset synchronizers
     - 500 ps from the port

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 40 18

   * - Reset
     - Kind
     - Synchronized
     - Least width
   * - core_rst_n
     - asynchronous, active low
     - once in gc_top at the west end, then sent as the registered synchronous reset core_rst
       through a fixed pipeline (four stages in the top, one more at each lane's input), so all
       core logic leaves reset in the same cycle. Also on pclk for the register port
     - 8 core_clk and 2 pclk cycles
   * - rx_rst_n0 to rx_rst_n3
     - asynchronous, active low, from the PHY
     - inside each lane on its rx_clk
     - 8 rx_clk cycles
   * - presetn
     - asynchronous, active low
     - in gc_apb on pclk, and on core_clk for the crossing's core side
     - 2 pclk cycles

ASAP7 has no scan flop with an asynchronous reset, so only the reset synchronizers use
asynchronous-reset flops, and they are not scanned. Every other flop resets synchronously, or
has no reset where it holds data that a valid bit guards. The least widths let the other side of
each crossing see the reset. No port accepts a transfer while the logic behind it is in reset.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of a crossing is held in reset by either domain's reset, the other one through a
synchronizer.

``rx_rst_nL`` alone resets lane L's block decoder and the write side of its elastic buffer. Each
side of the buffer sends a ready flag to the other through a synchronizer and works only while
both flags are up. A side clears its own pointer 8 of its own cycles after its reset begins, when
the other side has already stopped reading it, and comes back 32 of its own cycles after its
reset ends. While the write side is in reset, the read side delivers the word it already holds
and then, if a frame is open at the read port, one abort word, so the parser ends that frame as
an aborted frame. Words offered before the write side comes back, including in the first cycle
after the reset, are dropped, and after that the write side drops words up to the next start of
a frame. The decoder writes no word of a frame that was open at any time while the write side was
held, its abort word included, so a start block dropped in the hold opens nothing, and the next
start block after it opens a frame that counts even when a start or an error cuts it at once.
Everything on core_clk, the other lanes and the read-out run on. Sections of lane L that
are lost in the reset are read as empty slots (zeros, counted as underruns).

``core_rst_n`` alone resets every core_clk flop. The registers return to their reset values
(read-out disabled, FFT size 4,096, round period 102.75 cycles, part settings 0, carrier step 0),
all counters clear, the phasor tables return to the identity, the landing FIFOs empty, every
slot valid bit clears and each lane gets back 16 credits. The read side of each elastic buffer
is held as above, so the rx side drops words until 32 core_clk cycles after the reset and then up
to the next start of a frame. The register port's pclk side is held too, through its own
synchronizer of ``core_rst_n`` on pclk, so ``apb_pready`` stays low while the core side is in
reset. An APB access that is under way when the core reset comes waits and is carried out once
after the reset ends.

``presetn`` alone resets the APB state machine and holds the crossing's core side. It does not
reset the registers. The core registers keep their values, and traffic, the read-out and every
counter run on. An access that ``presetn`` cuts may or may not take effect. An access in the
first pclk cycle after ``presetn`` rises waits, with ``apb_pready`` low, until the synchronized
reset ends, and then completes normally.

Events that the link side counts (block errors and overflows) are not counted while either side
of the buffer is held.

Floorplan
---------

The outline is a strip about five times as long as it is high, between the PHY row to the south
and the front end to the north. Lanes sit on the south edge in lane order, the output stream on
the north edge, core_clk enters at mid-north, and APB, the symbol strobe, core_rst_n and scan
enter at the west end. The figures below are from the first layout, which was built at W = 3.

.. code-block:: text

   north  | margin 8.64 um: ifft output registers, core_clk pin at mid-north                  |
          | bank row 488 x 84 um: pairs 0 to 3 | centre gap 34.56 um | pairs 4 to 7             |
          | crossbar channel 26 um: write pipelines, core clock spine                          |
          | lane 0 | 10.368 | lane 1 | 10.368 | lane 2 | 10.368 | lane 3   (each 217.7 x 57.8) |
   south  | margin 4.32 um                                                                      |
          strip 910.7 x 181.4 um, side margins 4.32 um

Main sizes
~~~~~~~~~~

A lane's outline follows from its synthesized cell area, so the derivation holds for whatever
area a lane has at the chosen W. Its core area A is the cell area divided by the required 68%
starting utilization. The height H of the lane's core is then chosen so that the strip is five
times as long as it is high. With four lanes of width A / H side by side,

``5 (H + 122.96 um) = 4 A / H + 39.74 um``,

where 122.96 um is the fixed height (south margin, crossbar channel, bank row, north margin) and
39.74 um the fixed length (two side margins, three lane channels). This is a quadratic in H.
H is snapped to 0.54 um and the lane's width to 1.728 um, common multiples of the site, the track
pitches and a row pair, so that a lane placed on that grid keeps the top's tracks and rails. The
lane adds a margin of 1.08 um above and below its core and 1.728 um on each side.

The outline was fixed at RTL freeze with this derivation from the frozen lane: 236.736 x
63.720 um for the lane (15,085 um2) and 986.688 x 196.560 um for the strip (193,944 um2, 5.02 to 1).
From there on the floorplan takes these two outlines as given, the derivation is only reported,
and the floorplan check holds the die to them. Spare cells and repair buffers fill the rows that
the 68% leave free.

In the first layout the lane's cells cover about 8,100 um2, so A is about 11,920 um2, H is
55.62 um and the lane is 217.7 x 57.8 um. At W = 4 the lane's area grows by about 10%, and the
same derivation gives lanes of about 222.9 x 62.1 um and a strip of about 931 x 186 um.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Item
     - Derivation
     - First layout
   * - lane
     - core area at 68% utilization, height from the quadratic above, with the margins
     - 217.7 x 57.8 um at W = 3
   * - lane channels
     - within the required 12 um, six steps of the 1.728 um grid, wide enough for the pins'
       escape and the power straps
     - 10.368 um
   * - strip length
     - two 4.32 um side margins, four lanes and three channels
     - 910.7 um
   * - crossbar channel
     - the write buses (about 600 wires where they are densest) need 29 um of M4 at a 48 nm
       pitch and share the channel with M6 above it, which also carries the core clock spine
     - 26 um
   * - bank pair
     - two 16.72 x 84 um macros, bank 2p on the left mirrored (MY) and bank 2p + 1 on the right,
       with their pin edges facing the pair channel
     - 53.44 um
   * - pair channel
     - the pair's 512 slot valid bits, its pin registers and the hold buffers in front of the
       macro pins, beside about 534 pin stubs. A 12 um channel could not hold them, and 20 um
       leaves about 45% of its rows for them
     - 20 um
   * - between pairs
     - back to back, where the macros have no pins
     - 4.32 um
   * - centre gap
     - the read-out and the landing FIFOs, under the ``ifft_`` pins, with the crossbar channel
       below them
     - 34.56 um
   * - bank row
     - eight pairs, six gaps between pairs and the centre gap, centred on the strip, its base
       snapped up to 2.16 um so that the macros' M4 pins fall on the top's tracks
     - 488 x 84 um
   * - strip height
     - 4.32 um south margin, the lane, the 26 um crossbar channel, the 84 um bank row and an
       8.64 um north margin for the output registers, snapped to 0.54 um
     - 181.4 um (5.02 to 1)

The strip beside each end of the bank row holds the rest of the top's logic. The register port's
pclk logic is kept in a region 20 um wide at the west end, beside its pins, so that the pclk tree
stays short. The macros' sizes come from their abstract, so the outline does not rest on the
SRAM's timing model. Timing figures through the banks rest on its typical-only model and are
estimates.

Every bank takes writes from lanes along the whole strip. A lane's write stage can be about
500 um from the farthest pair, more than a cycle of wire, so the writes cross the strip through
plain pipeline registers (three stages for every lane) into a landing FIFO at the centre, and a
lane sends only with a credit from its FIFO. The bank arbiters sit next to the landing FIFOs,
because a grant must pop a FIFO head in the same cycle. The release path runs from the strobe at
the west end through the east-most bank and back to the ``ifft_`` pins at the centre of the
north edge, and is pipelined to six cycles (see `Release`_).

Long hops
~~~~~~~~~

A hop is the wire between two registers of one cycle. On the routed top a long repeated wire in
the crossbar channel (M4 to M7, a buffer every 30 to 60 um) takes about 0.8 ps per um at the slow
corner, buffers included, measured on the write pipelines' longest hops (see the run record of the
long hops). One cycle leaves for such a wire the period less the clock uncertainty, the register's
clock-to-output and setup times and the clock skew between the two ends, and the wire's own delay
is read 5% late.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - period
     - 678
   * - setup uncertainty of core_clk
     - 20
   * - clock-to-output (SDFHx3, QN) and setup (SDFHx1) at the slow corner
     - 90 and 29
   * - skew between the ends, the block's limit
     - 120
   * - left for the wire, at 5% OCV
     - 399, about 500 um

A write hop of about 500 um thus fits a cycle, and the write pipelines' hops are bounded there. An
end lane's farthest write pin lies about 430 um from its landing FIFO at the centre, so three stages
make four hops that together span one such distance, and any one of them may take most of it. No
fourth stage is needed, and the credit loop stays at 11 cycles within the landing FIFO's 16 entries.
The read-out's gather path runs at most about 250 um from the end banks to the gather registers at
the centre, after the macro's read register, and the strobe's path from the west pins to the symbol
timer is split at the capture register.

Write pipeline placement
~~~~~~~~~~~~~~~~~~~~~~~~

After global placement every bit's chain from its lane pin through its three stages to its landing
FIFO is measured. A chain with a hop over 500 um gets its stages held at a quarter, a half and three
quarters of the way, and the top is placed again. Placed freely, the longest hop comes out at about
450 um, within the bound, and nothing is held. Holding every chain at even shares from the start cost
20 to 60 ps on other paths after the clock tree, because the held registers took the channel's room
from the bank and read-out logic. The project's hop report (``make hop-report``) times every hop into
a pipeline register and a landing FIFO entry on the routed layout and fails when one is longer than
500 um.

Inside a lane the rx logic lies along the south edge, the elastic buffer and its synchronizers
together in the middle (fenced, with the buffer's read multiplexer, so each Gray pointer is short
and its bits alike), and the core logic towards the north edge, where every core port is
registered.

.. list-table:: Pins of the top
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - South
     - ``rx_clkL``, ``rx_rst_nL`` and ``rx_dataL[65:0]`` within the width of lane L, lanes 0 to 3
       from west to east
   * - North
     - the ``ifft_`` stream within 150 um centred on the edge, and core_clk at the centre
   * - West
     - pclk, presetn, ``apb_`` ports, ``sym_strobe``, ``sym_index``, core_rst_n, ``scan_en``,
       ``scan_in`` and ``scan_out``

A lane has its ``rx_`` pins on its south edge and every other pin on its north edge.

Power
~~~~~

Lanes route on M1 to M5, with M1 and M2 rails and M5 straps as the lane's supply pins. The top
routes on M1 to M7, with M5 straps over its rows and the banks (whose supply pins are M4
stripes) and an M6 and M7 mesh over the whole strip. The static IR drop limit of 3% per rail is
shared between the levels, because their drops add. A lane may drop 1.0% and the top 2.0%,
assuming 4 mW per grid bank.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates, so that a change of metal alone after release finds gates near any
net. They are added after global placement, in clusters spread evenly over the rows outside the
macros' keep-out, the lane's elastic buffer fence and the register port region. Each cluster holds
two inverters (INVx2), two buffers (BUFx4), two NAND2 and two NOR2 gates (x1) and, in every fourth
cluster, a flop (DFFHQNx1), with one tie-low cell that holds every spare input low. Inverters and
two-input gates rebuild any small function, the buffers mend a slow or early net, and the flops
add a register stage or a state bit. The spares come to 0.5% of the logic cells that global
placement finds, port and repair buffers included.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 14 18

   * - Level
     - Logic cells at global placement
     - Clusters
     - Spare gates and flops
     - Tie cells
     - Nearest cluster
   * - gc_lane
     - 57,376
     - 35
     - 280 and 9
     - 35
     - 15 um (median)
   * - gc_top
     - 109,131
     - 66
     - 528 and 17
     - 66
     - 32 um (median)

The instances are named by kind and number (``spare_nand2_17``, ``spare_flop_3``, ``spare_tie_12``),
so an ECO script finds them by name, and ``build/LEVEL/spares.txt`` lists them. The spare gates and
tie cells are marked dont_touch, so timing repair neither sizes nor removes them. The flops are
not, because the clock tree builder stops on a dont_touch flop. The spare flops have no scan twin
and stay off the scan chains, and the floorplan check counts them apart, so a flop that an ECO
takes into use is not scanned.

Formats and arithmetic
----------------------

Link blocks
~~~~~~~~~~~

Each lane receives one 66-bit block per rx_clk cycle on ``rx_dataL``. Bits [1:0] are the sync
header: ``2'b10`` is a data block, ``2'b01`` a control block, and any other value is a sync error.
Bits [65:2] are the scrambled payload, bit 2 first in time.

The descrambler is self-synchronizing with the polynomial x^58 + x^39 + 1. For each payload bit
in time order, ``out = in ^ s[38] ^ s[57]``, then ``s = {s[56:0], in}``, starting from 0. It runs
on every block, including blocks with a sync error. Byte k of the descrambled payload is bits
[8k+7:8k], and the control block type is byte 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Type
     - Meaning
   * - 0x1E
     - idle, ignored
   * - 0x4B
     - ordered set, ignored
   * - 0x78
     - start. Bytes 1 to 7 are the preamble (not checked), and frame bytes begin with the next
       block
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate T0 to T7. Tk carries k frame bytes in bytes 1 to k and ends the frame
   * - any other
     - block error

A data block inside a frame carries 8 frame bytes. Idle and ordered-set blocks inside a frame
are ignored. A start inside a frame ends the old frame as aborted and opens a new one, and is not
a block error. A block error inside a frame aborts the frame. A data or terminate block outside a
frame is dropped and counted as a block error.

Elastic buffer
~~~~~~~~~~~~~~

The decoder writes one word per frame piece into the elastic buffer, which holds 64 words at
W = 4 (see `Buffer depth`_). A word carries up to 8 frame bytes with their count and marks for the
first word, the last word and an abort. An abort word ends a frame because of an error. It
carries no data, and it is also marked first when its frame had no word before it.

When a word arrives while the buffer is full, or while an abort word waits for room, the word is
dropped and counted (``EB_OVERFLOWS``). The rest of the cut frame is discarded up to its last word
or the next first word, and an abort word is written for the cut frame as soon as there is room.
The read side keeps the highest occupancy it has seen (``EB_HIGH_WATER``), counted in words as the
core side sees them and cleared only by a core reset.

Block errors and overflows are counted on the link side and cross to core_clk as 3-bit Gray
counters. Up to 7 events may be in flight at a time, which is more than the link can raise while
a count crosses.

Buffer depth
~~~~~~~~~~~~

The buffer takes up what a line-rate burst brings in faster than the lane decompresses it, so its
depth follows from W and the longest burst that the sender may send (see `Line-rate bursts`_). The
densest such burst of 6-bit mantissas is one frame with a single 128-PRB section, because it
carries the fewest header bytes. It brings 309 words in 310 blocks (585 core cycles), while the
lane takes 1,536 / W cycles for its 1,536 REs. The burst therefore leaves
``309 (1 - 585 W / 1536)`` words behind at W = 1 and 2, and none at W = 3 and 4, where the lane is
faster than the link. Eight 16-PRB frames sent back to back leave 195 words at W = 1 and 47 at
W = 2.

Two more terms are added. The write side sees a freed entry about three rx_clk cycles late,
through the read pointer's two synchronizer flops, and the read side can take up to 6 words in
that time. A margin of 32 words covers about 60 core cycles in which the lane's write port waits
for credits while the link runs at the line rate. The sum is rounded up to a power of two,
because the pointers are Gray-coded.

.. list-table:: Elastic buffer depth in words
   :header-rows: 1
   :widths: 16 24 18 14 14 14

   * - W
     - Left by the burst
     - Pointer lag
     - Margin
     - Sum
     - Depth
   * - 1
     - 192
     - 6
     - 32
     - 230
     - 256
   * - 2
     - 74
     - 6
     - 32
     - 112
     - 128
   * - 3 and 4
     - 0
     - 6
     - 32
     - 38
     - 64

gc_pkg computes the depth from these figures at the W it is built with, and the pointers, the
occupancy and ``EB_HIGH_WATER`` take log2(depth) + 1 bits. Wider mantissas leave up to 11 words
more at W = 1 (203 at 8 bits), which the margin covers, and none more at W = 2. The workload run
at W = 1 sends bursts of sixteen 8-PRB sections and reaches 180 words, where a 64-word buffer
overflows.

Frames and sections
~~~~~~~~~~~~~~~~~~~

A frame is DA (6 bytes), SA (6), an optional VLAN tag (0x81 0x00 and 2 bytes), the EtherType
(0xAE 0xFE for eCPRI, any other value makes the frame an other frame, which is ignored and
counted) and the eCPRI common header of 4 bytes. Its byte 0 must be 0x10 and byte 1 (the message
type) 0x00, and bytes 2 and 3 give the payload size, the number of bytes after the common header
up to the FCS. Then come the eAxC ID (2 bytes, big endian) and a sequence ID (2 bytes, not
checked). A payload size below 8 leaves no room for sections. Such a frame writes nothing, and
which counters it adds is not specified.

The O-RAN common header has 4 bytes: 0x90, frameId, ``{subframeId[3:0], slotId[5:2]}`` and
``{slotId[1:0], symbolId[5:0]}``. Sections follow until the payload size is used up. A section
header has 6 bytes: ``{sectionId[11:0], rb, symInc, startPrbu[9:8]}`` in two bytes,
``startPrbu[7:0]``, ``numPrbu`` (0 means 273), ``udCompHdr = {udIqWidth[3:0], udCompMeth[3:0]}``
(width 0 means 16, and the method must be 1) and a reserved byte. Each of the numPrbu PRBs then
has a ``udCompParam`` byte whose low four bits are the exponent, and 24 values (I0, Q0 to I11,
Q11) of udIqWidth bits each, in two's complement, packed MSB first across bytes.

The FCS is CRC-32 (IEEE 802.3, reflected, initial value 0xFFFFFFFF, final inversion) over the
bytes from DA to the end of the payload. Its four bytes follow the payload, least significant
byte first.

The eAxC ID is looked up in the lane's 16-entry map ``{valid, eAxC, antenna, numerology}``. The
lowest matching valid entry wins. A frame without a match is ignored and counted as an unknown
eAxC. While a new map is staged, the lane looks in two copies of the map (see `eAxC map
changes`_). The symbol of a section is ``(slotId mod 2) * 14 + symbolId`` at 30 kHz and
``symbolId`` at 15 kHz, and a symbolId above 13 is a format error.

Block-floating-point decompression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value is expanded to ``value16 = low 16 bits of (sign_extend(m) << exponent)``. The lane
decompresses W REs per cycle, I and Q each.

Rotation
~~~~~~~~

Each RE is multiplied by the phasor of its numerology and symbol, table entry ``s`` for 30 kHz
symbol s and entry ``28 + s`` for 15 kHz symbol s. With ``c`` = entry[15:0] and ``s`` =
entry[31:16] (signed Q1.15), and exact products and sums:

``I' = sat16((I*c - Q*s + 16384) >>> 15)``, ``Q' = sat16((I*s + Q*c + 16384) >>> 15)``,

where sat16 clamps to [-32768, 32767].

Phasor generation
~~~~~~~~~~~~~~~~~

A write to ``CARRIER_STEP`` (turns per 30.72 MHz sample, times 2^32) starts a fill. The generator
waits until no lane has a pending table, computes the 42 entries and writes them into every
lane's inactive copy, then commits them. A fill takes about 2,200 core cycles (52 for each
entry). A step written during a fill is queued, and steps written while a lane is still pending
merge, so the fill that follows uses the latest one. There is no fill after reset, so the lanes
keep the identity table until you write a step.

The start of the useful part of symbol l, in 30.72 MHz samples from the subframe start, is the
sum of the whole symbols before it plus its own cyclic prefix. At 30 kHz the symbols have 1,024
samples with a prefix of 88 for l = 0 and 14 and 72 otherwise, and at 15 kHz 2,048 samples with
a prefix of 160 for l = 0 and 7 and 144 otherwise. The phase is ``step * t`` mod 2^32, and the
compensation angle is ``a = (2^32 - phase) mod 2^32``.

The CORDIC is defined bit for bit. ``a2 = (a + 2^29) mod 2^32``, the quadrant is ``a2[31:30]`` and
``z = a2[29:0] - 2^29``. It starts from ``x = 39797`` and ``y = 0`` (20-bit, Q2.16, so the gain
cancels) and runs 16 steps with ``ATAN[i] = round(atan(2^-i) / (2 pi) * 2^32)``. For ``z >= 0``,
``x' = x - (y >>> i)``, ``y' = y + (x >>> i)`` and ``z' = z - ATAN[i]``, and the other way round
otherwise. Then ``c0 = sat16((x + 1) >>> 1)``, ``s0 = sat16((y + 1) >>> 1)``, and the quadrant
gives (c0, s0), (-s0, c0), (-c0, -s0) or (s0, -c0), with a saturating negation. The entry is
``{s, c}``.

Phasor table switch
~~~~~~~~~~~~~~~~~~~

Each lane keeps two copies of the table. A fill writes the copy that neither numerology uses and
marks it pending. While a copy is pending, each numerology switches to it separately, at its own
first RE whose subframeId differs from that of its previous RE. An RE counts here when it reaches
the lane's rotator: every RE of a bank word, and each whole RE of a section's cut last word (both
mantissas arrived), although that word is not written (see `Cut-through errors`_). A cut word
with no whole RE counts for nothing, so it neither switches a numerology nor clears the pending
switch. A new table is accepted only
after both numerologies have switched (``PHASOR_STATUS`` shows the fill or the pending switch).
After reset both numerologies use copy 0, which holds the identity (c = 32767, s = 0). After
reset a numerology's first RE counts as the first of a new subframe, so a table committed before
any RE arrived is taken at once. Table writes and commits are ignored while the two numerologies
use different copies, which the generator never sends.

This rule keeps every RE of one subframe and numerology on one table, because each numerology's
groups arrive in subframe order (see `Sender order`_). The 15 kHz symbol 0 of a
subframe is released, and its sections arrive, while the last 30 kHz symbol of the previous
subframe is still arriving. A single switch for both numerologies would rotate part of that
30 kHz symbol with the new table.

Bank words and windows
~~~~~~~~~~~~~~~~~~~~~~

A bank word holds 4 REs of one antenna and numerology, RE k in bits [32k+31:32k] with I in the
low half and Q in the high half. This is also the layout of ``ifft_data`` and ``wr_data``.

A lane writes part words. Part word ``w`` holds REs ``4w`` to ``4w + 3`` of its bandwidth part,
counted from the part's first RE, so a PRB is exactly three words and the n-th word of a section
is ``(3 * startPrbu + n) mod 1024``. Partial words are never written.

Window ``j = 16 * lane + 2 * antenna + numerology`` (numerology 0 is 30 kHz) has 64 slots. Part
word ``w`` of window ``j`` lies in slot ``w mod 64``, which is bank ``(w + j) mod 16`` at address
``4j + (w div 16) mod 4``. Every bank thus takes writes from all four lanes, and consecutive words
of a section go to different banks.

Read-out
--------

Release
~~~~~~~

A strobe with ``sym_index`` 0 to 27 while ``CONTROL.readout_enable`` is 1 releases a period. It
releases 30 kHz symbol ``sym_index``. At an odd ``sym_index`` it also releases 15 kHz symbol
``((sym_index + 1) / 2) mod 14``, whose first half is read in this period. At an even
``sym_index`` the period reads the second half of 15 kHz symbol ``sym_index / 2``, but only if
the previous strobe released its first half. Otherwise the period reads no 15 kHz symbol.

A strobe with ``sym_index`` above 27 is ignored. A strobe while the read-out is disabled releases
nothing, lets an open period run to its end and cancels a pending 15 kHz second half.
``RELEASE_COUNT`` counts the releasing strobes. Every strobe with ``sym_index`` 14 stages the eAxC
map in every lane and every strobe with ``sym_index`` 0 activates it, whether the read-out is
enabled or not (see `eAxC map changes`_).

A release takes six cycles from the strobe at the pin (cycle 0) to the first word on the
``ifft_`` ports, one stage each for the following steps.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 1
     - the strobe is captured next to its pins
   * - 2
     - the symbol timer issues slot 0 of round 0
   * - 3
     - the bank's address and select reach the macro pins
   * - 4
     - the macro's read register
   * - 5
     - the gather register at the centre of the bank row
   * - 6
     - the ``ifft_`` output flops next to their pins

Part settings
~~~~~~~~~~~~~

For each numerology the read-out uses the part settings of the symbol it reads, the first bin
``b0`` and the number of PRBs ``num_prb``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Name
     - Value
   * - P
     - ``3 * num_prb``, the number of part words
   * - q
     - ``b0 div 4``
   * - m
     - ``b0 mod 4``
   * - e
     - 1 when m is not 0, else 0
   * - P64
     - P rounded up to a multiple of 64
   * - N
     - the FFT size, so a symbol has N / 4 grid words

Grid words and zero fill
~~~~~~~~~~~~~~~~~~~~~~~~

Grid word ``g`` holds bins ``4g`` to ``4g + 3``. It is built from at most two part words. The
upper word ``u = g - q`` gives grid REs m to 3 from its REs 0 to 3 - m, and when m is not 0, the
lower word ``u - 1`` gives grid REs 0 to m - 1 from its REs 4 - m to 3. The two words lie in
different banks and are read in the same cycle. Only part words from 0 to P - 1 are read. A grid
RE that no read part word supplies is zero (guard band), and so is every RE of a part word whose
slot is empty at the read. Each part word that a grid word uses and finds empty counts one
``UNDERRUN``, so a grid word can count two.

The 30 kHz grid words 0 and 1 (bins 0 to 7) are always zero and read nothing, because the first
slots of a period start in the cycle of the release. The 30 kHz part must therefore start at
bin 8 or above. If it starts lower, the part words that grid words 0 and 1 would read first,
words 0 to 1 - q, are discarded at the release and refused after it. They hold bins b0 to
7 + m, so when m is not 0 the REs of bins 8 to 7 + m are lost as well. Those bins are sent as
zeros, and the lower word of grid word 2, which finds an empty entry of the carried words,
counts one ``UNDERRUN`` for each antenna.

Part word ``w`` is used for the first time by grid word ``w + q`` and for the last time by grid
word ``w + q + e``. After grid words 0 to G - 1 have been read, the part words read at least once
are ``F(G) = min(P, max(0, G - q))``, and the part words used up are
``C(G) = min(P, max(0, G - q - e))``.

A 30 kHz part word is read from its bank in one block only (see `Carried words`_). A word first
used by an even grid word is read again, as the lower word of the odd grid word in the next slot,
and a word first used by an odd grid word is read once and carried. After any whole block the
30 kHz words whose last bank read has been issued are therefore F, and at 30 kHz the bounds below
use F wherever they name C. A 15 kHz part word
whose grid words are w + q and w + q + 1 is read from its bank by both.

Rounds and schedule
~~~~~~~~~~~~~~~~~~~

A period has N / 8 rounds. Each round reads every antenna once, in 32 blocks of three slots
in 96 consecutive cycles. A block reads the 30 kHz grid words ``2r`` and ``2r + 1`` of its
antenna and then its 15 kHz grid word ``h * N / 8 + r``, where h is the 15 kHz half (0 in the
releasing period, 1 in the next). The blocks go antenna-major: block ``k = 4a + L`` reads lane L
antenna a (antenna ``8L + a`` on ``ifft_antenna``). Lane L antenna a is read in slots
``12a + 3L`` to ``12a + 3L + 2`` of the round, so the eight antennas of one lane are read 12
cycles apart, in the order in which their sections come over the link (see `Sender order`_).

.. list-table:: Slots of one round
   :header-rows: 1
   :widths: 20 20 20 40

   * - Slot
     - Block
     - Antenna
     - Grid words
   * - 0, 1, 2
     - 0
     - 0 (lane 0, antenna 0)
     - 30 kHz 2r, 2r + 1, 15 kHz
   * - 3, 4, 5
     - 1
     - 8 (lane 1, antenna 0)
     - 30 kHz 2r, 2r + 1, 15 kHz
   * - 9, 10, 11
     - 3
     - 24 (lane 3, antenna 0)
     - 30 kHz 2r, 2r + 1, 15 kHz
   * - 12, 13, 14
     - 4
     - 1 (lane 0, antenna 1)
     - 30 kHz 2r, 2r + 1, 15 kHz
   * - 93, 94, 95
     - 31
     - 31 (lane 3, antenna 7)
     - 30 kHz 2r, 2r + 1, 15 kHz

Round 0 starts with the release, and its block 0 is lane 0 antenna 0, whose 15 kHz word is the
release's own read (see `Release`_). A larger stagger than 12 cycles is not possible,
because eight blocks of one lane 12 cycles apart already take the 96 slots of a round. A pitch of
about D / 8 would need antennas that read different grid words in one round.

Round r + 1 starts ``D_r`` cycles after round r, with ``D_r = max(96, floor((f_r + R) / 16))``,
``f_0 = 0`` and ``f_(r+1) = (f_r + R) mod 16``, where R is ``ROUND_PERIOD`` in sixteenths of a
cycle. The fraction starts at 0 in every period. At the product's pace (N = 4,096, R = 1,644) a
round is 102.75 cycles, and a period of 512 rounds is 52,608 cycles, one normal 30 kHz symbol.

The idle slots are spread evenly over the period, because the time depth of a window is set by
the read pace. A slot whose numerology has no released symbol is idle (no ``ifft_valid``).
``ifft_first`` marks grid word 0 of each antenna and numerology symbol.

The four lanes of one antenna number read the same banks, because window ``j`` of lane L lies
16L banks on, which is the same bank. In the 12 cycles of one antenna number the read-out
repeats one block's three slots four times. Each slot reads the bank of its upper word and, when
m is not 0, the bank below it, except the slot of grid word 2r, which takes its lower word from
the carried words. A bank that all three slots read is therefore read in 12
consecutive cycles. This happens when the 30 kHz part is realigned, because its two slots share
the bank of the word that grid word 2r reads as its upper word and grid word 2r + 1 as its lower
word, and the 15 kHz slot reads that bank too. For example, with the 30 kHz part at bin 9 and
the 15 kHz part at bin 64, round 35 reads bank 4 + 2a in every cycle of antenna number a. The
next antenna number reads banks two higher, and no bank is read by all three slots of two
neighbouring antenna numbers, so a bank is never read for more than 12 cycles in a row. Any
other bank is read at most two cycles in three while one antenna number is read. A write for such a bank waits while its
landing FIFO holds the lane's later writes, and this wait is part of the lane transit allowance
(see `Arrival envelope`_).

Carried words
~~~~~~~~~~~~~

When m is not 0, the upper word of 30 kHz grid word 2r + 1 is the lower word of grid word
2r + 2, which the antenna's block reads a round later. The read-out keeps REs 1 to 3 of every
odd grid word's upper word, with a flag that the slot held a word, in a line of 32 entries next
to the gather registers. Each block shifts one entry in when its odd grid word reaches the
gather, whether the slot held a word or not. The 31 other blocks shift in before the block's
next even grid word reaches the gather, with or without idle cycles between the rounds, so its
entry is then at the end of the line. That grid word takes its lower REs from the end of the
line and reads no lower bank. When its lower word is a part word (0 to P - 1), an entry without
the flag gives zeros and counts one ``UNDERRUN``, as a second read of the empty slot would.
Otherwise the entry is not used.

The carried REs are the ones that a second read of the slot would find, because a word is
refused after its first read, and the word 64 places later is offered the slot only after that
read. The odd grid word's upper read is therefore the word's last read, and it clears the slot.

A release empties the line three cycles after the read-out takes it (cycle 6 in the table of
`Timing of the window`_). The cut period's last gathers, of the slots issued up to cycle 1, still
use the line. The reads issued in cycles 2 and 3 send nothing and keep nothing, and the first
odd grid word of the new period reaches the gather in cycle 9. Round 0 reads no 30 kHz word,
so the even grid words of round 1 find empty entries, which is what the discards of part words
below F(2) leave in their slots. The line costs 32 x 97 flops, which shift on a gated clock once
per block.

Window bounds
~~~~~~~~~~~~~

For each numerology the read-out keeps the current symbol ``c`` (30 kHz 0 to 27, 15 kHz 0 to
13), the next symbol ``n``, which is ``(c + 1) mod 28`` or ``(c + 1) mod 14``, and for every
block k two bounds:

* ``H_k``, the part words of c that block k has used up in completed blocks, and
* ``L_k``, the part words of c that block k reads at least once by the end of its block in
  progress.

``done_k`` means ``H_k = P``. Let block k of a round issue its first slot in cycle X, so its last
slot is issued in cycle X + 2. L_k becomes F of the grid words read by the end of the block, and
every write checked in cycle X - 2 or later is checked against the new L_k. H_k becomes C of the
same grid words, and every write checked in cycle X + 4 or later is checked against the new H_k
(see `Timing of the window`_ for the cycles of a check). All blocks read the same grid words in a
round, so the bounds of the blocks differ only by the blocks that the round in progress has
passed. A numerology's bounds move only in rounds that read a symbol of that numerology. A part
word therefore leaves an antenna's window just before that antenna's block that first reads it
starts, and its slot is offered to the word 64 places later just after that antenna's block
that reads it for the last time has been issued.

The round's bounds ``H``, ``L`` and ``done`` are those of block 31, the lowest. The window of the
next symbol uses them (see `Write legality`_).

A release sets the bounds of every block to their values before round 0 (see `Releases and
discards`_), and round 0 then moves each block's bounds like any other round. Blocks 0 and 1
would move L in cycles before the release reaches the window, so they take their round-0 L at
the release itself, which the write freeze after a release makes equivalent (see `Timing of
the window`_).

Write legality
~~~~~~~~~~~~~~

A write carries its window j, symbol s and part word w. It is checked in this order, the first
two at the head of its landing FIFO and the third at its bank (see `Timing of the window`_), and
the first failing check drops it and counts it once:

1. Out of part (``DROP_OUT_OF_PART``) when ``w >= P'``. P' is ``3 * num_prb`` of the part
   register as written when ``s = n`` and ``n = 0``, because the part settings load with symbol 0.
   Otherwise P' is the P of the symbol being read.
2. Outside the window (``DROP_OUTSIDE_WINDOW``) unless one of these holds:

   * ``s = c``, done_k is 0 and ``L_k <= w < H_k + 64``, or
   * ``s = n``, done is 1 and ``w < 64``, or
   * ``s = n``, done is 0 and ``w < H + 64 - P64``.

   k is the block of the write's lane and antenna, and H and done are the round's. Any other
   symbol is outside the window.
3. Slot full (``DROP_SLOT_FULL``) when the slot's valid bit is set.

A write that passes all three is stored and sets the slot's valid bit. No check ever stalls a
lane. With these bounds a write never lands in a slot before its previous word's last bank read,
and never after the first read of its own word.

The next symbol's words are held to the round's H, which is block 31's. The window of the next
symbol therefore opens for every antenna when block 31 moves its H, up to 93 cycles after the
antenna's own block has used the slot. While the part settings stay the same the next symbol's
windows are far longer than the envelope needs, so this costs nothing there, and after a part
change at symbol 0 it shortens the first words' windows (see `Budget at 30 kHz`_). With the
discards of each block starting at its own H_k, the block's own bound would be safe here too.
The round's bound is kept because it is one bound for every antenna.

After reset, and until the first release, both numerologies are done, with c = 27 at 30 kHz and
c = 13 at 15 kHz, so the first 64 part words of symbol 0 of either numerology can be written
ahead.

A read clears the slot's valid bit when it is the word's last read from its bank. That is the
lower word always, the upper word when m is 0, and at 30 kHz the upper word of an odd grid word.
A read of an empty slot clears nothing else.

Releases and discards
~~~~~~~~~~~~~~~~~~~~~

A release changes the windows as follows. A word is discarded by clearing its slot's valid bit
without reading it. Each block discards from its own H_k. A block whose last read of the cut
round was issued in cycle 2 at the latest (see `Timing of the window`_) has moved H_k, and every
other block has the round's H. A block whose last read is issued in cycle 3 clears the same
slots either way, because that read clears its word before the discards. The words from H_k to the end of a discard lie in slots
``H_k mod 64`` onwards, and a discard of 64 words or more takes every slot of the window.

Only the discards of a second half need H_k. In every other case a discard runs to P - 1 or
takes the whole window, and a passed block's slots of the words from H to H_k - 1 hold nothing
or a word of c 64 places later, which that discard clears as well. Starting at the round's H
therefore clears exactly the same slots, and the read-out keeps a second set of discards, with
a flag per block, for the 15 kHz windows only.

At 30 kHz, with symbol s released:

* If s = n, every block discards the part words of c from H_k to P - 1. They were not read
  because the strobe came early, or because the part reaches beyond the grid. A slot that a
  passed block freed in the cut round holds nothing or a word of c that is 64 places later,
  which is among these words or beyond the part.
* Otherwise every slot of every 30 kHz window is discarded.
* Then c = s, the part settings of s apply, and every block's bounds become ``H = F(2)`` and
  ``L = F(2)``, which round 0 does not move because it reads no 30 kHz word. The part words
  below F(2) are discarded (see `Grid words and zero fill`_).

At 15 kHz, at the same release, one of three cases applies:

* Symbol s released (half 0). As at 30 kHz with the 15 kHz part, except that every block's
  bounds become ``H = 0`` and ``L = 0``, and round 0 moves them to C(1) and F(1) block by block
  as it reads grid word 0. Nothing is discarded below.
* Second half of c (half 1). Every block discards the part words from H_k to C(N / 8) - 1,
  which the first half left unread and the second half does not read. A passed block keeps the
  words of c from C(N / 8) up to H_k + 63 that it took in the cut round, because the second
  half reads them. Every block's bounds become ``H = C(N / 8)`` and ``L = F(N / 8)``, and round 0
  moves them to C(N / 8 + 1) and F(N / 8 + 1) block by block.
* No 15 kHz symbol. Every block discards the part words of c from H_k to P - 1, and H = P
  (done). c is kept, so the next 15 kHz release is expected to be n.

Discarding never touches a word that a later read uses. The words of the next symbol lie in
slots that the words of c from H to P - 1 do not use, because the next symbol is held to the
round's H, and a block's own words of c from C(N / 8) on lie beyond its discard.

Every discard of a release clears its slots in one cycle, cycle 6 when the strobe is at the pins
in cycle 0, whether or not a 15 kHz symbol is read. It is the cycle in which the release's own
read (slot 2 of round 0, issued in cycle 4) looks up its slot, and that lookup treats a slot
discarded in the same cycle as empty.

An early strobe, one that comes while the period still has slots to issue, cuts the period,
counts ``EARLY_STROBE`` and starts the new period as usual. The discards above clear the unread
words of the cut symbol before any word of the new symbol can be accepted into their slots, so
the next symbol is unaffected. Words beyond the end of the part are dropped by
the out-of-part check and never occupy a slot.

Bank access
~~~~~~~~~~~

Each bank has a round-robin arbiter over the four landing FIFO heads that target it. The arbiters
sit at the centre, next to the landing FIFOs. The read-out tells them one cycle ahead which banks
it reads, so a bank gets at most one write per cycle and never a write in a cycle with a read. A
read is never delayed.

Timing of the window
~~~~~~~~~~~~~~~~~~~~

A write reaches its bank six core cycles after the cycle in which ``wr_valid`` is 1 at the
lane's port (three crossbar stages, the landing FIFO, the check of its head and the grant), or
later when the landing FIFO holds earlier writes or lanes meet on a bank. The credit loop is 11
cycles, within the landing FIFO's 16 entries. The head of a landing FIFO is checked in every
cycle against the window registers of that cycle, and a head that waits is checked again.

.. list-table:: Cycles of a write and a read
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Write checked in t
     - Read issued in X
   * - check against the window registers
     - t
     -
   * - grant, or the read's bank claimed
     - t + 1
     - X - 2
   * - slot valid bit looked up, then set or cleared
     - t + 3
     - X + 2
   * - macro pins
     - t + 4
     - X + 1

A write checked in cycle X - 2 for a slot that is first read in cycle X would set the valid bit
in X + 1 and reach the macro in X + 2, after the read in X + 1. The read's lookup in X + 2 would
then take the slot's earlier data for the word. The new L_k of a block that issues its first
slot in cycle X therefore applies to every write checked in cycle X - 2 or later. A write
checked in X - 3 is granted in X - 2 only for a bank that the read does not claim, so it never
reaches the word's bank in the read's cycle, and one checked in X - 4 or earlier is written
before the read. There is no tolerance on L: a write of the block's first word checked in X - 2
or later is dropped as ``DROP_OUTSIDE_WINDOW``, and one checked in X - 4 or earlier is stored
and read.

The block's last read of a slot looks it up in cycle X + 4 at the latest. The new H_k applies to
every write checked in cycle X + 4 or later, whose lookup is in X + 7 or later. A write checked
in X + 2 or X + 3 is looked up after the clear as well, so it may be checked against either H_k.
For every such write the outcome is one of the two. Block 0 of round 0 takes its new H at the
release, for writes checked from cycle 5 on, which is X + 3 for that block.

Each block's bounds are picked in the write crossbar from two registered sets per numerology,
the bounds before the blocks of the round in progress moved them and after, by a registered
flag for each block. The L set is re-based, and its flags cleared, when block 31 moves its L,
and the H set when block 31 moves its H. The two sets therefore change in different cycles, and
when rounds follow each other 96 cycles apart, block 0's new L of the next round (from cycle
T + 94, with the round starting in T) comes after the L set was re-based (T + 91), and block 31's
new H (from T + 97) before block 0 of the next round moves its H (T + 100). Rounds are never
closer than 96 cycles, so two sets of each cover every block at every ``ROUND_PERIOD``.

A release goes through the window as follows, with the strobe at the pins in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Window and writes
   * - 0
     - last check against the old window whose write can be granted (in cycle 1)
   * - 1 to 4
     - no grant follows these checks, and no head is dropped after them
   * - 2
     - slot 0 of round 0 issued. The cut period's last slot on the stream was issued in
       cycle 1. The reads of its next two slots (cycles 2 and 3), already on their way, still
       look up and clear their slots in cycles 4 and 5 but send nothing and count no
       ``UNDERRUN``
   * - 3
     - the read-out takes the release: every block's bounds and the discards are set, from
       H_k as it stands
   * - 4
     - the release's own read issued; the L of blocks 0 and 1 apply
   * - 5
     - first check against the new window whose write is granted (in cycle 6)
   * - 6
     - the discards clear their slots, and the line of carried words is emptied
   * - 8
     - first lookup of a write checked against the new window

No write is looked up in cycles 4 to 7, so none meets the discards, and every write checked
against the new window is looked up after them. No slot is ever left holding a used-up word.

Arrival envelope
----------------

A 30 kHz window is read at two words per round, so its 64 slots span 32 rounds, 3,288 cycles
(2.23 us) at the product's pace, and a 15 kHz window spans 6,576 cycles (4.46 us). Two
microseconds of lane skew are 2,949 cycles. The windows cannot hold whole frames of every lane
at any time, so the specification states when each section may arrive, as a rule that the
sender must keep. Senders pace in core time, so a lane's ppm offset only moves its idle blocks.

Rule
~~~~

Every word of a section must be checked while the window rule above accepts it, that is after
its antenna's block that reads its slot's previous word from the bank for the last time has been
issued, and
before its antenna's block that reads the word for the first time starts. At the lane's port
this means that the block carrying the last byte of each word enters ``rx_dataL`` no earlier
than the first cycle in which the window accepts the word, and at least 100 core cycles before
the last. The 100 cycles cover the lane's longest transit from a block to the check of its
landing FIFO head while the lane keeps up with its link. A section that breaks the rule loses
the words outside the window, which are counted as drops, and the read-out sends zeros for them.

The transit allowance is made up as follows. The stage counts give the fixed part as an
estimate, and the longest transit of the acceptance run is to be measured against it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the transit
     - Cycles
   * - fixed latency: block decode, the elastic buffer's crossing, parser, decompressor,
       rotator, the lane's port registers, the crossbar and the landing FIFO
     - about 40
   * - wait of a landing FIFO head: a bank read in 12 consecutive cycles (see `Rounds and
       schedule`_), then three other lanes' heads for the same bank
     - 15
   * - wait behind earlier entries: at most 9 words (15 cycles at 0.57 words per cycle, 6-bit
       mantissas) that target the next banks, each read at most two cycles in three
     - 18
   * - sum, within the allowance
     - about 73 of 100

The landing FIFO holds the words of the 11-cycle credit loop at the link's rate (7) and the
9 words of such a wait, 16 in all, so credits do not hold the lane back at the link's rate.

The carried words take the even grid word's lower read off the banks, so the bank reads are a
subset of those counted above, and the allowance stands. The acceptance run measures the transit
of every word of both its phases, from the block that carries its last byte to the check of its
landing FIFO head (``FIGURE transit_laneL_cycles``). Its longest transit is 36 or 37 cycles on
every lane, at least 63 cycles inside the allowance, and the bench fails a transit above 100 cycles.

Sender order
~~~~~~~~~~~~

Each lane sends its sections in groups. A group holds one section for each of the lane's
antennas, all of one numerology, symbol and set of PRBs, sent back to back in antenna order 0
to 7. This is the order in which the read-out reads one lane's antennas, so every antenna's
deadline follows its frame by about the same time. A group is never split by another. Each lane
times its groups to its own blocks, which come 3L cycles after lane 0's.

The groups of each numerology are sent in the order of the first read of their first word, earliest
first.
A 15 kHz group is sent only where it delays no 30 kHz group past that group's latest start, the
latest at which its last frame still meets its deadline. It goes ahead of the next 30 kHz group
when its window is open and it ends before that group's latest start, or into a gap between 30 kHz
groups at least as long as itself. The 15 kHz window is 64 rounds long, so a 15 kHz group can
usually go well ahead of its deadline. A group of eight 1-PRB 6-bit 30 kHz sections takes 142 of
the 154 cycles between two groups of one part (92% of the link), so while such a part is being
sent no 15 kHz group fits between its groups. The envelope below holds for part placements in
which every 15 kHz group finds such link time within its window.

Budget at 30 kHz
~~~~~~~~~~~~~~~~

A 30 kHz word is accepted by the checks from cycle X' + 4 to cycle X - 3, where X' is the first
slot of its antenna's block that last reads its slot's previous word from the bank and X the
first slot of its
antenna's block that first reads it. At the product's pace the first and last accepting checks
are 32 rounds less 7 cycles apart, 3,281 cycles, for every b0. A 30 kHz word's last read from
its bank is in the block of its first read (see `Carried words`_), so a realigned part keeps the
whole window. Without the carried words, the second read of the previous word could fall in
the next round, and a realigned part would lose one round (3,178 cycles at least).

A lane's group of n sections is on the link for about n x F cycles, while the antennas' windows
move 12 cycles apart. For antenna a the frame ends about a x (F - 12) cycles later, relative to
its deadline, than antenna 0's, and starts a x (F - 12) cycles later relative to its opening. The
late lane's last antenna and the early lane's first antenna bound the skew. A section's words are
read in floor(3k / 2) + 1 rounds at most, so its last word's window closes up to floor(3k / 2)
rounds after its first word's.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Cycles
   * - time between the first and last accepting check
     - 3,281
   * - span of a section of k PRBs
     - floor(3k / 2) rounds, 103 for one PRB and 309 for two
   * - lane transit allowance
     - 100
   * - serialization of a group of n sections
     - (n - 1) x \|F - 12\| + F, with 12 cycles between a lane's antennas' blocks
   * - frame time F of a k-PRB section of b-bit mantissas
     - (56 + k (1 + 3b)) / 8 link blocks of 1.887 core cycles (the frame, its start and the
       idles), 17.7 for one PRB at 6 bits
   * - lane-to-lane skew
     - the rest

At 2 us of skew (2,949 cycles) 332 cycles are left for the section span, the transit allowance
and the serialization. A group of eight 1-PRB sections at 6 bits
needs 103 + 100 + 58 = 261 cycles, so 1-PRB 30 kHz sections of all eight antennas of every lane
fit, with 71 cycles to spare for the group's start. A sender that times every lane to lane 0's
blocks spends 9 of them. Sections of 2 PRBs need 309 + 100 + 94 = 503 cycles and do not fit.
Eight antennas of 1-PRB sections fit under up to 3,020 cycles (2.05 us) of skew, whatever the
part's first bin.

The window of the next symbol's words opens when the round's H (block 31's) has used the slot,
up to 93 - 12a - 3L cycles after lane L antenna a's own block. While the part settings stay the
same, the next symbol's word w becomes legal once the round's H has passed w + P64 - 64, at least
N / 8 - (P64 - 65) / 2 rounds before its first read, 128 rounds at N = 4,096, so this window is
far longer than the current symbol's. After a part change at symbol 0, from first grid word q_c
and P64_c to q_n, the first words of the new part are accepted for about
N / 8 - (q_c + P64_c - 65 - q_n) / 2 rounds, less 7 cycles and less 93 - 12a - 3L. This keeps the
envelope above when ``q_n >= q_c + P64_c + 3 - N / 4`` (``q_c + P64_c - 1021`` at N = 4,096),
and the same bound keeps the 15 kHz envelope. Otherwise the sender must send those words within
the shorter window. For example, a move from b0 = 820 with 273 PRBs (P64 = 832) to b0 = 8 leaves
27 rounds less 100 cycles, about 2,674 cycles for lane 0 antenna 0, and a 1-PRB group of eight
antennas then fits under about 2,410 cycles (1.63 us) of skew.

Budget at 15 kHz
~~~~~~~~~~~~~~~~

A 15 kHz word is accepted for 64 rounds less 7 cycles, 6,569 cycles between the first and last
accepting check, or 63 rounds less 7 cycles, 6,466, with b0 not a multiple of four. Round 0 of
either half moves each block's bounds on its own, so it shortens no window. A 15 kHz group can
wait for a 30 kHz group on the link, 142 cycles, which the budget adds. The span of a k-PRB
section is 3k - 1 rounds, and the frame time F is the one given for 30 kHz, 13.2 + 4.5k cycles
at 6 bits and 13.2 + 8.7k at 12 bits.

.. list-table:: Largest 15 kHz section of eight antennas under 2 us of skew
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mantissa
     - b0
     - PRBs
     - Cycles used of 3,620 or 3,517
   * - 6 bits
     - multiple of 4
     - 10
     - 2,980 + 100 + 381 + 142 = 3,603
   * - 12 bits
     - multiple of 4
     - 9
     - 2,672 + 100 + 651 + 142 = 3,565
   * - 6 bits
     - not a multiple of 4
     - 9
     - 2,672 + 100 + 345 + 142 = 3,259
   * - 12 bits
     - not a multiple of 4
     - 8
     - 2,364 + 100 + 581 + 142 = 3,187

Best envelope
~~~~~~~~~~~~~

At 2 us of lane-to-lane skew the windows take 1-PRB 30 kHz sections of all eight antennas of
every lane, wherever the 30 kHz part starts, and 15 kHz sections of up to 10 PRBs at 6 bits or
9 PRBs at 12 bits (9 and 8 when the 15 kHz part does not start at a multiple of four bins), in
the sender order above. A part of 1-PRB 30 kHz sections of eight antennas takes 92% of the link while
it is being sent, so 15 kHz groups go into the time in which it is not sent. That is a limit of
the link and not of the windows.

The acceptance run sends, on every lane under 2 us of skew, 1-PRB 30 kHz sections of all eight
antennas of a 30-PRB part at bin 264 and 8-PRB 15 kHz sections of 12 bits of a part at bin 104,
in the sender order above, at an FFT size of 1,024. A round then takes about 411 cycles, so the
link is far from full. The 15 kHz part is read in rounds 26 to 49 of the first half and the
30 kHz part in rounds 33 to 77, and the 15 kHz group's first read comes first, so it is sent
first. The 30 kHz part has 90 words, so words 64 and up take the slots of words 0 to 25 of the
same symbol, and their windows open and close at the antennas' blocks as the budget assumes. The
late lane's least margin, from a word's last block on the link to the start of its antenna's
block, is 156 cycles, 56 above the transit allowance. A second phase sends the same 1-PRB 30 kHz
traffic at 2 us of skew and the same ppm offsets with the part at bin 11 (m = 3, so every even
grid word takes all three carried REs) and rounds of 3,200 cycles, longer than the skew and a
group. The last word of each odd PRB from 21 on then reaches its check after the odd grid word's
read and before the next round's even read, where only the carried words open the slot: 40
words on every lane, bit-exact with no drop. The envelope-break run then sends the same
traffic from a fresh reset with lane 3 400 cycles later, which leaves that lane's least margin at
-244 cycles. A word is lost when its margin is below about 34 cycles, the lane's transit to the
window check, and the model predicts which. The workload, with aligned lanes, sends line-rate
bursts of 16-PRB sections, lane 0's 15 kHz sections with 4-bit mantissas and all others with 6-bit.

Line-rate bursts
~~~~~~~~~~~~~~~~

A link at the line rate brings about 2.26 REs per core cycle of 6-bit mantissas, more than a lane
decompresses at W = 1 and 2, so the sender also keeps to a rule on its bursts. A burst is a run of
a lane's frames and holds at most 1,536 REs, for example one 16-PRB section for each of the lane's
eight antennas. The next burst starts no earlier than R / W core cycles after the start of the
previous one, where R is the number of REs that the previous burst held, so the lane has taken one
burst before the next begins. At W = 3 and 4 a burst of 6-bit mantissas lasts longer than R / W,
and bursts may follow each other without a gap.

The rule holds for mantissas of 6 bits or more, the widths for which the throughput is given.
Narrower mantissas bring more REs per block, and a long run of them at the line rate can
overflow the elastic buffer at every W.

At W = 1 and 2 a word also waits in the elastic buffer behind the rest of its burst, so the lane
transit allowance (see `Rule`_) counts from the cycle in which the lane reaches the word at W REs
per cycle. For the last word of the densest burst this is 951 cycles later than its block at W = 1
and 183 at W = 2. At W = 1 the window opens on a 16-PRB section beyond the part's first 64 words
only 17 words (874 cycles at 30 kHz) before the section's first read, less than the 1,344 cycles
that the lane needs for seven other antennas' sections, so 30 kHz sections of such a part must be
shorter. The workload run at W = 1 sends 8-PRB sections.

Cut-through errors
------------------

A lane is cut-through, because neither the elastic buffer nor the window can hold a frame. REs
are written as they arrive, before the frame's FCS is known. A block error, an abort word, a
payload that ends inside a section, or a format error ends the frame at that point. REs already
written stand, and a partial bank word (fewer than 4 REs) is dropped. Its whole REs still pass the
rotator, where the first of a new subframe takes a pending phasor table (see `Phasor table switch`_).
A frame that ends inside a
section or before its FCS, other than in an abort word, counts one format error, and its FCS is not
checked. A frame that an abort word ends counts only in ``ABORTED_FRAMES``. An FCS mismatch
is only counted (``FCS_ERRORS``). Bytes between the end of the FCS and the terminate are counted
as a format error and otherwise ignored. The reference model applies the same rules, so a run with
injected errors stays bit-exact.

Programming during traffic
--------------------------

Settings that shape a symbol take effect for whole symbols of their own numerology.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Setting
     - Takes effect
   * - part settings (first bin, PRBs)
     - for each numerology at the release of its own symbol 0, at 30 kHz at the strobe with
       sym_index 0 and at 15 kHz at the strobe with sym_index 27, which releases 15 kHz
       symbol 0. While the read-out is disabled and no period is open, at once. Disabled here
       and below means that ``CONTROL.readout_enable`` is 0 as written, so a setting written
       after the bit is set and before the strobe that takes it waits as well
   * - FFT size, round period
     - only while the read-out is disabled and no period is open, and then at once. The
       registers take a write at any time, but the read-out keeps its working values while it
       is enabled or a period is open, so no period changes its pace
   * - phasor table
     - for each numerology at its first RE of a new subframe (see `Phasor table switch`_)
   * - eAxC map
     - for the frames of each subframe from its symbol 0 on, staged at the strobe with
       sym_index 14 and active from the strobe with sym_index 0 (see `eAxC map changes`_).
       While the read-out is disabled and no period is open, at the next strobe
   * - CONTROL.readout_enable
     - at the next strobe (see `Release`_)

A symbol is thus always read with one part setting, so the read position never jumps back
within a symbol, and every symbol of a subframe is written with one eAxC map.

eAxC map changes
~~~~~~~~~~~~~~~~

Each lane keeps three copies of its map. You write the shadow copy, and a read returns it. A
strobe with sym_index 14 copies the shadow into the staged copy, and a strobe with sym_index 0
copies the staged copy into the active one. A map that you write after a strobe with sym_index 14
waits for the next one. While the read-out is disabled and no period is open, every strobe with
sym_index 0 to 27 copies the shadow into both at once. The copies change in every lane 6 cycles
after the strobe at the pins.

From the strobe with sym_index 14 to the next with sym_index 0, the second half of the subframe,
the lane looks each frame's eAxC up in both copies. Under an entry, a frame is for the first half
of a subframe when the entry is 30 kHz and the slotId is even, or when it is 15 kHz and the
symbolId is below 7. The lane takes, for each frame:

1. the active entry, if the active copy matches and the frame is for the second half under it,
2. otherwise the staged entry, if the staged copy matches and the frame is for the first half
   under it,
3. otherwise no entry, and the frame counts as an unknown eAxC.

A frame that neither copy matches counts as an unknown eAxC at once. A frame that one of them
matches and that ends before its O-RAN header counts as a format error, as a frame with a match
does outside the second half. Outside the second half the active copy alone is used. The choice
of entry is made for each frame with the copies as they are in the cycle in which its eAxC is looked
up. The frame takes the antenna and numerology of the chosen entry's index from its copy as that
copy is when the frame's O-RAN header is parsed, a few cycles later. The sender must give every
frame of a subframe the eAxC that the map of that subframe gives its antenna and numerology, so
you can swap the eAxCs of two antennas, or move an eAxC to the other numerology, between two
subframes while the eAxCs are in use.

The rule follows from the read order. By the strobe with sym_index 14 every symbol of the first
half of the subframe has been read: 30 kHz symbols 0 to 13 are read in periods 0 to 13, and
15 kHz symbols 0 to 6 are released at strobes 27, 1, ..., 11 and read by strobe 13. A window is
shorter than a symbol, so a frame is only ever for the current or the next symbol. In the second
half a frame for the first half is therefore for symbol 0 of the next subframe and takes the new
map, and a frame for the second half is of the current subframe and keeps the old one. The active
copy is asked first, because a frame for symbol 0 (slotId and symbolId 0) is for the first half
under an entry of either numerology, while a frame of the current subframe whose eAxC moves to the
other numerology can be for the first half under its staged entry.

Model-checked protocols
-----------------------

The window slot protocol and the bank pipeline are model-checked in Murphi. The models are in
``model/murphi``, and ``make model`` runs both. ``make model-plants`` applies each planted fault
in ``model/murphi/plants`` to a copy of its model and requires the model to find it. The verifiers
run on four threads, and you can set another count with ``MODEL_THREADS``.

Window slot protocol
~~~~~~~~~~~~~~~~~~~~

``window_slot.m`` has two lanes, each with one window of two slots in one shared bank, a landing
FIFO of one entry per lane with credits returned through a pipeline, and a read-out that reads
each window in a block for each lane. It starts from three configurations: an aligned part, a
realigned part whose words are read twice (as at 15 kHz), and a realigned part with the carry
line (as at 30 kHz). The first two read one grid word of each window per round. The write
check uses the block bounds above: each lane's low bound moves when its block starts and its
high bound when its block ends, in the first round after a release too, and the next
symbol's words use the round's high bound, which moves after the last block. A release's
discards start at each lane's own high bound. A part of three words, which is not a multiple of
the window, moves a slot's owner across the symbol boundary as in the full design. Each symbol
has two halves as at 15 kHz: the first reads grid word 0, and the second, from grid word 1 on,
starts only with a half strobe, which discards the first half's unread words and moves the
bounds to the second half. Symbols are numbered modulo three. Each lane's sender may send its
next word, skip it (a lost section), send a word beyond the part, give up a symbol the read-out
has passed, and send whenever it holds a credit, so every early and late case arises. The strobe
and the half strobe may come at any time, early or not, and a strobe may also follow a first
half without its second, as it does at 15 kHz.

With the carry line a round reads two grid words in each block, as at 30 kHz. The even grid word
reads its upper word, which the odd grid word reads again as its lower word. The odd grid word's
upper read is the last read of that word, frees its slot and puts the word into the line, and the
next round's even grid word takes its lower word from the line. The line has one entry per block
and shifts at every odd grid word, whether its read found a word or not. Both bounds of a block
then move to the words read at least once (F). The part has four words, so word 3 can be written
into word 1's slot while word 1 waits in the line. A read may gather after a release that comes
after its issue, and the line is emptied after that gather and before the new period keeps a word,
which is the order that the read-out gets by emptying it three cycles after it takes the
release. Only lane 0 sends in this configuration. Lane 1's block reads empty slots and keeps
empty entries, which still moves the line between two uses of lane 0. A realigned part with the
line has no halves, since the line is used at 30 kHz only.

The model checks that every valid slot holds the word that owns it by the exact reads (data and
ownership), that the read-out never sends another word's data and never sends a word that
arrived between its two reads (order), that a FIFO never receives a word while full and no lane
receives a credit it did not spend, that credits are conserved, and that every lane can always
reach a state in which it can send (deadlock), and that no half strobe clears a word that the
second half reads or a word of the next symbol.

It also checks the write window against the exact reads. A word of the current symbol is inside
its window from the last read of its slot's previous word up to its own first read. No write is
accepted outside that window, and no write within the bounds finds its slot full. Because the
bounds move a block at a time, a refusal is checked only while the lane's block is closed, and a
next symbol's word only between rounds, when every lane has the round's high bound. With the
carry line, the even grid word must send as its lower word exactly the word that the odd grid
word's read found, of the symbol that it reads, and nothing (one ``UNDERRUN``) when that read
found the slot empty.

The model explores about 1.33 million states in about 16 seconds on four threads. About 0.32
million of them belong to the configuration with the carry line.

Bank pipeline
~~~~~~~~~~~~~

``bank_pipeline.m`` follows one window and its lane cycle by cycle through the pipeline as
built. With one window a round is one block, so the block bounds are the round bounds there. The crossbar checks the landing FIFO head against the window registers and grants it
unless the read-out takes its bank in the next cycle, a release came in this or the previous
cycle, or another lane wins. One cycle later the bank looks up the slot's valid bit and sets it
for an accepted write. A read is selected in one cycle and looks up and clears the valid bit in
the next. The window registers move as the read-out moves them: the low bound at a round's
start, the high bound two cycles after the round's last slot is selected, and a release's
discards two cycles after the release, with a clear winning over a set. Each round reads one
grid word, and a release reads grid word 0 at once, as a 15 kHz release does. The sender may
send, repeat its previous word, skip or idle in any cycle, rounds may follow each other
back to back, and a release may come in any cycle from the third after the previous one. The
model checks the data of every read,
the two reads of a realigned word, that no write is lost to a read or a discard in the cycle it
is taken or dropped as slot full while its slot is cleared, that no discard clears a word of
the new symbol, and that the FIFO head always drains. It explores about 4,700 states in under a
second.

What the models found
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - #
     - Counterexample
     - Decision
   * - M1
     - With the low bound at the words that a round reads for the last time (C instead of F), a
       realigned part word is read once as an upper word (its slot is empty, so zeros are sent),
       then arrives and is accepted, and the next round reads it as a lower word. The grid word
       and the next one disagree about that word. Both models find it, the bank pipeline model
       right after a release, whose low bound is C(1) = 0.
     - The low bound moves past every word that the round reads first (F), at a round's start
       and at a release. The high bound stays at the words used up (C).
   * - M2
     - A release discards the cut symbol's unread words two cycles after the release, but the
       release's own read looks up its slot in that same cycle, before the clear. When the cut
       symbol left a word unread in that slot, the read sends it as the new symbol's word. This
       is the 15 kHz grid word 0 of a part with b0 below 4, or the first grid word of a second
       half after an early strobe.
     - A read's lookup sees the discard of the same cycle, so the slot counts as empty.
   * - M3
     - Without the cycles after a release in which no write is granted, a legal write of the
       new symbol reaches its bank in the cycle of the discard and is cleared.
     - No write is granted in cycles 2 to 5 after the strobe at the pins (see `Timing of the
       window`_). The model needs two such cycles.
   * - M4
     - A lane skips words 0 and 1 of a symbol and sends word 2, whose slot is word 0's. With only
       the valid bit checked, word 2 lands in the empty slot and would be sent as word 0.
     - Both bounds of the window are checked as well as the valid bit.
   * - M5
     - A word written ahead of symbol 0 is still in its slot when a second, early strobe cuts
       symbol 0. Without a discard the word stays and blocks the slot in the next symbol.
     - A release discards the cut symbol's unread words.
   * - M6
     - A word beyond the part's end lands in a slot that the read-out never reads, and is sent
       in the next symbol.
     - The out-of-part check comes first.
   * - M7
     - A write outside the window, held at its FIFO head instead of being dropped, blocks the
       lane for good once the read-out has passed it.
     - No check stalls a lane.
   * - M8
     - In a pipeline that looks up a valid bit in one stage and updates it in a later one, a
       write and a read of one slot in neighbouring stages miss each other's update: the read
       finds the slot empty and the word lands after it, or the write is dropped as slot full
       while its slot is being cleared.
     - The bank looks up and updates a valid bit in the same cycle for each kind of access, and
       the window's registered bounds keep a write and a read of one slot at least two cycles
       apart.
   * - M9
     - With the next symbol's words held to the lane's own high bound, a lane whose block has
       passed takes a word of the next symbol into a slot that its block has just freed. An
       early strobe then discards the cut symbol's unread words from the round's high bound,
       which still covers that slot, and clears the new word.
     - The next symbol's words are held to the round's high bound. Only the current symbol's
       words use the block bounds. Since the discards start at each block's own high bound
       (M10), the model also passes with the next symbol held to the lane's own bound. The
       plant now pairs it with discards from the round's high bound, as first built.
   * - M10
     - A half strobe cuts the first half after lane 0's block has read grid word 0, so lane 0 has
       already taken word 2 of the same symbol into word 0's slot, legally, for the second half.
       Lane 1's block has not read word 0. Discards from the round's high bound clear slot 0 in
       both lanes, and lane 0's word 2 is lost.
     - Each block discards from its own high bound, so lane 0 discards nothing and lane 1 its
       unread word 0.
   * - M11
     - The read-out empties the carry line in the cycle in which it takes a release. Lane 0's
       word 1 was found by its odd grid word's read and kept. Grid word 2 of the cut period was
       issued before the release and gathers after it, finds the line empty and sends zeros for
       word 1.
     - The line is emptied three cycles after the read-out takes the release, after the cut
       period's last gather and before the new period's first keep.
   * - M12
     - The odd grid word's upper read frees the slot of word 1 but does not keep the word, so the
       next even grid word reads the bank again. The slot is empty by then, or holds word 3 (word
       w + 64 in the design), which the window accepts once the slot is free. The model reports
       the empty slot, which is the shorter case.
     - The word is kept in the line for one round, and the even grid word reads no lower bank.
   * - M13
     - With a carried block's high bound at the words that it reads for the last time as before
       the line (C), word 3 is refused after word 1's last read, although its slot is free.
     - At 30 kHz the high bound is the words read at least once (H = F), since every word's last
       bank read is its first read or the one after it in the same block.

M1 and M2 are faults of the design as first built, found by the models. M3 shows why the banks
take no writes right after a release. M4 to M7 were planted to show that the models can fail.
M9 was planted when the block bounds were added, and decides which bound the next symbol uses.
M10 is the case of row SR2-2 of the design review, planted when the 15 kHz halves were added to
the window slot model.
M11 to M13 were planted when the carry line was added to the window slot model. M11 and M12 are
the faults that the line must avoid, and M13 shows why the 30 kHz high bound can move to F. The
window checks that came with the line also find M1, M4 and M6, as a word accepted outside its
window.
M8 was found by a first version of the bank pipeline model, which had separate check and commit
stages and no bypass, because the plan states none. The pipeline as built avoids it as the
decision states, and the present model follows that pipeline.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The window slot model has one bank, two lanes, windows of two slots and parts of three words,
and the bank pipeline model one window of two slots and a part of three words, whose slots stand
for different banks. Both leave out the data values (each word carries only its symbol and word
number), the bins below the part's first bin (q = 0) and the second numerology. The bank pipeline
model leaves out the 15 kHz halves, and the window slot model has one grid word in a first
half. The window slot model treats the time a write spends in the crossbar as any
interleaving. The bank pipeline model has rounds of one slot, which bring the window's moves
closer to the reads than rounds of 96 slots do, covers other lanes only as lost grants, and
leaves out conflicts on the macro's single port between different addresses of one bank, which
the arbiter's busy input prevents and the bank's unit bench covers. The landing FIFO of the
window slot model has one entry, because two entries gave 14 million states and more than two
minutes of checking without a different outcome.

The configuration with the carry line has one sending lane, a part of four words and no halves.
With both lanes sending it gave 88 million states and 23 minutes of checking. At most one read
waits for its gather, and the reads that a release cancels are left out. They clear their slots
but send nothing, and the release's discards clear the same slots. The model orders the line's
clear between the cut period's last gather and the new period's first keep but does not count
cycles, and the bank pipeline model still reads as at 15 kHz, without the line. The three cycles
of the clear are therefore not model-checked, and only the read-out's unit bench can show them.
Because the model has q = 0, its 30 kHz round 0 reads grid words 0 and 1, which the design never
reads.
