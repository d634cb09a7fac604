Hirson-LSI interface
====================

This is what is seen at the ports and registers of ``hirson_lsi`` and of its
lane partition ``lsi_lane``. The behaviour behind them, the sizes and the
margins are in the Hirson-LSI specification.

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
apb_pstrb            in     4       pclk          must be ``4'hF`` on writes
apb_prdata           out    32      pclk
apb_pready           out    1       pclk
apb_pslverr          out    1       pclk
axis_tvalid          in     1       core_clk
axis_tready          out    1       core_clk      registered, high while the input has a free entry
axis_tdata           in     144     core_clk      slot bits 17:0 of lane i in 18i+17:18i
axis_tuser           in     16      core_clk      bit 2i valid of lane i, bit 2i+1 block flag
evt_strobe           out    16      core_clk      event strobes, one core cycle each
scan_en              in     1       -             scan shift enable
test_mode            in     1       -             bypasses the reset synchronizers
scan_in              in     38      chain clock   scan chain inputs
scan_out             out    38      chain clock   scan chain outputs
===================  =====  ======  ============  ==========================================

Scan chains 4i to 4i+3 are lane i's: 4i and 4i+1 on ``core_clk``, 4i+2 on
``rx_fclk_i`` and 4i+3 on ``tx_clk_i``. Chains 32 to 36 are the top's
``core_clk`` chains and chain 37 its ``pclk`` chain. The top's own chains
hold at most 2,000 flip-flops each. A lane has only four chain ports, so its
two ``core_clk`` chains hold about 2,010 flip-flops each. ``scan_en`` and ``test_mode`` are 0 in functional operation.

