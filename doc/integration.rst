Hirson-LSI integration notes
============================

``hirson_lsi`` is a hard block with an L-shaped outline. It sits with its
full-length bottom edge against the Tx and Rx PHYs, its left edge toward the
APB fabric and the pattern generator, and its notch around the chip's trigger
and timestamp unit. It holds eight lane partitions (``lsi_lane``) along the
bottom edge and eight SRAM macros in the upper-left arm. The behaviour is in
the Hirson-LSI specification and the ports and registers in the Hirson-LSI
interface. These notes give what the chip needs to place, connect, time and
test the block.

Hand-off views
--------------

``make handoff`` builds the views that the chip receives into
``build/handoff`` (variable ``HANDOFF_DIR``) from the final databases of both
levels. It reads the databases and never rebuilds them, so the levels and the
skew report come first (``make signoff`` builds them in order). Each view is written by a script of the
repository, and each is rebuilt when a database or script that it rests on
changes.

The top's final database is read from ``HANDOFF_TOP_DIR``, by default
``FINAL_TOP_DIR``, and the lane's from ``FINAL_LANE_DIR``. Both are the
flow's own folders unless set, and a release run sets them to the folders of
the spare-cell stages, which hold the levels as shipped. The skew report
follows them as well, and ``HANDOFF_SKEW_REPORT`` can name another. A top
folder given this way must hold ``6_final.odb``, ``6_final.def``,
``6_final.v``, ``6_final.gds`` and ``6_final_ss.spef``, ``_tt.spef`` and
``_ff.spef``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - view
     - file
     - written by
   * - GDS of the block with the lanes merged in, as sign-off's DRC and LVS
       read it
     - ``hirson_lsi.gds``
     - the flow's GDS merge, copied
   * - LEF of the block
     - ``hirson_lsi.lef``
     - the router's abstract, with obstructions rewritten by
       ``scripts/handoff/block_lef.py``, which also checks it
   * - Liberty at SS, TT and FF
     - ``hirson_lsi_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``scripts/handoff/write_view.tcl``, one corner a session
   * - constraints of func and shift at each corner
     - ``hirson_lsi.func.ss.sdc`` and the like
     - ``scripts/handoff/write_sdc.tcl``
   * - routed netlists
     - ``hirson_lsi.v``, ``lsi_lane.v``
     - the flow, copied
   * - SPEF of both levels at SS, TT and FF
     - ``hirson_lsi_ss.spef``, ``lsi_lane_ss.spef`` and the like
     - the flow's final timing report, copied
   * - the lane's LEF and Liberty
     - ``lsi_lane.lef``, ``lsi_lane_ss.lib`` and the like
     - ``flow/lane/abstract.tcl``, copied
   * - pin table
     - ``pin_table.inc``, also ``doc/pin_table.inc``
     - ``scripts/handoff/pin_table.py``
   * - per-lane Rx and Tx skew report
     - ``skew_report.rst``
     - ``make top-skew``, copied

The Liberty views hold the boundary timing of func: Rx setup and hold against
each ``rx_fclk_i``, ``tx_data_i`` and ``tx_fclk_i`` against each
``tx_clk_i``, the AXI4-Stream input and ``axis_tready``, the event strobes,
APB, the resets, and the scan ports, with pin capacitances, and the clock pins
marked. ``scan_en`` is free in func, so the scan ports' arcs are those of
shift. ``test_mode`` has no arc, because func holds it at 0. Each view is
written in a session of its own on the flat routed top, with every lane timed
from its own netlist and extraction, and from the project's func constraints
without their input driver, which would otherwise count into every arc. The
views give delays without on-chip variation, so a chip-level run applies the
5% derates of the block's constraints to the block's cell. Early arcs stand in
the timing groups that have an ``sdf_cond``, and OpenSTA takes them as the
earlier of two arcs.

