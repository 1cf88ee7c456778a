Akagera-GC
==========

Akagera-GC is the grid composer of a 5G massive-MIMO radio unit. It takes O-RAN U-plane traffic for
32 antennas from four 50GBASE-R fronthaul lanes, decodes, decompresses and phase-rotates the resource
elements, keeps a 256-RE reorder window per antenna and numerology in 16 grid banks, and streams the
30 kHz and 15 kHz grids, guard bands zero-filled, to the front end's IFFTs at 4 REs per cycle. It is
built in ASAP7 at 1,474.56 MHz as one top level (`gc_top`) and one lane partition (`gc_lane`) placed
four times.

![gc_top, placed](runs/gc_top.png)

Status
------

Both levels are signed off: each gives SIGNOFF PASS in a whole sign-off run on the RTL with the
staged eAxC map (second review, case 5), the lane on commit ee1d5e9 and the top on commit 7db0365.
Both meet timing after routing at every corner and in both modes, route with no violation, and pass
DRC, LVS, IR drop, the clock and electrical checks, coverage and the mutant bars. The staggered read
schedule for eight antennas (second review, case 2) stays open, and `signoff/pending` lists it. The
top closes with little margin: sign-off reads its worst setup path at +8.3 ps, and any change of
placement moves the top's worst paths by tens of ps (see `runs/2026-12-21-staged-map-layout.rst`).

**RTL freeze.** The RTL was frozen at commit 48fb606. From there on an RTL change needs a reason from a
report, a review finding or a failing test. The one change since is the staged eAxC map (second review,
case 5, commit 40bc440), which grew the lane by 3.3% and its die by 1.7 um in x and 1.08 um in y at the
same start utilization. The measured outline, for the limits:

| Outline | Width | Height |
|---|---|---|
| Top die (strip, 5.02:1) | 986.688 um | 196.560 um |
| Lane die, sized from 68% start utilization | 236.736 um | 63.720 um |

Lane figures come from the lane laid out at about 20:20 on commit eb929aa and its whole sign-off run of
21:51 on commit ee1d5e9, whose lane layout inputs give the same layout as the later commits. Top figures
come from the top laid out at 22:06 on commit 92efc86 (run X1), on that lane, and its whole sign-off run
of 22:47 on commit 7db0365, slow corner unless marked. The project's own checks ran on these layouts
at 22:27. `runs/runs.rst` has every run, and `runs/signoff.csv` the figures that sign-off recorded.

| Target | Limit | gc_lane | gc_top |
|---|---|---|---|
| Setup at SS, 678 ps, 5% OCV | WNS >= 0 | +14.9 ps (sign-off), +16.7 ps (layout) | +8.3 ps (sign-off), +2.0 ps (layout) |
| Hold at SS and FF | >= 0 | +4.2 ps (sign-off) | +9.2 ps (sign-off), +10.0 ps (layout) |
| Setup after the clock tree | within 5% of the period (-34 ps) | +6.2 ps | -28.6 ps |
| Flat timing across the hierarchy | no negative slack | - | func setup +2.0 ps, hold +4.2 ps FF; shift setup +43.8 ps, hold +4.2 ps FF |
| core_clk insertion | <= 650 ps | 285.4 ps | 503.0 ps flat |
| core_clk skew | <= 60 ps in a lane, <= 120 ps over the block | 34.3 ps | 71.6 ps flat, 34.3 ps in each lane |
| rx_clk insertion and skew | <= 380 ps, <= 60 ps | 266.9 ps, 44.6 ps | 286.9 ps, 44.6 ps (worst lane, flat) |
| rx_data from the rx_clk pin (second review, case 1) | no negative slack | hold +45.0 ps FF, setup +74.1 ps | hold +42.3 ps FF, setup +41.5 ps, all lanes |
| Gray pointer delay and bit spread | <= 500 ps, <= 120 ps | 162.3 ps, 59.2 ps | 162.3 ps, 59.2 ps (all 8 buses, flat) |
| SLVT share | <= 25% of cells | 8.20% | 1.71% of the top's own cells, 5.89% of the whole block |
| Static IR drop | lane 1.0%, top 2.0% of the 3% | 0.35% on VDD, 0.25% on VSS | 1.58% on VDD, 1.52% on VSS |
| Utilization at start | 68% | 68% (86% routed) | - |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Release strobe to first output RE | <= 6 cycles | - | 6 cycles in every bench run |
| Burst throughput, 6-bit mantissas | >= 2.2 RE per cycle | - | 2.26 in the workload run |
| Testbench | bit-exact | 12 of 12 runs (the top's bench, through each lane) and the lane's own bench | 12 of 12 runs pass, 22.9 s of simulation by sign-off's figure |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.3% of branches | 99.1% of lines, 98.2% of branches |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | 27 of 30, 17 of 20 | 26 of 30, 16 of 20 in control |
| Cells | lane about 57,000, top about 35,000 | 53,643 synthesized, 66,784 routed | 76,500 synthesized, 147,748 routed (own logic) |
| Equivalence of the routed netlist | proved | proved | proved |
| Scan shift through every chain, four-state reset | pass | pass (4 chains, 18,932 registers) | pass (21 chains, 101,632 registers); reset check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (commit ee1d5e9) | SIGNOFF PASS (commit 7db0365) |

Using the repository
--------------------

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, source-only sign-off groups with mutants and coverage at both levels, synthesis, layout of both levels through detailed routing, early sign-off, floorplan check, routed-layout gate and equivalence |
| `make bench` | The twelve runs of the top-level testbench in the simulator |
| `make bench-w1` | The workload run of the testbench built at W = 1, from a copy of the package (outside CI) |
| `make unit` | The unit benches of every module |
| `make model` | The Murphi models of the window slot protocol and the bank pipeline (outside CI) |
| `make views` | Both levels to GDS with the hand-off views in `build/views/` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make checks` | The project's own checks: pointer report, clock report, lane data from the PHY's clock pin, SLVT share, flat timing, scan shift, reset check |

`build/` holds every generated file; make it a link to a scratch disk if you like.

Tools
-----

You need the `signoff` command, which is the project's sign-off, and the tools that `tools/README.rst`
names for synthesis, layout, four-state simulation and equivalence, with their versions. The testbench
runs in Verilator, the layout pictures come from OpenROAD and the GDS merge from KLayout. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`. The Murphi models need the `rumur` package.

Where to read
-------------

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its floorplan and clocking, formats, arithmetic and rules |
| `doc/interface.rst` | Ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | Clocks, resets, port budgets, pin orders, power and the hand-off views |
| `doc/design_review.rst` | The review findings and the test or run that covers each |
| `runs/runs.rst` | The table of layout and sign-off runs and a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |
