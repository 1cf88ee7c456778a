Carried 30 kHz words
====================

This is the third attempt at 1-PRB 30 kHz sections of eight antennas under 2 us of lane-to-lane skew when
the 30 kHz part does not start at a multiple of four bins (row ``sr2-envelope-realigned-part``). The
previous record, ``2026-12-22-realigned-read.rst``, proposed reading each antenna's two 30 kHz grid words
half a round apart. A review of concrete cases found that schedule cannot send grid word 0 of antennas 0
to 3 within their period (design review, SR3-1): a lane's words then need N / 4 + 1 half rounds, and a
period has N / 4. Moving those antennas by half a round keeps every word in the period but puts antenna 4
before antenna 0, which gives back the 2,917 cycles of the schedule as built. It was not built.

The read-out keeps instead the upper word of every odd 30 kHz grid word in a line of 32 entries at the
gather registers, and the next even grid word takes its lower REs from the line. Every 30 kHz part word
is then read from its bank in one block, its slot is free at the end of that block, and a realigned part
keeps the whole window: 3,281 cycles between the first and last accepting check for every first bin, and
3,020 cycles (2.05 us) of skew for eight 1-PRB antennas (specification, Carried words and Budget at
30 kHz). The stream and the underrun counts are unchanged for traffic that the old window accepted.

Function
--------

The bench's acceptance run has a second phase, SR2r: the 1-PRB traffic of SR2 with the 30 kHz part at
bin 11 (m = 3) and rounds of 3,200 cycles, so that 40 words of every lane reach their check after the odd
grid word's read and before the next round's even read, where the old window was still closed. On the
RTL of release 1.0.1 the phase fails::

    case SR2r: the same traffic with the 30 kHz part at bin 11, ... bit-exact with no drop  FAILED
    [184891] DROP_OUTSIDE_WINDOW = 160
    [185363] UNDERRUN = 320

and on the new RTL it passes with no drop, no underrun and no buffer overflow, at -100, -40, +40 and
+100 ppm. The longest transit from a word's last block to its landing FIFO check is 36 cycles on every
lane (37 on lane 1 with the shortened phase), 63 inside the 100-cycle allowance. All twelve bench runs pass; the acceptance run takes 46 s of
processor time (12 s before the realigned phase). The read-out unit bench adds a rewritten slot (word
w + 64 written right after the odd read) and a period cut while the line holds words; they fail with
the even grid word's lower word read from its bank, with the line emptied at the release itself, and with
the line never emptied. The Murphi window slot model checks the line (1.33 million states, 15 s) and
finds the three planted faults. ``make model-selftest`` passes 59 of 59: its one failing check of every
release so far expected the window of a second half's word to open at the end of round 0, against the
specification's per-block bounds, and the expectation was wrong.

Layout
------

Every run below was made on this machine at 8 threads on 2026-12-22 and 23, C1 from 22:30, R from
22:51, C2 to C5 from 23:11 to 23:36, C6 and C7 from 23:44, C8 and C9 from 00:02, two at a time from
C6 on. The lane's layout is the same in all of them
(routed DEF ``aa381e3e0519856b58f5efd4ae47b0eb``, release 1.0.1's). Release 1.0.1 laid out again here gave
its own routed DEF and figures (``a5c1137c0fad9e74580f96efe5f8ad9e``, ECO +10.5 ps).

.. list-table:: Top setup in the flow, slow corner
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change from release 1.0.1
     - After tree
     - Global route
     - Routed
     - After ECO
   * - R
     - none (release 1.0.1)
     - -79.6 ps
     - -31.6 ps
     - +3.7 ps
     - +10.5 ps
   * - C1
     - line of 32 at the gather
     - -46.2 ps
     - -29.3 ps
     - -11.7 ps
     - -11.7 ps
   * - C2
     - line of 31 with a keep and an output register, region beside the bank row's east end
     - not kept
     - -80.2 ps
     - -56.8 ps
     - stopped
   * - C3
     - as C2, region north of the bank row
     - -260.8 ps
     - -173.7 ps
     - stopped
     -
   * - C4
     - as C2, no region
     - -164.6 ps
     - -201.1 ps
     - stopped
     -
   * - C5
     - as C1, region north of the bank row
     - -238.7 ps
     - -190.3 ps
     - stopped
     -
   * - C6
     - as C4, repairs at an area price of 20
     - -166.4 ps
     - -170.1 ps
     - stopped
     -
   * - C7
     - as C1, repairs at an area price of 20
     - -45.7 ps
     - -32.6 ps
     - -19.7 ps
     - -18.7 ps
   * - C8
     - as C1, landing FIFO data pointer from a registered pop
     - -97.7 ps
     - -46.9 ps
     - -2.5 ps
     - -1.7 ps
   * - C9
     - C8 and repairs at an area price of 20
     - -90.2 ps
     - -30.5 ps
     - +8.1 ps
     - +9.4 ps

C1's worst ends after the ECO were the landing FIFO read pointers of lanes 3 and 2 (-11.7 ps), then
gather registers (-8.3 ps) and a bank's write address (-6.0 ps). The line's 3,072 flops took the middle
of the crossbar channel (x 489 to 658 um), the read window's registers moved 90 um west (median x 242
against 333 um in R), and lane 3's landing FIFO heads, which its window check pulls, with them: the
pop went 400 um from the heads (x 240 um) to the read pointer at the entries (x 642 um), against 240 um
in R. Regions that took the line out of the channel (C2, C3, C5) pulled its neighbours with them, and
long lane-port wires (phasor and register-port taps to lanes 0 and 3) were left on chains of small
buffers: global route missed by 80 to 201 ps. The form with registers at both ends of the line (C2 to
C4, C6) was dropped with them; its first version also miscounted the shifts when rounds had idle cycles,
which the read-out unit bench caught (design review, SR4-4).

Two changes closed most of the gap. The landing FIFO's data pointer now advances a cycle after a
registered pop, so the late pop no longer crosses the channel in its own cycle; the read pointer is gone,
and the pointer is the same in every cycle. The repairs after the clock tree, on global routes and on
extracted wires price the top's area at 20 (the repairs' own advice, 10 to 30, where area counts for
little): at the default they stopped early with three times the cells' area free in the strip. C6 and
C7 show the price alone does not help, and C8 the FIFO change alone leaves -1.7 ps.

.. list-table:: Size of the top, release 1.0.1 and C9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - C9
   * - synthesized cells, of them registers
     - 81,964, 27,313
     - 88,851, 30,412
   * - synthesized cell area
     - 85,411 um2
     - 86,527 um2
   * - routed cell area, utilization
     - 105,440 um2, 55%
     - 107,753 um2, 56%

The line adds 3,104 registers (32 x 97) and its clock gate; each landing FIFO loses its 16-bit read
pointer and gains one register.

What is not met
---------------

C9 ends the timing ECO at +9.4 ps in the flow, 0.6 ps short of the +10 ps aim that the ECO stage aims
at. Sign-off's timing check on C9's routed layout (``signoff run signoff/gc_top.toml --only timing``,
functional mode, slow corner) gives +10.7 ps at a gather register and +12.1 ps at ``outside_window[3]``,
the window check behind the crossbar, which the change left as deep as it was::

    0.0107 u_readout.gathered_west_lo[79]$_DFF_P_
    0.0121 u_write_xbar.outside_window[3]$_DFF_P_
    0.0139 g_bank[0].u_bank.pin_write_data[94]$_DFF_P_

The flow's own extraction, read with the flow's constraints, puts an IFFT output (``ifft_data[17]``,
three hold buffers on its path from the repairs) at +6.4 ps; sign-off does not list it among its worst.