The block's LEF has its bounding box as ``SIZE``, 694.44 by 308.88 um, since
LEF has no other outline and the kit's technology LEF defines no overlap
layer. Its obstructions cover M1 to M7 over the L alone, so the notch and every
layer from M8 up are free. Each notch pin stands 0.08 um inside its edge, and
the obstructions leave a lane of the pin's width plus 0.048 um each side from
the pin to the edge. Every signal pin is a ``PIN`` on its layer at the place
that the final DEF gives, and ``VDD`` and ``VSS`` are the M7 straps.
``block_lef.py check`` fails the build where the size is not the bounding box,
an obstruction or pin lies in the notch or above M7, or a pin differs from the
DEF.

Constraints
~~~~~~~~~~~

The project's constraint files take the mean clock arrival at the block's
registers from a procedure of the installed sign-off command. The hand-off
constraints stand alone. ``write_sdc.tcl`` reads the project's file on the
flat routed top at one corner, expands every variable and loop, keeps the
project's comments above the commands that they precede, and writes each
budget against a register's clock arrival as a number against the clock at its
port. That number adds the arrival at the register nearest the clock's mean,
late for setup and early for hold, and the file lists those arrivals in its
opening comment. An output budget also keeps the credit that the timer gives
for the clock path common to the output's launching register and that
reference register, so outputs of one budget can have different numbers. The
numbers hold for the corner named in the file's name. Each file is accepted
only when the flat routed top gives every endpoint, register data pins, clock
gates, SRAM inputs and ports, the same setup and hold slack under it as under
the project's file.

``test_mode`` is held at 0 by case analysis in func, and ``scan_en`` and
``test_mode`` at 1 in shift.

Drop-in check
~~~~~~~~~~~~~

``make handoff-check`` times the block in chip-level runs at SS and FF and
compares every boundary figure with the flat routed top. A figure fails where
it differs by more than 2 ps or 1%, whichever is larger. The block is the
instance ``u_block`` of a chip netlist that gives each of its pins a chip
port, and the Rx and Tx PHYs, the AXI4-Stream source, the trigger unit and the
APB master are reduced to the port budgets of the hand-off func constraints.
The check runs on two views, and each is judged even when the other fails:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - view
     - what the chip reads
     - target
   * - netlist and SPEF
     - ``hirson_lsi.v`` and ``lsi_lane.v``, the SPEF of both levels at the
       corner, and the func constraints of the corner
     - ``make handoff-check-netlist``
   * - Liberty
     - ``hirson_lsi.lef``, the Liberty view and the func constraints of the
       corner
     - ``make handoff-check-liberty``

``make handoff-check`` fails if either view fails, and its last line gives
both verdicts. The figures of the last run are in the run record of the
hand-off. ``make handoff-check-test`` shows that the Liberty check refuses
views written from the top's database after the clock tree, and that the
netlist and SPEF check refuses a lane SPEF whose ``tx_data[7]`` net carries
50 fF more and fails where a SPEF is missing.

The chip must sign off the Tx boundary, ``tx_data_i`` against
``tx_fclk_i``, on the netlist and SPEF view. It is read with ``read_spef
-path u_block`` for the top and ``-path u_block/g_lane[i].u_lane`` for each
lane, and it carries every figure of flat timing. In the last run it agreed
with flat timing within 0.001 ps on all 3,376 figures at SS and FF.

The chip's own nets to the block's pins need parasitics of their own. The
timer joins a chip net to the block's extracted net only at a node that both
have, so without them each input's driver sees the block's port net as one
lumped capacitance with no wire delay to its load. In the check the chip's
nets have no wire, since each port stands for its block pin, and
``scripts/handoff/chip_netlist.py`` writes each as a 1 milliohm resistor from
the port to the block pin. Without that file the AXI4-Stream inputs and
``scan_in[30]`` and ``[31]`` came out up to 7.7 ps off.

