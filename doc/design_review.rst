Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through the plan later. The third table
keeps the design faults that the top-level testbench found in the RTL. The
revision that answers DR-14 and DR-19 was reviewed twice more, first as a
plan and then as a specification, and the next two tables keep those cases.
Two tables keep the faults of the release 1.2 plan and of its
specification text, and the last one those of the release 1.3 plan. Each row
gives the failing case, its severity, what the design does about it and the testbench
run or layout check that covers it. Testbench runs are named by
their ``+test`` argument: ``workload``, ``skew_dp``, ``skew_frl``,
``rate_change``, ``impair``, ``impair_gen``, ``gen_rates``, ``apb``,
``resets``, ``compensate``, ``burst``, ``delay_change``, ``marker_move``,
``parity`` and ``skew_rate`` (with ``+rate`` and ``+ends``). Every run also checks each lane's Tx stream against the reference
model and the skew of every block at the Tx pins. A row marked open has no
passing cover yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lane latency outside the bank differs between lanes. With two lanes at
       delay 0 and Tx clocks of different phase, one launch FIFO sees its
       write pointer one ``tx_clk`` edge later, so that lane stays one word
       behind. Staggered Tx restarts leave the elastic buffers at different
       start levels.
     - serious
     - All lanes of a link are released in one core cycle at the first slot
       of a block, and each lane's launch is measured in ``core_clk``,
       averaged over 64 super-blocks and trimmed by whole characters.
     - ``skew_dp``, ``skew_frl``, ``workload``, ``rate_change`` (random
       phases, staggered clock starts, Rx skew up to 4 characters)
   * - DR-2
     - Clock compensation decided per lane puts fill into lane 0 at
       character n and into lane 3 at n+m, so the skew is off by one
       character for m characters.
     - serious
     - The link sequencer orders every insertion and deletion for the whole
       link at one super-block count.
     - ``skew_dp``, ``skew_frl`` (Rx ±1,000 ppm from Tx), ``gen_rates``
       (generator 2,000 ppm fast); equal fill on every lane checked
   * - DR-3
     - Super-block counts have no common start. A bit error on one lane's
       first marker after a rate change makes it lock one super-block late,
       and every later command lands a super-block apart on that lane.
     - serious
     - The sequencer loads one count into every lane and checks it. Lanes
       count through lost lock on a block timer, and a command for a count
       already passed is dropped and reported.
     - ``rate_change`` (bad first SB marker after a relock, lock lost across
       an IMPAIR), ``impair``, ``impair_gen`` (every timed command on the
       same block on every lane)
   * - DR-4
     - Generator traffic entered behind the tracker, so no scheduled
       impairment ran in generator mode.
     - serious
     - The tracker follows the source select and locks on the generator's
       block flags.
     - ``impair_gen``
   * - DR-5
     - One AXI4-Stream beat for all lanes waited for room on every lane, so
       one link at 6 Gb/s held the other at 6 Gb/s too.
     - serious
     - ``axis_tuser`` carries a valid bit per lane, and ``axis_tready``
       depends only on the lanes that are valid in the beat.
     - ``gen_rates`` (links at 12 and 6 Gb/s, link 1 restarted at 8 Gb/s)
   * - DR-6
     - A 16-word launch FIFO covers 25.0 ns at 12 Gb/s, against a demand
       loop of up to 25.5 ns, so the Tx pins could see a gap.
     - serious
     - The launch FIFO holds 32 words. The specification derives the depth
       from the loop.
     - ``workload`` (``lane_gbps_min``)
   * - DR-7
     - A lane reset cleared one half of an asynchronous FIFO only, so the
       other half resent or overwrote words. A restart from the core could
       not reach a half whose clock was stopped.
     - serious
     - A reset of either half asserts the other half's reset at once, and
       both are released only after each has seen the other's end.
     - ``resets`` (each FIFO half reset at every pointer position, and with
       the lane clock stopped)
   * - DR-8
     - The Tx pin window fails. Data leaves a flip-flop about 60 ps later
       than the clock leaves a clock gate at SS, so data switches about
       72 ps after ``tx_fclk``.
     - serious
     - ``tx_fclk`` passes a fixed delay of about one clock-to-output after
       its clock gate.
     - routed lane's sign-off: window met, slack 16.8 ps setup and 11.4 ps
       hold at SS, 13.0 and 36.8 ps at FF, data leading by about 35 ps at
       SS; per-lane report on the routed top (open)
   * - DR-9
     - ``core_clk`` from a left-edge pin needs a 690 um trunk to lane 7,
       over the 600 ps insertion target.
     - serious
     - ``core_clk`` enters at the inner corner of the L. The insertion is
       split as 300 ps in the top, 250 ps in a lane and 50 ps of margin.
     - routed lane: 127.2 ps of ``core_clk`` insertion in the lane at SS,
       7.7 ps skew, against 250 ps; trunk and flat insertion on the routed
       top (open)
   * - DR-10
     - After reset or a delay increase the bank read unwritten words.
     - minor
     - The bank returns fill and skips the parity check until the delay is
       covered.
     - ``impair`` (1,500 characters right after reset), ``resets`` (3,000
       after every reset); parity errors 0 and delay covered
   * - DR-11
     - Sixteen RVT gate levels a stage come to about 920 ps with overheads.
     - minor
     - About 12 RVT levels a stage, and every lane port registered on both
       sides.
     - placed timing at SS
   * - DR-12
     - A 10% derate on the SRAM's typical view understates hold by about
       18 ps against the kit's TT to SS scaling.
     - minor
     - The SRAM is budgeted at the kit's scaling, and figures that rest on it
       are marked as estimates.
     - SRAM path slack in the placed timing report
   * - DR-13
     - Supply straps above M7 at the top would block layers that the chip
       owns.
     - minor
     - The top uses M1 to M7 for signals and supply, with power pins on M7.
     - routing layer limits in the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - Characters are still scrambled after decoding. A fill inserted for
       clock compensation advances the sink's descrambler by one step, so the
       data that follows decodes wrongly until the next scrambler reset.
     - serious
     - A descrambler follows the decoder, and the parity stage and the
       scrambler follow the bank's return register (see DR-25 and DR-26).
     - as DR-25 and DR-26
   * - DR-15
     - ``tx_rst_n`` asserted just before a ``core_clk`` edge clears the
       reset synchronizer of the launch FIFO's core half, whose output feeds
       synchronous resets, so some pointer bits clear and others do not.
     - serious
     - Every reset synchronizer output passes two more flip-flops on the
       destination clock before it drives a synchronous reset. The first
       pair keeps its asynchronous clear, so a reset during a stopped clock
       is remembered.
     - ``resets`` (1 ns resets at 9 Rx and 34 Tx phases in traffic)
   * - DR-16
     - A link in a rate change stops taking generator slots, and a beat with
       its valid bits set holds ``axis_tready`` low, so the other link runs
       dry.
     - serious
     - A lane whose Tx side is not ready reports room and drops its
       generator slots, so a stopped link never holds the input.
     - ``gen_rates``
   * - DR-17
     - With Rx skew, a count check right after the last load passes when two
       lanes are one super-block apart.
     - serious
     - The sequencer compares the counts half a super-block after the last
       lane has loaded, and loads again when they differ.
     - ``rate_change``, and every run with Rx skew
   * - DR-18
     - A delay increase from D1 to D2 sent D2 fill slots and lost the slots
       already stored.
     - serious
     - The bank sends D2 - D1 fill slots while its read position holds, then
       continues with the next unsent slot. The written-slot count restarts
       only at reset.
     - ``impair`` (DP delays raised to odd values in traffic)
   * - DR-19
     - In DP a slot holds two characters, but the block flag and the launch
       marker identify only the slot, so a lane that locked an odd number of
       characters later is one character late at the pins with a measured
       offset of zero.
     - serious
     - Every lane's data starts at the same super-block start c, which the
       aligner puts in character 0 of its slot, so Rx skew of any number of
       characters is taken in the elastic buffers. The half-slot shift is
       off while the launch is measured and is applied at c as part of the
       programmed delay (see DR-27).
     - ``skew_dp``, ``skew_rate`` at every DP rate (random odd-character Rx
       leads)

