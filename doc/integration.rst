Akagera-GC integration notes
============================

Akagera-GC is a hard block that sits in a strip between the PHY row to the south and the front
end to the north. The first layout measures 910.7 x 181.4 um (5.02 to 1), with lanes built at
W = 3. The design is built at W = 4, which makes each lane about 10% larger and the strip about
931 x 186 um. The block takes four 50GBASE-R lanes from the PHYs, the symbol strobe from the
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

The first routed lane, at W = 3, gives the clock figures below. They are taken at the slow
corner with extracted parasitics. The lane holds no SRAM, so they do not rest on the macro's
typical-only model. The top's balance against the lane's insertion is made from the lane's
timing view.

.. list-table:: Clock trees of the first routed lane
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Insertion
     - Skew
     - Limit
   * - core_clk
     - 253.8 ps
     - 41.8 ps
     - skew 60 ps inside a lane, insertion 650 ps for the whole block
   * - rx_clk
     - 248.7 ps
     - 45.1 ps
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
block's rx pins, and every other pin on its north edge. Pin placement spreads each group of pins
over its interval, and the resulting order is in each level's routed database
(``build/LEVEL/final.def``) and, for the lane, in its LEF.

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

``make views`` builds both levels from a clean checkout through routing, fill and extraction, and
collects the views below into ``build/views``. The parasitics stay in each level's build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - gc_lane
     - gc_top
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the lanes' layout merged in
   * - LEF
     - ``gc_lane.lef``, which the top reads
     - not built
   * - Liberty
     - ``gc_lane_slow.lib``, ``gc_lane_typical.lib`` and ``gc_lane_fast.lib``, one per corner
     - not built
   * - netlist
     - ``final.v``, routed, with scan stitched
     - ``final.v``, routed, with scan stitched, the lanes as instances
   * - SDC
     - ``gc_lane.sdc``
     - ``gc_top.sdc``
   * - SPEF
     - ``build/gc_lane/slow.spef`` and ``fast.spef``
     - ``build/gc_top/slow.spef`` and ``fast.spef``

Each SDC holds both modes, chosen by the environment variable ``SIGNOFF_MODE`` (``func`` or
``shift``), with a reason for every exception. The extraction stage writes one SPEF per timing
corner. The kit gives one set of extraction rules, so both files hold the same parasitics.

The SRAM macro (fakeram_256x128) has a typical-only Liberty model and no layout, so timing
through it is derated by 10% and marked as an estimate, and it is a black box in DRC and LVS.
The simulations use the project's own overwrite model of the macro, because the kit's model
ORs each write into the stored word and drives X after a cycle without a chip enable.

Scan
----

The block has 21 chains. Chain ``4L + k`` is lane L's chain k (k = 0 to 2 on core_clk, 3 on
rx_clkL), chains 16 to 19 are the top's core_clk chains and chain 20 its pclk chain. No chain
crosses a clock. The scan flops have an inverting output only, so the data inverts at every flop
of a chain, which the test patterns must allow for. Synchronizer and reset synchronizer flops
are not scanned.
