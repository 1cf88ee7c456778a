Release 1.1.1
=============

Release 1.1.1 is commit d375ae7. It mends two defects of release 1.1 in the RTL, makes two of the
project's checks measure what the requirements bound, and lays out both levels again. The development
layout of 2026-12-24 came first; the recording run of the fresh clone follows.

Release discards
----------------

``gc_read_window`` took a discard's start from the high bound as it stood in the release cycle and its
length from the words left, registered a cycle earlier. When the round's last read (or block 0's high
event, for the passed blocks' 15 kHz bound) fell in the strobe's cycle 2, the start had moved and the
length had not, so the discard ran one word (15 kHz) or two (30 kHz) past its end and cleared words
that a later read uses. The words left are now registered from the bound as that read or event leaves
it (commit 6b57ecd), so length and start always come from one bound, in both numerologies, both discard
sets and the hit flags of the release's own read.

Held start blocks
-----------------

A start block that arrived while a lane's elastic buffer was held left the block decoder in a frame, and
the next start block ended that frame with an abort word marked first. The buffer, dropping up to the
next first word, stored it as a frame start, and the parser counted a frame and an aborted frame. The
buffer now takes a first-marked abort word for no frame start while dropping (commit 6b57ecd).

The bench's ``discards`` cases (commit 57dd943) hold both mends to the specification, from grid words,
``UNDERRUN`` and the lane counters. They run in the ``bank_rewrite`` run after its own cases, from a
fresh reset, because sign-off takes at most 12 runs: a first recording run with ``discards`` as a 13th
run stopped in the design group (``bench/runs: 13 runs (at most 12)``). The W = 1 script runs them as
``discards``. Each case fails on the RTL of release 1.1 and passes on the mended RTL, at W = 4 and at
W = 1:

==================  ===================================================  ==========================
Case                Before the mend                                      After
==================  ===================================================  ==========================
cut_second_half     grid word 64 of 32 antennas zero in REs 0 and 1,     checked, ``UNDERRUN`` 832
                    ``UNDERRUN`` 864 against 831 to 832
cut_passed_block    antenna 0's grid word 64, ``UNDERRUN`` 1249 against  checked, 1216
                    1215 to 1216
cut_next_symbol     next symbol's words 0 and 1 read as zeros,           checked, 11360
                    ``UNDERRUN`` 11488 against 11356 to 11360
held_start          two pairs on each lane: ``FRAMES`` 4,                checked, 2, 0, 2
                    ``ABORTED_FRAMES`` 2, ``UNKNOWN_EAXC`` 2
held_start_core     ``FRAMES`` 2, ``ABORTED_FRAMES`` 1, ``UNKNOWN_EAXC`` 1  checked, 1, 0, 1
==================  ===================================================  ==========================

With the strobe one cycle earlier or later the three cut cases pass on the old RTL too, so they test
this defect. Not tested: the 15 kHz slots of blocks 1, 2, 15, 29 and 30 in cycle 2, and a first block
that the restarted descrambler garbles into a start. The run adds about 38,000 core cycles (8.2 s of
processor time at W = 4), and the lane's sign-off runs them as well, in the same run.

Pointer spread
--------------

The pointer report took each bit's launching clock arrival off its data arrival, so the skew of both
clock trees dropped out of the spread. It now takes each bit's arrival at its first-stage flop against
that flop's own clock arrival, pairs late data with an early capturing edge, and credits the derate of
the clock path that two bits share (commit 7b4ac1d). Two generated self-test cases delay one launching
or one first-stage clock by 177.6 ps at the slow corner with the data paths unchanged: the old report
passed both with an 11.5 ps spread, the new one fails them (190.1 and 190.0 ps against 120 ps). On the
development layout (slow corner; the fast corner reads 34.1 and 29.2 ps):

=============  ==========  =================  =================
Bus            Delay       Spread, old        Spread, new
=============  ==========  =================  =================
read pointer   156.7 ps    57.8 ps            76.1 ps
write pointer  169.9 ps    64.1 ps            65.6 ps
=============  ==========  =================  =================

The flat top reads the same figures, to 0.1 ps, on every lane's buses.

Flow gate
---------

CI's flow gate took setup and hold from the timing ECO's report, while at the top the ports stage changes
the layout after it. The gate now reads the last of the eco and ports stages in each level's stage list
(commit 93568fe). A self-test case with a clean ECO report and -3.2 ps of setup in the ports report
passed the old gate (setup 10.2 ps) and fails the new one with ``flow-gc_top-setup missed``.

Development layout
------------------

Both levels were laid out on the working tree of commit 6b57ecd from 00:50. The lane's timing ECO ended
at +3.8 ps of setup and +9.2 ps of hold at FF, short of its 10 ps setup target on 14 symbol and phasor
input registers (``phs_index_in[2]`` worst). Each carries three hold buffers after its port buffer, but
meets hold at FF by 26.8 ps, where 5 ps is the target: the pads went in at the tree and global-route
stages on estimates, and no later stage takes a pad off. The top's ECO ended at +8.2 ps and +9.1 ps.

