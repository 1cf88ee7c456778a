Akagera-GC
==========

Akagera-GC is the grid composer of a 5G massive-MIMO radio unit. It takes O-RAN U-plane traffic for
32 antennas from four 50GBASE-R fronthaul lanes, decodes, decompresses and phase-rotates the resource
elements, keeps a 256-RE reorder window per antenna and numerology in 16 grid banks, and streams the
30 kHz and 15 kHz grids, guard bands zero-filled, to the front end's IFFTs at 4 REs per cycle. It is
built in ASAP7 at 1,474.56 MHz as one top level (`gc_top`) and one lane partition (`gc_lane`) placed
four times.

![gc_top, placed](runs/gc_top.png)

The placed top of release 1.1.2 (commit 4163757, layout run "Lane hold mend, top C" of 2026-12-24 in
`runs/runs.rst`): the four lanes along the bottom edge and the 16 grid banks in a row above them, the top's own logic around the banks.

Status
------

Release 1.1.2 is commit 4163757 (`doc/release-1.1.2.rst`). It mends a defect of release 1.1.1: a lane
lost the first frame after a reset from `FRAMES` and `ABORTED_FRAMES` when a start or an error block cut
it at once. The block decoder now writes no word of a frame that was open while the elastic buffer's
write side was held, and the buffer takes a first-marked abort word as a frame start again
(specification, What a reset of one domain does). Both levels were laid out again; the top's scan chains
keep each clock net together and its ports stage swaps the buffers of its last setup misses to the
fastest threshold (`doc/eco.rst`). On commit 4163757 both levels give SIGNOFF PASS with `--record` and
with `--release`, every project check of `make checks` passes (flat functional hold +0.9 ps at FF, under
the +5 ps aim), and `make gate-acceptance` passes (`runs/2026-12-24-lane-hold-mend.rst`).
Release 1.1's ports stage swapped six buffers on the symbol inputs that only its own layout has; that
list is kept in `eco/port_swaps_release_1.1.tcl` and runs at commit c8e9059. The current layout needs no
such swap list: its ports stage takes 6 hold pads off 4 IFFT outputs and swaps two buffers by slack.

**RTL freeze.** The RTL was frozen at commit 48fb606. From there on an RTL change needs a reason from a
report, a review finding or a failing test. Two changes followed, both from the second review: the staged
eAxC map (case 5, commit 40bc440), which grew the lane by 3.3%, and the read schedule that follows the
frames (case 2, merged at commit 6a1571e), which reads the antennas antenna-major and moves each
antenna's window with its own block, so that 1-PRB 30 kHz sections of all eight antennas of every lane
fit under 2 us of lane-to-lane skew. It added 5,471 synthesized cells to the top and 0.05% to its routed
cell area. For release 1.1 the top's read-out carries each odd 30 kHz grid word's upper word for a round
(specification, Carried words), so that a part whose first bin is not a multiple of four fits the same
envelope, and each landing FIFO moves its data pointer from a registered pop; the reason was the pending
row `sr2-envelope-realigned-part` after two attempts (`runs/2026-12-23-carried-words.rst`). It added
6,887 synthesized cells to the top and 2.2% to its routed cell area, and left the lane as it was. For
release 1.1.1 two failing testbench cases each gave the reason for a mend (commit 6b57ecd): the read-out's
words left before a discard's end are registered from the bound that the discard starts at, and a lane's
elastic buffer dropped a first-marked abort word while it dropped to the next start block. For release
1.1.2 the failing cases `cut_first_*` gave the reason for the lane's mend (commit 154f4b8), which takes
the second of those rules out again and drops a frame begun in the hold at the block decoder. The outline
is fixed at the figures below, which the locked limits and the floorplan check hold.

| Outline | Width | Height |
|---|---|---|
| Top die (strip, 5.02:1) | 986.688 um | 196.560 um |
| Lane die, sized from 68% start utilization | 236.736 um | 63.720 um |

Every figure below comes from the repository's working build of commit 4163757 on 2026-12-24, whose
layout stages are rebuilt when their inputs' content changes (layout run "Lane hold mend, top C"; a fresh
clone with an empty build folder laid both levels out again to the same routed DEFs and GDS): `make signoff-lane SIGNOFF_ARGS=--record` from
17:33, `signoff run signoff/gc_top.toml --record` from 18:09, the release-bar runs, `make checks` and
`make gate-acceptance` after them; slow corner unless marked. `runs/signoff.csv` holds the figures that
sign-off recorded, and `runs/2026-12-24-lane-hold-mend.rst` the run record. `runs/runs.rst` lists every
run.

