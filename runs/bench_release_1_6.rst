Bench runs of release 1.6 (cases left open by release 1.5)
==========================================================

Three runs were added in commit ``fdeb7b1``, on the RTL of release 1.5, in
``tb/directed_runs_1_6.txt`` with their bad inputs in
``tests/cases/bench_faults_1_6.txt``. The RTL was not changed. The bench was
built with ``make bench-build BENCH_DIR=build/tb_new BENCH_JOBS=4`` (about
4 to 5 minutes beside other builds) and judged with ``make bench-directed``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - run
     - what it drives and checks
     - wall time
   * - ``+test=apb_reset_write``
     - Writes of SCRATCH, FILL_BAND (link 1), BLOCK_CFG (lane 5) and DELAY_3
       (link 0), each with a value unlike its reset value, then reads of
       written values, with ``core_rst_n`` asserted at each half core cycle
       from 14 ns before the setup phase to 31 ns after it (103 placements
       each), for 16 to 23 core cycles and every fourth time 64. An access
       whose setup phase begins 7 core cycles or more into the reset must be
       carried out after it: a write reads back its own value, a read
       returns the reset value, and ``apb_pready`` rises only after
       ``core_rst_n`` has risen. An access that the core carried out before
       the reset (a write that reads back the reset value, a read that
       returns the written value) must complete within the access time of
       16 undisturbed accesses, and no access may complete before the reset
       with the outcome of one after it. The sweep must see both outcomes.
       Result: 64 of 103 write and 64 of 103 read placements carried out
       before the reset, 36 accesses begun in the reset, all carried out
       after it.
     - 1.7 s
   * - ``+test=insert_thin +late_slots=6``
       and ``+late_slots=6 +late_lane=1 +seed=2``
     - Link 0 at FRL 12 Gb/s with BLOCK_LEN 16 and SB_BLOCKS 1 and no fill
       in the stream, so every super-block holds exactly 16 slots, one lane
       6 slots late at the Rx pins, FILL_BAND 0x4000 so that no compensation
       runs. Three times: INSERT 1 for super-block T, then INSERT 2 for T + 1
       written 8 cycles after the reference lane's strobe for T - 3, when
       the first has gone out. SCHED_CMD must read back INSERT 2 still
       pending once its count is due, so it waits for the last lane to start
       INSERT 1. At the Tx pins every lane must show 1 and 2 more fill
       characters ahead of the blocks of T and T + 1 (the model checks every
       character), with DROP_CNT 0, the run state, no new start failure,
       bank parity clean and 32 checked blocks at the end. On seed 1 the
       highest elastic level rose from 37 to 45 slots over the three pairs.
     - 1.5 to 1.8 s
   * - ``+test=count_skew +phase_steps=6`` with ``+block_len`` 16, 26, 34
       and 45 and ``+late_lane`` 1, 2, 0 and 3
     - Six starts of both links, the late lane at the count check's limit (7,
       12, 16 and 22 slots). In start j every lane of link 0 is at j/6 and of
       link 1 at (j + 1/2)/6 of a character, and the two lanes that are
       neither the earliest nor the late one are stepped across a whole
       character after the earliest, one up and one down, so each
       configuration sees 12 phase points. Each start must reach the run
       state within the bound of four count tries with fewer than four
       mismatches, then pass the pairwise skew, fill and character checks
       over 16 blocks. Starts took 2,260 to 2,780 ns. Block lengths 26, 34
       and 45 started with no mismatch; block length 16 (super-blocks of 17
       and 18 slots) needed up to 3, one short of the bound.
     - 7.1 to 9.6 s

The checker now syncs from the first data character on blocks of 16
characters or fewer, which have no place 16. On 16-slot super-blocks an
SB_COUNT read lasts about two super-blocks and can take in the next start,
so ``insert_thin`` takes the least of two reads that begin within 2.5 ns of
a strobe. A sweep of that window with ``+debug`` read the true count for
every read begun up to 4.43 ns after a strobe, and the first read one too
many began 4.46 ns after,
so the window has about 1.9 ns of room.

Miss: the count check at S = 16
-------------------------------

``+test=insert_thin`` at its default, the late lane 7 slots late, which is
the specification's limit of S/2 - 1 slots at S = 16, never starts. The link
stays in the count state and its mismatch count rises by two every 240 ns:

::

   NOTE 1585.000 ns: link 0 LINK_STATUS 00000002
   NOTE 1825.000 ns: link 0 LINK_STATUS 00020002
   NOTE 2065.000 ns: link 0 LINK_STATUS 00040002
   ERROR 11385.000 ns: link 0 not running after 10000 ns, LINK_STATUS 00500002

