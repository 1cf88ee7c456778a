Akagera-GC release 1.1.2
========================

Release 1.1.2 of Akagera-GC is the design of commit 4163757. It follows release 1.1.1 (commit d375ae7)
with one mend of the lane's RTL and new layouts of both levels:

* A lane no longer loses the first frame after a reset, or after power-on, when a start block or a
  block error cuts that frame before its first word. The block decoder writes no word of a frame that
  it saw begin while the elastic buffer's write side was held, and the buffer takes a first-marked abort
  word as a frame start again, as in release 1.1. Release 1.1.1 counted one frame and one aborted frame
  too few in ``FRAMES`` and ``ABORTED_FRAMES`` in that case (interface, Resets at the ports;
  specification, What a reset of one domain does). The start blocks that a held buffer drops, which
  release 1.1.1 mended in the buffer, are now dropped at the decoder, and a block garbled into a start
  inside the hold is dropped there too.

The testbench's ``bank_rewrite`` run holds the case to the specification in three new cases,
``cut_first_power_on``, ``cut_first_link`` and ``cut_first_core``, each with the cut by a second start
and by an undefined control block, at W = 4 and at W = 1. They fail on release 1.1.1 and pass on this
release; the held-start cases of release 1.1.1 still pass. Each of their rounds also reads one lane's
``EB_HIGH_WATER`` before the first start, which must be 0.

On the layout, the top's scan chains are stitched one clock net at a time, so that a chain stays on
one gated branch, and its ports stage swaps the buffers of its last ends under +5 ps of setup to the
fastest threshold (two buffers on this layout; ``doc/eco.rst``). The locked limits, uncertainties,
derates, outline, pins and power grid are those of release 1.1.1.

The sign-off runs ran on the repository's working build of commit 4163757 on 2026-12-24, whose layout
stages are rebuilt when their inputs' content changes: ``make signoff-lane SIGNOFF_ARGS=--record``
(17:33), ``signoff run signoff/gc_top.toml --record`` alone (18:09), and then each level with
``--release``, ``make checks`` and ``make gate-acceptance`` (run record of the lane hold mend). The netlist
bench passed with every acceptance phase bit-exact, the realigned part at bin 11 included. A fresh
clone of commit 2272517, whose design and layout files are those of commit 4163757, with an empty build
folder laid both levels out again to the same routed DEFs, netlists, extraction and GDS (time stamps
aside).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - gc_lane
     - gc_top
   * - sign-off, recording run
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - sign-off with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, 678 ps
     - +13.6 ps
     - +7.0 ps
   * - hold, worst corner
     - +8.9 ps (FF)
     - +10.3 ps (FF)
   * - flat timing across the hierarchy, functional mode
     - -
     - setup +7.1 ps, hold +0.9 ps (FF)
   * - static IR drop
     - 0.32%
     - 1.32%
   * - power at TT, workload run
     - 25.6 mW
     - 276.9 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - the same by the design's own bench alone, which binds at a release (bars 26 and 14)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches (design's bench alone)
     - 98.7%, 97.7% (98.5%, 97.3%)
     - 99.2%, 98.4%
   * - synthesized and placed cells
     - 53,594 and 67,049
     - 88,373 and 149,637

Both levels meet every limit. The lane meets the project's setup aim of +10 ps; the top does not
(+7.0 ps, a grid bank's read data into the read-out's west gather register), and flat timing reads hold
+0.9 ps at FF on ``sym_index[2]`` into the symbol timer, under the aim of +5 ps: the flat analysis counts
that port's budget from a lane register's clock.

Every project check of ``make checks`` passed on that build: pointer report (161.0 ps delay and
74.0 ps spread, both clock trees counted, on every bus of both levels), clock report (core_clk 521.6 ps
insertion and 70.7 ps skew flat, 30.3 ps in each lane; rx_clk 281.7 ps and 38.2 ps), the lane data timed
from the PHY's clock pin (top: hold +36.2 ps at FF, setup +61.9 ps), SLVT share (1.88% of the top's own
cells, 6.16% of the whole block, 8.54% of the lane), flat timing in both modes (functional: setup +7.1 ps
on ``u_readout.gathered_west_hi[115]``, hold +0.9 ps at FF on ``sym_index[2]``; shift: +48.9 ps and
+0.9 ps), scan shift through all 4 chains of the lane and all 21 of the top (106,080 registers), the
four-state reset check and the write hop report (longest hop 391.3 um). The routed DEFs are gc_lane
``fa52e0c8656b01937cb31e25de57be6f`` and gc_top ``a4bab61d9c03f8760997869c3695f374``.

Known limits
------------

* The testbench does not test the 15 kHz slots of blocks 1, 2, 15, 29 and 30 in the strobe's cycle 2.
  A first block after a link reset that the restarted descrambler garbles into a start is tested in the
  block decoder's unit bench (random blocks, starts among them, inside holds), not through the top.
* The bench's sender replaces the last block of every queue of blocks with an idle block. The plan's
  frames end in an idle block and lose nothing, but the frames of ``reset_link_quiet`` and
  ``sweep_link_start`` are sent without their terminate block.
* The reference model takes a frame's map entry, antenna included, at its lookup, where the design takes
  the antenna and numerology at the O-RAN header (specification, eAxC map changes); no run changes a
  copy between the two.
* The other open items stand (README, Open).
