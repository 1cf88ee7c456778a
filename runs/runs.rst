Runs
====

This table lists every synthesis and layout run of the block that decided something, in the order they
were started on 2026-12-21. Each run used the working tree of the repository at the time given, so the
inputs name the commits between which that tree lay, or the commit that later took it unchanged.

Slack is setup at the slow corner and hold at the fast corner, on extracted parasitics unless marked.
A figure marked e is the synthesis estimate of the layout, c is taken on placement estimates after the
clock tree, and g is taken on global-route estimates after the repair on global routes. A figure marked
s rests on the typical-only model of the grid bank memory, so every timing figure of the top is an
estimate. Overflow is counted on the first global route, and DRC
is the count of detailed-route violations. n/a means that the run did not reach or did not report the
figure.

.. list-table::
   :header-rows: 1
   :widths: 10 7 26 6 8 7 8 6 6 4 12

   * - Run
     - Date and time
     - Inputs
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GRT overflow
     - DRC
     - Area or utilization
   * - First synthesis
     - 06:47
     - RTL, working tree of 06:46 between commits 4605677 and 1c5edd3, W=3
     - gc_lane
     - synthesis
     - -241 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,853 cells, 7,843 um2
   * - First synthesis
     - before 07:49
     - RTL, working tree between commits ff847ce and 98e41be
     - gc_top
     - synthesis
     - -51 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,870 cells
   * - Lane timing, start
     - 07:58
     - lane RTL of commit 98e41be, W=3
     - gc_lane
     - synthesis
     - -123 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,000 cells, 8,160 um2
   * - First layout
     - 08:32
     - lane netlist of the working tree at 08:32 (43,232 cells), flow between commits 98e41be and e182c21
     - gc_lane
     - GDS, views
     - -52.1 g
     - -1,413 g
     - +2.9 g
     - 519
     - 0
     - 217.7 x 57.8 um, 85% after CTS
   * - First layout
     - 08:39
     - top netlist of 08:31, lane views of the row above
     - gc_top
     - GDS
     - -389.7 g s
     - -1,680,461 g s
     - +0.7 g s
     - 21,545
     - 0
     - 910.7 x 181.4 um, 56% placed
   * - W sweep
     - 09:03
     - RTL, working tree of 09:02 between commits e13def5 and 9c0fcc0, W=1
     - gc_lane
     - synthesis
     - -20 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,926 cells, 6,987 um2
   * - W sweep
     - 09:03
     - same, W=2
     - gc_lane
     - synthesis
     - -17 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,916 cells, 7,813 um2
   * - W sweep
     - 09:03
     - same, W=3
     - gc_lane
     - synthesis
     - -22 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,688 cells, 8,582 um2
   * - W sweep
     - 09:03
     - same, W=4
     - gc_lane
     - synthesis
     - -76 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,489 cells, 9,428 um2
   * - base
     - 09:01
     - lane netlist of 08:56 (45,393 cells), flow of commit e13def5 with the extract stage
     - gc_lane
     - extract
     - -36.8
     - -1,486
     - -5.1
     - 1,637
     - 0
     - 81%
   * - e2
     - 09:09
     - lane netlist of 08:56, flow working tree of 09:09 between commits 9c0fcc0 and 8d903de
     - gc_lane
     - extract
     - +6.0
     - 0
     - -3.5
     - 206
     - 0
     - 80%
   * - e3
     - 09:13
     - as e2, routed repair added
     - gc_lane
     - extract
     - -0.2
     - -0.2
     - +9.3
     - 206
     - 0
     - 87%
   * - e4
     - 09:13
     - as e3, stronger clock gates, no skew bound
     - gc_lane
     - extract
     - +15.0
     - 0
     - +9.4
     - 148
     - 0
     - 86%
   * - Lane timing, end
     - 09:17
     - lane RTL of commit 1f25546, W=3
     - gc_lane
     - synthesis
     - -17 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,908 cells, 8,609 um2
   * - e5
     - 09:18
     - lane netlist of 08:56, flow working tree of 09:18 between commits 9c0fcc0 and 8d903de
     - gc_lane
     - views
     - +15.0
     - 0
     - +9.4
     - 148
     - 0
     - 86%
   * - e5
     - 09:21
     - top netlist of 08:31, lane of e5
     - gc_top
     - extract
     - -588.7 s
     - -3,308,394 s
     - +0.8 s
     - 450
     - 0
     - 57%
   * - Lane timing, W=4
     - 09:22
     - lane RTL of commit 1f25546 with W=4
     - gc_lane
     - synthesis
     - -31 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,745 cells, 9,468 um2
   * - Parser, start
     - 09:43
     - lane RTL of commit a60cc72, W=4
     - gc_lane
     - synthesis
     - -48 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,247 cells, 9,488 um2
   * - e8
     - 09:47
     - placement of e6 (top netlist of 08:31), flow working tree of 09:47 between commits 7055ca2 and e380c6d
     - gc_top
     - route
     - -478.5 s
     - -3,624,333 s
     - +0.8 s
     - 78
     - 0
     - 57%
   * - Parser, end
     - 09:51
     - lane RTL of the working tree of 09:51, committed unchanged as e380c6d
     - gc_lane
     - synthesis
     - +13 e
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,936 cells, 9,498 um2
   * - e9
     - 09:52
     - lane netlist of 09:37 (52,247 cells), flow as later committed in 52a08b0
     - gc_lane
     - GDS, views
     - +5.7
     - 0
     - +5.0
     - 22
     - 0
     - 86%
   * - e9
     - 10:03
     - top netlist of 08:31, lane of e9
     - gc_top
     - route, stopped
     - -849 s
     - n/a
     - +0.8 s
     - 232
     - n/a
     - 56%
   * - e10
     - 10:07
     - global routes of e9, plain detailed route
     - gc_lane
     - route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - e11
     - 10:09
     - placement of e9, 0.25 kept back on every layer
     - gc_lane
     - route
     - n/a
     - n/a
     - n/a
     - 578
     - 0
     - 85%
   * - e12
     - 10:15
     - placement of e9, leaves of 24 sinks and 20 um
     - gc_lane
     - route
     - +3.3
     - n/a
     - -7.9
     - 43
     - 0
     - 87%
   * - e13
     - 10:23
     - lane netlist of 10:13 (51,936 cells, RTL of commit e380c6d), flow of commit 52a08b0 with the leaf clustering of the working tree of 10:23
     - gc_lane
     - extract, views
     - +7.5
     - 0
     - +10.0
     - 5
     - 0
     - 86%
   * - Final lane
     - 11:10
     - lane netlist of 10:03 (51,936 cells, RTL of commit e380c6d, W=4), flow of commit 62405e9
     - gc_lane
     - extract, views, GDS
     - +4.6
     - 0
     - +10.0
     - 5
     - 0
     - 86%
   * - Final top
     - 11:18
     - top netlist of 11:18 (74,283 cells, RTL of commit 8d903de), lane views of the final lane, flow of commit 62405e9
     - gc_top
     - extract, GDS
     - -333.1 s
     - -2,618,359 s
     - +0.8 s
     - 38
     - 0
     - 53%
   * - Pipelining, start
     - 13:17
     - top netlist of RTL commit 764b710 (75,453 cells), lane views of the final lane, flow of commit 764b710
     - gc_top
     - clock tree
     - -485.7 c s
     - -3,422,207 c s
     - +1.3 c s
     - n/a
     - n/a
     - 53%
   * - Pipelining, relaxed start
     - 13:47
     - as run Pipelining, start, with the scan enable's layout bound at 5,000 ps in a copy of the constraints
     - gc_top
     - clock tree
     - -32.5 c s
     - -972 c s
     - +5.4 c s
     - n/a
     - n/a
     - 53%
   * - Pipelining, end
     - 14:31
     - top netlist of RTL commit 25ec5d5 (76,190 cells), flow of commit 764b710
     - gc_top
     - fill
     - -121.3 s
     - -11,273 s
     - +2.2 s
     - 19
     - 0
     - 55%
   * - Pipelining, relaxed end
     - 14:44
     - top netlist of RTL commit 25ec5d5 (76,190 cells), flow of commit 764b710, constraints as run Pipelining, relaxed start
     - gc_top
     - fill
     - +5.8 s
     - 0 s
     - +8.2 s
     - 12
     - 0
     - 55%
   * - Pipelining, start routed
     - 14:53
     - as run Pipelining, start
     - gc_top
     - fill
     - -121.5 s
     - -21,488 s
     - +7.5 s
     - 2
     - 0
     - 54%
   * - Session lane
     - 13:10
     - RTL and flow of commit 764b710
     - gc_lane
     - extract, GDS
     - +4.6 s
     - 0
     - +10.0
     - n/a
     - 0
     - 86%
   * - Session top
     - 13:12
     - RTL and flow of commit 764b710, lane of 13:10
     - gc_top
     - extract
     - -296.1 s
     - -1,618,396 s
     - +7.5 s
     - n/a
     - 0
     - 54%
   * - Pin reference lane
     - 13:20
     - commit 9eca23e (rx_data also counted from the rx_clk pin in layout)
     - gc_lane
     - extract, GDS
     - +1.7 s
     - 0
     - +10.1
     - n/a
     - 0
     - 86%
   * - Scan enable bound
     - 14:01
     - commit 3f5cc91 (scan_en bounded by the test budget), lane of 13:20
     - gc_top
     - extract, GDS
     - -5.1 s
     - -10.6 s
     - +6.2 s
     - n/a
     - 0
     - 54%
   * - Merged lane
     - 15:33
     - commit 20a5853 (depth from W, same netlist at W = 4)
     - gc_lane
     - extract, GDS
     - +1.7 s
     - 0
     - +10.1
     - 3
     - 0
     - 86%
   * - Merged top
     - 15:36
     - commit 20a5853 (bus chains, head check, registered slot decodes), lane of 15:33
     - gc_top
     - extract, GDS
     - +10.2 s
     - 0
     - +11.9 s
     - 1
     - 0
     - 55%
   * - Port nets held, all inputs
     - 16:56
     - commit 20a5853 with every input's port net held (not committed); lane changed too
     - gc_top
     - extract
     - -38.0 s
     - -236.5 s
     - +10.8 s
     - n/a
     - 0
     - 55%
   * - Held reset ports
     - 17:05
     - commit 949d968 (reset port nets held), lane of 15:33
     - gc_top
     - extract, GDS
     - +15.7 s
     - 0
     - +4.0 s
     - n/a
     - 0
     - 55%
   * - Symbol ports held (A)
     - 19:20
     - commit e057638 with the symbol port logic held (not committed)
     - gc_top
     - route
     - -12.9
     - n/a
     - n/a
     - n/a
     - 0
     - 55%
   * - Boundary registers held (B)
     - 19:35
     - commit 13437cf, lane of 15:33
     - gc_top
     - route
     - +9.7
     - 0
     - +9.9
     - n/a
     - 0
     - 55%
   * - Staged map (lane)
     - 20:20
     - commit eb929aa
     - gc_lane
     - extract, GDS
     - +16.7
     - 0
     - +4.2
     - n/a
     - 0
     - 68%
   * - Staged map (C)
     - 20:45
     - commit 2f78eb6, lane of 20:20
     - gc_top
     - extract, GDS
     - +3.9
     - 0
     - +11.3
     - n/a
     - 0
     - 55%
   * - Write stages spread (D)
     - 21:15
     - as C with all write stages held towards the centre (not committed)
     - gc_top
     - global route
     - -290.9 g
     - -98,071.8 g
     - +0.9 g
     - 2,213
     - n/a
     - 55%
   * - Second write stage held (E)
     - 21:35
     - as C with the second write stage held (not committed)
     - gc_top
     - route
     - -20.9
     - n/a
     - n/a
     - n/a
     - 0
     - 55%
   * - Repair derate (F)
     - 21:37
     - as C with a late derate of 1.08 in the routed repair (not committed)
     - gc_top
     - route
     - +0.2
     - n/a
     - n/a
     - n/a
     - 0
     - 55%
   * - Chain uncertainty (V2)
     - 21:45
     - as C with 40 ps setup uncertainty on the write chains in layout (not committed)
     - gc_top
     - route
     - -15.5
     - -93.7
     - +9.8
     - n/a
     - 0
     - 55%
   * - End-lane chain uncertainty (V5)
     - 22:01
     - as C with 45 ps on the end lanes' chains in the routed repair (not committed)
     - gc_top
     - route
     - -9.9
     - n/a
     - n/a
     - n/a
     - 0
     - 55%
   * - Staged map, earlier flow (X1)
     - 22:06
     - commit 92efc86, lane of 20:20
     - gc_top
     - extract, GDS
     - +2.0
     - 0
     - +9.2 s
     - n/a
     - 0
     - 55%

