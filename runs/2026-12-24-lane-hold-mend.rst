Lane hold mend (issue of the first frame after a reset)
=======================================================

Commits: dba2e46 (bench cases cut_first_*), 154f4b8 (RTL mend), 22bdc2a (the top's scan stitch by clock
net), f3d96c4 (the ports stage's setup swaps), 4163757 (the high-water read of the cut_first rounds, which
is release 1.1.2). All figures from the working build on 2026-12-24, whose stages are rebuilt when their
inputs' content changes; the layout is that of commit f3d96c4, which later commits leave as it is.

Bench cases
-----------

``discards`` run (cases of the ``bank_rewrite`` run), at W = 4 and W = 1:

==================  ==================================  =========================
RTL                 cut_first_power_on, _link, _core    held_start, held_start_core
==================  ==================================  =========================
release 1.1         checked                             FAILED (release 1.1 defect)
release 1.1.1       FAILED: FRAMES 1 against 2,         checked
                    ABORTED_FRAMES 0 against 1
commit 154f4b8      checked                             checked
==================  ==================================  =========================

All twelve bench runs pass on commit 154f4b8 (110 s of processor time on this machine); every unit
bench passes, and lane_block_decode_tb fails with the hold's clear taken out of the decoder.

Layout
------

The lane was laid out again by a new run: flow setup +18.6 ps, hold +8.9 ps after the timing ECO.

The top, laid out again on the new lane views, first routed at hold -38.6 ps on 1,151 scan shift ends
between the write crossbar's FIFO entries (u_write_xbar.g_lane[1].u_fifo.g_entry[10].data[7]/SI from
entry 4), whose gated branches ran 106 ps apart after detailed routing; the 9,421 pads that the routed
repair put in left setup at -81.4 ps, -5.8 ps after the timing ECO, and the ports stage stopped (IFFT
hold 4.4 ps against 5). Moving every clock gate to the middle of its registers made it worse (routed
setup -62.9 ps) and was dropped. Stitching the top's chains one clock net at a time (22bdc2a) routed at
hold +6.3 ps before repair and ended the timing ECO at setup -0.5 ps on one end
(u_apb.request_write_data[121]); the ports stage's two swaps to the fastest threshold (f3d96c4) took it
to +8.5 ps, the stage's slacks setup +7.1 ps and hold +10.3 ps at FF.

Sign-off of commit f3d96c4
--------------------------

* gc_lane, ``make signoff-lane SIGNOFF_ARGS=--record`` (10:58 to 11:15): SIGNOFF PASS, 27 passed. Setup
  +13.6 ps (reg_write_data[5] to reg_write_data_in[5]), hold +8.9 ps at FF (an elastic buffer entry's
  shift path), IR 0.32% VDD and 0.30% VSS, 25.6 mW at TT, mutants 28 of 30 and 19 of 20 (90% and 85% by
  the design's bench alone), coverage 98.7% of lines and 97.7% of branches (98.5%, 97.3% by the design's
  bench alone), 53,594 synthesized cells; equivalence proved, DRC and LVS pass, 0 router violations.
* gc_lane, ``signoff run signoff/gc_lane.toml --release`` (11:15 to 13:01): SIGNOFF PASS, 28 passed.
* ``make gate-acceptance`` on the routed netlists of both levels (10:58 to 11:52): PASS.
* gc_top, ``make signoff-top SIGNOFF_ARGS=--record`` (14:36 to 15:31): SIGNOFF PASS, 29 passed. Setup
  +7.0 ps (g_bank[0] SRAM rd_out[115] to u_readout.gathered_west_hi[115]), hold +10.3 ps at FF
  (u_readout.ifft_data[40] to ifft_data[44], shift), IR 1.07% VDD and 1.32% VSS, 276.9 mW at TT, mutants
  28 of 30 and 16 of 20, coverage 99.2% of lines and 98.4% of branches, 88,373 synthesized cells.