It fails so with lanes 1, 2 and 3 late (seeds 1 to 4, six runs) and starts
with lane 0, the reference lane, late (two runs). At 6 slots it starts on
every seed tried, and at 7 slots with one fill slot a gap (the phase sweep
at block length 16) it starts with up to 3 mismatches. The likely cause,
read from ``link_sequencer`` but not probed: at 27 cycles a super-block a
stamp past 13 cycles is taken as a lane ahead of the reference. A lane 7
slots late arrives 11.8 cycles late at the pins, and the lanes' word
gearbox and FIFO synchronizers add up to about 3 cycles more, so the late
lane is placed a super-block early and every try mismatches. The line
stayed in the run list as a listed miss, commented out because it would
fail CI, until the fixed RTL below. The cause found then was another (see
Count check at the limit and control characters at position 94).

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - bad input
     - refused with
   * - ``apb_reset_write +expect_flip=1``
     - ``expected the written``
   * - ``apb_reset_write +reset_flip=1``
     - ``nor the reset value``
   * - ``apb_reset_write +access_cycles=2``
     - ``access-phase cycles, more than 2``
   * - ``apb_reset_write +ready_never_in_reset``
     - ``apb_pready high at``
   * - ``apb_reset_write +meet_steps=16``
     - ``the sweep never crosses``
   * - ``insert_thin +late_slots=6 +second_early``
     - ``so it was not accepted``
   * - ``insert_thin +late_slots=6 +second_late``
     - ``without waiting for the lanes``
   * - ``insert_thin +late_slots=6 +sched_later``
     - ``for the scheduled INSERT``
   * - ``insert_thin +late_slots=6 +count_window_ns=0``
     - ``no two SB_COUNT reads began``
   * - ``count_skew +phase_steps=2 +start_bound_ns=1000``
     - ``outside the start bound``

Whole set
---------

``make bench-directed BENCH_DIR=build/tb_new BENCH_JOBS=4`` on ``fdeb7b1``'s
testbench passed 63 of 63 runs in 82 s and refused all 36 bad inputs (26
earlier, 10 new).

Not run or not covered: the new runs were not run on a netlist. Undisturbed
accesses measure 3 access-phase cycles in this bench, where the interface
gives 4 to 5, because the simulator lets the core see ``apb_psel`` at the
edge that drives it. The run judges against its own measured time, so it
does not check the interface's figure. The ``insert_thin`` case at 7 slots
was the listed miss above and did not reach its INSERTs on release 1.5.

The miss was DR-71 of the design review, which release 1.6 fixes (below).

Count check at the limit and control characters at position 94
---------------------------------------------------------------

Two function faults of release 1.5 have runs here, each failing on the
release 1.5 RTL (that of commit ``17b8054``) and passing on the release 1.6
RTL (commit ``bec63c9``). The bench of commit ``b2a4873`` was built once for
each with ``make bench-build BENCH_JOBS=4`` (about 3 to 4 minutes).

