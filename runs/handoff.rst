Hand-off views and drop-in check
================================

The hand-off views were built with ``make handoff`` from the routed top of run
top-20 and the lane rerouted after it on the frozen RTL (commit ``cd859dc``),
with the scripts of the commit that adds this record. The final databases are
still to come, so these runs prove the scripts and give first figures.
``make handoff-check`` then timed the block on its views alone in a
chip-level OpenROAD run at SS and FF, and ``make handoff-check-test`` fed each
hand-off check its bad input.

Constraints
-----------

Each of the six stand-alone files (func and shift at SS, TT and FF) gave
exactly the slacks of the project's file on the flat routed top, at 130,543
endpoints each (register data pins, clock gates, SRAM inputs and ports):

::

   build/handoff/work/generated.func.ss.tsv: 130543 endpoints, 0 differences, slacks equal
   build/handoff/work/generated.shift.ff.tsv: 130543 endpoints, 0 differences, slacks equal

A first version wrote each output budget as the budget less the reference
register's early arrival. The 178 outputs then came out 7 to 41 ps worse than
under the project's file, by the clock reconvergence credit that the timer
gives between an output's launching register and the reference register of
``-reference_pin``. The numbers now keep that credit port by port.

LEF
---

The router's abstract obstructs the bounding box on every layer, M8, M9 and
the pad layer included. The hand-off LEF obstructs M1 to M7 over the L alone
and leaves a lane from each notch pin, 0.08 um inside its edge, to the edge.
Its check found a 6-vertex outline, one notch rectangle, 708 signal pins at
their DEF places and 0 faults.

Timing views
------------

The first views were written from the top's database, where each lane is its
own view. On those the Rx window was off by up to 10 ps, the scan ports by up
to 87 ps and the Tx window by up to 18 ps, because every lane figure passed
through the lane's view. The first chip-level run also took off the block's
5% derates, since the views were thought to carry them; they do not, and the
event strobes came out 30 ps better than flat. The views are now written from
the flat routed top, with every lane on its own netlist and extraction, and
the chip-level run keeps the derates of the block's constraints.

Drop-in check
-------------

Differences are the views' figure less the flat one, in ps. A figure is over
where the difference exceeds 2 ps or 1% of the flat figure, whichever is
larger. The least slack is over setup and hold together. Every figure is in
``build/handoff/dropin_differences.tsv`` (now ``dropin_liberty.tsv``).

======================  ======  =======  ============  =============  ===========  ====
interface               corner  figures  least, flat   least, views   largest      over
                                                                      difference
======================  ======  =======  ============  =============  ===========  ====
Rx window, 8 lanes      SS      320      318.1         318.4          -0.51        0
Rx window, 8 lanes      FF      320      348.9         349.1          -0.42        0
Tx window, every bit    SS      320      -49.5, 20.4   -49.7, 20.6    -0.18        0
Tx window, every bit    FF      320      -19.8, 12.5   -19.9, 12.6    +0.15        0
Tx slack, 8 lanes       SS      320      9.6           3.0            -6.68        320
Tx slack, 8 lanes       FF      320      12.3          8.9            -3.37        320
AXI4-Stream input       SS      322      79.1          78.0           -3.48        8
AXI4-Stream input       FF      322      250.3         248.7          -3.36        2
``axis_tready``         SS      2        268.7         268.0          -0.73        0
``axis_tready``         FF      2        368.3         368.0          -0.36        0
event strobes           SS      32       219.9         219.1          -0.84        0
event strobes           FF      32       308.0         307.9          -0.41        0
APB                     SS      170      4395.2        4396.0         -1.25        0
APB                     FF      170      4578.7        4579.4         -0.90        0
scan ports              SS      154      68.1          68.1           -1.86        0
scan ports              FF      154      104.6         104.6          +1.89        0
======================  ======  =======  ============  =============  ===========  ====

For the Tx window the two figures are the earliest and the latest bit against
the ``tx_fclk`` edge, which the specification bounds by -60 and +60 ps.

The check fails on two interfaces, and both stay in it as listed misses,
because a Liberty view cannot carry the figures. ``make handoff-check`` was
run again on the same databases and views and gave the same 650 of 3,280
figures over (640 Tx slack, 10 AXI4-Stream setup). The causes were traced
with ``report_checks`` on the flat routed top at SS, in a session of
``scripts/handoff/flat_design.tcl`` under the project's func constraints, and
in the chip-level run of ``scripts/handoff/chip_timing.tcl``.

Tx slack
~~~~~~~~

