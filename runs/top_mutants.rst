Top mutants
===========

The release 1.1 whole sign-off run of the top caught 27 of the 30 mutants of
the "all" draw and 17 of the 20 of the control draw. Each of the six survivors was
worked through against the specification. Checks were added to runs that the
sign-off set already holds (``workload`` and ``apb``). No run was added. Two
checks were tried and taken out again: one for mutant 102 in ``skew_frl`` and
``skew_dp``, because it failed on the unmutated RTL, and one for mutant 110 in
``workload``, because the sign-off refuses the way it reached the SRAMs (both
below). The whole sign-off run of commit ``a270878`` caught 29 of 30 of the
"all" draw (96.7%) and 18 of 20 of the control draw (90%); 9, 104 and 110
survive. A later check in ``workload`` catches mutant 110 through the bench's
own SRAM model, without reaching into the design (below).

.. list-table::
   :header-rows: 1
   :widths: 6 22 26 26 20

   * - mutant
     - change
     - what it breaks
     - check and run
     - result
   * - 110
     - ``bank_ctrl``: bit 8 of ``parity_errors + 1`` held at 0, lane 1
     - ``BANK_STATUS`` parity errors wrap from 255 to 0 instead of counting
       on to 0xFFFF.
     - ``workload``, after the measuring window: the SRAM model stores the
       next 300 words written on every lane with the parity bit inverted and
       counts the reads of words with odd parity. Each lane's
       ``BANK_STATUS`` must then equal that count, at least 300, and read 0
       after a write.
     - caught by hand: "lane 1: BANK_STATUS counts 44 parity errors for 300
       words read with odd parity"
   * - 4
     - ``link_sequencer``: bit 2 of link 1's ``lane_mask`` held at 1 in the
       restart compare
     - A ``LINK_CTRL`` write that keeps lane mask 1011 restarts link 1, and
       one that sets mask bit 2 does not.
     - ``apb``, on both links for each mask bit k: enable with bit k clear,
       accept a ``SCHED_CMD``, write the same enable and mask with the trim
       enable changed (the command must stay pending), then set bit k (the
       restart must drop it). The links have no lane clocks, so they wait.
     - caught: "link 1: a LINK_CTRL write that kept enable and lane mask 1011
       dropped the pending command".
   * - 27
     - ``lane_tx_launch``: bit 2 of ``read_binary_reg`` held at 1 while the
       launch waits to start, lane 1
     - At the first start the read pointer jumps from 0 to 4 while its Gray
       copy stays 0, so the launch sees 60 words held, starts, finds the FIFO
       empty and counts underruns, and later sends stale words. After an
       underrun it skips up to four words.
     - ``workload``, before lane 0's forced underruns: every lane's
       ``UNDERRUN`` must read 0, since at the nominal ``tx_clk`` the demand
       loop keeps the launch FIFO from running dry (Launch FIFO depth in the
       specification).
     - caught: "lane 1: UNDERRUN 6 with tx_clk at its nominal period".
   * - 102
     - ``link_sequencer``: ``loaded`` not cleared in GUARD, link 0
     - From the second start on, the lane marks of the previous start remain,
       so COUNT compares half a super-block after the guard instead of half a
       super-block after the last lane's mark, and may find unequal counts;
       the sequencer then counts a mismatch and loads again, and the start
       goes on as before.
     - none of its own: a check that link 0's count mismatches stay the same
       over its ``LINK_CTRL`` restart was tried and taken out (see below)
     - caught in the whole run of commit ``a270878`` by ``resets``, whose
       course the staggered SR of the lane's record changed
   * - 9
     - ``lane_aligner``: the idle time-out compare at 255 instead of 254,
       lane 5
     - Lock drops after 257 core cycles without a word instead of 256; the
       time-out then stays high for as long as no word comes, which clears
       the same state again.
     - none
     - survives (see below)
   * - 104
     - ``lane_elastic``: ``flag_now`` held at 0 in ``go_match``, lane 6
     - GO is never matched in the cycle of its flag and is always taken one
       cycle later by ``go_late``.
     - none
     - equivalent at the ports (see below)

