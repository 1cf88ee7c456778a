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

Both levels were signed off on the RTL before the staged eAxC map: each gave SIGNOFF PASS in a whole
sign-off run, the lane on commit 64ec3ca and the top on commit e057638. Both met timing after routing
at every corner and in both modes, routed with no violation, and passed DRC, LVS, IR drop, the clock
and electrical checks, coverage and the mutant bars. The staged eAxC map (second review, case 5)
changes the lane and the top, which are laid out and signed off again. The staggered read schedule for
eight antennas (case 2) stays open. `signoff/pending` lists it.

**RTL freeze.** The RTL is frozen at commit 48fb606. From here on an RTL change needs a reason from a
report, a review finding or a failing test. The measured outline, for the limits:

| Outline | Width | Height |
|---|---|---|
| Top die (strip, 4.98:1) | 979.776 um | 196.560 um |
| Lane die, sized from 68% start utilization | 235.008 um | 62.640 um |

Lane figures come from the lane laid out at 15:33 on commit 20a5853 and its whole sign-off run of
about 16:45 on commit 64ec3ca, whose layout inputs are the same. Top figures come from the top laid out at
17:05 on commit 949d968, on that lane, and its whole sign-off runs of 17:16 on the same commit and of
19:08 on commit e057638, whose layout inputs are the same (slow corner unless marked). The project's own checks ran on these layouts at 15:45 (lane) and 17:20 (top). `runs/runs.rst` has every
run, and `runs/signoff.csv` the figures that sign-off recorded.

| Target | Limit | gc_lane | gc_top |
|---|---|---|---|
| Setup at SS, 678 ps, 5% OCV | WNS >= 0 | +4.3 ps (sign-off), +1.7 ps (layout) | +1.1 ps (sign-off), +15.7 ps (layout) |
| Hold at SS and FF | >= 0 | +9.0 ps (sign-off) | +4.2 ps (sign-off), +4.0 ps (layout) |
| Setup after the clock tree | within 5% of the period (-34 ps) | +16.1 ps | -50.2 ps (-27.3 ps on commit 20a5853; placement moves it by tens of ps) |
| Flat timing across the hierarchy | no negative slack | - | func setup +12.3 ps, hold +6.5 ps FF; shift setup +19.7 ps, hold +3.9 ps FF |
| core_clk insertion | <= 650 ps | 272.5 ps | 515.9 ps flat |
| core_clk skew | <= 60 ps in a lane, <= 120 ps over the block | 27.2 ps | 65.2 ps flat, 27.2 ps in each lane |
| rx_clk insertion and skew | <= 380 ps, <= 60 ps | 258.1 ps, 42.1 ps | 279.3 ps, 42.1 ps (worst lane, flat) |
| rx_data from the rx_clk pin (second review, case 1) | no negative slack | hold +40.5 ps FF, setup +79.2 ps | hold +37.3 ps FF, setup +46.4 ps, all lanes |
| Gray pointer delay and bit spread | <= 500 ps, <= 120 ps | 164.8 ps, 58.6 ps | 164.8 ps, 58.6 ps (all 8 buses, flat) |
| SLVT share | <= 25% of cells | 6.79% | 2.08% of the top's own cells, 5.10% of the whole block |
| Static IR drop | lane 1.0%, top 2.0% of the 3% | 0.33% on VDD, 0.32% on VSS | 1.04% on VDD, 1.00% on VSS |
| Utilization at start | 68% | 68% (86% routed) | - |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Release strobe to first output RE | <= 6 cycles | - | 6 cycles in every bench run |
| Burst throughput, 6-bit mantissas | >= 2.2 RE per cycle | - | 2.26 in the workload run |
| Testbench | bit-exact | 12 of 12 runs (the top's bench, through each lane) | 12 of 12 runs pass, 36.4 s of processor time together |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.2% of branches | 99.2% of lines, 98.3% of branches |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 16 of 20 (commit e057638) |
| Cells | lane about 57,000, top about 35,000 | 51,936 synthesized, 65,572 routed | 76,369 synthesized, 147,627 routed (own logic) |
| Equivalence of the routed netlist | proved | proved | proved |
| Scan shift through every chain, four-state reset | pass | pass (4 chains) | pass (21 chains, 100,195 registers); reset check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (commit e057638) |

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
