Top clock tree and routing
==========================

``hirson_lsi`` was taken from detailed placement through the clock tree,
hold repair at SS and FF, global and detailed routing, fill and the final
netlist and GDS, on the routed lane's views. Each run below stopped on one
fault, which the next run mended.

Lane pins off the routing grid
------------------------------

The first detailed route stopped because none of the 1,704 core-side
pins of the eight lanes had an access point. The lanes stood at
1.08 + 85.6 i um, which is half an M5 pitch (0.048 um) off the top's tracks,
while every lane pin lies on the lane's own tracks. The floorplan now puts each
lane on a multiple of the pitch of its pin layer, which moves a lane by at most
0.048 um and keeps the channels at 10 um.

Pins at the die edge and in the notch
-------------------------------------

Global routing then found 331 pins of the left edge outside the die, because
their shapes were centred on the edge, and detailed routing left 127 markers,
every one on ``core_clk`` or an event strobe on the notch's edges. The router
takes the notch for an obstruction, so a pin that touches it breaks end-of-line
and metal spacing, and the notch pins were also off their tracks. The left-edge
and PHY pins are now placed wholly inside the edge, and each notch pin stands
on a track with its outer edge 0.08 um inside the arm or the bar. Trials at 0,
0.04, 0.08 and 0.12 um left 34, 17, 0 and 0 markers.

Clock tree
----------

The SRAMs' clock pins are taken off ``core_clk`` before the tree is built and
joined afterwards to the leaf of the nearest register of their own bank, so
that they arrive with the bank's registers. The tree is built on ``core_clk``
and ``pclk`` only. The lanes' views give the tree builder each lane's own
insertion behind its ``core_clk`` pin, so the trunk to a lane pin comes out
about 90 ps shorter than to the top's registers, and the lane registers arrive
with the top's.

Routed register clock pins came out over the 60 ps limit at TT in every run
that aimed only at the tree's slew, because the tree builder drove leaves of
16 to 23 registers in the bank columns with BUFx5 and BUFx6f cells. Enlarging
the buffers on the long trunk nets made it worse, since their input load
slowed the nets above them. A lower slew aim at the sinks, leaves of at most
24 registers, and every leaf buffer weaker than BUFx8 turned into a BUFx8
brought the worst register clock pin to 55.5 ps at TT.

Hold at FF
----------

After routing, the SRAM data inputs lost about 20 ps of hold at FF against the
placement estimate, and ``wd_in`` of bank 6 missed by 0.6 ps. A hold repair at
FF on the global routes now runs between global and detailed routing, with a
hold margin of 20 ps at every repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-12
     - first tree and route
     - no access point on any lane pin
   * - top-13
     - lanes on the M5 pitch
     - 331 pins outside the die, 127 router markers at the notch
   * - top-14
     - pins inside the edges, notch pins on tracks 0.08 um in
     - 0 markers; 35 register clock pins at 60.1 to 61.5 ps at TT, FF hold -0.1 ps at an SRAM input
   * - top-15
     - sink slew aim 45 ps, leaves of at most 24
     - 18 register clock pins at 60.1 to 61.2 ps at TT
   * - top-16
     - largest buffer on trunk nets over 100 um
     - 117 register clock pins over 60 ps, up to 78.7 ps (taken back)
   * - top-17
     - sink slew aim 43 ps
     - 150 clock pins over 60 ps, up to 75.1 ps, BUFx5 leaves
   * - top-18
     - leaf buffers at least BUFx8
     - register clock pins at most 55.5 ps at TT; FF hold -0.6 ps at an SRAM input
   * - top-19
     - FF hold repair on the global routes
     - all clocks met at SS and FF, 0 markers
   * - top-20
     - buffers back on the two AXI4-Stream inputs that placement repair had
       taken out, and every port buffer kept from the tree on
     - all clocks met at SS and FF, 0 markers

Port buffers
------------

A sign-off run of the electrical checks on top-19 found ``axis_tdata[74]`` and
``axis_tdata[109]`` going straight to logic: setup repair in placement had
taken out their buffers. The clock tree stage now gives every input but the
clocks and the PHY pins its buffer back, and marks all port buffers so that
later repairs keep them.

Figures of top-20
-----------------

Timing on extracted wires, one corner a session, with the lane views of that
corner. Slacks are the worst of each clock, in ps; every TNS is 0.

=============  ==========  =========  ==========  =========
clock          setup SS    hold SS    setup FF    hold FF
=============  ==========  =========  ==========  =========
core_clk       +80.0       +42.2      +303.5      +17.7
pclk           +4395.2     +56.3      +4578.7     +20.1
rx_fclk_i      +322.0      +172.0     +347.2      +157.7
tx_clk_i       +625.7      +125.7     +711.7      +58.8
tx_fclk_i      +1.6        +15.6      +9.2        +36.3
=============  ==========  =========  ==========  =========

``core_clk`` at the clock pins in this session, in ps (a lane's pin, before
its own tree of about 90 ps at SS):

=========  =================  ===========  ============  ===============
corner     top registers      SRAMs        lane pins     clock pin slew
=========  =================  ===========  ============  ===============
SS         299.9 to 354.6     327.2-334.6  196.6-222.2   80.1 (tree)
FF         184.8 to 224.7     200.8-207.2  125.5-142.9   61.6 (tree)
TT         227.1 to 270.9     246.2-252.4  150.8-171.2   55.3 registers
=========  =================  ===========  ============  ===============

Global routing on M2 to M7 ended with no overflow (9.60% of the tracks used,
1,039,894 um). Detailed routing left 0 markers and 0 wiring faults. The top
has 40,574 cells besides fill and taps, 17,705 of them buffers and inverters,
among them 2,735 hold buffers, in 77,193 um2 with the lanes and SRAMs, 37% of
the core.

Flat timing across the hierarchy is in :doc:`skew_report`.

Unchecked
---------

The SRAM has only a typical view, so its hold and the hold buffers on its
inputs rest on an estimate. The notch pins stand 0.08 um inside the outline,
not on it, and the chip's router must reach them there.