Testbench findings
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The trim was rounded twice. Each lane's distance to the latest lane
       was rounded, so a lane and the reference lane each carried up to half
       a character. In FRL at 12 Gb/s, lane 6 measured 1 core cycle before
       lane 4, both got a trim of 2, and lane 6 left 14.30 characters after
       lane 4 against 15 programmed. The FRL launch marker also timed the
       word holding a character's first bit, up to one character apart
       between lanes.
     - serious
     - Each offset is rounded once against the reference lane, and
       trim_k = latest - offset_k. The FRL marker is dithered by its start
       bit, so its mean time is the character's. The residual is stated as
       0.70 FRL and 0.73 DP characters.
     - ``workload``, ``skew_frl``, ``rate_change`` (at most 0.57 characters)
   * - DR-21
     - Compensation fill differed between lanes. With Rx 1,000 ppm slower
       than Tx in FRL, a one-slot INSERT started twice on a lane whose read
       demand came in two cycles in a row, so one block carried 2 added fill
       slots on lane 4 and 1 on lane 7, and lane 7 left 1.37 characters off.
     - serious
     - An insertion starts only while its command is still pending. The read
       side's super-block count is taken from copies made in one cycle, so
       it is never one ahead.
     - ``skew_frl``, ``skew_dp``, ``gen_rates`` (equal fill on every lane)
   * - DR-22
     - A timed command stayed pending across a link restart. An IMPAIR was
       due 3 super-blocks ahead when lane 1 lost lock. The link restarted
       and loaded count 0, and the IMPAIR waited, unreported, to apply late
       when the new count reached the old one.
     - serious
     - A HOLD drops every pending timed command with one report, a timed
       command that reaches a held lane is dropped and reported, and a
       restart sends the pending scheduled command into the held lanes.
     - ``rate_change`` (lane 1 counts one drop, the IMPAIR is not applied)
   * - DR-23
     - Compensation could replace a scheduled fill command. With the
       generator 2,000 ppm fast, the sequencer's DELETE 1 replaced a
       scheduled DELETE 2 on link 0, which removed no fill and reported
       nothing.
     - minor
     - No compensation is ordered near a scheduled INSERT or DELETE, and a
       replaced INSERT or DELETE is reported as a drop.
     - ``impair_gen`` (scheduled bursts exact); the meeting itself has no run
       (open)
   * - DR-24
     - In DP the aligner matched the 7-bit comma alone. The invalid symbol
       ``0001111111`` holds it one bit off, so two such symbols in a row
       dropped character lock and the next bad character was never decoded
       or counted: three bad characters read as 2 in ``CODE_ERR``.
     - minor
     - The aligner matches a whole K28.1, K28.5 or K28.7 symbol.
     - ``impair`` (bad DP characters counted one each)