In each lane one clock buffer, ``clkbuf_leaf_1_tx_clk``, drives both the
``tx_data`` launch registers and the path to ``tx_fclk``. The flat run
takes the early and late difference of the path down to that buffer back on
every ``tx_data`` check:

::

   flat routed top, tx_data_0[0] setup at SS
     12.607   12.607 ^ tx_clk_0 (in)
     36.130   48.738 ^ g_lane[0].u_lane/clkbuf_leaf_1_tx_clk/Y (BUFx16f_ASAP7_75t_L)
     10.055  129.661   clock reconvergence pessimism
              23.224   slack (MET)

   chip-level run, the same check
     12.905   12.905 ^ tx_clk_0 (in)
    153.857  166.762 ^ u_block/tx_data_0[0] (hirson_lsi)
      3.557  123.335   clock reconvergence pessimism
              16.573   slack (MET)

Of the 10.06 ps, 3.47 ps lies on the input driver ahead of the port, which
the chip-level run credits as well (3.56 ps), and 6.58 ps on the leaf buffer
inside the lane. On the view ``tx_data`` and ``tx_fclk`` are two arcs from
the ``tx_clk`` pin, so the pin is their last common point and the leaf
buffer's share is counted twice. At FF that share is 3.3 ps.

The Tx window rows are the same arrivals without the credit, and they agree
within 0.2 ps. On any view the setup slack differs from 20 ps less the latest
bit by exactly the credit that the chip-level timer finds at the last common
point, and the hold slack likewise. So a view matches either the slack or the
window, unless that timer sees a common point inside the block. Three such
views were worked through:

- The credit taken into the ``tx_data`` arcs. The view holds each arc twice,
  the early delays in the groups that have an ``sdf_cond``, and the chip-level
  run derates every arc by 0.95 and 1.05 and takes the later of the two as
  late. The credit would add c/0.95 to the early tables and take c/1.05 off
  the late ones, 13.2 ps apart at SS and 6.7 ps at FF. The late tables of the
  160 ``tx_data`` pins lie only 6.0 to 6.8 ps above the early ones at SS
  (the 248 of 320 pairs that share a table template) and 2.8 to 3.4 ps at FF,
  so the early arc would become the later one and be taken as late. A trial
  view with the ``tx_data`` and ``tx_fclk`` tables derated in the view, the
  lane's credit (6.58 ps at SS, 3.31 ps at FF) taken into the ``tx_data``
  arcs, and the chip-level derate of the block set to 1.0 matched every
  ``tx_data`` slack within 0.1 ps, and moved every Tx window figure by 6.4 ps
  at SS and 3.2 ps at FF, so all 640 of them were over. That trial was made
  outside the Makefile and is not kept.
- A Liberty pin of ``direction : internal`` for the leaf buffer, with the
  ``tx_data`` and ``tx_fclk`` arcs from it. A small test cell of that form,
  timed with a generated clock and output delays like the block's, lost every
  arc through the internal pin in OpenROAD, whose LEF has no pin for it
  (``No paths found`` and STA-1062). OpenSTA alone timed through it but gave
  no credit there (0.00 ps).
- ``tx_fclk_i`` as the related pin of the ``tx_data`` arcs. The chip-level
  timer would then credit the whole ``tx_clk`` to ``tx_fclk`` arc, 25.7 ps at
  SS with the derates, and with the slacks matched the latest bit would move
  by about 19 ps.

The view therefore keeps the arrivals, on which the Tx window rows and every
other arc rest, and the chip-level setup and hold slack of ``tx_data`` is
lower than flat by the lane's credit, on the safe side. The integration notes
give the flat slacks.

AXI4-Stream input
~~~~~~~~~~~~~~~~~

Each input over the allowance drives 8.4 to 13.0 fF of top wire to a buffer
that timing repair placed away from the pin (``axis_tuser[2]`` 10.1 fF to
``rebuffer5485``), where an input such as ``axis_tdata[0]`` has 0.09 fF to its
input buffer and agrees within 0.14 ps. In the flat run the
constraints' input driver, ``BUFx4_ASAP7_75t_R``, drives that wire as an
extracted RC net, which the timer reduces to an effective capacitance below
the total. The view gives the pin only its total capacitance, so the
chip-level run loads the same driver with the whole wire as one lumped
capacitance, while the wire's own delay is already in the view's setup arc.
The driver's delay accounts for each difference within 0.5 ps (SS, rising
input, ps and fF):

===================  =====  ============  ============  ==========  ==========
input                load   driver, flat  driver, chip  driver      setup
                                                        difference  difference
