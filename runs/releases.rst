Releases
========

Releases 1.4 to 1.6 are built by the flow from ``rtl/``, both levels laid
out anew, with the spare-cell stages on them. Releases 1.1 to 1.3 were each a change
on the routed database of the release before: release 1.1 from the frozen
RTL, release 1.2 an ECO with ``eco/release_1_2.patch``, and release 1.3
spare cells and a metal-only fix with ``eco/release_1_3.patch``. Their
scripts (``mk/eco.mk``, ``mk/fix.mk``, ``flow/eco/``, ``flow/fix/``) and
configurations stay in the tree, outside the build and CI, and rebuild them
at commit ``eb178eb``, where ``rtl/`` still holds the release 1.1 source.

Release 1.1
-----------

The RTL of release 1.1 is frozen at commit ``0065a0e``, and ``rtl/`` holds
it unchanged up to commit ``eb178eb``. Its databases are built by ``make lane-final`` and
``make top-final``, and its top is judged by ``signoff/hirson_lsi.toml``. The
whole sign-off runs of releases 1.0 and 1.1 are recorded in :doc:`signoff`,
and the misses of release 1.0 and their fixes in :doc:`closure`.

Release 1.2
-----------

Release 1.2 makes a delay change on a running lane move the stream only by
fill, so that every character block reaches the sink whole, with its RS
parity, through any raise or cut (specification, Delay changes in release
1.2). The change is made as an ECO on the routed top of release 1.1. The
RTL and testbench change is the patch ``eco/release_1_2.patch``, and
``make eco`` applies it to a copy, synthesizes it, copies the changed cones
into the released routed top and places, routes and fills only what
changed. ``lsi_lane`` and its GDS are unchanged. The ECO, its clock fix and
the three clock designs tried are recorded in :doc:`eco_1_2`, and the
findings on the plan and on the specification of this release are DR-40 to
DR-57 of the design review.

Release run
~~~~~~~~~~~

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``dbcde0f`` ran every step to the end and printed::

    signoff: 7314 s, lane-final passed, signoff-lane PASS, top-final passed, eco passed,
    signoff-eco OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane is signed off (SIGNOFF PASS, 26 items). The top as shipped, which
is ``hirson_lsi`` with the release 1.2 ECO (``signoff/hirson_lsi_eco.toml``),
is SIGNOFF OPEN with 27 items passed. Only ``electrical:port_buffers`` and
``parasitics`` are open, each a ``tool:`` row in ``signoff/pending`` that the
sign-off command cannot judge on this floorplan, and the project's own check
stands in for each. The target exits non-zero because the top's verdict is
not PASS and the Liberty view's drop-in check fails. The sign-off report
lines are in :doc:`signoff`.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - item
     - figure
     - check that stands in
   * - top ``electrical:port_buffers``
     - 344 PHY ports meet a lane pin with no top buffer (sign-off 1.6d)
     - The lanes abut the bottom edge, as the floorplan requirement asks, so
       no top cell can stand there. Every lane buffers each PHY pin itself,
       and the lane's own ``electrical:port_buffers`` passes on every PHY pin.
   * - top ``parasitics``
     - 360 PHY nets without parasitics at SS, TT and FF
     - Each PHY port lies on its lane pin, so the net has no top wire. The top
       floorplan check (``make top-check``) requires that of all 360 ports
       and refuses a port moved off its pin, and the lane's extraction holds
       each pin's wire.

The ECO added 6,749 cells and removed 4,001, resized and moved no released
cell, and rerouted 15,008 nets. The ``frozen`` item holds the ports, pins,
pin order, outline and the placement of every other released cell to the
release 1.1 top, and the ECO's netlist is proved equal to the patched RTL
(``make eco-equiv``). The release run of commit ``cfd1777`` had failed the
top's clock pin slew (80.9 ps at TT against 60 ps) on the leaves that took
the ECO's new flip-flops far from their buffers. The ECO now puts each new
flip-flop on the leaf of its nearest register in the unit whose leaf has
room and moves it beside that leaf's buffer. This gave 56.6 ps of slew at
TT and 40.0 ps of core_clk skew over the port registers at SS (limit
44.4 ps). In the same run the skew report passed and the project's checks
gave "6 passed, 0 failed".

