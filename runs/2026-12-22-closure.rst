Closure with margin: write hops, clock skew and the timing ECO
==============================================================

Runs of 2026-12-22 on the top, all on the staged-map RTL of commit b4ab01b unless marked, with the lane
of the same day. The aim was at least +10 ps of setup and +5 ps of hold at sign-off on both levels, at
the specification's uncertainties, 5% OCV and the SRAM's 10% derate, all unchanged. Figures marked o are
OpenROAD's timer on the extract stage's SPEF, which is sign-off's extraction byte for byte (see the
parasitic correlation record), in func mode at the slow corner. Figures marked r are the router's own
extraction on the repair's scaled rules.

Write pipeline hops
-------------------

The routed top of the previous sign-off pass was measured with ``make hop-report``. Its longest write
hop was 457.8 um, lane 3's ``wr_symbol`` and ``wr_word`` bits into their first crossbar stage, which the
placer had put next to the landing FIFOs. On the longest hops a repeated wire took 0.75 to 0.86 ps per um
at the slow corner, buffers included (352 ps over 458 um on the worst), and those hops kept 37 to 134 ps
of slack. The specification now derives from this the longest hop that one cycle covers, about 500 um.

Holding the stages at even shares of the way from each pin to the centre cost other paths in every form
that was tried, because the held registers took the channel's room from the bank and read-out logic:

=====  =====================================================  ==========  ============  ============
Run    Write pipeline placement                               After tree  Global route  Routed
=====  =====================================================  ==========  ============  ============
P1     every stage held on one row at its share (old values)  -49.0 ps    -38.2 ps      -17.3 ps r
P2     every stage held as one compact block                  -89.1 ps    stopped
P3     every stage held, bits stacked over ten rows           -94.0 ps    stopped
P5     every stage held on one row at its share               -51.0 ps    -52.0 ps      stopped
P6     probe placement, chains over 300 um held (231 flops)   -94.6 ps    -89.7 ps      -64.2 ps r
P4     free                                                   -27.4 ps    -21.4 ps      -4.3 ps r, +0.1 ps o
=====  =====================================================  ==========  ============  ============

Fences around the stages (P0, not in the table) stopped legalization, since they kept every other cell
out of the channel, and registers moved after global placement kept its repair buffers on their old
route (a 27-buffer detour on lane 3). P1 ran on the platform's wire values with no setup margin, P2 to P6
with the new values, a 10 ps margin, spares and the ECO stage.

Global placement now places freely, measures every chain from its lane pin through its three stages to
its FIFO, and places again with a chain's stages held at a quarter, half and three quarters of the way
only where a hop is over 500 um. In every run since, the longest hop was 458 um or less and nothing was
held. Three stages span an end lane's 430 um to the centre, so no fourth stage was added and the credit
loop and the landing FIFO's depth stay as they are. ``make hop-report`` checks every hop of the routed
layout against 500 um; it was seen to fail with a limit of 400 um on a layout whose longest hop is
458 um.

Clock skew
----------

On P4 every remaining setup end under 10 ps was a landing FIFO's ``read_pointer``, launched by the FIFO
head and captured 72 ps earlier by the tree (439.5 ps against 511.2 ps of insertion)::

    u_write_xbar.g_lane[3].u_fifo.head[0]  ->  u_write_xbar.g_lane[3].u_fifo.read_pointer[9]
    clock network delay (propagated)  511.2 launch, 439.5 capture        slack 0.1 ps o

The tree builder had been given a skew bound of 60 ps. With 30 ps (P8) the same ends kept 22.9 ps and
the top 19.4 ps o. Along the crossbar channel the core tree's leaves are balanced: the stage registers of
all four write pipelines are clocked between 465.3 and 486.6 ps on the layout of run P9, so no hop there
has a capture clock more than about 21 ps early.

=====  =====================================================  ==========  ============  ===================
Run    Inputs                                                 After tree  Global route  Routed
=====  =====================================================  ==========  ============  ===================
P7     hop bound at 500 um, skew bound 60 ps                  -40.3 ps    +4.5 ps       +14.7 ps r, +13.1 o
P8     free placement, skew bound 30 ps                       -33.2 ps    -3.9 ps       +14.0 ps r, +19.4 o
P9     hop bound at 500 um, skew bound 30 ps                  n/a         n/a           +14.4 ps r, +10.0 o
=====  =====================================================  ==========  ============  ===================

P7 and P9 place nothing differently from P4 and P8, yet their figures differ by 10 to 15 ps; two
placements of the same top in the same session came out that far apart. The routed repair's own
extraction reads most paths within 2 ps of sign-off's, but one bank presence path 21 ps better, so
the timing ECO stage now extracts its layout with the extract stage's script and times it on that.

Spare cells
-----------

