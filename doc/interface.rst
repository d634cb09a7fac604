Hirson-LSI interface
====================

Top ports
---------

``i`` runs from 0 to 7. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF.

===================  =====  ======  ============  ==========================================
port                 dir    width   clock         function
===================  =====  ======  ============  ==========================================
core_clk             in     1       -             core clock, 1,125 MHz
core_rst_n           in     1       async         core reset, active low
rx_fclk_i            in     1       -             forwarded Rx clock of lane i, up to 600 MHz
rx_rst_n_i           in     1       async         Rx reset of lane i, active low
rx_data_i            in     20      rx_fclk_i     Rx word of lane i, SDR, center-aligned
tx_clk_i             in     1       -             Tx clock of lane i, up to 600 MHz
tx_rst_n_i           in     1       async         Tx reset of lane i, active low
tx_data_i            out    20      tx_fclk_i     Tx word of lane i, SDR, edge-aligned
tx_fclk_i            out    1       -             forwarded Tx clock of lane i
pclk                 in     1       -             APB clock, 100 MHz
presetn              in     1       async         APB reset, active low
apb_psel             in     1       pclk
apb_penable          in     1       pclk
apb_pwrite           in     1       pclk
apb_paddr            in     12      pclk          byte address
apb_pprot            in     3       pclk          ignored
apb_pwdata           in     32      pclk
apb_pstrb            in     4       pclk
apb_prdata           out    32      pclk
apb_pready           out    1       pclk
apb_pslverr          out    1       pclk
axis_tvalid          in     1       core_clk
axis_tready          out    1       core_clk
axis_tdata           in     144     core_clk      slot bits 17:0 of lane i in 18i+17:18i
axis_tuser           in     16      core_clk      bit 2i valid of lane i, bit 2i+1 block flag
evt_strobe           out    16      core_clk      event strobes, one core cycle each
scan_en              in     1       -             scan shift enable
test_mode            in     1       -             bypasses the reset synchronizers
scan_in              in     38      chain clock   scan chain inputs
scan_out             out    38      chain clock   scan chain outputs
===================  =====  ======  ============  ==========================================

Scan chains 4i to 4i+3 are lane i's (two core_clk, one rx_fclk_i, one
tx_clk_i). Chains 32 to 36 are the top's core_clk chains and chain 37 its
pclk chain. No chain is longer than 2,000 flip-flops.

Event strobes
-------------

Each strobe is a pulse of one core cycle, enabled by its bit of ``EVT_MASK``.

========  ===============================================================
bit       event
========  ===============================================================
i         lane i started a super-block on its received stream
8 + i     lane i error: code or disparity error, lock lost or a dropped
          command
========  ===============================================================

AXI4-Stream generator input
---------------------------

A beat moves when ``axis_tvalid`` and ``axis_tready`` are both high. The
beat carries one slot for each lane whose valid bit is set; a lane whose
valid bit is clear takes nothing. ``axis_tready`` depends only on the lanes
whose valid bit is set in the offered beat: it is high when each of them has
room. A lane that does not select the generator drops the slots it is given.

APB4 port
---------

Registers are 32 bits at word addresses. A transfer completes after the
request has crossed into the core domain and back, so ``apb_pready`` is low
for several ``pclk`` cycles in every access phase. A write whose
``apb_pstrb`` is not ``4'b1111``, and any access to an address that is not
in the map, completes with ``apb_pslverr`` high and changes nothing; such a
read returns zero.

Register map
------------

=================  ============  ===================================
address            block         registers
=================  ============  ===================================
0x000 to 0x0FF     global        ID, EVT_MASK, SCRATCH
0x100 to 0x17F     link 0        link sequencer 0
0x180 to 0x1FF     link 1        link sequencer 1
0x400 + 0x80 i     lane i        lane registers, 0x00 to 0x3F
0x440 + 0x80 i     bank i        bank registers, 0x00 to 0x3F
=================  ============  ===================================

Global
~~~~~~

======  ==========  ======  ===========  =================================
offset  name        access  reset        fields
======  ==========  ======  ===========  =================================
0x000   ID          RO      0x4C530001   block identifier
0x008   EVT_MASK    RW      0x00000000   15:0 enable of each event strobe
0x00C   SCRATCH     RW      0x00000000   31:0 free
======  ==========  ======  ===========  =================================

Link sequencer (base 0x100 + 0x80 n)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==========  ======  ===========  =====================================================
offset  name        access  reset        fields
======  ==========  ======  ===========  =====================================================
0x00    LINK_CTRL   RW      0x000000F0   0 enable, 1 trim enable, 2 restart (reads 0),
                                         7:4 lane mask (bit k is lane 4n+k)
0x04    LINK_STATUS RO      0            2:0 state (0 idle, 1 wait, 2 count, 3 trim, 4 run),
                                         8 counts agree, 9 trim done,
                                         23:16 count mismatches, saturating
0x08    SCHED_SB    RW      0            15:0 super-block count of the next scheduled command
0x0C    SCHED_CMD   RW      0            write: 2:0 op (3 insert, 4 delete, 5 impair),
                                         15:8 fill count, 19:16 lane mask;
                                         read: 31 pending, other bits as written
0x10    FILL_BAND   RW      0x00001808   7:0 low level, 15:8 high level, in slots
0x20+4k TRIM_k      RO      0            15:0 signed trim in characters, 31:16 signed measured
                                         offset in core cycles, of lane 4n+k
