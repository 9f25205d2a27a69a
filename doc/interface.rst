Leopon-HCU interface and behaviour
==================================

Leopon-HCU takes hit words from four front-end links, calibrates each hit
with per-pixel coefficients and sends two calibrated hits per core cycle to
the frame builder. This document gives everything that can be seen at the
ports and registers of both levels, `hcu_top` and its lane partition
`hcu_lane`. The testbench and the reference model are written from it.

All multi-bit fields are little-endian (bit 0 is the least significant).
Arithmetic is on unsigned integers unless a field is marked signed, which
means two's complement. ``>>`` is an arithmetic shift that drops bits
(rounds towards minus infinity).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``link<k>_clk``
     - in
     - 1
     -
     - Link clock of lane k (k = 0 to 3), 80 MHz
   * - ``link<k>_rst_n``
     - in
     - 1
     - async
     - Link reset of lane k, active low
   * - ``link<k>_data``
     - in
     - 40
     - ``link<k>_clk``
     - Link word
   * - ``link<k>_valid``
     - in
     - 1
     - ``link<k>_clk``
     - Word present in this link cycle
   * - ``cfg_in_data``
     - in
     - 32
     - ``core_clk``
     - Configuration packet word
   * - ``cfg_in_valid``
     - in
     - 1
     - ``core_clk``
     - Word offered
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - Word taken when valid and ready are both high at a clock edge
   * - ``cfg_out_data``
     - out
     - 32
     - ``core_clk``
     - Response word
   * - ``cfg_out_valid``
     - out
     - 1
     - ``core_clk``
     - Response word offered
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - Host takes the response word
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - Output beat, two hit slots
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - Beat offered
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - Frame builder takes the beat
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Every valid/ready port follows the same rule. A transfer happens at a rising
edge of ``core_clk`` where valid and ready are both high. Once valid is high
it stays high, with its data unchanged, until the transfer. Valid never
depends combinationally on ready. No port takes a transfer while the logic
behind it is in reset, and every output valid is low during reset.

Lane ports
----------

