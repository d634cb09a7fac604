Bench runs of release 1.5 (function faults of release 1.4)
==========================================================

Release 1.5 fixes two function faults of release 1.4: a fifth IMPAIR waiting
in the bank was refused, and the count check never agreed for some Rx skews
inside its own limit on short super-blocks. Each has a run in
``tb/directed_runs_1_5.txt`` that checks the outcome at the block's pins and
registers, and each new check of the bench has a bad input in
``tests/cases/bench_faults_1_5.txt`` that the bench must refuse.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives and checks
   * - ``impair_six``
     - Link 1 at FRL 12 Gb/s (and 8 Gb/s with ``+rate=frl8``), 99-slot
       blocks, one block a super-block, one or two fill slots between blocks,
       ``DELAY_k`` of 3,300 to 4,000 characters on every lane (33 to 40
       super-blocks in each bank). N times (``+impairs``, 6 by default):
       ``IMPAIR_CFG`` on every lane, drawn from the seed (parity mode 1 or 2,
       a corrupt mask in mode 2, an SR move, an SB move or both of 1 to 8
       characters, character 94 always different from the setting before),
       ``SCHED_SB`` S super-blocks after the one before (``+impair_spacing``,
       6 by default), ``SCHED_CMD`` IMPAIR on all four lanes. A lane holds
       one IMPAIR until its read side applies it, so the writes of IMPAIR n
       wait until every read side has applied IMPAIR n - 1. Each command
       must be accepted before its count and raise no error event (a dropped
       command raises one). Every core cycle the bench counts per lane the
       IMPAIRs that the read side has applied and the pins have not yet
       shown, and the largest count must reach the fewest that the lane's
       delay allows. At the Tx pins the checker holds a queue of waiting
       IMPAIRs, and each must take effect at exactly the block of its own
       super-block, markers and parity against the model. At the end
       ``DROP_CNT`` reads 0 on every lane, ``LINK_STATUS`` shows the run
       state with no new start failure, and 8 clean blocks follow. The run
       list holds the default at FRL 12 and 8 Gb/s (6 waiting on every lane)
       and twenty IMPAIRs three super-blocks apart, the closest that the
       APB keeps up with at FRL 12 Gb/s: the six writes of one IMPAIR take
       about 360 ns against 302 ns for two super-blocks. 13 or 14 IMPAIRs
       then wait in each bank at once.
   * - ``count_skew``
     - Both links at FRL 12 Gb/s, one block a super-block, one or two fill
       slots after it, four rounds that start both links anew. Three lanes
       of a link arrive within 20 bits of one another (one of them at the
       earliest phase) and the fourth later by the count check's limit, the
       smaller of 22 slots and S/2 - 1 slots, or by up to three slots less.
       The eight starts: block lengths 26, 30, 32, 34, 35, 29, 44 and 45, late
       lanes 2, 4, 0, 6, 3, 5, 2 and 4 (the reference lane in three), late
       by 11, 13, 14, 16, 16, 14, 20 and 21 slots (at the limit for 34 and
       29). Each link must reach the run state, counts agreed and launch
       check passed, within a bound of four count tries (3,764 to 4,748 ns
       from the ``LINK_CTRL`` write) with fewer than four count mismatches
       and no start failure, and then pass the pairwise skew, fill and
       character checks at the Tx pins over 16 blocks.

