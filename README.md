Akagera-GC
==========

Akagera-GC is the grid composer of a 5G massive-MIMO radio unit. It takes O-RAN U-plane traffic for
32 antennas from four 50GBASE-R fronthaul lanes, decodes, decompresses and phase-rotates the resource
elements, keeps a 256-RE reorder window per antenna and numerology in 16 grid banks, and streams the
30 kHz and 15 kHz grids, guard bands zero-filled, to the front end's IFFTs at 4 REs per cycle. It is
built in ASAP7 at 1,474.56 MHz as one top level (`gc_top`) and one lane partition (`gc_lane`) placed
four times.

![gc_top, placed](runs/gc_top.png)

The placed top of release 1.1.1 (commit d375ae7, recording run of 2026-12-24 from 02:51): the four lanes
along the bottom edge and the 16 grid banks in a row above them, the top's own logic around the banks.

Status
------

The RTL of commit 154f4b8 mends a defect of release 1.1.1: a lane lost the first frame after a reset from
`FRAMES` and `ABORTED_FRAMES` when a start or an error block cut it at once. The block decoder now writes
no word of a frame that was open while the elastic buffer's write side was held, and the buffer takes a
first-marked abort word as a frame start again (specification, What a reset of one domain does). Both
levels were laid out again (commit f3d96c4; the top's scan chains now keep each clock net together and
its ports stage swaps the buffers of its last setup misses to the fastest threshold, `doc/eco.rst`). On
that layout gc_lane gives SIGNOFF PASS with `--record` (setup +13.6 ps, hold +8.9 ps) and with
`--release`, gc_top gives SIGNOFF PASS with `--record` (setup +7.0 ps, hold +10.3 ps), every project
check of `make checks` passes (flat functional hold +0.9 ps at FF, under the +5 ps aim), and `make
gate-acceptance` passes (`runs/2026-12-24-lane-hold-mend.rst`). **The top's run with the release bars
(`--release`) has not run on this layout.** The figures in the table below are release 1.1.1's (commit
d375ae7) except where a row says otherwise.
Release 1.1's ports stage swapped six buffers on the symbol inputs that only its own layout has; that
list is kept in `eco/port_swaps_release_1.1.tcl` and runs at commit c8e9059. The current layout needs no
such swap; its ports stage takes 6 hold pads off 4 IFFT outputs.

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
elastic buffer drops a first-marked abort word while it drops to the next start block. The outline is
fixed at the figures below, which the locked limits and the floorplan check hold.

| Outline | Width | Height |
|---|---|---|
| Top die (strip, 5.02:1) | 986.688 um | 196.560 um |
| Lane die, sized from 68% start utilization | 236.736 um | 63.720 um |

Every figure below comes from one fresh clone of commit d375ae7 with an empty build folder, laid out and
signed off on 2026-12-24 by `make signoff SIGNOFF_ARGS=--record` (from 02:51; the lane's sign-off run
from about 02:55, the top's from about 03:27; the project's checks after it, to 04:28), slow corner
unless marked; `runs/signoff.csv` holds the figures that sign-off recorded, and
`runs/2026-12-24-release-1.1.1.rst` the run record. `runs/runs.rst` lists every run.

