Release 1.1
===========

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

Project checks
--------------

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

Release bars
------------

``signoff run signoff/gc_lane.toml --release`` on the same build, from 01:54, alone on the machine::

    SIGNOFF PASS gc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

By the design's own bench the lane catches 27 of 30 drawn mutants (survivors: the decompressor's bits
held at a cut word, the parser's staged match flag, the FCS byte-0 capture).

``signoff run signoff/gc_top.toml --release`` on the same build, from about 02:11 after the lane's run,
alone on the machine::

    SIGNOFF PASS gc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It catches 28 of 30 and 17 of 20 mutants by the design's own bench, with the survivors of the recording
run. Setup +10.7 ps and hold +10.1 ps at FF, as in the recording run.

Acceptance on the routed netlists
---------------------------------

``make gate-acceptance`` ran on the same build from 02:55, beside the project's checks: the bench was built
in 1,168 s (5.7 GB at its peak), the RTL run passed (45.5 s of processor time), and the netlist run, with
seed 1, passed both phases bit-exact::

    gate-acceptance: seed 1 PASS
    gate-acceptance: PASS

The netlist bench has no landing-FIFO probe, so it prints the transit as not measured and counts 0 words
in the realigned phase's new-only interval; the RTL run counts 40 on every lane and measures transits of
36 or 37 cycles. Lane 3 of the envelope-break phase loses 247 words on both, each counted as a drop.
