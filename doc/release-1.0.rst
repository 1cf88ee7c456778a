Akagera-GC release 1.0
======================

Release 1.0 of Akagera-GC is the design of commit 19a2ca0. A clean checkout of that commit with an
empty build folder was synthesized, laid out and signed off on 2026-12-22 by ``make signoff
SIGNOFF_ARGS=--record``, and gave SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - gc_lane
     - gc_top
   * - setup at SS, 678 ps
     - +16.0 ps
     - +10.6 ps
   * - hold, worst corner
     - +8.9 ps
     - +9.7 ps
   * - static IR drop
     - 0.39%
     - 1.15%
   * - power at TT, workload run
     - 25.9 mW
     - 276.5 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.7%, 97.5%
     - 99.2%, 98.3%

Both acceptance reports meet their bounds on that build: every Gray pointer bus reaches its first
synchronizer flop within 150.4 ps with a bit spread of 49.8 ps, against 500 ps and 120 ps, and the
acceptance run at -100, -40, +40 and +100 ppm and 2 us of lane-to-lane skew is bit-exact on the RTL and
on the routed netlists, with no buffer or window overflow and no drop (see the run record of the
acceptance reports).

What you receive
----------------

``make views`` collects every hand-off view of both levels in ``build/views``: the routed databases,
the GDS (the top with its lanes merged in), the routed netlists with scan, SPEF at the slow and fast
corners, LEF abstracts, Liberty at the slow, typical and fast corners, one standalone SDC per level, mode
and corner, the pin order of each level and its scan chains. The integration notes list each view and
what rests on an estimate. The ECO guide describes the timing ECO stage and the functional ECO procedure
on the frozen layout.

What is open
------------

* A part whose first bin is not a multiple of four takes the eight antennas of a lane only under 1.98 us
  of lane-to-lane skew, two of them at 2 us, because the realignment's second read of each word costs a
  round (``signoff/pending``, row ``sr2-envelope-realigned-part``).
* Mutant survivors at both levels are listed in the design review with their test, their reason or the
  case that would show them.
* The release bars of ``signoff run --release`` are not met at the lane: its mutant check counts only
  the design's own bench there, which catches 24 of 30 against 26; the lane's own bench, an extra bench
  that counts in a normal run, brings it to 28. The top was not run with the release bars. The closure
  record has the outcome.
