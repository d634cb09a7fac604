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
change by an odd number of characters, whose half-slot part applies at a
later super-block, is not run with the pair check. The pair check cannot
see a covered that rises less than about one poll (120 ns per lane) plus
the bank to pin latency before the pins show the delay, so the large run
starts from about 2,000 slots. The raise's bound of the old delay plus one
block is not measured, only a limit of both delays, four blocks and 3 us.
