Spare cells and the timing ECO stage
====================================

Runs of 2026-12-22, 00:25 to 01:35, on the flow of the eco branch. The spare cells were added at the end
of global placement and both levels laid out again from their netlists; the timing ECO stage was tried
on the released routed layouts of both levels (the closed layouts of 2026-12-21) and on the new ones.

The spares leave the lane about as it was and the top a little worse, within the scatter that any
change of placement gives the top::

    gc_lane  -- after repair on extracted wires  worst slack max 21.8  worst slack min 10.0  (released: 16.7, 4.2)
    gc_top   -- after repair on extracted wires  worst slack max 0.6   worst slack min 9.9   (released: 2.0, 10.0)

Neither level has a router violation, and the floorplan check passes on the lane once it counts the
spare flops apart (it failed on them first: "9 flops outside the synchronizers on no chain").

The first timing ECO on the released lane used the plain hold repair. It found three scan-shift ends
under the 5 ps target (worst 4.2 ps) but also padded every end near the margin: 938 hold buffers and 197
resized cells in the first round, 1,790 added cells and 4,668 nets routed again over two rounds, for
5.7 ps. With the router's option that pads only missed ends, the same layout took three buffers and six
nets, in 10 s.

.. list-table:: Timing ECO stage, flow's extraction
   :header-rows: 1
   :widths: 26 18 18 38

   * - Layout
     - Before
     - After
     - Change
   * - lane, released
     - hold 4.2 ps
     - hold 5.3 ps
     - 3 buffers, 6 nets, 10 s
   * - lane, with spares
     - setup 21.8, hold 10.0 ps
     - unchanged
     - none, 7 s
   * - top, released
     - setup 2.0 ps
     - setup 10.2 ps
     - 10 cells resized, 28 nets, 25 s
   * - top, with spares
     - setup 0.7 ps
     - setup 1.3 ps
     - 52 cells resized, 148 nets, 41 s, target missed

On the top with spares the worst end, ``u_write_xbar.outside_window[3]``, sits behind a buffered wire
across the strip (four BUFx12f stages, 30 ps each) and a chain of five OA332 and OA331 gates. Sizing
gained 0.6 ps and a second round was taken back. A higher price of slack against area gave 1.4 ps, and
freeing cell moves gave the same. The router's whole routed repair with a 10 ps margin added 2,428
cells, rerouted 5,834 nets and ended at 0.5 ps.
The path needs a change of placement or logic in the routing stage or earlier.

A sign-off run of the trial functional ECO on the lane with spares (slack, frozen, equivalence) showed
one setup miss that the flow does not see: ``scan_in[2]`` to the first flop of chain 2
(``u_rotator.terms_i[792]``) in functional mode, -148 ps at the slow corner, through four INVx1 repair
stages. The flow's constraints cut setup from the scan inputs in the layout mode, so neither the routing
stage nor the ECO stage repairs it. The released lane, whose chain 2 begins at the same flop, passed
sign-off. This miss is still open.

After main was merged (02:00 to 02:15), with the flow reading wires as sign-off does and every repair
keeping 10 ps of setup, the lane routed at 14.4 ps setup and 10.0 ps hold and the ECO stage handed it on
unchanged in 6 s. The top routed at -18.0 ps setup (TNS -142 ps). The ECO stage's first round ended at
-24.0 ps once routed (its repair had estimated -3.9 ps, and a new worst end appeared at
``u_phasor.x_shifted[1]``), and the second at -11.9 ps. The stage now hands on the best clean round,
here the second. Four rounds gave -24.0, -11.9, -17.1 and -11.2 ps, so the stage keeps two.

Sign-off's slack check on the lane of the merged flow (``--only slack``, 02:27) fails on one endpoint
only, the same kind of path as before: ``scan_in[2]`` to the first flop of chain 2, now
``u_rotator.terms_i[656]``, -30 ps in functional mode at the slow corner, with hold at +8.9 ps. The
path is a long wire from the pin (an input buffer, a BUFx3 at 16.9 fF and two inverting repeaters,
333 ps) behind the 271 ps input budget. The flow's constraints cut setup from the scan inputs in the
layout mode, so no repair sees it. Scan stitching starts each chain at the first flop of its snake
order, not at the flop nearest the scan input, so where the chain starts follows the placement, and
the spares moved it. The miss stays open.
