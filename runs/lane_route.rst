Lane route and sign-off
=======================

``lsi_lane`` was taken from detailed placement through the clock trees, hold
repair at the fast corner, global and detailed routing, fill, the GDS and its
timing views (``make lane-final``, about a minute with four threads). The
figures below are sign-off's own, on its extraction, unless marked as the
flow's.

Clock trees
-----------

The trees are built with a 60 ps slew aim at SS and a 20 ps skew limit, with
the clock wire estimate taken from M5 in place of the platform's 51 ohm/um.
``tx_clk`` is a single leaf that carries the 20 ``tx_data`` registers and the
``tx_fclk`` gate, which the flow checks after the tree. ``rx_fclk`` came out at
74 ps at SS, well under the 200 ps of the planning figure, which leaves more
hold margin on ``rx_data`` and still over 300 ps of setup.

==========  ==================  ==========  =================
clock       insertion SS (ps)   skew (ps)   slew at TT (ps)
==========  ==================  ==========  =================
core_clk    127.2               7.7         42.1 (all clocks)
rx_fclk     74.2
tx_clk      43.6
==========  ==================  ==========  =================

Off-track pins
--------------

The first detailed route left 209 ``RightWayOnGridOnly`` markers on M5, one at
each core-side pin on the top edge. The pins were spread evenly along the edge
and centred on it, so most stood between M5 tracks and half outside the die.
The lane floorplan now places every pin with ``-force_to_die_boundary``, which
puts it on the nearest free track and wholly inside the edge. The route then
closed with no marker.

Reset bypass muxes
------------------

The crossings check found ``rx_rst_n``, ``tx_rst_n`` and the reset handshake's
request register reaching ``rx_data_reg`` and the state synchronizers directly.
Synthesis had built the ``test_mode`` bypass mux of the lane-half reset
synchronizer as an OA222 whose third pair repeats both data inputs, so the raw
reset stays on the output gate even with ``test_mode`` at 0. The clock tree
stage now drops that consensus term (two muxes), and layout repairs keep the
logic as synthesized. With ``[[crossing]]`` entries for the Gray pointers, the
handshake levels, the toggles, the FIFO words and the resets, crossings passed
10 of 10 items.

Tx pin window
-------------

Repairs on estimated wires saw ``tx_fclk`` about 30 ps later than the routed
clock path, so they padded ``tx_data`` with hold buffers that broke setup
after extraction (-12.1 ps at SS). The ``tx_data`` paths and the forwarded
clock's delay and port buffer are now left out of every repair, all 21 Tx pins
leave through BUFx2, and a buffer that placement had put on one bit is taken
out. The fixed delay cell was then chosen on sign-off's timing.

=======================  ==============  ==============  ==============  ==============
run                      setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======================  ==============  ==============  ==============  ==============
repairs on, HB2xp67      -12.1 (flow)    +7.9 (flow)     +3.0 (flow)
repairs off, HB2xp67     +19.9           -7.4            +13.8           +26.6
repairs off, HB1xp67     +16.8           +11.4           +13.0           +36.8
=======================  ==============  ==============  ==============  ==============

The data leads ``tx_fclk`` at the pins by about 35 ps at SS on the nominal
delays, more than the 20 ps of the plan, because a falling data edge leaves
the register about 10 ps sooner than a rising one. The slacks are the
measure: the window holds at both corners with 11 to 17 ps to spare.

In shift mode ``tx_fclk`` is timed as data against ``tx_clk``, and its fall,
launched by the falling edge, missed the 5 ns output budget by 206 ps. The
shift constraints now give the rise of ``tx_fclk`` its budget against the
rising edge of ``tx_clk`` and its fall against the falling edge.

Sign-off
--------

``signoff run signoff/lsi_lane.toml -j 4``:

===========  =============================================================
check        result
===========  =============================================================
routing      0 router markers, no opens or shorts; 84,325 um of wire
drc, lvs     pass; 0 markers beyond the stock blocks' 12,908
slack        setup +13.0 ps, hold +9.0 ps over both modes and corners
clocks       pass; port registers within 4.1 ps of the mean
equiv, rtl   pass
crossings    pass, 10 of 10
placement    19,480 cells, 3,095.8 um2, 61.4% of the core
bench        open, 48 errors in the top testbench's workload run
===========  =============================================================

coverage, mutants, gatesim, power and ir all rest on that workload run and
fail or cannot run with it. They are listed in ``signoff/pending``, so the
verdict is SIGNOFF OPEN and the lane is not signed off. The run took 30
minutes with four jobs.

Worst slack by clock on sign-off's extraction, with no negative slack
anywhere:

==========  ==============  =============  ==============  =============
clock       setup SS (ps)   hold SS (ps)   setup FF (ps)   hold FF (ps)
==========  ==============  =============  ==============  =============
core_clk    +72.1           +28.0          +201.2          +9.0
rx_fclk     +316.8          +47.9          +345.7          +14.3
tx_clk      +464.9          +34.2          +549.9          +12.0
tx_fclk     +16.8           +11.4          +13.0           +36.8
==========  ==============  =============  ==============  =============

Paths bounded by ``set_max_delay`` (the crossings and ``scan_en``) keep
+60.1 ps at SS.
