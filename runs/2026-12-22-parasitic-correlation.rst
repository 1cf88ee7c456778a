Parasitic correlation with sign-off
===================================

The flow's extraction read the long buffered wires of the top about 5% below sign-off's, so a path that
the flow closed could still miss at sign-off. To find out why, the flow's parasitics were compared net by
net with sign-off's on the routed lane and top of the staged-map sign-off pass (commit b4ab01b). ``make
parasitic-compare`` runs the comparison, which ``flow/compare_parasitics.py`` makes from the routed DEF
and the two SPEF files. It groups nets by the layer that carries 60% or more of their length, by use and
by routed length, and it fits capacitance and resistance per micron of each layer by least squares. No
new layout was run.

Cause
-----

The flow extracted with the router's own extractor and the platform's rules. Sign-off extracts with
OpenROAD's extractor and the same rules, after it gives each cut layer its via resistance and selects the
rules' model. The two extractors read the same metal differently. Via resistances and the model index
changed nothing in the router's extractor, which wrote the same file with and without them. On the lane
its older engine versions, a shallower context and a shorter coupling reach lowered M2 and M3 by 4 to
12%, and none of them brought it to sign-off's figures. On the top the router's extractor grounded most
coupling and read short M2 and M3 nets 13 to 24% high, long M6 and M7 wires 5 and 8% low by the per-layer
fit, and resistance 1.5% low::

    Figure                     Flow     Sign-off  Flow / sign-off
    Total capacitance (pF)     298.076  278.425   1.0706
    Ground capacitance (pF)    176.896  111.898   1.5809
    Coupling capacitance (pF)  121.180  166.527   0.7277
    Summed resistance (kohm)   55920.7  56797.5   0.9846

The routed top was timed in OpenROAD's timer, with the constraints as sign-off reads them (func mode,
slow corner), once on each SPEF. On sign-off's own SPEF this gave sign-off's slack at every one of its
hundred worst endpoints to 0.01 ps. On the flow's SPEF the worst slack was 2.4 ps against 8.3 ps, and
endpoint slacks moved by -10.0 to +6.2 ps over the worst hundred and by up to +32.7 ps over the worst
thousand, so some paths were read too short while others were read too long.

Fix
---

The extract stage now hands the final DEF to OpenROAD's extractor with sign-off's via resistances and the
rules' only model. Its SPEF of both levels is the same as sign-off's, byte for byte, but for the date
line. The stage takes 90 s on the top, against 8 s before.

The routed repair has to extract inside the router. It now extracts every net, not only those near the
worst slack, on rules that ``flow/parasitics.tcl`` scales per layer from the platform's rules. The
factors take M2 down by 17% and M6 and M7 up by 7.5 and 10%, and add 4 to 6% of resistance.

The placement and global-route estimates took the platform's layer values, which read the top's global
routes 10% high and the placed Steiner trees of long nets 12 to 16% low. ``flow/parasitics.tcl`` now sets
them per level. Capacitance per micron of global route was fitted against each net's global-route length
per layer, which one estimate per layer with unit capacitance on that layer alone gives. Resistance was
fitted against the detailed route with sign-off's via resistances held. Both were then raised until nets
of 10 to 200 um read at or a little above sign-off in capacitance and within 7% in resistance, and
checked with ``estimate_parasitics -global_routing`` on the routed databases. The same fit of the
placement estimate to long nets read the routed lane's worst slack 36 ps and the top's 54 ps under
sign-off, so the placement values are set from the sums over all signal nets instead, with the resistance
of nets of 10 to 50 um held to sign-off's.

Capacitance and resistance against sign-off, as flow over sign-off, for nets with most of their length on
the layer:

=====  ==============  ==============  ==============  ==============  ==============
Top    Extract before  Extract after   Routed repair   Global route    Global route
                                       after           before          after
=====  ==============  ==============  ==============  ==============  ==============
M2     1.239 / 0.984   1.000 / 1.000   1.065 / 1.004   1.296 / 1.112   1.205 / 1.004
M3     1.127 / 0.983   1.000 / 1.000   1.065 / 1.010   1.135 / 1.052   1.083 / 1.020
M4     1.068 / 0.988   1.000 / 1.000   1.044 / 1.016   1.130 / 1.073   1.038 / 1.012
M5     1.072 / 0.990   1.000 / 1.000   1.051 / 1.020   1.005 / 1.040   0.994 / 1.052
M6     0.983 / 0.989   1.000 / 1.000   1.037 / 1.018   1.097 / 1.224   1.015 / 1.187
M7     0.969 / 0.988   1.000 / 1.000   1.040 / 1.020   1.082 / 1.227   1.080 / 1.262
Clock  1.051 / 0.983   1.000 / 1.000   1.068 / 1.007   1.283 / 1.125   1.210 / 1.105
=====  ==============  ==============  ==============  ==============  ==============

=====  ==============  ==============  ==============  ==============  ==============
Lane   Extract before  Extract after   Routed repair   Global route    Global route
                                       after           before          after
