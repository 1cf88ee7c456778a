Release 1.0.1: bench tests and the release runs
===============================================

Release 1.0.1 is commit 6c3f232. It changes the testbench, the reference model and the
specification's phasor table rule for cut words; RTL, constraints, flow and sign-off configuration are
those of release 1.0 (commit 19a2ca0), and both routed DEFs are byte for byte those of the
repeatability builds in the closure record (gc_top ``a5c1137c0fad9e74580f96efe5f8ad9e``, gc_lane
``aa381e3e0519856b58f5efd4ae47b0eb``), now from a third build, in a clean checkout of commit 446fcf4
laid out from 17:14.

Lane survivors of the release draw
----------------------------------

The lane's mutant run of 17:04 on commit 446fcf4 (``signoff run signoff/gc_lane.toml --only mutants``)
caught 24 of 30 with the design's bench alone. Each of the six was reproduced by hand in a copy of the
RTL and run in the simulator against the changed bench before it was counted as killed:

================================================  ==========================================  ==============
Mutant                                            Test                                        Outcome
================================================  ==========================================  ==============
lane_regs: staged bit 80 stuck at 1 on activate   reprogram: lane 0's 15 kHz antenna 1,       killed
                                                  entry 3, after strobe 0
word pack: entry 4's gate test enable inverted    workload: lane 0's 15 kHz at 4-bit          killed
                                                  mantissas                                   (DROP_SLOT_FULL)
word pack: entry 12 written at every push         as above                                    killed
decompressor: bits held stuck at 256              reset_apb, case cutRE                       open
parser: staged match flag taken in every state    none in gc_tb (see the design review)       open
FCS check: byte 0 also taken from the first word  none                                        open
================================================  ==========================================  ==============

A first try at the word-pack pair sent lane 0's 15 kHz and 30 kHz both at 3-bit mantissas: the clean
design overflowed lane 0's elastic buffer twice, as the specification's Line-rate bursts section warns
for long runs of narrow mantissas, so only the 15 kHz sections went narrow. The same sections at 3 bits
and at 4 bits both killed the pair; 4 bits was kept. The staggered run with lane 0's 30 kHz at 3 bits
killed neither, since its lanes never meet on a bank.

The cut-word case first took lanes 0 and 1. It killed the top's lane-1 partial-count mutant but left
lane 0's fill pending to the end of the run, which hid the rotator mutant that keeps lane 0's 15 kHz copy
out of step (PHASOR_STATUS then reads pending either way); the lane's mutant run of 18:28 showed it as a
new survivor. The case moved to lanes 1 and 2 (commit 6c3f232), and lane 2 takes the table with a
dropped RE after its symbol 27. A probe of the first form printed the decompressor's issue of lane 0's
cut word: count 0, 16 bits held, taken with the section's start, which is why the bits-held mutant stays
open.

``gc_lane_tb`` as the lane's design bench was tried in a scratch copy of the configuration, with the
lane wrapped once as ``dut.u_lane`` as sign-off requires (not committed): bench and coverage passed on
its own, mutants caught 25 of 30 and 17 of 20, missing the register write enable, the overflow counter's
Gray code and the rotator copy mutants that ``gc_tb`` catches. The lane's design bench stays ``gc_tb``.

``signoff run signoff/gc_lane.toml --only bench,mutants,coverage`` on commit 6c3f232 from 18:46 (it ran
beside the first minutes of the release's lane sign-off run, which started at 18:51)::

    PASS  mutants      2 of 2 items passed, 614 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 1 (all): rtl/lane_bfp_decompress.sv:286: u_decompress.bits_kept_accept[8] stuck at 1 ...
            note: survivor 21 (all): rtl/lane_fcs_check.sv:99: u_fcs_check.first_placement[5] stuck at 1
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/lane_word_pack.sv:61: '2'(j) < start_position' inverted ...

Other findings
--------------

* ``make model-selftest`` fails 1 of its 56 checks, "word 127 of lane 1 antenna 5 waits for round 0's
  end", on commit 446fcf4 as on 6c3f232. It is outside CI and was not fixed; it stays a listed miss.
* The reset_apb run's comment says the fill runs across the register port's reset. A probe shows the
  commit between cycles 2,100 and 2,460, before the reset at about 2,750, so the fill has ended by then.
  The run's checks do not depend on it; the comment was left as it is.
* The unit benches (``make unit``) pass on commit b68cc45.

Release runs
------------

A fresh clone of commit 6c3f232 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
from 18:47: the lane's layout to 18:50, its sign-off run from 18:51 to 19:07 (SIGNOFF PASS), then the
top's layout and sign-off run and ``make checks``.

The top's layout ran from 19:08 to 19:19 and its sign-off run from 19:20 to about 20:02 (SIGNOFF PASS, 29 checks
passed). Both runs wrote their figures to ``runs/signoff.csv``; only the power figures moved, since the
workload run changed (lane 25.9 to 25.6 mW, top 276.5 to 274.9 mW). Excerpts of the two reports::

    SIGNOFF PASS gc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      slack setup/func/SS 0.015992 ns, phs_data[16] to phs_data_in[16]$_DFF_P_/D
      slack hold/func/FF 0.008919 ns, u_elastic_buffer.g_entry[30].entry_word[18] to g_entry[29]
      mutants all 93.333 %, 28 of 30 caught; 90.0% by the design's own bench alone
      mutants control 95 %, 19 of 20 caught; 85.0% by the design's own bench alone
      coverage lines 98.695 %, branches 97.5 %; 98.5% and 97.1% by the design's own bench alone
      ir drop/VDD 0.39043 %, drop/VSS 0.31814 %

    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      slack setup/func/SS 0.010611 ns, u_lane0/wr_data[63] to u_write_xbar.g_lane[0].u_field_pipe.stage[63]
      slack hold/func/FF 0.00969 ns, u_readout.gathered_east_lo[68] to u_write_xbar.g_data[2].east_data[28]/SI
      mutants all 93.333 %, 28 of 30 caught (survivors: a lane counter's upper half, the landing FIFO's
        head valid reset value)
      mutants control 85 %, 17 of 20 caught (survivors: rotator entry 11 of the first copy, the FCS
        check's tail count, the decompressor's width latched at every cycle)
      coverage lines 99.179 %, branches 98.258 %
      ir drop/VDD 1.0736 %, drop/VSS 1.1354 %

The top's partial-count mutant of lane 1, a survivor of release 1.0, is caught by reset_apb now. The
top has no extra bench, so its figures are the design's bench's own.

Release bars
------------

On the same build, ``signoff run signoff/gc_lane.toml --release --out build/signoff/gc_lane_release`` ran
alone from 20:20 to 20:37::

    PASS  mutants      2 of 2 items passed, 800 s
      all 90 % (at least 85), 27 of 30 caught (6 others proved equivalent)
      control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Then ``signoff run signoff/gc_top.toml --release --out build/signoff/gc_top_release`` ran alone from
20:38 to 21:22::

    PASS  mutants      2 of 2 items passed, 1940 s
      all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
      control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs read setup and hold as the recording runs did (lane +16.0 ps and +8.9 ps, top
+10.6 ps and +9.7 ps), and every figure that they measured matched ``runs/signoff.csv``.
