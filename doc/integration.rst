Akagera-GC integration notes
============================

Akagera-GC is a hard block that sits in a strip between the PHY row to the south and the front
end to the north. The routed block, built at W = 4, measures 986.688 x 196.560 um (5.02 to 1),
and each lane 236.736 x 63.720 um. The block takes four 50GBASE-R lanes from the PHYs, the symbol strobe from the
timing unit and an APB register port, and sends a 128-bit valid stream of grid words to the
front end's IFFTs. It contains four instances of one hardened lane partition (gc_lane) and 16
single-port SRAM macros. This document gives what you need to place it in a chip. The ports and
registers are specified in the Akagera-GC interface, and the floorplan and its derivation in the
Akagera-GC specification, section "Floorplan".

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Source
     - Frequency
     - Tree inside the block
   * - core_clk
     - the unit's PLL
     - 1,474.56 MHz (period 678 ps)
     - enters at mid-north, runs on a balanced spine along the crossbar channel to each lane
       and each bank pair. Insertion at most 650 ps, skew at most 120 ps across the block and
       60 ps inside a lane
   * - rx_clk0 to rx_clk3
     - the PHY of lane L, recovered
     - 781.25 MHz +/-100 ppm (period 1,279.8 ps)
     - one tree inside each lane. Insertion at most 380 ps, skew at most 60 ps
   * - pclk
     - the chip's register bus
     - 100 MHz
     - at the west end only

All clocks are asynchronous to each other in functional mode. Every crossing inside the block
has a synchronizer, and the block's constraints bound each pair of clocks with a maximum delay of
500 ps between them and cut the hold check. They declare no clock groups, because a group would
take the crossings out of timing without making them safe (see "STA: Clock Edges and Clock
Groups", section "Unrelated Clocks"). Add no timing relation between core_clk and pclk or any rx
clock at the chip level.

In scan shift mode every clock port carries the 100 MHz test clock, including the four rx clock
ports, which the PHYs must pass through their recovered-clock outputs, and ``scan_en`` is 1.

The README's Status table gives the clock trees' insertion and skew on the released layout, at the
slow corner with extracted parasitics, with the run that measured them. The lane holds no SRAM, so
its figures do not rest on the macro's typical-only model. The top's balance against the lane's
insertion is made from the lane's timing view.

.. list-table:: Clock tree limits
   :header-rows: 1
   :widths: 40 60

   * - Clock
     - Limit
   * - core_clk, lane alone
     - skew 60 ps inside a lane
   * - core_clk, whole block
     - insertion 650 ps, skew 120 ps
   * - rx_clk, each lane in the block
     - insertion 380 ps, skew 60 ps

Resets
------

Every reset is asynchronous and active low at the pins, and is synchronized inside the block.
The resets need no order among themselves.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Least width
     - Effect
   * - core_rst_n
     - 8 core_clk and 2 pclk cycles
     - resets the top, the core half of every lane and the register port's state machine
   * - rx_rst_n0 to rx_rst_n3
     - 8 rx_clkL cycles
     - resets lane L's link side, from its PHY
   * - presetn
     - 2 pclk cycles
     - resets the register port only. The registers keep their values

Port timing
-----------

The budgets below are the specification's targets at the block's pins. Setup is checked at the
slow corner with OCV, hold at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Ports
     - Clock
     - Budget outside the block
     - Reference
   * - rx_data0 to rx_data3
     - rx_clkL
     - input delay 0 to 510 ps
     - the rx_clkL edge at the block's pin
   * - sym_strobe, sym_index
     - core_clk
     - input delay 0 to 370 ps
     - the mean clock arrival at the block's capture flops, which sit next to the pins with hold
       buffers in front of them
   * - ifft_valid, ifft_data, ifft_antenna, ifft_numerology, ifft_first
     - core_clk
     - output delay 270 ps
     - the mean clock arrival at the block's output flops, which sit next to the pins
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - pclk
     - input delay 0 to 5 ns
     - the mean pclk arrival at the block's flops
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     - output delay 5 ns
     - the mean pclk arrival at the block's flops
   * - core_rst_n, presetn, rx_rst_n0 to rx_rst_n3
     - none
     - 500 ps inside the block
     - asynchronous, to the first synchronizer flop

Clock uncertainty is 20 ps for setup on core_clk, 35 ps on each rx_clk and 200 ps on pclk, and
8 ps for hold. Counting the core_clk and pclk budgets from the mean clock arrival means that the
chip's clock must arrive at the timing unit's and the front end's flops at the same time as at
the block's port flops. The chip's tree then balances the block's core_clk pin against the
block's own insertion, which the timing view gives.

The PHY drives both rx_clkL and rx_dataL, and its clock cannot be balanced with the lane's tree.
The lane's capture of ``rx_data`` must therefore hold against the rx_clkL edge at the pin with
the tree's insertion propagated, about 250 ps on the first routed lane, at both corners.
``make rx-pin-timing`` checks both references on the routed layouts.

The release path, from ``sym_strobe`` at the west end to the first ``ifft_valid`` on the north
edge, takes 6 core cycles.

Pins
----

The top's pins are placed by edge as the specification's floorplan gives them. The ``rx_`` pins
of lane L lie on the south edge within the width of lane L, the ``ifft_`` stream within 150 um at
the centre of the north edge with core_clk at the centre, and pclk, presetn, the ``apb_`` ports,
``sym_strobe``, ``sym_index``, core_rst_n and the scan ports on the west edge.

A lane has its ``rx_`` pins (``rx_clk``, ``rx_rst_n``, ``rx_data``) on its south edge, under the
block's rx pins, and every other pin on its north edge.

The designed order of each level is committed as ``flow/pins_gc_lane.txt`` and
``flow/pins_gc_top.txt``. The pin stage places every pin where its file puts it, and the
floorplan check (``make gc_lane-check gc_top-check``) fails on a pin that is missing, off its
place or out of order. ``make pin-order-selftest`` shows that check failing on two swapped pins.
The hand-off copy, ``LEVEL_pins.txt``, is written from the routed database by
``flow/pin_order.tcl`` and must equal the committed file, or ``make views`` stops. Each line
gives one signal pin:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Meaning
   * - edge
     - ``bottom`` (south), ``top`` (north), ``left`` (west) or ``right`` (east)
   * - index
     - place along the edge, from 1, west to east on the bottom and top edges and south to north
       on the left and right edges
   * - pin
     - port name
   * - layer
     - M5 on the bottom and top edges, M4 on the left and right edges
   * - x, y
     - centre of the pin shape in um from the die's lower left corner
   * - width, height
     - size of the pin shape in um

The supply pins are not in these files. They are in each level's LEF (M5 straps on the lane, M7
straps on the top).

