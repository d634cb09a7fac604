Hirson-LSI specification
========================

Hirson-LSI is the lane skew impairment unit of the video protocol
analyzer-generator. It sits in line between a source and a sink under test on
two four-lane links, link 0 on lanes 0 to 3 and link 1 on lanes 4 to 7. Each
lane arrives from the Rx PHY as 20-bit words on its own forwarded clock. It is
aligned and decoded into slots in the core clock domain, impaired, delayed in
its own delay bank, encoded again and launched to the Tx PHY on the lane's
transmit clock. A pattern generator can replace the received streams through an
AXI4-Stream input, and software programs the unit over APB4. The process is
ASAP7 and the core clock is 1,125 MHz (888.9 ps).

The lanes of one link share one Tx rate but their clocks have unknown phases,
so lane-to-lane skew is handled as a property of the link. The link starts,
counts super-blocks and compensates clock offsets as one, and each lane's
launch is measured and positioned to the bit before its data starts, so that
the skew at the Tx pins of every pair of lanes equals their programmed delay
difference to within the residual given in Launch residual, under half a
character.

Release 1.2 changes how a delay bank carries out a delay change on a running
lane, so that the change moves the stream only by fill (see Delay bank). It is
made as an ECO on the routed top of release 1.1, whose RTL and database are
rebuilt unchanged. It changes only the bank controllers, the link sequencers
and their wiring in the top, so the lane partition stays as released.

Release 1.3 flushes the bank of every lane of a link at a restart and at a
link disable, in the lane mask or not, and a bank applies a flush in every
cycle in which it is set, with or without a slot (see Restart and disable).
It changes only the bank controllers and the link sequencers. Where releases
differ, the text names the release.

The ports, registers and link commands are listed in the Hirson-LSI interface.
The hand-off views, pin placement and budgets for the chip are in the
Hirson-LSI integration notes.

Levels and size
---------------

================  ==========================================  ================  ===================
level             contents                                    planned cells     first synthesis
================  ==========================================  ================  ===================
``hirson_lsi``    eight delay banks (one 2048x39 SRAM each),  about 29,000 own  28,970 own,
                  channel stages, two link sequencers,                          8,261 registers
                  generator input, APB4 registers, event
                  strobes, reset control, eight ``lsi_lane``
``lsi_lane``      one lane, hardened once and placed eight    about 18,400 at   17,730, 4,202
                  times                                       ``EB_DEPTH`` 64   registers
================  ==========================================  ================  ===================

The planned sizes are the figures of the first synthesis. The first plan
estimated 22,000 cells per lane and 15,000 of the top's own before any RTL
existed. The lane's synthesis in its first full sign-off run gave 18,370
cells, so about 18,400 is planned, and the scrambler, descrambler, bit offset
and launch flags of this revision add a few hundred cells to it (an
estimate until they are synthesized).

The sizing parameter is ``EB_DEPTH`` of ``lsi_lane``, the elastic buffer depth
in slots. The lane came to 15,313 cells at 32 slots and 17,730 at 64, so each
slot costs about (17,730 - 15,313) / 32 = 75.5 cells, and the 22,000-cell
estimate would need about 32 + (22,000 - 15,313) / 75.5 = 121 slots.
``EB_DEPTH`` is 64, and that is the only supported value. The start (see Rx
skew), the generator room and the fill burst limit (see Elastic buffer depth
and margins) are derived for 64 slots, and the testbench runs at 64. A buffer
below about 42 slots can overflow at a start with no Rx skew at all. The top
instantiates ``lsi_lane`` without a parameter override, and synthesis keeps
the lane hierarchy.

Line format
-----------

Both link types carry characters in 20-bit words. The lane's bit stream is
sent least significant bit first, so ``rx_data[0]`` is the earliest bit of a
word and the first bit of a character is its bit 0.

DP characters are 8b/10b symbols. A 20-bit word holds two symbols, the earlier
in bits 9 to 0. A symbol is the usual ``abcdei fghj`` code with ``a`` in bit 0.
Running disparity is kept across symbols.

FRL characters are 18 bits wide, 16b/18b coded: a 2-bit header and a 16-bit
payload. On the line a character is the 18-bit value ``{payload, header}``
sent from bit 0. Header ``01`` marks a data character and ``10`` a control
character. Headers ``00`` and ``11`` are code errors. Nine 20-bit words carry
ten characters.

=============  ===========  ===========  ====================  ===================
link rate      lane clock   word period  slots per core cycle  characters per slot
=============  ===========  ===========  ====================  ===================
FRL 12 Gb/s    600 MHz      1.667 ns     0.593                 1
FRL 3 Gb/s     150 MHz      6.667 ns     0.148                 1
DP 8.1 Gb/s    405 MHz      2.469 ns     0.360                 2
DP 1.62 Gb/s   81 MHz       12.35 ns     0.072                 2
=============  ===========  ===========  ====================  ===================

The intermediate DP and FRL rates lie between these rows. An FRL character at
12 Gb/s lasts 18 bits, 1.5 ns.

Slots
-----

A slot is the unit of the core pipeline. It is 19 bits wide, and every
core-domain stage accepts one slot per lane in every core cycle without
stalling.

======  ==========================================================
bits    content
======  ==========================================================
18      block flag, set on the slot that holds the first character
        of a character block, or launch flag on a fill slot (see
        Launch flags)
17:0    FRL: one character ``{header[1:0], payload[15:0]}``
17:0    DP: two decoded characters, ``{k1, d1[7:0], k0, d0[7:0]}``,
        character 0 earlier
======  ==========================================================

Markers and fill
----------------

Every character block begins with a marker character. The first block of a
super-block begins with SB, or with SR when the scrambler is reset at that
super-block. The source under test places fill characters between blocks.

=======  =====================  ===============
name     FRL payload            DP symbol
=======  =====================  ===============
CB       ``16'h01FE``           K28.5 (``BC``)
SB       ``16'h02FD``           K28.1 (``3C``)
SR       ``16'h03FC``           K28.0 (``1C``)
FILL     ``16'h04FB``           K23.7 (``F7``)
=======  =====================  ===============

An FRL marker or fill is a control character with the payload given. In DP the
marker is character 0 of its slot on the received stream. A fill slot is
``{0, 2'b10, 16'h04FB}`` in FRL and ``{0, 1, F7, 1, F7}`` in DP. The launch
side's fill word, sent while no data is ready, is ``20'hAAAAA`` (D10.2 twice
in DP, which leaves the running disparity unchanged, and a clock pattern in
FRL).

Block structure
---------------

A character block holds ``BLOCK_LEN`` slots and a super-block holds
``SB_BLOCKS`` blocks. Both are lane registers, reset to 99 slots and 4 blocks
in either mode, so a DP link must program its own block length. A value of 0
means 256 slots or 16 blocks. FRL uses 99 slots, which is one RS(198,188)
codeword: the marker, 93 data characters and five parity characters. The
codeword covers the payload bytes of characters 0 to 93, high byte first, and
its ten parity bytes stand in the payloads of characters 94 to 98, the first
parity byte (the remainder coefficient of x^9) in the high byte of character
94. The code is over GF(2^8) with the polynomial ``x^8 + x^4 + x^3 + x^2 + 1``
and the generator ``(x - a^0)(x - a^1) ... (x - a^9)``, where ``a`` is ``2``.
DP has no parity.

At the reset block structure a super-block is 396 slots, which lasts 594 ns
(668 core cycles) in FRL at 12 Gb/s.

Scrambling
----------

The source scrambles the data characters of both link types, and the sink
descrambles them. The lane works on plain characters. It descrambles the
received stream right after decoding and scrambles the stream that it sends
right before encoding, so every fill that it inserts, deletes or adds through
a delay change is seen by its scrambler in the order in which it is sent.

Both link types use the same 16-bit LFSR with the polynomial
``x^16 + x^5 + x^4 + x^3 + 1`` and the reset value ``16'hFFFF``, on every
lane. One step gives the keystream bit ``s[15]`` and then sets
``s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}``. Bit i of a character's data,
bit 0 first, is XORed with the keystream bit of step i of that character.

=====================  ==========================  ==========================
character              DP (8b/10b)                 FRL (16b/18b)
=====================  ==========================  ==========================
data                   K flag 0, 8 bits XORed,     header ``01``, 16-bit
                       8 steps                     payload XORed, 16 steps
control                K flag 1, sent as it is,    header ``10``, sent as it
                       8 steps                     is, 16 steps
bad header             none                        ``00`` or ``11``, sent as
                                                   it is, 16 steps
SR                     K28.0, sent as it is, sets  payload ``16'h03FC``, sent
                       the LFSR to ``16'hFFFF``    as it is, sets the LFSR to
                       without a step              ``16'hFFFF`` without a step
=====================  ==========================  ==========================

The character after an SR therefore takes its keystream from ``16'hFFFF``.
FILL and the DP fill slot are control characters, so they advance the LFSR
like any other control character. The RS(198,188) codeword covers the plain
payload bytes, and its parity characters are data characters that are
scrambled like the others. The descrambler applies the same rules to the
received stream, so the parity in the core stream is plain as well. The
generator supplies plain characters. Until the first SR after character lock
the descrambler's state is unknown, so the data that the lane passes in that
time is wrong, as it is for a sink that has just locked.

