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
0      4746.3                  5052.2                 4663.1                 5178.4                4850.1                  5026.7                 4830.9                 5095.6
1      4772.3                  5024.9                 4639.4                 5194.1                4870.8                  5005.8                 4833.3                 5095.0
2      4786.4                  5081.3                 4672.1                 5225.2                4870.2                  5038.0                 4819.8                 5104.5
3      4800.7                  5084.1                 4671.5                 5230.1                4879.1                  5036.0                 4821.9                 5107.6
4      4639.4                  5142.9                 4567.6                 5262.2                4796.0                  5078.3                 4776.9                 5121.0
5      4652.9                  5126.2                 4498.4                 5312.0                4808.8                  5065.1                 4761.6                 5137.4
6      4671.1                  5178.7                 4518.5                 5359.4                4804.5                  5096.9                 4732.0                 5179.0
7      4681.2                  5185.8                 4578.5                 5316.1                4810.1                  5097.8                 4768.5                 5152.6
8      4528.5                  5237.3                 4407.0                 5390.7                4732.8                  5135.9                 4703.5                 5186.8
9      4561.6                  5202.1                 4361.7                 5429.1                4764.0                  5106.7                 4684.5                 5201.9
10     4558.8                  5269.4                 4436.9                 5425.9                4754.7                  5141.8                 4692.3                 5213.6
11     4573.8                  5271.9                 4467.3                 5410.2                4763.3                  5139.9                 4702.3                 5208.4
12     4418.1                  5326.1                 4399.3                 5416.7                4675.8                  5187.8                 4661.4                 5212.1
13     4443.1                  5301.8                 4413.5                 5397.5                4702.3                  5163.4                 4690.3                 5187.2
14     4480.4                  5335.9                 4370.6                 5481.9                4712.9                  5178.9                 4660.9                 5241.4
15     4496.9                  5335.4                 4376.2                 5484.1                4725.0                  5174.3                 4662.8                 5244.0
16     4453.1                  5322.7                 4419.7                 5406.6                4667.3                  5193.3                 4677.8                 5196.6
17     4447.4                  5314.2                 4408.0                 5415.5                4682.7                  5176.0                 4685.9                 5190.0
18     4378.4                  5419.7                 4228.8                 5597.1                4666.8                  5220.4                 4593.2                 5301.4
19     4391.1                  5419.9                 4261.6                 5575.7                4687.2                  5208.3                 4613.6                 5288.6
20     4486.4                  5279.7                 4448.2                 5379.3                4680.7                  5175.1                 4689.5                 5184.5
21     4459.1                  5310.0                 4452.0                 5369.3                4675.2                  5179.9                 4696.5                 5174.1
22     4274.7                  5502.8                 4148.2                 5663.8                4619.2                  5263.1                 4554.4                 5335.2
23     4276.5                  5516.1                 4199.0                 5627.6                4626.2                  5263.1                 4591.7                 5309.7
24     4462.0                  5296.5                 4460.6                 5395.8                4670.3                  5181.0                 4682.5                 5187.5
25     4498.4                  5259.8                 4468.4                 5378.2                4693.9                  5157.9                 4692.4                 5178.2
26     4230.9                  5545.0                 4054.5                 5742.1                4589.7                  5289.3                 4514.3                 5371.8
27     4211.8                  5569.2                 4102.8                 5707.4                4597.7                  5288.5                 4544.3                 5351.3
28     4438.3                  5319.8                 4488.3                 5339.2                4658.8                  5192.3                 4687.2                 5180.2
29     4502.3                  5261.1                 4459.0                 5363.6                4692.5                  5156.2                 4679.5                 5185.1
30     4176.9                  5585.9                 4110.5                 5698.6                4573.4                  5304.2                 4551.1                 5342.1
31     4146.1                  5628.9                 4108.7                 5706.2                4559.0                  5323.1                 4551.9                 5346.1
32     4867.4                  4960.4                 4590.2                 5238.7                4913.8                  4971.3                 4797.0                 5113.7
33     4733.7                  5062.1                 4529.3                 5292.7                4852.4                  5026.3                 4764.2                 5133.7
34     4667.7                  5119.2                 4444.0                 5358.2                4814.0                  5063.1                 4718.9                 5172.7
35     4617.0                  5160.5                 4423.1                 5405.3                4785.3                  5087.2                 4684.2                 5190.3
36     4482.6                  5297.5                 4486.1                 5345.8                4702.6                  5156.4                 4694.9                 5179.6
37     4671.2                  5005.3                 4554.5                 5143.0                4713.3                  4992.7                 4659.5                 5062.3
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          39.9    290.0   at least 0
func, worst register hold slack           27.8    7.9     at least 0
shift, worst register setup slack         4146.1  4559.0  at least 0
shift, worst register hold slack          27.8    7.9     at least 0
scan_en at the core period, setup slack   159.0   418.8   at least 0
scan_en at the core period, hold slack    179.6   139.9   at least 0
core_clk insertion, latest                405.5   258.3   at most 600
core_clk insertion, earliest              296.1   176.6
core_clk skew                             57.5    50.6    at most 100
core_clk trunk to a lane pin, latest      225.2   144.1   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
