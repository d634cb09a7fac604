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
0      4743.5                  5055.1                 4666.0                 5175.6                4862.6                  5015.8                 4803.0                 5091.2
1      4769.5                  5027.8                 4642.3                 5191.2                4883.3                  4994.9                 4805.5                 5090.6
2      4786.4                  5081.3                 4672.1                 5225.2                4870.2                  5038.0                 4819.8                 5104.5
3      4800.7                  5084.1                 4671.5                 5230.1                4879.1                  5036.0                 4821.9                 5107.6
4      4636.5                  5145.9                 4571.1                 5258.9                4808.4                  5067.4                 4761.0                 5128.0
5      4649.4                  5129.8                 4501.2                 5309.2                4821.0                  5054.5                 4745.4                 5144.7
6      4671.1                  5178.7                 4518.5                 5359.4                4804.5                  5096.9                 4732.0                 5179.0
7      4681.2                  5185.8                 4578.7                 5316.0                4810.1                  5097.8                 4768.6                 5152.5
8      4525.6                  5240.3                 4410.0                 5387.7                4745.2                  5125.0                 4687.4                 5194.0
9      4557.8                  5205.7                 4363.3                 5427.3                4776.0                  5096.2                 4667.6                 5209.8
10     4558.8                  5269.5                 4437.3                 5425.7                4754.6                  5141.8                 4692.4                 5213.4
11     4573.8                  5271.9                 4468.6                 5409.2                4763.3                  5139.9                 4703.1                 5207.7
12     4416.1                  5328.3                 4403.4                 5412.8                4688.8                  5176.5                 4666.4                 5239.0
13     4440.2                  5304.6                 4416.3                 5394.5                4714.8                  5152.5                 4694.5                 5214.8
14     4479.7                  5336.4                 4370.6                 5481.9                4712.5                  5179.3                 4661.0                 5241.3
15     4497.3                  5335.1                 4372.2                 5487.5                4725.2                  5174.1                 4661.0                 5245.6
16     4450.3                  5325.6                 4423.8                 5402.1                4679.8                  5182.3                 4675.7                 5216.8
17     4444.6                  5317.2                 4410.7                 5412.8                4695.1                  5165.1                 4683.2                 5211.0
18     4378.5                  5419.7                 4230.8                 5595.6                4666.8                  5220.3                 4594.4                 5300.4
19     4394.6                  5417.4                 4267.1                 5571.6                4688.7                  5207.0                 4616.5                 5286.1
20     4483.8                  5282.3                 4456.9                 5370.8                4693.3                  5164.1                 4690.6                 5202.3
21     4453.5                  5315.5                 4465.5                 5356.7                4685.8                  5170.4                 4700.2                 5189.3
22     4275.2                  5502.4                 4150.2                 5662.8                4619.4                  5263.0                 4555.2                 5334.4
23     4276.9                  5515.8                 4210.2                 5619.2                4626.3                  5262.9                 4596.5                 5305.4
24     4460.2                  5298.5                 4475.2                 5382.9                4683.2                  5169.6                 4684.0                 5199.7
25     4495.6                  5262.6                 4473.2                 5373.9                4706.4                  5146.9                 4688.2                 5195.2
26     4231.9                  5544.2                 4053.0                 5743.3                4590.2                  5288.9                 4513.6                 5372.5
27     4212.4                  5568.8                 4105.8                 5705.1                4597.9                  5288.3                 4545.7                 5350.1
28     4435.6                  5322.7                 4497.3                 5331.0                4671.4                  5181.4                 4685.5                 5195.1
29     4500.3                  5263.3                 4466.9                 5355.9                4705.4                  5144.9                 4677.2                 5200.7
30     4177.4                  5585.7                 4136.1                 5678.5                4573.4                  5304.2                 4562.3                 5332.1
31     4144.4                  5630.1                 4112.4                 5703.3                4558.2                  5323.9                 4553.5                 5344.6
32     4865.0                  4962.9                 4592.9                 5236.0                4926.4                  4960.2                 4775.8                 5116.0
33     4723.9                  5069.8                 4537.7                 5285.4                4861.5                  5017.9                 4751.0                 5138.3
34     4669.2                  5119.9                 4446.2                 5355.8                4828.4                  5051.0                 4702.5                 5180.1
35     4612.2                  5165.2                 4446.3                 5384.6                4796.7                  5077.3                 4693.4                 5200.7
36     4477.6                  5302.4                 4489.0                 5343.0                4714.2                  5145.9                 4692.3                 5200.5
37     4671.2                  5005.3                 4554.5                 5143.0                4713.3                  4992.7                 4659.5                 5062.3
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          39.9    302.7   at least 0
func, worst register hold slack           27.8    7.9     at least 0
shift, worst register setup slack         4144.4  4558.2  at least 0
shift, worst register hold slack          27.8    7.9     at least 0
scan_en at the core period, setup slack   156.6   431.4   at least 0
scan_en at the core period, hold slack    182.0   128.8   at least 0
core_clk insertion, latest                402.7   256.6   at most 600
core_clk insertion, earliest              295.7   176.4
core_clk skew                             56.1    49.1    at most 100
core_clk trunk to a lane pin, latest      224.8   143.9   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