``tx_fclk_i`` runs while lane i is enabled and its Tx side is out of reset
and ready, and is stopped low otherwise. The launch registers clear only at
the third ``tx_clk_i`` edge after a reset reaches them (see the
specification's Resets), so at up to three edges after ``tx_clk_i`` first
starts, and after a Tx reset begins, ``tx_fclk_i`` can pulse with any
``tx_data_i``. ``tx_data_i`` carries the fill word
``20'hAAAAA`` whenever ``tx_fclk_i`` is stopped, from a start until the launch
FIFO holds 16 words, and after an underrun until it holds 16 words again.
After ``LANE_CTRL.enable`` rises or ``LANE_CTRL.mode`` changes, the words
already in the launch FIFO leave first. They are up to 28 words encoded
before, in the mode then in force. After a reset they are fill, and after a
disable they are the last words of the stream that the lane was sending.

Event strobes
-------------

Each strobe is a pulse of one core cycle, enabled by its bit of ``EVT_MASK``.
A strobe leaves two core cycles after the lane reports the event.

========  ===============================================================
bit       event
========  ===============================================================
i         lane i started a super-block on its selected stream
8 + i     lane i error: code or disparity error, dropped command, elastic
          overflow or underflow, or a fall of character lock or block lock
========  ===============================================================

AXI4-Stream generator input
---------------------------

A beat moves when ``axis_tvalid`` and ``axis_tready`` are both high. The beat
carries one slot for each lane whose valid bit is set; a lane whose valid bit
is clear takes nothing. The input holds up to two beats in a skid buffer, and
``axis_tready`` is a register that is high while the buffer has a free entry,
so no path runs from the inputs to it. The oldest held beat goes on to its
lanes when every lane whose valid bit is set in it reports room, and beats
behind it wait. A beat therefore waits only for the lanes that are valid in
it, and a link that has no room holds the input only while one of its own
beats is at the head. The generator sets the valid bits
of all lanes of a link together. The generator may offer a link's beats at
any rate; room holds them back.

A lane reports room while its elastic buffer holds at most 52 slots, while the
buffer is held or waiting for its start count, while its Tx side is not ready
and while it selects the receiver. A lane that does not select the generator,
or whose Tx side is not ready, takes the slots it is given and drops them. A
slot reaches the lane three or more cycles after its beat is accepted.

APB4 port
---------

Registers are 32 bits at word addresses. One transfer is handled at a time. A
transfer completes after the request has crossed into the core domain, been
carried out and been acknowledged back, so ``apb_pready`` is low for several
``pclk`` cycles in every access phase. Every register takes 4 to 5
access-phase cycles, 5 to 6 ``pclk`` cycles per transfer with its setup phase.
A transfer whose setup phase follows the previous transfer with no idle cycle
takes one access-phase cycle more, while the previous acknowledge returns to
zero. A write has taken effect in its unit when ``apb_pready`` rises.

A write whose ``apb_pstrb`` is not ``4'hF``, and any access to an address that
is not in the map, completes with ``apb_pslverr`` high and changes nothing;
such a read returns zero. ``apb_pstrb`` is ignored on reads. A write to a
read-only register completes without error and changes nothing.

Register map
------------

=================  ============  ==========================================
address            block         registers
=================  ============  ==========================================
0x000 to 0x0FF     global        ID 0x000, EVT_MASK 0x008, SCRATCH 0x00C
0x100 + 0x80 n     link n        0x00 to 0x10 and 0x20 to 0x3C
0x400 + 0x80 i     lane i        0x00 to 0x1C
0x440 + 0x80 i     bank i        0x00 and 0x04
=================  ============  ==========================================

Every other address is unmapped, among them 0x004, link offsets 0x14 to 0x1C,
lane offsets 0x20 to 0x3C, bank offsets 0x08 to 0x3C, 0x200 to 0x3FF, 0x800
and above, and any address whose bits 1:0 are not zero.

Access types:

======  ====================================================================
type    meaning
======  ====================================================================
RW      read and write
RO      read only; a write completes and changes nothing
WC      a counter; any write clears it, whatever the written value
W1P     writing 1 starts a one-cycle action; the bit reads 0
======  ====================================================================

Counters saturate at ``0xFFFF`` and reset to 0.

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 56

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - LINK_CTRL
     - RW, W1P
     - 0x000000F0
     - 0 enable, 1 trim enable (0 starts the link with every bit offset and
       whole-slot trim at 0), 2 restart (W1P), 7:4 lane mask (bit k is lane
       4n+k). A write that changes enable or the lane mask, or sets restart,
       restarts the link. The specification's Restart and disable gives what
       each lane's pins carry then.
   * - 0x04
     - LINK_STATUS
     - RO
     - 0
     - 2:0 state (0 idle, 1 hold or wait, 2 count, 3 measure, set or check,
       4 arm or go, 5 run), 8 counts agree, 9 launch check passed, 23:16
       count mismatches, 31:24 start failures (three failed launch checks in
       a row). Both counts saturate at 255 and are cleared by reset only.
   * - 0x08
     - SCHED_SB
     - RW
     - 0
     - 15:0 super-block count for the next scheduled command
   * - 0x0C
     - SCHED_CMD
     - RW
     - 0
     - write: 2:0 op (3 insert, 4 delete, 5 impair), 15:8 fill count, 19:16
       lane mask (bit k is lane 4n+k). Read: 31 pending, 19:16, 15:8 and 2:0
       of the last accepted command. See below for when it is sent.
   * - 0x10
     - FILL_BAND
     - RW
     - 0x00002818
     - 7:0 low level, 15:8 high level, in slots
   * - 0x20 + 4k
     - TRIM_k
     - RO
     - 0
     - 4:0 bit offset b of lane 4n+k, 10:8 whole-slot trim W (0 to 4),
       31:16 offset O' of the last launch check from the reference lane in
       bits, signed, rounded to the nearest bit
   * - 0x30 + 4k
     - DELAY_k
     - RW
     - 0
     - 13:0 delay of lane 4n+k in characters

The reference lane is the lowest lane in the lane mask. A write to SCHED_CMD
with op 3, 4 or 5 while no command is pending is accepted: it takes the count
in SCHED_SB at that moment and sets pending. The command goes out in the run
state once its count less the reference lane's count is at most 3, as a signed
16-bit number, so a count already passed goes out at once and the lanes drop
it (an INSERT only once its super-block start has been read). An INSERT or
DELETE also waits, with pending still set, until every lane has applied the
last INSERT or DELETE of its kind, scheduled or compensation. Successive
scheduled commands of one kind therefore need increasing counts, because one
whose count is not later than the last one's goes out too late and its lanes
drop it. The command goes to the lanes in both its own and the link's lane
mask, with the fill count as its argument, and pending clears. A link restart
drops a pending command: it is sent to its lanes right after the HOLD, each
refuses it and counts a drop, and pending clears. While an INSERT or DELETE is
pending within 10 super-blocks of its count, and after it is sent until the
reference count is 4 past it, the sequencer orders no compensation.

TRIM_k holds the values of the last launch check and is cleared at a link
restart. The effective delay of a lane is DELAY_k clamped to 0 to 4,096 in
FRL and 0 to 8,192 in DP. It is 0 on the enabled lanes from a link restart
until the launch check has passed. In release 1.3 the banks of the other
lanes of the link are flushed over the same time, so BANK_DELAY reads 0 on
every lane of the link. The trim never enters the delay.

Lane (base 0x400 + 0x80 i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 56

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - LANE_CTRL
     - RW, W1P
     - 0
     - 0 enable, 1 mode (0 DP, 1 FRL), 2 source (0 Rx, 1 generator), 3 restart
       (W1P)
   * - 0x04
     - LANE_STATUS
     - RO
     - 0
     - 0 character lock, 1 block lock, 2 Tx ready, 3 released (armed or
       reading), 14:8 elastic level in slots (0 to 64)
   * - 0x08
     - BLOCK_CFG
     - RW
     - 0x00000463
     - 7:0 BLOCK_LEN in slots (0 means 256), 11:8 SB_BLOCKS (0 means 16).
       BLOCK_LEN times SB_BLOCKS must be at least 16 slots.
   * - 0x0C
     - IMPAIR_CFG
     - RW
     - 0
     - 1:0 parity mode (0 pass, 1 recompute, 2 corrupt, 3 as 1), 2 move SR,
       3 move SB, 7:4 reserved (read 0), 15:8 marker move in characters,
       31:16 corrupt mask
   * - 0x10
     - CODE_ERR
     - WC
     - 0
     - 15:0 code and disparity errors, one per character
   * - 0x14
     - DROP_CNT
     - WC
     - 0
     - 15:0 drops of timed commands, counted once per cycle: a command
       refused, a pending command whose super-block passed, a HOLD that
       cleared pending commands (one for all of them), an INSERT or
       DELETE replaced by a newer one, and an IMPAIR refused by a full
       parity stage
   * - 0x18
     - SB_COUNT
     - RO
     - 0
     - 15:0 super-block count
   * - 0x1C
     - UNDERRUN
     - WC
     - 0
     - 15:0 launch FIFO underruns

Writes to IMPAIR_CFG have no effect on the stream until an IMPAIR command
applies. The lane then takes the register's value with the first slot of the
command's super-block. After a reset, a ``LANE_CTRL.restart`` or a change of
``LANE_CTRL.mode`` the lane passes the stream unchanged until the next IMPAIR
command. A link restart keeps the IMPAIR_CFG settings in force.

Bank (base 0x440 + 0x80 i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 56

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - BANK_STATUS
     - WC, RO
     - 0x00010000
     - 15:0 parity errors (WC), 16 covered (RO), 17 pending (RO, release
       1.2), 18 fill_wait (RO, release 1.2). In release 1.1 covered is 1
       while the delay in force equals the programmed delay, and bits 17 and
       18 read 0.
   * - 0x04
     - BANK_DELAY
     - RO
     - 0
     - 12:0 ``lag``, the slots between the bank's write and read positions.
       In release 1.1 this is the delay in force.

The programmed delay is the bank delay in slots that the link sequencer
derives from DELAY_k. In release 1.2 a delay change moves only fill (see the
specification's Delay changes in release 1.2), and bits 16 to 18 follow it:

=====  =========  ===================================================================
bit    name       1 while (release 1.2)
=====  =========  ===================================================================
16     covered    pending and fill_wait are both 0. ``lag`` then equals the
                  programmed delay, and every slot that leaves the bank has it. It
                  rises when the first slot at the new delay leaves the bank, and
                  the Tx pins show that slot after the fixed return and launch
                  path. In DP it does not cover the half-slot part of a change
                  (see the specification's Delay range).
17     pending    a recorded gap slot of a raise, or the slot written at the
                  position of the last removal of a cut, has not yet been sent by
                  the read side
18     fill_wait  ``lag`` is above the programmed delay, or below it with no
                  recorded gap slot waiting to be sent. It clears as soon as
                  ``lag`` equals the programmed delay.
=====  =========  ===================================================================

During a raise BANK_DELAY keeps the old value until the read side reaches the
gap slot and then grows by one with each fill slot sent. During a cut it falls
by one with each removed slot, so it reaches the programmed delay while
pending is still 1.

Lane partition ports
--------------------

Every core-side port of ``lsi_lane`` is registered inside the lane, and the top
registers it on its side too.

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
bank_in_slot      in     19     core_clk   bit 18 is the block or launch flag
gen_valid         in     1      core_clk   generator slot
gen_slot          in     19     core_clk
gen_room          out    1      core_clk   the lane can take generator slots
cfg_req           in     1      core_clk   register request, one cycle
cfg_write         in     1      core_clk
cfg_addr          in     6      core_clk   byte offset 0x00 to 0x3F
cfg_wdata         in     32     core_clk
cfg_ack           out    1      core_clk   response, one cycle, 2 cycles after cfg_req
cfg_rdata         out    32     core_clk   read data with cfg_ack, else 0
link_cmd_valid    in     1      core_clk   sequencer command
link_cmd_op       in     3      core_clk   see Link commands
link_cmd_sb       in     16     core_clk   super-block count at which it applies
link_cmd_arg      in     16     core_clk
link_locked       out    1      core_clk   block lock
link_tx_ready     out    1      core_clk   Tx half running and Tx clock seen
link_released     out    1      core_clk   elastic buffer armed or reading
link_level        out    7      core_clk   elastic level in slots
link_sb_count     out    16     core_clk   super-block count
link_sb_start     out    1      core_clk   super-block start seen by the tracker, one cycle
link_marker       out    1      core_clk   launch marker toggle, synchronized
link_position     out    5      core_clk   bit position of the last flagged character
link_flag         out    1      core_clk   a flag was returned or an insertion started, one cycle
link_cmd_drop     out    1      core_clk   a command was dropped, one cycle
evt_sb            out    1      core_clk   event: super-block start
evt_error         out    1      core_clk   event: error
scan_en           in     1      -
test_mode         in     1      -
scan_in           in     4      chain      chains 0 and 1 core_clk, 2 rx_fclk, 3 tx_clk
scan_out          out    4      chain
================  =====  =====  =========  ==================================================

A word is marked when the first character of a flagged fill slot starts in
it, after the bit offset. ``link_marker`` toggles at the 4th ``core_clk``
edge after the ``tx_clk`` edge that launches a marked word (the 5th when the
first synchronizer stage resolves late), the same on every lane.
``link_position`` is that character's first bit in the word (0 to 19). It
changes with the toggle and holds until the next one. A Tx
reset returns both to 0 while ``link_tx_ready`` is low, and the sequencer
ignores marker changes while ``link_tx_ready`` is low. ``link_tx_ready``
falls after 31 core cycles without a ``tx_clk`` edge seen, and for one cycle
at a launch FIFO underrun. ``link_flag``
pulses in the cycle after the elastic read side returns a flagged fill slot
or the first fill slot of an insertion.

Link commands
~~~~~~~~~~~~~

======  ===========  ===============================================================
op      name         action
======  ===========  ===============================================================
0       LAUNCH       ``arg[15:14]`` selects MARK (0), BITS (1) or GO (2). MARK
                     starts a flag train. BITS sets the bit offset to
                     ``arg[4:0]`` and the whole-slot trim to ``arg[10:8]``. GO
                     starts the reads of an armed buffer at the
                     2 + W-th read after the read of flag ``arg[7:0]``
1       RELEASE      arm the held buffer at the super-block start ``sb``
2       HOLD         stop elastic reads and send fill until the next start, drop
                     the pending timed commands, end the flag train and set
                     the bit offset and whole-slot trim to 0
3       INSERT       insert ``arg`` fill slots (at most 56) ahead of the SB or SR
                     marker of super-block ``sb``
4       DELETE       delete the first ``arg`` fill slots of super-block ``sb``
5       IMPAIR       apply IMPAIR_CFG from the first slot of super-block ``sb``
6       LOAD_COUNT   load ``arg`` as the super-block count at the next super-block
                     start
7       HALF         set the DP half-slot shift to ``arg[0]`` at super-block ``sb``
======  ===========  ===============================================================

INSERT, DELETE, IMPAIR and HALF are timed. INSERT, IMPAIR and HALF act on the
read side of the elastic buffer, where the super-block count of each slot is
known, and DELETE on its write side. INSERT and DELETE with an argument of 0
withdraw the pending command of their kind, with no report. LAUNCH and HOLD
act on arrival, after the two check stages.
RELEASE is refused when the buffer is not held or ``sb`` is not later than
the lane's count, and GO when the buffer is not armed or flag ``arg[7:0]``
has already been returned, that is when ``arg[7:0]`` less the lane's last
flag number, modulo 256, is 0 or above 127. Each refusal is reported as a
drop. The sequencer sends its own timed commands for its reference lane's
count plus 3, and a scheduled command for its SCHED_SB count. A timed command
is refused when its count is not later than the lane's count, or when it
arrives while the buffer is held or a HOLD is pending. For INSERT the count
is compared with that of the oldest super-block start still in the buffer,
so an INSERT is refused only once its super-block start has been read.

Requests that meet
------------------

Where two requests can meet on one register, counter, buffer or port, the
outcome is as follows. Where no order is stated, the two requests do not
interact.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APB write to a register that only the sequencer writes: TRIM_k,
       LINK_STATUS
     - The write is ignored. The sequencer's values stand.
   * - SCHED_CMD write while a command is pending, including the cycle in
       which the pending command is sent
     - The write is ignored and completes without error. SCHED_CMD reads back
       the pending command. A write with an op other than 3, 4 or 5 is
       ignored the same way.
   * - SCHED_SB write while a command is pending
     - SCHED_SB changes. The pending command keeps the count it took when it
       was accepted.
   * - LINK_CTRL write in the same cycle as a sequencer state change (lock
       lost, counts compared, launch check done)
     - A write that changes enable or the lane mask, or sets restart, wins: one
       core cycle after the write it sends HOLD to all four lanes and starts
       the link again, or leaves it idle when disabled. Any other LINK_CTRL write changes only the trim
       enable, and the state change goes ahead with the value from before the
       write.
   * - DELAY_k write during a link start
     - The value is stored. The bank keeps delay 0 on the enabled lanes until
       the launch check has passed, and then takes the value in force in the
       cycle of ARM. A write after ARM reaches the bank as in the run state.
       In release 1.1 it moves that lane's data start by the change. In
       release 1.2 the bank holds only fill until the data start, so a raise
       moves the data start by the change, and a cut moves it by the fill
       slots removed before the data reaches the bank and takes the rest from
       the fill of the data stream. On a lane outside the lane mask release
       1.3 keeps the bank flushed, at BANK_DELAY 0, until the sequencer
       enters ARM, and the bank then raises to the new value by fill.
   * - IMPAIR_CFG write in the cycle in which an IMPAIR command applies
     - The lane takes the value from before the write. The new value waits for
       the next IMPAIR command.
   * - LANE_CTRL write that changes the mode
     - The bank's copy of the mode can change up to 4 core cycles before the
       lane's own register, so the bank's fill slots take the new format that
       much sooner.
   * - EVT_MASK write and an event in the same cycle
     - The mask in force when the event reaches the output register applies.
   * - Clearing write to CODE_ERR, DROP_CNT, UNDERRUN or BANK_STATUS while
       the counter increments
     - The count after the write is the increment of that cycle (1, or 2 for
       two character errors in one DP slot). No event is lost. The write does
       not change BANK_STATUS bits 16 to 18.
   * - APB access while the core is in reset
     - ``apb_pready`` stays low. The access is carried out after the reset
       ends, so a write lands after the reset values. An access that the
       core had carried out before the reset completes with its result.
   * - APB access during ``presetn``
     - The request is dropped. The core side may still complete an access that
       it had already started.

Link commands and the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two link commands ready in one cycle
     - The sequencer sends one command per cycle per link: HOLD, a scheduled
       command dropped by a restart, the start sequence's own commands
       (LOAD_COUNT, LAUNCH, RELEASE and its HALF), a scheduled command,
       compensation, HALF. The others wait for a later cycle.
   * - a timed command that arrives for a count already passed, for the
       lane's current count (for INSERT, a super-block start already read), or
       while the buffer is held or a HOLD is pending
     - The lane drops it, adds one to DROP_CNT, pulses its error event and
       ``link_cmd_drop``. From MEASURE on the link restarts.
   * - a timed command pending when a link restart sends HOLD
     - The HOLD drops every pending timed command of the lane and reports one
       drop if any was pending. An insertion already started completes. A
       scheduled command still held by the sequencer is sent into the held
       lanes and dropped there. No command waits for the reloaded count, and
       these drops, reported while the link waits, do not restart it again.
   * - a second timed command of the same kind while one is pending
     - The newer command replaces the older. A replaced INSERT or DELETE is
       reported as a drop as above. A replaced IMPAIR or HALF is neither
       applied nor counted. The sequencer sends no second INSERT or DELETE of
       a kind, other than a withdrawal, while one is pending in its lanes.
   * - a scheduled INSERT or DELETE and compensation
     - Each applies at its own count. The sequencer orders no compensation
       while a scheduled INSERT or DELETE is pending within 10 super-blocks of
       its count, nor until the reference count is 4 past it after it was
       sent, nor while a command of its kind is pending in the lanes. A
       scheduled command that finds a compensation command of its kind in
       the lanes waits until every lane has applied it. When its count is not
       later than the compensation's, the sequencer first withdraws the
       compensation from every lane with an argument of 0, and compensation
       is ordered again later.
   * - a pending command whose super-block passes without a match (after a
       LOAD_COUNT moved the count)
     - Dropped and reported as above when a later super-block start is read
       (INSERT, IMPAIR, HALF) or written (DELETE).
   * - two drops in one cycle
     - One pulse, and DROP_CNT adds one.
   * - INSERT, IMPAIR and HALF for the same super-block
     - The fill slots go first, then the marker slot with IMPAIR and HALF
       applied to it.
   * - INSERT and DELETE for the same super-block
     - Both apply, the deletion on the write side and the insertion on the
       read side.
   * - LOAD_COUNT that arrives in the cycle of a super-block start
     - That start counts on. The load applies at the next super-block start.
   * - RELEASE while armed or reading, or with a HOLD pending
     - Refused and reported as a drop, which restarts the link.
   * - MARK while a flag train runs
     - The train starts again at flag 0 with the next fill slot returned.
   * - BITS while the lane is reading
     - Applied. The stream moves by the change of the bit offset. The
       sequencer sends BITS only before GO.
   * - GO for a flag already returned, or to a lane that is not armed
     - Refused and reported as a drop, which restarts the link.
   * - HOLD before reading has started, or while reading
     - Before reading, the buffer returns to held at once. While reading, HOLD
       takes effect when the next block start reaches the read side.
   * - a slot written to a full buffer while reading, in a cycle with a read
     - The slot is dropped and counts as an elastic error. The write does not
       wait for the read of the same cycle.

Generator input and bank
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a beat during a rate change of one link
     - The changing link's lanes are not ready on the Tx side, so they report
       room and drop their slots. The beat is accepted when the other valid
       lanes have room, so the other link is not held.
   * - a beat with the valid bit of a lane in reset or restart
     - The beat waits at the head of the skid buffer until that lane reports
       room again. ``axis_tready`` falls once both entries are held.
   * - a beat for a lane that selects the receiver
     - Accepted. The lane drops its slot.
   * - a bank read and write of one word
     - The write takes the port. A word is read only in a cycle without a
       write and only after its own write was issued, so a read returns the
       data written. The read of a word reaches the SRAM before the write that
       reuses its address, at every delay up to 4,096 slots.
   * - a delay change and a slot in the same cycle
     - In release 1.1 the new delay applies to that slot. In release 1.2 the
       bank registers its comparison first, so the slot after it is the first
       that the change can use, as its gap slot or as a removed fill slot.
   * - a new delay while a change is in progress (release 1.2)
     - The change is retargeted (see the specification's Delay changes in
       release 1.2). A raise that holds at its gap slot stops holding as soon
       as ``lag`` is at or above the new value, so BANK_DELAY stops growing
       there. Bits 16 to 18 follow the new value as defined above.
   * - a link restart while a change is in progress (from release 1.2)
     - The enabled lanes' banks are flushed. From the first flushed slot
       BANK_DELAY reads 0, the change is cancelled, and pending and fill_wait
       read 0. In release 1.2 the lanes outside the lane mask are not flushed
       and keep their change. In release 1.3 they are flushed too, from the
       first flushed cycle, and after ARM their banks raise to DELAY_k by
       fill.
   * - a flush in a cycle without a slot at the bank (a link disable, a lane
       whose ``tx_clk`` is stopped, sparse slots at low rates)
     - In release 1.3 the flush acts in that cycle: BANK_DELAY reads 0, the
       slots in the bank are skipped, and the write and read positions step
       past one position that is never read. In release 1.2 it does nothing
       in that cycle, so a disable, whose flush lasts one cycle, leaves a bank
       at its delay when no slot arrives with it, and that bank drains its
       slots to the pins.
   * - a delay change on a stream with too little fill (release 1.2)
     - fill_wait stays 1, and BANK_DELAY moves only when fill comes. The
       specification's Limitations list the streams concerned.
   * - a launch-flagged fill slot during a change (release 1.2)
     - It can be the gap slot of a raise, and a cut can remove it. A removed
       flagged slot makes no launch marker at the pins.
   * - a cut and fill that the lane inserts or deletes (INSERT, DELETE,
       compensation) (release 1.2)
     - The bank does not tell the lane's fill from the source's. A cut
       removes inserted fill slots like any other whole fill slot, so a burst
       can reach the pins shorter by the slots removed, and a deletion leaves
       the cut fewer fill slots to remove.
   * - a launch FIFO write when full
     - The word is dropped. The demand threshold keeps the FIFO at most 28
       words full, so this does not happen in operation.
