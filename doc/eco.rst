Akagera-GC engineering changes
==============================

A change to a routed Akagera-GC layout is made as an ECO on that layout, so that the cells and wires
that the change does not need stay where they are. There are two kinds. The timing ECO is a stage of
the flow, which mends the last setup and hold misses of each level after routing. A functional ECO
changes the logic of a released layout: the frozen RTL and scripts stay as they are and keep building
the released database, and the change is a patch, a script and a sign-off configuration of its own.

Timing ECO stage
----------------

The stage ``eco`` runs between ``route`` and ``fill`` at both levels and writes ``eco.odb``, which the
fill stage reads. It extracts the routed layout as the routing stage's repair does, on the platform's
rules scaled per layer so that the router's extractor reads as sign-off does or a little above, and
compares the worst slack of each corner with two targets, set at the top of ``flow/eco.tcl``:

=============  ======  ==============================================================
Target         Value   Reason
=============  ======  ==============================================================
Setup          10 ps   the margin that every repair of the flow keeps for sign-off
Hold           5 ps    flat timing reads hold inside a lane a few ps worse than alone
=============  ======  ==============================================================

A layout that meets both is handed on unchanged, as a copy of ``route.odb``, in about 7 s for the lane.
Otherwise the stage runs up to two rounds and hands on the best round that routes without violations,
or the routed layout unchanged if no round comes closer to the targets. A round's changes are chosen
on estimates of their new wires, so a round can end worse once its nets are routed and extracted. Each round sizes and buffers the failing paths, legalizes
the new and resized cells while every other cell is held in place (LOCKED during
``detailed_placement``), takes the wires off every net whose pins changed or moved, and routes them
again with incremental global routing and the detailed router. If the router stops with DRT-1231 (a pin
that it cannot reach, on a net that was not changed), the stage takes the wires off the nets that the
message names and routes once more. That retry was exercised on the lane with a stand-in for the
router that stopped once with such a message (``Pin access for input5213/A ... not found``): the stage
took the wires off that pin's net and routed clean. A real DRT-1231 has not occurred, so the form of
its message is assumed, and a message that names no pin leads to a second route with nothing more
taken off. The repair itself is the router's own where the tools give one
(``tools/eco_repair.tcl``), which keeps the cells that stay from moving and pads only the ends that
miss hold.

The stage writes ``build/LEVEL/eco_report.txt`` with the slack before and after each round, the cells
resized, added, removed and moved, the nets routed again and the router's violations. Its log is
``build/LEVEL/eco.log``.

.. list-table:: Trial runs of the stage
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Before
     - After
     - Change
   * - lane, released layout
     - hold 4.2 ps
     - hold 5.3 ps
     - 3 hold buffers, 6 nets routed again, no router violation, 10 s
   * - lane, with spare cells
     - setup 21.8 ps, hold 10.0 ps
     - unchanged
     - none, 7 s
   * - top, released layout
     - setup 2.0 ps
     - setup 10.2 ps
     - 10 cells resized, 28 nets routed again, no router violation, 25 s
   * - top, with spare cells
     - setup 0.7 ps
     - setup 1.3 ps
     - 52 cells resized, 148 nets routed again, no router violation, 41 s; target missed
   * - lane, current flow with spare cells
     - setup 14.4 ps, hold 10.0 ps
     - unchanged
     - none, 6 s
   * - top, current flow with spare cells
     - setup -18.0 ps
     - setup -11.9 ps
     - second round kept (the first ended at -24.0 ps), 54 cells resized, 111 nets routed again,
       no router violation, 90 s; target missed

Slack is the flow's, setup at the slow corner and hold at the fast one. The first four rows were run
before the flow read wires as sign-off does, on the platform's unscaled rules, and the last two on the
current flow, whose repairs keep 10 ps of setup. On the top the stage cannot reach the setup target
by sizing: one worst path is a buffered wire across the strip into a chain of OA332 gates
(``u_write_xbar.outside_window[3]``), and four rounds in place of two reached -11.2 ps, no better.
Such paths need the routing stage's repair or a change of placement, not an ECO.

Port paths stage
----------------

At the top a stage ``ports`` follows the timing ECO, and the fill stage reads its ``ports.odb``; the lane
has no such stage. It guards two kinds of port path that the project's flat timing check reads
differently from sign-off, because a flat analysis counts the ports' budgets from a lane register's
clock (the register nearest the mean clock arrival of the whole block), about 66 ps earlier at the slow
corner than the top's own registers that sign-off, with the lanes as blocks, counts from:

* The repairs pad ends that meet hold only narrowly, and an IFFT output can get two or three such
  buffers, up to 97 ps at the slow corner, which the flat analysis then reads as a setup miss. From each
  ``ifft_*`` port the stage walks back through buffers and inverters that each drive only the next, and
  removes the buffers that the hold repair inserted (named ``hold*``).
