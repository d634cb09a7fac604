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
Each lane clock's insertion and skew count every register of that clock,
from its block pin, and tx_fclk's insertion is its arrival at its own pin.
The launch marker's path runs from the tx_clk pin to its first synchronizer
flip-flop and is given less the mean arrival of the lane's tx_data pins.
Skew is the spread of the mean of early and late arrival over the sinks.
Scan shift is timed with the shift constraints at 100 MHz, and scan_en
with the functional constraints, where it is free, at the core period.

=====  ======  ==============  =============  =============  ==============  =============  ===============  =============
lane   corner  Rx setup slack  Rx hold slack  Rx bit spread  Tx setup slack  Tx hold slack  Tx earliest bit  Tx latest bit
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============
0      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
1      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
2      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
3      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
4      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
5      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
6      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
7      SS      326.7           144.3          6.5            15.0            15.7           -44.7            15.4
0      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
1      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
2      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
3      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
4      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
5      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
6      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
7      FF      351.6           70.3           3.4            12.8            38.3           -17.1            12.6
limit          at least 0      at least 0     at most 100    at least 0      at least 0     at least -60     at most 60
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============

=====  ======  =================  ============  ================  ===========  =================  ==========================
lane   corner  rx_fclk insertion  rx_fclk skew  tx_clk insertion  tx_clk skew  tx_fclk insertion  marker path less data path
=====  ======  =================  ============  ================  ===========  =================  ==========================
0      SS      86.2               4.1           62.3              6.2          192.9              -33.4
1      SS      86.2               4.1           62.3              6.2          192.9              -33.4
2      SS      86.2               4.1           62.3              6.2          192.9              -33.4
3      SS      86.2               4.1           62.3              6.2          192.9              -33.4
4      SS      86.2               4.1           62.3              6.2          192.9              -33.4
5      SS      86.2               4.1           62.3              6.2          192.9              -33.4
6      SS      86.2               4.1           62.3              6.2          192.9              -33.4
7      SS      86.2               4.1           62.3              6.2          192.9              -33.4
0      FF      52.0               4.2           37.8              4.7          98.4               -18.4
1      FF      52.0               4.2           37.8              4.7          98.4               -18.4
2      FF      52.0               4.2           37.8              4.7          98.4               -18.4
3      FF      52.0               4.2           37.8              4.7          98.4               -18.4
4      FF      52.0               4.2           37.8              4.7          98.4               -18.4
5      FF      52.0               4.2           37.8              4.7          98.4               -18.4
6      FF      52.0               4.2           37.8              4.7          98.4               -18.4
7      FF      52.0               4.2           37.8              4.7          98.4               -18.4
limit          at most 350        at most 80    at most 350       at most 80   at most 350
=====  ======  =================  ============  ================  ===========  =================  ==========================

