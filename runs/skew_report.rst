Skew report
===========

Flat timing of the routed top with every lane's routed netlist and
extracted wires, one corner a session, with the functional constraints.
Figures are in ps. A star marks a figure over its limit.

The Rx bit spread is the spread of the 20 path delays from the pins to the
capture flip-flops, late and early delays each taken apart. The earliest
and latest Tx bits are the first and last switching of the 20 bits after
the tx_fclk rising edge at the pins, with the data early and the clock late
for the earliest and the other way round for the latest, so both carry the
variation of the shared tx_clk path that the slacks take off. The trunk is
the core_clk arrival at the first cells inside a lane, and insertion and
skew count every register and SRAM clock pin of the block, lanes included.

=====  ======  ==============  =============  =============  ==============  =============  ===============  =============
lane   corner  Rx setup slack  Rx hold slack  Rx bit spread  Tx setup slack  Tx hold slack  Tx earliest bit  Tx latest bit
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============
0      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
1      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
2      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
3      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
4      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
5      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
6      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
7      SS      321.7           149.5          7.1            8.6             12.2           -48.2            21.8
0      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
1      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
2      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
3      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
4      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
5      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
6      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
7      FF      348.4           71.9           4.2            10.4            37.7           -16.9            14.1
limit          at least 0      at least 0     at most 100    at least 0      at least 0     at least -60     at most 60
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============

====================================  =====  =====  ===========
figure                                SS     FF     limit
====================================  =====  =====  ===========
core_clk insertion, latest            409.9  255.6  at most 600
core_clk insertion, earliest          275.9  170.6
core_clk skew                         79.5   52.5   at most 100
core_clk trunk to a lane pin, latest  246.9  159.7  at most 300
====================================  =====  =====  ===========


SKEW REPORT PASS
