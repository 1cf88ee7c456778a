Top sign-off pass
=================

The top's last whole sign-off run missed only the mutant bar (25 of 30). The surviving mutant in the
map apply pipe of lane 1 turned the lane's apply on in nearly every cycle, so the lane took each new
map as soon as it was written. The reprogram run changed the map of lane 2 alone, and lane 1 never saw
a map write ahead of its apply.

Commit 8d46e3e remaps the eAxC numbers of all four lanes in that run, and checks each lane's counters
and unknown-eAxC count against the model. The layout inputs did not change, so the layout of commit
949d968 stands.

``signoff run signoff/gc_top.toml --only mutants`` at about 18:57 on commit 8d46e3e::

    FAIL  mutants      2 of 3 items passed, 683 s
            fail pending/*: nothing fails under the pending row gc_top:mutants: remove the row

Commit e057638 drops that pending row. Its whole run (``signoff run signoff/gc_top.toml --record``,
from about 19:08, 3,256 s) gives::

    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  slack        42 of 42 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 2863 s
    PASS  routing      6 of 6 items passed, 3256 s
    SIGNOFF PASS gc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Mutants                                26 of 30 (bar 26), 16 of 20 in control (bar 14)
Setup, func, SS                        +1.1 ps, sym_index[3] to the symbol timer's index
Hold                                   +4.2 ps
Coverage                               99.25% of lines, 98.26% of branches
Static IR drop                         1.04% on VDD, 1.00% on VSS (limit 2%)
=====================================  ==================================================

The figures that it records equal those of the run of 17:16, so runs/signoff.csv did not change. The
survivors left are the landing FIFO's head valid bit after reset (its head is not requested until a
cycle after reset, so no port shows it), the register port's core reset synchronizer (the spec gives
no latency), a lane counter's upper half, the decompressor's partial count, and in the control draw
four more in lanes 0 to 2.