The lane is placed four times. Every port except the link input is
registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock and reset (from the top's pins)
   * - ``link_clk``, ``link_rst_n``
     - in
     - 1
     - Link clock and reset (from the top's pins)
   * - ``link_data``, ``link_valid``
     - in
     - 40, 1
     - Link word, straight from the top's pins
   * - ``hit_data``
     - out
     - 64
     - Calibrated hit word
   * - ``hit_valid``
     - out
     - 1
     - Hit word present, one per cycle at most
   * - ``hit_credit``
     - in
     - 1
     - One pulse for each hit that the top has taken out of its queue
   * - ``coef_valid``, ``coef_start``, ``coef_data``
     - in
     - 1, 1, 32
     - Coefficient command piece, ``coef_start`` on the first piece
   * - ``coef_ready``
     - out
     - 1
     - One pulse for each completed command (a command credit)
   * - ``ctl_enable``
     - in
     - 1
     - Lane enable
   * - ``ctl_lane_id``
     - in
     - 2
     - Lane number, copied into every hit word
   * - ``sts_drained``
     - out
     - 1
     - FIFO, pipeline and command buffer empty, every credit back
   * - ``sts_coef_valid``
     - out
     - 1
     - Current coefficient-valid flag
   * - ``sts_drop``, ``sts_err_word``, ``sts_discard``, ``sts_epoch_lost``
     - out
     - 1 each
     - Event pulses, one cycle for each event
   * - ``bist_mode``
     - in
     - 1
     - Lane in BIST mode
   * - ``bist_start``
     - in
     - 1
     - Start pulse of the lane's march
   * - ``bist_done``
     - out
     - 1
     - March finished, held until ``bist_mode`` falls
   * - ``bist_fail``
     - out
     - 4
     - Per-bank fail, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - Chains 0 to 3 on ``core_clk``, chain 4 on ``link_clk``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns
   * - ``link<k>_clk``
     - 12.5 ns (80 MHz), asynchronous to the core clock and to each other
     - 40 ns

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. In test mode (``test_mode`` = 1) the synchronizers are
bypassed and the reset pins act directly.

A **core reset** clears all core-domain state at both levels: both FIFO
pointers, the drop marks and the drop count of every lane, the epoch
trackers, the pipelines, the credits, the output buffer, the configuration
decoder, every register and the BIST controller. It also holds the write side
of every link FIFO, through a copy of the core reset synchronized into that
link domain, so the link inputs take no word while the core is in reset.
After a core reset every lane is disabled, every coefficient-valid flag is
clear and every epoch tracker is unlocked. The coefficient banks keep their
contents, but a pixel whose write was under way may hold its old words, its
new words or a mix, and must be written again.

A **link reset** of lane k acts on the write side of that lane's FIFO only.
It closes writes two link edges after it asserts, in step with the link
clock, and leaves the write pointer, the drop marks and the drop count at
their values. Words offered at those two edges may still be written. The core
side sees the link reset through a synchronizer and, while it sees it,
discards the word in its read register and every word up to the synchronized
write pointer, and holds the epoch tracker unlocked. Writes resume four link
cycles after the synchronized link reset is released, which is later than the
core side stops discarding. Words written before or during the reset are
therefore discarded (counted in ``DISCARDS``), no old word is read twice, and
the first word written after the reset is the first one processed. Hits
already in the pipeline are calibrated and sent normally. Other lanes are
not affected.

After a core reset or a link reset is released, away from a link clock edge,
the link input takes words from the sixth rising edge of its link clock on:
two edges for the reset synchronizer and four more before writes resume.
Words offered at earlier edges are ignored and are not counted as drops.

Link words
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Hit word (kind 01)
     - Epoch word (kind 10)
   * - 39:38
     - kind = 01
     - kind = 10
   * - 37:28
     - pixel
     - epoch number 37:23 (15 bits)
   * - 27:16
     - coarse time, Gray coded
     - (22:0 ignored)
   * - 15:11
     - fine phase
     -
   * - 10:0
     - ToT
     -

Kinds 00 and 11 are error words. They are discarded and counted in
``ERR_WORDS``. A word is taken at a rising edge of the link clock where
``link<k>_valid`` is high. The links send at most one word per link cycle and
at most three hits in each group of four words, the groups counted from any
fixed start. Up to six hits can therefore come in a row, and a lane receives
at most 60 Mhit/s.

Link FIFO and overflow
^^^^^^^^^^^^^^^^^^^^^^

Each lane holds a 16-entry FIFO from its link clock to the core clock. When a
word arrives and the FIFO is full, the word is dropped whole. The pointers
are not touched, the lane's drop count increases by one (``DROPS``), and the
next word written carries a drop mark. If any dropped word was an epoch word,
the next word written also carries an epoch-drop mark. On the core side a
drop mark sets the OVF flag of the next hit that leaves the decoder, and an
epoch-drop mark unlocks the epoch tracker before the marked word is
processed.

Epoch tracking
^^^^^^^^^^^^^^

The coarse time is converted from Gray code to binary (``c``, 12 bits). The
tracker holds the current epoch ``E`` (15 bits), a locked bit, a fresh bit
and a seen-high bit. Coarse times fall into three regions: LOW (c < 1024),
HIGH (c >= 3072) and MID (the rest).

An epoch word with number N sets ``E`` = N, locked = 1, fresh = 1 and
seen-high = 0. A hit is in the late window when fresh is set and the link
FIFO took the hit at one of the first 1,024 link edges after the last epoch
word that it took.

A hit while unlocked gets epoch ``E`` and the EPOCH flag. A hit while locked:

.. list-table::
   :header-rows: 1

   * - Condition
     - Epoch of the hit
     - Tracker update
   * - in the window and c in HIGH
     - ``E`` - 1 (mod 2^15), LATE flag
     - none
   * - in the window and c in MID
     - ``E``
     - fresh = 0
   * - in the window and c in LOW
     - ``E``
     - none
   * - outside the window and c in HIGH
     - ``E``
     - fresh = 0, seen-high = 1
   * - outside the window and c in MID
     - ``E``
     - fresh = 0
   * - outside the window, seen-high and c in LOW
     - ``E``, EPOCH flag
     - fresh = 0, locked = 0 (the rollover came without its epoch word)
   * - outside the window, not seen-high and c in LOW
     - ``E``
     - fresh = 0

The late window therefore closes at the first MID hit after an epoch word,
or 1,024 link cycles after it, however few hits the link sends. Every hit
gets its own epoch when the link sends each epoch word ahead of every hit of
its epoch, sends no hit of an earlier epoch after it but HIGH hits of the
previous epoch, within 1,024 link cycles and ahead of every MID hit of the
new epoch, and sends no HIGH hit of an epoch in the first 1,024 link cycles
after that epoch's word and no LOW hit after a HIGH hit of the same epoch.
With a coarse tick of one link cycle, a link meets this when it sends each
hit at most 1,023 ticks after the hit, and each epoch word ahead of every hit
of its epoch and at most 2,047 ticks after its rollover. A hit that does not fit the tracker's state is never dropped;
it leaves with the EPOCH flag. ``EPOCH_LOST`` counts every change from
locked to unlocked caused by an epoch-drop mark or by a rollover without an
epoch word. The timestamp is ``{epoch[14:0], c[11:0], fine[4:0]}`` (32 bits,
in fine-phase units).

After a core reset ``E`` is 0. Unlocking keeps ``E``, so a hit while unlocked
carries the last epoch with the EPOCH flag. Unlocking because the lane is
disabled, in BIST or discarding after a link reset is not counted in
``EPOCH_LOST``. A drop mark on a discarded word is kept and sets OVF on the
next hit that leaves the decoder.

Coefficients
------------

Each lane holds 1,024 pixels. Pixel bit 9 selects the bank pair and bits 8:0
the address. Banks 0 and 1 hold energy words, banks 2 and 3 walk words.

.. list-table:: Energy word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - ``a``, gain (ToT units per energy unit)
     - unsigned, 10 fraction bits
   * - 23:12
     - ``b``, offset (ToT units)
     - signed integer
   * - 35:24
     - ``t``, threshold (energy units)
     - unsigned integer
   * - 51:36
     - ``c``, curvature (ToT times energy units)
     - unsigned integer
   * - 63:52
     - ``inv2a``, 1/(2a)
     - unsigned, 11 fraction bits

.. list-table:: Walk word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 19:0
     - ``p0`` (fine units times energy units)
     - unsigned integer
   * - 33:20
     - ``p1`` (energy units)
     - unsigned integer
   * - 49:34
     - ``p2`` (fine units)
     - signed integer
   * - 63:50
     - reserved, written as 0 and ignored
     -

Energy
^^^^^^

The surrogate is ToT = a·E + b − c/(E − t). The larger root of the quadratic
is taken, with W = ``SQRT_WIDTH`` (16 in this design):

.. code-block:: text

   u     = tot - b                          signed, integer
   at    = (a * t) >> 8                     a*t with 2 fraction bits
   ac4   = (a * c) >> 4                     4*a*c with 4 fraction bits
   v     = 4*u - at                         signed, 2 fraction bits
   vmag  = min(|v|, 2^W - 1)
   disc  = min(vmag*vmag + ac4, 2^(2W) - 1) 4 fraction bits
   root  = floor(sqrt(disc))                W bits, 2 fraction bits
   num   = 4*u + at + root                  signed, 2 fraction bits
   E     = 0                                if num <= 0
   E     = min((num * inv2a + 2^12) >> 13, 2^14 - 1)   otherwise

The RANGE flag is set when ``|v|`` > 2^W − 1, when ``vmag*vmag + ac4`` >
2^(2W) − 1, when num <= 0, or when the rounded E exceeds 2^14 − 1.

Walk correction
^^^^^^^^^^^^^^^

The walk is p0/(E − p1) + p2, with the reciprocal from a 64-entry seed table
and one Newton step:

.. code-block:: text

   d     = E - p1                           signed
   if d <= 0:   q = 0, RANGE flag
   else:
     lz    = leading zeros of d in 14 bits  0 to 13
     dn    = (d << lz) mod 2^14             bit 13 set
     r0    = SEED[dn[12:7]]                 10 bits
     x     = (dn * r0) >> 8
     r1    = (r0 * (2^16 - x)) >> 9         16 bits
     q     = (p0 * r1) >> (29 - lz)
   walk  = q + p2                           signed
   time  = (timestamp - walk) mod 2^32

   SEED[i] = floor((2^18 + 129 + 2i) / (2 * (129 + 2i)))   for i = 0 to 63

SEED[i] is 2^17/(129 + 2i) rounded to the nearest integer, so SEED[0] = 1016
and SEED[63] = 514.

Calibrated hit word
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - present
   * - 62:61
     - lane
   * - 60:51
     - pixel
   * - 50:19
     - walk-corrected time
   * - 18:5
     - energy E
   * - 4:0
     - flags

.. list-table:: Flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - OVF
     - words were dropped at the FIFO ahead of this hit
   * - 1
     - EPOCH
     - the epoch tracker was unlocked, or the hit found the rollover without
       its epoch word
   * - 2
     - COEF
     - the lane's coefficient-valid flag was clear when the hit read its
       energy word
   * - 3
     - RANGE
     - the energy or walk calculation saturated or had no root
   * - 4
     - LATE
     - the hit was given the previous epoch

The lane's ``hit_data`` has the same layout, with bit 63 high whenever
``hit_valid`` is high.

Lane operation
--------------

Each lane is one in-order pipeline. The core side reads a FIFO word when the
FIFO is not empty and the pipeline is not stalled. Epoch and error words are
consumed at the decoder. A hit enters the pipeline as a slot, reads its
energy word, computes E, reads its walk word and leaves with its corrected
time. The latency from the FIFO read to the lane's output register is at most
40 core cycles.

While ``ctl_enable`` is low, or while the lane is in BIST mode, every word
read from the FIFO is discarded and counted in ``DISCARDS`` only, so an error
word among them is not counted in ``ERR_WORDS``. The epoch tracker is held
unlocked, and slots already in the pipeline finish normally.

Hit port credits
^^^^^^^^^^^^^^^^

The lane starts with four credits after reset. It spends one for each hit it
sends, and gets one back for each ``hit_credit`` pulse. The top holds a
four-hit queue for each lane and pulses ``hit_credit`` once for each hit that
it takes out of that queue. When the lane has no credit, its whole pipeline
stalls. The stall is registered and computed from the next credit count, so a
lane whose credits keep coming back never stalls. A stall loses nothing,
including SRAM read data.

Coefficient commands
^^^^^^^^^^^^^^^^^^^^

The top sends commands to a lane as 32-bit pieces. Pieces may have idle
cycles between them. The top holds one command credit for each lane, spends
it on the first piece of a command and gets it back with the lane's
``coef_ready`` pulse.

.. list-table::
   :header-rows: 1

   * - Command
     - Piece 0 (``coef_start`` = 1)
     - Pieces 1 to 4
   * - Coefficient write
     - bits 31:30 = 01, bits 9:0 = pixel, others 0
     - energy word 31:0, energy word 63:32, walk word 31:0, walk word 63:32
   * - Coefficient-valid flag
     - bits 31:30 = 10, bit 0 = new flag value, others 0
     - none

A complete command enters the pipeline as a slot of its own, just ahead of
the energy read, at the first or second core cycle in which the lane is not
stalled, whatever the FIFO holds: with a decoded hit ahead of it, the lane
pauses its FIFO read for one cycle, the hit issues, and the command takes the
next issue slot. A write slot
writes the energy bank as it passes the energy read stage and the walk bank
as it passes the walk read stage. A flag slot sets the coefficient-valid flag
as it passes the energy read stage. The lane pulses ``coef_ready`` when the
slot has passed the walk read stage.

When the lane leaves BIST mode, its coefficient-valid flag is cleared.

Status
^^^^^^

``sts_drop`` pulses once for each word dropped at the FIFO, ``sts_err_word``
once for each error word, ``sts_discard`` once for each discarded word and
``sts_epoch_lost`` once for each change to unlocked counted above. The top
counts them in registers.

Top operation
-------------

Merge
^^^^^

Each cycle the merge takes up to two hits from the four lane queues, round
robin, and writes one beat into the output buffer. Order is kept within a
lane and is free across lanes. Slot 0 of a beat (bits 63:0) precedes slot 1
(bits 127:64). While the buffer holds any beat, a single waiting hit is kept
in the merge until a second hit arrives, so that the buffer is written with
full beats. A beat with one hit is written only when the buffer is empty. Its
hit is in slot 0 and slot 1 is all zero (present = 0). The buffer here means
its SRAMs. The output stage behind them holds up to six beats (its four-beat
read credit and its two-entry skid register), so up to seven one-hit beats
can be written while ``out_ready`` is low. The merge writes the lane number
into bits 62:61 of each hit.

When the ``MERGE_DISCARD`` bit is set, hits are taken from the queues and
dropped, and counted in ``MERGE_DISCARDS``. This lets the lanes advance while
the output is blocked. A hit that the merge already holds is not dropped. It
is written as a one-hit beat once the buffer is empty.

Output buffer and output port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The buffer holds 512 beats in four two-port 512x32 SRAMs (beat bits 32j+31
to 32j in SRAM j). A beat can be read at the earliest in the cycle after it is
written, so the two ports never meet on one address in one cycle. The merge
stops taking hits when the buffer's free space is less than the beats that
may still arrive.

``out_data``, ``out_valid`` and ``out_ready`` follow the valid/ready rule.
At the link ceiling (two hits per cycle) the design sustains 240 Mhit/s at
the output. With all four links at their ceiling and the buffer empty,
``out_ready`` may be held low for 4.0 us without losing a hit. The buffer
covers 512 cycles (4.27 us) of arrivals at one beat per cycle, and the lane
queues, pipelines and FIFOs cover the rest, so the budget has a margin of
about 0.4 us.

Configuration packets
---------------------

A packet on ``cfg_in`` is a header word, ``len`` data words and a check word.
The check word is the bitwise inverse of the XOR of the header and all data
words.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync, 0xA5
   * - 23:20
     - type
   * - 19:16
     - ``len``, number of data words
   * - 15:0
     - argument

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - ``len``
     - Argument
     - Data words
   * - 1
     - Coefficient write
     - 4
     - bits 11:10 lane, 9:0 pixel
     - energy word 31:0 and 63:32, walk word 31:0 and 63:32
   * - 2
     - Register write
     - 1
     - bits 7:0 address
     - value
   * - 3
     - Register read
     - 0
     - bits 7:0 address
     - none
   * - 4
     - BIST command
     - 1
     - 0
     - 0xB1570001 starts BIST

A word whose sync field is not 0xA5 is dropped when a header is expected. A
packet takes effect only after its check word passes. Successful writes and
BIST starts are not answered. A register read is answered with a response
header and one data word. An error is answered with a response header alone.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - sync, 0x5A
   * - 23:20
     - 3 for read data, 14 for an error
   * - 19:16
     - number of data words that follow (1 or 0)
   * - 15:0
     - the register address (read) or the error code (error)

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Meaning
     - Decoder afterwards
   * - 1
     - check word does not match
     - drops words until a header with sync 0xA5
   * - 2
     - unknown type
     - drops words until a header with sync 0xA5
   * - 3
     - ``len`` wrong for the type
     - drops words until a header with sync 0xA5
   * - 4
     - busy: a coefficient write found no lane credit within 4,096 cycles,
       or a write arrived during BIST
     - ready for the next packet
   * - 5
     - BIST start refused
     - ready for the next packet
   * - 6
     - unknown register address, or a write to a read-only register
     - ready for the next packet

The type is checked before the length, and errors 2 and 3 are answered as
soon as the header is seen. After error 1, 2 or 3 the next word is taken as a
possible header. A truncated packet therefore also swallows the header of the
packet after it, and a data word whose top byte happens to be 0xA5 can be
taken as a header, so the host resends the packets around an error. Type 0 is
unknown. Unused argument bits are ignored. The decoder handles one packet at a
time and holds ``cfg_in_ready`` low while a response waits for
``cfg_out_ready`` or a command waits for a lane credit. A response header is
offered within 8 cycles of the check word, unless the packet first waits for
a lane credit. A ``CTRL`` write takes effect within 8 cycles of its check
word.

A coefficient-write packet waits up to 4,096 cycles for the lane's command
credit. If the credit does not come back, the write is not sent, error 4 is
answered and the decoder takes the next packet. The command that holds the
credit still completes once the lane moves again. This keeps the
configuration port usable while the output is blocked.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x48435501
   * - 0x01
     - ``CTRL``
     - RW
     - 3:0 lane enable, 4 ``MERGE_DISCARD``; reset 0
   * - 0x02
     - ``COEF_VALID``
     - RW
     - 3:0 coefficient-valid flag of each lane
   * - 0x03
     - ``STATUS``
     - RO
     - 3:0 lane drained, 4 buffer and output empty, 5 BIST running,
       6 BIST done, 7 BIST pass
   * - 0x04
     - ``BIST_FAIL``
     - RO
     - bit 4k+b: lane k bank b failed; bits 19:16: buffer SRAM 0 to 3 failed
   * - 0x08
     - ``OUT_HITS``
     - RO
     - hits sent at the output, 32 bits, wraps
   * - 0x09
     - ``MERGE_DISCARDS``
     - RO
     - hits dropped by ``MERGE_DISCARD``, 32 bits, wraps
   * - 0x10 + k
     - ``DROPS``
     - RO
     - words dropped at lane k's full FIFO, 16 bits, saturates
   * - 0x14 + k
     - ``ERR_WORDS``
     - RO
     - error words of lane k, 16 bits, saturates
   * - 0x18 + k
     - ``DISCARDS``
     - RO
     - words of lane k discarded (disabled, BIST or link reset), 16 bits,
       saturates
   * - 0x1C + k
     - ``EPOCH_LOST``
     - RO
     - changes of lane k's tracker to unlocked, 16 bits, saturates

A write to ``COEF_VALID`` sends a flag command to every lane, whether or not
its bit changes, so each flag change is ordered behind every coefficient write
sent to that lane before it. The write waits until every lane's command credit
is back, up to 4,096 cycles. If a credit is still missing, error 4 is answered
and no flag changes. A read of ``COEF_VALID`` returns the flags as the lanes hold them.
Unused bits read 0. A counter read in the cycle it counts returns the value
before that event. ``STATUS`` bits 6 and 7 stay set until the next accepted
BIST start or a core reset, and bit 7 means done with ``BIST_FAIL`` all zero.

BIST
----

BIST is a destructive maintenance mode for all 20 SRAMs. A BIST command
starts it only when its data word is 0xB1570001, BIST is not running, every
lane enable in ``CTRL`` is 0, every lane is drained and the output buffer and
output stage are empty. Otherwise error 5 is answered. During BIST the lanes
discard link words, and every register write (to any address) and every
coefficient write whose check word passes is answered with error 4. Register
reads work.

Every SRAM runs March C− (⇑w0; ⇑r0,w1; ⇑r1,w0; ⇓r0,w1; ⇓r1,w0; ⇑r0) with all
data bits equal. From the check word until ``STATUS`` shows done, BIST takes
10 x 512 cycles (about 43 us) plus at most 64. The lanes expand the march
locally on their four banks and report each bank's result. The output buffer
SRAMs are written through port A and read through port B. Each SRAM switches
between its functional and BIST ports only with both enables low for a cycle
on each side.

At the end ``STATUS`` shows done, ``BIST_FAIL`` the failing SRAMs, and every
lane's coefficient-valid flag is clear. Hits then carry the COEF flag until
the host has reloaded the coefficients and set ``COEF_VALID`` again. The
buffer contents after BIST are discarded.

Scan
----

In ``shift`` mode ``test_mode`` is 1 and ``scan_en`` shifts the chains.
Chains 0 to 3 of the top run on ``core_clk`` and pass through the top's own
registers and chain j of each lane. Chain 4 + k is the link chain of lane k on
``link<k>_clk``. No chain crosses a clock domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Coefficient write and hits on the same pixel
     - A hit issued after the write slot sees both new words, a hit issued
       before sees both old words.
   * - Coefficient write and a hit ready in the same cycle
     - The hit issues, and the FIFO read pauses for one cycle, so the write
       issues at the next advance.
   * - ``COEF_VALID`` write and earlier coefficient writes to the lane
     - The flag changes after those writes, and hits see it from the slot
       after the flag slot.
   * - Buffer write and read of one beat
     - Never in one cycle; the read follows in a later cycle.
   * - Hits from several lanes in one cycle
     - Round robin, two per cycle, order free across lanes.
   * - Counter read and count in one cycle
     - The read returns the value before the event.
   * - BIST start and traffic
     - Refused with error 5.
   * - Coefficient write with the lane stalled
     - Error 4 after 4,096 cycles without a credit; the decoder goes on.
