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
0      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
1      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
2      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
3      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
4      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
5      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
6      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
7      SS      324.0           146.1          5.6            15.8            15.7           -45.3            15.2
0      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
1      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
2      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
3      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
4      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
5      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
6      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
7      FF      349.6           70.2           4.2            13.2            37.8           -17.9            12.4
limit          at least 0      at least 0     at most 100    at least 0      at least 0     at least -60     at most 60
=====  ======  ==============  =============  =============  ==============  =============  ===============  =============

=====  ======  =================  ============  ================  ===========  =================  ==========================
lane   corner  rx_fclk insertion  rx_fclk skew  tx_clk insertion  tx_clk skew  tx_fclk insertion  marker path less data path
=====  ======  =================  ============  ================  ===========  =================  ==========================
0      SS      79.8               8.3           64.2              8.7          194.8              -49.8
1      SS      79.8               8.3           64.2              8.7          194.8              -49.8
2      SS      79.8               8.3           64.2              8.7          194.8              -49.8
3      SS      79.8               8.3           64.2              8.7          194.8              -49.8
4      SS      79.8               8.3           64.2              8.7          194.8              -49.8
5      SS      79.8               8.3           64.2              8.7          194.8              -49.8
6      SS      79.8               8.3           64.2              8.7          194.8              -49.8
7      SS      79.8               8.3           64.2              8.7          194.8              -49.8
0      FF      51.5               8.3           39.2              6.5          100.0              -27.2
1      FF      51.5               8.3           39.2              6.5          100.0              -27.2
2      FF      51.5               8.3           39.2              6.5          100.0              -27.2
3      FF      51.5               8.3           39.2              6.5          100.0              -27.2
4      FF      51.5               8.3           39.2              6.5          100.0              -27.2
5      FF      51.5               8.3           39.2              6.5          100.0              -27.2
6      FF      51.5               8.3           39.2              6.5          100.0              -27.2
7      FF      51.5               8.3           39.2              6.5          100.0              -27.2
limit          at most 350        at most 80    at most 350       at most 80   at most 350
=====  ======  =================  ============  ================  ===========  =================  ==========================

