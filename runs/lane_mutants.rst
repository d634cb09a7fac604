Lane mutants
============

The lane's whole sign-off run on commit ``0065a0e`` caught 25 of the 30
mutants drawn over the lane's own modules (83.3%, against at least 85%) and
17 of the 20 in control logic. Each survivor was worked through against the
specification, and checks were added to runs that the sign-off set already
holds (``workload``, ``gen_rates`` and ``rate_change``, and a passive check in
every run). No run was added. ``signoff run signoff/lsi_lane.toml --only
mutants -j 4`` on commit ``26801fc`` then gave::

    mutants_percent 93.3 (28 of 30), control_mutants_percent 80.0 (16 of 20)

The draw was the same 30 and 20 mutants as in the whole run, and the item
took 1,113 s. The whole sign-off run of commit ``a270878``, with the
staggered SR of ``resets`` below, caught 29 of the 30 (96.7%, survivor 24)
and 17 of the 20 in control logic (85%, survivors 92, 99 and 100); it caught
19 and 104. Its one failing item was the pending row ``lsi_lane:mutants``,
under which nothing failed any more, so the row is removed.

.. list-table::
   :header-rows: 1
   :widths: 6 22 26 26 20

   * - mutant
     - change
     - what it breaks
     - check and run
     - result
   * - 15
     - ``lane_tx_launch``: ``write_binary_seen[3]`` held at 1
     - After an underrun the launch starts again with 8 to 15 words instead
       of 16, whenever bit 3 of the write pointer is 0 at the restart.
     - ``workload``: lane 0's ``tx_clk`` at 0.75 ns for 1,000 ns from the run
       state. Every fill run that ends an underrun lasts at least
       1 + floor(15 core periods / ``tx_clk`` period) words (18), ``UNDERRUN``
       counts each underrun and the link leaves the run state.
     - caught: "lane 0: 17 fill words after an underrun, at least 18
       expected before the launch holds 16 words again". The RTL gives 25
       underruns, the shortest followed by 22 fill words.
   * - 21
     - ``lane_source``: ``!tx_ready`` held at 0 in the room term
     - A lane whose Tx side has stopped holds back its link's generator
       input once its level is above 52.
     - ``gen_rates``: lane 0's ``tx_clk`` stopped at level 58, and link 0's
       generator must take at least half of its 666 beats in 1,000 ns.
     - caught, first by the run's existing check ("lane 7 block 92 position
       4: fill inside a block"); the new check reads 0 beats, the RTL 669.
   * - 25
     - ``lane_tracker``: bit 1 of ``blocks_unmarked`` held at 1 in its
       increment
     - The slip request comes at the second block period without a marker
       instead of the fourth.
     - ``rate_change``: lane 0's source sends a marker only on every third
       block, and character lock must hold, then on every fifth, and it must
       fall.
     - caught: "lane 0 lost character lock with a marker on every third
       block".
   * - 19
     - ``lane_scrambler``: the core reset term of ``restart`` held at 0
     - After a core reset or ``LANE_CTRL.restart`` the scrambler keeps its
       state, so data before the first SR is scrambled from a wrong state.
     - every run: after each core reset or lane restart, every data character
       before the first SR is descrambled from ``16'hFFFF``, counted from the
       launch FIFO's first word, and must match its place in its block.
       ``resets`` now sends the SR of lane k at super-blocks 4n - (k mod 4)
       of its source, so one lane of a link in four resets its scrambler at
       any super-block.
     - caught by ``resets``, run by hand on a copy of the RTL with the
       mutant: "lane 5: character 418 or 419 after the reset is 029, which
       descrambles from 16'hFFFF to no character of block position 5" at
       42,142 ns, and the same on lanes 6 and 7, after the core reset of
       every reset together. The RTL checks 81, 54 and 27 data characters
       on lanes 5, 6 and 7 there and passes.
   * - 24
     - ``lane_aligner``: a slip in a cycle without a word is not taken off
       ``frl_count``
     - The aligner's bit count drifts one bit high per such slip.
     - none
     - survives (see below)

