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
0      4731.4                  5064.9                 4702.2                 5189.9                4869.9                  5010.4                 4797.7                 5098.5
1      4757.4                  5037.6                 4678.5                 5205.6                4890.5                  4989.5                 4800.1                 5097.9
2      4786.4                  5081.3                 4672.1                 5225.2                4870.2                  5038.0                 4819.8                 5104.5
3      4800.7                  5084.1                 4671.5                 5230.1                4879.1                  5036.0                 4821.9                 5107.6
4      4623.3                  5156.6                 4588.7                 5255.7                4815.2                  5062.5                 4755.4                 5135.5
5      4637.6                  5139.3                 4519.8                 5305.3                4828.4                  5048.9                 4740.1                 5151.8
6      4670.9                  5178.9                 4519.4                 5358.6                4804.4                  5097.0                 4732.5                 5178.5
7      4681.6                  5185.6                 4578.5                 5316.1                4810.3                  5097.7                 4768.5                 5152.6
8      4512.2                  5251.1                 4427.2                 5384.8                4751.7                  5120.4                 4681.6                 5201.6
9      4546.8                  5214.7                 4381.4                 5423.8                4783.8                  5090.4                 4662.1                 5217.2
10     4559.1                  5269.2                 4437.0                 5425.8                4754.8                  5141.6                 4692.3                 5213.5
11     4576.4                  5270.0                 4467.4                 5410.1                4764.6                  5138.7                 4702.5                 5208.3
12     4405.4                  5337.0                 4398.2                 5396.6                4696.8                  5170.4                 4651.3                 5242.2
13     4428.3                  5314.4                 4417.2                 5373.8                4722.1                  5147.1                 4682.3                 5215.4
14     4480.1                  5336.0                 4370.1                 5482.4                4712.8                  5179.0                 4660.6                 5241.7
15     4496.9                  5335.4                 4374.1                 5485.8                4725.0                  5174.3                 4661.9                 5244.8
16     4438.2                  5335.3                 4423.8                 5382.7                4687.1                  5176.9                 4670.0                 5224.6
17     4432.1                  5327.3                 4412.9                 5391.0                4702.2                  5159.8                 4678.7                 5217.6
18     4378.7                  5419.5                 4229.6                 5596.5                4666.9                  5220.2                 4593.6                 5301.0
19     4391.6                  5419.6                 4263.5                 5574.3                4687.4                  5208.1                 4614.5                 5287.8
20     4469.8                  5293.9                 4455.7                 5352.1                4699.4                  5159.8                 4683.9                 5210.6
21     4443.6                  5323.1                 4462.0                 5340.1                4694.7                  5163.8                 4692.0                 5199.1
22     4273.8                  5503.5                 4153.8                 5659.7                4618.6                  5263.7                 4556.7                 5333.0
23     4275.2                  5516.9                 4197.6                 5628.5                4625.7                  5263.4                 4591.0                 5310.4
24     4448.4                  5308.1                 4456.7                 5349.5                4690.7                  5164.1                 4676.3                 5208.8
25     4483.5                  5272.5                 4457.5                 5338.0                4713.6                  5141.6                 4682.3                 5202.9
26     4231.0                  5544.9                 4050.5                 5745.3                4589.8                  5289.3                 4512.4                 5373.5
27     4209.5                  5570.9                 4104.1                 5706.4                4596.7                  5289.4                 4544.9                 5350.8
28     4422.6                  5333.3                 4487.2                 5307.8                4678.1                  5176.5                 4677.4                 5204.7
29     4487.4                  5273.8                 4458.4                 5331.8                4712.2                  5139.9                 4670.0                 5209.4
30     4177.4                  5585.6                 4127.3                 5685.4                4573.6                  5304.0                 4558.6                 5335.4
31     4146.1                  5628.9                 4104.4                 5710.4                4559.0                  5323.1                 4548.5                 5348.8
32     4852.8                  4972.8                 4616.6                 5241.5                4933.7                  4954.8                 4769.3                 5124.3
33     4718.5                  5074.3                 4537.8                 5296.7                4872.3                  5009.7                 4734.5                 5155.5
34     4661.5                  5123.3                 4469.2                 5348.8                4839.6                  5040.8                 4699.1                 5185.8
35     4602.2                  5172.9                 4421.9                 5385.6                4805.2                  5070.7                 4682.7                 5232.5
36     4466.1                  5311.6                 4489.9                 5322.1                4721.8                  5140.2                 4690.8                 5211.8
37     4671.2                  5005.3                 4554.5                 5143.0                4713.3                  4992.7                 4659.5                 5062.3
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          39.9    310.0   at least 0
func, worst register hold slack           27.8    7.9     at least 0
shift, worst register setup slack         4146.1  4559.0  at least 0
shift, worst register hold slack          27.8    7.9     at least 0
scan_en at the core period, setup slack   144.2   438.6   at least 0
scan_en at the core period, hold slack    188.1   121.4   at least 0
core_clk insertion, latest                419.0   266.9   at most 600
core_clk insertion, earliest              295.9   176.4
core_clk skew                             68.7    58.3    at most 100
core_clk trunk to a lane pin, latest      224.9   143.9   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
