Release 1.1
===========

Release 1.1 is commit c8e9059. Its runs come first below; the runs of the first candidate, commit
dc5af0c, which failed the project's flat timing check, follow under their own headings.

Recording run of commit c8e9059
-------------------------------

Commit c8e9059 was cloned into ``/work/rel3`` with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran from 08:15 on 2026-12-23: lane layout, the lane's sign-off run (from about
08:18), top layout, the top's sign-off run (from about 08:49), then the project's checks, to 09:44. The
routed DEFs are gc_lane ``aa381e3e0519856b58f5efd4ae47b0eb`` (release 1.0.1's) and gc_top
``c3ecf65a86db1750443f6d02b05221f4`` (port paths run Q6's); the top's timing ECO stage wrote the same
database as the first candidate's (``eco.odb`` md5 ``629abbcd``), and the ports stage then reported::

    == gc_top: nets routed again 45, router violations 0
    == gc_top: slacks: slow setup 4.6 hold 37.9 fast setup 118.0 hold 10.1
    == gc_top: worst hold of the ports ifft_* at the fast corner: 21.6 ps (ifft_valid)

(the flow's two-corner figures; sign-off reads ``sym_index[0]``, the 4.6 ps, at +13.9 ps). Sign-off::

    SIGNOFF PASS gc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gc_top figures: synth_cells=88831 placed_cells=169967 setup_slack_ns=0.010667 hold_slack_ns=0.010122
      power_mw=275.77 ir_drop_pct=1.135 utilisation_pct=56.4 rtl_simulation_s=53.5

The top's worst setup end is ``u_readout.gathered_west_lo[79]`` (+10.7 ps), then
``u_write_xbar.outside_window[3]`` (+12.1 ps); the worst hold end is
``u_write_xbar.g_data[0].west_data[49]/SI`` at FF (+10.1 ps). The top's own placed cells are 169,967,
84 fewer than the first candidate's 170,051; synthesis is unchanged at 88,831.

``make checks`` then passed every check on that build (excerpts)::

    pointer_report_gc_lane: PASS      150.3 ps delay, 49.7 ps spread at the slow corner
    pointer_report_gc_top: PASS       150.3 ps, 49.7 ps (all 8 buses, flat)
    core_clk  86788  476.0  501.3  548.1  650 PASS  72.1  120 PASS    (top, flat, slow)
    rx_clk1   rx_data1*  slow  setup  50.9 PASS;  rx_clk2  rx_data2*  fast  hold  33.7 PASS
    gc_top     own  169967  3066  1.80%  25.00%  PASS
    gc_top   whole  446155 24022  5.38%  25.00%  PASS
    func     slow    setup         9.4          0.0 PASS
    func     fast    hold          8.9          0.0 PASS
    shift    slow    setup        54.5          0.0 PASS
    shift    fast    hold          8.9          0.0 PASS
    scan-chains: 21 chains, 106128 registers;  scan-shift: PASS (lane 4 chains, top 21)
    reset-check: PASS
    hop_report: longest hop 408.3 um (limit 500 um)

Release bars of commit c8e9059
------------------------------

``signoff run signoff/gc_lane.toml --release --out build/signoff/rel_gc_lane`` on the same build, from
09:49, alone on the machine::

    SIGNOFF PASS gc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

By the design's own bench the lane catches 27 of 30 drawn mutants and 17 of 20 in control (bars 26 and
14), with 98.5% of lines and 97.1% of branches covered; the survivors are those of release 1.0.1 (the
decompressor's bits held at a cut word, the parser's staged match flag, the FCS byte-0 capture; in
control a decompressor slot shift, a word packer case and the rotator's subframe flag).

``signoff run signoff/gc_top.toml --release --out build/signoff/rel_gc_top`` on the same build, from
10:04 after the lane's run, alone on the machine, to 10:44::

    SIGNOFF PASS gc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It catches 28 of 30 and 17 of 20 mutants by the design's own bench, with the survivors of the first
candidate (a lane counter's upper half, the landing FIFO's head valid reset, and in control a rotator
entry, the FCS check's tail count and the decompressor's accept start), and covers 99.2% of lines and
98.3% of branches. Setup +10.7 ps and hold +10.1 ps at FF, as in the recording run; the bench's runs
took 51 s.

Acceptance on the routed netlists of commit c8e9059
---------------------------------------------------

``make gate-acceptance`` ran on the same build after both release runs, from 10:44 to 11:21: the bench was
built in 1,063 s (5.7 GB at its peak), the RTL run passed, and the netlist run, with seed 1, passed every
phase bit-exact, the realigned one (SR2r, the 30 kHz part at bin 11) included::

    gate-acceptance: top netlist /work/rel3/build/gc_top/final.v (169967 cell lines)
    gate-acceptance: seed 1 took 866 s for 141us, peak memory 46 MB
      case SR2r: the same traffic with the 30 kHz part at bin 11, words sent right after the odd grid
      word's read, bit-exact with no drop checked
      BENCH PASS
    gate-acceptance: PASS

The netlist bench has no landing-FIFO probe, so it prints the transit as not measured; the RTL run
beside it measures the longest transit at 36 cycles in the aligned part and 37 in the realigned one
(lane 1), 63 cycles below the 100-cycle allowance. Lane 3 of the envelope-break phase loses 247 words on
both, each counted as a drop.

The floorplan and scan targets (``make gc_top-check gc_lane-check``) passed on the same build: fixed
outline, pins in order, four lanes on the south edge, eight mirrored bank pairs, every flop on a chain
but the synchronizers and the spare flops. The top placed 636 spare cells in 77 clusters (0.50% of
127,348 logic cells at global placement), the lane 289 in 35.

First candidate, commit dc5af0c
-------------------------------

Commit dc5af0c was cloned into ``/work/rel`` with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran from 00:28 on 2026-12-23: lane layout, the lane's sign-off run, top layout,
the top's sign-off run, then the project's checks. Both levels' routed DEFs are those of the working
builds: gc_lane ``aa381e3e0519856b58f5efd4ae47b0eb`` (release 1.0.1's), gc_top
``50eb464e6f84c9d8adb1d6803db04851`` (run C9 of the carried words). The top's timing ECO stage read
+9.4 ps setup and +10.1 ps hold at FF, as in C9::

    SIGNOFF PASS gc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup end at sign-off is a gather register of the read-out (+10.7 ps), then
``outside_window[3]`` (+12.1 ps); its output ends meet setup by +60 ps (``ifft_data[17]``). The top's
mutant survivors are those of release 1.0.1 (a lane counter's upper half, the landing FIFO's head valid
reset, and in control a rotator entry, the FCS check's tail count and the decompressor's accept start);
none lies in the changed logic. The bench's runs take 63 s in sign-off's figure, against 29 s before,
because the acceptance run's realigned phase simulates 46 rounds of 3,200 cycles.

Project checks of the first candidate
-------------------------------------

``make checks`` stopped at its first failure, the flat timing of the functional mode at the slow corner::

    func     slow    setup        -6.2        -10.4 FAIL
    func     slow    hold         25.4          0.0 PASS
    func     fast    setup       145.6          0.0 PASS
    func     fast    hold          0.6          0.0 PASS

The failing path is the IFFT output ``ifft_data[17]``: its flop drives the port through three hold
buffers that the repairs added (``hold102237``, ``hold104375``, ``hold104376``, 97 ps at the slow corner).
The flat analysis takes the port's clock from a register inside lane 0 (454.7 ps of insertion), and
sign-off's hierarchical run, which sees the lanes through their timing views, passes the same path by
+60 ps; the two differ by 66 ps on this path, and the flat one fails it by 6.2 ps. At the fast corner the port keeps +93 ps of hold with the
buffers, and about +53 ps without them (the worst IFFT output holds +37 ps), so they are not needed. No
fix was made in this release: removing them is a change to the routed top, which would need the top's
whole sign-off and release runs again. Up to that stop the other checks passed: pointer report, clock
report (core_clk 542.9 ps insertion and 69.5 ps skew flat, 43.2 ps in each lane), the lane data timed
from the PHY's clock pin, and the SLVT share (1.80% of the top's own cells, 5.38% of the whole block).

After both release runs, ``make -k checks`` ran the rest on the same build from 02:55: flat timing of
the shift mode (setup +55.6 ps, hold +0.6 ps at FF), scan shift through all 4 chains of the lane and all
21 of the top (106,128 registers, 256 bits each, none wrong), the four-state reset check and the write hop
report (longest hop 408.3 um) all passed, and the functional flat timing failed again as above. The flat
hold at FF, +0.6 ps in both modes, is the ``sym_index[0]`` input into the symbol timer (+8.6 ps in
release 1.0.1).

Release bars of the first candidate
-----------------------------------

``signoff run signoff/gc_lane.toml --release`` on the same build, from 01:54, alone on the machine::

    SIGNOFF PASS gc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

By the design's own bench the lane catches 27 of 30 drawn mutants (survivors: the decompressor's bits
held at a cut word, the parser's staged match flag, the FCS byte-0 capture).

``signoff run signoff/gc_top.toml --release`` on the same build, from about 02:11 after the lane's run,
alone on the machine::

    SIGNOFF PASS gc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It catches 28 of 30 and 17 of 20 mutants by the design's own bench, with the survivors of the recording
run. Setup +10.7 ps and hold +10.1 ps at FF, as in the recording run.

Acceptance on the first candidate's routed netlists
---------------------------------------------------

``make gate-acceptance`` ran on the same build from 02:55, beside the project's checks: the bench was built
in 1,168 s (5.7 GB at its peak), the RTL run passed (45.5 s of processor time), and the netlist run, with
seed 1, passed both phases bit-exact::

    gate-acceptance: seed 1 PASS
    gate-acceptance: PASS

The netlist bench has no landing-FIFO probe, so it prints the transit as not measured and counts 0 words
in the realigned phase's new-only interval; the RTL run counts 40 on every lane and measures transits of
36 or 37 cycles. Lane 3 of the envelope-break phase loses 247 words on both, each counted as a drop.
