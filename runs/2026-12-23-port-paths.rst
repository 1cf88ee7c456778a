Port paths of the top
=====================

Release 1.1 (commit dc5af0c) was signed off at both levels, but the project's flat timing check failed
its top in the functional mode at the slow corner: ``ifft_data[17]`` by -6.2 ps and ``ifft_data[95]`` by
-4.2 ps (run record of release 1.1). These runs took the repairs' hold pads off the IFFT outputs and
then mended the hold of the symbol index inputs that the flat analysis showed next. Each ran on a copy
of the release build (gc_lane DEF ``aa381e3e``, gc_top DEF ``50eb464e``), with the layout from the
timing ECO stage on.

Why the two analyses differ
---------------------------

Port budgets count from the register nearest the mean clock arrival (sign-off's ``at_mean_arrival``).
Sign-off times the top with the lanes as blocks and picks a register of the top
(``g_bank[9].u_bank.pin_write_data[62]``); the flat analysis, which sees every lane register too, picks
``u_lane0/u_rotator.stage2_digits[460]``, whose clock arrives at 454.7 ps at the slow corner, 66 ps
before the top's output registers. So the outputs have 66 ps less setup in the flat analysis, and the
inputs have less hold at the fast corner. The flow's own sessions, which hold both corners at once, pick
one register for both corners and read the symbol inputs' setup about 9 ps worse than sign-off at the
slow corner (measured on Q6's layout below). The router's own form of ``at_mean_arrival``, which its one-corner
sessions use, picked yet another register, so the one-corner figures of run Q4 are the flow's, not
sign-off's: Q4 put bit 0 at about +26 ps after its two swaps, and sign-off read +13.9 ps.

On release 1.1 every IFFT output carried two or three buffers of the hold repair (``hold102xxx`` from
the repair on global routes, ``hold104xxx`` from the one on extracted wires; the repair pads ends that
meet hold only narrowly), 97 ps at the slow corner on ``ifft_data[17]``::

    u_readout.ifft_data[17]/QN  70.6   _095858_ INVx1  11.8   rebuffer20960  38.3   rebuffer47536  61.8
    hold102237  40.6   hold104375  28.6   hold104376  28.5   output53487  45.7   -> ifft_data[17]
    required 857.6 (reference 454.7 + 678 - 20 + 14.9 - 270), arrival 863.8, slack -6.2 ps (flat)

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Result
   * - Q1
     - in the timing ECO stage, before its rounds: hold pads off the IFFT outputs (walk through buffers)
     - 80 buffers off 32 ports. Flat: functional setup +12.4 ps, hold -0.2 ps at FF on ``sym_index[0]``
       (+0.6 ps before: the reference register's clock moved by 0.8 ps with the rerouted nets)
   * - Q2
     - Q1 and a BUFx2 SLVT pad beside the registers of ``sym_index[0]``, [2] and [4]
     - the stage stopped: bit 0 at +4.6 ps of setup in its own session against the 10 ps target
       (26 ps lost for about 12 ps of hold)
   * - Q3
     - Q1 and the last buffer of each of those paths made BUFx2 RVT
     - the stage stopped: bit 2 at +4.6 ps (its last buffer was a BUFx12f driving a long wire, 43 ps
       lost)
   * - Q4
     - swaps tried one at a time on Q1's routed wires, without routing, in the flat analysis and the top's
       own one-corner analysis (the router's) at both corners
     - an LVT buffer made RVT at the same size: about +2.3 ps of flat hold for -7 ps of setup; on bit 0
       (all RVT) BUFx2 made BUFx4: +3.0 ps of hold for -2.7 ps of setup; BUFx4 or smaller in place of a
       BUFx12f: +10 ps of hold for -25 to -30 ps of setup
   * - Q5
     - a stage of its own, ``ports``, after the timing ECO (which then stays byte for byte that of
       release 1.1): Q1's removals and two of Q4's swaps on each of bits 0, 2 and 4
     - 80 buffers off 32 ports. Flat: functional setup +9.8 ps (``ifft_data[58]``, whose pads sit
       between the register and its inverter), hold +6.8 ps at FF (``sym_index[3]``)
   * - Q6
     - Q5 with the walk through inverters as well
     - 84 buffers off 33 ports, 45 nets routed again, no router violation. Flat: functional setup
       +12.3 ps (``u_write_xbar.outside_window[3]``), hold +6.8 ps at FF; shift +55.6 ps, +6.8 ps

Q6 is the one taken (commit 9673661). Sign-off's timing groups on its layout (``signoff run
signoff/gc_top.toml --only timing``, its own output folder) passed::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed

    func SS  setup  +10.7 ps  u_readout.gathered_west_lo[79]   (release 1.1: +10.7 ps)
    func FF  hold   +10.1 ps  u_write_xbar.g_data[0].west_data[49]/SI   (release 1.1: +10.1 ps)
    IFFT outputs: setup +111.6 ps at SS (release 1.1: +60 ps), hold +49.4 ps at FF (ifft_valid)
    symbol inputs: setup +13.9 ps (sym_index[0]) to +43.1 ps at SS, hold +19.8 to +24.3 ps at FF

The top loses 84 buffers and swaps 6; the lane is untouched.

Flat parasitics
---------------

Reading the flat parasitics, the timer warned 1,001 times (and then stopped counting) that a net had no
node of the name given, such as ``net apb_paddr[11] has no node apb_paddr[10]:6``. The extractor writes
each coupled pair with the lower-numbered net's node first, in both nets' sections, and the project's
join grounded every coupling capacitance at the first node, so in the higher net's section it landed on
a node of the other net, which the timer dropped. Counted on Q6's top file, 2,170,334 of 4,824,150
coupling entries, 83.4 of 170.6 pF, were written that way. Since commit 6218ebd the join grounds each
at the node that belongs to the net and fails on an entry that has none (two new selftest cases). On
Q6's layout the flat analysis then reads no warning, and::

    func   slow  setup  +9.4 ps  u_write_xbar.outside_window[3]   (+12.3 ps with the old join)
    func   fast  hold   +8.9 ps  u_lane0/u_elastic_buffer.g_entry[29].entry_word[18]/SI  (+6.8 ps)
    shift  slow  setup +54.5 ps, fast hold +8.9 ps

Every flat figure of earlier releases (flat timing, the clock and pointer reports and the lane data from
the PHYs' clock pins at the top) was read without about half of the coupling capacitance.

Flow against sign-off
---------------------

The flow's timing of Q6's routed top (both corners in one session, on the extract stage's SPEF, as the
timing ECO and the ports stage read it) was compared with sign-off's, endpoint by endpoint, over
sign-off's hundred worst setup ends in the functional mode at the slow corner: 96 are within 5 ps, and
the other four are the symbol inputs, which the flow reads 9.2 to 9.4 ps worse (``sym_index[0]`` +4.6 ps
against +13.9 ps, ``sym_index[1]``, ``sym_strobe`` into ``strobe_captured`` and into the symbol timer).
The flow's worst setup is +4.6 ps on ``sym_index[0]``; sign-off's is +10.7 ps on a gather register.
