Akagera-GC design review
========================

Before design work the plan was reviewed against the requirements alone, by three independent
reviews (ordinary operation, limits and errors, budgets), and later by a second reading of the
plan (rows SR). The window models found two faults of the first RTL (rows M). Each row gives the
failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are selected with ``+test=NAME``, the unit benches are under ``tests/unit``,
``make model`` runs the Murphi models, and the placement, global route, clock report and pointer
report come from the layout flow. A row whose check fails or does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A 30 kHz window lasts 3,288 cycles. With 2 us (2,949 cycles) of lane skew the early lane
       writes a 4-PRB section 226 cycles before its slot is free.
     - High
     - Arrival envelope stated as a rule for the sender, in core time. Idle slots spread
       evenly so the window keeps its full time. The window size stays.
     - ``+test=acceptance``, ``+test=envelope_overflow``
   * - DR2
     - Full windows or a bank hit by several lanes back-pressure the lanes, and an elastic
       buffer behind a link that cannot stop overflows within about 60 cycles.
     - High
     - No window check stalls a lane. Windows are striped word by word over the banks, and
       credit-based landing FIFOs absorb bank conflicts.
     - ``+test=workload`` (buffer high-water mark), ``+test=staggered``
   * - DR3
     - A reset of one side of the elastic buffer or the APB crossing leaves the other side
       reading stale words or replaying them.
     - High
     - Each side of a crossing is held by both resets. Pointers stay at zero until both sides
       are free, the parser discards to the next start, and ``apb_pready`` stays low.
     - ``+test=reset_core``, ``+test=reset_rx``, ``+test=reset_apb``, ``+test=bank_rewrite``
       (cases held_start, held_start_core, cut_first_power_on, cut_first_link and
       cut_first_core), lane_block_decode_tb, lane_elastic_buffer_tb, gc_apb_tb
   * - DR4
     - A frame with a bad block, FCS or length is written before its FCS is known, and a
       truncated frame's partial word merges with the next frame.
     - High
     - Cut-through rules specified. An error ends the frame there, written REs stand, a
       partial word is dropped, and FCS errors are counted.
     - ``+test=errors``
   * - DR5
     - A carrier-frequency, FFT-size or eAxC change during traffic mixes settings within a
       symbol or wedges the read-out.
     - Medium
     - Shadow registers loaded at symbol boundaries, and double-buffered phasor tables.
     - ``+test=reprogram``, gc_phasor_tb, lane_rotator_tb
   * - DR6
     - The kit's SRAM model ORs writes into the stored word and drives X after a cycle without
       a chip enable, so slot reuse returns wrong data.
     - High
     - The project's own overwrite model of the macro in every simulation.
     - every bench run, ``+test=bank_rewrite``, gc_sram_tb
   * - DR7
     - A part starting at bin 410 (2 mod 4) makes PRBs straddle bank words, so two sections
       write one word without a mask.
     - High
     - Bank words count from the part's first RE. The read-out realigns and zero-fills.
     - ``+test=part_offsets``, and the 273-PRB carrier at bin 410 (``+test=carrier_273``, a
       long run outside CI)
   * - DR8
     - 15 kHz symbol j released with 30 kHz symbol 2j completes a period late, so the two
       IFFTs cannot start together.
     - Medium
     - 15 kHz symbol j released one strobe earlier.
     - ``+test=alignment``
   * - DR9
     - At W = 1 a line-rate burst fills a 32-word elastic buffer in 96 cycles.
     - Medium
     - Sender rule on line-rate bursts (1,536 REs, the next R / W cycles later). Buffer
       depth derived from W and that burst: 256 words at W = 1, 128 at W = 2, 64 at W = 3
       and 4.
     - ``make bench-w1`` (``+test=workload`` built at W = 1, outside CI): no overflow, high-water
       mark 180 of 256 words
   * - DR10
     - Port budgets counted from the tree's insertion fail by about 200 ps, and a 20% boundary
       reserve does not cover skew, uncertainty and OCV.
     - Medium
     - Budgets count from the mean clock arrival at port flops next to the pins. Boundary
       split 35/35/30.
     - sign-off timing at both levels in both modes, flat timing run
   * - DR11
     - Sixteen 128-bit read buses need more M6 tracks over the bank row than exist.
     - Medium
     - AND-OR gather with one 256-bit bus from each side of the row.
     - top global route
   * - DR12
     - A 12 um pair channel cannot hold its valid bits, pin registers and pin stubs.
     - Medium
     - Pair channel widened to 20 um.
     - top placement, floorplan check
   * - DR13
     - A lane's write stage 495 um from the far pair cannot act on a grant in one cycle.
     - Medium
     - Plain pipeline registers into landing FIFOs at the centre, with the arbiters beside
       them. Crossbar channel 26 um. The top grew to 70,550 cells, above the 55,000 planned.
     - top synthesis, top placement timing, gc_write_xbar_tb, ``+test=workload``
   * - SR1
     - The PHY drives rx_clk and rx_data together. A capture flop 350 ps down the lane's tree
       samples data launched 0 to 510 ps after the pin's edge while it changes, yet hold passes
       because the budget counts from the mean clock arrival.
     - High
     - Check rx_data against the rx_clk pin with the tree's insertion propagated, at both
       corners, and delay the data until both pass.
     - ``make rx-pin-timing`` times both references on the routed layout at each corner. The
       lane's layout adds the delay, and its routed layout passes (hold +40.5 ps at the fast
       corner), as does the top flat on all four lanes (hold +37.3 ps at the fast corner).
   * - SR2
     - The envelope left out the time to send eight antennas' frames on one lane and the
       realignment's second read, so at 2 us of skew some sections land outside their windows.
       Restated, it fitted only two antennas of a lane per round, while a radio unit sends every
       antenna's section for the same PRBs.
     - High
     - Rounds read the antennas antenna-major, so one lane's antennas are read 12 cycles apart
       in the order the sender uses, and each antenna's window bounds move with its own block.
       At 2 us 1-PRB 30 kHz sections of all eight antennas fit with an aligned part, and with b0
       not a multiple of four up to 1.98 us. The next symbol's window keeps the round's bound
       (M9).
     - ``+test=acceptance`` (cases SR2 and SR2b, the second past the envelope),
       ``+test=envelope_overflow``, gc_readout_tb, gc_write_xbar_tb, ``make model``
   * - SR3
     - A new phasor table taken at 15 kHz symbol 0 of the next subframe also rotates most of
       the 30 kHz symbol 27 that is still arriving.
     - Medium
     - Each numerology switches at its own first RE of a new subframe, and no new table is
       taken until both have switched.
     - lane_rotator_tb (one numerology switched well ahead of the other, with table writes and
       a commit ignored in between), ``+test=reprogram``
   * - SR4
     - A faulty section past the part's end, or the unread words of a symbol cut by an early
       strobe, fill slots that are never read and are sent in the next symbol.
     - Medium
     - Words beyond the part's end are dropped. A release discards the cut symbol's unread
       words before the new symbol's writes are taken.
     - ``+test=errors``, ``+test=part_offsets``, gc_readout_tb, ``make model``
   * - SR5
     - Part settings that load at strobe 0 split 15 kHz symbol 0, released at strobe 27,
       between two configurations.
     - Medium
     - Part settings load per numerology at the release of its own symbol 0. FFT size and
       round period change only while the read-out is stopped. The eAxC map is staged at
       strobe 14 and activated at strobe 0, and in between a frame for the first half of a
       subframe takes the staged entry and one for the second half the active entry, so every
       symbol uses one map, also when an eAxC in use is remapped.
     - ``+test=reprogram`` (case SR5), ``+test=part_offsets``, gc_symbol_timer_tb,
       lane_regs_tb, lane_uplane_parser_tb, gc_lane_tb, gc_apb_tb
   * - M1
     - The window's low bound counted the words read for the last time. With a first bin that
       is not a multiple of 4, a late word was accepted after its first read had sent zeros,
       and its second read then sent it.
     - High
     - The low bound counts the words read at least once. Fixed in the RTL.
     - gc_bank_tb, gc_readout_tb, ``make model``
   * - M2
     - A release's own read looked up its slot in the cycle of the release's discard, before
       the clear, and could send a stale word of the cut symbol.
     - High
     - A read's lookup treats a slot discarded in the same cycle as empty. Fixed in the RTL.
     - gc_bank_tb, gc_readout_tb, ``make model``
   * - SR2-1
     - 30 kHz, b0 = 8, round 10, lane 0 antenna 1. A write of the block's first word that
       reaches the macro one cycle after the word's first read was allowed to be judged
       against the old L, so the word stayed in its slot after its only read and was sent 64
       words later in place of another.
     - High
     - L_k applies to every write checked from two cycles before the block's first slot is
       issued, with no tolerance. Only the H move keeps an either-outcome range, where both
       outcomes are safe.
     - gc_readout_tb "first word": in round 40 the block's first word checked two cycles
       before the block's first slot is dropped as outside the window, and checked four cycles
       before it is stored and read. It fails with the crossbar's flags one cycle late
   * - SR2-2
     - 15 kHz, b0 = 400, 200 PRBs. An even strobe 18 cycles early cuts round 511 of a first
       half. The second-half discards from the round's H clear word 475 in the blocks that the
       round had passed, a legal word of the same symbol.
     - High
     - Each block discards from its own H_k, kept as the round's bounds before and after the
       blocks moved and a flag per block.
     - ``make model`` (window slot model with halves, plant M10); gc_readout_tb "cut half": at
       an FFT size of 512 an even strobe cuts round 63, the last of a first half, after block 0
       has taken word 126, which is then sent in the second half. ``+test=envelope_overflow``
       case cut1 does the same at an FFT size of 1,024 (round 127, word 182). Both fail with
       discards from the round's H. A cut in round 511 at an FFT size of 4,096 was not run
   * - SR2-3
     - The acceptance traffic placed a 661-cycle 15 kHz group between 30 kHz groups that leave
       78-cycle gaps, so the following 30 kHz words missed their windows. Overlapping parts also
       loaded the link to 119%.
     - High
     - 15 kHz groups go into the sender order only where they delay no 30 kHz group past its
       latest start. The acceptance parts are placed so that the 15 kHz group is sent first,
       about 580 cycles ahead of the first 30 kHz group's latest start.
     - ``+test=acceptance`` with the parts and order of the specification's section "Best
       envelope", which includes the envelope-break traffic from a fresh reset (case SR2b). The
       break loses lane 3's late words, each counted as a drop and read as zeros
   * - SR2-4
     - 15 kHz second half, b0 = 400. Round 0 moved H for every block together after block 31,
       so block 0's next word was accepted 93 cycles late, and table rows 1 and 2 did not fit.
     - Medium
     - Round 0 moves each block's bounds like any other round, from the values before round 0.
       Blocks 0 and 1 take their L at the release, inside the write freeze.
     - gc_readout_tb "cut half": 10 cycles after the second half's strobe block 0 takes the
       word 64 places after round 0's word, and block 31 still takes round 0's own word, which
       it then sends. Both are dropped when round 0 moves the bounds together
   * - SR2-5
     - 30 kHz b0 = 9 with 15 kHz b0 = 64, round 35. Bank 4 + 2a is read in all 12 cycles of
       antenna number a, not two cycles in three, and the 100-cycle transit allowance rested on
       the shorter wait.
     - Medium
     - Runs of 12 cycles stated as the worst case, and the transit allowance derived again
       from them (about 73 of 100 cycles, the fixed latency an estimate).
     - test to be added: bench run with these parts through round 35 that reports the longest
       transit, which must stay within 100 cycles
   * - SR2-6
     - 30 kHz early strobe with s = n, cut in round 200. If each block's discards came with its
       own round-0 lookup, new word 10 found its slot still full and was dropped.
     - Medium
     - Every discard clears its slots in cycle 6 after the strobe, with or without a 15 kHz
       symbol. No write is looked up in cycles 4 to 7, and every write checked against the new
       window is looked up from cycle 8.
     - ``make model`` (bank pipeline, plant M3); gc_readout_tb "same symbol": an early strobe
       with s = n in round 10, and the new symbol's word 10 for block 31 checked in cycle 5, is
       stored and read. It fails with the discards 40 cycles late
   * - SR2-7
     - 30 kHz b0 = 6. Word 0 holds bins 6 to 9 and is discarded, so bins 8 and 9 were lost,
       though the text said only bins 0 to 7.
     - Low
     - The part must start at bin 8 or above. Below it, the text states the loss: bins b0 to
       7 + m, and one UNDERRUN per antenna for grid word 2.
     - ``+test=part_offsets`` case bin8: a 30 kHz part from bin 7 loses bins 7 to 10, grid
       words 0 and 1 are zero and part word 0 is discarded, bit-exact against the model. A
       case at bin 6 is still to be added
   * - SR2-8
     - 30 kHz part moved at symbol 0 from b0 = 820 with 273 PRBs to b0 = 8. The first words of
       the new part are accepted for about 2,670 cycles, not 3,281, and the stated reason for
       the round-level opening was wrong.
     - Low
     - The next symbol keeps the round's H. The specification states the window after a part
       change and the move that keeps the full envelope (q_n >= q_c + P64_c - 1,021).
     - specification only; test to be added: ``+test=reprogram`` case with this move and the
       new part's first words sent within the shorter window
   * - SR2-9
     - ROUND_PERIOD 1,536 (rounds of 96 cycles). Two bound sets re-based in one cycle could not
       hold block 31's old H and block 0's new L together.
     - Low
     - The L set re-bases when block 31 moves L and the H set when block 31 moves H, so rounds
       of 96 cycles are covered. The RTL re-bases them apart.
     - gc_readout_tb setups at 96-cycle rounds (legal traffic), "first word" at 96-cycle rounds
       for blocks 0 and 1 and for blocks 30 and 31 (L side), and "freed slot" (H side): word 103
       for block 31 checked one cycle after its block starts is dropped, and for block 30
       checked five cycles after its block starts, in the next round, is stored and read. It
       fails with the per-block H flags ignored
   * - SR2-10
     - An early strobe in round 511. Antennas end their symbols with different numbers of grid
       words, and the interface did not say what the stream shows.
     - Low
     - The interface states the last word of a cut period (cycle 5), the words of each antenna,
       that missing words are not sent, and how the next period and a second half are marked.
     - gc_readout_tb (cut period in its setups), and "cut half", which checks the words per
       antenna of a period cut in its last round (round 63 at an FFT size of 512): whole symbols
       for the issued blocks, at most one block cut between its slots, one round short for the
       rest. It was not seen to fail on a faulty schedule
   * - SR2-11
     - Figures that did not follow from their formulas: the 2-PRB span, three 15 kHz
       serialization figures and row 2's sum.
     - Low
     - Figures recomputed from the frame's bytes and the round lengths, and the spans taken as
       whole rounds.
     - specification only

