Hirson-LSI specification
========================

Hirson-LSI is the lane skew impairment unit of the video protocol
analyzer-generator. It sits in line between a source and a sink under test on
two four-lane links, link 0 on lanes 0 to 3 and link 1 on lanes 4 to 7. Each
lane arrives from the Rx PHY as 20-bit words on its own forwarded clock, is
aligned and decoded into slots in the core clock domain, impaired, delayed in
its own delay bank, encoded again and launched to the Tx PHY on the lane's
transmit clock. A pattern generator can replace the received streams through
an AXI4-Stream input, and software programs the unit over APB4. The process
is ASAP7 and the core clock is 1,125 MHz (888.9 ps).

The block has two levels. ``hirson_lsi`` is the top, with the delay banks,
the channel stages, the two link sequencers, the generator input, the APB4
registers, the event strobes and the reset control. ``lsi_lane`` is one lane,
hardened once and placed eight times. Ports and registers are listed in the
interface description. This document gives the behaviour and derives the
sizes and margins.

Line format
-----------

Both link types carry characters in 20-bit words. The lane's bit stream is
sent least significant bit first, so ``rx_data[0]`` is the earliest bit of a
word and the first bit of a character is its bit 0.

DP characters are 8b/10b symbols. A 20-bit word holds two symbols, the
earlier in bits 9 to 0. A symbol is the usual ``abcdei fghj`` code with
``a`` in bit 0. Running disparity is kept across symbols.

FRL characters are 18 bits wide, 16b/18b coded: a 2-bit header and a 16-bit
payload. On the line a character is the 18-bit value ``{payload, header}``
sent from bit 0. Header ``01`` marks a data character and ``10`` a control
character. Headers ``00`` and ``11`` are code errors. Nine 20-bit words carry
ten characters.

Slots
-----

A slot is the unit of the core pipeline and is 19 bits wide.

======  ==========================================================
bits    content
======  ==========================================================
18      block flag, set on the slot that holds the first character
        of a character block
17:0    FRL: one character ``{header[1:0], payload[15:0]}``
17:0    DP: two decoded characters, ``{k1, d1[7:0], k0, d0[7:0]}``,
        character 0 earlier
======  ==========================================================

Markers and fill
----------------

Every character block begins with a marker character. The first block of a
super-block begins with SB, or with SR when the scrambler is reset at that
super-block. Fill characters may stand only between blocks.

=======  =====================  ===============
name     FRL payload            DP symbol
=======  =====================  ===============
CB       ``16'h01FE``           K28.5 (``BC``)
SB       ``16'h02FD``           K28.1 (``3C``)
SR       ``16'h03FC``           K28.0 (``1C``)
FILL     ``16'h04FB``           K23.7 (``F7``)
=======  =====================  ===============

An FRL marker or fill is a control character with the payload given. In DP
the marker is always character 0 of its slot on the received stream, so DP
blocks have an even number of characters.

Block structure
---------------

A character block holds ``BLOCK_LEN`` slots, and a super-block holds
``SB_BLOCKS`` blocks. Both are lane registers. FRL uses 99 slots, which is one
RS(198,188) codeword: the marker, 93 data characters and five parity
characters. The codeword covers the payload bytes of characters 0 to 93,
high byte first, and its ten parity bytes stand in the payloads of characters
94 to 98, the first parity byte in the high byte of character 94. The code is
over GF(2^8) with the polynomial ``x^8 + x^4 + x^3 + x^2 + 1`` and the
generator ``(x - a^0)(x - a^1) ... (x - a^9)``, where ``a`` is ``2``. DP has no
parity, and its blocks are 32 slots (64 characters) by default.

Lane pipeline
-------------

Capture and Rx FIFO
  ``rx_data`` is registered on ``rx_fclk`` and written into an 8-word
  asynchronous FIFO whose read side is in ``core_clk``. The pointers cross
  in Gray code through two-stage synchronizers.