===================  =====  ============  ============  ==========  ==========
``axis_tuser[2]``    10.70  17.96         21.74         +3.79       -3.48
``axis_tdata[141]``  9.27   15.78         19.05         +3.27       -3.18
``axis_tdata[143]``  13.57  23.69         26.86         +3.17       -2.66
``axis_tdata[133]``  8.91   15.78         18.37         +2.60       -2.58
``axis_tuser[11]``   10.65  18.88         21.64         +2.75       -2.47
``axis_tdata[107]``  9.91   17.72         20.26         +2.54       -2.33
``axis_tdata[135]``  12.44  22.38         24.89         +2.51       -2.23
``axis_tdata[115]``  9.19   16.81         18.91         +2.09       -2.03
===================  =====  ============  ============  ==========  ==========

On hold the view's slack is higher by up to 3.2 ps, within 1% of hold slacks
over 470 ps. A Liberty input pin has a capacitance but no resistance, so no
view carries this. An input buffer at each of these pins in the layout would
leave the driver only a short wire, as at ``axis_tdata[0]``. That was not
tried, since the layout is not changed for the hand-off. The integration
notes give the flat figures.

These figures are not compared, because a view cannot carry them, and the
integration notes give them from the flat report:

==========================  ==================  =================  =================================
figure                      flat, SS            flat, FF           reason
==========================  ==================  =================  =================================
Rx bit spread, each lane    6.7                 3.7                a view gives each bit's setup and
                                                                   hold, not its data delay
``core_clk`` insertion,     299.9, 366.2,       184.8, 228.0,      a view counts it into its arcs
least, mean, latest         396.3               250.1
reset setup slack           816.7 to 1568.0     851.3 to 1618.4    the bound ignores clock latency,
                                                                   which a view's arc includes
``tx_fclk_i`` port slack    602.5, 149.6        698.6, 70.3        its zero output delay only marks
                                                                   the port as constrained
==========================  ==================  =================  =================================

The reset figures on the views are 74 to 280 ps better at SS, by the clock
latency.

``tx_fclk_i`` gets its zero output delay against ``tx_clk_i`` only so that the
port counts as constrained, and the only path to it is the forwarded clock
itself. The flat run checks that clock as data, its falling edge at
1,024.177 ps against the next ``tx_clk`` rising edge less 40 ps of
uncertainty, which gives 602.5 ps, and its rising edge at 159.606 ps for hold
(149.6 ps). The chip-level run finds the same arrivals within 0.6 ps
(1,024.718 and 159.778 ps), but ``report_checks -to [get_ports tx_fclk_0]``
finds no path there, and the port's slack property is the arrival against a
required time of 0: -188.996 ps on the rising edge and -1,024.718 ps on the
falling edge for setup, 159.778 and 996.013 ps for hold. The -1,024.7 ps is
therefore the falling edge's arrival with no check behind it. The earlier
``report_checks -to tx_fclk_0`` named the clock ``tx_fclk_0``, not the port,
and reported a ``tx_data`` path. The port's edges are compared through the
Tx window rows.

Refused bad inputs
------------------

::

   views from an older database: refused, as it must
   constraints with a longer input budget: refused, as it must
   abstract over the notch: refused, as it must

The older views are written from the top's database after the clock tree
(``4_2_hold_fast``) on the lanes' views and placement wires. The check put the
event strobes 24 to 89 ps off at SS, and 2,220 of its 3,280 figures over (``evt_strobe[8]`` setup:
flat 219.89, views 131.13). The SDC of the second case has the AXI4-Stream
input budget 5 ps longer at SS, and 485 endpoints differed. The third case is
the router's own abstract, refused for obstructions in the notch and above M7.

Not run
-------

The TT views and constraints were built and the constraints checked, but TT
is not in the drop-in check. The shift mode was not timed at chip level. The
copied skew report is that of run top-20 with the lane before its reroute;
``make top-skew`` has not been repeated on the present lane, and its Rx hold
figure (149.5 ps at SS) differs from this run's flat boundary figures. The
LEF was not read by a chip-level router, only by OpenROAD's timing run.

Release 1.1
-----------

``make handoff`` and ``make handoff-check`` ran again in the clone of the
release 1.1 whole runs (commit ``bad35ae``), on its final databases. The check
compared 3,280 figures: 2,640 within 2 ps or 1%, 96 that Liberty does not carry
(clock insertion and the Rx bit spread, which the integration notes give from
the flat report), 48 unconstrained in both runs, and 640 over::

    drop-in check: 3280 figures compared, 640 over or missing; FAIL

