Bench runs of delay changes that move only fill
===============================================

Release 1.2 changes ``bank_ctrl``, ``link_sequencer`` and their wiring in
``hirson_lsi`` so that a delay change on a running lane adds or removes only
fill slots. The runs of ``tb/directed_runs_1_2.txt`` check it at the pins.
Every lane that changes is checked by the sink model in strict mode: each
block must arrive whole, as the source sent it, with no fill inside, and in
FRL with parity recomputed each whole codeword must carry its RS(198,188)
parity. The bench polls ``BANK_STATUS`` of the changed lanes over APB. When a
lane shows covered, its ``BANK_DELAY`` must equal the new delay in slots, and
every pair of lanes of the link is checked against the programmed difference
on each block start that leaves the pins from that poll on, less the bank to
pin latency (32 words and 40 core cycles). The fill added or removed ahead of
the lane's blocks must add up to the delay change, and covered must be set
exactly when neither pending nor fill_wait is.

``delay_change`` of the sign-off set now waits for covered on the changed
lanes before its strict window, because a cut that moves only fill can take
longer than the window (about 39 gaps for lane 3 of that run).

Runs
----

Two designs were run with the bench of this branch: release 1.1 (``rtl/`` at
commit ``8deabfa``) and the same RTL with the release 1.2 ``bank_ctrl``,
``link_sequencer`` and ``hirson_lsi``. Times are wall seconds of one run,
three at a time, on a machine with a load of about 6.

.. list-table::
   :header-rows: 1
   :widths: 22 52 12 14

   * - run
     - first failing line, release 1.1
     - release 1.2
     - seconds (simulated)
   * - ``fill_change``
     - lane 1 block 69 position 74: fill inside a block (fill ahead 4,
       source 4)
     - passes
     - 3.6 (38 us)
   * - ``fill_gaps``
     - lane 1 block 181 position 31: fill inside a block (fill ahead 2,
       source 2)
     - passes
     - 1.4 (17 us)
   * - ``fill_change +slots=1000``
     - lane 5 block 88 position 12: fill inside a block (fill ahead 120,
       source 120)
     - passes
     - 4.7 (47 us)
   * - ``fill_low``
     - lane 1 block 70 position 0: character 14018, model 202fd (fill ahead
       0, source 1)
     - passes
     - 1.9 (20 us)
   * - ``fill_sram``
     - lane 1 block 67 position 35: fill inside a block (fill ahead 8,
       source 8)
     - passes
     - 2.2 (23 us)
   * - ``fill_restart``
     - lane 1 block 69 position 37: fill inside a block (fill ahead 3,
       source 3)
     - passes
     - 3.9 (41 us)

On release 1.1 the runs also fail the fill account (for example 37
characters of a raise never seen as fill), the covered bits (``BANK_STATUS``
00000000 during a raise) and, in ``fill_gaps``, the waiting cut (lane 1
shows 20 slots and covered where it must keep 30 with fill_wait) and the
pair check (lane 1 leaves -0.09 characters after lane 0, programmed 20).
The restart of ``fill_restart`` passes there, because release 1.1 drops the
bank delay at once.

With the bench of this branch the ten runs of the sign-off set pass on
both designs, in 29.9 s together on release 1.2 (``resets`` 5.4 s the
longest). ``make bench-directed`` passes 29 of 29 runs and both bad inputs
on release 1.1, and the other 19 directed runs pass on release 1.2. The
sign-off command's design and bench items pass on release 1.1 (30 of 30
bench items).

Bad inputs
----------

``tests/cases/bench_faults_1_2.txt`` lists the runs that must fail on
release 1.2 and the text that each prints. All five fail as listed. Four
more checks were seen to fail on a copy of the release 1.2 RTL with three
faults put in by hand: no flush input to the banks, covered that ignores
pending, and ``BANK_DELAY`` read one high.

===================================  =====================================================
check                                failing line on the faulted copy
===================================  =====================================================
bank delay 0 right after a restart   lane 5: BANK_DELAY 833 slots right after a restart
                                     of link 1, expected 0
no start failure at the restart      link 0: LINK_STATUS 01000305 after a restart from
                                     DELAY 4096, 00000305 before
lag equal to the delay when covered  lane 1: BANK_DELAY 32 slots with covered set,
                                     programmed 31 slots
pair check from covered              link 0 block 85: lane 1 leaves 1970.01 characters
                                     after lane 0, programmed 2970
===================================  =====================================================

Not checked
-----------

A new target that turns a raise that has already inserted fill into a cut
is not run. The only retarget returns a waiting cut to its old delay. A DP
change by an odd number of characters was first run with the pair check
later (``fill_odd``, below). The pair check cannot
see a covered that rises less than about one poll (120 ns per lane) plus
the bank to pin latency before the pins show the delay, so the large run
starts from about 2,000 slots. The raise's bound of the old delay plus one
block is not measured, only a limit of both delays, four blocks and 3 us.

Listed limitations and the bypass history
-----------------------------------------

Three cases of the design review had no run: DR-46, DR-47 and DR-55. Each
now has a directed run in ``tb/directed_runs_1_2.txt``, and ``fill_change``
of the sign-off set now steps a running lane through bank delays 3, 2 and 1,
which top mutant 104 of the release 1.2 draw needs (``runs/top_mutants.rst``).
Everything below was run on the patch of commit ``aaaa8a1``, whose RTL
hunks are those of the release. The first three planted faults below ran on
the patch of ``e096340``, whose testbench differs only in ``fill_change``'s
last two steps.