Layers and power
----------------

The block routes on M1 to M7, and its lanes on M1 to M5. The top has M5 straps over its rows and
the banks and an M6 and M7 mesh over the whole block. You connect the chip's grid to the M7 mesh
at points at the pitch of your grid. The block's static IR drop limit of 3% per rail is shared
between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Static IR drop
     - Assumption
   * - gc_lane
     - 1.0%
     - fed through its M5 straps
   * - gc_top
     - 2.0%
     - 4 mW per grid bank, the mesh fed at points on M7 at the chip grid's pitch

If your grid feeds the block more sparsely than at points on M7 at its own pitch, the top's share
no longer holds.

Hand-off views
--------------

``make views`` builds both levels from a clean checkout through routing, fill and extraction,
checks the views below and collects them into ``build/views/gc_lane`` and ``build/views/gc_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Contents
   * - routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - the final checkpoint after fill, which the project's flow reads, and the same layout as
       DEF for other tools
   * - GDS
     - ``LEVEL.gds``
     - the top with the four lanes' layout merged in
   * - netlist
     - ``LEVEL.v``
     - routed, with the scan chains stitched. The top's netlist holds the lanes as instances
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - extracted from the routed layout, one file per timing corner
   * - LEF
     - ``LEVEL.lef``
     - outline, signal pins, supply pins, and blockages on every layer that the level uses
       (M1 to M5 on the lane, M1 to M7 on the top) over the whole outline. Chip wires can cross
       the block on M8 and above only
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views from the routed level, one corner per session, with no driving cell on the
       ports
   * - SDC
     - ``LEVEL_func_slow.sdc``, ``LEVEL_func_fast.sdc``, ``LEVEL_shift_slow.sdc``,
       ``LEVEL_shift_fast.sdc``
     - standalone constraints, one file per mode and timing corner (see "Constraints")
   * - pin order
     - ``LEVEL_pins.txt``
     - every signal pin by edge and in order (see "Pins")
   * - scan chains
     - ``LEVEL_scan_chains.txt``
     - every chain's ports, clock, length and register order (see "Scan")