The hand-off views are built from the ECO's database. The drop-in check
passes on the netlist and SPEF view, on which the chip signs off the Tx
boundary, and still fails on the Tx figures of the Liberty view, which
cannot carry the clock reconvergence credit that flat timing gives (row
``handoff`` of ``signoff/pending``, and :doc:`handoff`).

After the release run
~~~~~~~~~~~~~~~~~~~~~

The commits after ``dbcde0f`` change the testbench hunks of
``eco/release_1_2.patch``, the bench's fault targets, the picture scripts,
the records and the documents, and add the release 1.3 patch. None of them
changes ``rtl/``, the constraints, the layout scripts or the RTL hunks of the
release 1.2 patch, so the ECO's netlist and layout are those that the
release run judged.

DR-46, DR-47 and DR-55 got their runs then (:doc:`bench_fill_changes`):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - finding
     - run
     - case
   * - DR-46
     - ``fill_odd``
     - the pair check after a DP change by an odd amount
   * - DR-47
     - ``fill_stall``
     - a DP cut that its own HALF stalls
   * - DR-55
     - ``fill_idle``
     - a change on an idle link or outside the lane mask

``fill_change`` now steps a lane through bank delays of 3, 2 and 1 slots,
which catches top mutant 104 (:doc:`top_mutants`). On commit ``699974b``,
``signoff run --only bench,coverage,mutants,gatesim`` of the top as shipped
gave these results:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench
     - 32 of 32
   * - gatesim
     - 24 of 24
   * - coverage
     - 98.3% of lines, 97.6% of branches
   * - mutants
     - 29 of 30 (survivor 9), 19 of 20 of the control draw (survivor 105,
       shown equivalent)

DR-57 (a lane leaving the lane mask loses its bit offset while its bank
drains) was found by reading the RTL. No run shows it, and it is open in
release 1.2.

Release 1.3
-----------

Release 1.3 gives both levels spare cells and fixes DR-57, a lane that a
restart takes out of the lane mask draining its bank at a shifted bit
offset, as a metal-only change on those spares (specification, Restart and
disable). The RTL and testbench change is ``eco/release_1_3.patch``, on top
of release 1.2's patch. The link sequencer flushes every bank of its link at
a restart, and the bank applies a flush in every cycle in which it is set,
with or without a slot. The findings on the plan of this release are DR-58
to DR-61 of the design review.

The spare cells are an ECO on each released routed database
(:doc:`spare_lane`, :doc:`spare_top`): 200 cells (1.05%) in four groups in
the lane and 458 cells (1.02%) in twelve groups in the top of release 1.2,
RVT only, inputs tied, outputs open, out of the scan chains, and every spare
flip-flop on a ``core_clk`` leaf with slew room within 25 um of its buffer.
The fix maps the patch onto 31 of the top's spare cells and reroutes its
changed nets (:doc:`fix_1_3`). The lane as shipped is the spare-cell lane,
and the top as shipped is the fixed top (``signoff/hirson_lsi_1_3.toml``).

Release run
~~~~~~~~~~~

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``fa2a4c1``, with an empty build folder, ran every step to the end and
printed::

    signoff: 7914 s, lane-final passed, top-final passed, eco passed, spare-lane passed,
    signoff-spare-lane PASS, spare-top passed, spare-check passed, spare-equiv passed,
    fix passed, signoff-fix OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane as shipped, with its spare cells (``signoff/lsi_lane_spare.toml``),