Review of the revision
----------------------

The revision plan (scrambling around the fill logic, character-exact
launch, corrected sizes) was read against the requirements and the plan
before its specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The scrambler skipped the fill that the lane inserted. In FRL at
       12 Gb/s with Tx 100 ppm fast a fill goes in about every 15 us, the
       sink advances on it, and every later character descrambles wrongly
       until the next SR.
     - serious
     - The scrambler advances on every character that it sends by the
       protocol's rule, inserted fill included (specification, Scrambling).
     - ``compensate`` at FRL 12 and DP 8.1 Gb/s (compensation both ways, Tx
       output descrambled by a sink model that does not know the inserted
       fill), ``burst``
   * - DR-26
     - The scrambler and the parity logic sat ahead of the bank. A delay cut
       by 3 on a running lane skips 3 characters that both had counted, so
       the sink stays 3 steps behind and the codeword breaks. A raise adds 3
       fill slots that neither saw.
     - serious
     - The parity stage and the scrambler follow the bank's return register,
       and the parity stage numbers blocks and super-blocks from the
       returning stream.
     - ``delay_change`` (delay raises and cuts in traffic, descrambled
       output and parity checked)
   * - DR-27
     - The bit offset could be set only before a release but measured only
       after one. A restart to apply it redraws the fill queued in the bank
       path and the launch FIFO, so a DP lane at 8.1 Gb/s moves by up to
       20 bits against a pairwise allowance of about 5.
     - serious
     - The launch is measured, set and checked on a flag train in the fill
       before the data, and each lane starts its data a counted number of
       its own slots after a flag of the checked train.
     - ``skew_rate`` at every rate (start and restart, every pair within
       half a character), ``skew_dp``, ``skew_frl``, ``rate_change``
   * - DR-28
     - Averaging 64 timestamps does not help when the marker's phase stays
       fixed. At DP 8.1 Gb/s nine ``tx_clk`` periods are exactly 25 core
       periods, so a marker every 9 words samples one phase, and a pair can
       be off by about 1,010 ps against 617 ps. The skew between the lanes'
       marker paths was left out.
     - serious
     - Flags are 7 slots apart, so the marked words take every phase that
       the exact ratio allows, and the residual is derived per rate with the
       marker path included (specification, Launch residual).
     - ``skew_rate`` at every rate (link 0 at the exact clock ratio)
   * - DR-29
     - The trim had no room at the ends of the delay range. With one lane at
       0 and another at 4,096 FRL characters, a correction of 1.5 characters
       cannot go through the delay.
     - minor
     - The trim never goes through the bank. The whole-slot trim of up to
       4 slots is applied as a count of reads at the data start, and the
       bit offset in the encoder.
     - ``skew_rate +ends`` at FRL 12, FRL 3, DP 8.1 and DP 1.62 Gb/s

Review of the revised specification
-----------------------------------

