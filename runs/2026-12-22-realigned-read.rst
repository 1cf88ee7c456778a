Realigned part under 2 us of skew
=================================

This is the second attempt to fit 1-PRB 30 kHz sections of all eight antennas of every lane under 2 us
of lane-to-lane skew when the 30 kHz part does not start at a multiple of four bins. It changed no RTL,
and the row ``sr2-envelope-realigned-part`` of ``signoff/pending`` stays, with the figure of the first
attempt (2,917 cycles, 1.98 us).

Cause
-----

A block reads its antenna's 30 kHz grid words 2r and 2r + 1 in two consecutive slots. With the part
realigned, grid word 2r + 1 reads part word 2r + 1 - q as its upper word, and grid word 2r + 2 reads the
same word as its lower word one round later. The slot of that word is therefore free only a round after
its first read. For a section whose first word is first read by an odd grid word, the last word's slot
opens one round later than with an aligned part, while the first word's window closes at the same time.

The window of a 1-PRB section runs from the last read of the slot's previous word to the first read of
the section's first word, less 7 cycles. Taken over every section start, first bin and antenna from the
read times of the schedule at the product's pace:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Schedule
     - Part
     - Section window (cycles)
     - Skew for eight antennas (cycles)
   * - antenna-major, as built
     - aligned
     - 3,178
     - 3,020
   * - antenna-major, as built
     - realigned
     - 3,075
     - 2,917
   * - 30 kHz reads half a round apart
     - aligned
     - 3,178
     - 3,020
   * - 30 kHz reads half a round apart
     - realigned
     - 3,122
     - 2,964

The skew column leaves 100 cycles of transit allowance and 58 cycles for sending eight frames of one
PRB at 6-bit mantissas. 2 us is 2,949 cycles.

Fix considered
--------------

No window bound can win the round back. A bound may open a slot no earlier than the last read of its
previous word and close a word no later than its first read, and both reads of an antenna fall a
whole number of rounds apart in this schedule, so any bound leaves the same 30 rounds.

Two changes would reach 2 us:

* Read each antenna's two 30 kHz grid words half a round apart. Slot 0 of block k then reads the even
  grid word of block k xor 16 (antenna a xor 4 of the same lane), so grid word g of lane L antenna a is
  read in slot 48 (g - 1) + 12a + 3L of the period, or one later for odd g. The lane's antennas stay
  12 cycles apart, grid words 0 and 1 still read nothing, and the last grid word of antennas 4 to 7
  still falls in the period. Each antenna then moves its 30 kHz bounds twice a round, so the window
  needs three bound sets with a flag per half block, and the crossbar's bound pick, the reference
  model's read times and the sender's timing in the testbench change with it. Eight antennas would fit
  under 2,964 cycles (2.01 us), 15 cycles of margin.
* Hold the m carried REs of every antenna between rounds: 3,072 flops per numerology. This is too large
  for the top, which meets setup by about 10 ps.

At 15 kHz a block reads one grid word per round, so a realigned part loses one round of 64 with either
schedule, and only the second change would win it back.

Tests
-----

Neither change was made, so no bench, model or synthesis run belongs to this record, and the acceptance
run was not extended with a realigned part. The window figures above are computed from the read times
of the schedule, not simulated. The bank reads of the half-round schedule, and so the transit allowance
under it, were not analysed.
