Release 1.3 spare cells in the lane
===================================

The spare stage (``make spare-lane``, ``flow/spare/``) reads the released
routed lane, places four groups of spare cells beside the elastic buffer, the
tracker, the impairment engine and the encoder, ties their inputs, joins each
spare flip-flop to a ``core_clk`` leaf and routes only the new nets. The
released cells stay where they are, and the stage takes out only the fill on
which a spare stands. The lane's views are then written again from the new
database with the release's own scripts.

Stage
-----

The stage placed 200 cells (192 spares and 8 tie cells) and took out 803 fill
cells under them; the slivers left beside them took 41 new fill cells. Of the
94 ``core_clk`` leaves, 89 read at most 60 ps at SS and had fewer than 50
sinks, and the 24 spare flip-flops took 24 of them, each 0.3 to 1.7 um from
its leaf buffer. The router reported::

    route call 1: 0 markers
    route: 0 markers, 0 antenna violations, 0 wiring faults
    route: 32 spare nets routed, 18 other nets touched

The 32 nets are the 24 leaves, whose wires were drawn again with the new
pin, and the 8 tie nets. The 18 other nets are signal nets whose wires the
router moved aside near the spares; the frozen check counts 51 nets rerouted
in all.

Two of the project's own checks refused the first result. The floorplan
check failed 24 times on ``spare_*_dff_*`` as flip-flops that are not scan
flip-flops. Spare flip-flops stay off the chains on purpose, so the check now
skips them by name and still refuses any other plain flip-flop. The frozen
table first listed the 803 removed fill cells as exceptions, and sign-off
refused it::

    fail listed: 803 frozen.except names that match no change: FILLER_104_168, ...

The frozen check does not count fill in ``placement``, so the tables have no
exceptions now.

Sign-off
--------

``signoff run signoff/lsi_lane_spare.toml --only constrained,exceptions,sdc``
passed all three items (19, 3 and 22) with 22,949 timed endpoints, the
spare flip-flops among them. The whole run, ``signoff run
signoff/lsi_lane_spare.toml -j 4 --record`` on commit ``2d6a0db``, then
gave::

    SIGNOFF PASS lsi_lane_spare: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    pass slew/func/TT: 36.93 ps (at most 60), u_tx_fifo.word_reg[9][14]$_DFFE_PP_/CLK; 0 of 4569 pins over
    pass goals: cells_added 200 (at most 220), cells_removed 0 (at most 0), nets_rerouted 51 (at most 60)

``lock`` is not applicable because the checkout that ran it has no locked
limits folder beside it, as in every clean-clone run. The figures below are sign-off's, from the whole run
of release 1.1 (``runs/signoff.csv``, row ``lsi_lane``) and from this one
(row ``lsi_lane_spare``), except where a flow report is named.

.. list-table::
   :header-rows: 1

   * - figure
     - released lane
     - lane with spares
   * - placed cells, fill and taps aside
     - 19,039
     - 19,239
   * - cell area, utilization
     - 2,943.7 um2, 58.09% (partition check)
     - 2,966.2 um2, 58.53% (57% to 59%)
   * - LEF outline and pins
     - 76.032 x 71.28 um, 266 pins
     - the same (``scripts/compare_lef.py``)
   * - worst setup, worst hold
     - +12.9 ps, +7.7 ps
     - +12.9 ps, +7.8 ps
   * - ``core_clk`` sinks and skew at SS (flow report)
     - 4,282, 7.8 ps
     - 4,306, 8.4 ps
   * - worst clock pin slew, SS and TT (flow report)
     - 55.8 ps, 38.1 ps
     - 55.8 ps, 38.1 ps
   * - power on the workload at TT
     - 9.58 mW
     - 9.62 mW
   * - coverage, mutants
     - 98.6% and 98.0%, 96.7% and 85.0%
     - 98.6% and 98.0%, 96.7% and 85.0%

``make spare-check`` compares the new LEF with the released one and runs the
floorplan and partition checks on the new DEF, and ``make spare-check-test``
shows the LEF comparison refusing a copy with ``bank_out_slot[4]`` moved by
0.144 um. ``make spare-equiv`` proved the final netlist equal to the frozen
RTL (EQUIVALENT, exit 0).

Not checked
-----------

The lane's new views have the released pins and outline, but no chip-level
drop-in check has run on them, and the top with spares has been judged only
by the sign-off items of its own run record. The spare cells' own function is
not simulated: they drive nothing, and sign-off's equivalence, structure and
gate-level runs pass with them in the netlist.