The read schedule of SR2 changed the architecture, so the specification's sections "Rounds and
schedule", "Window bounds", "Write legality", "Releases and discards", "Timing of the window" and
"Arrival envelope" and the interface's IFFT stream were reviewed again in the same way. Rows
SR2-1 to SR2-11 give that review's cases. A row that names a test to be added has no test yet.

Realigned 30 kHz part
---------------------

The third attempt at 1-PRB 30 kHz sections of eight antennas under 2 us of skew with a part whose
first bin is not a multiple of four began with a proposed schedule that reads each antenna's two
30 kHz grid words half a round apart. One review worked concrete cases through it against the
requirements, the read-out sections of the specification and the interface's IFFT stream (rows
SR3). It was not built. The carried-word line of the specification's section "Carried words" was
built instead, and a second review worked the same kind of cases through the changed sections
(rows SR4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR3-1
     - Half-round schedule. Grid word 0 of antennas 0 to 3 of every lane falls half a round before
       the period (lane 0 antenna 0 at slot -48), and the last round has 16 empty 30 kHz slots, so
       16 antennas send no grid word 0 and no ``ifft_first``. Shifting those antennas by half a round
       keeps every word in the period but puts antenna 4 before antenna 0, and the skew falls back
       to 2,917 cycles. A 16-cycle pre-round fits only with rounds shorter than the product's
       pace (1,643 sixteenths).
     - High
     - Not built. The carried-word line keeps the antenna-major schedule and the stream.
     - analysis only (review scripts, worked by hand)
   * - SR3-2
     - Half-round schedule. Slot 12a + 3L of round r carries word 2r of antenna a + 4, so the
       interface's slot table, ``ifft_antenna`` order and the words of a cut period change.
     - High
     - Not built.
     - analysis only
   * - SR3-3
     - Half-round schedule. Round 0 reads 30 kHz grid word 2 of antennas 0 to 3 (b0 = 8, part word
       0 in cycle 50), against the release's bounds (L = F(2) unmoved in round 0), so a word can be
       stored after its only read.
     - Medium
     - Not built.
     - analysis only
   * - SR3-4
     - Half-round schedule. After a part change at symbol 0 (b0 = 820, 273 PRBs to b0 = 8) the
       first words' window shrinks from 2,571 to 2,516 cycles (lane 0 antenna 0).
     - Low
     - Not built.
     - analysis only
   * - SR4-1
     - Carried words. The cut period's read issued in cycle 3 reaches the gather in cycle 6, the
       cycle in which the line is emptied. If it kept its word, the line would give antenna 0 a
       word of antenna 9 in round 1 (b0 = 5).
     - Medium
     - The reads issued in cycles 2 and 3 keep nothing (their keep is cancelled with their send).
       The specification says so.
     - gc_readout_tb "carry cut" case: a period cut while the line holds words, the cut period's
       last grid word keeps its lower REs and the new period's grid word 2 finds no old word. It
       fails with the line emptied at the release itself, and with the line never emptied.
       Murphi plant ``window_slot_clear`` (M11)
   * - SR4-2
     - Carried words. Read literally, every even grid word whose lower word lies outside the part
       (b0 = 265: grid words 2 to 66 and 158 to 1,022) counts an ``UNDERRUN`` for an empty entry.
     - Low
     - An entry counts only when the lower word is a part word, which the RTL already did. The
       specification says so.
     - gc_readout_tb setups at b0 = 101 to 103: underrun counts equal the model's
   * - SR4-3
     - Stale text. A word first used by an even grid word is still read twice in its block, the
       window rules named the last use rather than the last bank read, and the next symbol's window
       formulas and the part-change example (26 rounds, 2,670 cycles) still used C at 30 kHz.
     - Low
     - Text corrected (27 rounds, about 2,674 cycles for lane 0 antenna 0).
     - specification only
   * - SR4-4
     - A form of the line with a register at each end, tried to let the line sit away from the
       gather, shifted a cycle after each keep. With idle cycles between rounds, block 31's shift
       came before block 0's next use, so block 0 took block 1's word (found by the read-out unit
       bench at 100-cycle rounds, b0 = 101).
     - High
     - That form was dropped for its placement (run record of the carried words). In the line as
       built, each block shifts at its own keep and the use is at the gather, so 31 shifts lie
       between a keep and its use with or without idle cycles.
     - gc_readout_tb setup 1 (b0 = 101, 100-cycle rounds): 150 errors with that form
   * - SR4-5
     - Carried words. The slot of a word first read by an odd grid word is free a round earlier,
       so a section sent then would have been dropped before.
     - (goal)
     - 1-PRB sections of eight antennas fit under 3,020 cycles (2.05 us) for every first bin.
     - ``+test=acceptance`` case SR2r: part at bin 267, 2 us of skew, -100 to +100 ppm, 40 words
       per lane checked after the odd grid word's read and before the next round's even read,
       bit-exact with no drop. On the RTL of release 1.0.1 the case drops 160 words
       (``DROP_OUTSIDE_WINDOW``) and fails. gc_readout_tb "carry rewrite" case (word w + 64 written
       right after the odd read, word w still sent from the line), which fails with the even grid
       word's lower word read from its bank. Murphi plants ``window_slot_carry`` (M12) and
       ``window_slot_used`` (M13)

The second review found the budget arithmetic (3,281 cycles for every first bin, 3,020 cycles of
skew), the stream order of grid words 0 to 3 and N / 4 - 1 of antennas 0, 3, 4 and 7, the count of
31 keeps between a block's keep and its use, the 15 kHz slots and the bank reads (no bank read
longer than 12 cycles in a row) as specified.

