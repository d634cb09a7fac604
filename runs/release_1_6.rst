Release 1.6: both levels laid out anew
======================================

Release 1.6 carries the fixes of DR-71 (the top's ``link_sequencer``) and
DR-72 (``lane_impair`` and ``lane_parity`` inside ``lsi_lane``, so every
lane copy changes). Both levels are built from ``rtl/`` by the flow, with
the spare-cell stages on the routed databases, as in release 1.5. No
earlier database is reused, and no ECO or metal-only script of an earlier
release is needed.

Lane
----

The parity stage gained a second queue of 64 bits, one for each block in
flight, that marks an inverted corrupt mask, and the impairment engine the
compare and the inversion. The lane synthesizes to 18,316 cells and
2,500.8 um2 (17,885 and 2,457.5 um2 in release 1.5). The floorplan sizes
the core from the cell area, so the outline grows by 0.648 um in width and
0.540 um in height.

.. list-table::
   :header-rows: 1

   * - lane
     - release 1.5
     - release 1.6
   * - outline (um)
     - 77.112 x 72.360
     - 77.760 x 72.900
   * - utilization with spare cells (partition check)
     - 57.56%
     - 57.84%
   * - synthesized cells
     - 17,885
     - 18,316

The lane's flow met timing on its own extraction at SS and FF with no
router marker, and the spare stage added its 200 cells as before, with 56
nets rerouted against 53.

Top
---

The lanes are wider, so the bar of eight lanes is 5.2 um longer and the top
is 694.440 x 308.880 um (214,499 um2, against 212,525). The link sequencers
gained the compare wait and its arming flag, and the top synthesizes to
37,757 cells (37,287 in release 1.5).

In the first release run (commit ``bec63c9``) the top's flow stopped in its
stage ``5_2_skew``. Seven clock leaves of the banks of lanes 6 and 7 came
38 to 41 ps after the mean register arrival, against the stage's bound of
32 ps, and three passes of leaf sizing left eight over::

    skew: registers 9594, mean 342.7 ps, latest 41.4 ps after it, 7 leaves over 32.0 ps
    skew: registers 9594, mean 342.7 ps, latest 39.4 ps after it, 8 leaves over 32.0 ps
    Error: skew: 8 leaves still over 32 ps after routing

Every late leaf hangs on one BUFx8 parent (``clkbuf_7_24__f_core_clk``)
that drives 13 leaves spread over about 70 um. Its net took 70 ps from the
parent's input to the leaves' inputs, where the other parents' nets take
about 41 ps, so no leaf size could mend it. Commit ``dda41a1`` makes each
pass size every parent of late leaves first, for the latest of their
registers, and then the leaves. On the same routed database one pass
made the parent a BUFx16f and left every register within 27.5 ps of the
mean::

    skew: pass 1, parent clkbuf_7_24__f_core_clk BUFx16f_ASAP7_75t_L, latest of 7 registers 384.1 to 361.7 ps
    skew: registers 9594, mean 342.1 ps, latest 27.5 ps after it, 0 leaves over 32.0 ps

The release run was then made again from a clean clone of ``dda41a1``.

Release run
-----------

The release run of commit ``dda41a1`` (:doc:`releases`) built these
databases from a clean clone. Its sign-off of the top as shipped passed
``clocks`` on every register::

    port_skew/func/SS/core_clk 0.029526 ns (at most 0.044445),
      g_lane[3].u_bank.read_buffer[1][30]$_DFFE_PP_/CLK at 0.3804, mean 0.3509;
      0 of 9592 port registers over
    slew/func/TT 56.434 ps (at most 60), g_lane[2].u_bank.raise_wait[2]$_DFFE_PP_/CLK

Its worst register setup path at SS still runs through the link
sequencer's placement logic, now with 58.6 ps to spare, and the thinnest
figure of the top is the Tx outputs' own setup at SS::

    setup/func/SS 0.058646 ns (at least 0),
      g_link[1].u_sequencer.phase_early[1]$_DFFE_PP_/QN to g_link[1].u_sequencer.timer[15]$_DFFE_PP_/D
    output_setup/func/SS 0.00578 ns (at least 0), g_lane[0].u_lane/tx_data[14] to tx_data_0[14]

.. list-table::
   :header-rows: 1

   * - top as shipped
     - release 1.5
     - release 1.6
   * - register setup (SS) / hold (FF)
     - +27.3 / +10.6 ps
     - +58.6 / +8.0 ps
   * - core_clk port-register skew (SS)
     - 33.5 ps
     - 29.5 ps
   * - clock pin slew (TT)
     - 56.9 ps
     - 56.4 ps
   * - bounding box
     - 212,525 um2
     - 214,499 um2
   * - mutants, all / control
     - 96.7% / 90.0%
     - 93.3% / 90.0%

Not checked here: the release 1.6 directed runs were not run on the final
netlists, and the SRAM's view is typical only, so the top's IR drop and
power are estimates.