The top's ports stage then stopped: ``no hold pads found on the ports ifft_*``. The new top carries no
pads on its IFFT outputs, and the stage's six buffer swaps named instances of release 1.1's layout. The
stage now leaves a layout without pads or swaps as it is, and reads swaps only from a file that
``PORT_SWAPS`` names (commit c831800); release 1.1's swaps are kept in ``eco/port_swaps_release_1.1.tcl``.
It reported::

    hold pads taken off the ports ifft_*: 0 buffers on 0 of 136 ports
    no pads or swaps, layout unchanged
    slacks: slow setup 8.2 hold 31.8 fast setup 137.4 hold 9.1
    worst hold of the ports ifft_* at the fast corner: 19.2 ps (ifft_first)
    input sym_index[2]: setup 17.0 ps at the slow corner

``signoff run --only timing`` read the lane at +4.2 ps of setup (SS) and +9.2 ps of hold (FF), and the
top at +7.2 ps and +9.1 ps. The top's worst setup end is ``u_symbol_timer.index[1]`` from
``sym_index[1]``, a hold buffer and four buffers across the strip, with the port budget counted from a
bank register's clock (494.8 ps) against 428.6 ps at the timer's register; the flat analysis reads the
same path at +6.6 ps. Both levels meet the limit and miss the project's aim of +10 ps. ``make checks``
passed on this layout.

Recording run of commit d375ae7
-------------------------------

A first recording run on a fresh clone of commit 57dd943 was stopped by hand to add the new bench run
to the lane's sign-off list (commit 2146c53). The second, on a fresh clone of that commit, stopped in
the lane's design group::

    FAIL  design       13 of 14 items passed, 45 s
            fail bench/runs: 13 runs (at most 12)

so the cases moved into ``bank_rewrite`` (commit d375ae7). Commit d375ae7 was cloned into
``/work/rel5`` with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` ran from 02:51:
lane layout, the lane's sign-off run, top layout, the top's sign-off run (from about 03:27), then the
project's checks, to 04:28. The routed DEFs, gc_lane ``ad0e26ce38fa856fe02b92b3f9fa42c9`` and gc_top
``f6a1a3cbfc86708cde8d9aaef7aa313a``, are those of the development layout. Sign-off::

    SIGNOFF PASS gc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    gc_lane figures: synth_cells=53623 power_mw=25.512 setup_slack_ns=0.004159 hold_slack_ns=0.009191
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gc_top figures: synth_cells=88415 placed_cells=167289 setup_slack_ns=0.007225 hold_slack_ns=0.009147
      power_mw=276.37 ir_drop_pct=1.278 utilisation_pct=56.4 rtl_simulation_s=77.5

The top's worst setup end is ``u_symbol_timer.index[1]`` from ``sym_index[1]`` (+7.2 ps), its worst hold
end ``u_apb.g_apply[3].u_apply.stage[2]/SI`` at FF (+9.1 ps). Mutants: the lane 28 of 30 and 19 of 20
(27 and 17 by the design's bench alone), the top 28 of 30 and 17 of 20, with the survivors of release
1.1. ``make checks`` then passed every check (excerpts)::

    u_lane0/u_elastic_buffer.u_read_pointer_sync     slow   156.7  500 PASS   76.1  120 PASS
    u_lane0/u_elastic_buffer.u_write_pointer_sync    slow   169.9  500 PASS   65.6  120 PASS
    core_clk                 86736    455.5    471.9     505.0    650 PASS       49.5    120 PASS
    rx_clk0    rx_data0*    fast    hold         41.2 PASS;  rx_clk1  rx_data1*  slow  setup  48.5 PASS
    gc_top     own          167289       3475    2.08%   25.00%  PASS
    gc_top     whole        441085      23283    5.28%   25.00%  PASS
    func     slow    setup         6.6          0.0 PASS
    func     fast    hold          9.1          0.0 PASS
    shift    slow    setup        33.7          0.0 PASS
    scan-chains: 21 chains, 106076 registers;  scan-shift: PASS (lane 4 chains, top 21)
    reset-check: PASS
    hop_report: longest hop 442.7 um (limit 500 um)

========================  ===================  ===================
Figure                    Release 1.1          Release 1.1.1
========================  ===================  ===================
lane setup, hold          +16.0 ps, +8.9 ps    +4.2 ps, +9.2 ps
top setup, hold           +10.7 ps, +10.1 ps   +7.2 ps, +9.1 ps
flat setup, hold          +9.4 ps, +8.9 ps     +6.6 ps, +9.1 ps
core_clk flat             548.1 ps, 72.1 ps    505.0 ps, 49.5 ps
pointer spread            49.7 ps (launch      76.1 ps (both trees
                          clock taken off)     counted)
top cells                 88,831 and 169,967   88,415 and 167,289
power, IR                 275.8 mW, 1.14%      276.4 mW, 1.28%
========================  ===================  ===================

Release bars and netlist acceptance
-----------------------------------

On the same build, from 04:28, ``signoff run signoff/gc_lane.toml --release`` and ``make gate-acceptance``
ran side by side::

    SIGNOFF PASS gc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

By the design's own bench the lane catches 27 of 30 drawn mutants and 17 of 20 in control (bars 26 and
14), with 98.5% of lines and 97.1% of branches covered. ``make gate-acceptance`` passed on the routed
netlists at 05:27, every acceptance phase bit-exact, the realigned part at bin 11 included (netlist bench
built in 1,905 s, 5.7 GB at peak).

The top's ``signoff run --release``, started at 04:28 beside them, was killed by the kernel for memory at
about 04:34, while the netlist bench was being compiled with four jobs (its log ends after the coverage
group). It ran again alone from 05:38 to 06:29::

    SIGNOFF PASS gc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with 28 of 30 mutants and 17 of 20 in control caught, and 99.2% of lines and 98.3% of branches covered.