Runs of 2026-12-22
------------------

Figures marked o are OpenROAD's timer on the extract stage's SPEF, which equals sign-off's extraction,
r the router's extraction on the repair's scaled rules, and s sign-off's own figure. `Closure with margin
<2026-12-22-closure.rst>`__ describes these runs.

.. list-table::
   :header-rows: 1
   :widths: 10 7 26 6 8 7 8 6 6 4 12

   * - Run
     - Time
     - Inputs
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GRT overflow
     - DRC
     - Area or utilization
   * - Write stages on one row (P1)
     - 00:36
     - commit 35ba773 with the spread in the working tree, platform wire values, no setup margin
     - gc_top
     - route
     - -17.3 r
     - -77 r
     - +10.0
     - n/a
     - 0
     - 55%
   * - Write stages as blocks (P2)
     - 00:53
     - as P1, each stage one compact block (not committed)
     - gc_top
     - cts
     - -89.1 c
     - -7,327 c
     - n/a
     - n/a
     - n/a
     - 54%
   * - Write stages over ten rows (P3)
     - 00:59
     - as P1, bits stacked over ten rows (not committed)
     - gc_top
     - cts
     - -94.0 c
     - -13,325 c
     - n/a
     - n/a
     - n/a
     - 54%
   * - Lane, new values and spares
     - 01:15
     - commit 44d0545: sign-off's extraction, fitted wire values, 10 ps setup margin, spares, ECO stage
     - gc_lane
     - extract, views
     - +14.4 r
     - 0
     - +10.0
     - n/a
     - 0
     - 86%
   * - Free placement (P4)
     - 01:17
     - commit 44d0545 with the spread switched off in the working tree
     - gc_top
     - extract
     - +0.1 o
     - 0
     - +6.9
     - n/a
     - 0
     - 55%
   * - Write stages on one row (P5)
     - 01:17
     - commit 44d0545
     - gc_top
     - global route
     - -52.0 g
     - -4,867 g
     - +3.5
     - n/a
     - n/a
     - 55%
   * - Probe and 300 um bound (P6)
     - 01:23
     - commit 44d0545 with the probe placement in the working tree
     - gc_top
     - route
     - -64.2 r
     - -3,704 r
     - +4.8
     - n/a
     - 0
     - 55%
   * - Hop bound 500 um (P7)
     - 01:33
     - commit f5dfc93, skew bound 60 ps
     - gc_top
     - extract
     - +13.1 o
     - 0
     - +9.8
     - n/a
     - 0
     - 55%
   * - Skew bound 30 ps (P8)
     - 01:38
     - as P4 with the skew bound at 30 ps in the working tree
     - gc_top
     - extract
     - +19.4 o
     - 0
     - +12.9
     - n/a
     - 0
     - 55%
   * - Hop bound, skew 30 ps (P9)
     - 01:52
     - commit 092bf8f, lane of 01:47
     - gc_top
     - extract, GDS
     - +10.0 o
     - 0
     - +9.6 s
     - n/a
     - 0
     - 55%
   * - Read schedule, first RTL (P10)
     - 02:35
     - commit fd9ca77 with the read schedule's first RTL merged in the working tree
     - gc_top
     - extract
     - -8.1 o
     - -8.1 o
     - +10.1
     - n/a
     - 0
     - 55%
   * - Read schedule with the review's fixes (P11)
     - 03:23
     - commit 89e5155 with the fixed read schedule merged in the working tree, equal to 6a1571e
     - gc_top
     - extract
     - +10.6 o
     - 0
     - +9.7
     - n/a
     - 0
     - 55%
   * - Release candidate, lane
     - 02:56
     - commit 19a2ca0, clean checkout, empty build folder; make signoff SIGNOFF_ARGS=--record from 03:56
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release candidate, top
     - 03:38
     - commit 19a2ca0, as above; the top's sign-off run again alone from 04:35 after one killed for memory
     - gc_top
     - sign-off
     - +10.6 s
     - 0
     - +9.7 s
     - n/a
     - 0
     - 55%
   * - Release bars, lane
     - 05:24
     - commit 19a2ca0, signoff run --release
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release 1.0.1, lane
     - 18:47
     - commit 6c3f232, fresh clone with an empty build folder, make signoff SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release 1.0.1, top
     - 19:08
     - commit 6c3f232, as above, after the lane's sign-off run
     - gc_top
     - sign-off
     - +10.6 s
     - 0
     - +9.7 s
     - n/a
     - 0
     - 55%
   * - Release bars 1.0.1, lane
     - 20:20
     - commit 6c3f232, the same build, signoff run --release alone
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release bars 1.0.1, top
     - 20:38
     - commit 6c3f232, the same build, signoff run --release alone
     - gc_top
     - sign-off
     - +10.6 s
     - 0
     - +9.7 s
     - n/a
     - 0
     - 55%
   * - Carried words C1
     - 2026-12-22 22:30
     - branch carry, commit 421f20f (line of 32 at the gather)
     - gc_top
     - ECO
     - -11.7
     - n/a
     - +10.1
     - n/a
     - 0
     - n/a
   * - Release 1.0.1 again (R)
     - 22:51
     - commit 8b8544a, laid out again on this machine
     - gc_top
     - fill
     - +10.5
     - 0
     - +9.7
     - n/a
     - 0
     - 55%
   * - Carried words C2
     - 23:11
     - commit babdec1 (line of 31 with keep and output registers, region east of the bank row)
     - gc_top
     - route
     - -56.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Carried words C3
     - 23:18
     - as C2, region north of the bank row (working tree)
     - gc_top
     - global route
     - -173.7 g
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Carried words C4
     - 23:26
     - as C2, no region (working tree)
     - gc_top
     - global route
     - -201.1 g
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Carried words C5
     - 23:36
     - line of 32, region north of the bank row (working tree)
     - gc_top
     - global route
     - -190.3 g
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Carried words C6
     - 23:44
     - as C4, repairs at an area price of 20 (working tree)
     - gc_top
     - global route
     - -170.1 g
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Carried words C7
     - 23:44
     - as C1, repairs at an area price of 20 (working tree)
     - gc_top
     - fill
     - -18.7
     - n/a
     - +6.2
     - n/a
     - 0
     - n/a
   * - Carried words C8
     - 2026-12-23 00:02
     - as C1, landing FIFO data pointer from a registered pop (commit b407857 with the price left out)
     - gc_top
     - fill
     - -1.7
     - n/a
     - +7.4
     - n/a
     - 0
     - n/a
   * - Carried words C9
     - 00:02
     - commit dc5af0c's RTL, flow and tools (working tree)
     - gc_top
     - fill
     - +9.4
     - 0
     - +10.1
     - n/a
     - 0
     - 56%
   * - Release 1.1 first candidate recording, lane
     - 2026-12-23 00:28
     - commit dc5af0c, fresh clone, make signoff SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release 1.1 first candidate recording, top
     - 00:58
     - commit dc5af0c, the same build
     - gc_top
     - sign-off
     - +10.7 s
     - 0
     - +10.1 s
     - n/a
     - 0
     - 56%
   * - Release bars 1.1 first candidate, lane
     - 01:54
     - commit dc5af0c, the same build, signoff run --release alone
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release bars 1.1 first candidate, top
     - 02:11
     - commit dc5af0c, the same build, signoff run --release alone
     - gc_top
     - sign-off
     - +10.7 s
     - 0
     - +10.1 s
     - n/a
     - 0
     - 56%
   * - Port paths Q6
     - 05:18
     - working tree of 05:18, taken unchanged by commit 9673661, on a copy of release 1.1's build from the timing ECO on
     - gc_top
     - ports stage to GDS, extraction
     - +12.3 (flat)
     - 0
     - +6.8 (flat, FF)
     - n/a
     - 0
     - 56%
   * - Port paths Q6, sign-off timing
     - 05:30
     - the same layout, signoff run --only timing
     - gc_top
     - sign-off timing groups
     - +10.7 s
     - 0
     - +10.1 s
     - n/a
     - n/a
     - 56%
   * - Release 1.1 recording, lane
     - 2026-12-23 08:15
     - commit c8e9059, fresh clone, make signoff SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release 1.1 recording, top
     - 08:49
     - commit c8e9059, the same build
     - gc_top
     - sign-off
     - +10.7 s
     - 0
     - +10.1 s
     - n/a
     - 0
     - 56%
   * - Release bars 1.1, lane
     - 09:49
     - commit c8e9059, the same build, signoff run --release alone
     - gc_lane
     - sign-off
     - +16.0 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 87%
   * - Release bars 1.1, top
     - 10:04
     - commit c8e9059, the same build, signoff run --release alone
     - gc_top
     - sign-off
     - +10.7 s
     - 0
     - +10.1 s
     - n/a
     - 0
     - 56%
   * - Release 1.1.1 development layout, lane
     - 2026-12-24 00:50
     - working tree of commit 6b57ecd, main build
     - gc_lane
     - timing ECO to GDS
     - +3.8
     - 0
     - +9.2
     - 16
     - 0
     - 87%
   * - Release 1.1.1 development layout, top
     - 00:56
     - the same tree; stopped in the ports stage (no hold pads on the IFFT outputs), which commit c831800 mended
     - gc_top
     - ports stage to GDS
     - +8.2
     - 0
     - +9.1
     - 15
     - 0
     - 56%
   * - Release 1.1.1 development layout, sign-off timing
     - 01:03 and 01:20
     - the same layouts, signoff run --only timing
     - both
     - sign-off timing groups
     - +4.2 s and +7.2 s
     - 0
     - +9.2 s and +9.1 s
     - n/a
     - n/a
     - 87%, 56%
   * - Release 1.1.1 recording, first try
     - 02:17 and 02:36
     - commits 57dd943 and 2146c53, fresh clones; stopped by hand, the second after sign-off's design group failed on 13 bench runs (at most 12)
     - gc_lane
     - sign-off design group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1.1 recording, lane
     - 02:51
     - commit d375ae7, fresh clone, make signoff SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +4.2 s
     - 0
     - +9.2 s
     - 16
     - 0
     - 87%
   * - Release 1.1.1 recording, top
     - 03:27
     - commit d375ae7, the same build
     - gc_top
     - sign-off
     - +7.2 s
     - 0
     - +9.1 s
     - 15
     - 0
     - 56%
   * - Release bars 1.1.1, lane
     - 04:28
     - commit d375ae7, the same build, signoff run --release beside make gate-acceptance
     - gc_lane
     - sign-off
     - +4.2 s
     - 0
     - +9.2 s
     - n/a
     - 0
     - 87%
   * - Release bars 1.1.1, top, first try
     - 04:28
     - commit d375ae7, the same build, signoff run --release; killed for memory at about 04:34 while the netlist bench compiled
     - gc_top
     - sign-off groups to coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release bars 1.1.1, top
     - 05:38
     - commit d375ae7, the same build, signoff run --release alone
     - gc_top
     - sign-off
     - +7.2 s
     - 0
     - +9.1 s
     - n/a
     - 0
     - 56%
   * - Lane hold mend, lane
     - ended 08:48
     - commit 154f4b8, main build, a new run from synthesis
     - gc_lane
     - timing ECO to GDS
     - +18.6
     - 0
     - +8.9
     - n/a
     - 0
     - 86%
   * - Lane hold mend, top A
     - ended 08:48
     - commit 154f4b8, the new lane views; stopped in the ports stage (IFFT outputs' hold 0.6 ps short without their pads); routed hold -38.6 ps on 1,151 scan shift ends before repair
     - gc_top
     - ports stage
     - -5.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Lane hold mend, top B
     - ended 09:27
     - A with every clock gate moved to its registers' middle; routed setup -62.9 ps; stopped in the ports stage (sym_index[2] 21.9 ps short of setup); dropped
     - gc_top
     - ports stage
     - -62.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Lane hold mend, top C
     - ended 10:49
     - commits 22bdc2a (chains one clock net at a time) and f3d96c4 (the ports stage's swaps to the fastest threshold); routed hold +6.3 ps before repair, setup -0.5 ps after the timing ECO
     - gc_top
     - ports stage to GDS
     - +7.1
     - 0
     - +10.3
     - n/a
     - 0
     - 56%
   * - Lane hold mend recording, lane
     - 10:58
     - commit f3d96c4, the main build of C, make signoff-lane SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +13.6 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 86%
   * - Lane hold mend release bars, lane
     - 11:15
     - commit f3d96c4, the same build, signoff run --release beside make gate-acceptance
     - gc_lane
     - sign-off
     - +13.6 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 86%
   * - Lane hold mend recording, top
     - 14:36
     - commit f3d96c4, the same build, make signoff-top SIGNOFF_ARGS=--record
     - gc_top
     - sign-off
     - +7.0 s
     - 0
     - +10.3 s
     - n/a
     - 0
     - 56%
   * - Lane hold mend release bars, top, first try
     - 17:08
     - commit 2272517, the same build, signoff run --release; stopped at 17:32 for the bench of commit 4163757
     - gc_top
     - sign-off groups to lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1.2 recording, lane
     - 17:33
     - commit 4163757, main build, make -j2 signoff-lane signoff-top SIGNOFF_ARGS=--record
     - gc_lane
     - sign-off
     - +13.6 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 86%
   * - Release 1.1.2 recording, top, first try
     - 17:33
     - the same make, beside the lane's run; killed for memory at about 17:45
     - gc_top
     - sign-off groups to equiv
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1.2 recording, top
     - 18:09
     - commit 4163757, the same build, signoff run --record alone
     - gc_top
     - sign-off
     - +7.0 s
     - 0
     - +10.3 s
     - n/a
     - 0
     - 56%
   * - Release bars 1.1.2, top
     - 19:08
     - commit 4163757, the same build, signoff run --release beside make checks
     - gc_top
     - sign-off
     - +7.0 s
     - 0
     - +10.3 s
     - n/a
     - 0
     - 56%
   * - Release bars 1.1.2, lane
     - 20:05
     - commit 4163757, the same build, signoff run --release beside the fresh clone's top layout
     - gc_lane
     - sign-off
     - +13.6 s
     - 0
     - +8.9 s
     - n/a
     - 0
     - 86%
   * - Release 1.1.2 fresh clone
     - ended 20:26
     - commit 2272517 (the layout files of 4163757), empty build folder, make gc_lane-layout gc_top-layout (the top's route stage, stopped by hand at 17:19 to leave memory to the bench builds and sign-off, ran again from its saved database at 20:05); DEFs, netlists, extraction and GDS equal the main build's
     - both
     - extract
     - +7.1
     - 0
     - +10.3
     - n/a
     - 0
     - 56%

Records
-------

* `First synthesis <2026-12-21-first-synthesis.rst>`__ covers the first synthesis of both levels.
* `Choice of W <2026-12-21-w-choice.rst>`__ covers the W sweep and the choice of W=4.
* `Lane RTL timing <2026-12-21-lane-rtl-timing.rst>`__ covers the shorter lane core paths.
* `Parser window <2026-12-21-parser-window.rst>`__ covers the parser's window shift.
* `First layout <2026-12-21-first-layout.rst>`__ covers the first layout of both levels.
* `Extracted parasitics <2026-12-21-extracted-parasitics.rst>`__ covers the extraction stage and the clock figures measured again.
* `Lane views <2026-12-21-lane-views.rst>`__ covers the lane's timing views without wire delay.
* `Lane repair order <2026-12-21-lane-repair-order.rst>`__ covers runs base and e2.
* `Routed repair <2026-12-21-routed-repair.rst>`__ covers runs e3 and e4.
* `Top overflow and SLVT share <2026-12-21-top-overflow-slvt.rst>`__ covers run e5 at the top.
* `Bank clock pins <2026-12-21-bank-clock-pins.rst>`__ covers runs e7 and e8.
* `Global-route adjustments <2026-12-21-grt-adjustments.rst>`__ covers the global-route capacity per layer.
* `Floorplan check of the register port <2026-12-21-floorplan-check-register-port.rst>`__ covers the floorplan check on runs e5 and e6.
* `Lane clock leaves <2026-12-21-lane-clock-leaves.rst>`__ covers runs e9 to e13 on the lane.
* `Final pass <2026-12-21-final-pass.rst>`__ covers the final lane and top runs in the repository's own build.
* `Top pipelining across the strip <2026-12-21-top-write-pipeline.rst>`__ covers the runs named Pipelining.

The top of run e13 was stopped before detailed routing, so it has no row.
* `Lane data timed from the PHY's clock pin <2026-12-21-rx-pin-timing.rst>`__ covers the lane runs of 13:10 and 13:20 and the new pin check.
* `First whole sign-off of the lane <2026-12-21-lane-signoff.rst>`__ covers the lane's first whole sign-off run.
* `Scan enable bound in layout <2026-12-21-scan-enable-bound.rst>`__ covers the top runs of 13:12 and 14:01.
* `First whole sign-off of the top <2026-12-21-top-signoff.rst>`__ covers the top's first whole sign-off run.
* `Lane sign-off pass <2026-12-21-lane-signoff-pass.rst>`__ covers the lane's whole sign-off run that passed.
* `Top sign-off on the final layout <2026-12-21-top-signoff-final.rst>`__ covers the top's whole sign-off runs of 16:25 (stopped) and 17:16.
* `Top sign-off pass <2026-12-21-top-signoff-pass.rst>`__ covers the top's mutant run of 18:57 and its whole run of 19:08, which passed.
* `Staged eAxC map: layout and sign-off <2026-12-21-staged-map-layout.rst>`__ covers runs A to X1 and the staged-map lane.
* `Parasitic correlation with sign-off <2026-12-22-parasitic-correlation.rst>`__ covers the comparison of the flow's extraction and estimates with sign-off's.
* `Spare cells and the timing ECO stage <2026-12-22-eco-stage.rst>`__ covers the spares and the ECO stage's trials.
* `Closure with margin <2026-12-22-closure.rst>`__ covers runs P1 to P11, the write hops, the clock skew bound and the read schedule's layout.
* `Release 1.0.1 <2026-12-22-release-1.0.1.rst>`__ covers the bench tests of release 1.0.1, the lane bench probe and the release runs.
* `Carried 30 kHz words <2026-12-23-carried-words.rst>`__ covers runs C1 to C9 and R of the carried words.
* `Release 1.1 <2026-12-23-release-1.1.rst>`__ covers the recording and release runs of release 1.1 (commit c8e9059) and of its first candidate (commit dc5af0c), and their project checks.
* `Port paths of the top <2026-12-23-port-paths.rst>`__ covers runs Q1 to Q6, the IFFT outputs' hold pads and the symbol inputs' swaps.
* `Release 1.1.1 <2026-12-24-release-1.1.1.rst>`__ covers the mends of release 1.1.1, their tests, the pointer report and flow gate changes, the development layout and the release runs.
* `Lane hold mend <2026-12-24-lane-hold-mend.rst>`__ covers the bench cases of the first frame after a reset, the mend, the layouts A to C and the recording and release runs of the mend.