The Liberty view leaves out the clock reconvergence credit of the Tx
boundary, so it fails on every ``tx_data_i`` setup and hold slack. Each
lane's ``tx_data`` and ``tx_fclk`` share the lane's ``tx_clk`` buffers down
to one leaf, whose early and late difference the flat timing takes back on
every ``tx_data`` check. In the view they are two separate arcs from
``tx_clk_i``, so a chip-level run reads every ``tx_data`` setup and hold
slack lower by that credit, 8.90 to 8.95 ps at SS and 4.71 to 4.77 ps at FF,
while the Tx window (the arrivals of the bits against the ``tx_fclk_i``
edge) agrees within 0.2 ps. The figures come from ``make handoff-check`` on
the final databases of commit ``8deabfa``, whose layout is that of release
1.1, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - flat, SS
     - netlist, SS
     - Liberty, SS
     - flat, FF
     - netlist, FF
     - Liberty, FF
   * - ``tx_data_i`` setup, least of each lane
     - 15.01
     - 15.01
     - 6.11
     - 12.84
     - 12.84
     - 8.13
   * - ``tx_data_i`` hold, least of each lane
     - 15.74
     - 15.74
     - 6.79
     - 38.27
     - 38.27
     - 33.51
   * - earliest and latest ``tx_data_i`` bit against ``tx_fclk_i``
     - -44.7, 15.4
     - -44.7, 15.4
     - -44.9, 15.6
     - -17.1, 12.6
     - -17.1, 12.6
     - -17.3, 12.7

The eight lanes give the same ``tx_data_i`` slacks. The Liberty view also
cannot carry the spread of a lane's Rx bits, the clock insertion, the reset
bound, which ignores the clock latency, or the slack of ``tx_fclk_i``, whose
zero output delay only marks the port as constrained. These notes give the
first two from the flat report. Every other figure of the Liberty view
agrees with flat timing, so the chip can use it for the rest of the boundary,
with ``tx_data_i`` on the safe side by the credit.

Outline
-------

The figures below are those of the routed top of release 1.5, read from its
final DEF. The lane is sized from its netlist at 58% utilization, and the
top's outline is built around it, so they move when the lane's size changes.

==================  ===============================================
item                figure
==================  ===============================================
outline vertices    (0, 0), (694.440, 0), (694.440, 108.000),
                    (339.768, 108.000), (339.768, 308.880),
                    (0, 308.880), in um
bounding box        694.440 x 308.880 um (214,499 um2)
bottom bar          694.440 x 108.000 um
upper-left arm      339.768 x 200.880 um, above the bar
notch               354.672 x 200.880 um, outside the outline
lane partition      77.760 x 72.900 um, eight in R0 abutting the
                    bottom edge, lane i at x = 1.08 + 87.760 i um
                    rounded up to the 0.048 um M5 pitch
==================  ===============================================

The die is the L polygon. The notch holds no row, cell, strap or route of the
block, and the trigger and timestamp unit can abut both notch edges. Between
the lanes lie channels of 9.98 to 10.03 um, and above them a 35 um strip of top logic. The
eight SRAMs stand along the bottom of the arm, 2 um above the strip, in four
pairs around 25 um logic columns.

Pins
----

Every PHY pin is on the bottom edge on M5 and lies on the lane pin that it
feeds, since the lanes abut the edge. Each lane has its Rx group centred a quarter of the lane width from the
lane's left edge and its Tx group at three quarters, with the forwarded clock
amid its data bits, at 0.432 um pitch. From left to right the Rx group is
``rx_rst_n_i``, ``rx_data_i[0]`` to ``[9]``, ``rx_fclk_i`` and
``rx_data_i[10]`` to ``[19]``, and the Tx group is ``tx_rst_n_i``,
``tx_clk_i``, ``tx_data_i[0]`` to ``[9]``, ``tx_fclk_i`` and
``tx_data_i[10]`` to ``[19]``. The lanes stand in the PHYs' lane order, lane 0
at the left, and lanes 0 to 3 form link 0.

The scan ports and ``test_mode`` stand on the left edge of the bar on M4, and
``core_rst_n``, ``pclk``, the APB and the AXI4-Stream ports on the left edge of
the arm on M4. ``core_clk`` enters on M6 on the notch's left edge, 1 um above
the inner corner. ``evt_strobe[0]`` to ``[7]`` (super-block starts) leave on
the notch's bottom edge on M5 and ``evt_strobe[8]`` to ``[15]`` (lane errors)
on its left edge on M4. The notch pins stand 0.08 um inside their edges, and
the block's LEF leaves each a free lane to the edge. The block uses no layer
above M7, so M8 and up belong to the chip over the whole outline.