The start bound of ``count_skew`` is derived in the bench from the block
length: lock (64 characters, the late lane's lead, four super-blocks), two
reference periods, four count tries of six super-blocks and 30 slots each,
one launch measurement and check (146 flags 7 slots apart and 100 slots of
path), four super-blocks for ARM and 40 slots for GO, plus 300 ns for the
``LINK_STATUS`` polls. On the present RTL the eight starts took 2,400 to
2,740 ns with no count mismatch, 1.3 to 2.0 us inside their bounds.

Results
-------

The present RTL is that of commit ``1d4d173``. With the testbench of commit
``1231e2b``, ``make bench-directed`` passed 55 of 55 runs of the five run
lists (the 52 of releases 1.1 to 1.4 and three of release 1.5) in 88 s at
four runs at a time, and refused all 24 bad inputs of the five fault lists.
With the testbench of commit ``efe1783``, which adds the deep IMPAIR line,
the release 1.5 list passed 4 of 4 runs and refused its 5 bad inputs. The
whole set on that testbench is run by CI (see the README).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14

   * - run
     - present RTL
     - release 1.4
   * - ``+test=impair_six``
     - pass, 4.9 s
     - FAIL, 4.8 s
   * - ``+test=impair_six +rate=frl8``
     - pass, 5.7 s
     - FAIL, 5.4 s
   * - ``+test=impair_six +impairs=20 +impair_spacing=3``
     - pass, 5.9 s
     - FAIL, 5.9 s
   * - ``+test=count_skew``
     - pass, 6.7 s
     - FAIL, 6.7 s

On release 1.4, the ``rtl/`` of commit ``807428b`` with this testbench, every
run failed. The first errors:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - first errors
   * - ``+test=impair_six``
     - ``lane 4 block 77 position 69: character 16740, model 1e740 or 1e740
       (fill ahead 2, source 2; source at block 117)``, the stream cut at the
       pins by the restart, then ``link 1 after IMPAIR 5 of 6 for
       super-block 113, accepted at count 110: LINK_STATUS 00000103,
       00000305 before, DROP_CNT 1 on lane 4``
   * - ``+test=impair_six +rate=frl8``
     - ``lane 5 block 75 position 60: character 170e8, model 198e8 or 198e8
       (fill ahead 1, source 1; source at block 112)``, then ``link 1 after
       IMPAIR 5 of 6 for super-block 108, accepted at count 104: LINK_STATUS
       00000002, 00000305 before, DROP_CNT 1 on lane 4``
   * - ``+test=impair_six +impairs=20 +impair_spacing=3``
     - ``lane 4 block 65 position 50: character 1b91c, model 16b1c or
       16b1c (fill ahead 2, source 2; source at block 105)``, then ``link 1
       after IMPAIR 6 of 20 for super-block 104, accepted at count 101: 4
       error events on lanes 4 to 7``, with at most 5 IMPAIRs waiting
       before the first error
   * - ``+test=count_skew``
     - ``link 1, lane 4 late by 13 slots (limit 14) at BLOCK_LEN 30: outside
       the start bound of 3970 ns for 4 count tries, LINK_STATUS 00260002
       after 4000 ns, 00000000 before``

In ``impair_six`` the first four IMPAIRs were applied and the fifth was
refused with a drop on every lane, which restarted the link and flushed the
banks, so none of the six reached the pins. In ``count_skew`` release 1.4
failed three of its eight starts: lane 4 late by 13 slots at block length
30 and lane 0 late by 14 at 32 (both reference lanes) stayed in the count
state past their bounds with 38 and 37 mismatches, and lane 6 late by 16 at
34 started after one mismatch with the lanes a super-block apart (``link 1
block 67: lane 6 leaves 43.97 characters after lane 4, programmed 9``). The
other five started with 0 to 2 mismatches. A single-configuration scan of
release 1.4 with an earlier build of this bench (``+block_len``,
``+late_lane``, ``+late_slots``, block lengths 26 to 45, lanes 0 and 2, at
the limit and one slot less, a looser start bound) found 17 of 80 starts
still in the count state after about 6 us, at block lengths 29 to 35 and
44, and three more that needed 4 to 50 count tries. The starts at block
length 26 did not stick with this bench's fill pattern (a second fill slot
after every fourth block), so LINK_STATUS 0x00FF0002 was not reproduced
there, and the runs stop at the bound long before 255 mismatches.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - refused with
   * - ``+test=impair_six +impair_passed``: the fourth IMPAIR for a count
       already passed, which the lanes drop
     - ``after IMPAIR 4 of 6``
   * - ``+test=impair_six +impair_later``: each IMPAIR expected a
       super-block after its own
     - ``errors at the Tx pins with 6 IMPAIRs``
   * - ``+test=impair_six +impairs=12 +impair_spacing=2``: IMPAIRs closer
       than the register writes keep up with
     - ``the register writes fall behind at 2 super-blocks apart``
   * - ``+test=impair_six +waiting_least=7``: seven IMPAIRs expected waiting
       at once where six are scheduled
     - ``IMPAIRs waiting in the bank at once, fewer than 7``
   * - ``+test=count_skew +late_slots=11 +start_bound_ns=1000``: a start
       bound shorter than any link start
     - ``outside the start bound``

Not run or not covered: the new runs were not run on a netlist, and
``count_skew`` tries one Rx phase per start, not a sweep of phases. With the
testbench's APB timing (60 ns a write) the writes of one IMPAIR take longer
than two 99-slot super-blocks at FRL 12 Gb/s, so ``SCHED_CMD`` cannot place an IMPAIR in every super-block, and
the deepest queue run holds 13 or 14 waiting IMPAIRs in a bank of 33 to 40
super-blocks. A full bank of waiting IMPAIRs (up to 42 with 99-slot blocks)
was not reached by a run.