0x30+4k DELAY_k     RW      0            13:0 delay of lane 4n+k in characters
======  ==========  ======  ===========  =====================================================

A write to SCHED_CMD while a command is pending is ignored. The command is
sent to the selected lanes when it is accepted and applies at the super-block
count in SCHED_SB.

Lane (base 0x400 + 0x80 i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==========  ======  ===========  =====================================================
offset  name        access  reset        fields
======  ==========  ======  ===========  =====================================================
0x00    LANE_CTRL   RW      0            0 enable, 1 mode (0 DP, 1 FRL), 2 source
                                         (0 Rx, 1 generator), 3 restart (reads 0)
0x04    LANE_STATUS RO      0            0 character lock, 1 block lock, 2 Tx ready,
                                         3 released, 15:8 elastic level
0x08    BLOCK_CFG   RW      0x00000463   7:0 BLOCK_LEN in slots, 11:8 SB_BLOCKS
0x0C    IMPAIR_CFG  RW      0            1:0 parity mode (0 pass, 1 recompute, 2 corrupt),
                                         2 move SR, 3 move SB, 15:8 marker move in
                                         characters, 31:16 corrupt mask
0x10    CODE_ERR    RO/W1C  0            15:0 code and disparity errors, saturating;
                                         any write clears
0x14    DROP_CNT    RO/W1C  0            15:0 dropped commands, saturating; any write clears
0x18    SB_COUNT    RO      0            15:0 super-block count
0x1C    UNDERRUN    RO/W1C  0            15:0 launch FIFO underruns, saturating; any write clears
======  ==========  ======  ===========  =====================================================

IMPAIR_CFG is staged. It takes effect on the lane when the link sequencer's
impair command applies.

Bank (base 0x440 + 0x80 i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===========  ======  ======  ============================================
offset  name         access  reset   fields
======  ===========  ======  ======  ============================================
0x00    BANK_STATUS  RO/W1C  0       15:0 parity errors, saturating; 16 covered
0x04    BANK_DELAY   RO      0       12:0 delay in force, in slots
======  ===========  ======  ======  ============================================

Lane partition ports
--------------------

Every core-side port of ``lsi_lane`` is registered inside the lane, and the
top registers it on its side too.

================  =====  =====  =========  ==================================================
port              dir    width  clock      function
================  =====  =====  =========  ==================================================
rx_fclk           in     1      -          Rx forwarded clock
rx_rst_n          in     1      async      Rx reset
rx_data           in     20     rx_fclk    Rx word
tx_clk            in     1      -          Tx clock
tx_rst_n          in     1      async      Tx reset
tx_data           out    20     tx_fclk    Tx word
tx_fclk           out    1      -          forwarded Tx clock
core_clk          in     1      -          core clock
core_rst_n        in     1      core_clk   core reset, already synchronized, synchronous use
bank_out_valid    out    1      core_clk   slot to the bank
bank_out_slot     out    19     core_clk
bank_in_valid     in     1      core_clk   delayed slot from the bank
bank_in_slot      in     19     core_clk
gen_valid         in     1      core_clk   generator slot
gen_slot          in     19     core_clk
gen_room          out    1      core_clk   the lane can take generator slots
cfg_req           in     1      core_clk   register request, one cycle
cfg_write         in     1      core_clk
cfg_addr          in     6      core_clk   byte offset 0x00 to 0x3F
cfg_wdata         in     32     core_clk
cfg_ack           out    1      core_clk   register response, one cycle
cfg_rdata         out    32     core_clk
link_cmd_valid    in     1      core_clk   sequencer command
link_cmd_op       in     3      core_clk   see below
link_cmd_sb       in     16     core_clk   super-block count at which it applies
link_cmd_arg      in     16     core_clk
link_locked       out    1      core_clk   block lock
link_tx_ready     out    1      core_clk   Tx clock running, launch FIFO out of reset
link_released     out    1      core_clk   elastic reads released
link_level        out    7      core_clk   elastic level in slots
link_sb_count     out    16     core_clk   super-block count
link_sb_start     out    1      core_clk   super-block start seen by the tracker, one cycle
link_marker       out    1      core_clk   launch marker toggle, synchronized
link_cmd_drop     out    1      core_clk   a command was dropped, one cycle
evt_sb            out    1      core_clk   event: super-block start
evt_error         out    1      core_clk   event: error
scan_en           in     1      -
test_mode         in     1      -
scan_in           in     4      chain      chains 0 and 1 core_clk, 2 rx_fclk, 3 tx_clk
scan_out          out    4      chain
================  =====  =====  =========  ==================================================

Link commands
~~~~~~~~~~~~~

======  ===========  ===============================================================
op      name         action
======  ===========  ===============================================================
0       NOP
1       RELEASE      start elastic reads at the first slot of the next block
2       HOLD         stop elastic reads and send fill until the next RELEASE
3       INSERT       insert ``arg`` fill slots ahead of the first block marker of
                     super-block ``sb``
4       DELETE       delete up to ``arg`` fill slots between blocks during
                     super-block ``sb``
5       IMPAIR       apply the staged IMPAIR_CFG from super-block ``sb``
6       LOAD_COUNT   load ``arg`` as the super-block count at the next super-block
                     start
7       HALF         set the half-slot shift to ``arg[0]`` at super-block ``sb``
======  ===========  ===============================================================

The timed commands (INSERT, DELETE, IMPAIR and HALF) act on the read side of
the elastic buffer, where the super-block count of each slot is known.