The specification of the revision was read against the requirements, the
plan and the interface, with the residual recomputed from the exact clock
ratios.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - The lane port table gave bit 18 of ``bank_in_slot`` as unused. Built
       that way, the parity stage sees no block start and no word is ever
       marked, so MEASURE never ends.
     - serious
     - Bit 18 carries the block or launch flag into the return register.
     - every run that starts a link
   * - DR-31
     - The path term took the ``tx_clk`` skew once, though two lanes can
       sit at opposite ends of it, and left out the toggle route to the
       synchronizer. At DP 8.1 Gb/s the sum came to 635 ps against 617 ps.
     - serious
     - The path term rests on the lane being hardened once. The marker
       register sits on the ``tx_data`` registers' clock leaf, the toggle
       route gets a maximum delay, and the lane-to-lane spread of the marker
       and data path difference is bounded at 40 ps (514 ps at DP 8.1).
     - per-lane skew report on the routed top (open: the report must add
       the marker path)
   * - DR-32
     - The FRL averaging band took phases from 7 slot times, but a toggle
       leaves on a word edge, so FRL has 2 to 16 phases, not 4 to 40. The
       rate R left out the start bits of the first and last flag.
     - minor
     - The band is taken from the word period with the flag's start bit
       swept, and R corrects the span by the position difference. Every sum
       stays under half a character.
     - ``skew_frl`` at every FRL rate
   * - DR-33
     - With super-blocks of 16 slots and 10 slots of Rx skew, LOAD_COUNT
       landing between the two lanes' starts gives counts that agree one
       super-block apart. The first lane's level also overflowed at the
       claimed 30 slots, and the compensation band left out the spread of
       the start reads.
     - serious
     - The limit is the smaller of 22 slots and half a super-block less one
       slot, and compensation holds for the band's width less 8 slots. GO
       uses flag f + 3.
     - ``skew_dp``, ``skew_frl`` with Rx skew inside the limit for each
       super-block length
   * - DR-34
     - An FRL SR moved to position 94 or later is overwritten by the
       recomputed parity. An IMPAIR that turns on a move and parity mode 1
       applied the parity one codeword late, so that codeword failed at the
       sink.
     - minor
     - FRL moves are clamped to ``BLOCK_LEN`` - 6. The parity stage numbers
       super-blocks by block starts, so parity settings apply from block 0
       of their super-block.
     - ``marker_move``, ``parity``
   * - DR-35
     - A ``DELAY_k`` write during ARM or GO that changes E bit 0 was never
       sent as HALF, so the lane stayed a character short.
     - minor
     - From ARM on, HALF goes out whenever E bit 0 differs from the last
       value sent.
     - ``impair`` (open until a write during a start is run)
   * - DR-36
     - "Released" could be read as rising before c is written, so GO would
       read an empty buffer or stale slots.
     - minor
     - Released is 1 only once c has been written, or while reading.
     - every run that starts a link
   * - DR-37
     - A launch FIFO underrun in the run state inserts at least 16 fill
       words that shift the lane and that the scrambler never saw, and it
       was only counted. A short ``tx_clk`` stop leaves a lane late.
     - minor
     - An underrun shows as the Tx side lost for a cycle and restarts the
       link. A stop shorter than the clock watch is a stated limitation.
     - ``workload`` (lane 0's ``tx_clk`` at 0.75 ns forces underruns from
       the run state, each counted once and each followed by the fill words
       of 16 refilled words)
   * - DR-38
     - A HOLD from the run state sets the bank delay and the bit offset to 0
       at once, which cuts blocks in the bank and drops bits inside one.
     - minor
     - The cut is specified: the Tx stream carries no data from the HOLD to
       the next data start, and the sink's data is correct from the first SR
       after it.
     - ``skew_rate`` and ``rate_change`` (restarts from the run state; the
       reference model skips to the first SR after each start)
   * - DR-39
     - The DP 8.1 Gb/s launch FIFO figures used 1.8 words for the read
       pointer term, which is 2.16.
     - minor
     - Corrected to 12.0 usable words. The depth is unchanged.
     - none needed

Release 1.2
-----------