Aligner
  In DP the aligner searches the 20-bit stream for the K28.5 comma at any
  of the 20 bit positions and locks after two commas at the same position.
  In FRL it tests each of the 18 bit positions and locks when 64 successive
  characters have valid headers, and it drops lock after 16 invalid headers
  in 64. It outputs one slot per DP word, and ten slots for every nine FRL
  words.

Decoder
  It decodes 8b/10b symbols with their running disparity, or checks FRL
  headers. Code and disparity errors are counted. Character lock is the
  aligner's lock.

Source
  ``LANE_CTRL.source`` selects the received slots or the generator's slots
  from the top.

Tracker
  It finds block and super-block starts from the markers, checks the block
  length against ``BLOCK_LEN``, and sets block lock after two blocks of the
  right length. A block timer keeps counting blocks through lost lock. The
  tracker keeps the lane's super-block count, which the link sequencer loads.
  It ignores fill characters when it counts.

Elastic buffer
  ``EB_DEPTH`` slots (32). It is written with every slot of the selected
  stream and read at the demand of the launch FIFO once the link sequencer
  has released it. Before release and while it is held, reads return fill.
  An insertion puts fill slots on the read side ahead of a block marker
  without reading. A deletion skips fill slots that stand between blocks.
  Only fill is ever inserted or deleted.

Impairment engine
  It moves SR and SB markers by a programmed number of characters later in
  their block, shifts DP pairs by half a slot for odd DP delays, and in FRL
  passes, recomputes or corrupts the parity characters of each codeword.
  It sends each slot to the bank and takes the delayed slot back.

Encoder and launch
  The encoder turns slots back into 8b/10b symbols or FRL characters and
  packs them into 20-bit words. The 32-word launch FIFO crosses into
  ``tx_clk``. ``lane_tx_launch`` registers ``tx_data``, drives ``tx_fclk``
  through a clock gate and a fixed delay, and toggles the launch marker when
  it sends the first character of a super-block.

Link alignment
--------------

Each link sequencer works on the enabled lanes of its link.

1. Start. Every lane sends fill until all its enabled lanes have block lock
   and a running Tx clock. The sequencer then releases all elastic buffers
   in one core cycle, and each starts reading at the first slot of its next
   block.
2. Count. The sequencer sends one super-block count that each lane loads at
   its next super-block start, and checks that all lanes report the same
   count. A lane that lost lock keeps counting on its block timer.
3. Compensate. When a lane's level leaves the band set in ``FILL_BAND``,
   the sequencer orders one fill insertion or deletion for every lane of the
   link, to apply at the same super-block count.
4. Launch trim. The sequencer timestamps each lane's launch marker in
   ``core_clk``, averages each lane's offset from the link's first enabled
   lane over 64 super-blocks and trims each lane by whole characters through
   its bank delay.

A command carries the super-block count at which it applies. A lane that
sees a command for a count that has already passed drops it and raises an
event.

Delay bank
----------

The bank of a lane is one 2048x39 single-port SRAM. A word is ``{parity,
slot1, slot0}``, even parity over the two slots. The bank delays the slot
stream by ``BANK_DELAY`` slots, from 0 to 4,096, so a lane delays by up to
4,096 FRL or 8,192 DP characters. A word is written when a pair is complete
and read one pair ahead into a two-word read buffer, so a read can always
yield its cycle to a write. Short delays are served from the pair and read
registers. After reset the bank counts the slots written and returns fill
until the delay is covered, without checking parity.

The zero-delay round trip, from the lane's bank output register to its return
register, is 10 core cycles on every lane.

Reset
-----

``core_rst_n`` resets the core domain of the whole block. ``presetn`` resets
the APB side. ``rx_rst_n_i`` and ``tx_rst_n_i`` reset one lane's capture and
launch halves. A reset of either half of an asynchronous FIFO resets the
other half, and both are released only after each has seen the other's reset
end.