The lane's scrambler restarts at every SR of the stream that it sends. What
the sink sees of each change that the lane makes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - at the sink
   * - fill inserted by INSERT, compensation or HALF 1
     - one more fill character. Both scramblers advance on it, so the data
       after it descrambles correctly.
   * - fill deleted by DELETE, compensation or HALF 0
     - the character is missing. Neither scrambler advances on it.
   * - SR moved later in its block
     - the SR stands N characters later. The scrambler restarts where the SR
       is sent and the sink restarts there too, so the data descrambles
       correctly. With parity mode 1 or 2 in force the codeword is
       recomputed over the moved characters, so the impairment shows only as
       a moved marker. With mode 0 the source's parity no longer fits the
       moved characters, and that codeword fails its check at the sink.
   * - launch FIFO underrun
     - fill words (``20'hAAAAA``) that the scrambler never saw. The lane
       reports its Tx side not ready for a cycle, and the link restarts.
   * - delay raised on a running lane, release 1.1
     - fill slots from the bank wherever the read side stands, inside a
       block too, then the stream continues. They are scrambled as they are
       sent, so the sink stays in step.
   * - delay cut on a running lane, release 1.1
     - the skipped slots are missing, SR included if one was skipped. The
       scrambler never saw them, so the sink stays in step.
   * - delay raised on a running lane, release 1.2
     - fill slots between two blocks, ahead of the gap slot that the raise
       recorded. They are scrambled as they are sent, so the sink stays in
       step.
   * - delay cut on a running lane, release 1.2
     - fill slots of the stream are missing, and nothing else. The scrambler
       never saw them, so the sink stays in step.
   * - parity recomputed or corrupted
     - the new parity, scrambled. A corrupted codeword fails its check at
       the sink and nothing else changes.

Lane pipeline
-------------

Capture and Rx FIFO
  ``rx_data`` is registered on ``rx_fclk`` and written into an 8-word
  asynchronous FIFO whose read side is in ``core_clk``. The pointers cross in
  Gray code through two-stage synchronizers. The read side takes a word in
  every core cycle, faster than ``rx_fclk`` can write, so the FIFO never
  fills. The ``rx_fclk`` domain holds only the capture register, the FIFO
  storage and write pointer, and the lane half of the reset handshake.

Aligner
  In DP the aligner searches the last two words, at each of the 20 bit
  positions, for a whole K28.1, K28.5 or K28.7 symbol of either disparity.
  A comma sets a candidate
  position, and a second comma at that position locks, with the comma in
  character 0. Two commas in a row at another position drop lock and lock
  again at the new position on its next comma. The whole symbol is matched
  because an invalid symbol such as ``0001111111`` holds the 7-bit comma one
  bit off, and two of them would otherwise move the alignment. In FRL every
  invalid header slips the character boundary by one bit while hunting, and
  64 valid headers in a row lock. In lock, the 16th invalid header in a window
  of 64 characters, or a slip request from the tracker, drops lock and slips
  one bit. Both modes drop lock after 256 core cycles without a word,
  which covers lane clocks that stop for a rate change. Only characters
  received in lock are passed on. Clearing ``LANE_CTRL.enable`` or changing
  ``LANE_CTRL.mode`` clears the aligner.

Decoder
  It decodes 8b/10b symbols with their running disparity, or checks FRL
  headers. The first symbol after character lock sets the running disparity.
  After a code error the running disparity is taken from the received
  sub-blocks, as for a valid code group. Code and disparity errors are
  counted per character, so a DP slot can add two to ``CODE_ERR``. An FRL
  character with a bad header passes unchanged.
  Only K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7 set the K flag.

Descrambler
  It follows the decoder and applies the rules of Scrambling to the received
  characters, so that everything from the source select to the bank carries
  plain characters.

Source
  ``LANE_CTRL.source`` selects the received slots or the generator's slots.
  Generator slots are dropped while the lane's Tx side is not ready.

Tracker
  It works after the source select, so generated streams are tracked like
  received ones. In generator mode a block starts at the slot's block flag,
  and SB or SR content there makes it a super-block start. Fill slots are
  passed with the flag clear and are not counted. While unlocked every marker
  starts a block. Lock needs two blocks of exactly ``BLOCK_LEN`` slots in a
  row and the super-block position, which an SB or SR marker gives. The
  position is lost when lock falls and at a CB marker that is off the timer's
  block start or stands where the timer expects a super-block start. Lock is
  thus taken at the later of the third marker and the first SB or SR marker,
  at most ``SB_BLOCKS`` + 2 blocks after the first marker of a clean stream,
  and never on CB markers alone, which could place the super-block some
  blocks off. In lock a block timer places the block and super-block starts,
  and a block start with the expected marker is good. A block start without
  it (no marker, a CB where SB or SR is due, or SB or SR where CB is due) and
  a marker off the timer's block start each count as a bad block, and two bad
  blocks without a good one between them drop lock. The timer keeps counting
  through lost lock. Lock returns at the second marker in a row at the
  timer's block start once an SB or SR marker has given the super-block
  position since the fall.
  The super-block count increments at every super-block start and loads
  ``LOAD_COUNT``'s argument at the first super-block start after the command.
  Character lock low clears block lock while the receiver is selected.

  While the receiver is selected and character lock is up without block lock,
  the fourth block period of the timer in a row without a marker sends the
  aligner a slip request. Fill is not counted, so an idle stream never slips.
  DP ignores the request, since a comma cannot align at a wrong position. In
  FRL it breaks a false header lock on a steady bit pair inside unscrambled
  payloads, where no marker ever decodes.

Elastic buffer
  ``EB_DEPTH`` (64) slots, written with every slot of the selected stream and
  read at the demand of the launch FIFO. The link sequencer arms it at a
  super-block count, starts its reads and orders its insertions and
  deletions. While the lane sends fill, the read side also sets the launch
  flags that the sequencer measures (see Launch measurement).

Impairment engine
  It moves SR and SB markers a programmed number of characters later in their
  block and shifts DP characters by half a slot for odd DP delays. It sends
  each slot to the bank and takes the delayed slot back.

Return path
  Behind the bank's return register the slots pass the parity stage, which
  in FRL passes, recomputes or corrupts the parity characters of each
  codeword, and then the scrambler. Both see the stream exactly as it will be
  sent, bank fill included.

Encoder and launch
  The encoder turns slots back into 8b/10b symbols or FRL characters, packs
  them into 20-bit words and delays the bit stream by the lane's bit offset.
  The 32-word launch FIFO crosses into ``tx_clk``. ``lane_tx_launch`` registers
  ``tx_data``, drives ``tx_fclk`` through a clock gate and a fixed delay, and
  toggles the launch marker when it launches a word that holds the start of a
  flagged fill slot.

Elastic buffer
~~~~~~~~~~~~~~

=========================  ==============  ==========================================
state                      reads return    writes
=========================  ==============  ==========================================
held (after reset, HOLD)   fill            kept, the oldest dropped when full
waiting for c              fill            kept, the oldest dropped when full, until
                                           the super-block start with the RELEASE
                                           count c is written, which empties the
                                           buffer and is stored as the oldest slot
armed                      fill            kept, from c on
reading                    slots in order  a slot that arrives at a full buffer is
                                           dropped
=========================  ==============  ==========================================

Every read demand is answered by exactly one slot one cycle later, a fill slot
when the buffer is not reading. An armed lane starts reading at the read that
GO names (see Release), and its first slot read is the super-block start c.
``link_released`` and ``LANE_STATUS.released`` are 1 while the buffer is armed
or reading, so only once c has been written. RELEASE moves a held buffer to
waiting in the cycle in which it is checked, so a timed command checked a
cycle later already finds the buffer out of held. An armed buffer that fills up before its reads start has lost
its super-block start, so it returns to held with an elastic error and a
drop report. A super-block start written with a count later than c in the
waiting state, which means that c was missed, does the same. INSERT puts its
fill ahead of the block start slot on the read side, ahead of the impairment
engine, so with a moved marker the fill stands ahead of the block start and
not ahead of the moved marker.

HOLD before reading has started returns the buffer to held at once. HOLD
while reading takes effect when the next block start reaches the read side,
so fill never cuts a block. When a HOLD takes effect, the read side also
turns the impairment engine's half-slot shift off with its next read, which
drops one fill character, so a held lane always sends with the shift off. An
overflow, or a read of an empty buffer while reading, is an elastic error.
RELEASE is refused, with a drop report, unless the buffer is held.

Timed commands (INSERT, DELETE, IMPAIR, HALF) are checked two cycles after
they reach the lane. A command is dropped and reported when its super-block
count is not later than the lane's current count, or when it arrives while
the buffer is held or a HOLD is pending. INSERT is checked against the count
of the oldest super-block start in the buffer instead, because it acts on
the read side, so it is dropped only once its super-block start has been
read. An armed buffer accepts them. A HOLD
drops every pending timed command with one report, so none waits across a
link restart for the reloaded count, and an insertion already started
completes. A report adds one to ``DROP_CNT`` and pulses the error event and
``link_cmd_drop``. One command of each kind can be pending, and a newer one
of the same kind replaces it. A replaced INSERT or DELETE is reported as a
drop, and a replaced IMPAIR or HALF is not. An INSERT or DELETE with
argument 0 withdraws the pending one of its kind without a report.
INSERT puts its fill slots on the
read side ahead of the SB or SR marker of super-block ``sb``, without
reading. DELETE removes the first ``arg`` fill slots of super-block ``sb`` as
they are written, so every lane removes the same slots whatever its read
timing. IMPAIR and HALF go with the first slot of super-block ``sb``. The read
side knows the count of each super-block start that it holds, so a
``LOAD_COUNT`` renumbers the super-blocks still in the buffer as well.

Launch flags
~~~~~~~~~~~~

MARK starts a flag train on the lane. The first fill slot that the read side
returns after the command's check stage is flag 0, and every 7th slot
returned after it is the next flag, numbered modulo 256. A flag is the block
flag (bit 18) set on a fill slot. A fill slot never carries the flag
otherwise, so a flagged fill slot passes the impairment engine, the bank (its
39-bit word needs no new bit), the parity stage and the scrambler unchanged,
and none of them takes it for a block start. The train runs until the reads
start, a HOLD or the next MARK. The lane pulses ``link_flag`` for each flag
that it returns. While reading, no slot is flagged, and the lane pulses
``link_flag`` when it starts an insertion.

Impairment engine
~~~~~~~~~~~~~~~~~

The marker settings of ``IMPAIR_CFG`` are taken with the first slot of the
IMPAIR command's super-block, so the marker of that super-block is already
moved.

An SB or SR marker at a block start, with its move enabled and a count N of at
least 1, is held back and re-inserted after the next N characters of its
block, which move up by one character. In FRL, N is clamped to
``BLOCK_LEN`` - 6 (93 at 99 slots), so a moved marker stays ahead of the
parity characters and the parity stage never overwrites it. If the block ends first, the marker is
re-inserted just before the next block start or fill character. The block flag
stays with the first character position of the block.

HALF with value 1 inserts one K23.7 fill character ahead of the first marker of
its super-block. HALF with value 0 removes the fill character ahead of that
marker. When that character is data, because a DELETE took the gap or the
source sends none, the engine removes the next fill character that it passes
instead, and a HALF 1 that comes first cancels that removal and inserts
nothing. With the shift on, DP characters are paired one character later and
a marker stands in character 1 of its slot. The slot flag then marks the slot
that holds the block's first character, in character 1.
When an IMPAIR of the same super-block moves the marker, HALF acts ahead of
the block's first character, where the marker stood before the move, as
INSERT does.

Parity stage
~~~~~~~~~~~~

The parity stage behind the bank finds its own place in the stream. A block
start is a returned slot with the block flag set that is not a fill slot.
Parity positions are counted from each block start over the characters that
are not fill, character 0 being the block's first. Parity mode 0 passes the
characters, 1 replaces the payloads of characters 94 to 98 with the
recomputed remainder, 2 does the same and XORs the corrupt mask into the
payload of character 94, and 3 acts as 1. Headers are never changed. DP has
no parity and the stage passes DP slots.

The parity settings travel through the bank with their blocks, so any number
of IMPAIR commands can wait there. When the read side applies an IMPAIR for
super-block ``sb``, the impairment engine takes the parity mode and corrupt
mask from ``IMPAIR_CFG`` together with the marker settings, and they hold
from block 0 of super-block ``sb``, the same codeword whose marker the engine
moves, until the next IMPAIR. For every FRL block of 99 slots or more that it
sends into the bank, the engine queues one bit for the parity stage: parity
replaced (mode 1 to 3) or passed, and a second bit that marks an inverted
mask. When parity is replaced, the engine writes the corrupt mask (0 in modes
1 and 3) into the payload of character 94, which the stage overwrites with the
remainder XOR that payload. A mask of ``16'h04FB`` is written inverted, as
``16'hFB04``, and the stage inverts it back, because a control character
carrying the fill payload would be taken for fill. Character 94 therefore never
looks like fill behind the engine, whatever its header. The engine counts
character 94 on its own output, and the bank adds and removes only fill, so
it is the character that the stage replaces. The stage takes one bit at each
block start of 99 slots or more, and the setting changes only there, so one
codeword is never split between two settings. The bank holds at most 4,096
slots, so fewer than 43 such blocks are in flight and the queue of 64
entries never wraps. A link restart flushes the banks, and the returned stream holds only
fill until super-block c, so RELEASE drops the queued bits of the flushed
blocks. The engine keeps the settings of the last IMPAIR applied, so they
hold from the new data start.

A block that is not 99 slots long is still counted from its block start.
Positions 94 to 98 of a longer block are replaced, and its characters from
99 on pass. A shorter block has no parity characters. In release 1.1 a delay
cut inside a block shortens it, so in modes 1 and 2 the stage writes its
parity over the characters that then stand at positions 94 to 98, and the
sink sees that codeword broken. In release 1.2 a delay change never adds or
removes a slot inside a block, so the codewords stay whole.

Bit offset and launch marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder's last stage delays the lane's bit stream by the bit offset b,
which the sequencer sets with BITS (0 to 19 in DP, 0 to 17 in FRL). Each word
sent is bits 20 - b to 39 - b of the pair formed by the word before it and
the new word. A change of b from b1 to b2 repeats the last b2 - b1 bits of the
previous word when b grows, or drops b1 - b2 bits when it shrinks, once, and
the stream then stays that many bits later or earlier. The sequencer changes
b only while the link sends fill. A change moves the character boundaries, so
a sink realigns on the next comma or header lock, as after any bit slip.

For a flagged fill slot the encoder finds the word in which the slot's first
character starts, after the bit offset, and that character's first bit p
(0 to 19) in that word. It sends the fill characters as usual. The word
carries a mark through the launch FIFO, and ``lane_tx_launch`` toggles the
launch marker when it launches a marked word. The position does not cross
into ``tx_clk``. The FIFO's core side keeps the positions of the marked words
it writes in an 8-entry queue, in launch order, and each change of the
synchronized toggle takes the oldest. A marked word comes at most every 6
words and the FIFO holds at most 28, so no more than 6 positions wait at
once. The toggle and its position reach the lane port in the same cycle, a
fixed number of ``tx_clk`` edges and core cycles after the word's launch,
the same on every lane.

Delay bank
----------

The bank of a lane is one 2048x39 single-port SRAM. Slots are paired by their
write position, which counts the slots written since reset, and a word is
written in the cycle after its odd slot arrives, as
``{parity, odd slot, even slot}`` with even parity. A write always takes the
port. A read is issued only in a cycle without a write, only for a word whose
write was issued in an earlier cycle, and at most one word ahead of the read
position, into a two-word read buffer. The read therefore always reaches the
SRAM before the write that reuses its address, even at a delay of 4,096
slots. Every word read is checked for parity.

=====  ================================================  ================================
stage  register                                          work in the cycle
=====  ================================================  ================================
1      input register (slot, valid, delay, lane mode,    pairing, write, read-ahead and
       and flush from release 1.2)                       delay decisions
2      SRAM request register, slot pipe                  SRAM access at the end
3      slot pipe, read buffer from the SRAM output       bypass and read-buffer mux
4      output register
=====  ================================================  ================================

Effective delays 0 to 3 are served from the stage-3 slot and a history of the
three slots before it. Delays 4 to 4,096 are served from the read buffer. The
SRAM output goes only into the read buffer, which is loaded only in the cycle
after a read. The bank never reads a word that was not written since reset,
so it never sends unwritten data and never counts a false parity error.

Every slot that enters the bank gives one slot out, in both releases, so a
delay change alters only the mix of stream and fill slots at the output.
``target`` is the bank delay in slots that the link sequencer sets, and
``lag`` is the number of slots between the write and read positions, which
``BANK_DELAY`` shows. Slot counts below are counted at the bank input. After
reset ``lag`` is 0, so the first delay acts as an increase.

Delay changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new delay applies to the slot at the bank input in the cycle in which the
new value arrives, wherever the read side stands.

=========================  =====================================================
change                     bank behaviour
=========================  =====================================================
increase D1 to D2          D2 - D1 fill slots while the read position holds, then
                           the next unsent slot
decrease to D2 <= 3        D1 - D2 slots skipped, no fill
decrease to D2 >= 4        4 fill slots while the read buffer refills, then delay
                           D2 (D1 - D2 + 4 slots skipped)
=========================  =====================================================

Four fill slots is the least that keeps one slot per cycle at the worst phase of
the writes. The fill and the skipped slots can fall inside a block.
``BANK_STATUS.covered`` is 1 while ``lag`` equals the delay.

Delay changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a delay change moves the stream only by fill. Where a raise
puts its fill and which slots a cut removes are both chosen on the write
side, where the slot stands in the input register, because for delays of 4
and more the slot at the read position is still in the SRAM when the choice
is due. The bank sorts slots by the fill slot of the lane's mode (see Markers
and fill):