The scrambler check passes in every run of the sign-off set on the RTL. In
most runs it checks 66 to 279 data characters per lane after the first
reset, where the first start puts data ahead of the first SR. It missed
mutant 19 in the whole run for two reasons. In FRL the ``LANE_CTRL`` write
that sets the mode after a core reset also restarts the scrambler, so only DP
lanes after a core reset, and lanes after ``LANE_CTRL.restart``, can show the
fault. In the ``resets`` run every such start (link 1 after each core reset,
and the restarts of lanes 3 and 5) began its data at an SR super-block, so no
data preceded the first SR and the window was empty. The lanes of a link
start their data at one super-block count and their sources sent SR at the
same super-blocks, so each start tried one SR phase for all four lanes. Why
every start in the run fell on an SR was not traced.

The ``resets`` run now staggers the SR phase of the four lanes of each link.
Whatever super-block a start releases, three lanes then send one to three
super-blocks of data ahead of their first SR. The lanes scramble
independently, so the stagger changes nothing that the lane must do, and the
stream model, the sink model and the scrambler check all take the SR places
from the same stream description. The run's simulated time grows from 68.8
to 69.3 us. To show the catch, the mutant was applied by hand to a copy of
``rtl/lane_scrambler.sv`` (``restart`` reduced to ``mode_restart``), the
bench was built from that copy with the same simulator command as the
sign-off's bench item, and the ``resets`` run was started with the sign-off's
arguments (``+verilator+seed+1 +test=resets +verilator+rand+reset+2
+verilator+seed+7 +period_ns=0.8889``). The mutant fails as quoted above
and the unmodified RTL passes. The first start of link 1 (lanes 4 and 5
checked) passes with the mutant as well, which was not traced.

Mutant 24 changes only the count that guards the aligner's buffer against
overflow, not the buffer or the slip itself. Slips happen only while the
aligner hunts, and lock needs 64 valid headers without a slip, over which the
count passes through all its values, so an overflow that the drift causes
falls while hunting and only restarts the hunt. It is seen at the ports only
as a later character lock after several hunts without an aligner reset, and
the specification gives no acquisition time. It stays a survivor. A bound on
the hunt would be a new requirement. The specification states how the
aligner slips and locks, and a hunt's length depends on the headers that the
stream happens to show at the wrong positions, so no bound follows from it,
and a user sees the lock only through ``LANE_STATUS`` and the link start,
which waits for it.

The control draw passes with four survivors:

- 92 (``lane_elastic``, a DELETE whose super-block has passed reported in
  every cycle instead of at the next super-block start) needs a DELETE that
  a lane skips over, which no run makes. The interface gives the outcome (one
  drop, reported when a later super-block start is written, after a
  ``LOAD_COUNT`` moved the count), and ``DROP_CNT`` would show the mutant's
  extra drops. At the top's ports, which are all that the bench drives, the
  case cannot be made. Only the sequencer sends ``LOAD_COUNT``, and only in
  the COUNT state, after the HOLD that drops every pending command. A
  DELETE goes out only in the run state, and the count otherwise rises by
  one at each super-block start. This is a reading of the specification,
  not a proof, and no check was added. A bench of the lane alone could
  drive the case at the lane's command port.
- 99 (``lane_decoder``, the DP running disparity also updated in FRL) is
  equivalent at the ports: FRL never uses it, and a mode change clears the
  aligner, whose lost character lock clears the disparity.
