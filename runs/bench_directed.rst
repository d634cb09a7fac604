Directed testbench runs
=======================

The testbench now scrambles every received stream as the source under test
does (one LFSR per lane, restarted at SR), keeps its reference model on plain
characters, and descrambles the Tx pins as a sink does: it restarts at every
SR that it sees and advances on every character by the protocol's rule,
without knowing which fill the lane inserted or deleted. Every descrambled
character is compared with the source's plain character. The skew check
takes every pair of lanes of a link and fails when the measured skew differs
from the programmed difference by half a character or more, with no margin
band. The check ``tx_same_edge`` asserts at every lane's pins, in every run,
that the ``tx_data`` bits and the ``tx_fclk`` rising edge leave on the same
``tx_clk`` edge, which the ``tx_data`` multicycle of the constraints assumes.

``make bench-directed`` builds the bench once with Verilator and runs every
line of ``tb/directed_runs.txt``, four at a time. It prints one line per run
and fails on a BENCH FAIL or a missing BENCH PASS. Before the runs it checks
that the bench refuses the bad inputs of ``tests/cases/bench_faults.txt``
(tx_data 10 ps off its ``tx_clk`` edge must fail ``tx_same_edge``, and a fill
slot inserted on one lane alone inside the workload's window must fail the
throughput figure). The first ten lines are the sign-off set of
``designs/hirson_lsi.json``.

Runs
----

Two designs were run: the frozen RTL (commit ``d0b5a90``) and the revision
with scrambling behind the bank and the character-exact launch (commit
``6fa99bc``). The seed is 1 unless the run names another. Times are wall
seconds of one run on a machine with a load of about 9.

.. list-table::
   :header-rows: 1
   :widths: 20 44 28 8

   * - run
     - first failing line, ``d0b5a90``
     - ``6fa99bc``
     - seconds
   * - ``compensate +rate=frl12``
     - lane 6 block 242 position 1: character 1f84d, model 16452 (fill ahead
       0, source 1)
     - fails: lane 6 block 49 position 1, fill ahead 1, source 2
     - 38
   * - ``compensate +rate=dp810``
     - lane 1 block 918 position 1: character 000f3, model 00096 (fill ahead
       4, source 2)
     - fails: lane 6 block 411 position 1, fill ahead 0, source 2
     - 32
   * - ``burst``
     - lane 1 block 143 position 1: character 1b631, model 1520f (fill ahead
       28, source 1)
     - fails: lane 5 block 214 position 1, fill ahead 52, source 2
     - 2.2
   * - ``delay_change``
     - lane 5 block 243 position 18: character 0006a, model 0001e
     - fails: lane 5 block 100 position 37: character 0006f, model 00090
     - 3.3
   * - ``marker_move``
     - lane 1 block 146 position 0: character 1d3c8, model 202fd or 14fd7
     - fails: lane 1 block 78 position 0: character 134d0, model 202fd or
       1a8cf
     - 2.4
   * - ``parity``
     - lane 1 block 158 position 94: character 1d603, model 1146f
     - fails: lane 5 block 46 position 1, fill ahead 0, source 1
     - 3.7
   * - ``skew_rate +rate=frl12``
     - link 0 block 100: lane 3 leaves -10.53 characters after lane 1,
       programmed -10
     - skew passes (worst 0.094); data fails at a fill change
     - 1.8
   * - ``skew_rate +rate=frl10``
     - link 1 block 98: lane 6 leaves 3.50 characters after lane 5,
       programmed 4
     - skew passes (0.095); data fails at a fill change
     - 5.1
   * - ``skew_rate +rate=frl8``
     - lane 3 block 101 position 1: character 1056b, model 1f1a3
     - passes, worst pair 0.065
     - 2.2
   * - ``skew_rate +rate=frl6``
     - link 1 block 101: lane 6 leaves 4.57 characters after lane 5,
       programmed 4
     - skew passes (0.049); data fails at a fill change
     - 2.5
   * - ``skew_rate +rate=frl3``
     - link 0 block 96: lane 3 leaves -10.69 characters after lane 1,
       programmed -10
     - passes, worst pair 0.039
     - 3.4
   * - ``skew_rate +rate=dp810``
     - link 0 block 212: lane 2 leaves 2.69 characters after lane 1,
       programmed 2
     - skew passes (0.064); data fails at a fill change
     - 1.0
   * - ``skew_rate +rate=dp540``
     - link 1 block 206: lane 7 leaves 0.62 characters after lane 6,
       programmed 0
     - skew passes (0.096); data fails at a fill change
     - 1.6
   * - ``skew_rate +rate=dp270``
     - link 0 block 189: lane 3 leaves 2.42 characters after lane 2,
       programmed 3
     - passes, worst pair 0.098
     - 1.5
   * - ``skew_rate +rate=dp162``
     - link 0 block 183: lane 3 leaves 2.45 characters after lane 2,
       programmed 3
     - skew passes (0.078); data fails at a fill change
     - 1.9
   * - ``skew_rate +rate=frl12 +ends``
     - link 0 block 101: lane 1 leaves 4094.75 characters after lane 0,
       programmed 4096
     - skew passes (0.159); data fails at a fill change
     - 2.9
   * - ``skew_rate +rate=frl3 +ends +seed=2``
     - link 0 block 97: lane 1 leaves 4092.75 characters after lane 0,
       programmed 4096
     - skew passes (0.102); data fails at a fill change
     - 5.6
   * - ``skew_rate +rate=dp810 +ends``
     - lane 0 block 251 position 1: character 000c6, model 000fb (fill ahead
       0, source 2)
     - skew passes (0.237); data fails at a fill change
     - 3.2
   * - ``skew_rate +rate=dp162 +ends +seed=3``
     - link 1 block 183: lane 7 leaves 8186.77 characters after lane 4,
       programmed 8191
     - skew passes (0.231); data fails at a fill change
     - 8.0