==================  ================================================================
slot                definition
==================  ================================================================
whole fill slot     bits 17:0 equal the mode's fill slot (FRL ``{2'b10, 16'h04FB}``,
                    DP ``{1, F7, 1, F7}``), with bit 18 at either value
gap slot in FRL     a whole fill slot, or any slot with bit 18 set (a block start
                    or a launch-flagged fill slot)
gap slot in DP      a whole fill slot, a slot with bit 18 set whose character 0 is
                    fill (bits 8:0 equal to ``{1, F7}``), or a slot with bit 18 set
                    that follows a whole fill slot at the bank input
==================  ================================================================

The bank does not know whether the DP half-slot shift is on. With the shift
on, a flagged slot whose character 0 is data holds the last character of the
block before, so a DP block start counts as a gap slot only with fill ahead of
its marker. With the shift on, a gap of n fill slots reaches the bank as a
slot whose character 1 is fill, n - 1 whole fill slots, and the flagged slot
whose character 0 is fill and character 1 the marker.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - change
     - bank behaviour
     - complete when the read side sends
   * - raise, ``lag`` below ``target``
     - The write side records the write position P of the first gap slot
       that it writes while ``lag`` is below ``target`` and no earlier P
       waits to be sent. When the read side reaches P with ``lag`` below
       ``target``, it sends whole fill slots in its place and holds at P
       until ``lag`` equals ``target``, and then sends P. If it reaches P
       with ``lag`` at or above ``target``, or ``target`` falls to ``lag`` or
       below during the hold, it sends P at once and the rest of the
       difference proceeds as a cut. The inserted
       fill thus stands just ahead of a gap slot and never inside a block.
     - P
   * - cut, ``lag`` above ``target``
     - Each whole fill slot that arrives is removed on the write side, with
       or without a launch flag. A removed slot is not written and does not
       advance the write position, so ``lag`` falls by one, and the pairing
       and the SRAM port schedule stay as they are. No other slot is
       removed, and the read side does not jump.
     - the slot written at the position of the last removal, which is the
       first slot kept after it

A hold needs ``lag`` below ``target`` and a removal needs it above, so the two
never fall in one cycle. Without a retarget, a cut from D1 to D2 removes
D1 - D2 whole fill slots, and a raise from D1 to D2 inserts D2 - D1 fill
slots in one run. For delays 0 to 3 the history holds the last three kept
slots, because a removed slot does not shift it. A removed launch-flagged
slot makes no launch marker at the pins, and no launch marker is measured
after the launch check. Flagged fill is removed because a cut between ARM and
the data start that kept it would leave the flags back to back, while the
encoder's position queue relies on a marked word at most every 6 words.

A new value of ``DELAY_k`` reaches the bank's input register three core
cycles after the sequencer takes it, through the sequencer's effective delay
and bank delay registers and the bank's input register. The bank compares
the lag with it there and registers the result, so the value becomes the
bank's target one cycle later, and the slot that stands in the input
register in that cycle is the first that the change can use. ``bank_flush``
follows the sequencer state through the same three registers and acts on
the slot in the input register at once. Both paths are far shorter than one
APB transfer, so a ``BANK_STATUS`` read that follows the ``DELAY_k`` write on
APB already sees the new target.

A new value during a change retargets it. The bank compares ``lag`` with the
new value from the first slot that sees it, so a raise can turn into a cut
and back. A recorded P that the read side has not reached yet is kept through
retargets, and a removal already made stays made.

A change is complete when ``lag`` equals ``target``, no recorded P waits to be
sent, and the read side has sent the slot written at the position of the last
removal. The last slot that it had to send is the first at the new delay to
leave the bank, and ``BANK_STATUS.covered`` rises with it. The Hirson-LSI
interface defines ``covered``, ``pending`` and ``fill_wait``.

For a raise from a steady ``lag`` without a retarget, the read side sends P
the new delay plus d slots after the first slot that sees the change, where d
is the distance at the bank input from that slot to the first gap slot. d is
at most one block where every block at the bank input is followed by fill. In
FRL every block start is a gap slot, so d is at most one block there in any
case. In DP a compensation or scheduled DELETE can remove the only fill slot
of a gap, which lengthens d.

Release 1.2 adds one signal from each link sequencer to its four banks:

===================  ==============  ===  =====  ===============================================
module               port            dir  width  function
===================  ==============  ===  =====  ===============================================
``link_sequencer``   ``bank_flush``  out  4      bit k flushes the bank of lane 4n+k, registered
                                                 in the same stage as ``bank_delay``
``bank_ctrl``        ``flush``       in   1      taken in the input register with ``delay``
===================  ==============  ===  =====  ===============================================

``hirson_lsi`` wires ``bank_flush[7:0]`` of the two sequencers to the eight
banks. Bit k is 1 while bit k of the link's lane mask is set and the link is
in the states from HOLD up to ARM, ARM excluded, which is where the sequencer
holds the bank delay at 0 in both releases. While ``flush`` is 1 the bank
goes to delay 0 at once, as a release 1.1 decrease to 3 or less does. The
slots still in the bank are skipped, no fill is sent, and any change in
progress is cancelled. In release 1.2 the flush applies only to a slot that
arrives with it, so a cycle of ``flush`` without a slot does nothing. A
restart therefore cuts the stream in the same way in releases 1.1 and 1.2
(see Restart and disable). It does not use a fill-only cut, because a cut
from a large delay would still be running when the launch is measured. In
IDLE and on the lanes outside the lane mask there is no flush in release
1.2, and the bank delay follows ``DELAY_k``, so a change there moves only
fill and waits for fill like any other.

