Staged eAxC map: layout and sign-off
====================================

The staged eAxC map (second review, case 5) changes the lane's register block and parser and the top's
apply pipes, so both levels were laid out again. Before the merge the top's flow was also given held
boundary registers, which closed the old RTL's top after the clock tree. On the new RTL that flow
left one write hop short at sign-off, and the top went back to its earlier flow.

Held boundary registers
-----------------------

After the tree the old top missed by 50 ps, first on ``sym_index`` into the symbol timer and then on
lane 0's ``wr_data`` into its first crossbar stage. The capture flops of the symbol ports sat 100 to
220 um from their west-edge pins, and lane 0's first write stages 20 buffers from its pins. Global
placement was made to hold the logic of the symbol ports, and the register behind each lane core
pin, next to the pin (runs A and B, old RTL, commit e057638 with the change in the working tree).

The same experiment showed that the routed stage reported the repair's working parasitics. The
report now follows a fresh extraction in these runs, and the figures marked x below come from one.

Staged-map RTL
--------------

On the staged-map RTL (commit eb929aa onwards) run C repeated B's flow. Its routed repair ended at
+0.2 ps, and at +3.9 ps with a 10 ps margin and rounds that go on while any gain is made. Sign-off
then read one endpoint 16.3 ps short::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.016273 ns (at least 0), u_write_xbar.g_lane[0].u_field_pipe.stage[119]$_DFF_P_/QN
            to u_write_xbar.g_lane[0].u_field_pipe.stage[266]$_DFF_P_/D; 1 of 54676 endpoints miss

The path is the hop from lane 0's first write stage, held at the lane's pins, to its second, 450 um
on, through 20 buffers, and its capture clock comes 66 ps before its launch clock. Layout read the
same path at +6.0 ps. Sign-off's extraction reads these long buffered wires with about 5% more
capacitance (4.50 fF against 4.30 fF on net58585 of this path), about 22 ps over the hop. Via
resistance is not the cause: setting the cuts' resistance in the router's technology changed no
figure, since its extraction takes resistance from the rules.

Each fix that was tried moved the miss elsewhere. Holding the second stage a third of the way to the
centre (E) or all three stages (D) disturbed the bank presence and read window paths; a 3% late derate
in the routed repair (F) and extra setup uncertainty on the write chains in layout (V2) or in the
routed repair alone (V5) left the repair short on other paths. Run X1 laid the staged-map RTL out
with the earlier flow, which passed sign-off's timing, and that is the flow of commit 92efc86.

=====  ===================================================  ==========  ============  ============
Run    Inputs                                               After tree  Global route  Routed
=====  ===================================================  ==========  ============  ============
17:05  old RTL, earlier flow (commit 949d968)               -50.2 ps    -36.5 ps      +1.1 ps s
A      old RTL, symbol port logic held                      -53.7 ps    -29.2 ps      -12.9 ps x
B      old RTL, symbol ports and lane pins held             +1.3 ps     -20.4 ps      +9.7 ps x
C      staged map, as B, 10 ps routed margin                -75.2 ps    -29.6 ps      +3.9 ps x, -16.3 ps s
D      as C, all three write stages spread to the centre    n/a         -290.9 ps     stopped
E      as C, second write stage held a third of the way     -86.4 ps    -58.4 ps      -20.9 ps x
F      as C, repair at a late derate of 1.08                -75.2 ps    -29.6 ps      +0.2 ps x
V2     as C, 40 ps setup uncertainty on the write chains    n/a         -43.2 ps      -15.5 ps x
V5     as C, 45 ps on the end lanes' chains in the repair   -75.2 ps    -29.6 ps      -9.9 ps x
X1     staged map, earlier flow (commit 92efc86)            -28.6 ps    +0.8 ps       +2.0 ps x, +8.3 ps s
=====  ===================================================  ==========  ============  ============

Global-route figures are after the repair on global routes. x is the flow's own extraction, in func
mode at the slow corner; s is sign-off. Hold after routing was +9.9 ps (B), +11.3 ps (C) and +9.2 ps
(X1, sign-off).

The lane's layout is the same in every run (the staged-map lane of about 20:20). Its whole sign-off
run gives SIGNOFF PASS with setup +14.9 ps and hold +4.2 ps, and with the lane's own bench as an extra
bench its mutant check catches 26 of 30, against 24 without it.

Sign-off of run X1
------------------

The whole top run on commit 7db0365 (``signoff run signoff/gc_top.toml --record``, from 22:47, on the
layout of run X1 and the staged-map lane) gives::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Setup, func, SS                        +8.3 ps
Hold                                   +9.2 ps
Mutants                                26 of 30, 16 of 20 in control
Coverage                               99.1% of lines, 98.2% of branches
Static IR drop                         1.58% on VDD, 1.52% on VSS (limit 2%)
Power at TT, workload run              273.6 mW
=====================================  ==================================================

An earlier start of the same run, at 22:24, was killed for memory while the flat scan-shift
simulation of the top compiled beside it and a lane run; the lane run lost its routing check to
the same shortage. The top's levels check read the lane's report of 21:51 (commit ee1d5e9), whose
lane layout files are the same by checksum as those of this commit.

Left open: the extraction gap on long top-level wires stays, and the top's flow keeps no margin for
it. Any change of placement moves the top's worst paths by tens of ps, so a top that the flow reads
within a few ps of zero must be judged by sign-off.