=====  ==============  ==============  ==============  ==============  ==============
M2     1.268 / 0.979   1.000 / 1.000   1.087 / 0.994   1.257 / 1.183   1.185 / 1.125
M3     1.131 / 0.981   1.000 / 1.000   1.067 / 1.006   1.125 / 1.060   1.024 / 1.071
M4     1.065 / 0.983   1.000 / 1.000   1.036 / 1.006   1.174 / 0.987   1.041 / 1.020
M5     1.056 / 0.986   1.000 / 1.000   1.029 / 1.011   1.220 / 1.035   1.028 / 1.109
Clock  1.082 / 0.983   1.000 / 1.000   1.044 / 1.008   1.275 / 1.071   1.120 / 1.103
=====  ==============  ==============  ==============  ==============  ==============

By length, the top's global-route estimate of nets of 50 to 200 um went from 1.100 / 1.036 to 1.028 /
0.984, and the lane's from 1.144 / 0.899 to 1.007 / 0.931. The placement estimate of all signal nets went
from 0.921 / 0.969 to 1.007 / 0.932 on the top and from 0.955 / 0.737 to 1.017 / 0.949 on the lane, and
of nets of 10 to 50 um from 0.915 / 1.054 to 1.000 / 1.012 on the top and from 0.966 / 0.749 to 1.022 /
0.976 on the lane.

On the routed databases the router's timer read these worst slacks on the estimates, against +8.3 ps on
the top and +14.9 ps on the lane at sign-off:

===========================  ==================  ==================
Estimate                     Top before / after  Lane before / after
===========================  ==================  ==================
Placement                    -19.0 / -28.9 ps    +19.7 / +13.8 ps
Global route                 -1.4 / +3.1 ps      -2.5 / +3.0 ps
===========================  ==================  ==================

The placement estimate of the top stayed 27 to 54 ps pessimistic for every set of values tried. Its
resistance moved it most (0.0343 to 0.0280 kohm per micron took it from -37.8 to -21.3 ps), so its worst
paths read high on the resistance of the Steiner trees. This was not followed further.

Setup of the routed top at the slow corner, func mode, over sign-off's hundred worst endpoints, in
OpenROAD's timer and in the router's own timer on the filled database:

==================================================  ========  ========  ============================
Parasitics and timer                                WNS (ps)  TNS (ps)  Endpoint slack against
                                                                        sign-off, least to most (ps)
==================================================  ========  ========  ============================
Sign-off's extraction, OpenROAD                     +8.3      0         0.0 to 0.0
Flow's extraction before, OpenROAD                  +2.4      0         -10.0 to +6.2
Flow's extraction after, OpenROAD                   +8.3      0         0.0 to 0.0
Routed repair's extraction after, OpenROAD          +6.2      0         -8.5 to +2.8
Flow's extraction after, router's timer             +8.0      0         -9.7 to +0.3
Routed repair's extraction after, router's timer    +5.8      0         -13.6 to +2.8
==================================================  ========  ========  ============================

The flow's final extraction now agrees with sign-off exactly. The routed repair's extraction reads the
worst slack 2.1 to 2.5 ps below sign-off, and no endpoint of the hundred more than 2.8 ps above it, so
the repair closes against a slightly pessimistic figure. The router's timer reads a few endpoints up to
9.7 ps below OpenROAD's on the same SPEF. On the lane the flow's extraction before gave +13.2 ps in
OpenROAD's timer, and the repair's extraction +13.6 ps in OpenROAD's timer and +14.9 ps in the router's,
against +14.9 ps at sign-off, with no endpoint of the hundred more than 2.9 ps above sign-off.

Not covered
-----------

Timing was compared for setup in func mode at the slow corner only. Hold, shift mode and the fast corner
were not compared, although the fast SPEF is the same file. The fits rest on one routed lane and one
routed top. The new values have not yet run through a layout, so their effect on repair, area and run
time is not known. The global-route estimate still reads the top's 43 nets of 200 to 500 um 20% high in
capacitance and clock nets 12 to 21% high, because global routes are longer than the detailed routes. The
placement estimate reads nets under 10 um 12 to 20% high and nets over 50 um 5 to 15% low in capacitance.
The lane's timing views are still written from the router's extractor on the platform's rules, so the top
sees the lane's internal paths through that extraction.

On the release candidate
------------------------

The clean build of commit 19a2ca0 (top laid out from 03:38) was timed by the flow, the router's timer on
the extract stage's SPEF as the timing ECO stage reads it, and by sign-off's run of 04:35. The flow read
the top's worst setup slack at +10.5 ps and sign-off at +10.6 ps, and both read no negative slack, so TNS
is 0 in both. Over sign-off's hundred worst setup endpoints the flow's slack lies between 5.5 ps below
and 0.2 ps above sign-off's, with a median of -0.1 ps. Three endpoints, lane 3's landing FIFO
``follow`` bits, lie 5.5 ps below, just outside the 5 ps aim, and on the pessimistic side. The routed
repair, which still extracts inside the router on the scaled rules, read one bank presence path 21 ps
better than sign-off in run P10, which is why the ECO stage now times on the extract stage's SPEF (see
the closure record).