In release 1.3 bit k is 1 in the same states for every lane of the link, in
the lane mask or not, and the bank applies the flush in every cycle in which
``flush`` is in its input register. With a slot, that slot passes at delay 0
as in release 1.2. Without a slot, the write and read positions both step
past one position that is never read, so ``lag`` stays 0, and the output,
the history and the gap detection see only real slots. A lane outside the
lane mask therefore has ``lag`` 0 from a restart until ARM, although its bank
delay is E, and raises to E by fill after ARM. In IDLE, after the one flush
cycle of a disable, the bank delay follows ``DELAY_k`` as in release 1.2.

Zero-delay round trip
~~~~~~~~~~~~~~~~~~~~~

A slot that the impairment engine delivers in cycle n is in the lane's return
register in cycle n + 10:

===========================================================  ======
stage                                                        cycles
===========================================================  ======
lane bank output register                                    1
channel stages to the bank                                   2
bank input, request, read-buffer and output registers        4
channel stages back to the lane                              2
lane return register                                         1
total                                                        10
===========================================================  ======

Every lane has the same lane port registers, the same ``lane_channel`` and the
same ``bank_ctrl``, and no stage depends on the lane index, so the round trip
is 10 cycles on every lane. The far lanes close timing because the two channel
stages each way are placed at one and two thirds of their route. Link commands
take three stages to every lane and status takes two stages back, also equal on
every lane.

Delay range
~~~~~~~~~~~

The bank holds 2,048 words of two slots, 4,096 slots. A lane's delay register
``DELAY_k`` is in characters. The sequencer clamps it to 0 to 4,096 in FRL and
0 to 8,192 in DP, which gives the effective delay E. The bank delay is E slots
in FRL, so 0 to 4,096 FRL characters. In DP it is E/2 slots, so 0 to 8,192 DP
characters, and E bit 0 sets the half-slot shift through HALF, so odd DP
delays come out exactly. Launch trim never goes through the bank, so the
whole range is left for ``DELAY_k``. On the enabled lanes the bank delay is 0
from a link restart until the launch check has passed, and E after it. In
release 1.3 the banks of the other lanes of the link are flushed over the
same time, so their ``lag`` is 0 too. A
change of ``DELAY_k`` in the run state reaches the bank at once in release
1.1 and moves only fill in release 1.2, as described above. In both releases
its half-slot part applies at a later super-block through HALF.

In release 1.2 the bank part of a change is in force at the Tx pins when
``BANK_STATUS.covered`` rises, plus the fixed return and launch path. In DP
the half-slot part is in force from the super-block that its HALF carries,
the reference count plus 3 when the HALF was sent (see Link alignment). A
HALF 0 that finds data ahead of that super-block's marker takes effect at the
next fill character instead (see Impairment engine). A DP change of E by an
odd amount is therefore complete at the pins only after both. A change that
leaves E/2 as it is (E from 100 to 101, for example) does not change the bank
delay, and ``covered`` stays 1.

Link alignment
--------------

Each link sequencer works on the enabled lanes of its link (``LINK_CTRL`` lane
mask). The lowest enabled lane is the reference lane. The lanes of a link
share one Tx rate and reference, so their slots leave the pins at exactly the
same rate, but their Tx clocks have unknown phases and their launch FIFOs
started at unknown times. The sequencer therefore measures where each lane's
slots leave the pins, to the bit, while the link still sends fill, positions
every lane's stream to the bit, and starts the data on every lane a counted
number of its own slots after a measured slot. It goes through these states:

=========  ======================================================================
state      action
=========  ======================================================================
HOLD       HOLD to all four lanes, bank delay 0 on the enabled lanes, bit
           offsets, trims and flags cleared
WAIT       until every enabled lane shows block lock, a running Tx side and a
           held buffer in one cycle
COUNT      LOAD_COUNT and the count check
MEASURE    MARK, then 64 flags of every lane measured
SET        BITS to every enabled lane with its new bit offset
CHECK      64 later flags measured and every pair checked, the whole-slot trims
           found
ARM        the bank delays set, RELEASE with count c, HALF for odd DP delays
GO         GO to every enabled lane once all are armed
RUN        compensation and scheduled commands
=========  ======================================================================

A lane that was reading holds only at its next block start, and it takes
MARK and RELEASE only once held, so WAIT also waits for ``link_released`` to
fall on every enabled lane.

Count. When all enabled lanes are locked and two super-block periods of the
reference lane have been measured, the sequencer places LOAD_COUNT with
argument 0 so that every lane loads at the same super-block start. Over one
period of the reference lane it stamps each lane's first super-block start
against the reference start, and takes a stamp past half the period as a lane
ahead of the reference. Each stamping pass begins with no lane stamped, at the
first try and at every retry. The sequencer then sends LOAD_COUNT to reach the
lanes halfway between the latest lane's start and the earliest lane's next
start. A lane start shows at
the sequencer 4 cycles after the lane counts it, and a LOAD_COUNT sent applies
at lane starts from 5 cycles later. The count lives on the write side of the
elastic buffer, so it works while the lanes are held. The sequencer waits 41
cycles, longer than the command and status paths together, so that the next
super-block start of each lane is one at which the count was loaded. It marks
each lane at that start. From the first reference start at or after the last
mark, it compares all counts at the point of the period that LOAD_COUNT aimed
at, halfway between the latest lane's start and the earliest lane's next
start. Every lane then holds the count of the same super-block when the loads
agree, with half a period less half the Rx skew to spare on either side,
whatever the order of the marks. Equal counts set ``LINK_STATUS`` bit 8.
Unequal counts add one to the mismatch count, and the sequencer stamps and
loads again. Two lanes one super-block apart are told from two lanes that are
merely skewed for any Rx skew under half a super-block, so at every Rx skew up
to the limit (see Rx skew) the counts agree at the first try.

Compensate. In the run state, at each super-block start of the reference
lane, the sequencer orders DELETE 1 for every enabled lane when some lane is
above ``FILL_BAND.high`` and none below ``FILL_BAND.low``, and INSERT 1 in the
opposite case. It then skips 6 super-block starts, so it corrects at most one
slot per 7 super-blocks (see Clock offset range). A deletion needs fill in the
stream. No compensation is ordered while a scheduled INSERT or DELETE is
pending and due within 10 super-blocks (3 to send it, 4 to apply it, 3 more),
nor after one has gone out until the reference count is 4 past its count,
nor while a command of its kind is still pending in a lane. A compensation
that meets either of these between its decision and its send is withdrawn.

The sequencer's own timed commands (compensation and HALF) carry the
reference count plus 3, which leaves at least two whole super-blocks for the
path. A scheduled command carries its ``SCHED_SB`` count and goes out in the
run state once the reference count is within 3 of it, or at once for a count
already passed, which the lanes drop. HOLD, MARK, BITS and GO act on
arrival, RELEASE at the super-block start c, and LOAD_COUNT at the lane's next
super-block start. One command goes out per cycle per link, with this
priority: HOLD, a scheduled command dropped by a restart, the start sequence's
own commands, a scheduled command, compensation, HALF. From ARM on, HALF goes
to a DP lane whenever its E bit 0 differs from the last HALF value sent to
it, which a HOLD sets to 0. HALF with the value already in force changes
nothing.

A lane holds one INSERT and one DELETE, so the sequencer keeps, for each of
the two kinds, the lanes that have not yet applied the last command sent, its
count and whether it was compensation. A lane has applied a DELETE once its
count reaches the DELETE's, and an INSERT when it pulses ``link_flag`` after
the flag that GO named. A scheduled INSERT or DELETE that is due waits until
every lane has applied the last command of its kind. When that command is
compensation for the same or a later count, the sequencer withdraws it from
every lane instead, with an argument of 0, and sends the scheduled command in
the next cycle. The scheduled command is in time, and its count is not later
than the compensation's, so no lane has applied the compensation yet.

A waiting command is still in time when its count is later than that of the
command that it waited for. Reads, and the writes of a received stream, come
at most 0.593 slots per cycle (FRL at 12 Gb/s), and super-blocks hold at
least S = 16 slots.

- DELETE. The sequencer sees the last lane's count 3 cycles after that lane
  writes the super-block start, sends in the next cycle, and the lanes check
  the command 6 cycles later, 10 cycles in all. A lane that leads by the Rx
  skew, under S/2, writes the next super-block start at least S/2 + 1 slots
  later, 15 cycles at S = 16. A generator link has no Rx skew, and at one
  slot per cycle its lanes take 16 cycles for S = 16.
- INSERT. The flag of the last lane reaches the sequencer 4 cycles after the
  insertion starts, the command goes out in the next cycle, and the lanes
  accept and match it 13 cycles after the start. Between the two super-block
  starts every lane reads at least S slots, and the lanes read within 8 slots
  of one another (see Rx skew), so at least S - 8 slots pass, 13.5 cycles at
  S = 16. A check against the write side would fail here whenever a buffer
  holds both starts, which is why INSERT is checked against the read side.

The sequencer restarts the link (from HOLD) on a ``LINK_CTRL`` write that
changes enable or the lane mask or sets restart, when an enabled lane loses
block lock or its Tx side after WAIT, when an enabled lane drops a command
from MEASURE on, because a dropped command leaves that lane off by a slot, and
after three failed launch checks. A launch FIFO underrun shows as the Tx side
lost for one cycle, because its fill words move that lane at the pins. A
restart also drops a pending scheduled command: it is sent right after the
HOLD, every held lane of its mask refuses it and reports a drop, and
``SCHED_CMD`` pending clears. These reports come while the link waits, so
they do not restart it again.

Restart and disable
~~~~~~~~~~~~~~~~~~~

A restart, and a ``LINK_CTRL`` write that clears enable, cut the stream of
every lane of the link. Cycles are counted here from the first cycle in which
the sequencer is in HOLD (cycle 0). The flush is in the banks' input
registers from cycle 3, and every lane of the link checks HOLD in cycle 6
(see Elastic buffer). From cycle 7 the lane's bit offset is 0, and a read
side that is reading holds at the next block start that reaches it. The
input registers follow the sequencer state three cycles late, so a restart
keeps the flush set there up to the second cycle after the sequencer enters
ARM. A disable leaves HOLD for IDLE after cycle 0, so the flush is set in
cycle 3 alone.

From cycle 3 a flushed bank skips every slot that it holds and passes the
slot in its input register at delay 0. Release 1.3 does this in every cycle
of the flush. Release 1.2 does it only in a cycle that brings a slot, and
flushes only the lanes in the lane mask (see Delay changes in release 1.2).
A slot reaches the bank in about 59% of the cycles at FRL 12 Gb/s, in 7% at
DP 1.62 Gb/s (see Line format), and in none while the lane's ``tx_clk`` is
stopped.

After a flush that acts, the Tx pins of a lane that was sending data carry,
in this order:

1. the words in its launch FIFO, at the old bit offset;
2. the slots that left the bank before cycle 3. Those that reach the
   encoder from cycle 7 leave at bit offset 0, and the change drops b bits
   once;
3. the slots that reach the bank from cycle 3, at delay 0 and bit offset 0:
   the rest of the block that the read side stood in when it checked HOLD,
   and the few slots read in the cycles before;
4. fill.