The limits review found the switch between functional and scan shift mode without a failing
case. The ordinary-operation review found W = 3 sufficient for a saturated link at 6-bit
mantissas, with 12% margin. The design is built at W = 4.

Surviving mutants
-----------------

Sign-off draws mutants at each level and runs the benches on each. Every mutant that survived the
last whole runs of both levels either has a test that kills it, or a reason why no port shows it,
or stays open with the case that would show it. The draw is ``all`` or ``control`` at each level.
Each kill was seen on the sign-off's mutated design, and also on a copy of the RTL with the fault put
in by hand where the row says so. At a release only the design's own bench counts. The lane's design
bench stays the top's testbench (``gc_tb``), which drives the lane through the top's ports and checks
it against the reference model: ``gc_lane_tb`` was tried as the lane's design bench instead, and alone
it meets the coverage bars but catches 25 of 30 and 17 of 20 in control, and misses three of the
draw and two of the control draw that ``gc_tb`` catches (run record of release 1.0.1), so the tests of the lane's release-draw survivors went into ``gc_tb``, through the top's
ports. The figures of each level's mutant check stand in the README and the release note, with the
run that made them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level, draw
     - Mutant
     - Outcome
   * - top, all
     - first stage of the register port's synchronizer of core_rst_n stuck at 1
     - Killed by ``+test=reset_core``. The port then leaves reset one pclk edge early, and a read
       started at the first edge after the release answers after edge 6 instead of edge 7
       (see the interface's section "Register port after a reset").
   * - top, all
     - head valid flag of lane 2's landing FIFO set by the reset
     - Equivalent. The crossbar's valid pipeline is cleared by the same reset, so nothing is
       pushed in the first cycle after it, and the head's checked flag is 0 in that cycle, so the
       head is neither granted nor dropped. The flag falls at the next edge, because the count is
       0. In the second cycle only the checked flag differs, under a head valid flag of 0, and
       from the third cycle on the FIFO and the crossbar are in the unmutated state.
   * - top, all
     - bit 7 of the upper half of lane 2's ``FORMAT_ERRORS`` stuck at 0
     - Shows only after 2^23 format errors, at least 4.2 million core cycles at two a cycle, far
       beyond any bench run. lane_regs_tb counts that far and kills it, but sign-off runs only
       the two benches, so it stays a survivor there.
   * - top, all and control; lane, all
     - decompressor's count of whole REs in a cut section's last group (the width used, the width
       latched, and the bits held)
     - At W = 4 a cut group holds at most three whole REs and never completes a bank word, which
       the word packer drops, so no write changes. The count decides whether the cut group reaches
       the rotator, where its first RE of a new subframe takes a pending phasor table. The
       specification's "Phasor table switch" now says that each whole RE of a cut word counts and a
       cut word without one does not, and the reference model follows it. ``+test=reset_apb`` (case
       cutRE) cuts lane 1's 30 kHz switching section after the exponent and two bytes of 8-bit
       mantissas (one whole RE, which takes the table for symbol 27) and lane 2's after one byte
       (none, so lane 2's symbol 27 stays on the old table until a later RE of a new subframe),
       both after the commit, with both lanes' earlier 30 kHz REs before it. The top's
       width with its low bit inverted in lane 1 (top draw) fails the run on a copy of the RTL with
       the fault put in by hand. The lane's bits held stuck at 256 (lane draw) stays open: it
       changes the count only when the cut word's last bytes come after its section's start, and
       at the link's rate the decompressor takes the section's start together with the bytes of
       the word that follows the header (a probe of this run read 16 bits at the start for lane
       0's cut word in an earlier form of the case), while a cut word with no whole RE fits in that
       word. A link at a tenth of the
       rate, which hands the start on alone, would show it. The width latched at every cycle (top,
       control) is not shown by this case either: it differs only when the next section's header
       waits behind a cut section.
   * - lane, all
     - staged eAxC hit (or match flag) taken in every parser state instead of at the lookup
     - Killed by gc_lane_tb, open at a release. At the link's rate the O-RAN header is taken in the
       cycle after the lookup, where both agree, so the bench runs one frame at a tenth of the rate
       and stages a changed entry at each cycle from 64 to 104 after its first block. The hit must
       be kept with the changed antenna for at least two of them (eight without the fault, one
       with it). ``gc_tb`` has no such case: the mutant differs only when a second stage, with no
       activate between, falls between a frame's lookup and its O-RAN header, and there the
       design keeps the lookup's hit but reads the entry's antenna at the header, as the
       specification's "eAxC map changes" states. The reference model takes both at the lookup,
       and the plan keeps map changes away from lookups, so this window is a listed weakness, not
       a test.
   * - lane, all
     - staged map bit 80 (entry 3's antenna bit 1) stuck at 1 in the activate's copy of the staged
       map
     - Killed by ``+test=reprogram``. The run now carries lane 0's 15 kHz antenna 1, whose entry 3
       the remap leaves as it is, and sends a 1-PRB section of it after strobe 0 activates the
       staged map; with the fault its words land on antenna 3. Seen on a copy of the RTL with the
       fault put in by hand.
   * - lane, all
     - word packer: entry 4's clock gate with its test enable inverted, and entry 12 written at
       every push
     - Killed by ``+test=workload``. Both show only while a word waits in the lane's write queue,
       that is while the landing FIFO's credits are spent, which 6-bit mantissas at the link's
       rate never do (see the specification's "Timing of the window"). Lane 0 now sends its
       15 kHz sections with 4-bit mantissas, which its decompressor takes at nearly four REs a
       cycle, so its queue backs up while a bank is read; each fault then puts a stale word into a
       slot (``DROP_SLOT_FULL``) on copies of the RTL with the fault put in by hand.
   * - lane, control
     - decompressor's input slots not shifted on a drop of two
     - Killed by gc_lane_tb, whose credits are held for 150 cycles in a burst of 16-bit
       mantissas, so the decompressor waits with all four slots full and then drops two.
   * - lane, control
     - rotator marks a numerology as seen in cycles without a group
     - Killed by gc_lane_tb. After the core reset a table is committed before one frame of each
       numerology in subframe 0, and both must take it at their first RE.
   * - lane, control
     - word packer keeps the REs held before the group at the wrong places
     - Equivalent at W = 4. Every group of a section is four REs except the last of a cut
       section, and each section starts on a bank word, so every group that completes a word
       starts at place 0 and overwrites all four places. Held REs matter only at other widths.
   * - lane, all
     - FCS byte 0 also captured from a frame's first word
     - Open. The capture at the FCS's own word overwrites it whenever the FCS is checked, and the
       check takes its FCS bytes a cycle after the frame's last word, before the next frame's
       first word can be captured, so no port shows it as far as this reasoning goes; no proof or
       test shows it.
   * - top, control
     - entry 11 of lane 2's first phasor table copy written by every write to that copy
     - Open. It shows after a second table fill, into the first copy, followed by lane 2 traffic
       on 30 kHz symbol 11. No run fills twice.
   * - top, control
     - lane 0's elastic buffer owes an abort word after every write-side reset
     - Killed by ``+test=bank_rewrite`` (the ``cut_first`` cases). The abort word is written in
       the first cycle that the write side is back and is ignored between frames. Since the block
       decoder writes no word of a frame begun in the hold, no word reaches the buffer in that
       cycle, so the overflow that ``+test=reset_rx`` looks for (a frame from each start edge 24
       to 40 after the link reset's release, ``EB_OVERFLOWS`` to stay 0) no longer comes, and the
       mutant survived that run. The word still enters the buffer, and the specification's
       "Elastic buffer" counts ``EB_HIGH_WATER`` in the words that the core side sees. Each
       ``cut_first`` round, after a power-on reset, a link reset or a core reset, reads one lane's
       ``EB_HIGH_WATER`` 100 blocks after the reset, before any frame, and requires 0; the rounds
       probe every lane. The run fails with the fault put in by hand in a copy of the RTL.
   * - top, control
     - FCS check's tail count updated in every cycle
     - Open. In a cycle without a word the count takes the placement of the next word's index,
       which that word sets again. Only in a frame's first three words can the length still be
       the previous frame's, so a previous frame whose eCPRI size puts its FCS in its first 24
       bytes could leave a wrong count in a frame whose FCS starts on a word. No run sends one.