Before it collects them, ``make views`` holds each LEF to the designed pin order (every signal
pin on its layer at its place, the supply pins on M5 for the lane and M7 for the top, a blockage
over the whole outline on every metal layer that the level uses and none above), and each
Liberty view to the same signal pins and its corner's library name (``flow/views_check.py``).
``make views-selftest`` shows that check failing on a LEF with one pin moved by a track.

The top's Liberty is written in functional mode, with ``scan_en`` held at 0. It leaves out the
false path to the scan outputs, which the timing model can't hold, so the scan outputs keep
timing arcs that functional mode doesn't need. The lane's Liberty is written in the mode that the
top's own layout reads, with ``scan_en`` bounded as an asynchronous input, because the top was
built and signed off on those views.

Some views rest on estimates:

- The SRAM macro (fakeram_256x128) has a typical-only Liberty model and no layout. Timing through
  it is derated by 10% each way, so every slow and fast figure of the top that runs through a
  bank, and the top's Liberty at those corners, is an estimate. The macro is a black box in DRC
  and LVS.
- The kit gives one set of extraction rules, so ``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` hold
  the same parasitics. The corners differ in their cell libraries only, and no wire is taken at
  a minimum or maximum RC.

The simulations use the project's own overwrite model of the macro, because the kit's model
ORs each write into the stored word and drives X after a cycle without a chip enable.

Constraints
-----------

The source constraints in ``constraints/`` hold both modes in one file per level and count port
budgets from the mean clock arrival at the block's registers, which a script computes from the
layout. For integration, ``make views`` writes standalone files from the routed database
(``flow/write_sdc.tcl``). Each reads no environment variable and no other file, and holds one
mode at one corner, with the source's comment above every group of commands. A budget that
counts from a register's clock pin becomes a number that counts from the clock's edge at the
port: the register's early arrival is added to an input's minimum and its late arrival to an
input's maximum, and the other way round for outputs. The arrivals differ by about 90 ps
between the corners, so one file can't serve both. Times are in ps and loads in fF.

.. list-table:: Reference arrivals in the standalone files
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Level
     - Clock
     - Reference register
     - Slow (ps)
     - Fast (ps)
   * - gc_lane
     - core_clk
     - a ``u_word_pack`` entry register
     - 239.8 to 278.3
     - 154.6 to 177.5
   * - gc_lane
     - rx_clk
     - a ``u_elastic_buffer`` entry register
     - 219.7 to 258.2
     - 142.3 to 164.4
   * - gc_top
     - core_clk
     - a ``u_write_xbar`` or bank register
     - 416.1 to 478.5
     - 279.7 to 319.7
   * - gc_top
     - pclk
     - a ``u_apb`` register
     - 71.1 to 83.3
     - 42.6 to 49.4

The top's ``rx_data`` budgets count from the rx clock's edge at the port in both forms, since
the top has no register of its own on an rx clock.

``make views`` checks each file against the source constraints on the routed level at its
corner. Every constraint other than the port delays must be held by the timer exactly as the
source's are, and the slack at every endpoint of a path from an input must equal the source's
within 0.01 ps. Output slacks may come out lower, never higher. The source constraints give each
output path the clock reconvergence credit between its launching register and the reference
register, and a number can't. The figures of the closed layouts follow.

.. list-table:: Standalone constraints against the source constraints
   :header-rows: 1
   :widths: 22 20 30 14 14

   * - File
     - Constraints as the source's
     - Output slack below the source's, at most
     - Worst setup slack
     - Worst hold slack
   * - gc_lane func slow
     - 365
     - 22.3 ps
     - 5.7 ps
     - 12.1 ps
   * - gc_lane func fast
     - 365
     - 12.9 ps
     - 98.7 ps
     - 4.2 ps
   * - gc_lane shift slow
     - 364
     - 22.3 ps
     - 43.8 ps
     - 12.1 ps
   * - gc_lane shift fast
     - 364
     - 12.9 ps
     - 239.2 ps
     - 4.2 ps
   * - gc_top func slow
     - 584
     - 54.8 ps
     - 2.0 ps
     - 32.1 ps
   * - gc_top func fast
     - 584
     - 35.4 ps
     - 139.8 ps
     - 10.0 ps
   * - gc_top shift slow
     - 582
     - 54.8 ps
     - 215.3 ps
     - 32.1 ps
   * - gc_top shift fast
     - 582
     - 35.4 ps
     - 363.6 ps
     - 10.0 ps

The worst slacks are those of the paths from inputs and to outputs under the standalone files.
``make views-selftest`` shows the check failing on an input budget moved by 5 ps and on a
dropped exception.

Every exception in the files, with its reason, is listed below. The same reasons stand as
comments in the files.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 10 12 34 44

   * - Level
     - Modes
     - Exception
     - Reason
   * - both
     - func
     - ``set_case_analysis 0`` on ``scan_en``
     - functional mode never shifts the chains
   * - both
     - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - shift mode times the chains alone, with every clock port on the 100 MHz test clock
   * - both
     - func
     - ``set_false_path -to scan_out*``
     - the scan outputs carry nothing while ``scan_en`` is 0, and shift mode times their paths
   * - both
     - func
     - ``set_false_path -from scan_in*``
     - with ``scan_en`` at 0 every scan flop takes its D input and the RTL reads no scan input,
       so nothing launched at a scan input reaches a register. The equivalence proof of each
       netlist, run with ``scan_en`` at 0, shows this, and shift mode times the same paths
   * - gc_lane
     - both
     - ``set_max_delay 500 -ignore_clock_latency`` from rx_clk to core_clk and from core_clk to
       rx_clk
     - the clocks are asynchronous. A crossing is held to 500 ps from its launching register to
       the first synchronizer stage, or to the register that takes an elastic buffer word,
       whatever the trees add. The clocks are not grouped, because a group would take the
       crossings out of timing without making them safe, and would outrank this bound
   * - gc_lane
     - both
     - ``set_false_path -hold`` from rx_clk to core_clk and from core_clk to rx_clk
     - no edge of one clock has a fixed place against the other
   * - gc_top
     - both
     - ``set_max_delay 500 -ignore_clock_latency`` from pclk to core_clk and from core_clk to
       pclk
     - the clocks are asynchronous. The register port's handshake and the words that it holds
       are held to 500 ps from the launching register to the first synchronizer stage or
       capturing register. The clocks are not grouped, as above
   * - gc_top
     - both
     - ``set_false_path -hold`` from pclk to core_clk and from core_clk to pclk
     - no edge of one clock has a fixed place against the other
   * - gc_lane
     - both
     - ``set_max_delay 500 -ignore_clock_latency`` and ``set_false_path -hold`` from rx_rst_n
     - the reset has no clock. It is held to 500 ps from its pin to the reset synchronizer,
       which takes care of its release
   * - gc_top
     - both
     - ``set_max_delay 500 -ignore_clock_latency`` and ``set_false_path -hold`` from
       core_rst_n, presetn and rx_rst_n0 to rx_rst_n3
     - the resets have no clock. core_rst_n and presetn are held to 500 ps from their pins to
       their reset synchronizers, and the PHYs' resets go straight to the lanes, which
       synchronize them
   * - gc_top
     - both
     - ``set_timing_derate -cell_delay`` 0.90 early and 1.10 late on fakeram_256x128
     - the memory has a typical view only, so its delays get twice the derate of the other cells

Scan
----

The block has 21 chains. Chain ``4L + k`` is lane L's chain k (k = 0 to 2 on core_clk, 3 on
rx_clkL), chains 16 to 19 are the top's core_clk chains and chain 20 its pclk chain. No chain
crosses a clock. The scan flops have an inverting output only, so the data inverts at every flop
of a chain, which the test patterns must allow for. Synchronizer and reset synchronizer flops
are not scanned.

``LEVEL_scan_chains.txt`` defines each chain for test: its scan input and output, its clock, its
length, the number of inversions from scan_in to scan_out, and its registers in order from
scan_in. ``flow/scan_chains.tcl`` writes it by tracing the routed database from each scan input,
and stops if a chain doesn't reach its own scan output, runs on more than one clock, or differs
from what the stitch stage recorded in clock, length, first or last register. The top's file
lists the lanes' registers in place, under their instance (``u_lane0/...``). The figures of the
closed layouts follow.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Chains
     - Clock
     - Length
     - Registers
   * - 4L, 4L + 1, 4L + 2
     - core_clk
     - 4,695 each
     - lane L's core side
   * - 4L + 3
     - rx_clkL
     - 4,847
     - lane L's link side
   * - 16 and 18
     - core_clk
     - 6,454 each
     - the top's core_clk registers
   * - 17 and 19
     - core_clk
     - 6,455 each
     - the top's core_clk registers
   * - 20
     - pclk
     - 86
     - the register port