is signed off (SIGNOFF PASS, 27 items): setup +12.9 ps and hold +7.8 ps at
FF, clock pin slew 36.9 ps at TT, 58.53% utilization, 9.62 mW, IR drop
0.256% VDD and 0.248% VSS, mutants 96.7% and 85.0%, coverage 98.6% of lines
and 98.0% of branches. The top as shipped (``signoff/hirson_lsi_1_3.toml``)
is SIGNOFF OPEN with 27 items passed, open only on
``electrical:port_buffers`` and ``parasitics``, the ``tool:`` rows that every
top configuration carries: setup +6.1 ps, hold +6.8 ps, clock pin slew
56.6 ps at TT and core_clk port-register skew 40.1 ps at SS with every spare
flip-flop on the tree, base layers, ports, pins, pin order and outline
unchanged against the spare-cell top, 303 nets rerouted (target 330), IR
drop 1.109% VDD and 1.272% VSS and 170.4 mW (both estimates), bench 32 of
32, gatesim 24 of 24, mutants 29 of 30 and 18 of 20, coverage 98.3% and
97.6%. The skew report passed (flat register setup +39.9 ps at SS, hold
+8.0 ps at FF, core_clk insertion 405.7 ps and skew 60.5 ps), the project's
checks gave 6 passed, 0 failed, and the hand-off views were built from the
fixed top and the spare-cell lane. Their drop-in check passes on the netlist
and SPEF view (3,376 of 3,376 figures) and fails on the Liberty view's Tx
figures (640 of 3,280, row ``handoff`` of ``signoff/pending``), as in release
1.2, so the target exits non-zero. The spare-cell and fixed DEFs of the
release run are byte for byte those of the builds that the stage records
describe.

The testbench hunks of the patch, the release 1.3 directed runs and the
specification and review text came after that commit (:doc:`bench_release_1_3`).
They change no RTL hunk, so the layouts are those that the release run
judged. On commit ``0fa428b`` CI ran the top's function checks on the
configuration of the top as shipped with the final testbench: bench 32 of
32, coverage 98.3% of lines and 97.6% of branches, mutants 29 of 30 (survivor
9) and 18 of 20 of the control draw (survivors 102 and 105; 105 is shown
equivalent in :doc:`top_mutants`, and 102 is open), and ``make bench-directed-fix`` passed every run of the three
releases with the faults of all three.

Release 1.4
-----------

Release 1.4 fixes seven function faults of release 1.3, DR-62 to DR-68 of
the design review, five of them inside ``lsi_lane``. ``rtl/`` holds the
release 1.3 source with both patches folded in and the fixes on top, and
both levels are laid out anew from it with the spare-cell stages on them.
The layout, the lane's new routed growth and the top's setup repair after
routing are recorded in :doc:`release_1_4`, and the directed runs, each
failing on release 1.3, in :doc:`bench_release_1_4`.

Release run
~~~~~~~~~~~

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone on
commit ``8b7152b`` ran every step to the end and printed::

    signoff: 12418 s, lane-final passed, spare-lane passed, signoff-spare-lane FAILED,
    top-final passed, spare-top passed, spare-check passed, spare-equiv passed,
    signoff-spare-top FAIL, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane's whole run in it was stopped after 2,953 s by the kernel's
out-of-memory killer, while a CI run was building its benches on the same
machine. The same command on the same databases, ``signoff run
signoff/lsi_lane_spare.toml -j 6 --record --out
build/signoff/lsi_lane_spare`` from a clone of the same commit, was run
again beside the top's run once the top's memory-heavy checks were over:
SIGNOFF PASS, 27 items, in 5,170 s. Setup is +13.7 ps and hold +9.0 ps (FF),
clock pin slew 43.5 ps at TT, IR drop 0.28%, power 9.75 mW, mutants 29 of 30
and 15 of 20 (survivors 24, 92, 99, 100, 104 and 109), coverage 98.0% of
lines and 97.6% of branches, 200 spare cells added and 50 nets rerouted.

