Closure after release 1.0
=========================

Release 1.0 left five misses at the top and two at the lane (see
:doc:`signoff`). Each is recorded here with its failing lines, the cause that
was found, the fix and the figures before and after. The "after" figures come
from a whole run of both levels from a clean clone on commit ``95b25e0`` (the
layout of the release that follows; its testbench then still lacked the new
checks below), and from the runs named in each section.

Tx output setup on the lane view
--------------------------------

The whole top run of release 1.0 failed ``slack`` on the lane's Liberty view::

    fail output_setup/func/SS: -0.004589 ns (at least 0), g_lane[1].u_lane/tx_data[19] to tx_data_1[19]; 8 of 249 endpoints miss

In the lane's own final report, ``tx_data[19]`` left 10 ps after every other
bit (190.1 ps against 175.7 to 179.9 ps at SS). Its launch register drove
10.1 fF against 2.6 fF for the others: it was the last register of the
``tx_clk`` scan chain, and its output also fed the wire to ``scan_out[3]`` on
the lane's top edge. The stitching now ends no chain on a Tx launch register,
as it already ended none on a synchronizer's first stage.

=================================  ==================  ==================
figure at SS                       release 1.0         commit ``95b25e0``
=================================  ==================  ==================
``tx_data[19]`` at the lane pin    190.1 ps            within the others
worst Tx output setup, lane        +4.3 ps             +15.0 ps
                                   (``tx_data[19]``)   (``tx_data[3]``)
top ``slack`` on the lane view     -4.6 ps, 8 misses   passes, 42 items
=================================  ==================  ==================

The view still carries no clock reconvergence credit for the ``tx_clk``
buffers that ``tx_data`` and ``tx_fclk`` share; flat timing keeps that credit,
and the skew report gives both.

Routing markers along the lanes' top edge
-----------------------------------------

The top run of release 1.0 failed ``routing`` with 85 markers, all at
y = 71.4 to 71.6 um, between top nets and the lanes' edge shapes (M4 and M5
spacing, M6 shorts). The lanes' top edge was then at 71.472 um, and the top's
first M6 strap pair above it began at 71.649 um, with M5 straps coming down to
it. The router reaches each of the lanes' 219 core-side M5 pins from above on
M5 and turns onto M4 or M6 right above the edge, where the straps left
0.18 um. The top's grid now keeps its M5 and M6 straps 2 um clear of the
lanes' top edge (a halo on the lanes' macro grid); the rows there were
already cut by the 2 um placement halo. The whole top run on commit
``95b25e0`` passes ``routing`` with no marker, and ``grid`` and ``ir`` pass.

Top scan shift check
--------------------

The project's scan check refused the release layout: "hirson_lsi chain 17
stops at net scan_in[17] after 0 flip-flops". Timing repair had put a
``CKINVDCx20`` inverter on the path from ``scan_in[17]``, and the chain tracer
followed only cells named ``BUF``, ``HB`` and ``INV``. It now follows clock
inverters too. On the release layout's netlists all 38 chains then shift,
45,155 scan flip-flops, each pattern out after exactly its chain's length.

Lanes at the bottom edge
------------------------

Release 1.0 stood the lanes 0.192 um above the bottom edge, so that each PHY
net had an M5 stub of its own for extraction; the project's partition check
refused that, since the floorplan requirement has the lanes abut the edge.
The lanes now abut it, and each PHY port lies on the lane pin that it feeds.
The top floorplan check requires that of every PHY port (360 of 360) and
refuses a port moved 0.192 um off its pin. The sign-off's ``parasitics`` item
then finds the 360 PHY nets without parasitics, as before the stubs, and stands
as a ``tool:`` row: those nets have no top wire, and a wire over the pin metal
stops the sign-off extraction (a port inside an instance pin). The bar is 0.54 um lower
(680.616 x 106.380 um) and the chip feed points follow it.

After release 1.1 the installed sign-off command, still reporting version
1.6d, was run again on the release layout with ``signoff run
signoff/hirson_lsi.toml --only electrical,parasitics -j 8``. It now extracts
the abutted PHY nets and passes ``parasitics`` at SS, TT and FF ("3 of 3
items passed"), with the note that nothing fails under the pending row, so
the row was removed. ``electrical:port_buffers`` still fails on the 344 PHY
ports and stays a ``tool:`` row. The whole sign-off run of commit
``a270878``, on the same layout, then failed ``parasitics`` on the same 360
PHY nets at SS, TT and FF, and so did a run of only the electrical and
parasitics items on it, so the row is listed again (:doc:`signoff`) and the
earlier pass is not explained.

Gate-level apb run
------------------

The new back-to-back APB chain of the ``apb`` run (it slows ``core_clk`` to
30 ns for a while) made the run fail at gate level, from random starts only,
at both levels (``signoff run ... --only gatesim`` on commit ``05a9b6a``)::

    ERROR 45865.833 ns: tx_same_edge: lane 0 tx_data changed at 45865.216 ns, off the tx_clk edge at 45865.000 ns

A trace of the lane's synthesized netlist from random start 1 showed lane 0's
Tx clock running for the first time in the run at 45,865.000 ns and its Tx
registers taking their first value (fill, from a random one) only at the next
event of the simulation, a ``core_clk`` edge 0.216 ns later. The testbench
drove every lane clock low from time zero, and a netlist's clock net that the
random start had set high was not brought to the pin's value until the pin
changed; its first rise then was no edge. Before the APB chain moved
``core_clk`` off the Tx clock's grid, that next event fell on the Tx edge
itself and the check did not see it. Each lane clock now idles high until it
first runs, so that a falling edge comes before the first rising one, and the
Tx pin check ignores values that settle at time zero. On the lane's
synthesized netlist, built as the sign-off builds it, all nine of the lane's
sign-off runs then passed from random starts 1, 2 and 3 and from all ones
(36 runs), and the RTL bench passed all 30 of the top's sign-off items
(``signoff run signoff/hirson_lsi.toml --only bench``).

Mutants and the gate-level workload
-----------------------------------

The lane's survivors and the checks that catch three of them are in
:doc:`lane_mutants`; the top's control draw went from 13 to 18 of 20 with
checks on the FRL header window and limit, the count mismatch steps, the
Tx clock watch and back-to-back APB transfers under a slow ``core_clk``
(``signoff run signoff/hirson_lsi.toml --only mutants``). The gate-level
workload miss from random start 3 was a testbench fault, recorded in
:doc:`gatesim_random_start`.