The runs of the sign-off set on ``d0b5a90``: ``apb`` and ``resets`` pass.
``workload`` fails on recomputed parity (lane 0 block 127 position 94),
``skew_dp`` and ``skew_frl`` on the pairwise skew (2.69 against 2 and -10.53
against -10 characters), ``rate_change`` and ``impair`` on the pairwise skew,
``impair_gen`` and ``gen_rates`` find no checked block stream, because the
generator's plain slots leave unscrambled, and ``delay_change`` fails as
above. On ``6fa99bc`` ``apb`` and ``skew_dp`` pass. Every other run fails on
data, never on skew: the worst pair over all runs is 0.237 characters, at DP
8.1 Gb/s with delays 0 and 8,192. The sign-off set took 24 s one run after
another at a load of about 9, before ``delay_change`` was added (3.3 s).

The data failures on ``6fa99bc`` share one form: the first data character of
a block whose fill ahead differs from the source's (a compensation, a burst
or HALF) descrambles wrongly at the sink, and a stream without fill changes
descrambles correctly (``skew_rate +rate=frl12 +ppm=0`` passes, worst pair
0.068). Moved SB markers, recomputed parity (``workload`` position 94) and
generated streams fail as well. With ``+plain``, which turns the scrambler
off on both sides of the bench, ``compensate``, ``burst``, ``delay_change``,
``marker_move`` and ``parity`` pass on ``d0b5a90``, so their failures there
come from scrambling alone.

Runs on the integrated revision
-------------------------------

The design is commit ``80e06ed`` (descrambler, parity stage and scrambler
around the bank, launch flag trains, bit offset, the rewritten link
sequencer). Built as it was, ``make bench-directed`` passed 26 of 28 runs.