The top as shipped is SIGNOFF FAIL with 25 items passed. It misses
``clocks`` on the port-register skew at SS, 44.80 ps against 44.44 ps (5%
of the period), on 11 of 9,240 port registers (``read_pos``, ``write_pos``
and ``words_written`` of banks 0 and 1, about 378 ps against a mean of
333 ps), and ``levels``, since no whole run of the lane had judged its GDS
before the top's run. ``electrical:port_buffers`` and ``parasitics`` are
open on their ``tool:`` rows. Setup is +9.2 ps and hold +3.8 ps, both at
SS, clock pin slew 54.9 ps at TT, IR drop 1.05% and power 170.2 mW (both
estimates), mutants 29 of 30 and 19 of 20 (survivors 9 and 104), and
coverage 97.6% of lines and 96.7% of branches.

The skew report passes: flat register setup +14.1 ps (SS) and hold +9.6 ps
(FF), core_clk insertion 388.6 ps and skew 62.5 ps, Tx bits -47.7 to
+12.4 ps of tx_fclk at SS. The project's checks pass 6 of 6. The drop-in check passes on the netlist and
SPEF view (3,376 of 3,376 figures) and fails on the Liberty view (640 of
3,280, the Tx figures about 9.1 ps low at SS, row ``handoff`` of
``signoff/pending``). The release
run's DEFs of both levels, with and without spare cells, are byte-identical
to those of the working builds that the picture and the figures of
:doc:`release_1_4` come from.

Whole runs after the skew stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's new stage ``5_2_skew`` (:doc:`release_1_4`) gives the late clock
leaves of the routed top a stronger buffer. Both levels were then judged
whole in the working build, one run at a time. The lane's run, ``make
signoff-spare-lane NUM_THREADS=8 SIGNOFF_JOBS=8`` at commit ``80901a1``,
gave SIGNOFF PASS with 28 items in 2,402 s, with the figures above. The
lane's DEF and GDS at commit ``8a8144b`` are byte-identical to those it
judged. At commit ``8a8144b`` the release steps other than the lane's
sign-off, ``make signoff RELEASE_STEPS="lane-final spare-lane top-final
spare-top spare-check spare-equiv signoff-spare-top top-skew checks handoff
handoff-check-netlist handoff-check-liberty" NUM_THREADS=8
SIGNOFF_JOBS=8``, printed::

    signoff: 5958 s, lane-final passed, spare-lane passed, top-final passed,
    spare-top passed, spare-check passed, spare-equiv passed,
    signoff-spare-top OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The top as shipped is SIGNOFF OPEN with 28 items passed, in 5,165 s. Only
``electrical:port_buffers`` (the same 344 ports) and ``parasitics`` (the
same 360 nets) are open, on their ``tool:`` rows. ``levels`` reads the
lane's run as PASS on the same GDS, and ``clocks`` passes 16 of 16 items::

    port_skew/func/SS/core_clk 0.036683 ns (at most 0.044445),
      g_lane[5].u_bank.raise_wait[2]$_DFFE_PP_/CLK at 0.37, mean 0.3333;
      0 of 9240 port registers over
    port_skew/func/FF/core_clk 0.037048 ns (at most 0.044445),
      g_lane[0].u_bank.sram_wdata[36]$_DFF_P_/CLK at 0.2403, mean 0.2032;
      0 of 9240 port registers over

Setup is +9.2 ps and hold +3.8 ps (SS), clock pin slew 54.9 ps at TT, IR
drop 1.05% and power 170.2 mW (both estimates), mutants 29 of 30 and 19 of
20 (survivors 9 and 104), coverage 97.6% of lines and 96.7% of branches, as
in the release run. The skew report passes with core_clk insertion
381.3 ps and skew 56.1 ps at SS (388.6 ps and 62.5 ps before), and the
flat, Rx and Tx figures as before. The project's checks pass 6 of 6. The
drop-in check passes on the netlist and SPEF view (3,376 of 3,376) and
fails on the Liberty view on the same 640 Tx figures.

Neither run was a ``make signoff`` from a clean clone.

Release 1.5
-----------