Mutant 110 needs more than 255 SRAM reads with bad parity, which no port can
cause: the bank writes its own parity. The first check for it bound a module
into every ``fakeram7_2048x39`` that turned the parity bit of stored words.
It caught the mutant, but the lane's sign-off refused that bench in its design
item: "bench/inside: 1 places where the bench reaches inside the design" at
the bind, so it was taken out.

The check now lives in the bench's SRAM model, ``tb/fakeram7_2048x39.sv``,
which both sign-off configurations name as the model of the SRAM macro. The
file holds a package, ``sram_fault``, whose ``parity_flips`` entry of a bank
gives the number of its next writes to store with bit 38 inverted, and whose
``odd_reads`` entry counts that bank's reads of words with odd parity. Each
model takes its bank number from its own instance path (``g_lane[i]``, which
the flattened netlists keep as text). A model that finds no bank number never
inverts a bit, and the check then fails on too few reads. ``workload`` sets
300 writes on every lane, waits until all have been read, and requires
``BANK_STATUS`` bits 15:0 to equal the model's count for that lane, and to
read 0 after a write of 0xFFFF. Every lane read each of its 300 words exactly
once, 2,400 in all.

Two rules of ``BANK_STATUS`` stay unchecked. Saturation at 0xFFFF needs
65,535 reads of bad words on one lane, which at FRL 12 Gb/s takes about
200 us of traffic against the 21 us of the whole ``workload`` run. A clearing
write in the cycle of an increment (the count then reads 1) cannot be placed
from APB, because the bridge's synchronizers move the write by a cycle or more.