The first fault is DR-71. With super-blocks of 16 slots and no fill and a
lane 7 slots late, the count check compares half a measured period after
the last lane's mark, by which time the early lanes have counted their
next start through the status path, so equal loads read as a mismatch. A
retry that begins in the cycle of a reference start also keeps the lanes
seen by the window before and stamps none of them. The second fault is a
control character at codeword position 94 under parity mode 2 with mask
04FB: the lane writes ``{10, 04FB}`` there, which is the fill character,
so the parity stage skips it and the character leaves as fill inside the
codeword.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it drives and checks
   * - ``insert_thin``
     - As at 6 slots (see Runs), with lane 2 seven slots late, the limit at
       S = 16. The start must run with no count mismatch within the bound of
       one count try (2,578 ns).
   * - ``count_skew +no_fill +count_tries=1``
     - Eight starts of both links with no fill in the stream, S = 16, 22,
       17, 23, 16 (two blocks of 8), 46, 99 and 16 slots, each late lane
       at the limit (7, 10, 7, 10, 7, 22, 22 and 7 slots), the reference
       lane late in three. Every start must reach the run state with no
       count mismatch within the bound of one count try, derived from the
       longest super-block, then pass the end-to-end checks over 16 blocks.
       The bench fails a start at its first mismatch.
   * - ``count_skew +phase_steps=6 ... +count_tries=1``
     - The phase sweep of Runs, twelve starts a line, with no mismatch
       allowed: no fill at S = 16 (late lane 1, and the reference lane), 17,
       22 and 23, S = 16 as two blocks of 8 and as four of 4, and with fill
       at BLOCK_LEN 16 (S = 17 and 18).
   * - ``count_skew +restart_steps=27 ... +stamp_check``
     - After a start of both links at S = 16 without fill, 27 restarts of
       each: lane 3's Tx clock stops, which restarts the link, and starts
       again at step j of 27 across a reference super-block, link 1 half a
       step later. The Rx side stays locked, so the late Tx side is the last
       condition of WAIT and the count check begins at every cycle of the
       period. Each restart must run with no mismatch within the bound,
       from the Tx clock's start. ``+stamp_check`` is a white-box check, an
       assertion module bound into ``link_sequencer``
       (``tb/sequencer_stamp_check.sv``, on its state with S_PHASE at code
       3, ``ref_sb_start``, ``lane_sb_start``, ``lane_mask`` and
       ``phase_stamp``) and built only into the directed runs' bench: every
       stamp window must stamp each enabled lane with
       the cycles to its own first start in it, and at least one window a
       link must open in the first cycle of S_PHASE. Lines at the limit and
       at 4 slots late.
   * - ``parity_control`` (``+rate=frl8 +seed=2``, ``+seed=3``)
     - Link 1 at FRL 12 or 8 Gb/s, BLOCK_LEN 99, and three configurations
       from the seed: SB_BLOCKS 1 or 2, 1 to 3 fill slots a gap, DELAY_k 0
       to 2,000, Rx leads up to 4. IMPAIR_CFG parity mode 2 with mask 04FB
       on lane 4 and 0, FB04 and a random mask on lanes 5 to 7 in turn,
       SCHED_SB s and SCHED_CMD IMPAIR on all four lanes. From super-block
       s + 1 the source puts a control character at position 94 of two
       codewords in three (``5A3C`` or a payload from the block number) and
       leaves the data character in the third. The checker compares every
       character at the Tx pins with the model, which keeps the header of
       each parity character, so character 94 must carry its own header and
       the first remainder character XOR the mask, 95 to 98 the rest, and
       no codeword may lose or gain a character. Each lane must show at
       least 12 whole codewords with a control character at 94 in a
       24-block window, with no drop, no restart and no new start failure.

Results
~~~~~~~

``make bench-directed BENCH_DIR=build/bench16 BENCH_JOBS=4`` on the fixed
RTL passed 78 of 78 runs in 123 s and refused all 43 bad inputs. The
release 1.5 column is each line run alone on the release 1.5 build, four
at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - run
     - fixed RTL
     - release 1.5, first error
   * - ``insert_thin``
     - pass, 1.7 s
     - FAIL, 0.2 s: ``link 0, lane 2 late by 7 slots (limit 7) at
       BLOCK_LEN 16, SB_BLOCKS 1, S = 16 slots: count mismatches went from 0
       to 1 by 340 ns after the enable, no count mismatch allowed``
   * - ``count_skew +no_fill +count_tries=1``
     - pass, 6.6 s
     - FAIL, 4.5 s: ``link 0, lane 1 late by 7 slots (limit 7) at
       BLOCK_LEN 16, SB_BLOCKS 1, S = 16 slots: count mismatches went from 0
       to 8 by 1200 ns``, then S = 22 (lane 4, the reference), 17 and 16
       (lane 4); 23, 16 in two blocks, 46 and 99 started
   * - ``+phase_steps=6 +no_fill +block_len=16 +late_lane=1``
     - pass, 6.8 s
     - FAIL, 5.6 s: ``count mismatches went from 0 to 8``, 6 errors
   * - ``+phase_steps=6 +no_fill +block_len=16 +late_lane=0``
     - pass, 7.8 s
     - FAIL, 4.1 s: ``lane 0 late by 7 slots ... count mismatches went from
       0 to 8``
   * - ``+phase_steps=6 +no_fill +block_len=17 +late_lane=2``
     - pass, 7.5 s
     - FAIL, 5.2 s: ``S = 17 slots ... went from 0 to 1``
   * - ``+phase_steps=6 +no_fill +block_len=22 +late_lane=3``
     - pass, 7.5 s
     - FAIL, 6.4 s: ``link 1, lane 7 late by 10 slots (limit 10) ... S =
       22 slots ... went from 0 to 1 by 400 ns``
   * - ``+phase_steps=6 +no_fill +block_len=23 +late_lane=0``
     - pass, 8.8 s
     - FAIL, 6.8 s: ``lane 0 late by 10 slots ... S = 23 slots ... went
       from 0 to 1``, first at Rx phase 0.500
   * - ``+phase_steps=6 +no_fill +block_len=8 +sb_blocks=2 +late_lane=2``
     - pass, 7.8 s
     - FAIL, 3.7 s: ``BLOCK_LEN 8, SB_BLOCKS 2, S = 16 slots ... went from
       0 to 8``
   * - ``+phase_steps=6 +no_fill +block_len=4 +sb_blocks=4 +late_lane=3``
     - pass, 7.6 s
     - FAIL, 4.7 s: ``BLOCK_LEN 4, SB_BLOCKS 4, S = 16 slots ... went from
       0 to 8``
   * - ``+phase_steps=6 +block_len=16 +late_lane=1`` (with fill)
     - pass, 9.1 s
     - FAIL, 5.9 s: ``S = 17 to 18 slots ... went from 0 to 1``
   * - ``+restart_steps=27 ... +late_lane=1``
     - pass, 13.7 s
     - FAIL, 0.5 s: the first start, ``count mismatches went from 0 to 8``
   * - ``+restart_steps=27 ... +late_slots=4``
     - pass, 12.3 s
     - FAIL, 15.9 s, on the white-box check alone: ``link 0 stamp window
       from 8091.212 ns: lane 1 stamped 0, its first super-block start in
       the window at 8 cycles``
   * - ``parity_control``
     - pass, 7.4 s
     - FAIL, 9.6 s: ``lane 4 block 99 position 94: fill inside a block``
   * - ``parity_control +rate=frl8 +seed=2``
     - pass, 7.7 s
     - FAIL, 10.4 s: ``lane 4 block 66 position 94: fill inside a block``
   * - ``parity_control +seed=3``
     - pass, 8.4 s
     - FAIL, 10.5 s: ``lane 4 block 81 position 94: fill inside a block``

