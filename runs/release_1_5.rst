Release 1.5: both levels laid out anew
======================================

Release 1.5 carries the fixes of DR-69 (inside ``lsi_lane``, so every lane
copy changes) and DR-70 (the top's ``link_sequencer``). Both levels are
built from ``rtl/`` by the flow, with the spare-cell stages on the routed
databases, as in release 1.4. No earlier database is reused, and no ECO or
metal-only script of an earlier release is needed.

Lane
----

The parity stage lost its four pending settings, its super-block count and
its refusal, and the impairment engine gained the parity settings, a
position count on its output and the queue bit. The lane synthesizes to
17,885 cells and 2,457.5 um2 (17,855 and 2,462.9 um2 in release 1.4). The
floorplan sizes the core from the cell area, so the outline is 0.216 um
narrower.

.. list-table::
   :header-rows: 1

   * - lane
     - release 1.4
     - release 1.5
   * - outline (um)
     - 77.328 x 72.360
     - 77.112 x 72.360
   * - utilization with spare cells (partition check)
     - 57.72%
     - 57.56%
   * - synthesized cells
     - 17,855
     - 17,885

The lane's flow met timing on its own extraction at SS and FF with no
router marker, and the spare stage added its 200 cells as before.

Top
---

The two link sequencers gained the stamp registers and the placement
states, and the top synthesizes to 37,287 cells (35,271 in release 1.4).
The stage ``5_2_skew`` found one late clock leaf on the new top::

    skew: registers 9622, mean 340.7 ps, latest 39.1 ps after it, 1 leaves over 32.0 ps
    skew: clkbuf_leaf_216_core_clk BUFx12f_ASAP7_75t_L, g_lane[5].u_bank.out_slot[13]$_DFF_P_/CLK 379.8 to 362.1 ps
    skew: registers 9622, mean 340.7 ps, latest 32.4 ps after it, 1 leaves over 32.0 ps

The buffer was chosen on the wires before routing, and after routing the
latest register, now under another leaf, still stood 0.4 ps over the bound,
so the stage stopped. It now judges again on the routed wires, up to three
passes. The second pass resized leaf 207 (``g_lane[4].u_bank``) to
``BUFx12f``, and every register then arrived within 31.2 ps of the mean,
with no router marker. On the release 1.4 netlist the stage ends after its
first pass as before.

Release run
-----------

The release run of commit ``3d6e4ad`` (:doc:`releases`) built these
databases from a clean clone. Its DEFs of both levels, with and without
spare cells, are byte-identical to those of the working build that the
figures above and the picture come from. Its sign-off of the top as shipped
passed ``clocks`` on every register::

    port_skew/func/SS/core_clk 0.033486 ns (at most 0.044445),
      g_lane[6].u_bank.fetch_word[4]$_DFFE_PP_/CLK at 0.3879, mean 0.3544;
      0 of 9620 port registers over
    slew/func/TT 56.93 ps (at most 60), g_lane[0].u_bank.read_pos[0]$_DFFE_PP_/CLK

Its worst setup path at SS runs through the new placement logic of the
link sequencer, with 27.3 ps to spare::

    setup/func/SS 0.027342 ns (at least 0),
      g_link[1].u_sequencer.phase_late[1]$_DFFE_PP_/QN to g_link[1].u_sequencer.timer[12]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - top as shipped, sign-off
     - release 1.4 (``8a8144b``)
     - release 1.5 (``3d6e4ad``)
   * - setup, hold (worst over corners)
     - +9.2 ps (SS), +3.8 ps (SS)
     - +27.3 ps (SS), +10.6 ps (FF)
   * - port-register skew SS / TT / FF
     - 36.7 / 34.8 / 37.0 ps
     - 33.5 / 28.6 / 29.3 ps
   * - clock pin slew at TT
     - 54.9 ps
     - 56.9 ps
   * - bounding box
     - 213,058 um2
     - 212,525 um2
