Lane hold mend (issue of the first frame after a reset)
=======================================================

Commits: dba2e46 (bench cases cut_first_*), 154f4b8 (RTL mend), 22bdc2a (the top's scan stitch by clock
net), f3d96c4 (the ports stage's setup swaps). All figures from the working build of commit f3d96c4 on
2026-12-24, whose stages are rebuilt when their inputs' content changes.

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

Sign-off
--------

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
