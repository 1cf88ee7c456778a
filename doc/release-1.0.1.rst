Akagera-GC release 1.0.1
========================

Release 1.0.1 of Akagera-GC is the design of commit 6c3f232. It follows release 1.0 (commit 19a2ca0)
with the same RTL, constraints, layout flow and sign-off configuration; both routed layouts are byte for
byte those of release 1.0's builds. What changed is the testbench, the reference model and one rule of
the specification, so that the lane's mutant check meets its bar with the design's own bench, as a
release requires.

A fresh clone of commit 6c3f232 with an empty build folder was laid out and signed off on 2026-12-22 by
``make signoff SIGNOFF_ARGS=--record`` from 18:47, and then ``signoff run signoff/gc_lane.toml
--release`` and ``signoff run signoff/gc_top.toml --release`` ran on that build, each sign-off run alone
on the machine but for the first minutes of the lane's recording run (see the run record of release
1.0.1).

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
     - +10.6 ps
   * - hold, worst corner
     - +8.9 ps (FF)
     - +9.7 ps (FF)
   * - static IR drop
     - 0.39%
     - 1.14%
   * - power at TT, workload run
     - 25.6 mW
     - 274.9 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - the same by the design's own bench alone, which binds at a release (bars 26 and 14)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches (design's bench alone)
     - 98.7%, 97.5% (98.5%, 97.1%)
     - 99.2%, 98.3%

Every project check of ``make checks`` passed on that build: pointer and clock reports, the lane data
timed from the PHY's clock pin, SLVT share, flat timing in both modes at both corners (func setup
+11.5 ps, hold +8.6 ps at FF), scan shift through every chain of both levels, the four-state reset
check and the write hop report (longest hop 452.7 um).

What changed
------------

* The reprogram run carries lane 0's 15 kHz antenna 1, whose map entry the remap keeps, and checks a
  section of it after strobe 0 activates the staged map.
* The workload run sends lane 0's 15 kHz sections with 4-bit mantissas, so that lane's write queue
  backs up behind the landing FIFO's credits while a bank is read. The other lanes keep 6-bit mantissas
  and give the throughput figure, which stays 2.26 REs per core cycle.
* The specification's sections Phasor table switch and Cut-through errors say that each whole RE of a
  section's cut last word reaches the rotator and counts for the table switch, and that a cut word with
  no whole RE counts for nothing. The reference model gives those REs, and the reset_apb run checks one
  whole RE on lane 1 and none on lane 2 (case cutRE).
* The design review's section Surviving mutants gives each survivor of both release draws its test or
  reason, and why the lane's design bench stays the top's testbench.

What you receive
----------------

As in release 1.0: ``make views`` collects every hand-off view of both levels in ``build/views``, and the
integration notes list each view. The views are unchanged, since the layouts are.

What is open
------------

* A part whose first bin is not a multiple of four takes the eight antennas of a lane only under 1.98 us
  of lane-to-lane skew, two of them at 2 us, because the realignment's second read of each word costs a
  round (``signoff/pending``, row ``sr2-envelope-realigned-part``). Two attempts found the cause in the
  read schedule; a schedule that reads an antenna's grid words half a round apart would reach about
  2.01 us and is worked out in the run records, but not built.
* Mutant survivors of both release draws are listed in the design review with their test, their reason
  or the case that would show them. At the lane two stay open (the decompressor's bits held at a cut
  word, which needs a link at a tenth of the rate, and an FCS byte capture that no port is known to
  show), and the parser's staged match flag is killed only by the lane's own bench.
* The parser reads a matched map entry's antenna when the O-RAN header arrives, while the
  specification takes the map copies at the lookup; they differ only if a copy changes in the cycle or
  two between them, which the bench never sends. Found by reasoning, not by a test.
* ``make model-selftest`` (outside CI) fails 1 of its 56 checks on release 1.0 and 1.0.1 alike.
* The acceptance run on the routed netlists was made on release 1.0's layout, which this release keeps
  byte for byte, and was not repeated.
* The top meets its +10 ps setup aim by 0.6 ps, after the timing ECO stage.