The slots that the bank held in cycle 3, up to 4,096, never reach the pins.
The sink loses alignment at the change of the bit offset and at the jump
from part 2 to part 3. A lane that was held before the restart carries fill
throughout. A lane whose receiver lost words before the restart
(``rx_rst_n_i``, an Rx clock stop) sends fill inside the block while its
buffer is empty, each fill slot an elastic error, and its part 3 then runs to
the next block start that reaches its read side.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - lane at a restart
     - Tx pins, release 1.3
     - release 1.2, where it differs
   * - in the lane mask before and after
     - Parts 1 to 4, then fill until the data start, then block c at E (see
       Release).
     - the same
   * - leaving the lane mask
     - Parts 1 to 4, then fill until a restart takes the lane back into the
       mask. After ARM its bank raises to ``DELAY_k`` by fill.
     - Parts 1 and 2, then the slots that its bank held, at bit offset 0,
       then part 3 at its old delay, then fill. Its bank is not flushed and
       keeps ``DELAY_k``.
   * - joining the lane mask
     - Fill until the data start, then block c at E.
     - the same
   * - never in the lane mask
     - Fill throughout. Its bank holds only fill.
     - the same, with its bank not flushed
   * - any of these, with ``tx_clk`` stopped across the restart
     - No word while the clock is stopped. Once it runs, the lane's row
       above. Its bank stepped through the flush without slots, so it is at
       ``lag`` 0: part 3 passes at delay 0, also after ARM, until the first
       gap slot, where the bank raises to its delay by fill.
     - A lane that leaves the mask gets no flush and drains the slots that
       its bank held, as above, once its clock runs.

A disable sends HOLD to all four lanes and flushes every bank of the link in
cycle 3 alone, in release 1.3 with or without a slot there. After that cycle
the bank's target is ``DELAY_k`` again, so its raise records the first gap slot
of part 3. The pins of each lane that was sending data carry parts 1 and 2,
part 3 up to that gap slot, the fill slots of the bank's raise to ``DELAY_k``,
the rest of part 3, and then fill while the link is idle. In release 1.2 a bank
whose input register holds no slot in cycle 3 keeps its delay, and its pins
carry parts 1 and 2, every slot that the bank held at bit offset 0, part 3 at
the old delay, and then fill.

A restart and a disable from the other states move no data, because the
lanes of the mask are held there and their banks hold fill. After the data
start the scrambler is in step with nothing until the first SR, so the sink
sees correct data from the first SR after the start on.

Launch measurement
~~~~~~~~~~~~~~~~~~

MARK goes to every enabled lane in one core cycle and starts a flag train on
each (see Launch flags). Flag j of every lane is thus returned by its elastic
read side within a few slots of the others, and flag j + 1 exactly 7 slots
after flag j on the same lane. The Tx stream is continuous fill, so on every
lane flag j + 1 leaves the pins exactly 7 slot times after flag j, and the
distance between the pins of lane k and of the reference lane is the same for
every flag of the train. The sequencer counts each lane's marker toggles from
the MARK, so it knows the flag number of every toggle. It stamps each toggle
with a free-running core cycle count t and takes the lane's bit position p
with it.

A measurement uses 64 consecutive flags, the same flag numbers on every lane
(flags 2 to 65 for MEASURE). For lane k the sequencer adds up t and p over
these flags, giving S_k and P_k. The reference lane's flags are 7 slots apart,
so the bits per core cycle are
R = (441 x slot_bits - (p_last - p_first)) / (t_last - t_first)
over its first and last flag, with slot_bits 18 in FRL and 20 in DP. The
toggles time words, so the position difference corrects the span to the
characters' own. The
offset of lane k from the reference lane, in bits, is

  O_k = (S_k - S_ref) x R / 64 + (P_k - P_ref) / 64.

The bank delay is 0 on every enabled lane while it measures, and the
half-slot shift is off, so O_k holds no programmed delay. From one flag to
the next the marked word moves on by 7 slots, 6 or 7 words, so the
timestamps spread over several phases even when the Tx clock is at an exact
ratio to ``core_clk`` (see Launch residual). The same step on every lane
cancels in the difference.

The timestamp counter is 16 bits wide and wraps, and S_k is summed modulo
2^16. S_k - S_ref is then exact, because its true value stays far inside
±2^15 cycles. Flag numbers are counted modulo 256 and a window is given by
its first flag number, so the three rounds of a start, about 450 flags, need
no wider count. T_k and W_k round a half up.

SET. Each lane's trim in bits is T_k = max_j(O_j) - O_k, rounded to the
nearest bit, which is never negative. Its part within a slot moves the bit
offset, b_k = (b_k + T_k) modulo slot_bits, and BITS carries it to the lane.
The whole-slot part of a first measurement is not used, because the data is
started from a later flag (see Release). At the change every lane repeats or
drops up to slot_bits - 1 bits of fill once.