=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
chain  SS from scan_in, setup  SS from scan_in, hold  SS to scan_out, setup  SS to scan_out, hold  FF from scan_in, setup  FF from scan_in, hold  FF to scan_out, setup  FF to scan_out, hold
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================
0      4718.9                  5077.9                 4692.6                 5208.5                4843.6                  5035.8                 4811.1                 5084.1
1      4771.2                  5030.2                 4684.4                 5213.8                4876.1                  5004.0                 4809.4                 5085.6
2      4722.1                  5145.3                 4621.3                 5268.6                4838.4                  5068.4                 4787.6                 5129.1
3      4798.0                  5084.8                 4671.8                 5232.5                4878.1                  5036.5                 4816.7                 5109.0
4      4623.5                  5157.3                 4523.3                 5323.8                4798.4                  5077.0                 4743.0                 5144.6
5      4651.0                  5130.1                 4510.8                 5327.3                4818.1                  5057.7                 4740.9                 5146.9
6      4610.4                  5239.4                 4546.6                 5340.1                4775.3                  5124.9                 4751.2                 5161.4
7      4693.7                  5173.6                 4545.9                 5341.0                4819.0                  5089.5                 4744.2                 5170.5
8      4529.8                  5232.8                 4415.3                 5384.9                4747.2                  5123.2                 4697.6                 5191.7
9      4568.7                  5196.6                 4544.6                 5277.4                4776.8                  5095.7                 4743.9                 5145.3
10     4501.4                  5328.4                 4414.0                 5447.0                4726.3                  5169.0                 4690.0                 5216.1
11     4589.1                  5258.5                 4462.0                 5407.7                4773.5                  5130.3                 4713.4                 5199.4
12     4504.2                  5273.3                 4372.1                 5421.2                4714.9                  5150.1                 4668.6                 5214.7
13     4416.5                  5345.0                 4453.8                 5351.5                4684.9                  5178.0                 4704.9                 5181.1
14     4404.2                  5411.1                 4344.6                 5512.5                4670.9                  5218.5                 4634.9                 5260.4
15     4466.0                  5360.3                 4345.7                 5507.5                4706.8                  5190.1                 4641.3                 5260.1
16     4426.5                  5327.2                 4426.0                 5374.9                4650.4                  5198.9                 4695.5                 5192.0
17     4506.4                  5256.6                 4419.5                 5389.1                4707.6                  5158.1                 4681.4                 5201.2
18     4314.8                  5481.1                 4208.9                 5627.4                4642.2                  5244.6                 4554.7                 5328.1
19     4401.3                  5413.6                 4260.4                 5574.7                4684.1                  5210.6                 4611.3                 5288.4
20     4476.5                  5285.6                 4419.5                 5379.9                4663.6                  5188.7                 4660.9                 5213.8
21     4521.6                  5225.7                 4426.2                 5375.7                4676.6                  5164.1                 4671.0                 5206.5
22     4191.1                  5581.2                 4069.4                 5727.5                4585.7                  5295.3                 4530.5                 5358.1
23     4242.9                  5547.8                 4171.0                 5651.7                4603.8                  5282.4                 4561.7                 5330.7
24     4422.4                  5342.1                 4406.0                 5389.2                4665.5                  5195.7                 4689.9                 5222.5
25     4451.2                  5301.3                 4413.1                 5392.3                4680.4                  5172.3                 4695.7                 5217.7
26     4130.3                  5636.6                 3987.8                 5797.4                4541.5                  5333.5                 4482.4                 5398.8
27     4186.4                  5594.8                 4059.6                 5738.3                4559.7                  5319.2                 4520.5                 5370.2
28     4424.0                  5326.9                 4418.3                 5375.3                4676.2                  5177.5                 4679.6                 5212.0
29     4466.1                  5295.3                 4419.4                 5379.0                4696.1                  5158.1                 4675.0                 5216.2
30     4055.3                  5700.8                 4000.3                 5787.5                4499.9                  5369.3                 4469.3                 5407.7
31     4153.2                  5621.8                 4020.9                 5776.9                4554.7                  5325.8                 4471.0                 5409.5
32     4856.7                  4972.1                 4623.5                 5229.4                4918.3                  4969.0                 4785.6                 5102.0
33     4825.0                  4987.1                 4494.9                 5336.0                4908.0                  4973.1                 4719.6                 5161.5
34     4603.1                  5185.2                 4526.6                 5297.9                4781.0                  5092.1                 4748.5                 5144.1
35     4614.2                  5160.6                 4459.6                 5363.6                4793.6                  5082.4                 4690.2                 5188.5
36     4479.5                  5277.1                 4401.8                 5407.6                4724.3                  5144.2                 4657.4                 5234.9
37     4639.0                  5032.1                 4583.9                 5123.5                4696.9                  5009.1                 4669.2                 5055.5
=====  ======================  =====================  =====================  ====================  ======================  =====================  =====================  ====================

========================================  ======  ======  ===========
figure                                    SS      FF      limit
========================================  ======  ======  ===========
marker less data path, spread over lanes  0.0     0.0     at most 40
func, worst register setup slack          17.5    283.9   at least 0
func, worst register hold slack           28.7    8.4     at least 0
shift, worst register setup slack         4055.3  4499.9  at least 0
shift, worst register hold slack          28.7    8.4     at least 0
scan_en at the core period, setup slack   134.9   415.6   at least 0
scan_en at the core period, hold slack    186.5   134.5   at least 0
core_clk insertion, latest                399.6   247.5   at most 600
core_clk insertion, earliest              300.6   178.8
core_clk skew                             50.1    39.2    at most 100
core_clk trunk to a lane pin, latest      204.0   127.6   at most 300
========================================  ======  ======  ===========


SKEW REPORT PASS
