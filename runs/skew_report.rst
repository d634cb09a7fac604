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
0      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
1      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
2      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
3      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
4      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
5      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
6      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
7      SS      329.6           160.0          7.8            18.3            12.9           -47.7            12.4
0      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
1      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
2      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
3      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
4      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
5      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
6      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
7      FF      354.2           74.9           4.5            14.0            36.3           -19.2            11.5
limit          at least 0      at least 0     at most 100    at least 0      at least 0     at least -60     at most 60
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============

=====  ======  =================  ============  ================  ===========  =================  ==========================
lane   corner  rx_fclk insertion  rx_fclk skew  tx_clk insertion  tx_clk skew  tx_fclk insertion  marker path less data path
=====  ======  =================  ============  ================  ===========  =================  ==========================
0      SS      89.1               3.7           64.4              7.2          197.4              -50.2
1      SS      89.1               3.7           64.4              7.2          197.4              -50.2
2      SS      89.1               3.7           64.4              7.2          197.4              -50.2
3      SS      89.1               3.7           64.4              7.2          197.4              -50.2
4      SS      89.1               3.7           64.4              7.2          197.4              -50.2
5      SS      89.1               3.7           64.4              7.2          197.4              -50.2
6      SS      89.1               3.7           64.4              7.2          197.4              -50.2
7      SS      89.1               3.7           64.4              7.2          197.4              -50.2
0      FF      54.5               4.4           39.4              5.7          101.1              -26.3
1      FF      54.5               4.4           39.4              5.7          101.1              -26.3
2      FF      54.5               4.4           39.4              5.7          101.1              -26.3
3      FF      54.5               4.4           39.4              5.7          101.1              -26.3
4      FF      54.5               4.4           39.4              5.7          101.1              -26.3
5      FF      54.5               4.4           39.4              5.7          101.1              -26.3
6      FF      54.5               4.4           39.4              5.7          101.1              -26.3
7      FF      54.5               4.4           39.4              5.7          101.1              -26.3
limit          at most 350        at most 80    at most 350       at most 80   at most 350
=====  ======  =================  ============  ================  ===========  =================  ==========================

=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
chain  SS from scan_in, setup  SS from scan_in, hold  SS to scan_out, setup  SS to scan_out, hold  FF from scan_in, setup  FF from scan_in, hold  FF to scan_out, setup  FF to scan_out, hold
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
0      4751.7                  5051.4                 4621.9                 5226.8                4873.0                  5010.1                 4776.3                 5128.4
1      4789.7                  5016.8                 4644.4                 5213.7                4894.8                  4989.4                 4798.4                 5108.4
2      4727.9                  5130.5                 4649.3                 5249.8                4842.2                  5061.7                 4800.3                 5119.9
3      4782.8                  5100.3                 4682.2                 5235.4                4867.7                  5048.0                 4822.7                 5109.4
4      4627.1                  5158.8                 4523.0                 5313.6                4799.0                  5078.8                 4734.8                 5165.3
5      4672.0                  5119.0                 4538.0                 5306.4                4824.3                  5056.6                 4746.2                 5153.4
6      4587.5                  5245.8                 4543.9                 5338.8                4773.3                  5123.4                 4741.9                 5170.4
7      4642.4                  5218.5                 4589.4                 5314.3                4802.9                  5106.0                 4772.6                 5153.0
8      4438.3                  5337.0                 4439.1                 5379.2                4717.0                  5147.4                 4686.3                 5207.0
9      4597.0                  5178.5                 4365.8                 5446.9                4798.0                  5079.1                 4646.4                 5239.4
10     4521.2                  5302.7                 4412.9                 5452.3                4736.9                  5156.1                 4669.5                 5232.6
11     4550.7                  5294.8                 4469.8                 5416.2                4740.3                  5162.1                 4701.7                 5212.6
12     4451.4                  5324.4                 4392.5                 5454.6                4691.9                  5167.7                 4641.5                 5254.1
13     4450.4                  5322.1                 4424.3                 5438.1                4694.0                  5168.4                 4684.6                 5232.5
14     4419.8                  5387.7                 4355.0                 5498.7                4678.7                  5208.2                 4640.1                 5257.4
15     4496.4                  5339.4                 4368.7                 5502.6                4722.5                  5178.1                 4644.0                 5261.5
16     4455.9                  5312.5                 4425.7                 5407.9                4701.5                  5168.0                 4675.0                 5220.4
17     4504.5                  5273.0                 4425.8                 5411.4                4732.5                  5136.4                 4682.7                 5212.5
18     4339.1                  5458.1                 4221.0                 5611.9                4631.3                  5248.8                 4559.5                 5325.2
19     4370.5                  5450.2                 4291.0                 5559.5                4654.1                  5238.2                 4633.6                 5275.9
20     4432.2                  5328.5                 4381.7                 5426.3                4698.7                  5164.7                 4636.7                 5240.9
21     4427.6                  5347.6                 4416.7                 5395.9                4679.6                  5176.2                 4662.8                 5216.5
22     4273.8                  5509.3                 4170.3                 5656.9                4614.6                  5265.6                 4535.3                 5346.6
23     4227.2                  5568.7                 4187.3                 5654.5                4573.1                  5307.3                 4551.0                 5342.3
24     4458.5                  5305.1                 4439.9                 5373.6                4705.2                  5152.4                 4650.9                 5223.3
25     4528.2                  5236.8                 4447.1                 5366.3                4730.5                  5128.7                 4665.1                 5211.6
26     4123.6                  5638.9                 4088.0                 5714.7                4516.2                  5347.9                 4532.0                 5356.7
27     4181.1                  5610.3                 4072.8                 5741.9                4532.5                  5339.9                 4518.0                 5375.5
28     4461.7                  5297.7                 4440.4                 5365.0                4705.5                  5151.6                 4642.9                 5228.0
29     4517.0                  5249.0                 4437.8                 5370.3                4736.1                  5124.7                 4649.9                 5219.9
30     4071.5                  5681.1                 4058.6                 5743.2                4500.9                  5363.5                 4515.8                 5370.9
31     4099.3                  5677.5                 4063.1                 5759.1                4494.1                  5373.9                 4482.3                 5405.6
32     4878.1                  4957.2                 4602.6                 5254.3                4935.0                  4956.6                 4787.0                 5117.9
33     4786.7                  5024.5                 4512.7                 5327.6                4886.9                  4998.5                 4724.5                 5173.8
34     4564.4                  5198.7                 4585.5                 5281.2                4774.4                  5098.4                 4759.0                 5148.1
35     4652.4                  5137.8                 4363.3                 5467.0                4808.2                  5072.4                 4661.4                 5236.1
36     4534.8                  5248.9                 4415.0                 5402.5                4745.1                  5129.0                 4650.0                 5229.9
37     4644.0                  5023.1                 4538.7                 5157.9                4700.7                  5003.7                 4651.7                 5069.0
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          14.1    302.9   at least 0
func, worst register hold slack           31.8    9.6     at least 0
shift, worst register setup slack         4071.5  4494.1  at least 0
shift, worst register hold slack          31.8    9.6     at least 0
scan_en at the core period, setup slack   225.9   468.5   at least 0
scan_en at the core period, hold slack    176.1   125.2   at least 0
core_clk insertion, latest                381.3   243.0   at most 600
core_clk insertion, earliest              278.5   163.1
core_clk skew                             56.1    51.3    at most 100
core_clk trunk to a lane pin, latest      199.3   126.4   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
