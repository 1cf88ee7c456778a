Akagera-GC release 1.1
======================

Release 1.1 of Akagera-GC is the design of commit c8e9059. It follows release 1.0.1 (commit 6c3f232) with
a change to the top's read-out: the upper word of every antenna's odd 30 kHz grid word is kept for a round
in a line of 32 entries at the gather registers, and the next even grid word takes its lower REs from the
line instead of reading its bank again (specification, Carried words). A 30 kHz part word's slot is then
free at the end of the block that first reads it, so a part whose first bin is not a multiple of four
keeps the whole window, and 1-PRB 30 kHz sections of all eight antennas of every lane fit under up to
3,020 cycles (2.05 us) of lane-to-lane skew wherever the part starts. Row ``sr2-envelope-realigned-part``
is out of ``signoff/pending``, which is now empty. The lane's RTL, netlist and layout are those of release
1.0.1 (routed DEF ``aa381e3e0519856b58f5efd4ae47b0eb``).

The first candidate of release 1.1, commit dc5af0c, passed sign-off and the release bars at both levels
but failed the project's flat timing check on two IFFT outputs (``ifft_data[17]`` by 6.2 ps), through hold
pads that the repairs had added and that the ports do not need. Commit c8e9059 takes them off in a
stage of its own after the timing ECO (the ports stage, ``doc/eco.rst``), and joins the flat parasitics
with every coupling capacitance at its own net's node; its routed top DEF is
``c3ecf65a86db1750443f6d02b05221f4``. The first candidate's runs stay in the run record of release 1.1.

A fresh clone of commit c8e9059 with an empty build folder was laid out and signed off on 2026-12-23 by
``make signoff SIGNOFF_ARGS=--record`` from 08:15, and then ``signoff run signoff/gc_lane.toml
--release`` and ``signoff run signoff/gc_top.toml --release`` ran on that build, each sign-off run alone
on the machine, and ``make gate-acceptance`` after them, which passed on the routed netlists with every
acceptance phase bit-exact, the realigned part at bin 11 included (run record of release 1.1).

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
     - +16.0 ps
     - +10.7 ps
   * - hold, worst corner
     - +8.9 ps (FF)
     - +10.1 ps (FF)
   * - flat timing across the hierarchy, functional mode
     - -
     - setup +9.4 ps, hold +8.9 ps (FF)
   * - static IR drop
     - 0.39%
     - 1.14%
   * - power at TT, workload run
     - 25.6 mW
     - 275.8 mW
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
     - 53,643 and 69,047
     - 88,831 and 169,967

Every project check of ``make checks`` passed on that build: pointer and clock reports (core_clk
548.1 ps insertion and 72.1 ps skew flat), the lane data timed from the PHY's clock pin (top: hold
+33.7 ps at FF, setup +50.9 ps), SLVT share (1.80% of the top's own cells, 5.38% of the whole block),
flat timing in both modes (functional: setup +9.4 ps on ``u_write_xbar.outside_window[3]``, hold +8.9 ps
at FF on a scan input in lane 0's elastic buffer; shift: +54.5 ps and +8.9 ps), scan shift through all 4
chains of the lane and all 21 of the top (106,128 registers), the four-state reset check and the write hop
report (longest hop 408.3 um).

What changed
------------

* The read-out keeps each odd 30 kHz grid word's upper word (REs 1 to 3 and a present flag) in a line of
  32 entries, and the even grid word of the next round takes its lower REs from it. The odd grid word's
  upper read clears the slot, the even slot reads no lower bank, and the window's 30 kHz used bound is
  the read count (H = F). A release empties the line three cycles after the read-out takes it. The
  stream and the ``UNDERRUN`` counts are those of release 1.0.1 for traffic that its window accepted.
* Each landing FIFO advances its data pointer a cycle after a registered pop, which gives the same
  pointer as before; the read pointer is gone. This took the late pop off a 400 um path across the
  crossbar channel.
* The top's repairs after the clock tree, on global routes and on extracted wires price area at 20
  (``tools/repair_price.tcl``). The lane keeps the default.
* A ports stage after the timing ECO takes the repairs' hold pads off the top's IFFT outputs (84 buffers
  on 33 ports, found by walking back from each port through single-load buffers and inverters), and
  mends the hold of the symbol index inputs that the flat analysis then showed by two swaps on each of
  bits 0, 2 and 4 (``doc/eco.rst``, Port paths stage). The IFFT outputs then meet setup by +111.6 ps
  at sign-off (+60 ps before) and hold by +49.4 ps at FF. The timing ECO stage's output is that of the
  first candidate, byte for byte.
* The join of the flat parasitics, which the project's flat checks read, grounds each coupling
  capacitance at the node of its own net. It used to ground about half of them at the other net's node,
  which the timer dropped (83 of 170.6 pF on the top), so the flat figures of earlier releases were read
  with too little coupling.
* The specification derives the envelope for every first bin (Budget at 30 kHz, Best envelope), states
  the carried words, the bank reads and the measured transit (at most 37 cycles of the 100-cycle allowance), and
  the interface says when a 30 kHz slot is free. The design review gains rows SR3 (the half-round
  schedule, not built because it cannot send grid word 0 of antennas 0 to 3 within the period) and SR4.
* The reference model frees a 30 kHz slot at its last bank read, the Murphi window slot model checks the
  line with three new plants, and ``make model-selftest`` passes all 59 checks: its one failing check of
  earlier releases expected the wrong cycle.
* The acceptance run adds the realigned phase SR2r (30 kHz part at bin 11, 2 us of skew, 40 words per
  lane checked where only the carried words open the slot); it fails on release 1.0.1's RTL with 160
  drops and passes here. The read-out unit bench checks a rewritten slot and a cut period.

The top's runs from the first layout of the line to this one are in the run record of the carried words.

What you receive
----------------

As in release 1.0.1: ``make views`` collects every hand-off view of both levels in ``build/views``, and
the integration notes list each view. The lane's views are unchanged; the top's are new.

What is open
------------

* The top meets its +10 ps setup aim by 0.7 ps at sign-off; the flow's ECO stage reads +9.4 ps, and the
  flat analysis +9.4 ps on ``u_write_xbar.outside_window[3]`` (sign-off +12.1 ps).
* The flow's two-corner session reads the four symbol inputs about 9 ps worse than sign-off (96 of
  sign-off's 100 worst setup ends agree within 5 ps).
* ``make gate-acceptance`` passes on the routed netlists, every acceptance phase bit-exact, but without a
  landing-FIFO probe the netlist run neither measures the transit nor counts the realigned words in the
  new-only interval.
* Mutant survivors of both release draws are those of release 1.0.1, listed in the design review with
  their test, their reason or the case that would show them; none lies in the changed logic.
* The parser reads a matched map entry's antenna when the O-RAN header arrives, while the
  specification takes the map copies at the lookup (found by reasoning, not by a test).
* The bench takes 53 s by sign-off's figure, against 29 s before the carried words, for the realigned
  phase of the acceptance run.