CHECK. The sequencer measures again on 64 flags that start 16 reference flags
after the last BITS, which is more than the 50-slot path from the elastic read
to the sequencer at delay 0, giving O'_k. The lanes now differ by whole slots
plus the residual. The whole-slot trim of lane k is
W_k = round((max_j(O'_j) - O'_k) / slot_bits). The check passes when
W_k is at most 4 on every lane and every pair of enabled lanes j and k has
O'_j + W_j x slot_bits - O'_k - W_k x slot_bits less than half a character
either way (9 bits in FRL, 5 bits in DP). It then sends BITS with the
unchanged b_k and the new W_k, and sets ``LINK_STATUS`` bit 9. A failed check measures, sets and
checks again on the same train. After three failed checks in a row the
sequencer adds one to the start failure count in ``LINK_STATUS`` and restarts
the link. ``TRIM_k`` shows b_k, W_k and O'_k.

With ``LINK_CTRL`` trim enable clear the sequencer sends MARK but measures
nothing, keeps b_k and W_k at 0 and goes from COUNT to ARM.

Release
~~~~~~~

ARM. The sequencer sets the bank delays to E and sends RELEASE with the count
c = reference count + 3 to every enabled lane in one cycle. Each buffer keeps
its stream from the super-block start c, empties itself there and reports
released (see Elastic buffer). To every DP lane with E odd it sends HALF 1 for
super-block c, which puts the half-slot shift in front of the first data slot.
The bank delay change lands in fill, at least two super-blocks before the
first data slot reaches the bank, so it moves the data by exactly E slots.
In release 1.2 the change is a raise whose gap slot is the first fill slot
after ARM, so the data moves by E slots in the same way.

GO. Once every enabled lane reports released, the sequencer waits for the
next ``link_flag`` pulse of the reference lane. With that flag's number f it
sends GO with F = f + 3 to every enabled lane in one cycle. Each lane starts
reading at the 2 + W_k-th read after its read of flag F, and its first read is
the super-block start c. A lane that has already returned flag F when GO
arrives refuses it with a drop report, which restarts the link.

The check measured the pins of the same train that GO counts in, so the slot
that flag F stands in leaves lane k's pins O'_k bits after the reference
lane's, to within the measurement error. Between the check and the data
nothing in the launch path changes except the bank delay and the half-slot
shift, which move the stream by exactly E characters. Block c's first
character therefore leaves lane k's pins exactly E_k - E_ref characters plus
(O'_k + W_k x slot_bits) - (O'_ref + W_ref x slot_bits) bits after the
reference lane's, and the second part is within the launch residual.

The trim reserve is W_k of at most 4 slots (72 FRL bits or 80 DP bits, about
four words). It is outside the bank delay, so a lane at delay 0 or at the top
of the delay range can be moved as well as any other. A larger W_k fails the
check, because the spread of the lanes' launch latencies is then larger than
the start allows for in Rx skew. The spread comes from each lane's launch FIFO
residence, its pointer synchronizer phases, the encoder's packing and its
``tx_clk`` phase. The demand loop holds every lane's FIFO within about two
words of the others, which with the ``tx_clk`` phase makes W_k of 0 to 3 and
a spread s of the flag reads of about 3 slots. These are design figures and
not a proof: the testbench reports W_k at every start, and a start that
needs more fails its check and is counted in ``LINK_STATUS``.

Launch residual
~~~~~~~~~~~~~~~

The residual between two lanes is the sum of four terms, each taken at the
exact clock ratio of the rate with no frequency offset:

- Rounding. T_k is rounded to a whole bit on each lane, one bit in all
  between two lanes.
- Averaging. A toggle leaves on the ``tx_clk`` edge that launches its word,
  so each timestamp is late by a fraction of a core cycle set by that edge's
  phase against ``core_clk``, and the bit position p adds the character's
  place in the word exactly. Flag j + 1 starts 7 x slot_bits bits after flag
  j, so its word is 7 words later in DP and 6 or 7 words later in FRL. A word
  lasts 20 x 1125 / rate core cycles (rate in Mb/s), so the word edges take
  at most d phases, where d is the denominator of that ratio's fraction, and
  64 flags use them unevenly in FRL. The band is the largest difference of
  the mean lateness of two lanes over 64 flags, found by sweeping both
  lanes' ``core_clk`` phases in steps of 1/3,000 cycle and, in FRL, the
  flagged character's first bit from 0 to 19.
- Rate. R comes from 441 slots of the reference lane, stamped to within two
  cycles, and multiplies offsets of at most 5 slots, an error of at most
  2 x 5 / 441 = 0.023 core cycles (20 ps) at every rate.
- Paths. The lanes' synchronizers see ``core_clk`` within its 100 ps skew.
  The marker path (``tx_clk`` pin to the marker register and on to the first
  synchronizer flip-flop) and the data path (``tx_clk`` pin to the ``tx_data``
  pins) lie inside the lane, which is hardened once, so their difference is
  the same on every lane but for on-chip variation. The design bounds its
  spread between lanes at 40 ps: the marker register sits on the clock leaf
  of the ``tx_data`` registers, and the toggle route to the synchronizer has
  a maximum delay in the constraints. The data bits of a lane leave within
  the 120 ps launch window at the pins. That is 260 ps in all.

=============  ==========  ======  =====  =========  =====  =====  =====  =========
rate           core        phases  bit    averaging  rate   paths  sum    half a
               cycles per  d       (ps)   (ps)       (ps)   (ps)   (ps)   character
               word                                                       (ps)
=============  ==========  ======  =====  =========  =====  =====  =====  =========
DP 1.62 Gb/s   125/9       9       617    111        20     260    1,008  3,086
DP 2.7 Gb/s    25/3        3       370    305        20     260    955    1,852
DP 5.4 Gb/s    25/6        6       185    166        20     260    631    926
DP 8.1 Gb/s    25/9        9       123    111        20     260    514    617
FRL 3 Gb/s     15/2        2       333    472        20     260    1,085  3,000
FRL 6 Gb/s     15/4        4       167    249        20     260    696    1,500
FRL 8 Gb/s     45/16       16      125    83         20     260    488    1,125
FRL 10 Gb/s    9/4         4       100    249        20     260    630     900
FRL 12 Gb/s    15/8        8       83     138        20     260    502    750
=============  ==========  ======  =====  =========  =====  =====  =====  =========

The sum stays under half a character at every rate, with the least room at
DP 8.1 Gb/s (103 ps). A rate whose word period is a whole number of core
cycles (FRL 11.25 Gb/s, 2 cycles) would keep one phase, and its averaging
term would be a whole cycle.

The launch check compares measured values with half a character. It catches
a wrong whole-slot trim or a failed measurement, but it does not prove the
residual, which rests on this derivation.

Clock offset range
~~~~~~~~~~~~~~~~~~

Compensation corrects at most one slot per 7 super-blocks of S slots, a rate
offset of 1 / (7 S) between a lane's Rx stream and its Tx demand: 361 ppm at
the reset block structure (S = 396) and 1,443 ppm at S = 99. The supported
offset is ±1,000 ppm with super-blocks of at most 142 slots, and 1 / (7 S)
with longer ones. The testbench runs Rx 1,000 ppm faster than Tx on link 0
and 1,000 ppm slower on link 1, with super-blocks of 16 to 99 slots.

Beyond that range, or without fill to delete, a fast Rx stream fills the
buffer until an arriving slot is dropped, and a slow one empties it until a
fill slot goes out inside a block. Either is an elastic error with an error
event and leaves that lane a slot off the others. The sequencer does not
restart the link for it, so software does.

Rx skew
~~~~~~~

Every lane's data starts at the super-block start c, so the Rx skew between
the lanes stays in the elastic buffers and the lane that receives c first
holds it longest. From the cycle in which the last lane writes c, the data
starts at most this much later on every lane:

============================================================  ==============
step                                                          at most
============================================================  ==============
released status to the sequencer                              4 cycles
next reference flag read                                      7 slots
flag F = f + 3, with the lanes' reads of one flag within s    21 + s slots
reads up to the data                                          2 + W_k slots
============================================================  ==============

GO reaches the lanes' check stage 10 cycles after the reference lane reads
flag f: its flag register, the lane port register, two top stages, the
sequencer's command register, two top stages, the lane's input register and
the two check stages. Reads can come one per cycle, so a lane reads flag F no
sooner than 21 - s cycles after flag f, and GO is in time on every lane for
any s up to 10. With s = 4 slots and W_k = 4 the table comes to 38 slots and
4 cycles, 40.4 slots at FRL 12 Gb/s. The buffer of the lane that wrote c
first holds that, the slot c itself and the Rx skew, so the start takes Rx
skew up to 64 - 1 - 41 = 22 slots. The count check separates two lanes only
when their skew is under half a super-block (see Count), so the limit is the
smaller of 22 slots and S/2 - 1 slots for super-blocks of S slots, 22 FRL or
44 DP characters at the reset block structure and 7 slots at S = 16.

With more Rx skew the first lane's buffer fills before its reads start. That
lane returns to held with an elastic error and a drop report, and the link
restarts, so it never reaches the run state. A skew of half a super-block or
more can instead pass the count check with the lanes one super-block apart,
and the data then starts that far apart without an error, so software must
keep the skew inside the limit.

After the start the lanes' levels differ by the Rx skew plus the spread of
their start reads, up to W_k and s, 8 slots in all. Compensation acts on all
lanes together and needs every level inside ``FILL_BAND``, so it holds the
link for Rx skew up to the band's width less 8 slots, 8 slots with the reset
band (24 to 40). A wider band takes more.

Top units
---------

Generator input
  Each AXI4-Stream beat carries a slot, a flag and a valid bit for every lane.
  Accepted beats wait in a two-entry skid buffer, and ``axis_tready`` is a
  register that is high while the buffer has a free entry. The oldest beat
  goes on once every lane whose valid bit is set in it has room, and reaches
  the lane ports through two distribution stages, the same on every lane. The
  Hirson-LSI interface gives the handshake.

Register path
  ``apb_regs`` passes one request at a time to the core domain through a
  four-phase request and acknowledge, with two-stage synchronizers on the
  request and acknowledge bits only. ``cfg_bus`` decodes the address and
  reaches every lane and bank through two stages. It keeps a copy of each
  lane's ``LANE_CTRL.mode`` for the banks' fill slots and the sequencers.

Events
  ``evt_strobe[i]`` is lane i's super-block start and ``evt_strobe[8+i]`` its
  error pulse, each gated by ``EVT_MASK`` and registered twice in the top.

Sizes and margins
-----------------

Core stage budget
~~~~~~~~~~~~~~~~~

A core stage at SS (0.63 V, 100 C) has the 888.9 ps period for the launching
flip-flop, its logic and wires, and the capturing flip-flop. Every register is
a scan flip-flop (SDFH), whose setup includes the scan multiplexer.

===========================================================  ========
item                                                         ps
===========================================================  ========
period                                                       888.9
setup uncertainty                                            -25.0
setup of a scan flip-flop (about 15 plain, 20 for the mux)   -35.0
clock-to-output                                              -97.0
wires within a partition                                     -60.0
5% OCV on the late data path, 0.05 x (97 + 60 + 600)         -37.9
left for logic                                               634.0
12 RVT gate levels at 50 ps                                  -600.0
margin                                                       34.0
===========================================================  ========

At 40 to 60 ps a level this is 10 to 15 levels, so a stage is designed for
about 12 RVT levels, or about 16 LVT levels. Block-wide ``core_clk`` skew
(100 ps) is kept out of the stage budget, because every lane port is
registered on both sides of the lane boundary and no path carries logic across
it. The RS parity is split over two stages for its XOR depth.

Launch FIFO depth
~~~~~~~~~~~~~~~~~

``lane_tx_fifo`` asks the elastic buffer for one slot per core cycle while
C < T, where C is the words held as the write side sees them plus the slots
demanded and not yet at the encoder, and T = 24 is the demand threshold.
The launch side starts reading at 16 words and starts again at 16 after an
underrun. The worst case is FRL at 12 Gb/s: the launch drains 0.6 words per ns
(one word per 1.667 ns) and the core brings 0.593 slots per cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 52 14 18

   * - term
     - path
     - worst delay
     - words or slots
   * - slots in flight
     - from the demand register's output: elastic read 1, impairment 2, bank
       round trip 10, parity stage and scrambler 3
     - 16 cycles, 14.2 ns
     - 0.593 x 16 = 9.5
   * - write pointer
     - FIFO write, two ``tx_clk`` synchronizer stages, one more edge for a
       metastable first stage
     - 3 ``tx_clk``, 5.0 ns
     - 3
   * - read pointer
     - three core synchronizer edges, Gray to binary, held count, demand
       decision
     - 6 cycles, 5.3 ns
     - 3.2
   * - granularity
     - C can stand one below T
     -
     - 1

The words that the launch side can use never fall below
T - 9.5 - 3 - 3.2 - 1, which must stay at least 1, so T must be at least 17.7.
T = 24 leaves 6.3 words (10.5 ns, about 11 core cycles of extra loop latency)
of margin. At DP 8.1 Gb/s, 0.36 slots or words per core cycle, the usable
words stay at least 24 - 1 - 5.8 - 3 - 2.2 = 12.0. The whole loop takes
about 14.2 ns (slots in flight) + 1.7 ns (one word of granularity) + 5.0 ns +
5.3 ns = 26.2 ns at the worst clock phases, 15.7 words at 12 Gb/s.

The FIFO content never exceeds T plus the words inside the encoder when demand
stops (at most 4), 28 words. The depth is the next power of two for the Gray
pointers, 32 words, which is 53.3 ns of words against the 26.2 ns loop. A write
into a full FIFO would be dropped, and an underrun is counted and followed by
fill until the start threshold is reached again.

Elastic buffer depth and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``EB_DEPTH`` is 64 (see Levels and size). At the start it holds the Rx skew
and the wait for GO (see Rx skew). In the run state compensation keeps every
level inside ``FILL_BAND``, which leaves the slots above the band for the Rx
side to run ahead of the Tx side and the slots below it to fall behind.

The generator room signal is high while the level is at most
``EB_DEPTH - 12`` = 52, and also while the buffer is held or waiting for c,
while the Tx side is not ready and while the lane selects the receiver. An
armed buffer keeps every slot, and its room follows the level as in the
reading state. The loop has 5 register stages from the level to the room flag
that the top's skid buffer reads (room register, source register, lane port
register, two top stages) and 7 from the cycle in which a held beat goes on to
the level (two distribution stages, lane port register, source, two tracker
stages, elastic write). A beat that goes on in cycle f sees the level of cycle
f - 5 and changes the level in cycle f + 7, so when the level first reads 53
the beats that went on in the 11 cycles from 6 before to 4 after are still
written. The level then peaks at 53 + 11 = 64 with no slot read, which is the
depth, and nothing is lost. Beats
held in the skid buffer are not in flight, because they wait for room.

One INSERT inserts at most ``EB_DEPTH - 8`` = 56 fill slots in a row (56 FRL
or 112 DP characters), and a larger argument is clamped. An inserted slot
replaces a read, so the level grows by one slot per inserted slot. The limit
follows from a compensation insertion at a level below 8: 7 + 56 = 63 fits in
64. A scheduled burst of N slots fits when the level before it plus N is at
most 64, so at a level of 32 a burst of at most 32 slots fits.

The reset ``FILL_BAND`` (low 24, high 40) is centred on half the depth.

Clocking
--------

=====================  ==============  ================================  ==========  ==========  ===============
clock (top)            clock (lane)    source                            func        shift       uncertainty
                                                                         period      period      setup, hold
=====================  ==============  ================================  ==========  ==========  ===============
core_clk               core_clk        port, chip PLL                    0.8889 ns   10 ns       25 ps, 10 ps
rx_fclk_0 to 7         rx_fclk         ports, forwarded by the Rx PHY    1.6667 ns   10 ns       40 ps, 10 ps
tx_clk_0 to 7          tx_clk          ports, from the Tx PHY            1.6667 ns   10 ns       40 ps, 10 ps
tx_fclk_0 to 7         tx_fclk         generated from tx_clk, output     1.6667 ns   not         40 ps, 10 ps
                                       port                                          defined
pclk                   none            port                              10 ns       10 ns       250 ps, 10 ps
=====================  ==============  ================================  ==========  ==========  ===============

Every clock is asynchronous to every other. In func every lane clock runs at
its FRL 12 Gb/s rate (600 MHz), which covers the slower DP and FRL rates. In
shift ``scan_en`` and ``test_mode`` are 1 and the tester drives every clock
port at 100 MHz. Chains never cross a clock domain.

``core_clk`` has 600 ps of insertion from the block pin and 100 ps of skew
across the whole block, lane registers included. The insertion is split as at
most 300 ps in the top's trunk to a lane's ``core_clk`` pin, at most 250 ps
inside the lane and 50 ps of margin. The top's own registers are balanced to
the lanes'. ``core_clk`` enters on the notch's left edge at the inner corner of
the L, near the middle of the sinks, and the trunk runs both ways along the
strip on M6 and up into the arm, about 365 um at the longest. Paths from the
top to the far lanes diverge at the trunk's root and carry about 60 ps of OCV
that a local path does not. The lane's core-side port budgets count from the
mean ``core_clk`` arrival for that reason. Lane clocks have 350 ps of insertion
and 80 ps of skew.