* The symbol index inputs meet setup with tens of ps to spare but hold only narrowly at the fast corner.
  A list of buffer swaps on them names instances of one layout, so the stage reads one only from the
  file that the environment variable ``PORT_SWAPS`` names. ``eco/port_swaps_release_1.1.tcl`` holds the
  six swaps of release 1.1's top and ran at commit c8e9059; the current layout needs none, and the flow
  names no file.

* The routed repair keeps the fastest threshold for the clock tree at the top. After the pads and
  swaps above, the stage takes each end that still misses +5 ps of setup at the slow corner and swaps the
  buffers on its path to the same cell of the fastest threshold, slowest buffer first, until the end
  meets +5 ps or has no such buffer left; more than 40 swaps stop the stage. A swap keeps the cell's
  footprint and pins, so no wire changes. On the current layout it swaps two buffers on
  ``u_apb.request_write_data[121]``, from -0.5 ps to +8.5 ps.

Where the walk finds no pad and no swap is named, the stage leaves the routed wires as they are.
Otherwise it routes the changed nets again as a round of the timing ECO does; on the current layout it
takes 6 pads off 4 IFFT outputs and routes 4 nets again.
Either way it extracts the wires and stops with an error if the router leaves a violation, if any IFFT
output misses 5 ps of hold at the fast corner, or if bit 0, 2 or 4 of the symbol index misses 5 ps of
hold or has negative setup. The session holds both corners, and so counts each port budget from one
register for both, where sign-off picks one for each corner; on release 1.1's layout it read the symbol
inputs' setup about 9 ps worse at the slow corner than sign-off did, which is why setup is held there only
to no negative slack. Sign-off and the flat check judge both in full. Its report is
``build/gc_top/ports_report.txt``, and CI's flow gate takes the top's slacks from it.

Spare cells
-----------

Both layouts carry spare gates and flops for a change after release. The Akagera-GC specification,
section "Spare cells", gives the set and its reason. ``flow/spares.tcl`` adds them at the end of global
placement, so that scan stitching, which runs next, already finds them and leaves the flops off the
chains. ``build/LEVEL/spares.txt`` lists each spare with its master, cluster and place at creation.

Functional ECOs
---------------

An ECO named NAME consists of these files, and of nothing else:

=================================  ==================================================================
File                               Contents
=================================  ==================================================================
``eco/NAME/rtl.patch``             The change of the RTL and of the tests, for ``patch -p1`` at the
                                   repository's root
``eco/NAME/LEVEL.tcl``             The edits of each level that the change reaches (``gc_lane``,
                                   ``gc_top``)
``signoff/eco_NAME_LEVEL.toml``    The sign-off configuration of each level that is signed off again
=================================  ==================================================================

``make eco-NAME`` runs the whole ECO from the released layout of both levels, which make builds first
from the frozen scripts. Each step also runs alone:

===========================  ===========================================================================
Target                       Step
===========================  ===========================================================================
``make eco-tree-NAME``       Copies the checkout, uncommitted files included, to
                             ``build/eco/NAME/tree`` and applies the patch there
``make eco-bench-NAME``      Runs the testbench (``make bench``) on the patched copy
``make eco-layout-NAME``     Copies the released layouts into the copy, synthesizes each changed
                             level, applies its edits and builds the GDS and parasitics
``make eco-signoff-NAME``    Runs sign-off in the copy on each ``signoff/eco_NAME_LEVEL.toml``, lane
                             first; ``ECO_SIGNOFF_ARGS`` passes options such as ``--only``
``make eco-all``             Runs every ECO in ``eco/``; ``make signoff`` includes it
===========================  ===========================================================================

Inside ``build/eco/NAME/tree`` the copy is a checkout of its own: ``build/frozen/LEVEL`` holds the
released ``fill.odb`` and ``final.def`` of each level, and ``build/LEVEL`` holds the ECO's layout, or
the released one for a level that the ECO leaves alone. A lane ECO gets new lane views at once, so the
top's synthesis, timing and GDS take the changed lane.

Writing the edits
~~~~~~~~~~~~~~~~~

No tool computes the change of the netlist. Synthesize the patched RTL (the layout step leaves it in
``build/LEVEL/synth.v`` of the copy) and compare the cones of the changed registers with the released
netlist. Register names stay the same between the two, gate and net names do not. Then write the
edits that turn the released netlist into the new function. The layout step runs ``eco/apply.tcl``,
which opens the released ``fill.odb``, sources your script with these commands available
(``eco/edits.tcl``), and then places, routes and writes the result:

======================================  ==============================================================
Command                                 What it does
======================================  ==============================================================
``find_cell NAME``                      The instance of that netlist name
``port_net NAME``                       The net behind an input port and its port buffer
``find_net NAME``                       The net of that name, made if there is none
``take_spare KIND NEAR``                The nearest free spare of kind inv, buf, nand2, nor2 or flop,
                                        with its inputs freed from the tie cell