``resets`` failed at 63,248.9 ns with "link 0 block 141: fill ahead of the
block changed by 0 on lane 1 and by -1 on lane 0". The testbench was at
fault. The run stops lane 1's ``rx_fclk`` for about 3 us, and the Rx source
stands still with its clock, so lane 1's stream came back about 21
super-blocks (one block each) behind the other lanes. That is far beyond the
Rx skew that a link start takes (Link alignment, Rx skew), and, as the
specification says there, such a skew passes the count check with the lanes
whole super-blocks apart and without an error. Probes on the elastic buffers
showed every lane removing its fill slot at the same super-block counts (9
and 30), which fall in different source blocks on lane 1 and lane 0, and the
checker compares fill per source block. The run now starts the four Rx
sources of link 0 again together after the stop, as a link start does. The
stop of lane 7's clock in the same run leaves the same kind of skew on link
1, which no check noticed because link 1 runs without compensation; its
sources are restarted the same way. No check was changed.

``skew_rate +rate=frl10`` failed on a bench built from commit ``486174b``:
link 1 stayed in the launch measurement (``LINK_STATUS`` 00000103) for 34.7
us after its restart. On ``80e06ed``, which differs from it only in the link
sequencer, the run passes at seeds 1 to 9. The cause on ``486174b`` was not
traced.

After the fix ``make bench-directed`` passes all 28 runs. Times are wall
seconds of one run, four at a time, at a machine load of about 11.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12

   * - run
     - result
     - seconds
   * - ``workload``
     - pass
     - 2.8
   * - ``skew_dp``
     - pass
     - 4.7
   * - ``skew_frl``
     - pass
     - 4.3
   * - ``rate_change``
     - pass
     - 5.2
   * - ``impair``
     - pass
     - 5.6
   * - ``impair_gen``
     - pass
     - 4.4
   * - ``gen_rates``
     - pass
     - 3.8
   * - ``apb``
     - pass
     - 1.8
   * - ``resets +verilator+rand+reset+2 +verilator+seed+7``
     - pass
     - 7.8
   * - ``delay_change``
     - pass
     - 3.5
   * - ``compensate +rate=frl12``
     - pass
     - 12.2
   * - ``compensate +rate=dp810``
     - pass
     - 16.1
   * - ``burst``
     - pass
     - 3.9
   * - ``marker_move``
     - pass
     - 3.2
   * - ``parity``
     - pass
     - 2.5
   * - ``skew_rate`` at FRL 12, 10, 8, 6 and 3 Gb/s
     - pass
     - 2.4 to 4.9
   * - ``skew_rate`` at DP 8.1, 5.4, 2.7 and 1.62 Gb/s
     - pass
     - 1.6 to 2.8
   * - ``skew_rate +ends``, the four runs
     - pass
     - 4.3 to 12.4

The sign-off set, run one after another, took 37.4 s of wall time (37.1 s of
CPU time) at a machine load of about 10.6, under its 40 s. An earlier
measurement of the same set, with only link 0's sources restarted, took
45.9 s (44.9 s of CPU time) at a load of about 10, so the margin depends on
the machine's load. The fix does not lengthen ``resets``: it ends at 69 us of
simulated time, as before.

Open points
-----------

- The fill burst at the elastic buffer's limit overflowed on ``d0b5a90``
  with the level read over APB plus the burst at 62 of 64 slots (seeds 3 and
  4, plain streams). The specification's rule (level before the burst plus
  the burst at most 64) does not say at which instant the level is taken,
  and the level swings by a few slots with the launch demand. The run uses
  64 less the highest level less 4, which passed seeds 1 to 8.
- The delay change run checks the data through and after the change, not
  the skew after it or the count of fill slots or skipped slots that each
  change gave. The skew runs check the programmed delays at a link start.
- The ``compensate`` runs end when three compensations are seen; failing,
  they run to their 400 us limit.
- A scratch copy of the design with the parity settings applied one
  super-block late passed ``parity``, whose check accepts either setting over
  its window; ``impair`` and ``marker_move`` caught it. The ``parity`` run
  needs a check tied to the super-block of each setting.
- The link sequencer has no time-out in its measurement: a lane that stopped
  sending launch markers would hold the link in its measure state until a
  restart. No run stops a marker path.
- No run forces a launch FIFO underrun in the run state (design review
  DR-37).