On the fixed RTL every start of the count runs ran with no count mismatch,
2,118 to 2,480 ns after the enable at S = 16 to 23 against bounds of 2,574
to 2,751 ns, 2,800 ns at S = 46 (bound 3,321) and 3,480 ns at S = 99 (bound
4,593). The restart lines opened one or two stamp windows a link in the
first cycle of S_PHASE. On release 1.5 the run at 4 slots opened three
such windows, each with every stamp 0, yet all 54 restarts started with no
mismatch, since LOAD_COUNT still fell between the lanes' starts there. The
parity runs showed 18 to 32 codewords with a control character at 94 on
each lane in each configuration. On release 1.5 only lane 4 failed, 33 or
34 times a run at position 94, and lanes 5 to 7 (masks 0, FB04 and random)
passed.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bad input
     - refused with
   * - ``insert_thin +start_bound_ns=1000``
     - ``outside the start bound``
   * - ``count_skew +no_fill +count_tries=1 +block_len=16 +sb_blocks=2
       +late_blocks=1``: the late lane at one block to the super-block, so
       its counts never agree
     - ``no count mismatch allowed``
   * - ``count_skew +restart_steps=2 ... +late_slots=4 +stamp_check
       +stamp_offset=1``: each stamp expected a cycle late
     - ``stamp window from``
   * - ``count_skew +restart_steps=2 ... +stamp_check +restart_from=0.4
       +restart_span=0.3``: restarts over 0.4 to 0.7 of a super-block
     - ``none opened in the first cycle``
   * - ``parity_control +rounds=1 +parity_header_data``: a data header
       expected at 94
     - ``position 94: character``
   * - ``parity_control +rounds=1 +control_least=40``
     - ``fit the model at the Tx pins, fewer than 40``

Not run or not covered: none of these runs was run on a netlist. The
retry's stale stamps are checked inside the sequencer, not at the pins,
and the bound check names its registers and its S_PHASE code, so a change
of either breaks the directed runs' build. The first version read the
sequencer by hierarchical reference from the testbench, which the
sign-off's design rule refuses, and CI failed on it. The check is now bound
into the sequencer and kept out of the bench set that the sign-off reads,
so the sign-off's own runs do not check the stamps. Release 1.5 showed no pin failure from a
stale window, because at the limit the compare point fails first, and no
RTL with only the compare point fixed was run. No legal stimulus was found
for a count retry on the fixed RTL: within the limit it agrees at the
first try, and a bad marker does not move a locked tracker's count, so no
run has a retry. The slowest start, 2,480 ns at S = 23, is 271 ns inside
its bound, and the phase line with fill 166 ns (2,460 against 2,626 ns),
with LINK_STATUS polled every 100 ns and an APB read. The parity runs draw their
masks after the link start, so the same seed gives other random masks on
the two RTLs. A delay change in the run state over codewords with a
control character at 94, which on release 1.5 could also add or remove
that slot in the bank, and masks equal to the CB, SB or SR payload were
not run. The long super-blocks (46 and 99 slots) have one start each and
no phase sweep, and the reset structure of four 99-slot blocks was not
run.