Release 1.2 makes a delay change on a running lane move only fill
(specification, Delay changes in release 1.2). The table keeps the faults
found in the release 1.2 section of the plan, each with its failing case, and
the fix that the plan and the specification now carry. Its covering runs are
the release 1.2 directed runs (``tb/directed_runs_1_2.txt``, which the release
1.2 patch in ``eco/`` adds, as it adds the bank's unit bench).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-40
     - A raise tested the slot at the read position, but for delays of 4 and
       more that slot is still in the SRAM when the bank decides. At lag 101
       raised to 201, the choice for slot 1,000 falls in the cycle of input
       slot 1,101, and word 500 is read only in that cycle.
     - serious
     - The raise records the write position of the first gap slot written
       after the change, and the read side holds with fill when it reaches
       that position.
     - release 1.2 directed runs: raises of 1, 2, an odd count and a large
       count on a running FRL lane with parity recomputed, the sink checking
       every block whole (``fill_change``, ``fill_change +slots=1000``,
       ``fill_sram``)
   * - DR-41
     - The bypass history counted passed slots while the lag counts written
       ones. A cut from 2 to 1 with a fill slot removed after the last
       character of a codeword sends the removed fill and loses character 98,
       so the sink gets a codeword of 98 characters.
     - serious
     - The history of the delays 0 to 3 shifts only on kept slots.
     - release 1.2 directed runs: cuts that end at delays 0, 1, 2 and 3
       (``fill_low``), and the unit bench runs
   * - DR-42
     - ``covered`` rose when the removals were done, up to 4,000 slots before
       the pins showed the new delay, so a skew check at that moment saw the
       old skew.
     - serious
     - A change completes, and ``covered`` rises, when the read side sends
       the first slot at the new delay. ``pending`` shows the time between.
     - release 1.2 directed runs: every pair of lanes checked to the
       character from the rise of ``covered`` (``fill_change``, which refuses
       a ``covered`` taken at the write), and the unit bench runs
   * - DR-43
     - A link restart from the run state became a fill-only cut to 0. With
       ``DELAY_1`` at 4,096 the cut lasts about 6.3 us, past the launch
       measurement, so the check fails three times and counts a start
       failure.
     - serious
     - From the HOLD until ARM the sequencer flushes the bank of every
       enabled lane through one added bank input, which drops the delay to 0
       at once as in release 1.1.
     - release 1.2 directed runs: restart of a link with one lane at 4,096
       (``fill_restart``)
   * - DR-44
     - With the DP half-slot shift on, a gap of one fill slot reaches the
       bank as two slots that each hold one fill character, so a cut never
       removes anything and a raise could split a block.
     - serious
     - Only whole fill slots are removed, a flagged slot whose character 0
       is fill is a gap slot, ``fill_wait`` shows a change that waits for
       fill, and a stream with too little fill is a listed limitation.
     - release 1.2 directed runs: DP at 8.1 Gb/s with the shift on, one and
       two fill slots per gap (``fill_gaps``), and the unit bench runs

The findings below come from a review of the release 1.2 specification text
against the requirements and the plan. The unit bench runs drive one bank
(``tb/bank_ctrl_tb.sv``) with cuts and raises in FRL and in DP with the shift
on and off, retargets at random during changes, and flushes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-45
     - A raise held the read side at its gap slot until ``lag`` equalled the
       target, and a hold can only raise ``lag``. FRL at 12 Gb/s, raise 100
       to 200, and 120 written during the hold at ``lag`` 150: the bank sends
       fill without end and ``lag`` passes 4,096. The cut's rule that ``lag``
       falls by one with each removal failed during a hold as well.
     - serious
     - The read side holds at the gap slot only while ``lag`` is below the
       target. Reaching it, or a new value during the hold, with ``lag`` at
       or above the target sends it at once, and the rest of the difference
       goes on as a cut. A hold and a removal never meet.
     - unit bench runs (``tb/bank_ctrl_runs.txt``)
   * - DR-46
     - In DP ``covered`` shows only the bank part of a change. DP at 8.1
       Gb/s, 99-slot blocks, 4 blocks a super-block, E from 100 to 103: the
       bank goes from 50 to 51 slots and ``covered`` rises within about 150
       slots, while HALF 1 reaches the pins at least two super-blocks (about
       800 slots) later, and the pins show 102 in between. E from 100 to 101
       never clears ``covered``.
     - moderate
     - No change to the RTL, because the release keeps the half-slot path as
       released. The specification states when each part is in force at the
       pins and lists the case as a limitation, with what a checker must
       wait for.
     - release 1.2 directed run ``fill_odd``: DP at 8.1 Gb/s, 99-slot
       blocks, E from 100 to 103, 101 and 97 and from 101 to 104, 100 and
       98, and back, every pair checked to the character from ``covered``
       and the start of the HALF's super-block
   * - DR-47
     - A DP cut whose own HALF turns the shift on stalls on gaps of one fill
       slot. DP, 99-slot blocks, one fill slot a gap, E from 400 to 299: the
       bank cut from 200 to 149 slots needs about 5,100 slots, the shift is
       on after 2 to 3 super-blocks, and the cut stops near ``lag`` 190 with
       ``fill_wait`` at 1.
     - moderate
     - No change to the RTL, because the release keeps the half-slot path as
       released. Listed as a limitation.
     - release 1.2 directed run ``fill_stall``: E from 400 to 299 on gaps
       of one fill slot stops at ``lag`` 189 with ``fill_wait`` alone,
       every block whole, and the pairs checked at the delay reached
   * - DR-48
     - A cut between ARM and the data start kept every launch-flagged fill
       slot and removed the others, about 6 of every 7, so about 33 flagged
       slots left back to back. The encoder's 8-entry position queue rests
       on a marked word at most every 6 words.
     - moderate
     - A cut removes whole fill slots with or without a launch flag (bits
       17:0 equal the fill slot, bit 18 at either value). A removed
       flagged slot makes no launch marker at the pins, and none is measured
       after the launch check.
     - unit bench runs (``tb/bank_ctrl_runs.txt``)
   * - DR-49
     - The plan bounded a raise by the old delay plus one block and the
       specification by the new delay plus one block, and both assumed the
       wrong stream. FRL, 99-slot blocks and one fill slot, raise from 0 to
       1,000 at block slot 1: the gap slot is 98 slots on and is sent 1,098
       slots after the change. A compensation DELETE can remove the only fill
       slot of a gap at the bank input.
     - moderate
     - The bound is the new delay plus the distance at the bank input from
       the first slot that sees the change to the first gap slot. That
       distance is at most one block where every block there is followed by
       fill.
     - specification text
   * - DR-50
     - The latency from ``bank_delay`` and ``bank_flush`` to the bank input
       was not given, so a checker could not tell the first slot that a
       change can use, nor whether a ``BANK_STATUS`` read right after a
       ``DELAY_k`` write shows the change.
     - minor
     - The delay becomes the bank's target four core cycles after the
       sequencer takes it, and the flush acts three cycles after it, both far
       shorter than one APB transfer.
     - specification text
   * - DR-51
     - The rule for a DP cut with the shift on stood three times, the
       retarget rule twice with different content, and the restart flush
       twice.
     - minor
     - Each rule stands once in the specification, and the interface gives
       only the outcome at the registers.
     - specification text
   * - DR-52
     - It was not stated whether a gap slot is recorded again after a
       retarget. Raise 100 to 200 records P, 80 removes 20 slots after it,
       and 200 again: the hold could be at P or at a new gap slot.
     - minor
     - A recorded P that the read side has not reached is kept through
       retargets. Once P has been sent, a new raise records a new one.
     - unit bench runs (``tb/bank_ctrl_runs.txt``)
   * - DR-53
     - ``fill_wait`` was not defined for a raise retargeted back to the
       present ``lag``.
     - minor
     - ``fill_wait`` clears as soon as ``lag`` equals the target. ``pending``
       stays 1 until the read side has sent every recorded gap slot and the
       slot after the last removal, and ``covered`` is 1 while both are 0.
     - unit bench runs (``tb/bank_ctrl_runs.txt``)
   * - DR-54
     - It was not stated whether a flagged slot whose character 0 is fill is
       a gap slot in FRL.
     - minor
     - The rule is DP only. Gap slots are defined for each mode.
     - unit bench runs (``tb/bank_ctrl_runs.txt``)
   * - DR-55
     - The bank delay and flush in IDLE and on a lane outside the lane mask
       were not stated. A change to 0 there is a fill-only cut with no
       bound.
     - minor
     - There is no flush there. A change is fill-only and waits for fill like
       any other.
     - release 1.2 directed run ``fill_idle``: a cut from 600 to 0 on a
       lane just taken out of the lane mask leaves the blocks in its bank
       whole, and raises and cuts on an idle link complete. In release 1.3
       the restart flushes that lane, and the run cuts it from 600 to 0 once
       the link runs again.
   * - DR-56
     - An FRL block start had to follow fill to be a gap slot, although FRL
       has no half-slot shift and every FRL block start stands between two
       blocks.
     - minor
     - In FRL every flagged slot is a gap slot (a block start or a flagged
       fill slot). In DP a gap slot is a whole fill slot, a flagged slot
       whose character 0 is fill, or a flagged slot that follows a whole
       fill slot.
     - unit bench run with no fill between FRL blocks, whose raises complete
       (``tb/bank_ctrl_runs.txt``)
   * - DR-57
     - A lane that a restart takes out of the lane mask still drains its
       bank to the pins, but HOLD clears the bit offset of every lane of the
       link, that lane's too. Read from the RTL, its draining blocks would
       leave the pins shifted by its old bit offset, and a sink would lose
       their alignment. The specification does not say what the pins of
       such a lane carry.
     - minor
     - No change in release 1.2. Release 1.3 flushes every bank of the link
       at a restart, so the leaving lane is cut as the lanes that stay are
       (DR-58, DR-59).
     - closed in release 1.3 by ``flush_leave``: lanes 3 and 7, at bit
       offsets 10 and 1 and 2,006 slots, leave the mask and carry 151 and 60
       words of their old stream, where the lanes that stay carry up to 153
       and 79. On release 1.2 the run fails with 1,951 and 1,928 words.
       ``fill_idle`` drained a lane that was alone in the mask at bit offset
       0, so it showed no shift.

Release 1.3
-----------

Release 1.3 gives both levels spare cells and fixes DR-57 on them
(specification, Restart and disable). The release 1.3 section of the plan
was read against the requirements, the plan, the specification, the
sequencer, lane buffer and bank RTL, the release 1.2 patch and ECO scripts,
and the sign-off command's rules for a frozen table, by one reviewer with no
part in it, who ran nothing. The lane's utilization budget was recomputed
and holds: about 46 um2 of room within the 57% to 59% range, against about
25 to 35 um2 of spares and tie cells. All four findings are serious. The
release 1.3 directed runs are listed in ``tb/directed_runs_1_3.txt``, which
the release 1.3 patch in ``eco/`` adds with two runs of the bank's unit
bench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-58
     - The plan had a flushed leaving lane go to fill at once, with no block
       leaving the pins shifted. A flushed bank passes the arriving slot at
       delay 0 and the buffer holds only at its next block start, so at a
       restart from RUN with bit offset 7 the rest of the current block (for
       example slots 11 to 98) leaves at offset 0, on every lane of the
       link. A check against no shift at all fails at the first ordinary
       restart. DR-38 left the same rest of the block out of the account of
       a restart.
     - serious
     - The leaving lane is cut exactly as the lanes that stay are. The
       specification gives, for every kind of lane, what the pins carry
       after a restart, the rest of the block included, and the check
       compares the leaving lane with the lanes that stay.
     - release 1.3 directed run ``flush_leave``: one lane with a non-zero
       bit offset and a bank delay of 2,000 slots or more leaves the mask
       on an FRL 12 Gb/s and a DP 8.1 Gb/s link
   * - DR-59
     - The flush acted only on a valid slot, and a write of enable 0 sets it
       for one cycle. A slot arrives in about 59% of the cycles at FRL 12
       Gb/s and 7% at DP 1.62 Gb/s, so the flush is often lost and a bank at
       delay 2,000 drains 2,000 slots at offset 0. A leaving lane with its
       ``tx_clk`` stopped gets no slot in its whole flush. The same holds for
       the lanes in the mask in release 1.2.
     - serious
     - The bank applies the flush in every cycle in which it is set, with or
       without a slot. The specification covers a disable and a leaving
       lane with a stopped clock.
     - release 1.3 directed runs ``flush_disable`` (FRL 12 and DP 1.62
       Gb/s) and ``flush_stopped``, and the unit bench runs with flushes
       without a slot (seeds 14 and 15), each seen failing on release 1.2
   * - DR-60
     - A spare flip-flop with a tied clock needs a clock connection in any
       later fix. Release 1.2's leaf rule moved 176 of 304 new flip-flops
       beside their leaf buffers, a change of metal only cannot move one, a
       long connection repeats the 80.9 ps slew at TT, and a new leaf on a
       released parent net cost 48.8 ps of port skew against 44.4 ps.
     - serious
     - Spare flip-flops are placed within 25 um of a leaf buffer with slew
       room and joined to that leaf by the spare stage, and sign-off judges
       slew and skew with them on the tree.
     - ``clocks`` with every spare flip-flop on the tree: the spare lane's
       whole sign-off (36.9 ps slew at TT), the spare top's ``--only
       clocks`` run, and the top as shipped in the release run of commit
       ``fa2a4c1``; the leaf of each spare flip-flop is listed in the
       specification's floorplan chapter
   * - DR-61
     - Spare flip-flops with tied clock pins are unclocked endpoints, which
       the sign-off's ``constrained`` item reports in both modes at both
       levels, and an exception on a tied pin matches no path.
     - serious
     - Spare flip-flops are clocked, with D on a tie cell and Q open, so
       they are constrained endpoints.
     - ``signoff run --only constrained,exceptions,sdc`` on the spare-cell
       lane, then its whole sign-off (SIGNOFF PASS), and ``constrained``,
       ``exceptions`` and ``sdc`` of the top as shipped in the release run
       of commit ``fa2a4c1``

Release 1.4
-----------

Release 1.4 fixes seven function faults of release 1.3, each found in a
top-level simulation of the RTL as shipped with a legal input. Both levels
are laid out again from the fixed RTL. Each fault has a directed run in
``tb/directed_runs_1_4.txt`` that fails on release 1.3 and passes on release
1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-62
     - A generator link offered a beat in every cycle never started. An
       armed buffer reported room whatever its level, filled before the
       read that GO named, and returned to held with an elastic error and a
       drop, so the link restarted again and again.
     - serious
     - Room follows the level in the armed state as while reading. Held
       and waiting buffers keep room, since they drop their oldest slot.
     - ``gen_flood`` at FRL 6 Gb/s and DP 1.62 Gb/s
   * - DR-63
     - The DP decoder took a .7 form that its 6b sub-block may not use (for
       example D.9.A7, or K28 with P7) as D.x.7 or K28.7 and counted no
       code error.
     - minor
     - A .7 form is checked against the 6b sub-block, and a form that the
       8b/10b code does not give that sub-block is a code error.
     - ``code_seven``: twelve such symbols on one lane read ``CODE_ERR`` 12
   * - DR-64
     - HALF 0 removed the character ahead of the super-block start whatever
       it was. Where a DELETE had taken the fill there, the last data
       character of the block was lost.
     - serious
     - HALF 0 removes that character only when it is fill, and otherwise
       the next fill character that passes.
     - ``half_delete`` (DP 8.1 Gb/s, DELETE 2 and a delay raised by one)
   * - DR-65
     - A scheduled INSERT or DELETE went out while one of its kind, scheduled
       or compensation, was still pending in the lanes, which replaced it,
       reported a drop and restarted the link.
     - serious
     - The sequencer holds a due INSERT or DELETE until every lane has
       applied the last one of its kind, withdraws a compensation command
       that would meet it, and orders no compensation while a command of its
       kind is pending. A lane refuses an INSERT only once its own
       super-block start has been read.
     - ``sched_insert`` and ``sched_comp`` (Rx 1,000 ppm fast)
   * - DR-66
     - The parity stage held one pending IMPAIR setting keyed by the last
       command count. A newer IMPAIR replaced it, and after a restart it
       never matched, so an IMPAIR's markers moved while its codewords kept
       the parity of the setting before.
     - serious
     - The stage keeps up to four pending settings, each keyed by the
       super-block that the read side applied it to, and puts the latest in
       force at a restart, as the impairment engine does with the marker
       settings.
     - ``impair_restart`` and ``impair_newer``
   * - DR-67
     - FRL blocks of 95 to 98 slots had parity written over their characters
       from 94 on, since the stage did not know the block length.
     - minor
     - The stage receives ``BLOCK_LEN`` and treats positions 94 to 98 as
       parity only in blocks of 99 slots and more.
     - ``parity_short`` at 95, 96, 97 and 98 slots
   * - DR-68
     - An APB read that met a core reset returned 0 with OKAY, because the
       reset cleared the response while the ``pclk`` side could still see
       the acknowledge, and the core side then ran the access a second time.
     - serious
     - A core reset keeps an acknowledged access and its response until the
       ``pclk`` side has taken them, and issues an unacknowledged one again
       after the reset.
     - ``apb_reset_read``: 120 reset placements over an ID read

Release 1.5
-----------

Release 1.5 fixes two function faults of release 1.4. Both levels are laid
out anew from the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-69
     - The parity stage held four pending IMPAIR settings. A fifth IMPAIR
       that the read side applied while four waited in the bank was refused
       with a drop and restarted the link, though ``SCHED_CMD`` had accepted
       it and it arrived in time. An IMPAIR on a link of blocks shorter than
       99 slots took an entry as well.
     - serious
     - The settings travel through the bank with their blocks: one queued
       bit per block of 99 slots or more, and the corrupt mask in the
       payload of character 94, which the stage replaces. The lane refuses
       no IMPAIR for want of room.
     - ``impair_six``
   * - DR-70
     - With Rx skew inside the limit but above half a super-block period
       less the LOAD_COUNT latency (super-blocks of about 25 to 46 slots at
       FRL 12 Gb/s), every LOAD_COUNT reached the lanes between the early
       lanes' super-block start and the late lane's, because each retry
       left at the same point of the super-block. The counts never agreed
       and the link stayed in COUNT.
     - serious
     - The sequencer stamps every lane's super-block start against the
       reference lane over one period and sends LOAD_COUNT to reach the
       lanes halfway between the latest lane's start and the earliest
       lane's next start, at the first try and at every retry.
     - ``count_skew``

Release 1.6
-----------

Release 1.6 fixes two function faults of release 1.5. Both levels are laid
out anew from the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-71
     - On super-blocks of 16 slots without fill at FRL 12 Gb/s, with a lane
       other than the reference lane 7 slots late (the Rx skew limit at
       S = 16), the counts never agreed and the link stayed in COUNT. The
       compare came half a measured period after the last lane's mark, and
       the early lanes counted their next super-block start before it once
       the skew reached half a period less the status path's latency, so
       equal loads read as a mismatch. A retry then stamped no lane, because
       the stamping pass kept the lanes seen in the try before when it began
       in a cycle of a reference start, and it placed LOAD_COUNT as if no
       lane were late. At S = 22 with a lane 10 slots late the counts agreed
       only after one mismatch.
     - serious
     - The counts are compared at the point of the period that LOAD_COUNT
       aims at, halfway between the latest lane's start and the earliest
       lane's next start, from the first reference start after the last
       mark. Each stamping pass begins with no lane seen.
     - ``insert_thin``, ``count_skew`` with ``+no_fill`` at the limit for
       S = 16 to 99 and over Rx phases, and 27 restarts with the
       ``+stamp_check`` window check
   * - DR-72
     - In parity mode 2 with corrupt mask ``16'h04FB``, a control character
       other than a marker or fill at codeword position 94 left the Tx pins
       as fill, and the remainder moved one character on. The engine wrote
       the mask into that character's payload and kept its header, so the
       slot equalled FRL fill. The parity stage skipped it in its position
       count, and a delay change in the bank could add or remove it.
     - serious
     - A mask equal to the fill payload travels inverted, marked by a second
       queued bit for each block, and the stage inverts it back.
     - ``parity_control`` at FRL 12 and 8 Gb/s