Release 1.5 fixes two function faults of release 1.4, DR-69 (inside
``lsi_lane``) and DR-70 (the top's link sequencer), and both levels are laid
out anew from ``rtl/``. The layout and the skew stage's second pass are
recorded in :doc:`release_1_5`, and the directed runs, each failing on
release 1.4, in :doc:`bench_release_1_5`.

Release run
~~~~~~~~~~~

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of
commit ``3d6e4ad`` with an empty build folder ran every step to the end and
printed::

    signoff: 12528 s, lane-final passed, spare-lane passed, signoff-spare-lane PASS,
    top-final passed, spare-top passed, spare-check passed, spare-equiv passed,
    signoff-spare-top OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane is signed off (SIGNOFF PASS, 27 items, in 3,521 s). Setup is
+13.2 ps and hold +7.9 ps (FF), clock pin slew 38.4 ps at TT, IR drop
0.28%, power 9.97 mW, mutants 28 of 30 and 15 of 20 (survivors 9, 24, 92,
99, 100, 104 and 109), coverage 98.7% of lines and 98.2% of branches, 200
spare cells added and 53 nets rerouted.

The top as shipped is SIGNOFF OPEN with 27 items passed, in 7,626 s. Only
``electrical:port_buffers`` (the same 344 ports) and ``parasitics`` (the
same 360 nets) are open, on their ``tool:`` rows. ``levels`` reads the
lane's PASS of the same run, and ``clocks`` passes 16 of 16 items, with the
port-register skew at 33.5 ps (SS), 28.6 ps (TT) and 29.3 ps (FF) against
44.4 ps. Setup is +27.3 ps (SS) and hold +10.6 ps (FF), clock pin slew
56.9 ps at TT, IR drop 1.05% and power 170.9 mW (both estimates), mutants
29 of 30 and 18 of 20 (survivors 9, 102 and 105), coverage 98.1% of lines
and 97.1% of branches, bounding box 212,525 um2, 458 spare cells added and
76 nets rerouted. ``lock`` is not applicable in a clean clone, so both
levels count one item fewer than the whole runs of release 1.4 in the
working build.

The skew report passes: flat register setup +17.5 ps (SS) and hold +8.4 ps
(FF), core_clk insertion 399.6 ps and skew 50.1 ps at SS, Tx bits -45.3 to
+15.2 ps of tx_fclk at SS. The project's checks pass 6 of 6. The drop-in
check passes on the netlist and SPEF view (3,376 of 3,376 figures) and
fails on the Liberty view (640 of 3,280, the Tx figures, row ``handoff`` of
``signoff/pending``). The target exits non-zero because the top's verdict is
not PASS and the Liberty view's drop-in check fails.

The commits after ``3d6e4ad`` change the testbench, its run lists and bad
inputs and the records, not the RTL, the constraints or the flow.

Testbench build
~~~~~~~~~~~~~~~

The first CI run of release 1.5 failed after 7,258 s. Its function checks
build the testbench three times a level, and the C++ of each build took
longer than the sign-off allows: "make had not finished after 60 minutes"
in the lane's line coverage. Verilator copies a task or function into every
place that calls it. All tests were called from the main initial block,
which became one coroutine of about 480,000 lines of C++, and the Tx
monitor reached the checker's block check through ten call sites, about
140 MB of C++ in all.

Commit ``808fea5`` starts each test in an initial block of its own and
calls each heavy checker function from one place. With the sign-off's own
command line for line coverage, verilating took 126 s (1,078 s before) and
the C++ 220 s at ``make -j 4``, in at most 2.0 GB; before, the file with
the main block alone had not compiled after 38 minutes, at 5 GB.
``make bench-build`` takes about 150 s. All 56 directed runs pass, all 26
bad inputs are refused, and each run's log is the same as before, line for
line, but for Verilator's closing statistics.

CI of commit ``808fea5`` from a clean clone with an empty HOME passed 14 of
14 steps in 1,571 s, beside other bench builds. Since a bench now builds in
minutes, ``make bench-rtl-faults`` runs in CI (commit ``5c02fb3``), and
the two levels' function checks share the cores equally (commit
``cebaaf4``).

Release 1.6
-----------

Release 1.6 fixes two function faults of release 1.5, DR-71 (the top's link
sequencer) and DR-72 (inside ``lsi_lane``), and both levels are laid out
anew from ``rtl/``. The layout and the skew stage's parent sizing are
recorded in :doc:`release_1_6`, and the directed runs, each failing on
release 1.5, in :doc:`bench_release_1_6`.

Release run
~~~~~~~~~~~

The first release run, from a clean clone of commit ``bec63c9``, passed the
lane (SIGNOFF PASS in 1,713 s) and stopped in the top's skew stage, which
:doc:`release_1_6` describes. One ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=8`` from a clean clone of commit ``dda41a1`` with an empty build
folder then ran every step to the end and printed::

    signoff: 8966 s, lane-final passed, spare-lane passed, signoff-spare-lane PASS,
    top-final passed, spare-top passed, spare-check passed, spare-equiv passed,
    signoff-spare-top OPEN, top-skew passed, checks passed, handoff passed,
    handoff-check-netlist passed, handoff-check-liberty FAILED

The lane is signed off (SIGNOFF PASS, 27 items, in 1,610 s). Setup is
+12.4 ps and hold +5.6 ps (FF), clock pin slew 39.8 ps at TT, IR drop
0.26%, power 9.75 mW, mutants 28 of 30 and 16 of 20 (survivors 9, 24, 92,
99, 101 and 105), coverage 98.6% of lines and 98.0% of branches, 200 spare
cells added and 56 nets rerouted.

The top as shipped is SIGNOFF OPEN with 27 items passed, in 6,310 s. Only
``electrical:port_buffers`` (the same 344 ports) and ``parasitics`` (the
same 360 nets) are open, on their ``tool:`` rows. ``levels`` reads the
lane's PASS of the same run, and ``clocks`` passes 16 of 16 items, with the
port-register skew at 29.5 ps (SS), 23.9 ps (TT) and 25.2 ps (FF) against
44.4 ps. Register setup is +58.6 ps (SS) and hold +8.0 ps (FF), clock pin
slew 56.4 ps at TT, IR drop 0.97% and power 171.1 mW (both estimates),
mutants 28 of 30 and 18 of 20 (survivors 9, 13, 102 and 105), coverage
98.0% of lines and 96.9% of branches, bounding box 214,499 um2, 458 spare
cells added and 76 nets rerouted.

The skew report passes: flat register setup +51.4 ps (SS) and hold +6.4 ps
(FF), core_clk insertion 397.5 ps and skew 57.0 ps at SS, Tx bits -45.2 to
+15.8 ps of tx_fclk at SS. The project's checks pass 6 of 6. The drop-in
check passes on the netlist and SPEF view (3,376 of 3,376 figures) and
fails on the Liberty view (642 of 3,280, the Tx figures, row ``handoff`` of
``signoff/pending``). The target exits non-zero because the top's verdict is
not PASS and the Liberty view's drop-in check fails.

Top mutant 13 survives because the sign-off's bench set holds no run with
mask ``16'h04FB``. The RTL fault list (``make bench-rtl-faults``) plants it
in a copy of the RTL, and the directed run ``parity_control`` refuses it.
Top mutant 102, caught in release 1.5, survives again: with the compare
placed from the first reference start after the marks, stale marks no
longer move it off the window where all counts agree, and no input that
tells the mutant apart was found. That reading of the RTL is not proved.

The commits after ``dda41a1`` change the testbench, its run lists and bad
inputs, the RTL fault list, the documents and the records, not the RTL,
the constraints or the flow. The testbench's stamp window check reached
inside the design by hierarchical reference, which the sign-off's design
rule refuses, and the first CI run of those commits failed on it. Commit
``b6274a4`` binds the check into the link sequencer for the directed runs
only.
