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
0      4746.0                  5052.6                 4663.5                 5178.1                4850.2                  5026.7                 4830.9                 5095.6
1      4772.0                  5025.2                 4639.8                 5193.7                4870.8                  5005.8                 4833.3                 5095.0
2      4786.4                  5081.3                 4672.1                 5225.2                4870.2                  5038.0                 4819.8                 5104.4
3      4800.7                  5084.1                 4671.5                 5230.1                4879.1                  5036.0                 4821.9                 5107.6
4      4637.7                  5144.2                 4568.3                 5261.7                4795.4                  5078.9                 4777.1                 5120.9
5      4652.6                  5126.6                 4498.5                 5311.9                4808.9                  5065.1                 4761.5                 5137.5
6      4671.1                  5178.7                 4518.3                 5359.6                4804.5                  5096.9                 4731.9                 5179.0
7      4681.2                  5185.9                 4578.4                 5316.2                4810.0                  5097.8                 4768.5                 5152.6
8      4526.6                  5238.9                 4407.2                 5390.5                4731.9                  5136.8                 4703.5                 5186.8
9      4561.0                  5202.7                 4359.8                 5430.8                4763.9                  5106.9                 4683.2                 5203.1
10     4558.8                  5269.5                 4437.0                 5425.8                4754.6                  5141.8                 4692.3                 5213.5
11     4575.2                  5271.0                 4466.7                 5410.8                4763.9                  5139.3                 4701.8                 5208.8
12     4418.1                  5326.1                 4399.3                 5416.7                4676.0                  5187.6                 4661.3                 5212.3
13     4443.1                  5301.8                 4413.8                 5397.2                4702.5                  5163.3                 4690.3                 5187.3
14     4480.3                  5335.9                 4370.4                 5482.1                4712.9                  5178.9                 4660.8                 5241.5
15     4496.9                  5335.4                 4375.1                 5485.0                4725.0                  5174.3                 4662.3                 5244.4
16     4454.5                  5321.4                 4421.1                 5405.1                4668.2                  5192.4                 4678.2                 5196.1
17     4449.2                  5312.8                 4408.9                 5414.9                4683.8                  5175.0                 4686.3                 5189.8
18     4378.6                  5419.6                 4229.7                 5596.5                4666.8                  5220.3                 4593.7                 5301.0
19     4389.8                  5420.9                 4262.8                 5574.8                4686.7                  5208.7                 4614.1                 5288.1
20     4486.1                  5280.0                 4453.6                 5374.1                4680.7                  5175.2                 4692.8                 5181.9
21     4458.5                  5310.6                 4459.8                 5362.4                4675.0                  5180.0                 4701.1                 5170.2
22     4274.7                  5502.8                 4152.3                 5660.9                4619.2                  5263.2                 4556.1                 5333.6
23     4272.3                  5519.3                 4202.3                 5624.8                4624.1                  5264.9                 4593.1                 5308.5
24     4462.8                  5295.8                 4467.4                 5389.9                4670.9                  5180.5                 4686.0                 5184.4
25     4498.4                  5259.8                 4470.4                 5376.7                4694.0                  5157.7                 4693.4                 5177.3
26     4230.5                  5545.4                 4050.4                 5745.3                4589.5                  5289.5                 4512.4                 5373.5
27     4210.4                  5570.2                 4104.0                 5706.5                4597.1                  5289.1                 4544.9                 5350.9
28     4438.1                  5320.1                 4491.9                 5336.1                4658.9                  5192.3                 4689.3                 5178.5
29     4503.2                  5260.3                 4460.4                 5362.7                4693.2                  5155.6                 4680.2                 5184.8
30     4176.5                  5586.2                 4121.3                 5690.5                4573.3                  5304.3                 4555.0                 5338.3
31     4144.0                  5630.5                 4108.2                 5706.8                4557.9                  5324.1                 4551.6                 5346.3
32     4866.7                  4961.1                 4589.9                 5239.0                4913.7                  4971.4                 4796.6                 5114.2
33     4733.4                  5062.1                 4514.8                 5304.3                4852.6                  5026.1                 4754.9                 5141.8
34     4675.6                  5113.0                 4443.6                 5358.6                4818.5                  5059.4                 4718.3                 5173.3
35     4616.7                  5160.6                 4435.2                 5394.5                4785.5                  5087.0                 4691.3                 5184.0
36     4479.6                  5300.2                 4486.1                 5345.8                4701.4                  5157.1                 4694.7                 5179.8
37     4671.2                  5005.3                 4554.5                 5143.0                4713.3                  4992.7                 4659.5                 5062.3
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          27.7    290.0   at least 0
func, worst register hold slack           27.8    7.9     at least 0
shift, worst register setup slack         4144.0  4557.9  at least 0
shift, worst register hold slack          27.8    7.9     at least 0
scan_en at the core period, setup slack   159.1   419.1   at least 0
scan_en at the core period, hold slack    180.3   140.0   at least 0
core_clk insertion, latest                406.0   261.6   at most 600
core_clk insertion, earliest              296.0   176.5
core_clk skew                             57.3    53.6    at most 100
core_clk trunk to a lane pin, latest      224.7   143.8   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