The tables below are generated from the final DEF by
``scripts/handoff/pin_table.py``; ``make handoff`` writes them again.

.. include:: pin_table.inc

Clocks
------

============  =========================  ===========  ================  ==========
clock         source                     func         insertion from    skew
                                         period       the block pin
============  =========================  ===========  ================  ==========
core_clk      chip PLL                   0.8889 ns    600 ps            100 ps
rx_fclk_i     Rx PHY, forwarded with     up to        350 ps            80 ps
              lane i's data              1.6667 ns
tx_clk_i      Tx PHY                     up to        350 ps            80 ps
                                         1.6667 ns
tx_fclk_i     the block, from tx_clk_i,  as tx_clk_i  output            -
              to the Tx PHY with data
pclk          APB fabric                 10 ns        -                 -
============  =========================  ===========  ================  ==========

``rx_fclk_i`` is forwarded by the Rx PHY with lane i's data and captures it at
the block's pins. ``tx_fclk_i`` is a clock that the block generates from
``tx_clk_i`` through a clock gate and a fixed delay and forwards to the Tx PHY
with ``tx_data_i``. The hand-off constraints define it as a generated clock on
its output port, divided by 1 from ``tx_clk_i``, and the Liberty views give
its edges as arcs from ``tx_clk_i``.

Every clock is asynchronous to every other, and the block needs no phase
relation between any two of them. Within a link the lanes share one Tx rate.
The ``core_clk`` insertion is split as at most 300 ps in the top's trunk, at
most 250 ps inside a lane and 50 ps of margin. In shift the tester drives every
clock port at 100 MHz, and ``tx_fclk_i`` follows ``tx_clk_i`` because
``scan_en`` opens its clock gate.

The block's port budgets count from the clock arrival at its registers, so the
chip clocks the partner registers of those ports at the clock pin arrival plus
the insertion below, for balancing. The figures are from release 1.1, midway between early and late at each
register for the earliest and latest register (its skew report) and early and
late at the reference register (its hand-off constraints), in ps. The
reference is the register that the hand-off constraints name, nearest the
clock's mean arrival.

==================================  ========  ========
figure (ps)                         SS        FF
==================================  ========  ========
``core_clk``, earliest register     295.7     176.4
``core_clk``, latest register       402.7     256.6
``core_clk`` reference, early/late  313.5,    187.3,
                                    364.5     216.0
``pclk`` reference, early/late      67.1,     38.5,
                                    78.8      44.8
``rx_fclk_i`` reference,            70.0,     42.4,
early/late                          85.0      50.7
``tx_clk_i`` reference,             45.6,     27.5,
early/late                          55.3      32.7
==================================  ========  ========

The lane clocks' insertion from their block pins is ``rx_fclk_i`` 86.2 ps,
``tx_clk_i`` 62.3 ps and ``tx_fclk_i`` 192.9 ps at SS (skew report of
release 1.1).

A timing view counts these insertions into its arcs and cannot give them
apart, and it cannot give the spread of a lane's 20 Rx bits to their capture
registers either. The per-lane skew report gives the spread (6.5 ps at SS and
3.4 ps at FF in release 1.1) and the Tx pin window of every lane.

Port timing
-----------

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded by 5 fF.