``add_cell MASTER NAME NEAR``           A new cell, which legalization puts in the nearest free sites
``connect_pin CELL PIN NET``            Moves a pin to a net, given by object or by name
``insert_before CELL PIN NEW IN OUT``   Puts the cell NEW between a pin and the net that drives it
``rename_cell CELL NAME``               Renames a cell, such as a spare flop that becomes a register
                                        of the new RTL, so that equivalence matches it by name
======================================  ==============================================================

A spare keeps its inputs on its tie cell until the script moves them, so an input that the change
does not use stays tied low. A spare flop that becomes a register takes the name that synthesis gave
that register in the copy (``build/LEVEL/synth_registers.tsv`` there), so that equivalence pairs it,
and its clock pin goes on the leaf net of a neighbouring register of the same clock. A new path from
a port is short for hold, as the released layout's port registers show with their hold buffers, so put
spare buffers in front of it as well.

An ECO that only rewires spares is a change of metal alone: every cell and filler stays where it was.
If the script adds cells, the fillers are taken out, the new cells are legalized while the other cells
are held, and the rows are filled again. Either way the nets whose pins changed or moved are routed
again incrementally. ``build/LEVEL/functional_eco.txt`` reports the spares taken, the cells added,
the nets routed again and the slack before and after. Spare flops have no scan twin, so a flop taken
from the spares is not on a scan chain.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Start each ``signoff/eco_NAME_LEVEL.toml`` from the level's own configuration, so that it includes the
same locked limits file, and keep its file paths: in the copy they point at the ECO's netlists and
layout. Then add:

- a ``[frozen]`` table whose ``start`` is ``build/frozen/LEVEL/final.def``, with ``keep`` listing what
  the change must not touch (for a change of metal alone ``ports``, ``pins``, ``pin_order``,
  ``outline``, ``placement``, ``base_layers`` and ``clock_tree``; with new cells, drop
  ``base_layers``) and a ``reason``. A spare flop that becomes a register leaves the spares under its
  old name and joins the clock tree under its new one, so list both under ``except``
  (``spare_*`` and the register's name).
- ``[[goal]]`` entries that state the ECO's own targets on the figures of the frozen check, such as
  ``cells_added`` (a renamed spare counts as one), ``cells_moved`` and ``nets_rerouted``.
- for a lane ECO, the top's configuration as well, with ``keep`` on every kind, since the top's
  layout does not change, and its lane ``[[macro]]`` on the copy's lane views.

Run ``signoff validate`` on each file before the ECO is run.

How the machinery was tested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machinery was exercised with a throw-away change that was never committed: its patch, script and
configuration stayed in the build folder and were copied into ``eco/`` and ``signoff/`` only for the
run. The change masked bit 30 of the lane's register read answer with bit 30 of the registered write
data, one line of the lane's register block, on the lane laid out with spare cells.

- The testbench passed on the patched copy (12 runs).
- The script made the write data register from a spare flop, put three spare buffers in front of it
  for hold, and gated the answer's next value with a spare NAND2 and a spare inverter. It was a change
  of metal alone: six spares, 12 nets routed again, no router violation, and the flow's slack as
  before (setup 21.7 ps, hold 10.0 ps). The first version, without the buffers, left hold at -10.4 ps,
  which the report showed.
- Sign-off in the copy was run on structure, frozen, equiv, rtl, slack and goals. Structure,
  frozen, equiv, rtl and goals passed. Slack failed on one functional-mode setup path from
  ``scan_in[2]`` (-149 ps) that the lane with spare cells has before the change too, and that the
  flow's constraints do not time (see the run record of 2026-12-22 on spare cells and the ECO stage).
- A first script with the wrong polarity (the register instead of its complement) failed
  equivalence: ``1 of 18978 registers' next states differ from the synthesised netlist:
  u_regs.reg_read_data[30]``. Before the ``except`` entries, frozen failed on the renamed spare flop.

After the flow came to read wires as sign-off does, the same change was run again from its own
released layout: six spares, 12 nets routed again, no router violation, slack unchanged (setup
14.4 ps, hold 10.0 ps). ``make eco-signoff-NAME`` with ``--only lock,frozen,equiv,structure,goals``
passed lock, frozen, equivalence and structure and the ECO's own goals. The locked die area goal
stopped the goals check, since a run without the placement check does not measure that figure.

A second throw-away ECO, without a patch, added one new buffer in front of a register of the top
(``add_cell`` and ``insert_before``). The fillers were taken out, the buffer legalized beside its
register with every other cell held, the rows filled again and two nets routed again, with no router
violation. Setup fell from 1.3 to -27.2 ps, as the register ends the top's worst path, and the report
showed it. ``make eco-signoff-NAME ECO_SIGNOFF_ARGS="--only frozen,placement,goals"`` passed frozen
(with ``logic`` kept) and placement. Goals stopped on the locked goals of bench figures, which a run
without the bench does not measure.

Not run: the whole sign-off of either changed level (DRC, LVS, gate simulation, mutants and the
rest), and the top's configuration after a lane change.
