Acceptance reports
==================

Both reports come from the release candidate, commit 19a2ca0, built from a clean checkout with an empty
build folder on 2026-12-22 (layout of the top from 03:38, of the lane from 02:56).

Acceptance testbench run
------------------------

The acceptance run sends 1-PRB 30 kHz sections from all eight antennas of every lane, in the sender order
of the specification's arrival envelope, with lanes at -100, -40, +40 and +100 ppm and 2 us of
lane-to-lane skew, and checks the output stream bit for bit against the reference model. Its second part
sends lane 3 400 cycles past the envelope and checks that the lost words are counted as drops and read
out as zeros. ``make gate-acceptance`` ran the same test on the RTL and on the routed netlists of both
levels (the top's with the lane's placed four times, cell models of the kit), at 04:00. The netlist run
took 232 s of simulation for 31 us after a build of 1,227 s (5.6 GB at its peak).

RTL, first part::

    SUMMARY lane 0: ppm -100, skew 0 cycles (0 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill 0 to 1, least margin 3106 cycles
    SUMMARY lane 1: ppm -40, skew 983 cycles (666 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill 0 to 1, least margin 2123 cycles
    SUMMARY lane 2: ppm 40, skew 1966 cycles (1333 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill 0 to 1, least margin 1140 cycles
    SUMMARY lane 3: ppm 100, skew 2950 cycles (2000 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill 0 to 1, least margin 156 cycles

Routed netlists, first part::

    SUMMARY lane 0: ppm -100, skew 0 cycles (0 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill (low end not probed) to 1, least margin 3106 cycles
    SUMMARY lane 1: ppm -40, skew 983 cycles (666 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill (low end not probed) to 1, least margin 2123 cycles
    SUMMARY lane 2: ppm 40, skew 1966 cycles (1333 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill (low end not probed) to 1, least margin 1140 cycles
    SUMMARY lane 3: ppm 100, skew 2950 cycles (2000 ns), sections 248, words 912, drops 0, overflows 0, elastic buffer fill (low end not probed) to 1, least margin 156 cycles
    [22399] DROP_OUT_OF_PART = 0
    [22517] DROP_OUTSIDE_WINDOW = 0
    [22635] DROP_SLOT_FULL = 0
    [22871] RELEASE_COUNT = 1
    [22989] UNDERRUN = 0

Second part, both runs: lane 3 at 3,350 cycles of skew loses 247 words, all counted as drops, 243 of them
sure by the model's figures and 4 of 10 undecided words within 40 cycles of their bound, each read out as
zeros. Both runs end in BENCH PASS, bit-exact. No buffer or window overflowed. The runs print the same
lines but for the elastic buffer's lowest fill, which the RTL run reads through a probe inside the
design that the netlist does not keep, and the cycle stamps.

Pointer report
--------------

``make checks`` (part of ``make signoff``, from 05:20) timed every Gray pointer bus of every lane, in both
directions, on the routed and extracted layout of the same build, from the launching clock pin to the
first synchronizer flop. The flat top, slow corner::

    u_lane0/u_elastic_buffer.u_read_pointer_sync     slow         150.4    500 PASS         49.8    120 PASS
    u_lane0/u_elastic_buffer.u_write_pointer_sync    slow         149.3    500 PASS         45.6    120 PASS
    u_lane1/u_elastic_buffer.u_read_pointer_sync     slow         150.4    500 PASS         49.8    120 PASS
    u_lane1/u_elastic_buffer.u_write_pointer_sync    slow         149.3    500 PASS         45.6    120 PASS
    u_lane2/u_elastic_buffer.u_read_pointer_sync     slow         150.4    500 PASS         49.8    120 PASS
    u_lane2/u_elastic_buffer.u_write_pointer_sync    slow         149.3    500 PASS         45.6    120 PASS
    u_lane3/u_elastic_buffer.u_read_pointer_sync     slow         150.4    500 PASS         49.8    120 PASS
    u_lane3/u_elastic_buffer.u_write_pointer_sync    slow         149.3    500 PASS         45.6    120 PASS

The columns are the bus, the corner, its longest delay in ps against 500 ps, and its bit spread in ps
against 120 ps. The fast corner reads every bus shorter. Every bus of all four lanes meets both bounds.