- 100 (``lane_source``, the generator room not cleared by the lane's reset)
  differs only in the single cycle of a ``LANE_CTRL.restart``, when the
  lane's Tx side is not ready and drops generator slots anyway. The slots
  that the lane and the other lanes send are the same. What remains is one
  cycle in which the RTL's skid buffer holds a beat for that lane and the
  mutant's does not, and ``axis_tready`` differs only if both entries are
  held then. The cycle in
  which a ``LANE_CTRL`` write reaches the lane follows the APB crossing,
  which the specification does not fix to the cycle, so no check of it was
  added.
- 104 (``lane_elastic``, flag 0 of a MARK one fill slot later, the count
  loaded with 1 instead of 0) was caught in the whole run by ``resets`` ("fill
  ahead of the block changed by 0 on lane 7 and by 2 on lane 4" at 28,530 ns).
  With the new checks in the bench, the unmutated ``resets`` run already takes
  another course from about 25 us (link 1 counts one super-block count
  mismatch at its restart instead of two), and the mutant then passes. The
  cause of that change is not traced. One possibility is that the generator
  source and the test draw from one random state, the source in every core
  cycle, so added processes can change the order of two draws in one time
  step.

All nine runs pass in ``signoff run signoff/lsi_lane.toml --only bench -j 3``
on commit ``5779911``, whose bench differs from that of release 1.1 only in
the staggered SR of ``resets``, on a machine with a load of about 8. The
bench item took 330 s, most of it to build the bench.

.. list-table::
   :header-rows: 1

   * - run
     - simulated (us)
     - wall (s)
   * - ``workload``
     - 18
     - 2.1
   * - ``skew_dp``
     - 53
     - 3.1
   * - ``skew_frl``
     - 38
     - 3.6
   * - ``rate_change``
     - 43
     - 4.3
   * - ``impair``
     - 39
     - 4.0
   * - ``impair_gen``
     - 32
     - 3.2
   * - ``gen_rates``
     - 29
     - 3.0
   * - ``apb``
     - 46
     - 1.7
   * - ``resets``
     - 69
     - 6.0
   * - all nine
     - 367
     - 31.0

The checks added after the whole run lengthened ``workload`` from 16 to
18 us, ``gen_rates`` from 28 to 29 us and ``rate_change`` from 38 to 43 us
of simulated time. The staggered SR lengthens ``resets`` from 68.8 to
69.3 us, and its wall time went from 5.8 s in the bench item of release 1.1
to 6.0 s, which is within the spread of a loaded machine. The other eight
runs keep their simulated times. ``apb`` and ``skew_frl`` had already grown
to 46 and 38 us by release 1.1.

Release 1.4
-----------

The lane's whole runs of release 1.4 (commits ``8b7152b`` and ``80901a1``)
left mutants 24, 92, 99, 100, 104 and 109. Mutant 109 holds
``state == WAIT`` at 1 in the room register, so room stays high in every
state, which is the generator fault of release 1.3 (DR-62). The sign-off's
bench set does not hold the directed run that found that fault, so the
mutant survives there. Planted as ``room_always`` in
``tests/cases/bench_rtl_faults_1_4.txt``, it is refused by ``gen_flood`` in
``make bench-rtl-faults``::

    ERROR 46705.000 ns: link 1, generator offering a beat in every cycle,
    44480 ns after the link was enabled at FRL 6G: LINK_STATUS 00000103,
    DROP_CNT 11 11 11 11

Mutants 24 and 92, and top mutant 104, were planted as they stand in the
mutant list, each in a copy of the RTL with the whole bench, and every
directed run of releases 1.1 to 1.4 (52 runs) passed on each. No run
refuses them:

- 24: where a slip falls between FRL inputs, ``frl_next_count`` takes the
  take-or-hold branch (the edit ``frl_next_count = frl_take ? frl_count -
  7'd18 : frl_count``), while the buffer and position still slip. With the
  whole branch's condition held at 0 instead, which is a stronger fault
  than the mutant, six FRL skew runs lost lock (``link 1 not running after
  34688 ns, LINK_STATUS 00000001``).
- 92: by the RTL, a DELETE that is still pending after its super-block has
  passed reports a drop in every cycle until the next super-block start,
  where it reported one.
- top 104: by the RTL, ``go_match`` never fires, so every GO is matched one
  cycle later by ``go_late``.

Why the runs do not see these was not worked out further.

Lane mutants 99, 100 and 104, and top mutant 9, were not planted.