| Target | Limit | gc_lane | gc_top |
|---|---|---|---|
| Setup at SS, 678 ps, 5% OCV, SRAM derate 10% | WNS >= 0, aim +10 ps | +13.6 ps (`reg_write_data[5]` into its input register) | +7.0 ps (grid bank 0's read data bit 115 into `u_readout.gathered_west_hi[115]`) |
| Hold at SS, TT and FF | >= 0, aim +5 ps | +8.9 ps (FF) | +10.3 ps (FF) |
| Flow against sign-off on the top's worst 100 setup ends | within 5 ps | - | not compared end by end on this layout; the flow's worst setup after the ports stage is +7.1 ps against +7.0 ps at sign-off (on release 1.1's layout 96 of 100 agreed within 5 ps) |
| Flat timing across the hierarchy | no negative slack | - | func setup +7.1 ps (`u_readout.gathered_west_hi[115]`), hold +0.9 ps FF (`sym_index[2]` into `u_symbol_timer.index[2]`); shift setup +48.9 ps, hold +0.9 ps FF |
| core_clk insertion | <= 650 ps | 267.3 ps | 521.6 ps flat |
| core_clk skew | <= 60 ps in a lane, <= 120 ps over the block | 30.3 ps | 70.7 ps flat, 30.3 ps in each lane |
| rx_clk insertion and skew | <= 380 ps, <= 60 ps | 260.5 ps, 38.2 ps | 281.7 ps, 38.2 ps (each lane, flat) |
| rx_data from the rx_clk pin (second review, case 1) | no negative slack | hold +39.5 ps FF, setup +90.3 ps | hold +36.2 ps FF, setup +61.9 ps, all lanes |
| Gray pointer delay and bit spread, both clock trees counted | <= 500 ps, <= 120 ps | 161.0 ps, 74.0 ps | 161.0 ps, 74.0 ps (all 8 buses, flat) |
| Write pipeline hops | <= 500 um, what one cycle covers | - | longest 391.3 um |
| SLVT share | <= 25% of cells | 8.54% | 1.88% of the top's own cells, 6.16% of the whole block |
| Static IR drop | lane 1.0%, top 2.0% of the 3% | 0.32% on VDD, 0.30% on VSS | 1.07% on VDD, 1.32% on VSS |
| Utilization | 68% at start | 68% at start, 86% routed | 56% of the free core routed |
| Spare cells | about 0.5% of the cells | 289 in 35 clusters (0.50% of 57,602 logic cells at placement) | 627 in 76 clusters (0.50% of 125,895 logic cells at placement) |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Release strobe to first output RE | <= 6 cycles | - | 6 cycles in every bench run |
| Burst throughput, 6-bit mantissas | >= 2.2 RE per cycle | - | 2.26 in the workload run |
| Acceptance run, -100 to +100 ppm, 2 us of skew | bit-exact, no overflow or drop | through each lane of the top's bench | bit-exact, eight antennas per lane, parts at bins 264 and 11, no drop, no overflow; longest transit 37 of 100 cycles (`make bench`); bit-exact on the routed netlists of commit 4163757 too (`make gate-acceptance`, 21:25) |
| Testbench | bit-exact | 12 of 12 runs and the lane's own bench | 12 of 12 runs, 83 s of simulation by sign-off's figure |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.7% of branches (98.5%, 97.3% by the design's bench alone) | 99.2% of lines, 98.4% of branches |
| Mutants caught | 85% of 30 drawn, 70% of 20 in control, the design's bench alone at a release | 28 of 30, 19 of 20 (27 of 30, 17 of 20 by the design's bench alone) | 28 of 30, 17 of 20 |
| Power at TT, workload run | - | 25.6 mW | 276.9 mW |
| Cells | lane about 57,000, top about 35,000 | 53,594 synthesized, 67,049 placed | 88,373 synthesized, 149,637 placed (own logic) |
| Equivalence, scan shift, four-state reset | proved, pass, pass | proved, pass (4 chains, 18,933 registers) | proved, pass (21 chains, 106,080 registers), reset check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (commit 4163757, recording run) | SIGNOFF PASS (commit 4163757, recording run) |
| Release bars, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS (27 of 30, 17 of 20 mutants by the design's bench) | SIGNOFF PASS (28 of 30, 17 of 20) |

Open
----

- Mutant survivors: at the lane the decompressor's bits held at a cut word (it needs a link at a tenth of
  the rate) and an FCS byte capture that no port is known to show, and in control a word packer case
  that is equivalent at W = 4; at the top a lane counter's upper half (killed only in the register unit
  bench), the landing FIFO's head valid bit (equivalent by reasoning), and three control cases (a rotator
  entry after a second table fill, the FCS check's tail count, the decompressor's width latched at every
  cycle). The parser's staged match flag is killed only by the lane's own bench, which does not count at
  a release. The design review's section "Surviving mutants" gives each its test, reason or open case.