.. list-table:: func
   :header-rows: 1
   :widths: 30 36 34

   * - ports
     - budget
     - against
   * - ``rx_data_i``
     - input delay 0.4 ns minimum, 1.2667 ns maximum (valid 400 ps each side
       of the edge)
     - ``rx_fclk_i`` at the pin
   * - ``tx_data_i``
     - output delay -60 ps maximum, 60 ps minimum, setup multicycle 0, hold
       multicycle -1 (data switches from 50 ps before to 20 ps after the
       clock)
     - ``tx_fclk_i`` at the pin
   * - ``tx_fclk_i``
     - 0, marks the port constrained
     - ``tx_clk_i``
   * - ``axis_tvalid``, ``axis_tdata``, ``axis_tuser``
     - input delay 400 ps
     - mean ``core_clk`` arrival
   * - ``axis_tready``
     - output delay 400 ps
     - mean ``core_clk`` arrival
   * - ``evt_strobe``
     - output delay 330 ps
     - mean ``core_clk`` arrival
   * - APB inputs and outputs
     - 5 ns each way
     - mean ``pclk`` arrival
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of ``core_clk`` chains
     - 88.9 ps (a tenth of the period)
     - mean ``core_clk`` arrival
   * - ``scan_in`` and ``scan_out`` of ``rx_fclk`` and ``tx_clk`` chains
     - 166.7 ps
     - mean arrival of the chain's clock
   * - ``scan_in[37]``, ``scan_out[37]``
     - 5 ns
     - mean ``pclk`` arrival
   * - ``core_rst_n``, ``presetn``
     - asynchronous; spread bounded to 0.8889 ns, no hold check
     - ``core_clk``, ``pclk``
   * - ``rx_rst_n_i``, ``tx_rst_n_i``
     - asynchronous; spread bounded to 1.6667 ns, no hold check
     - ``rx_fclk_i``, ``tx_clk_i``

In shift every data port has half the 10 ns period (5 ns) against the mean
arrival of its clock, and every reset is bounded to 10 ns.

``axis_tready`` leaves a register, so the Liberty views give it only an arc
from ``core_clk``.

Resets
------

==============  ==================  ===========================================
reset           minimum low         clock that must run
==============  ==================  ===========================================
core_rst_n      16 core cycles      ``core_clk``
                (17.8 ns)
presetn         4 pclk cycles       ``pclk``
                (40 ns)
rx_rst_n_i      1 ns                none to assert; ``rx_fclk_i`` and
                                    ``core_clk`` to release
tx_rst_n_i      1 ns                none to assert; ``tx_clk_i`` and
                                    ``core_clk`` to release
==============  ==================  ===========================================

All resets assert asynchronously and release through synchronizers inside the
block, so they may rise in any order and need no timing relation to any clock
beyond the bounds above. At power-up, hold ``core_rst_n`` and ``presetn`` low
while ``core_clk`` and ``pclk`` run for at least their minimum, keep
``test_mode`` and ``scan_en`` at 0, and release. A lane's Rx and Tx FIFOs leave
reset only when the core side has left reset and the lane clock runs, so a lane
whose PHY clock is still stopped waits without harm.

An APB transfer that starts before the core side has left reset waits with
``apb_pready`` low and completes afterwards. ``axis_tready`` stays low until
the top and the lanes named in the beat are out of reset.

A training rate change needs no reset. The PHY stops the lane clocks and
starts them again at the new rate. Each lane drops its character lock after
256 core cycles without a word and shows its Tx side not ready after 31 core
cycles without ``tx_clk``, and its link sequencer starts the link again once
the lanes lock. PHY resets around a rate change are allowed and end the same
way. What a reset of one domain alone does to the others is given in the
specification's Resets section.

After reset, software enables the lanes (``LANE_CTRL``), sets ``BLOCK_CFG``
for DP, a ``FILL_BAND`` around 32 slots and the wanted delay of every lane
(``DELAY_k``), enables the link with its trim, and waits for
``LINK_STATUS.state`` 5. The trim is kept outside the delay, so the whole
delay range is available and no common base delay is needed. The offset
between a link's Rx and Tx rates must stay within the specification's Clock
offset range, and the Rx skew between its lanes within the specification's
Rx skew limit.

Software that changes ``DELAY_k`` on a running link waits for
``BANK_STATUS.covered`` of the changed lanes before it relies on the new skew.
In DP a change by an odd number of characters is in force only once the
super-block of its HALF has also reached the pins (see the specification's
Delay range). On a stream with too little fill a change waits for fill, and
``BANK_STATUS.fill_wait`` stays 1 until it comes.

Scan
----

======  ================  ===========================================
chains  clock             content
======  ================  ===========================================
4i      ``core_clk``      lane i, half of its core registers
4i+1    ``core_clk``      lane i, the other half
4i+2    ``rx_fclk_i``     lane i's capture side
4i+3    ``tx_clk_i``      lane i's launch side
32-36   ``core_clk``      the top's own registers
37      ``pclk``          the top's APB side
======  ================  ===========================================