The routed lane's trees, on sign-off extraction at SS, are ``core_clk``
127.2 ps of insertion inside the lane with 7.7 ps of skew (against its 250 ps
share), ``rx_fclk`` 74.2 ps (against the planned 200) and ``tx_clk``
43.6 ps. The trunk and the flat insertion are measured on the routed top.

Rx capture window
~~~~~~~~~~~~~~~~~

Rx is SDR and center-aligned. Data is valid from 400 ps before to 400 ps after
each ``rx_fclk`` rising edge at the block's pins, an input delay of 0.4 ns
minimum and 1.2667 ns maximum against the clock at the pin. With a data delay d
from pin to capture flip-flop and an ``rx_fclk`` insertion L:

- setup slack = 0.95 L + 400 - 1.05 d - setup - 40
- hold slack = 400 + 0.95 d - 1.05 L - hold - 10

The 350 ps insertion limit leaves almost no hold margin at SS
(400 + 57 - 367.5 - 20 = 70 ps), so the ``rx_fclk`` domain is kept to the
capture register and the FIFO write half, placed beside the pins with a short
tree of about 200 ps at SS.

=================================  ========  ========
figure (ps)                        SS        FF
=================================  ========  ========
insertion L                        200       105
data delay d                       60        30
setup, hold of the flip-flop       35, 10    20, 10
setup slack                        452       408
hold slack                         227       298
=================================  ========  ========

The 20 bits of a lane must reach their capture flip-flops within 100 ps of one
another. The slowest bit sets the setup slack and the fastest the hold slack,
so a spread of 100 ps costs at most 105 ps of the setup slack and leaves about
350 ps at SS. The capture registers sit in a region just above their 9 um wide
pin group, which keeps the spread well under the limit.

These are planning figures. The routed lane's 74 ps tree adds hold margin,
and its worst ``rx_fclk`` path keeps 316.8 ps of setup slack at SS. The
per-lane skew report on the routed top gives the margins at the block's pins.

Tx pin window
~~~~~~~~~~~~~

Tx is SDR and edge-aligned. Every bit must switch within 60 ps of the
``tx_fclk`` rising edge at the pins. The constraints time ``tx_data`` against
``tx_fclk`` at its pin with an output delay of -60 ps maximum and 60 ps
minimum, a setup multicycle of 0 and a hold multicycle of -1. With 40 ps of
setup and 10 ps of hold uncertainty, data must switch between
-60 + 10 = -50 ps and 60 - 40 = 20 ps relative to ``tx_fclk``: from 50 ps
before to 20 ps after the clock.

``tx_fclk`` comes from ``tx_clk`` through a clock gate on the same tree leaf as
the ``tx_data`` registers, enabled while the lane transmits. A clock gate
switches about 60 ps sooner than a flip-flop at SS (38 against 97 ps), so
``tx_fclk`` then passes a fixed delay of about one clock-to-output (a delay
cell and a buffer, about 93 ps at SS and 52 ps at FF). Data and clock leave
through the same output buffer type on matched routes, which cancel. With 5%
OCV on the two diverging branches:

=================================================  ========  ========
figure (ps)                                        SS        FF
=================================================  ========  ========
clock branch: gate + delay                         131       69
data branch: clock-to-output                       97        45
data ahead of clock, nominal                       34        24
setup side: 0.95 clock - 1.05 data                 22.6      18.3
slack against 20 ps after the clock                42.6      38.3
hold side: 1.05 clock - 0.95 data                  45.4      29.7
slack against 50 ps before the clock               4.6       20.3
=================================================  ========  ========

In this plan data leads the clock by about 20 ps on the setup side, and the
hold side at SS has under 5 ps. In the routed lane no repair touches the
``tx_data`` paths or the forwarded clock's delay and port buffer, all 21 Tx
pins leave through BUFx2, and the fixed delay cell (HB1xp67) was chosen on
sign-off timing. Data leads
``tx_fclk`` at the pins by about 35 ps at SS, more than planned, because a
falling data edge leaves the register about 10 ps sooner than a rising one.
The routed lane's slacks on sign-off extraction:

======================  ========  ========
slack (ps)              SS        FF
======================  ========  ========
setup, data late        16.8      13.0
hold, data early        11.4      36.8
======================  ========  ========

The per-lane Tx pin skew report on the routed top is still to come.

Resets
------

=====================  ==================  ===============================================
reset                  minimum low         reason
=====================  ==================  ===============================================
``core_rst_n``         16 ``core_clk``     6 cycles until every top, bank and lane register
                       cycles (17.8 ns)    is in reset, 2 more to flush the command, status
                                           and distribution stages that have no reset,
                                           doubled for margin
``presetn``            4 ``pclk`` cycles   2 synchronizer stages and the registers' own
                       (40 ns)             edge, plus one
``rx_rst_n_i``         1 ns, no clock      clears both reset synchronizers of the Rx FIFO
                       needed              at once; the handshake holds both halves until
                                           it ends
``tx_rst_n_i``         1 ns, no clock      as ``rx_rst_n_i``, for the launch FIFO
                       needed
``LANE_CTRL.restart``  one write           a one-cycle pulse in the lane
=====================  ==================  ===============================================

Every reset asserts asynchronously at its synchronizer and releases
synchronously. ``lsi_reset_sync`` is a pair of flip-flops with an asynchronous
clear followed by two plain flip-flops on the same clock. The two extra
flip-flops bring the reset to the synchronous-reset registers on a clock edge
in both directions, so no register sees a reset edge in mid-cycle, where some
pointer bits would clear and others not. The clear on the first pair still
holds a reset that arrives while the clock is stopped. The synchronizer's
output therefore falls at the second edge after the clear, its registers clear
at the third, and the output rises at the fourth edge after the release.
``test_mode`` bypasses every synchronizer.

``core_rst_n`` passes ``reset_ctrl``'s synchronizer, one trunk register and one
register per destination, and every lane and bank registers it once more. It
reaches the top's registers at the 5th ``core_clk`` edge and the lanes' and
banks' at the 6th. All lanes and banks leave reset in the same cycle, one cycle
after the top logic.

An asynchronous FIFO resets as a whole. A reset of either half, or a restart,
puts the core half into a request that clears the lane half's reset
synchronizer at once, with or without the lane clock. The lane half answers
through an echo synchronizer, the core drops the request, and the core half
runs again only when the echo has gone and the lane half's reset has ended.
The core drops the request only while it sees the lane half in reset, and runs
only after it has seen the echo gone with the lane half still in reset. A lane
half that it sees out of reset with the echo gone before then has missed its
clear, so the core sends the request again. The lane half accepts transfers only after it has seen the core half run. With the
lane clock at 600 MHz the core half stays in reset for 13 to 17 core cycles
after a restart, a one-cycle core reset or a 1 ns lane reset, and the lane half
for at least 6 lane cycles. A restart completes only when the lane clock runs.
A reset started by the core reaches the lane half two lane edges later, and the
lane half may transfer one or two more words meanwhile. The FIFO storage has no
reset, so those words are the correct next words.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset alone
     - resets
     - keeps running
   * - ``core_rst_n``
     - every core register, registers to their reset values, both halves of
       every FIFO through the handshakes. ``tx_fclk`` stops and ``tx_data``
       holds the fill word. An APB access in flight waits with ``apb_pready``
       low and is carried out after the reset, unless the core side had
       already acknowledged it. That acknowledge and its response stay until
       the ``pclk`` side has taken them.
     - the APB side in ``pclk``
   * - ``presetn``
     - the APB side. The request drops. The core side may still complete an
       access that it had started, then returns its acknowledge to zero before
       the next transfer starts.
     - the whole core domain and the lanes
   * - ``rx_rst_n_i``
     - both halves of lane i's Rx FIFO, its aligner and decoder. Words in the
       FIFO are lost, character lock drops with an error event, block lock
       drops while the receiver is selected, and the link restarts when the
       lane selects the receiver and is enabled in it.
     - tracker (on its block timer), elastic buffer, impairment, bank, Tx path,
       lane registers and counters, generator path
   * - ``tx_rst_n_i``
     - both halves of lane i's launch FIFO and its encoder. Words in the FIFO
       and the encoder are lost, slots that return from the bank meanwhile are
       dropped, ``tx_fclk`` stops, ``tx_data`` holds the fill word and the
       lane's Tx side shows not ready, so the link restarts.
     - everything before the bank. The count of slots in flight stays exact.
   * - ``LANE_CTRL.restart``
     - as ``core_rst_n`` for the lane, except that ``LANE_CTRL``,
       ``BLOCK_CFG``, ``IMPAIR_CFG`` and the counters keep their values. The
       link restarts.
     - lane registers, the other lanes, bank and top

No port accepts a transfer while the logic behind it is in reset: ``apb_pready``
stays low, ``axis_tready`` is low while the top is in reset and low for a beat
that has a lane's valid bit set until that lane reports room, and a lane's
capture and launch halves move no data until their handshake has finished.

Floorplan
---------

The outline is an L. The bottom bar runs the full width and the eight partitions
stand along its bottom edge in lane order, lane 0 at the left, all in R0, with
channels of 9.98 to 10.03 um (at most 12 um). Above them a top-level strip of 35 um carries the
channel stages, the generator distribution, the ``core_clk`` trunk and the
horizontal top routing, because partitions use M1 to M6 and the top can only
cross them on M7, which is vertical. The upper-left arm holds the banks and the
top logic. The notch at the upper right is left for the chip's trigger and
timestamp unit, and the event strobes leave on its two edges. The die is the L
polygon itself, so the notch holds no row, cell or strap.

==================  ===========================  ================================
region              plan (22,000-cell lanes)     built (present lane netlist)
==================  ===========================  ================================
lane partition      80 x 75 um at 58%            77.76 x 72.90 um, routed cells
                                                 at 57.8% of the core
bottom bar          about 710 x 110 um           694.44 x 108.00 um
upper-left arm      about 340 x 200 um           339.77 x 200.88 um
notch               about 370 x 200 um           354.67 x 200.88 um
bounding box        at most 218,000 um2          694.44 x 308.88 um,
                                                 214,499 um2
==================  ===========================  ================================

The lane's core is sized for its routed cells at 58% utilization, in the 80 by
75 shape with a 1.08 um margin. The routed cells are taken as the netlist's
area, every flip-flop counted at its scan twin, times 1.094 for the taps, port
buffers, ``scan_en`` tree, clock trees and repairs that the layout adds. The bar is
eight lanes, seven 10 um channels and a 1.08 um margin at each end, by the lane
height plus the strip, rounded up to the 0.54 um row height. The top's floorplan takes the lane's size from its LEF. The arm is a 45 um left column and four SRAM pairs of
20.33 + 25 + 20.33 um with 8 um between pairs, by 200.88 um.

