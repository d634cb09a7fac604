Top IR drop and PHY parasitics
==============================

``hirson_lsi`` was built again on the 73.872 x 69.120 um lane (its present
netlist at 58% of the core) with two changes: the chip's supply feed is
modelled as the chip's own straps, and every PHY net has a wire of its own.

Feed of the chip's straps
-------------------------

The whole sign-off run of the previous pass read 4.54% on ``VDD`` and 4.61% on
``VSS``, both at lane 1, against the top's 2%. It fed the block at 54 points,
one on every fifth M7 strap of each net every 54 um. That was an assumption,
and it made every lane draw its current through about 50 um of M7.

The feed is now a requirement of the integration notes. The chip runs
horizontal M8 straps over the block, a ``VDD`` and a ``VSS`` strap in every
21.6 um, at least 1.2 um wide, and joins each to every M7 strap of its net
that it crosses. ``scripts/chip_feed.py`` finds those crossings on the routed
DEF and writes them as the sources of ``signoff/hirson_lsi.toml``
(``make top-feed``). The top's grid needed no change under this feed. A
scratch estimate of the previous layout with the same tool gave 1.04% and
1.13% at this pitch, 1.05% and 1.35% at 32.4 um and 1.14% and 1.84% at
43.2 um, where the bar held only two ``VSS`` straps over the lanes.

No lane run on the present lane gives its power, so each lane counts at
10 mW, its last whole run's 9.26 mW rounded up for the revision's cells
(``macro_mw`` in the configuration). A first run without that entry took the
lanes at 0 mW and read 1.17% and 0.93%. On the route before the clock tree's
change below, the run with the lanes at 10 mW read 1.17% (at a clock buffer in
the arm) and 1.05%; the final route's figures are in the table.

===========  ===========================  ===================================
rail         before (54 points, old top)  after (1,161 crossings, new top)
===========  ===========================  ===================================
``VDD``      4.54%, 31.8 mV at lane 1     0.96%, 6.75 mV at lane 3
                                          (289.7, 34.6)
``VSS``      4.61%, 32.2 mV at lane 1     1.05%, 7.33 mV at lane 3
                                          (289.7, 34.2)
power        163 mW                       170 mW
===========  ===========================  ===================================

The lane's own run (``signoff run signoff/lsi_lane.toml --only ir``, on the
same lane layout, fed over its M6 pins) reads 0.28% and 0.30%. At a lane the
top's 0.96% and 1.05% and the lane's drop add to 1.25% and 1.35%, within the
3% of each rail.

PHY nets
--------

The previous run found 360 of 42,633 loaded nets without parasitics at every
corner: ``rx_*`` and ``tx_*`` of every lane. Each top pin lay on its lane's pin,
so the router drew nothing. A wire drawn over the pin metal was tried first.
The router's checker passed it, but the sign-off extraction stopped with an
error, since a port inside an instance pin is not allowed there. Metal
beside the pin lies in the lane's obstruction and gave 1,080 markers (short,
wrong-way and width). The lanes now stand 0.192 um above the bottom edge, and
the router joins each PHY port to its lane pin with an M5 stub of 0.108 um.

=========================  ======================  ======================
``--only parasitics``      before                  after
=========================  ======================  ======================
SS, TT, FF                 360 of 42,633 nets      0 of 43,011 nets
                           without parasitics      without parasitics
=========================  ======================  ======================

Clock tree on the new lane
--------------------------

The new lane's own ``core_clk`` tree is about 30 ps shorter than the last one,
and the first route on it gave a flat ``core_clk`` skew of 108.3 ps at SS
against 100 (``make top-skew``), with the trunk to lanes 0 and 1 at 290 ps and
to lane 5 at 244 ps. A skew bound of 30, 25 or 20 ps in place of 40 gave
69.5 ps of skew, but the tree builder then took RVT buffers and the trunk to
the far lanes reached 315.8 ps, over its 300 ps. The tree is now built from
LVT buffers alone, at the bound of 40 ps.

=====================================  ======  =============  =============
figure at SS                           bound   bound 40 ps    bound 40 ps,
                                       30 ps                  LVT buffers
=====================================  ======  =============  =============
``core_clk`` skew (at most 100)        69.5    108.3          73.7
trunk to a lane pin, latest (300)      315.8   290.4          228.1
insertion, latest (600)                471.8   453.6          386.2
``core_clk`` setup slack, flow         not     +96.0          +64.0
                                       kept
=====================================  ======  =============  =============

Routed top
----------

Global routing ended with no overflow and detailed routing with 0 markers and
0 wiring faults. The outline is 663.336 x 305.640 um (202,742 um2), with
channels of 9.98 to 10.03 um, and the top holds 41,057 cells of its own. On the
final route, ``signoff run`` passed ``--only slack`` (42 of 42 items, +3.96 ps
of setup on the ``tx_fclk`` window, +16.0 ps of hold), ``--only parasitics``
(0 of 43,111 loaded nets without parasitics at SS, TT and FF) and
``--only ir`` (the table above) and ``--only routing`` (6 of 6 items, no
router marker, open or short). The flow's own reports give ``core_clk`` setup
of +64.0 ps at SS and hold of +17.3 ps at FF. ``make top-skew`` passes, with
Rx setup and hold margins of 323.1 and 144.3 ps at SS and Tx bits from -47.2
to +10.5 ps. The other checks of the whole run were not run on this layout.