``fill_step`` now follows the rule that the specification's Limitations
give for a DP change of E by an odd amount. The bank's whole slots and the
half slot are owed as fill apart, since the half slot arrives as one
character, alone or in the same gap as bank fill. The pairs of such a lane
are judged only from the rise of ``covered`` and from the first block of
the HALF's super-block on. The bench reads the reference lane's
``SB_COUNT`` after the ``DELAY_k`` write, by when the HALF has gone out,
and judges from the Rx source's super-block at that moment plus 4, which
is the HALF's 3 and one more for the status path, as ``schedule`` does for
a scheduled command.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - run
     - what it does
     - result on the patched RTL
   * - ``fill_odd``
     - DP at 8.1 Gb/s on both links, 99-slot blocks, 4 blocks a
       super-block, three fill slots a gap. E from 100 to 103, 101 and 97
       on link 0 (shift off before), from 101 to 104, 100 and 98 on link 1
       (shift on before), then back.
     - passes in 3.5 s (39.4 us simulated), 587 pair checks, the worst
       0.055 characters off
   * - ``fill_stall``
     - DP at 8.1 Gb/s, E from 400 to 299 on lane 1 with one fill slot a gap
       and on lane 5 with two, then back to 400.
     - passes. Lane 1 stops at ``lag`` 189 (target 149) with
       ``fill_wait`` alone over 15 polls in 3,970 ns, and its pairs are
       judged at E 379, the delay reached. Lane 5 completes in 9,870 ns.
       3.8 s (43.5 us simulated).
   * - ``fill_idle``
     - FRL at 12 Gb/s. Link 0 runs lane 3 alone at 600 characters, then
       takes lanes 0 to 2, and lane 3 is cut to 0 at once. Link 1 is
       disabled, and its lanes are raised to 300 and cut to 0 and 1 while
       idle.
     - passes. Lane 3 reads ``BANK_DELAY`` 600 right after the restart and
       drains 7 whole blocks before ``covered`` rises at 0. 1.8 s (17.7 us
       simulated).
   * - ``fill_change``
     - lane 0 of link 0 starts at 3 slots (30 before) and is cut to 2 and
       to 1 after the three rounds
     - passes in 4.4 s, 39.7 us simulated against 38.4 us before

Each new check was seen to fail. The bench of ``e096340`` was also built
on release 1.1 (``make bench-build`` with ``TOP_RTL`` set to ``rtl/*.sv`` of
the checkout and ``BENCH_TB`` to the patched copy's ``tb/``), where delay
changes act at once:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - first failing lines, release 1.1
   * - ``fill_odd``
     - lane 1 block 83 position 82: fill inside a block (fill ahead 6,
       source 6; source at block 84)
   * - ``fill_stall``
     - lane 1 block 83 position 136: fill inside a block, then lane 1:
       BANK_DELAY 149 slots once the shift is on, expected the cut to stop
       between 149 and 200
   * - ``fill_idle``
     - lane 3 block 58 position 42: fill inside a block, then lane 3: 2
       blocks at the pins after it left the lane mask with 600 slots in its
       bank, expected 5 or more

Times are wall seconds in ``make bench-directed-eco BENCH_JOBS=3``, which
passed 38 of 38 runs in 47 s and refused all nine bad inputs.

Two bad inputs join ``tests/cases/bench_faults_1_2.txt`` and run in CI.
``fill_odd +half_ignored`` judges the pairs from ``covered`` alone and
fails with "link 0 block 87: lane 1 leaves 2.01 characters after lane 0,
programmed 3", which shows the wait that the limitation asks for is needed.
``fill_stall +gap_slots=2`` gives link 0 two fill slots a gap, where the
cut goes on, and fails with "lane 1: BANK_STATUS 00060000 and BANK_DELAY
168 while a cut waits for a whole fill slot, expected fill_wait alone and
169 slots".

Faults planted in copies of the patched RTL stand in
``tests/cases/bench_rtl_faults_1_2.txt``, and ``make bench-rtl-faults``
builds each copy and runs the run that must refuse it. Every copy builds
the whole bench, so this stays out of CI.

===================  ================  ================================================
fault                run               failing line
===================  ================  ================================================
flush_outside_mask   ``fill_idle``     lane 3: BANK_DELAY 0 slots right after it left
                                       the lane mask, expected 600
flush_when_idle      ``fill_idle``     lane 4: BANK_DELAY 0 slots with covered set,
                                       programmed 300 slots
half_at_start_only   ``fill_odd``      link 0 block 100: lane 1 leaves 2.01 characters
                                       after lane 0, programmed 3
keep_lane0_stuck     ``fill_change``   lane 0: no checked block stream at the Tx pins
===================  ================  ================================================

The first planted copy also broke lane 3's blocks at the restart ("lane 3
block 57 position 23: character 1b2d1, model 19d9e"), and the third left
one character of every odd change owed at the end. The copies were built
with the C++ compiler at -O0 (``BENCH_OPTIONS`` passing ``OPT_FAST``,
``OPT_SLOW`` and ``OPT_GLOBAL`` to the bench's make), which shortens a
build on this machine under load from 15 to 28 minutes to about 10, and
slows a run about five times.

Not checked: a DP cut that its own HALF stalls and that later finds
longer gaps, because the source's gap length is fixed for a run (the stalled
cut is left by a new target instead). A change on an idle link sees only
fill at the bank input, so it cannot show a wait for fill there, only that
no flush holds the bank delay at 0.