The SRAMs stand upright along the bottom of the arm, 2 um above the strip,
banks 0 to 7 from left to right. Pair p holds bank 2p mirrored left to right
(MY) and bank 2p+1 unturned (R0). The SRAM has every signal pin on its left
edge, so both pin edges then face the pair's 25 um logic column, which holds
the two bank controllers and room for hold buffers on the SRAM inputs. Neither
orientation turns the macro upside down, so the read data pins stand at the
bottom, next to the strip and the channel stages, and the address, write data
and clock pins at the top. The APB, AXI4-Stream and reset logic sit in
the left column beside their pins on the arm's left edge. The scan ports stand
on the bar's left edge beside the strip, along which ``scan_en`` and the lane
chains run to the far lanes. Link 1's lanes are the farthest from their banks,
about 450 um of route, so the two channel stages each way sit at one and two
thirds of each lane's route, and near lanes keep the same count.

Each partition has its PHY pins on its bottom edge on M5 (the Rx group centred
at a quarter of the width with ``rx_fclk`` amid the data, the Tx group at three
quarters with ``tx_fclk`` amid the data, at 0.432 um pitch) and its core-side
pins on its top edge. The lanes abut the bottom edge, and each of the top's
PHY pins lies on the lane pin that it feeds, on M5. A PHY net so has no top
wire: its wire from the edge to the lane's pin buffer is the lane's own and
lies in the lane's extraction.
The ``rx_fclk`` registers, and the ``tx_clk`` registers with the ``tx_fclk``
gate and delay, sit in regions just above their pin groups.

Partitions route on M1 to M6 and the top on M1 to M7, for signals and supply
alike, so the block leaves M8 and up to the chip. A partition's grid is its M1
and M2 rails with M5 and M6 straps at 5.4 um pitch and power pins on M6. The
top adds M7 straps at 10.8 um pitch across the whole outline, which are the
block's power pins, joined to the lanes' M6. The top's M5 and M6 straps keep
2 um clear of the lanes' top edge, where the router turns from the lanes' M5
pins onto M4 and M6. The SRAMs' M4 supply pins are
joined by M5 straps at 2.7 um pitch. Each SRAM counts as 5 mW for static IR
drop, and the 3% budget is split as 1% inside a partition and 2% at the top.

The chip feeds the block from horizontal M8 straps, a ``VDD`` and a ``VSS``
strap in every 21.6 um, each joined by a via stack to every M7 strap of its
net that it crosses. The integration notes state this feed as a requirement,
and the top's drop is signed off with exactly these crossings as its sources.
The drops of the two levels add, and together they stay within 3% on each
rail.

==========  =====================  =====================  ===================
rail        top, worst point       lane, worst point      top plus the lane
==========  =====================  =====================  ===================
``VDD``     0.971% (6.80 mV) in    0.256% (1.79 mV)       0.971% + 0.256% =
            the arm                                       1.227%
``VSS``     1.111% (7.78 mV) in    0.239% (1.67 mV)       1.111% + 0.239% =
            the arm                                       1.350%
==========  =====================  =====================  ===================

The figures come from the whole runs of release 1.1 (commit ``bad35ae``):
the top at 169.0 mW on the workload, with each lane counted at 10 mW and
each SRAM at 5 mW, and the lane fed over its M6 pins. The top's worst points
lie in the arm, so adding the lane's worst drop bounds the drop at any
register. Both rest on the SRAM's typical-only view and
are estimates.

Spare cells
~~~~~~~~~~~

Release 1.3 gives both levels spare cells, so that a fix after tape-out can
be made in metal alone. They were added to the released routed databases, the
lane's and the release 1.2 top's, by a stage that moves and changes no
released cell, takes out only the fill on which a spare stands and routes only
the nets that it adds. Each level holds about 1% of its own cells as spares,
in groups where a fix is most likely, and each group stands at the free sites
nearest the middle of its unit's registers, which are found by their instance
names.

==========  ===============================  =========================
level       group (unit beside it)           instances of the unit
==========  ===============================  =========================
lane        ``elastic`` (elastic buffer)     ``u_elastic``
lane        ``tracker`` (tracker)            ``u_tracker``
lane        ``impair`` (impairment engine)   ``u_impair``
lane        ``encoder`` (encoder)            ``u_encoder``
top         ``bank0`` to ``bank7``           ``g_lane[i].u_bank``
top         ``sequencer0``, ``sequencer1``   ``g_link[j].u_sequencer``
top         ``regs`` (register file)         ``u_apb``, ``u_cfg``
top         ``axis`` (AXI4-Stream input)     ``u_gen``
==========  ===============================  =========================

A group holds the kinds of cell that the levels use most for control logic,
RVT only, each in the size that the netlists use most outside the thin cells
that the platform bars. Neither netlist holds a mux cell, so the groups hold
none.

==========  ========================  ====  ===================  ================
kind        cell                      lane  top, bank and        top, ``regs``
                                            sequencer groups     and ``axis``
==========  ========================  ====  ===================  ================
``dff``     ``DFFHQNx1_ASAP7_75t_R``  6     4                    3
``inv``     ``INVx1_ASAP7_75t_R``     8     6                    4
``buf``     ``BUFx2_ASAP7_75t_R``     3     3                    2
``nand2``   ``NAND2x1_ASAP7_75t_R``   6     4                    3
``nor2``    ``NOR2x1_ASAP7_75t_R``    6     4                    3
``and2``    ``AND2x2_ASAP7_75t_R``    4     4                    3
``or2``     ``OR2x2_ASAP7_75t_R``     4     4                    3
``aoi21``   ``AOI21x1_ASAP7_75t_R``   4     3                    2
``oai21``   ``OAI21x1_ASAP7_75t_R``   4     3                    2
``xor2``    ``XOR2x1_ASAP7_75t_R``    3     3                    2
total                                 48    38                   27
==========  ========================  ====  ===================  ================

The lane therefore holds 4 groups of 48 spares and 8 tie cells, 200 cells
against the 19,039 of the released lane (fill and taps aside), and the top 10
groups of 38 and 2 of 27 with 24 tie cells, 458 cells against the 44,969 of
the release 1.2 top. A spare is named ``spare_<group>_<kind>_<n>``. Each group
has its own ``spare_<group>_tiehi`` and ``spare_<group>_tielo``, which drive
the nets ``spare_<group>_tie_hi`` and ``spare_<group>_tie_lo``. Every spare
input is tied, to the two nets in turn in the order in which the cells are
made, so both nets carry loads in every group. Every output is open, and the
spare flip-flops are plain flip-flops on no scan chain.

A spare flip-flop is clocked from the start, because a metal-only fix could
not move a cell to a clock leaf. Each takes the ``core_clk`` leaf nearest the
middle of its unit's registers that reads at most 60 ps of clock pin slew at
SS on the released extraction, has room (in the lane fewer than 50 sinks, the
most that its tree builder put on a leaf, and at the top at most 24, the top's
clustering size), and has no other spare. It stands at the free site nearest
that leaf's buffer, at most 25 um from it, and its ``CLK`` pin is joined to
the leaf. Its ``D`` pin is on a tie net and ``QN`` is open, so it is a
constrained endpoint in both modes. No spare gate or buffer stands on a clock
net.

The spares count in the lane's utilization. The released lane's cells take
2,966 um2 of its 73.87 x 69.12 um core, 58.09%, which leaves 46 um2 below the
59% bound. The lane's spares take 22.4 um2, so the routed lane with spares
stands at 58.53%.

.. include:: spare_cells.inc

Scan and test
-------------

A partition has four chains: 0 and 1 on ``core_clk``, 2 on ``rx_fclk`` and 3 on
``tx_clk``. The top's own registers form five ``core_clk`` chains and one
``pclk`` chain, none longer than 2,000 flip-flops. Flip-flops are swapped to
their scan twins after the floorplan and stitched by location after the first
global placement, and no chain ends on a synchronizer's first stage. The
reset synchronizers are not on a chain. Clock gates take ``scan_en`` on their
test enable, so shift passes every clock, ``tx_fclk`` included.

Estimates
---------

The SRAM has only a typical view (218 ps clock to output, 50 ps setup and
hold). Sign-off derates it by 10%, but the design budgets it at the kit's own
TT to SS and FF scaling of a flip-flop (1.45 and 0.72), so 316 ps clock to
output and 73 ps hold at SS. The SRAM output goes only into the read buffer,
a full period away. Every figure that rests on the SRAM's timing, the bank's
read path and the hold buffers on its inputs, is an estimate.

Limitations
-----------

- The launch residual is derived for the DP and FRL rates listed there. A Tx
  word period that is a whole number of core cycles keeps one sampling
  phase, and its averaging term can reach one core cycle.
- The link takes Rx skew up to the smaller of 22 slots and half a
  super-block less one slot (see Rx skew), and compensation only while every
  lane's level fits inside ``FILL_BAND``. A skew of half a super-block or
  more is not detected.
- A ``tx_clk`` stop shorter than the clock watch (31 core cycles, 16 words
  at 12 Gb/s) is not seen, and the lane stays late by the stop until the
  next link start. A PHY that stops its clock for a rate change also resets
  its lane or stops longer.
- The lanes of a link must share ``LANE_CTRL.mode`` and ``BLOCK_CFG``. The
  sequencer takes the reference lane's mode for the slot size, and a link
  with mixed settings starts with wrong trims or not at all.
- A generator DP slot must hold a block's marker in character 0, as the
  aligner delivers it. A marker in character 1 is not a block start.
- Release 1.1. A ``DELAY_k`` change in the run state reaches the bank at once
  and not at a super-block boundary, so its fill slots or skipped slots fall
  inside a block. A delay cut that skips SB or SR characters leaves the
  parity stage's super-block count behind by as many, so a later IMPAIR
  applies its parity settings that many super-blocks late until the next
  link start.
- Release 1.2. A delay change in the run state needs fill in the stream. A
  raise waits for a gap slot, and a cut removes one whole fill slot for each
  slot of the cut, so a stream with too little fill keeps its delay until
  fill comes, and one without fill keeps it.
- Release 1.2. In DP with the half-slot shift on, a gap of one fill slot holds
  no whole fill slot, so a cut needs gaps of two or more fill slots. A DP cut
  whose own HALF turns the shift on (E cut from an even to an odd value) can
  therefore stall partway on a stream whose gaps hold a single fill slot. It
  keeps the bank delay that it has reached, with ``fill_wait`` at 1, until
  longer gaps come.
- In DP the half-slot part of a delay change applies at a later super-block
  than the part in the bank, and ``BANK_STATUS`` does not show it (see Delay
  range). After a change of E by an odd amount a checker must wait for the
  rise of ``covered`` on the lane and for the start of the HALF's super-block
  at the pins.
- Removing the half-slot shift needs a fill character. On a stream without
  fill a lane stays one DP character late after HALF 0 until fill comes.
- A fill burst fits only when the level plus the burst is at most 64.
  Compensation covers the offsets given in Clock offset range, and deletes
  only where the stream has fill.
- A DP stream whose markers are all SR (K28.0) holds no comma, so the aligner
  cannot lock on it.
