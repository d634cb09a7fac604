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
0      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
1      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
2      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
3      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
4      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
5      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
6      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
7      SS      320.4           139.6          8.8            15.3            15.8           -45.2            15.8
0      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
1      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
2      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
3      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
4      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
5      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
6      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
7      FF      348.7           66.5           4.7            12.6            38.6           -17.2            13.2
limit          at least 0      at least 0     at most 100    at least 0      at least 0     at least -60     at most 60
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============

=====  ======  =================  ============  ================  ===========  =================  ==========================
lane   corner  rx_fclk insertion  rx_fclk skew  tx_clk insertion  tx_clk skew  tx_fclk insertion  marker path less data path
=====  ======  =================  ============  ================  ===========  =================  ==========================
0      SS      81.2               5.2           66.8              10.6         198.2              -35.2
1      SS      81.2               5.2           66.8              10.6         198.2              -35.2
2      SS      81.2               5.2           66.8              10.6         198.2              -35.2
3      SS      81.2               5.2           66.8              10.6         198.2              -35.2
4      SS      81.2               5.2           66.8              10.6         198.2              -35.2
5      SS      81.2               5.2           66.8              10.6         198.2              -35.2
6      SS      81.2               5.2           66.8              10.6         198.2              -35.2
7      SS      81.2               5.2           66.8              10.6         198.2              -35.2
0      FF      49.4               5.7           41.3              7.9          101.8              -21.1
1      FF      49.4               5.7           41.3              7.9          101.8              -21.1
2      FF      49.4               5.7           41.3              7.9          101.8              -21.1
3      FF      49.4               5.7           41.3              7.9          101.8              -21.1
4      FF      49.4               5.7           41.3              7.9          101.8              -21.1
5      FF      49.4               5.7           41.3              7.9          101.8              -21.1
6      FF      49.4               5.7           41.3              7.9          101.8              -21.1
7      FF      49.4               5.7           41.3              7.9          101.8              -21.1
limit          at most 350        at most 80    at most 350       at most 80   at most 350
=====  ======  =================  ============  ================  ===========  =================  ==========================

=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
chain  SS from scan_in, setup  SS from scan_in, hold  SS to scan_out, setup  SS to scan_out, hold  FF from scan_in, setup  FF from scan_in, hold  FF to scan_out, setup  FF to scan_out, hold
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
0      4717.4                  5082.1                 4657.0                 5177.5                4846.4                  5034.5                 4809.4                 5098.7
1      4747.4                  5052.8                 4629.5                 5209.5                4864.9                  5016.8                 4805.0                 5100.2
2      4718.8                  5146.4                 4633.2                 5262.3                4836.8                  5070.1                 4799.5                 5121.9
3      4747.1                  5121.8                 4701.6                 5214.9                4852.5                  5059.5                 4829.5                 5104.2
4      4607.1                  5174.0                 4500.0                 5308.6                4791.8                  5084.7                 4739.3                 5161.4
5      4628.0                  5152.0                 4464.5                 5338.9                4804.4                  5073.2                 4736.9                 5162.7
6      4635.6                  5216.9                 4535.3                 5344.3                4795.5                  5107.2                 4748.1                 5166.3
7      4648.8                  5203.6                 4619.1                 5283.8                4801.7                  5105.1                 4788.5                 5140.0
8      4528.6                  5237.4                 4441.1                 5365.8                4749.9                  5124.3                 4706.0                 5193.7
9      4525.5                  5235.9                 4423.9                 5375.5                4746.7                  5127.4                 4722.4                 5180.2
10     4477.5                  5347.2                 4407.6                 5448.4                4709.7                  5184.2                 4682.4                 5223.2
11     4530.8                  5299.9                 4487.5                 5390.0                4743.7                  5157.2                 4725.5                 5195.6
12     4470.3                  5297.7                 4386.5                 5439.9                4705.7                  5163.7                 4650.2                 5227.2
13     4490.6                  5277.9                 4458.6                 5375.4                4729.8                  5136.3                 4690.3                 5185.8
14     4420.3                  5394.9                 4324.6                 5522.8                4689.1                  5202.6                 4628.4                 5268.3
15     4434.1                  5383.4                 4428.3                 5446.0                4689.1                  5206.0                 4686.0                 5229.1
16     4428.7                  5335.5                 4423.8                 5404.8                4678.3                  5179.6                 4656.9                 5215.9
17     4521.8                  5245.0                 4425.7                 5414.6                4712.4                  5144.3                 4676.7                 5200.3
18     4306.2                  5489.4                 4234.2                 5595.5                4630.4                  5255.3                 4593.0                 5300.7
19     4347.0                  5453.0                 4318.8                 5533.9                4654.7                  5237.0                 4632.4                 5275.4
20     4470.0                  5276.8                 4426.9                 5389.2                4688.1                  5159.2                 4651.0                 5218.6
21     4501.2                  5261.7                 4432.5                 5391.9                4709.4                  5141.0                 4667.4                 5205.5
22     4191.4                  5586.7                 4057.4                 5740.9                4564.6                  5311.4                 4511.3                 5374.3
23     4224.1                  5558.0                 4201.3                 5633.0                4578.6                  5302.5                 4565.1                 5332.3
24     4499.2                  5254.9                 4450.4                 5367.8                4699.5                  5151.5                 4657.4                 5211.4
25     4505.4                  5248.6                 4448.4                 5367.9                4715.3                  5140.9                 4670.3                 5199.4
26     4167.5                  5608.7                 4053.1                 5743.0                4554.3                  5320.8                 4511.3                 5374.4
27     4183.8                  5589.1                 4142.9                 5680.4                4576.8                  5306.9                 4552.0                 5347.2
28     4466.4                  5290.1                 4447.7                 5366.5                4683.4                  5167.3                 4649.8                 5215.3
29     4453.1                  5296.8                 4420.9                 5383.9                4684.9                  5168.2                 4647.3                 5215.6
30     4067.4                  5691.8                 4206.0                 5625.8                4507.4                  5362.5                 4562.3                 5324.4
31     4037.9                  5713.4                 4062.2                 5747.4                4482.5                  5386.4                 4509.3                 5384.1
32     4850.8                  4977.9                 4685.5                 5161.4                4919.0                  4967.1                 4828.3                 5082.3
33     4840.0                  4975.8                 4586.0                 5254.8                4914.5                  4970.8                 4751.0                 5145.8
34     4745.1                  5060.9                 4444.0                 5359.9                4859.9                  5023.0                 4726.0                 5186.5
35     4621.9                  5156.8                 4531.2                 5330.9                4799.3                  5079.9                 4708.8                 5171.5
36     4519.6                  5254.7                 4454.5                 5404.8                4737.3                  5132.4                 4654.8                 5214.9
37     4638.5                  5032.6                 4590.7                 5117.0                4696.6                  5009.1                 4673.0                 5052.0
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          51.4    319.8   at least 0
func, worst register hold slack           24.2    6.4     at least 0
shift, worst register setup slack         4037.9  4482.5  at least 0
shift, worst register hold slack          24.2    6.4     at least 0
scan_en at the core period, setup slack   142.9   419.9   at least 0
scan_en at the core period, hold slack    139.4   102.5   at least 0
core_clk insertion, latest                397.5   245.6   at most 600
core_clk insertion, earliest              290.7   174.4
core_clk skew                             57.0    40.9    at most 100
core_clk trunk to a lane pin, latest      214.7   132.3   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