* ``make checks`` (14:36 to 14:56): every check PASS. Flat timing, functional: setup +7.1 ps at SS, hold
  +0.9 ps at FF (``sym_index[2]`` into ``u_symbol_timer.index[2]``, a port budget that the flat analysis
  counts from a lane register's clock); shift: setup +48.9 ps, hold +0.9 ps. core_clk 521.6 ps insertion
  and 70.7 ps skew flat, 30.3 ps in each lane; pointer delay 161.0 ps and spread 74.0 ps; SLVT 8.54% of
  the lane, 1.88% of the top's own cells, 6.16% of the whole; scan shift and the reset check pass;
  longest write hop 391.3 um.
* gc_top with the release bars (``--release``): not run; it takes about 51 minutes and did not fit.

Survivor of the recording run
-----------------------------

The top's recording run of commit f3d96c4 left control mutant 106 alive: lane 0's elastic buffer sets
``abort_pending`` in the hold instead of clearing it, so it writes an abort word in the first cycle that
the write side is back. Release 1.1.1's design review had it killed by ``+test=reset_rx``, whose frames
from start edges 24 to 40 after a link reset's release then counted overflows. With the mend, the block
decoder writes no word of a frame begun in the hold, so no word reaches the buffer in that cycle and no
overflow comes; the abort word is skipped by the parser between frames. It still enters the buffer, and
``EB_HIGH_WATER`` counts it. Commit 4163757 makes each cut_first round read one lane's
``EB_HIGH_WATER`` 100 blocks after its reset, before any frame, and require 0 (lanes 0 and 1 after
power-on, 2 and 3 after link resets, 1 and 2 after core resets).

=================================================  ==========================================
``discards`` run                                   cut_first_power_on, _link, _core
=================================================  ==========================================
commit 4163757, W = 4 (20.6 s) and W = 1 (33.4 s)  checked
the same with the fault put in by hand              FAILED: each probed lane reads 1, expected 0
=================================================  ==========================================

Sign-off of commit 4163757
--------------------------

The layout is unchanged (routed DEFs gc_lane ``fa52e0c8656b01937cb31e25de57be6f``, gc_top
``a4bab61d9c03f8760997869c3695f374``). A fresh clone of commit 2272517 with an empty build folder laid the
lane out again to the same DEF, the same three timing views and the same GDS once the GDS's time stamps
are set aside. The same clone then laid the top out (its route stage from 20:05 beside the lane's
release-bar run, to 20:26) to the same routed DEF, the same final netlist, the same GDS and the same
extraction, time stamps aside.

* The top's ``--release`` run of commit 2272517 (17:08) was stopped at 17:32 for the new bench.
* ``make gc_top-layout`` and then ``make -j2 signoff-lane signoff-top SIGNOFF_ARGS=--record`` (17:32):
  the layout stages were all up to date. gc_lane: SIGNOFF PASS, 27 passed, to 18:03, with the same
  figures as on commit f3d96c4 (setup +13.6 ps, ``reg_write_data[5]`` into ``reg_write_data_in[5]``; hold
  +8.9 ps FF; mutants 28 of 30 and 19 of 20, 27 and 17 by the design's bench alone; coverage 98.7% and
  97.7%, 98.5% and 97.3% by the design's bench alone). The top's run beside it was killed for memory at
  about 17:45, while the lane's mutant and netlist benches compiled; the two levels' sign-off runs do not
  fit side by side on this machine's 47 GB.
* ``signoff run signoff/gc_top.toml --record`` alone (18:09 to 19:04): SIGNOFF PASS, 29 passed. Setup
  +7.0 ps, hold +10.3 ps FF, IR 1.07% VDD and 1.32% VSS, 276.9 mW, mutants 28 of 30 and 17 of 20
  (mutant 106 caught by ``+test=bank_rewrite``), coverage 99.2% and 98.4%, bench runs 83 s.
* ``signoff run signoff/gc_top.toml --release`` (19:08 to 19:59): SIGNOFF PASS, 30 passed; every
  recorded figure matched the record, mutants 28 of 30 and 17 of 20 by the design's bench, coverage
  99.2% and 98.4%.
* ``make checks`` beside it (19:08 to 19:29): every check PASS, with the figures of commit f3d96c4's
  layout: flat functional setup +7.1 ps (``u_readout.gathered_west_hi[115]``) and hold +0.9 ps at FF
  (``sym_index[2]``), shift +48.9 ps and +0.9 ps; core_clk 521.6 ps and 70.7 ps flat, 30.3 ps in each
  lane; rx_clk 281.7 ps and 38.2 ps; pointer 161.0 ps and 74.0 ps; SLVT 8.54%, 1.88% and 6.16%; scan
  shift through 4 chains (18,933 registers) and 21 chains (106,080 registers); reset check; longest write
  hop 391.3 um.
* ``signoff run signoff/gc_lane.toml --release`` (20:05 to 20:26): SIGNOFF PASS, 28 passed; mutants 27
  of 30 and 17 of 20 by the design's bench alone.
* ``make gate-acceptance`` (20:27 to 21:25): PASS. The netlist bench built in 1,511 s; the acceptance run
  on the RTL and on the routed netlists of both levels (seed 1, 1,228 s) passed every phase, SR2, SR2r
  and SR2b, bit-exact.
* ``make bench`` (20:40, its own build folder): 12 of 12 runs pass, 120 s of processor time; the
  acceptance run's longest transit 37 cycles (lane 1).