Mutant 102 only adds a count mismatch, and the unmutated sequencer counts
mismatches too. The check tried first required link 0's count mismatches
(``LINK_STATUS`` bits 23:16) to stay the same over its ``LINK_CTRL`` restart.
It caught the mutant in ``skew_frl`` ("link 0: count mismatches went from 1
to 2 over a LINK_CTRL restart with every lane locked"), but
``make bench-directed`` then failed ``skew_rate`` at FRL 3 Gb/s on the
unmutated RTL: "link 0: count mismatches went from 0 to 1" at 58,995 ns. Each
lane loads its count at its own next super-block start, so when the guard
ends between the super-block starts of two skewed lanes, they load one
super-block apart, the compare finds unequal counts, and the sequencer counts
a mismatch and loads again, as Count in the specification provides. The
``skew_frl`` run of the hand runs had one such mismatch at its first start.
The count of mismatches therefore does not tell the mutant from a correct
start, and the check was taken out. A sound check would have to know each
lane's super-block phase at the guard's end, which the ports do not give.
The whole run of commit ``a270878`` caught mutant 102 in ``resets``, whose
start sequence the staggered SR changed; no check aimed at it stays.

Mutant 9 moves a threshold by one core cycle. The specification gives the
256 cycles at the aligner's input, which the ports reach only through the Rx
FIFO and its pointer synchronizer, whose phase moves the gap seen by the
aligner by a cycle against the gap of ``rx_fclk`` at the pins. A port check
would have to place a clock stop to within that cycle, from the Rx path's
latency, which the specification does not give. The repeated time-out of the
mutant clears state that the first one has already cleared. It stays a
survivor.

Mutant 104 is equivalent. ``go_late`` fires in the cycle after the flag, when
``flag_number`` has reached ``go_flag``, and loads ``start_left`` with
``START_READS`` plus the trim less that cycle's read, which is the value that
the matched path reaches by its decrement in the same cycle. No start read can
fall in between, since ``start_left`` is at least 2 there, the next flag is
seven reads away, and a GO is refused either way while one is pending or
counting. The only difference is a BITS command in the cycle of the flag,
which the sequencer never sends while a GO is pending (SET comes before ARM
and GO).

Shown by hand
-------------

Each mutant was applied by hand to a scratch copy of the RTL in the build
folder, each behind its own plusarg and instance path, and the bench was built
as the sign-off builds it (its Verilator and make commands, with the kit's
SRAM model) and run with the sign-off's arguments:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - with the mutant
     - without
   * - 110
     - ``workload``, with the SRAM model's parity inversion
     - fails, message above
     - passes
   * - count held at 0xFF on lane 3 instead of 0xFFFF
     - ``workload``, with the SRAM model's parity inversion
     - fails: "lane 3: BANK_STATUS counts 255 parity errors for 300 words
       read with odd parity"
     - passes
   * - clearing write to ``BANK_STATUS`` ignored on lane 5
     - ``workload``, with the SRAM model's parity inversion
     - fails: "lane 5: BANK_STATUS counts 300 parity errors after a clearing
       write"
     - passes
   * - 4
     - ``apb``
     - fails, message above
     - passes
   * - 27
     - ``workload``
     - fails, message above
     - passes
   * - 102
     - ``skew_frl``, with the check taken out since
     - fails, message above
     - passes
   * - 9
     - all ten runs
     - all pass
     - pass
   * - 104
     - all ten runs
     - all pass
     - pass

The hand runs used the sign-off's seed and period and a scratch build of
this tree's bench. The three parity rows came later, from one scratch copy of
the RTL outside the tree in which ``bank_ctrl`` took its lane number as a
parameter and each fault sat behind its own plusarg, built by
``make bench-build`` with the bench's SRAM model. The mutants item of the
sign-off was not run.

With the parity check in place, ``signoff run signoff/hirson_lsi.toml --only
bench --out build/par/so_bench -j 3`` passed all ten runs on the released RTL ("PASS bench 30 of 30
items passed"), with "bank parity: 2400 words read with odd parity over the
eight lanes" in ``workload``. ``--only design`` of both configurations
passed 14 of 14 items, with "bench/inside: 0 places where the bench reaches
inside the design" at the lane. Mutant 110 was not drawn from a sign-off run
here, so its catch rests on the hand run above.

Bench time
----------

The checks that stay add eight register reads to ``workload`` (each lane's
``UNDERRUN``) and 3 us to ``apb`` (the eight restart steps of each link).
The parity check adds 2.6 us to ``workload`` (it ends at 20.8 us instead of
18.2 us), about 1 s of its wall time. In the sign-off run above the ten runs
took 45 s together, at a machine load of about 11, and the sign-off printed
that over 40 s slows gatesim and mutants. The
bench's figures of the whole sign-off run are in ``runs/runs.rst``.

Release 1.2
-----------

The release run of commit ``cfd1777`` judged the top as shipped (the release
1.2 patch applied) with its own draw: 29 of 30 (survivor 9, as before) and
18 of 20 of the control draw, with survivors 104 (``stage3_keep`` of lane 0's
bank stuck at 0, so the history of delays 0 to 3 never shifts) and 105
(``flag_now`` of lane 6's elastic buffer stuck at 0). Mutant 110 of this draw
was caught. The sign-off set runs no delay of 1 to 3 slots on a running lane;
the release 1.2 directed run ``fill_low`` and the bank's unit bench, where a
history that never shifts fails at once (fault ``history_every_slot`` of the
unit bench is the nearest), are outside it.

Mutant 104 is now caught inside the sign-off set, by ``fill_change``, with
no run added. Lane 0 of link 0 starts at a bank delay of 3 slots instead of
30, and after the three rounds it is cut to 2 and then to 1 slot, one fill
slot each, and held at each until its pairs have been checked on two blocks.
This was run on the patch of commit ``aaaa8a1``. The mutation was put in by
hand in a copy of the patched RTL, ``stage3_keep`` held at 0 in lane 0's
bank only (entry ``keep_lane0_stuck`` of
``tests/cases/bench_rtl_faults_1_2.txt``, run by ``make bench-rtl-faults``,
with the bench built at -O0). Its history then keeps whatever the registers
started with, so lane 0 sends no block once ARM sets its delay of 3 slots,
and ``fill_change`` fails from the start:

.. code-block:: text

   ERROR 10855.000 ns: link 0: impairment still pending after 3120 ns
   ERROR 13135.000 ns: lane 0: no checked block stream at the Tx pins

On the unmutated copy ``fill_change`` passes, also from the random start
that the sign-off gives its mutant runs (``+verilator+rand+reset+1
+verilator+seed+1``). It now simulates 39,725 ns against 38,435 ns before
(1,290 ns or 3.4% more). A first version, with a checked window after each
cut, added 2,470 ns. The twelve runs of the sign-off set, one after another
with the bench of ``15b14f7`` and of ``aaaa8a1`` side by side on this
machine under load, took 39.3 s and 38.4 s and all passed, so the change
is within the noise, below the 40 s over which the sign-off warns.

Mutant 105 stays without a test, because it is still equivalent.
``lane_elastic.sv`` is not touched by the release 1.2 patch, and its
mutant is the expression of release 1.1's mutant 104 (``flag_now`` in
``go_match``, lane 6). The argument above rests on the lane's own counters
and on the sequencer never sending BITS while a GO is pending. The patch
adds only the ``bank_flush`` output to ``link_sequencer``, and its commands
and their order are those of release 1.1, so the argument holds.

The sign-off's mutants item was then run on the patch of ``aaaa8a1``, with
copies of ``signoff/hirson_lsi_eco.toml`` and ``designs/hirson_lsi_eco.json``
whose source paths point at that patched copy (``signoff run ... --only
mutants -j 4``). It passed in 1,520 s, at a machine load of about 10, and
drew the same mutants as the release run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1520 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   104,control,caught,test=fill_change,...bank_ctrl.sv:378: g_lane[0].u_bank.stage3_keep stuck at 0

Its run of mutant 104 failed with "lane 0: no checked block stream at the
Tx pins" at 13,335 ns, from its own random start. Survivors 9 and 105
remain, as above. Its twelve unmutated runs took 62.4 s together under that
load, ``fill_change`` 6.6 s of it.

The same items were run once more on commit ``699974b``, which holds the
final patch, with the repository's own ``signoff/hirson_lsi_eco.toml``
(``signoff run signoff/hirson_lsi_eco.toml --only
bench,coverage,mutants,gatesim -j 8``): bench 32 of 32, gatesim 24 of 24,
coverage 98.281% of lines and 97.603% of branches, and mutants 29 of 30 and
19 of 20, with survivors 9 and 105.

Release 1.5: a check for mutant 102
-----------------------------------

The release run of commit ``3d6e4ad`` left mutant 102 alive again (its line
is now ``rtl/link_sequencer.sv:860``). Count in the specification places
LOAD_COUNT halfway between the latest lane's super-block start and the
earliest lane's next one since release 1.5 (DR-70), so with Rx skew inside
the count check's limit every lane loads at the same start, and a correct
start, first or after a restart, reaches the run state with ``LINK_STATUS``
bits 23:16 unchanged. The check that release 1.1 had to take out is sound
on this sequencer. ``start_counted`` (commit ``7ed39f2``) reads
``LINK_STATUS`` before every start and restart of ``skew_phase``, on both
links, and fails at the first rise of the mismatch count. It runs in
``skew_frl`` and ``skew_dp`` of the sign-off set and in every ``skew_rate``
run.

The mutant needs the lanes' super-block starts spread by more than about
twice LOAD_GUARD at a restart of link 0, which no run had. The second phase
of ``skew_dp`` now has super-blocks of six 8-slot blocks (limit 22 slots)
and link 0's lane 0 37 characters late, so its starts trail the others by
117 to 154 core cycles at the phase's start and at its ``LINK_CTRL``
restart. The bad input ``+test=skew_dp +late_blocks=1`` is refused with
"link 0 start: count mismatches went from 0 to 1". On a bench built
against the RTL with the mutant planted in link 0's sequencer, ``skew_dp``
failed with "ERROR 14075.000 ns: link 0 start: count mismatches went from 0
to 1 with Rx skew inside the count check's limit, LINK_STATUS 00010002";
the other eleven runs of the sign-off set passed on it, and all twelve on
the unmutated RTL. The sign-off's own mutant check was not run on this
bench outside CI.