- Every flat figure of releases before 1.1 (flat timing, the clock and pointer reports and the lane data
  from the PHYs' clock pins at the top) was read with about half of the coupling capacitance missing:
  the project's join of the flat parasitics grounded a coupling entry at the other net's node, which the
  timer dropped. It was fixed for release 1.1 (`runs/2026-12-23-port-paths.rst`, Flat parasitics); the
  earlier releases' records keep their figures as read.
- The flow's own timing session, which holds both corners, read the four symbol inputs 9.2 to 9.4 ps
  worse than sign-off at the slow corner on release 1.1's layout (the other 96 of sign-off's 100 worst
  setup ends agreed within 5 ps). On release 1.1.2's layout the two were not compared end by end; the
  flow's worst setup after the ports stage is +7.1 ps, sign-off's +7.0 ps.
- `make gate-acceptance` passes on release 1.1.2's routed netlists, every acceptance phase bit-exact, but
  the netlist bench has no landing-FIFO probe, so it neither measures the transit nor counts the
  realigned phase's words in the new-only interval (it prints 0 for them); the RTL run does both.
- The router's own extraction, used by its routed repair, reads some nets up to 21 ps away from
  sign-off's; the timing ECO stage and the final extraction use sign-off's extraction.
- The top misses the project's setup aim of +10 ps at sign-off (+7.0 ps, grid bank 0's read data bit 115
  into `u_readout.gathered_west_hi[115]`), and meets the limit; the lane meets the aim (+13.6 ps).
- Flat timing reads functional hold +0.9 ps at FF on `sym_index[2]` into `u_symbol_timer.index[2]`,
  under the +5 ps aim: the flat analysis counts that port's budget from a lane register's clock.
- Clock leaf nets route on M2 and M3 while the flow estimates clock wires on M5, so gated branches read
  later after detailed routing than at the tree. The top's chain order keeps that off its shift paths;
  the estimate is unchanged.
- The bench's runs take 83 s by sign-off's figure of release 1.1.2 (53 s in release 1.1 on another
  machine), because the acceptance run's realigned phase needs rounds longer than 2 us of skew; sign-off
  notes that over 40 s slows its mutant and netlist runs.
- The bench's sender replaces the last block of every queue of blocks with an idle block (seen in a
  standalone probe of its conditional pop). The plan's frames end in an idle block and lose nothing, but
  the frames that `reset_link_quiet` and `sweep_link_start` send go out without their terminate block.
- The bench does not test a first block after a link reset that the restarted descrambler garbles into
  a start (the decoder's unit bench takes random blocks, starts among them, inside holds), nor the 15 kHz slots of blocks 1, 2, 15, 29 and 30 in the strobe's cycle 2 of a cut period.
- The reference model takes a frame's map entry, antenna included, at the lookup, where the design takes
  the antenna and numerology at the O-RAN header as the specification's "eAxC map changes" states; no
  run changes a copy between the two.

Using the repository
--------------------

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, source-only sign-off groups with mutants and coverage at both levels, synthesis, layout of both levels through the timing ECO stage, early sign-off, floorplan and pin order checks, routed-layout gate and equivalence |
| `make bench` | The twelve runs of the top-level testbench in the simulator (`bank_rewrite` ends with the release discard, held start block and cut first frame cases) |
| `make bench-w1` | The workload run and the discards cases of the testbench built at W = 1, from a copy of the package (outside CI) |
| `make unit` | The unit benches of every module |
| `make model` | The Murphi models of the window slot protocol and the bank pipeline (outside CI) |
| `make views` | Both levels to GDS with every hand-off view in `build/views/` (see `doc/integration.rst`) |
| `make signoff` | Both levels to GDS, `signoff run` on each level and the project's own checks; `SIGNOFF_ARGS=--record` records the figures, `--release` applies the release bars |
| `make checks` | The project's own checks: pointer report, clock report, lane data from the PHY's clock pin, SLVT share, flat timing, scan shift, reset check, write hop report |
| `make gate-acceptance` | The acceptance run on the routed netlists of both levels beside the RTL (about 25 minutes) |
| `make eco-NAME` | A functional ECO on the frozen layout (see `doc/eco.rst`) |
| `make parasitic-compare` | The flow's extraction against sign-off's, net by net |

`build/` holds every generated file; make it a link to a scratch disk if you like.

Tools
-----

You need the `signoff` command, which is the project's sign-off, and the tools that `tools/README.rst`
names for synthesis, layout, four-state simulation and equivalence, with their versions. The testbench
runs in Verilator, the extraction, the layout pictures and the project's timing checks use OpenROAD, and
the GDS merge KLayout. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The Murphi models
need the `rumur` package.

Where to read
-------------

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its floorplan and clocking, formats, arithmetic and rules |
| `doc/interface.rst` | Ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | Clocks, resets, port budgets, pin orders, power and the hand-off views |
| `doc/eco.rst` | The timing ECO stage and how to make a functional ECO after release |
| `doc/release-1.1.2.rst` | The release note of release 1.1.2; `doc/release-1.1.1.rst`, `doc/release-1.1.rst`, `doc/release-1.0.1.rst` and `doc/release-1.0.rst` are the earlier releases' |
| `doc/design_review.rst` | The review findings, the surviving mutants, and the test or run that covers each |
| `runs/runs.rst` | The table of layout and sign-off runs and a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |
