Whole sign-off runs
===================

Release 1.2, commit dbcde0f
---------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``dbcde0f`` built the lane and the released top, applied the release
1.2 ECO with its clock fix (:doc:`eco_1_2`), judged the lane and the ECO'd
top whole with ``--record``, and ran the skew report, the checks, the
hand-off views and both drop-in checks on the ECO'd top. It ran every step
and ended::

    signoff: 7314 s, lane-final passed, signoff-lane PASS, top-final passed, eco passed,
    signoff-eco OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane, with the figures of the cfd1777 run::

    SIGNOFF PASS lsi_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, faults, record

The ECO'd top (``signoff/hirson_lsi_eco.toml``)::

    PASS  frozen       6 of 6 items passed, 352 s
    PASS  bench        32 of 32 items passed, 1472 s
    PASS  gatesim      24 of 24 items passed, 1840 s
    OPEN  electrical   12 of 13 items passed, 2859 s
    OPEN  parasitics   0 of 3 items passed, 2862 s
    PASS  slack        42 of 42 items passed, 2863 s
    PASS  mutants      2 of 2 items passed, 2937 s
    PASS  drc          3 of 3 items passed, 3208 s
    PASS  clocks       16 of 16 items passed, 4473 s
    PASS  ir           2 of 2 items passed, 4979 s
    PASS  routing      6 of 6 items passed, 5024 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN hirson_lsi_eco (not signed off): 27 passed; open: parasitics,
    electrical; not applicable: lock, antenna, rebuilt, faults, record

Setup +6.1 ps and hold +6.8 ps (the Tx outputs on the lane's view); clock
pin slew 56.6 ps at TT and core_clk skew over the port registers 40.0 ps at
SS; IR drop 1.105% on VDD and 1.261% on VSS (estimate, 2% share); 170.2 mW
on the workload (estimate); mutants 29 of 30 and 18 of 20; coverage 98.3% of
lines and 97.6% of branches; 6,749 cells added, 4,001 removed, none resized
or moved, 15,008 nets rerouted. The two open items are the ``tool:`` rows of
the released top, on the same 344 PHY ports and 360 PHY nets. The skew
report passed (flat register setup +39.9 ps at SS, hold +7.9 ps at FF,
core_clk insertion 405.5 ps and skew 57.5 ps at SS), the checks gave "6
passed, 0 failed", the netlist and SPEF view passed the drop-in check on
3,376 of 3,376 figures and the Liberty view failed it on 640 of 3,280, as
before (``signoff/pending``, row ``handoff``).

Release 1.2, commit cfd1777
---------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``cfd1777`` built the lane and the released top, applied the release
1.2 ECO, judged the lane and the ECO'd top whole with ``--record``, and ran
the skew report, the checks, the hand-off views and both drop-in checks on
the ECO'd top. It ran every step and ended::

    signoff: 7433 s, lane-final passed, signoff-lane PASS, top-final passed, eco passed,
    signoff-eco FAIL, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane's layout and figures are those of release 1.1 but for its power
(9.58 mW, since the workload now also flips SRAM parity)::

    SIGNOFF PASS lsi_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, faults, record

The ECO'd top (``signoff/hirson_lsi_eco.toml``)::

    PASS  frozen       6 of 6 items passed, 415 s
    PASS  bench        32 of 32 items passed, 1369 s
    PASS  gatesim      24 of 24 items passed, 1617 s
    PASS  mutants      2 of 2 items passed, 2713 s
    PASS  drc          3 of 3 items passed, 3085 s
    OPEN  electrical   12 of 13 items passed, 3224 s
    OPEN  parasitics   0 of 3 items passed, 3224 s
    PASS  slack        42 of 42 items passed, 3226 s
    FAIL  clocks       14 of 16 items passed, 4525 s
            fail slew/func/TT: 80.908 ps (at most 60), g_link[1].u_sequencer.bank_flush[1]$_DFF_P_/CLK; 50 of 9167 pins over
    PASS  ir           2 of 2 items passed, 4711 s
    PASS  routing      6 of 6 items passed, 4908 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL hirson_lsi_eco (not signed off): 26 passed; failed: clocks; open:
    parasitics, electrical; not applicable: lock, antenna, rebuilt, faults, record

Setup +6.1 ps and hold +6.8 ps (the Tx outputs on the lane's view, as in
release 1.1); IR drop 1.123% on VDD and 1.321% on VSS (estimate, 2% share);
170.6 mW on the workload (estimate); mutants 29 of 30 and 18 of 20; coverage
98.3% of lines and 97.6% of branches; 7,035 cells added, 4,001 removed, none
resized or moved, 15,542 nets rerouted. The open items are the two ``tool:``
rows of the released top. The clock slew miss came from the ECO's new
flip-flops, which had joined their neighbours' leaf nets; its fix and the
runs that judged it are in :doc:`eco_1_2`.

Commit a270878
--------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``a270878`` built the lane from RTL to GDS and judged it whole, then
built the top on that same lane GDS and views and judged it whole, each with
``--record``. The layout came out the same as that of release 1.1 (every
recorded figure but the workload power is the same, and ``make top-skew``
wrote the same report). The lane::

    PASS  coverage     3 of 3 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  gatesim      18 of 18 items passed, 1978 s
    PASS  power        5 of 5 items passed, 2030 s
    PASS  ir           2 of 2 items passed, 2072 s
    PASS  mutants      2 of 2 items passed, 2226 s
    figures: bench_lane_gbps_min=12 bench_skew_pair_worst_chars=0.053 synth_cells=17488
             die_area_um2=5419.6 cell_area_um2=2943.7 power_mw=9.5322
             setup_slack_ns=0.012857 hold_slack_ns=0.007742
    SIGNOFF PASS lsi_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, faults, record

Its worst setup slack is +12.9 ps (FF) and its worst hold slack +7.7 ps (FF);
the static IR drop is 0.256% on VDD and 0.239% on VSS; mutants 29 of 30
(survivor 24) and 17 of 20 (survivors 92, 99 and 100); coverage 98.6% of
lines and 98.0% of branches.

The top::

    PASS  bench        30 of 30 items passed, 2105 s
    PASS  gatesim      20 of 20 items passed, 2264 s
    PASS  mutants      2 of 2 items passed, 3543 s
    OPEN  electrical   12 of 13 items passed, 4093 s
            fail port_buffers: 344 ports meet logic with no buffer or pad between [open: tool: ...]
    FAIL  parasitics   0 of 3 items passed, 4095 s
            fail SS: 360 of 44312 loaded nets have no or partial parasitics (unrouted or open?)
    PASS  slack        42 of 42 items passed, 4099 s
    PASS  drc          3 of 3 items passed, 4101 s
    PASS  sdc          37 of 37 items passed, 6090 s
    PASS  ir           2 of 2 items passed, 7088 s
    PASS  routing      6 of 6 items passed, 7204 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL hirson_lsi (not signed off): 26 passed; failed: parasitics; open:
    electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

``parasitics`` failed because its pending row had been removed after a run
of only the electrical and parasitics items on the release 1.1 layout passed
it; the whole run finds the same 360 abutted PHY nets without parasitics as
release 1.1 did. The row is listed again (commit ``3a8c9cf``); the top was
not judged whole again with it. ``signoff run signoff/hirson_lsi.toml --only
electrical,parasitics -j 8`` in the same clone on commit ``3a8c9cf`` gave::

    OPEN  electrical   12 of 13 items passed, 1408 s
    OPEN  parasitics   0 of 3 items passed, 1412 s
    SIGNOFF PARTIAL hirson_lsi (not signed off): 0 passed; open: parasitics, electrical

so the earlier pass of that run on the release 1.1 layout is not explained. The top's worst setup slack is +6.1 ps and
its worst hold slack +6.8 ps (both on the lane's view); IR drop 0.972% on VDD
and 1.112% on VSS under the chip feed; power 169.1 mW on the workload at TT
(estimates where they rest on the SRAM's typical-only view); mutants 29 of 30
(survivor 9) and 18 of 20 (survivors 104 and 110); coverage 98.2% of lines
and 97.5% of branches. ``make signoff`` stops at the top's verdict, so
``make top-skew`` (SKEW REPORT PASS) and ``make checks`` ("6 passed, 0
failed") were run next in the same clone.

Release 1.1
-----------

``make signoff`` from a clean clone on commit ``05a9b6a`` built both levels
from RTL to GDS and judged the lane whole. The lane failed only its
gate-level ``apb`` run, from random starts (a testbench clock start, recorded
in :doc:`closure`), and ``make signoff`` stopped there. In the same clone, on
commit ``bad35ae`` (the testbench fix and the pending list; the layout inputs
are the same), the lane was judged whole again, with ``--record``::

    PASS  slack        36 of 36 items passed, 104 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  gatesim      18 of 18 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1630 s
    figures: bench_lane_gbps_min=12 bench_skew_pair_worst_chars=0.053 synth_cells=17488
             die_area_um2=5419.6 cell_area_um2=2943.7 power_mw=9.5241
             setup_slack_ns=0.012857 hold_slack_ns=0.007742
    SIGNOFF PASS lsi_lane: 26 passed; not applicable: lock, frozen, macros, antenna,
    rebuilt, levels, faults, record

Its worst setup slack is +12.9 ps (``tx_data[3]`` at FF) and its worst hold
slack +7.7 ps (FF); the static IR drop is 0.256% on VDD and 0.239% on VSS,
mutants 28 of 30 and 17 of 20, coverage 98.6% of lines and 98.0% of branches.

The top was then built on that lane's GDS and views and judged whole, with
``--record``::

    PASS  gatesim      20 of 20 items passed, 1270 s
    OPEN  electrical   12 of 13 items passed, 2648 s
            fail port_buffers: 344 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  parasitics   0 of 3 items passed, 2653 s
            fail SS: 360 of 44312 loaded nets have no or partial parasitics [open: tool: ...]
    PASS  slack        42 of 42 items passed, 2654 s
    PASS  mutants      2 of 2 items passed, 2946 s
    PASS  drc          3 of 3 items passed, 3429 s
    PASS  sdc          37 of 37 items passed, 3916 s
    PASS  ir           2 of 2 items passed, 4345 s
    PASS  routing      6 of 6 items passed, 4380 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN hirson_lsi (not signed off): 26 passed; open: parasitics, electrical

The two open items are ``tool:`` rows of ``signoff/pending``: the lanes abut
the bottom edge and each PHY port lies on its lane pin, so no top buffer can
stand between them and the PHY nets have no top wire to extract. The top's
worst setup slack is +6.1 ps (``tx_data_0[3]`` at SS, on the lane's view)
and its worst hold slack +6.8 ps (``tx_data_0[1]`` at SS); its static IR
drop is 0.971% on VDD and 1.111% on VSS under the chip feed, its power
169.0 mW on the workload at TT, and its bounding box 209,126 um2 (both
estimates where they rest on the SRAM's typical-only view). ``make top-skew``
then printed SKEW REPORT PASS (:doc:`skew_report`), and ``make checks``
passed all six checks, the top's scan shift through 38 chains and 45,155
scan flip-flops among them.

Release 1.0
-----------

One ``make signoff`` from a clean checkout built both levels from RTL to GDS
and judged the lane whole on commit ``0065a0e``. The lane's run ended FAIL,
which stops ``make signoff``, so the top was then built on that same lane
GDS and views and judged whole, with ``--record``, on commit ``8dd6480``,
whose changes from ``0065a0e`` are testbench, pending-list and record
changes only.

The lane passed 24 items, every layout, timing, equivalence, crossing,
coverage, power, IR, DRC and LVS check among them::

    PASS  slack        36 of 36 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  coverage     3 of 3 items passed, 1598 s
    PASS  bench        14 of 14 items passed, 1679 s
    PASS  ir           2 of 2 items passed, 1739 s
    FAIL  gatesim      18 of 19 items passed, 1817 s
            fail pending/*: nothing fails under the pending row lsi_lane:gatesim: remove the row
    FAIL  mutants      1 of 2 items passed, 2405 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  record       9 of 15 items passed, 0 s
    figures: bench_lane_gbps_min=12 bench_skew_pair_worst_chars=0.053 synth_cells=17488
             die_area_um2=5419.6 cell_area_um2=2948.8 power_mw=9.562
             setup_slack_ns=0.003969 hold_slack_ns=0.00532
    SIGNOFF FAIL lsi_lane (not signed off): 24 passed; failed: mutants, gatesim; open: record

Every gate-level run passed, from every random start, so the reset handshake
recovery of commit ``3cf2219`` closes the earlier miss; the item failed only on
its own stale pending row, which is now removed. The routed lane fills 58.2%
of its core, its static IR drop is 0.275% on each rail, and coverage reached
98.0% of lines and 97.6% of branches. The mutants that survive are listed in
``signoff/pending``.

The top then passed 22 items, DRC, LVS, parasitics (every PHY net extracted),
IR (1.006% under the chip feed), sdc, power (169.3 mW, an estimate) and the
bench, coverage and equivalence among them::

    FAIL  gatesim      18 of 20 items passed, 1335 s
            fail synth/test=workload: fails from seed3: ERROR 15945.000 ns:
            lowest lane delivers 11.997 Gb/s
    OPEN  mutants      1 of 2 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 3699 s
    OPEN  electrical   12 of 13 items passed, 3180 s
            fail port_buffers: 344 ports meet logic with no buffer or pad between
    FAIL  slack        41 of 42 items passed, 3180 s
            fail output_setup/func/SS: -0.004589 ns (at least 0),
            g_lane[1].u_lane/tx_data[19] to tx_data_1[19]; 8 of 249 endpoints miss
    PASS  sdc          37 of 37 items passed, 4274 s
    PASS  ir           2 of 2 items passed, 4772 s
    FAIL  routing      5 of 10 items passed, 5212 s
            fail rules/Short/M6: 29 ... at 49.956 71.440 um and 26 more
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL hirson_lsi (not signed off): 22 passed; failed: gatesim,
    routing, slack; open: mutants, electrical, levels

The output setup miss is on the lane's timing view, which cannot carry the
reconvergence credit of the lane's last ``tx_clk`` buffer; flat timing of the
same layout gives every Tx bit at least +4.3 ps (``make top-skew``, SKEW REPORT
PASS). The 85 routing markers all lie along the lanes' top edge. The
gate-level workload miss and the markers are not traced. ``make checks`` then
passed the lane scan shift, the four-state reset and the SLVT share, and
failed the top scan shift (chain 17) and the partition check (lanes 0.192 um
above the edge); ``signoff/pending`` lists each.

First whole runs
----------------

Both levels were run whole, in the func and shift modes at SS, TT and FF,
on the RTL of commit ``d9165e0``. Neither is signed off.

Lane
~~~~

The first whole lane run failed on the testbench: the workload's lane skew
missed the programmed delay by up to 0.76 characters. The cause was in the
RTL (double rounding of the trim, the FRL launch marker on the wrong word, a
one-slot insertion started twice). After those fixes the second whole run
read ``SIGNOFF OPEN``::

    PASS  slack        36 of 36 items passed, 494 s
    PASS  drc          3 of 3 items passed, 1822 s
    OPEN  gatesim      17 of 18 items passed, 2154 s
            fail final/test=impair_gen: fails from seed1: BENCH FAIL: 8 errors,
            after: ERROR 28583.519 ns: lane 4: 139 error events on a clean stream
    OPEN  mutants      1 of 2 items passed, 2649 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
    figures: bench_lane_gbps_min=12 synth_cells=18370 power_mw=9.2618
             setup_slack_ns=0.008061 hold_slack_ns=0.003081

Every layout, timing, equivalence, crossing, DRC and LVS check passed. The
gate-level miss came from the FIFO reset handshake, which trusted lane-clock
registers that keep their power-up values while the lane clock is stopped;
the frozen RTL (``cd859dc``) fixes it, and the whole run has not been
repeated on it. The ``record`` check also asks for the workload and power
figures to be recorded.

Top
~~~

The top's whole run passed lock, size, structure, design, equiv, bench,
coverage, rtl, crossings, lvs, placement, grid, slack (42 of 42), corners,
power, mutants, clocks, constrained, exceptions, macros and routing. It
failed these::

    FAIL  gatesim      16 of 18 items passed, 1377 s
            fail synth/test=resets,...: lane 6: 1 launch underruns in a checked window
    FAIL  parasitics   0 of 3 items passed, 2944 s
            fail SS: 360 of 42633 loaded nets have no or partial parasitics: rx_data_0[0] ...
    FAIL  electrical   12 of 13 items passed, 2944 s
            fail port_buffers: 344 ports meet logic with no buffer or pad between
    FAIL  sdc          35 of 37 items passed, 4831 s
    FAIL  ir           0 of 2 items passed, 5105 s
            fail drop/VDD: 4.5381 % (at most 2), 31.8 mV at g_lane[1].u_lane

The PHY ports lie exactly on their lanes' pins, so those nets have no metal
of their own and no top buffer; the sdc failure was a rounding of the scan
port budgets in the configuration, since corrected; the drop peaks inside
lane 1, whose own share has not been separated. The run stopped before DRC,
levels, goals and record had finished, and DRC, levels and goals were run
again on their own::

    FAIL  drc          2 of 3 items passed, 1480 s
            fail gds/cells: 1 cells differ between the GDS and the database:
            lsi_lane is not drawn as in its library
            note: 122376 markers lie in 15 rules that stock blocks break too
    FAIL  levels       0 of 1 items passed, 0 s
            fail lsi_lane: no run of its own has judged this GDS

The deck found no marker beyond those that stock blocks also show. Both
failures come from the lane being rerouted on the frozen RTL after the top's
GDS was streamed; the goal figure is only measured by a whole run.

.. list-table::
   :header-rows: 1

   * - level
     - setup slack (ps)
     - hold slack (ps)
     - power
     - verdict
   * - lsi_lane, second run
     - +8.1
     - +3.1
     - 9.26 mW
     - OPEN
   * - hirson_lsi
     - met (42 of 42 slack items)
     - met
     - measured, passes
     - FAIL (see above)