=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
chain  SS from scan_in, setup  SS from scan_in, hold  SS to scan_out, setup  SS to scan_out, hold  FF from scan_in, setup  FF from scan_in, hold  FF to scan_out, setup  FF to scan_out, hold
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
0      4743.5                  5055.1                 4665.9                 5175.6                4862.6                  5015.8                 4803.0                 5091.2
1      4769.4                  5027.8                 4642.3                 5191.2                4883.2                  4994.9                 4805.5                 5090.6
2      4786.4                  5081.3                 4672.1                 5225.2                4870.2                  5038.0                 4819.8                 5104.5
3      4800.7                  5084.1                 4671.5                 5230.1                4879.1                  5036.0                 4821.9                 5107.6
4      4636.5                  5145.8                 4570.5                 5259.4                4808.4                  5067.4                 4760.8                 5128.2
5      4650.0                  5129.2                 4500.9                 5309.5                4821.3                  5054.2                 4745.2                 5144.8
6      4671.1                  5178.7                 4518.5                 5359.4                4804.5                  5096.9                 4732.0                 5179.0
7      4681.2                  5185.8                 4578.5                 5316.1                4810.1                  5097.8                 4768.5                 5152.6
8      4525.7                  5240.2                 4409.9                 5387.8                4745.2                  5125.0                 4687.3                 5194.0
9      4558.7                  5205.0                 4364.6                 5426.3                4776.4                  5095.8                 4668.3                 5209.2
10     4558.5                  5269.7                 4436.8                 5426.0                4754.5                  5141.9                 4692.2                 5213.6
11     4573.8                  5271.9                 4467.3                 5410.2                4763.3                  5139.9                 4702.3                 5208.4
12     4415.2                  5329.0                 4402.0                 5413.9                4688.3                  5176.9                 4665.6                 5239.7
13     4440.2                  5304.7                 4416.3                 5394.6                4714.8                  5152.5                 4694.5                 5214.8
14     4480.4                  5335.9                 4370.6                 5482.0                4712.9                  5178.9                 4660.9                 5241.4
15     4497.2                  5335.2                 4376.2                 5484.1                4725.1                  5174.1                 4662.8                 5243.9
16     4450.2                  5325.6                 4422.6                 5403.7                4679.7                  5182.3                 4675.2                 5217.5
17     4444.5                  5317.1                 4410.9                 5412.7                4695.1                  5165.1                 4683.4                 5210.9
18     4378.5                  5419.7                 4228.8                 5597.1                4666.8                  5220.3                 4593.2                 5301.4
19     4393.3                  5418.4                 4261.5                 5575.7                4688.2                  5207.4                 4613.6                 5288.6
20     4482.9                  5283.1                 4451.0                 5376.5                4692.8                  5164.5                 4686.9                 5205.4
21     4456.1                  5312.9                 4454.8                 5366.4                4687.6                  5169.0                 4693.9                 5195.0
22     4274.2                  5503.2                 4148.1                 5663.8                4618.9                  5263.4                 4554.4                 5335.2
23     4276.7                  5515.9                 4199.0                 5627.6                4626.2                  5263.0                 4591.7                 5309.7
24     4455.4                  5302.4                 4463.5                 5393.0                4681.1                  5171.8                 4677.2                 5205.6
25     4495.4                  5262.7                 4471.2                 5375.3                4706.3                  5147.0                 4687.1                 5196.2
26     4230.9                  5545.0                 4054.5                 5742.2                4589.7                  5289.3                 4514.3                 5371.8
27     4211.9                  5569.2                 4102.8                 5707.4                4597.7                  5288.5                 4544.3                 5351.3
28     4435.4                  5322.7                 4491.1                 5336.3                4671.3                  5181.4                 4681.9                 5198.3
29     4499.1                  5264.2                 4461.9                 5360.7                4704.8                  5145.4                 4674.2                 5203.1
30     4180.1                  5583.7                 4112.4                 5697.1                4574.7                  5303.0                 4551.9                 5341.3
31     4140.4                  5632.9                 4108.6                 5706.2                4556.7                  5325.2                 4551.9                 5346.1
32     4864.5                  4963.3                 4593.1                 5235.8                4926.2                  4960.4                 4775.9                 5115.9
33     4730.8                  5064.9                 4532.4                 5289.7                4864.9                  5015.4                 4748.2                 5140.8
34     4665.0                  5122.0                 4447.1                 5355.1                4826.5                  5052.1                 4702.9                 5179.8
35     4611.4                  5165.2                 4426.1                 5402.4                4796.5                  5077.4                 4681.7                 5211.0
36     4482.1                  5298.3                 4489.0                 5342.9                4715.9                  5144.3                 4692.3                 5200.5
37     4671.2                  5005.3                 4554.5                 5143.0                4713.3                  4992.7                 4659.5                 5062.3
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          39.9    302.5   at least 0
func, worst register hold slack           27.8    8.0     at least 0
shift, worst register setup slack         4140.4  4556.7  at least 0
shift, worst register hold slack          27.8    8.0     at least 0
scan_en at the core period, setup slack   156.1   431.2   at least 0
scan_en at the core period, hold slack    182.5   129.0   at least 0
core_clk insertion, latest                405.7   258.3   at most 600
core_clk insertion, earliest              295.2   176.2
core_clk skew                             60.5    52.0    at most 100
core_clk trunk to a lane pin, latest      225.2   144.1   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
