Akagera-GC release 1.1.1
========================

Release 1.1.1 of Akagera-GC is the design of commit d375ae7. It follows release 1.1 (commit c8e9059)
with two mends of the RTL, one at each level, and new layouts of both levels:

* At a release, every discard of the top's read-out now takes its length from the same high bound as
  its start. In release 1.1 a discard whose block had moved its bound in the cycle before the release
  (the round's last read issued in the strobe's cycle 2) ran one word (15 kHz) or two (30 kHz) past its
  end, and those words of the next part or symbol were read as zeros and counted as ``UNDERRUN``
  (specification, Releases and discards).
* A lane whose elastic buffer drops words up to the next start block, after a link or core reset, no
  longer takes the abort word that ends a start block dropped while the buffer was held for a frame
  start. Release 1.1 counted one frame and one aborted frame more in ``FRAMES`` and ``ABORTED_FRAMES``
  (interface, Resets at the ports).

The testbench's ``bank_rewrite`` run holds both to the specification in five cases that fail on release
1.1. Two of the project's checks also measure what the requirements bound now: the pointer report counts
the skew of the launching and capturing clock trees in each bus's bit spread, and CI's flow gate reads
the top's slacks after the ports stage, the top's last timing change. The interface and specification
also state the sender order of each numerology and several outcomes that they left open. The locked
limits, uncertainties, derates, outline, pins and power grid are those of release 1.1.

A fresh clone of commit d375ae7 with an empty build folder was laid out and signed off on 2026-12-24 by
``make signoff SIGNOFF_ARGS=--record`` from 02:51, and then ``make gate-acceptance`` and ``signoff run
signoff/gc_lane.toml --release`` ran on that build; ``signoff run signoff/gc_top.toml --release``, killed
for memory beside the netlist bench, ran again alone and passed (run record of release 1.1.1). The netlist bench
passed with every acceptance phase bit-exact, the realigned part at bin 11 included.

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
     - +4.2 ps
     - +7.2 ps
   * - hold, worst corner
     - +9.2 ps (FF)
     - +9.1 ps (FF)
   * - flat timing across the hierarchy, functional mode
     - -
     - setup +6.6 ps, hold +9.1 ps (FF)
   * - static IR drop
     - 0.29%
     - 1.28%
   * - power at TT, workload run
     - 25.5 mW
     - 276.4 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - the same by the design's own bench alone, which binds at a release (bars 26 and 14)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches (design's bench alone)
     - 98.7%, 97.5% (98.5%, 97.1%)
     - 99.2%, 98.3%
   * - synthesized and placed cells
     - 53,623 and 68,449
     - 88,415 and 167,289

Both levels meet every limit. Neither meets the project's setup aim of +10 ps: the lane's worst ends are
symbol and phasor input registers (``phs_index_in[2]``) behind three hold buffers each, which meet hold at
the fast corner by 26.8 ps against the 5 ps target, and the top's is ``sym_index[1]`` into the symbol timer, through a hold buffer and four buffers across the strip, with its budget counted from a bank register's clock 66 ps later than the timer register's.

Every project check of ``make checks`` passed on that build: pointer report (169.9 ps delay and
76.1 ps spread, both clock trees counted, on every bus of both levels), clock report (core_clk 505.0 ps
insertion and 49.5 ps skew flat, 31.3 ps in each lane; rx_clk 285.6 ps and 43.4 ps), the lane data timed
from the PHY's clock pin (top: hold +41.2 ps at FF, setup +48.5 ps), SLVT share (2.08% of the top's own
cells, 5.28% of the whole block), flat timing in both modes (functional: setup +6.6 ps on
``u_symbol_timer.index[1]``, hold +9.1 ps at FF; shift: +33.7 ps and +9.1 ps), scan shift through all 4
chains of the lane and all 21 of the top (106,076 registers), the four-state reset check and the write hop
report (longest hop 442.7 um). The routed DEFs are gc_lane ``ad0e26ce38fa856fe02b92b3f9fa42c9`` and
gc_top ``f6a1a3cbfc86708cde8d9aaef7aa313a``.

Known limits
------------

* The testbench does not test a first block after a link reset that the restarted descrambler garbles
  into a start, nor the 15 kHz slots of blocks 1, 2, 15, 29 and 30 in the strobe's cycle 2.
* The bench's sender replaces the last block of every queue of blocks with an idle block. The plan's
  frames end in an idle block and lose nothing, but the frames of ``reset_link_quiet`` and
  ``sweep_link_start`` are sent without their terminate block.
* The reference model takes a frame's map entry, antenna included, at its lookup, where the design takes
  the antenna and numerology at the O-RAN header (specification, eAxC map changes); no run changes a
  copy between the two.
* The other open items of release 1.1 stand (README, Open).