| Target | Limit | gc_lane | gc_top |
|---|---|---|---|
| Setup at SS, 678 ps, 5% OCV, SRAM derate 10% | WNS >= 0, aim +10 ps | +4.2 ps (a phasor input register) | +7.2 ps (`sym_index[1]` into the symbol timer) |
| Hold at SS, TT and FF | >= 0, aim +5 ps | +9.2 ps (FF) | +9.1 ps (FF) |
| Flow against sign-off on the top's worst 100 setup ends | within 5 ps | - | not compared end by end on this layout; the flow's worst setup after the ports stage is +8.2 ps against +7.2 ps at sign-off (on release 1.1's layout 96 of 100 agreed within 5 ps) |
| Flat timing across the hierarchy | no negative slack | - | func setup +6.6 ps (`u_symbol_timer.index[1]`), hold +9.1 ps FF; shift setup +33.7 ps, hold +9.1 ps FF |
| core_clk insertion | <= 650 ps | 258.7 ps | 505.0 ps flat |
| core_clk skew | <= 60 ps in a lane, <= 120 ps over the block | 31.3 ps | 49.5 ps flat, 31.3 ps in each lane |
| rx_clk insertion and skew | <= 380 ps, <= 60 ps | 266.2 ps, 43.4 ps | 285.6 ps, 43.4 ps (each lane, flat) |
| rx_data from the rx_clk pin (second review, case 1) | no negative slack | hold +43.9 ps FF, setup +78.1 ps | hold +41.2 ps FF, setup +48.5 ps, all lanes |
| Gray pointer delay and bit spread, both clock trees counted | <= 500 ps, <= 120 ps | 169.9 ps, 76.1 ps | 169.9 ps, 76.1 ps (all 8 buses, flat) |
| Write pipeline hops | <= 500 um, what one cycle covers | - | longest 442.7 um |
| SLVT share | <= 25% of cells | 7.23% | 2.08% of the top's own cells, 5.28% of the whole block |
| Static IR drop | lane 1.0%, top 2.0% of the 3% | 0.29% on VDD, 0.27% on VSS | 1.28% on VDD, 1.13% on VSS |
| Utilization | 68% at start | 68% at start, 87% routed | 56% of the free core routed |
| Spare cells | about 0.5% of the cells | 289 in 35 clusters (0.50% of 57,898 logic cells at placement) | 627 in 76 clusters (0.50% of 125,910 logic cells at placement) |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Release strobe to first output RE | <= 6 cycles | - | 6 cycles in every bench run |
| Burst throughput, 6-bit mantissas | >= 2.2 RE per cycle | - | 2.26 in the workload run |
| Acceptance run, -100 to +100 ppm, 2 us of skew | bit-exact, no overflow or drop | through each lane of the top's bench | bit-exact on the RTL, eight antennas per lane, parts at bins 264 and 11, no drop, no overflow; longest transit 37 of 100 cycles; bit-exact on the routed netlists of commit d375ae7 too (`make gate-acceptance`, 05:27) |
| Testbench | bit-exact | 12 of 12 runs and the lane's own bench | 12 of 12 runs, 77 s of simulation by sign-off's figure |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches (98.5%, 97.1% by the design's bench alone) | 99.2% of lines, 98.3% of branches |
| Mutants caught | 85% of 30 drawn, 70% of 20 in control, the design's bench alone at a release | 28 of 30, 19 of 20 (27 of 30, 17 of 20 by the design's bench alone) | 28 of 30, 17 of 20 |
| Power at TT, workload run | - | 25.5 mW | 276.4 mW |
| Cells | lane about 57,000, top about 35,000 | 53,623 synthesized, 68,449 placed | 88,415 synthesized, 167,289 placed (own logic) |
| Equivalence, scan shift, four-state reset | proved, pass, pass | proved, pass (4 chains) | proved, pass (21 chains, 106,076 registers), reset check passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (commit d375ae7); SIGNOFF PASS on commit f3d96c4's layout, setup +13.6 ps, hold +8.9 ps FF, IR 0.32%, 25.6 mW, mutants 28 of 30 and 19 of 20, coverage 98.7% and 97.7% | SIGNOFF PASS (commit d375ae7); SIGNOFF PASS on commit f3d96c4's layout, setup +7.0 ps, hold +10.3 ps FF, IR 1.32%, 276.9 mW, mutants 28 of 30 and 16 of 20, coverage 99.2% and 98.4% |
| Release bars, `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS (27 of 30, 17 of 20 mutants by the design's bench) | SIGNOFF PASS (28 of 30, 17 of 20; run again alone from 05:38 after an out-of-memory kill) |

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
  setup ends agreed within 5 ps). On release 1.1.1's layout the two were not compared end by end; the
  flow's worst setup after the ports stage is +8.2 ps, sign-off's +7.2 ps.
- `make gate-acceptance` passes on release 1.1.1's routed netlists, every acceptance phase bit-exact, but
  the netlist bench has no landing-FIFO probe, so it neither measures the transit nor counts the
  realigned phase's words in the new-only interval (it prints 0 for them); the RTL run does both.
- The router's own extraction, used by its routed repair, reads some nets up to 21 ps away from
  sign-off's; the timing ECO stage and the final extraction use sign-off's extraction.
- Both levels miss the project's setup aim of +10 ps at sign-off, and meet the limit. The lane's worst
  ends (+4.2 ps, `phs_index_in[2]` and 13 more symbol and phasor input registers) each carry three hold
  buffers that the tree and global-route stages put in on estimates, and meet hold at the fast corner by
  26.8 ps against the 5 ps target; no later stage takes a pad off. The top's worst end (+7.2 ps) is
  `sym_index[1]` into the symbol timer, through a hold buffer and four buffers across the strip, with its
  budget counted from a bank register's clock 66 ps later than the timer register's.
- The bench's runs take 77 s by sign-off's figure of release 1.1.1 (53 s in release 1.1 on another
  machine), because the acceptance run's realigned phase needs rounds longer than 2 us of skew; sign-off
  notes that over 40 s slows its mutant and netlist runs.
- The bench's sender replaces the last block of every queue of blocks with an idle block (seen in a
  standalone probe of its conditional pop). The plan's frames end in an idle block and lose nothing, but
  the frames that `reset_link_quiet` and `sweep_link_start` send go out without their terminate block.
- On the layout of commit f3d96c4 (the lane mend's) the top's `signoff run --release` has not run, and
  flat timing reads functional hold +0.9 ps at FF on `sym_index[2]` (aim +5 ps); the table's other top
  figures are release 1.1.1's (commit d375ae7).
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
| `make bench` | The twelve runs of the top-level testbench in the simulator (`bank_rewrite` ends with the release discard and held start block cases) |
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
| `doc/release-1.1.1.rst` | The release note of release 1.1.1; `doc/release-1.1.rst`, `doc/release-1.0.1.rst` and `doc/release-1.0.rst` are the earlier releases' |
| `doc/design_review.rst` | The review findings, the surviving mutants, and the test or run that covers each |
| `runs/runs.rst` | The table of layout and sign-off runs and a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |
