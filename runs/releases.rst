Releases
========

Release 1.1 is built by the flow from its frozen RTL. Each later release is
a change on the routed database of the release before, so ``make`` still
rebuilds every earlier release from its own RTL and scripts. A later
release's RTL and testbench change is a patch in ``eco/`` that the build
applies to a copy of ``rtl/`` and ``tb/``.

Release 1.1
-----------

The RTL of release 1.1 is frozen at commit ``0065a0e``, and no later commit
changes ``rtl/``. Its databases are built by ``make lane-final`` and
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

Release 1.3 gives both levels spare cells, each as an ECO on the released
routed database, and is to fix DR-57 as a metal-only ECO on those spares.
Its RTL change is ``eco/release_1_3.patch``, which ``make fix-source``
applies to a copy on top of release 1.2's patch. The release is in progress,
and no release run has judged it yet.