The spares are created at the end of global placement: clusters of two INVx2, two BUFx4, two NAND2x1
and two NOR2x1 with their own tie-low cell, and a DFFHQNx1 in every fourth cluster, 0.5% of the cells
there. The lane has 289 in 35 clusters and the top 545 in 66. They changed the first register of the
lane's chain 2, and sign-off's func mode then read ``scan_in[2]`` to that register 30 ps short, a path
that layout leaves to shift mode. The lane's constraints now cut the scan inputs in func mode, as the
top's do, since nothing launched at a scan input reaches a register while ``scan_en`` is 0.

Read schedule that follows the frames
-------------------------------------

The antenna-major read schedule with per-antenna windows (second review, case 2) was laid out twice on
this flow. Its first RTL (P10, commit 4a73603 of its branch) read -90.3 ps after the tree, -31.4 ps after
the repair on global routes, -4.0 ps r after routing, and -8.1 ps o at a bank's ``present_lo``, whose
capture clock was 51 ps early, and the ECO stage then still timed on the router's extraction. With the
second review's fixes (P11, the RTL of commit 6a1571e) the top read -79.6 ps after the tree, -31.6 ps after
the repair on global routes and +11.3 ps r after routing. The ECO stage, now on sign-off's extraction,
found +3.7 ps, resized six cells and rerouted eleven nets in two rounds, and handed on +10.5 ps, which
OpenROAD's timer read as +10.6 ps o (lane 3's first write stage).

.. list-table:: Size and timing of the read schedule at the top
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Staged-map RTL (P9)
     - Read schedule (P11)
   * - synthesized cells, of them registers
     - 76,493, 25,916
     - 81,964, 27,313
   * - routed cell area
     - 105,384 um2
     - 105,440 um2
   * - setup after routing and ECO
     - +14.4 ps r, +10.0 ps o
     - +10.5 ps (ECO), +10.6 ps o
   * - worst class
     - landing FIFO read pointers
     - lane 3's first write stage, then the gather registers

The additions are the per-antenna window flags and bounds in the read window and write crossbar and
a second 15 kHz discard mask with a flag per block in every bank (1,024 flops over the sixteen banks).

Sign-off of the release candidate
---------------------------------

Commit 19a2ca0 was cloned into an empty build folder, both levels synthesized and laid out (lane from
02:56, top from 03:38), and ``make signoff SIGNOFF_ARGS=--record`` run. The lane's layout came out the same
as in the working build, byte for byte in its final DEF, and the top's ECO report the same as run P11's.
A first top run, from 04:14, was killed for memory when a lane run with the release bars was started beside
it; ``make signoff-top checks SIGNOFF_ARGS=--record`` ran it again alone from 04:35::

    SIGNOFF PASS gc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========================  ===========================
Figure                                 gc_lane                      gc_top
=====================================  ===========================  ===========================
Setup, func, SS                        +16.0 ps                     +10.6 ps
Hold, worst corner                     +8.9 ps (FF)                 +9.7 ps (FF)
Mutants, all and control               28 of 30, 19 of 20           27 of 30, 17 of 20
Coverage, lines and branches           98.7%, 97.5%                 99.2%, 98.3%
Static IR drop                         0.39% VDD, 0.32% VSS         1.08% VDD, 1.15% VSS
Power at TT, workload                  25.9 mW                      276.5 mW
Bench, simulation time                 34.6 s                       32.6 s
=====================================  ===========================  ===========================

Both aims, +10 ps of setup and +5 ps of hold at sign-off, are met at both levels, the top's setup by
0.6 ps. The top's worst setup ends are lane 0's ``wr_data`` bits into their first crossbar stage, a hop of
up to 458 um.

Release bars
------------

``signoff run signoff/gc_lane.toml --release`` on the same build, from 05:24, failed its mutant check::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (6 others proved equivalent)

At a release only the design's own bench counts, and the lane's own bench, an extra bench that catches
four more in a normal run, does not. Every other check of that run passed (27 of 28),
slack, routing, DRC and LVS among them. The top was not run with the release bars: a whole top run takes
about 50 minutes alone, and the first top run of the release candidate was killed for memory beside this
lane run.

Repeatability of the layout
---------------------------

Two builds of commit a8b3e20, each from an empty build folder in its own checkout, were laid out at the
same time on one machine at 8 threads, both levels through fill. Their routed DEFs are identical at
both levels (gc_top ``a5c1137c0fad9e74580f96efe5f8ad9e``, gc_lane ``aa381e3e0519856b58f5efd4ae47b0eb``),
although the machine's load differed between them. The top's timing ECO stage in both read setup +3.7 ps
before and +10.5 ps after two rounds, hold +9.7 ps at FF. The 10 to 15 ps between P7 and P9 above
therefore came from an input that differed between those runs, not from the thread count or the order of
runs; which input was not found in this record.