Chains are stitched by location after the first global placement, and none
crosses a clock domain, so shift needs no lockup latches. The top's own chains
hold at most 2,000 flip-flops. The lane's chains hold 2,010, 2,010, 202 and 57
flip-flops at the present netlist, as the scan shift check measures. In shift ``scan_en`` and ``test_mode`` are 1, every
clock port is driven at 100 MHz, and the reset ports act directly through the
bypassed synchronizers. The reset synchronizers' own flip-flops are not on a
chain.

Spare cells
-----------

Both levels hold groups of spare cells for a fix after tape-out, which the
specification lists in its Floorplan section. A fix made on them changes
only the routing above the cells and leaves every cell, fill included, in its
place, so the base layers of the block's GDS stay as released.

A fix is made on the routed database of the level that it changes. The spares
are found by name (``spare_<group>_<kind>_<n>``), and the group beside the
logic to be changed is taken. Each input that the fix uses is taken off its
tie net and joined to its functional net, and the output is joined to its
loads. A used cell's unused input is left on the tie net of its
non-controlling value (``spare_<group>_tie_hi`` for a NAND or AND input,
``spare_<group>_tie_lo`` for a NOR or OR input). A spare flip-flop is already
on a ``core_clk`` leaf within 25 um of the leaf's buffer, so it needs no
clock wiring: its ``D`` leaves the tie net and its ``QN`` drives the new
logic. ``DFFHQNx1`` has only an inverted output, and it has no reset, so a
register that needs one takes it through a spare gate on ``D``. Only the nets
whose pins change are routed again, incrementally, and the fix is proved
equal to its RTL and signed off against the spare-cell database with the
base layers held.

A spare flip-flop is on no scan chain, so a register made from one is not
shifted, and the tester's patterns do not reach it. A fix inside ``lsi_lane``
changes all eight copies and gives the lane a new GDS and new timing views,
whose pins and outline must stay as released, so that the top and the chip
take it unchanged.

Estimates
---------

The SRAM has only a typical timing view, so every figure that rests on its
timing is an estimate: the bank's read path and the hold on its inputs inside
the block. By the architecture every port is registered in the interface or
lane logic before any path reaches an SRAM, so the boundary arcs of the
hand-off views should not rest on it; no run has traced that. The block's
constraints derate the SRAM's cell delays by 10% each way.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block uses M1 to M7 for signals and
supply and leaves M8 and up to the chip. Its power pins are the top's M7
straps, 0.544 um wide with a ``VDD`` and a ``VSS`` strap in every 10.8 um,
across the whole outline. Inside, each lane has M1 and M2 rails, M5 and M6
straps at 5.4 um pitch and M6 pins that the top's M7 straps meet, and the
SRAMs' M4 pins are joined by M5 straps at 2.7 um pitch.

The chip must feed the block as follows, and the block's static IR drop is
signed off under exactly this feed.

======================  ===================================================
item                    requirement
======================  ===================================================
chip straps             horizontal M8 straps over the whole outline, notch
                        excluded, each 1.2 um wide or wider
pitch                   one ``VDD`` and one ``VSS`` strap in every 21.6 um
position                ``VDD`` centred at y = 10.8 + 21.6 k um and ``VSS``
                        at y = 21.6 + 21.6 k um from the block's origin
joins                   a V7 via stack wherever an M8 strap crosses an M7
                        strap of its own net (603 ``VDD`` and 572 ``VSS``
                        crossings at the present outline)
supply at the joins     the chip's own drop down to M8, within the chip's
                        share of the budget
======================  ===================================================

Static IR drop is budgeted at 3% per rail, counted from the M8 joins down: 2%
in the top and 1% inside a lane, with each SRAM counted at 5 mW. Under this
feed the top drops at most 0.971% on ``VDD`` and 1.111% on ``VSS``, and a lane
fed over its M6 pins 0.256% and 0.239% (whole runs of release 1.1, estimates
on the SRAM's typical-only view), as the specification's Floorplan section
gives. The chip's drop above M8 adds to these.