All 640 are the setup and hold slack of the 160 ``tx_data`` bits at SS and FF,
8.90 to 8.95 ps lower on the views at SS and 4.71 to 4.77 ps lower at FF: the
reconvergence credit of the lane's shared ``tx_clk`` buffers, as above. The
AXI4-Stream inputs, over on the earlier layout, are now within. The Tx window
of every bit and every other interface agree with flat timing.

Netlist and SPEF view
---------------------

The Liberty view cannot carry the Tx credit, so the drop-in check now also
runs on the netlists and SPEF of both levels with the same func constraints,
which is how the chip should sign off the Tx boundary. ``make handoff``
and ``make handoff-check`` ran with ``HANDOFF_DIR=build/handoff_view`` on
the final databases rebuilt from commit ``8deabfa``, whose layout is that of
release 1.1. ``make handoff-check`` judges both views and fails on the
Liberty one::

    drop-in check, netlist and SPEF view: 3376 figures compared, 0 over or missing; PASS
    drop-in check, Liberty view: 3280 figures compared, 640 over or missing; FAIL
    handoff-check: netlist PASS liberty FAIL

The netlist and SPEF view compares the 96 figures that Liberty does not carry
as well (Rx bit spread, clock insertion, reset setup bounds and the
``tx_fclk`` ports), and every figure agrees with flat timing within 0.001 ps.
The Liberty view gave the same 640 ``tx_data`` slacks over as in release 1.1.

The first netlist run had 45 figures over, all of them inputs: the
AXI4-Stream inputs up to 5.9 ps and ``scan_in[30]`` and ``[31]`` up to
7.7 ps better on setup than flat timing, and worse on hold.
The chip's nets to the block's pins had no parasitics, and the timer joins a
chip net to the block's SPEF only at a node that both have, so the input
driver saw the port net lumped and its load got no wire delay. On
``axis_tuser[11]`` at SS the driver took 22.8 ps and the wire 0 ps, against
19.5 and 8.5 ps flat. ``chip_netlist.py`` now writes the chip's nets as a
chip SPEF, a 1 milliohm resistor from each port to its block pin, which the
run reads ahead of the block's SPEF.

===========================================  ==========  ==========
run                                          over, SS    over, FF
===========================================  ==========  ==========
netlist and SPEF, without the chip's SPEF    28          17
netlist and SPEF, with the chip's SPEF       0           0
Liberty                                      320         320
===========================================  ==========  ==========

``make handoff-check-netlist-test`` fed the netlist check a lane SPEF whose
``tx_data[7]`` net carries 50 fF more, read for all eight lanes, and a
missing lane SPEF::

    over: SS Tx slack, lane 7 tx_data_7[7] setup: flat 17.85, views -151.00, difference -168.84, allowed 2.00
    lane SPEF with a heavy Tx net: refused, as it must
    missing lane SPEF: refused, as it must

The damaged SPEF put 32 figures over at SS, the setup, hold and window
figures of ``tx_data_i[7]`` on every lane. ``make handoff-check-test`` ran
whole, and the older views, the longer input budget and the router's own
abstract were refused as before.

Both chip-level runs of the netlist view use the timer that makes the flat
figures, so the check shows that the hand-off files and constraints give the
flat result at chip level, not how another timer reads them. The same script
was run once at SS in OpenSTA 3.1.0, outside the Makefile. It stopped at the
Tx window rows, because OpenSTA gives ports no arrival property, and it left
the 360 PHY nets partly unannotated. Its port slacks agreed with flat timing
within 0.15 ps on every ``tx_data`` bit, so it carries the credit too, but
three input figures differed by more than the allowance, up to 11.2 ps
(``axis_tdata[122]`` setup). Flat timing was not run in OpenSTA, so that
difference is not split between the timers and the view. TT and the shift
mode are not in the check. The skew report in ``build/handoff_view`` is the
committed one of release 1.1, because ``make top-skew`` writes into the
flow's build folder, and ``HANDOFF_TOP_DIR`` was tried only by a dry run
(``make -n``) against an ECO folder, since the ECO's database does not exist
yet.

Release 1.2
-----------

The release runs of commits ``cfd1777`` and ``dbcde0f`` built the views from
the ECO's database, since ``make signoff`` points ``HANDOFF_TOP_DIR`` at the
ECO's folder, and ran both drop-in checks on them. The netlist and SPEF view
passed on 3,376 of 3,376 figures. The Liberty view failed on 640 of 3,280,
the same ``tx_data`` slacks as on the release 1.1 top (row ``handoff`` of
``signoff/pending``).
