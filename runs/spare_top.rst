Release 1.3 spare cells in the top
==================================

The spare stage of the lane (:doc:`spare_lane`) runs on the routed top of
release 1.2, the ECO's database, with the spare lane's new views
(``make spare-top``). It places twelve groups, one beside each bank
controller, each link sequencer, the register file and the AXI4-Stream input,
ties their inputs, joins each spare flip-flop to a ``core_clk`` leaf and
routes only the new nets. The top's fill, final database, GDS and reports are
made by the release's own scripts in ``build/spare/top``.

.. figure:: spare_top_routed.png

   The routed top with its 458 spare cells framed in green (``make
   spare-image``): a group beside each bank controller in the SRAM columns,
   the sequencers' groups in the strip, the register file's and the
   AXI4-Stream input's near the foot of the arm, and each spare flip-flop at
   its leaf buffer.

Stage
-----

The stage placed 458 cells (434 spares and 24 tie cells), took out 1,773 fill
cells under them and put 115 fill cells into the slivers beside them. Of the
390 ``core_clk`` leaves, 347 read at most 60 ps at SS on the release 1.2
extraction and had at most 24 sinks. The 46 spare flip-flops took 46 of them,
with 7 to 24 sinks and 23.1 to 49.0 ps of slew, and stand 0.3 to 3.5 um from
their leaf buffers. The router reported::

    route call 1: 0 markers
    route: 0 markers, 0 antenna violations, 0 wiring faults
    route: 70 spare nets routed, 18 other nets touched

The 70 nets are the 46 leaves and the 24 tie nets. Sign-off's frozen check
counts 92 nets rerouted, which is more than the 88 that the router's own
account gives. Every group at a bank controller or a link sequencer holds 4
flip-flops, 6 inverters, 3 buffers, 4 each of NAND2, NOR2, AND2 and OR2, and 3
each of AOI21, OAI21 and XOR2, which is what the metal-only fix of release
1.3 may map onto.

The first top was built with the released lane views, before the spare lane
was signed off. The top database does not depend on the lane's views, but its
reports and SPEF do, so ``make spare-top`` was run again on the new views.

Checks
------

``signoff run signoff/hirson_lsi_spare.toml --only
clocks,equiv,constrained,exceptions,sdc,frozen -j 4`` on commit ``aaddb23``
passed ``equiv`` and then stopped: the machine ran out of memory, yosys was
killed in ``frozen`` (exit -9) and the sign-off process itself after it (exit
137). The same run with ``-j 2`` on commit ``68a8d5d``, on the same database,
passed all six items::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          37 of 37 items passed
    pass slew/func/TT: 56.628 ps (at most 60), g_lane[7].u_bank.read_pos[10]$_DFFE_PP_/CLK; 0 of 9213 pins over
    pass port_skew/func/SS/core_clk: 0.03996 ns (at most 0.044445), g_lane[1].u_bank.stage3_slot[10]$_DFF_P_/CLK

``--only slack,routing,placement,grid -j 3`` on commit ``3aae6b4`` then
passed all four items (42, 6, 4 and 7), with the release 1.2 top's worst
paths::

    pass output_setup/func/SS: 0.006083 ns (at least 0), g_lane[0].u_lane/tx_data[3] to tx_data_0[3]
    pass output_hold/func/SS: 0.006816 ns (at least 0), g_lane[0].u_lane/tx_data[1] to tx_data_0[1]
    pass opens: 0 of 47155 signal nets open

The top's floorplan check (``make spare-check``) passes on the spare top
too, with all 360 PHY ports on their lane pins and the spare flip-flops off
the chains.

The stage's own targets were then set a little above these figures (at most
480 cells added, none removed and 110 nets rerouted), and ``--only
frozen,goals`` on them passed ``frozen`` and the three targets. Its two other
goals, the locked ``die_area_um2`` and ``bench_lane_gbps_min``, have no figure
in a run without placement and bench, so that run ends SIGNOFF FAIL on them.

``equiv`` proves the spare top against the release 1.2 synthesis of the
patched RTL, and ``make spare-equiv`` proved it against the patched RTL
itself (EQUIVALENT, exit 0, lanes and SRAMs as boxes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 top
     - top with spares
   * - placed cells, fill and taps aside
     - 44,969
     - 45,427
   * - register clock pins (``clocks``)
     - 9,167
     - 9,213
   * - worst clock pin slew at TT
     - 56.6 ps
     - 56.6 ps
   * - ``core_clk`` port-register skew at SS
     - 40.0 ps
     - 40.0 ps (39.96)
   * - worst setup and hold (``slack``)
     - +6.1 ps, +6.8 ps
     - +6.1 ps, +6.8 ps
   * - setup at SS, hold at SS and FF (flow report)
     - +4.4 ps, +5.1 ps, +13.3 ps
     - +4.4 ps, +5.1 ps, +14.6 ps
   * - ``core_clk`` registers, earliest arrival at SS (flow report)
     - 319.7 ps
     - 316.9 ps

The release 1.2 figures of ``clocks`` come from the release run of commit
``dbcde0f``, and the flow reports of both columns from
``flow/top/final_report.tcl`` on each database's own extraction. The earliest
arrival fell by 2.8 ps because a spare flip-flop stands at a leaf buffer,
ahead of that leaf's other sinks. The spares have no port path, so this does
not enter the port-register skew.

Not checked
-----------

The top's whole sign-off was not run on the spare top. Sign-off did not
judge its electrical rules, parasitics, DRC, LVS, antennas, power, IR drop or
the function checks (bench, gate-level runs, coverage and mutants), which rest
on the two proofs of equivalence. The skew report and the hand-off views have
not been made from this database.
