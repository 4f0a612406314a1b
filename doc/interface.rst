Interface
=========

The card is seen by the host through one receive link, one transmit link and the registers carried
on them. Rows go in on the receive link, keys come back in row order on the transmit link, and every
setting, command and counter is a 32-bit register reached by request frames. The SDRAM and the
flash are private to the card, but their ports are listed here with the rest. Bit 0 is always the
least significant bit. A multi-byte field is sent most significant byte first (byte 0 is the most
significant) unless a table says otherwise.

Top-level ports
---------------

The ball, PIO, termination and drive of every port bit are in the pin and bank plan, section "Bank
and port tables". The link pairs are LVDS25 and appear in the RTL by their true side only.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 10 34

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Clock
     - Use
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - 0
     - 25 MHz
     - Board oscillator. Reference of the tx, sdram and core PLLs.
   * - ``link_rx_clk``
     - in
     - 1
     - LVDS25
     - 7
     - 85.714 MHz
     - Forwarded clock of the receive link, pattern 1100011 per word.
   * - ``link_rx_data``
     - in
     - 16
     - LVDS25
     - 7, 6
     - rx edge
     - Receive lanes 0 to 15, 7 bits per lane and word.
   * - ``link_tx_clk``
     - out
     - 1
     - LVDS25
     - 3
     - 85.714 MHz
     - Forwarded clock of the transmit link, pattern 1100011 per word.
   * - ``link_tx_data``
     - out
     - 8
     - LVDS25
     - 3
     - tx edge
     - Transmit lanes 0 to 7.
   * - ``sdram_clk``
     - out
     - 2
     - LVCMOS33
     - 0, 1
     - 125 MHz
     - One clock per SDRAM device, 3.25 ns (146.25 degrees) after the sdram clock.
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 0
     - sdram
     - Command, shared by both devices.
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
     - 0
     - sdram
     - Bank address, shared.
   * - ``sdram_a``
     - out
     - 13
     - LVCMOS33
     - 0, 1
     - sdram
     - Row and column address, shared.
   * - ``sdram_dqm``
     - out
     - 4
     - LVCMOS33
     - 0, 1
     - sdram
     - Byte masks. Bits 1:0 go to device 0 and bits 3:2 to device 1.
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - 0, 1
     - sdram
     - Data. Bits 15:0 are device 0 and bits 31:16 device 1.
   * - ``flash_cs_n``
     - out
     - 1
     - LVCMOS33
     - 8
     - ctrl
     - SPI flash chip select. The flash clock leaves on the MCLK pin through ``USRMCLK`` and has
       no port.
   * - ``flash_mosi``
     - out
     - 1
     - LVCMOS33
     - 8
     - ctrl
     - SPI data to the flash.
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - 8
     - ctrl
     - SPI data from the flash.
   * - ``reboot_n``
     - out
     - 1
     - LVCMOS33
     - 1
     - ctrl
     - Open drain to the PROGRAMN net. Pulled low only after a write of ``REBOOT``.

Ports while in reset
~~~~~~~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset, and every port can take one in the
first cycle after that logic leaves reset. What each reset clears and keeps is given in the clock
and reset plan, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Behind it
     - While that logic is in reset
   * - ``link_rx_clk``
     - rx PLL
     - Terminated input. The rx PLL locks again on its own when the clock returns.
   * - ``link_rx_data``
     - rx
     - Nothing received enters the row, request or upload FIFO. Frames are dropped without a
       retransmit request, and the host resends them once the status frames report locked.
   * - ``link_rx_data``
     - core
     - Row frames are acknowledged but their rows are dropped, because from a core reset until
       the new epoch arrives every row frame counts as the old epoch. Other frames are taken.
   * - ``link_rx_data``
     - ctrl or sdram
     - A request or upload frame that the FIFO to the domain in reset cannot take is discarded
       unacknowledged with a retransmit request, and the host resends it.
   * - ``link_tx_clk``
     - tx PLL
     - Toggles whenever the tx PLL is locked, through a tx reset too, and is held static while the
       tx PLL is out of lock.
   * - ``link_tx_data``
     - tx
     - Every lane carries 0 (idle words). After release the card sends training blocks for
       1,024 words.
   * - ``link_tx_data``
     - core
     - The key FIFO is flushed, so no new key record is framed. Status frames go on, with no new
       credit.
   * - ``sdram_clk``
     - sdram PLL
     - Toggles whenever the sdram PLL is locked.
   * - ``sdram_cke``
     - sdram
     - High, so that refresh can resume at once after release.
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``
     - sdram
     - High.
   * - ``sdram_ba``, ``sdram_a``
     - sdram
     - Held at their last value.
   * - ``sdram_dq``
     - sdram
     - High impedance.
   * - ``flash_cs_n``, ``flash_mosi``
     - ctrl
     - Chip select high, data low, and the flash clock low.
   * - ``reboot_n``
     - ctrl
     - Released. PROGRAMN is never pulled low during a reset.

Link words
----------

Every word clock cycle carries one word on each link: 112 bits (14 bytes) on the receive link and
56 bits (7 bytes) on the transmit link.

=====================  ================================  ================================
Rule                   Receive link                      Transmit link
=====================  ================================  ================================
Lanes                  16                                8
Lane l carries         word bits [111-7l : 105-7l]       word bits [55-7l : 49-7l]
First bit in time      most significant bit of the lane  most significant bit of the lane
Byte k of the word     word bits [111-8k : 104-8k]       word bits [55-8k : 48-8k]
=====================  ================================  ================================

Three word patterns exist outside frames. The idle word has every byte 0x00. The training word T
carries 7'b1110000 on every lane and the marker word M carries 7'b0001111 on every lane. A training
block is seven T words followed by one M word.

The receiver finds each lane's bit phase on T words, choosing 7 of the last 14 bits, which also
absorbs any skew under one word. It then delays each lane by 0 to 3 words so that M arrives on all
lanes in the same word. The receive link is locked when every lane is aligned and M has been seen
on all lanes in one word in two consecutive blocks. The host sends training blocks until the status
frames report locked, and then idle words or frames.

The card sends training blocks on its own transmit link for the first 1,024 words after a tx reset,
and whenever its receive link is not locked, so that both directions retrain together.

Between frames a word starts a frame only when the high nibble of its byte 0 is a frame type of
that direction and the low nibble is a legal count for that type (table below). Every other word is
skipped. A word of T or M on every lane is always skipped, which matters for the marker word, whose
byte 0 is 0x1E (type 1 with the illegal count 14). A word with a frame type and an illegal count is
a bad header.

The receive link loses lock on any of these events, which reset the rx domain:

* the rx PLL loses lock,
* four consecutive bad frames, counting a frame with a bad CRC and a bad header alike, with no
  good frame between them,
* a word between frames in which 8 or more lanes, but not all, carry T or M (the host is training
  while the card still counts itself locked).

Frames
------

A frame is a whole number of link words. It holds an 8-byte header, the payload, zero padding, and
the CRC-32 in the last 4 bytes of its last word. Its length in words is
ceil((12 + payload bytes) / word bytes).

The CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF, the value of Python's ``zlib.crc32``). It covers every byte before the CRC field in
wire order, header, payload and padding, and is stored least significant byte first.

.. table:: Frame header

   ======  ==========================================================================
   Byte    Field
   ======  ==========================================================================
   0       type in bits 7:4, count in bits 3:0
   1       epoch in bits 7:4, flags in bits 3:0
   2-3     seq, 16 bits. In status frames this field carries the credit total.
   4-5     ack, 16 bits, the seq of the last good sequenced frame received from the other
           side (0xFFFF before the first)
   6-7     row, 16 bits, the first row number in row and key frames, the resume row in
           status frames, 0 in all others
   ======  ==========================================================================

Flag bit 0 is the retransmit request. It is set when the sender has seen a CRC error or a sequence
gap since its last frame, and asks for go-back-N from ack + 1. Flag bit 1 is "locked", used in status frames only,
and is set while the card's receive link is locked. Flag bits 3:2 are zero.

.. table:: Frame types

   ====  =========  =========  =========  ===========================================  ===============
   Type  Direction  Count      Sequenced  Payload                                      Words
   ====  =========  =========  =========  ===========================================  ===============
   0x1   to card    1 to 8     yes        count rows of 68 bytes                       6, 11, 16, 21,
                                                                                       26, 30, 35, 40
   0x2   to card    1 to 8     yes        count register requests of 8 bytes           2 to 6
   0x3   to card    1 to 8     yes        8-byte upload header, count blocks of 64     6 to 38
                                          bytes
   0x4   to card    0          no         none (acknowledgement only)                  1
   0x8   to host    1 to 8     yes        count key records of 18 bytes                5, 7, 10, 12,
                                                                                       15, 18, 20, 23
   0x9   to host    1 to 8     yes        count register responses of 8 bytes          3 to 11
   0xA   to host    0          no         none (status)                                2
   ====  =========  =========  =========  ===========================================  ===============

Sequencing
~~~~~~~~~~

Sequenced frames carry a 16-bit sequence number per direction, starting at 0 when the card powers
up. A tx reset, an rx reset or a relock does not restart the numbering. The receiver accepts a
sequenced frame only when its CRC is good and its seq is the next expected one. A frame is ahead
when (seq - expected) mod 2^16 is below the sender's window (32 for the host, 16 for the card), and
behind otherwise. The receiver discards every other frame. After a CRC error or a frame ahead it
sets the retransmit request in its next frame. After a frame behind (a duplicate) it must send its
current ack again, in its next frame or in an ack-only frame, because the ack that freed that frame
may have been lost, and the retransmit request is optional. The ack field of every frame with a
good CRC is honoured, sequenced or not. The card sends a status frame to repeat its ack.

The card also discards a sequenced frame whose payload the FIFO behind it cannot take in full (row,
register request or upload FIFO), and treats it like a frame out of sequence. With credits
respected this never happens to a row frame. It can happen to an upload frame while a load holds the
SDRAM. Every frame behind a refused upload frame, register requests included, then waits for its
resend by go-back-N until the load is done, up to 0.56 ms after the write of ``IMAGE_SWITCH``.

The host may have at most 32 unacknowledged frames, and it must resend from its oldest
unacknowledged frame after a replay timeout of its own, because a retransmit request travels in a
frame that can be lost. The card keeps every key and register response
frame in a replay buffer of 16 frames until it is acknowledged, through a tx reset too. On a
retransmit request the card resends from the oldest unacknowledged frame. When the card has sent
every frame it holds and has taken no acknowledgement for 512 tx words, it resends from the oldest
unacknowledged frame as well. The 512 words are counted from the last acknowledgement or resend,
and only in words in which no unsent frame waits. A new key or response frame waits while the
replay buffer is full.

Status frames are not sequenced. The card sends one at least every 64 tx words, at once after a
change of the locked flag or the epoch, and after a change of the credit total or the ack as given
in section "Credits and epochs". While its receive link is not locked the
card sends training blocks and status frames only, no key or response frame. Frames that arrive
while it is not locked are dropped without a retransmit request, and the host resends from its
oldest unacknowledged frame once the status frames report locked again. Each carries the cumulative credit total
of the current epoch, the ack, the epoch, the resume row and the locked flag, so a lost status frame
is repaired by the next good one.

Between frames the transmitter chooses in this order: a replay that is due, a status frame that is
due, a key frame, a register response frame. A key frame takes every key record waiting when it
starts, up to 8. Key records in one frame belong to consecutive rows, starting at the row in its
header.

Acknowledgement delay
~~~~~~~~~~~~~~~~~~~~~

The card acknowledges a frame in the ack field of the next status, key or response frame whose
header is formed after the new expected sequence number has reached the transmit side, replays
included. The host can honour that field only once the frame's CRC has been checked, so the delay
is taken from the end of the host frame's last word at the card's pins, on its latest lane, to the
end of the last word of the first card frame that carries the frame's sequence number. The
figures are in words of 85.714 MHz (11.667 ns), counted from the RTL.

.. list-table:: Worst acknowledgement delay
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Words
   * - Deserializer, the first rx word clock edge after the last bit
     - 1
   * - Lane word, first deskew register and a deskew delay of up to 3 words
     - 5
   * - Aligned word and classified word
     - 2
   * - Frame decision (CRC residue, sequence and room)
     - 1
   * - Expected sequence number and its gray copy
     - 2
   * - Crossing into tx_clk: the first synchronizer stage after up to one cycle, the second stage,
       the register after the synchronizer and the decoded ack
     - 4
   * - Frames in the way, from the decoded ack to the last word of the frame that carries it
       leaving the sender
     - 30
   * - Sender stage, CRC stage, output register and serializer (load, hand-over and shift-out)
     - 6
   * - Total
     - 51

The crossing includes the tx_clk register placed after the expected-sequence synchronizer of the
transmitter (``link_tx``). The RTL before that register was added acknowledges one word sooner,
50 words at most.

A header is formed one cycle after the sender starts its frame, from the decoded ack. In the worst
case the ack is decoded one cycle too late for a frame that started right after a status frame,
two words before, and that frame is a response frame of 9 words (6 responses). It ends 11 words
after the status frame started, before the status gap of 12 words is over, so the next frame goes
first, and the longest is a key frame or a key frame replay of 23 words. Its header carries the
ack, and its last word leaves the sender 9 - 2 + 23 = 30 words after the ack was decoded. A frame
of 10 words or more that started after the status frame ends no earlier than the gap, and a status frame
with the ack follows it at once, so a key frame of 23 words in the way gives only 21 + 2 = 23
words. Without response frames the worst frame in the way is a key frame of 7 words (2 records),
which gives 28 words. The number of records in a key frame (1.66 on average at the full rate)
does not change the bound, only how often it is reached. While no key or response frame waits,
the ack goes in the status frame that follows the gap, within 12 words.

The worst delay is therefore 51 words, 595 ns. The deskew delay of the latest lane is 3 words less
its lag behind the earliest lane, so the full 3 words are counted. The rx and tx word clocks run from different
oscillators, and a difference of a few hundred ppm changes the figure by well under a nanosecond.
The figure holds while the receive link stays locked and the tx domain is out of reset. A tx
reset sends no frame for 1,024 words of training, a loss of lock drops frames until the host
resends them, and a frame that the card refuses is not acknowledged at all. When the card frame
that carries an ack is damaged on the way, the ack reaches the host in the header of a later frame.
The host's replay timeout must therefore be longer than 595 ns plus its own time from a frame's
last word to the card's pins and from the card's pins to its CRC check.

Payloads
--------

.. table:: Row record (68 bytes)

   ===========  ============================================================================
   Bytes        Content
   ===========  ============================================================================
   0-3          Row descriptor D, byte 0 first (D[31:24] in byte 0)
   4-67         Row data, data byte j at offset 4 + j
   ===========  ============================================================================

.. table:: Row descriptor

   ========  =====================================================
   Bits      Field
   ========  =====================================================
   31:24     null bits, bit 24 + i set when key column i is null. A null
             bit set for a column that is not nullable makes its value
             null all the same (value bits 0, no lookup, no flag), and
             the key has no null bit for it.
   23:18     length L of string column 0
   17:12     length of string column 1
   11:6      length of string column 2
   5:0       length of string column 3
   ========  =====================================================

String columns are numbered 0 to 3 in key-column order. A length above 16 marks a long string.

.. table:: Register request and response (8 bytes each)

   =====  ==============================  ==============================================
   Bytes  Request                         Response
   =====  ==============================  ==============================================
   0      op: 0x01 read, 0x02 write       status: 0x00 ok, 0x01 bad address, 0x02 refused
   1      tag                             tag of the request
   2-3    address                         address of the request
   4-7    data (ignored for reads)        read data, or for a write the request's data
                                          field as sent, also for bits the register does
                                          not keep
   =====  ==============================  ==============================================

Requests are carried out one at a time in the order received, and their responses leave in the
same order. A request that is not carried out gets a status other than ok and changes nothing:

.. table:: Response status

   ======  =====================================================================================
   Status  Given for
   ======  =====================================================================================
   0x00    Every other request. A read of a write-only register returns 0.
   0x01    An address not in the register table, or a write to a read-only register. The data
           field is 0.
   0x02    An op other than read or write, a write of ``IMAGE_SWITCH`` while a switch is busy, a
           write of ``FLASH_CONTROL`` while the flash is busy, a write of ``REBOOT`` with any value
           other than 0x52424F54, an ``INJECT_GO`` write whose injection is not made, and a counter
           read or ``INJECT_GO`` write that the core domain does not answer in time (its clock
           stopped). The data field of a refused read, and of a request with another op, is 0.
   ======  =====================================================================================

A write of ``SCHEMA_COMMIT`` is always answered with status ok, also when the schema is refused. The
result of the check is read back from ``SCHEMA_COMMIT``.

.. table:: Upload header (8 bytes) and blocks

   =====  ===================================================================================
   Bytes  Content
   =====  ===================================================================================
   0      image number, 0 to 255
   1      0x00
   2-3    entry offset within the image, in 16-byte entries, a multiple of 4
   4-7    zero
   8-     count blocks of 64 bytes. Each block holds 4 entries of 16 bytes, each entry most
          significant byte first, at entry offset, offset + 1 and so on.
   =====  ===================================================================================

.. table:: Key record (18 bytes)

   =====  =========================================
   Bytes  Content
   =====  =========================================
   0-15   key, byte 0 most significant (bits 127:120)
   16     flag byte 0
   17     flag byte 1
   =====  =========================================

Credits and epochs
------------------

The host sends a row only against a credit, counted in rows. The status frames carry the cumulative
credit total of the current epoch, modulo 2^16. The host's available credits are (credit total minus
rows sent in the epoch) mod 2^16, where rows sent counts distinct row numbers from the epoch's resume
row, so a frame resent by go-back-N uses no further credit.

The card keeps C, the credits granted minus the keys released in the current epoch. A key is
released when it enters the transmit key FIFO. C equals the rows the card holds plus the credits the
host has not used. The card grants at most one credit in a core cycle, when C is below

   limit = min(112, cap, max(8, W))

and, if C is 8 or more, the pace level P has reached N. Here cap is the core copy of ``ADMISSION_CAP``,
N = T_w + ``LINK_RTT`` core cycles and W is the number of keys released during the last N cycles.
T_w is the completion window of the build, the sum of two top-level parameters: ``WINDOW_NS``
(1,600 by default) converted to core cycles from the core PLL setting and rounded down, and
``WINDOW_CYCLES`` (146 by default). That gives 290 cycles at 90 MHz and 258 at 70 MHz. In every
cycle P rises by 2 max(8, W), with W as it stood before that cycle's releases, and stops once it has
reached N. P is full after a reset and is set to 0 by every grant. Keys released in a cycle are
counted in W and in C before C is compared with the limit and with 8 in that cycle. A change of the
window length restarts the count of W.

If C is 8 or more, a credit also needs C < H, where H is the busiest-bank bound. The core counts,
over periods of 256 core cycles, the reads of each of the 32 banks (every read, scrub reads
included) and the keys released. The first period starts in the second cycle after a core reset
ends. A read counts in the period of the cycle three cycles after the bank's read enable, and a key
in that of the cycle after its release. At the end of a period let M be the largest read count of any bank, K
the keys and D = max(0, M - 2K), and let q = min(127, floor(B K / D)), with q = 127 for D = 0.
B is ``HOT_NS`` (2,315 by default) converted to core cycles like ``WINDOW_NS``, less ``HOT_CYCLES``
(100 by default), so 108 at 90 MHz and 62 at 70 MHz. A period with K = 0 gives no q.
H = max(8, min(q1, q2) + 1), where q1 and q2 are the q of the last two periods with K > 0 (127 for
each one missing after a reset), and a new H applies from cycle 21 of the period after the one
counted, numbering its cycles from 0. H is 128 after a reset. The periods and H are not changed by an epoch change, an image switch or a
configuration copy.
Credits are withheld while a schema commit or an image switch waits for the card to empty, during
a load, while the core is in reset, and in a switch epoch until the last key of the old epoch has
been released. How ``LINK_RTT`` and the cap must be set is derived in the specification, section
"Credit loop".

The host sets ``LINK_RTT`` to T_out - 0.5 us in core cycles, rounded, where T_out is its own share
of the credit loop (wire, bridge and turnaround) plus 0.38 us for the card, and it sets
``ADMISSION_CAP`` for the mapping of the image. Both depend on the core clock of the build:

====================================  ======  ======
Value written                         90 MHz  70 MHz
====================================  ======  ======
``LINK_RTT``, host's share 0.7 us     52      41
``LINK_RTT``, host's share 0.95 us    75      58
``LINK_RTT``, host's share 1.2 us     97      76
``ADMISSION_CAP``, XOR mapping        112     112
``ADMISSION_CAP``, block mapping      5       3
====================================  ======  ======

The block-mapping cap holds for dictionaries up to 16,383 entries. A host whose dictionaries are
smaller can derive a larger one (specification, section "Cap under block mapping").

The 4 us bound on a row's latency holds for a host that sends rows whenever it holds credits and
has rows to send, whatever the keys. A host whose rows come in batches, and that leaves the card
without rows between them, keeps the credits granted while the card drained and spends them at
once on the next batch. Such a host must send its rows in batches of at most 8 rows, which keeps
the card at the credit floor. Batches of 8 rows every 13.7 to 35 us keep every row within 4 us at
the 90 and 70 MHz core clocks on every stream run. Larger batches after an idle gap can exceed 4 us
on one-bank streams (in the admission model up to 8 of 3,000 rows at 4.182 us with 16-row batches
at 90 MHz, and 42 and 24 of 432,000 with 16- and 32-row batches at 70 MHz, worst 4.146 us). The
figures are in the specification, section "Busiest-bank gate".

A status frame whose only news is a new credit total or a new ack starts at least 12 tx words
after the start of the previous status frame, so while credits and acks move and nothing else
changes the host sees at most one status frame every 12 words. A credit or an ack can
therefore wait up to 12 words for its status frame, and a frame that starts before the gap ends
is sent first. The host must not expect a status frame for every credit or every acknowledged
frame, and its replay timeout must allow for this wait (section "Acknowledgement delay"). Every key and response frame carries the
current ack in its header as well. The first credit of an epoch, which fixes the resume row, is
not delayed. A change of the epoch or the locked flag, a retransmit request and the repeated ack
after a duplicate frame send a status frame at once, and that frame carries the credit total and
the ack as they stand.

The epoch is a 4-bit number carried in status and row frames. Other frames carry the sender's
epoch at the time the frame was built, and their receiver ignores it. The epoch increments when a
core reset ends, when a tx reset ends (a tx reset also resets the core, and the two count once), and when an image
switch starts. On a new epoch the credit total and C restart at 0, and the host's unused credits
of the old epoch are revoked. The status frames carry the resume row. After a core reset it is the
row after the last key record placed in a key frame, and after a tx reset the row after the last
key record the host acknowledged. The resume row can change only until the status frames report
the first credit of the epoch. From then on it is fixed for the rest of the epoch, also when the
credit total wraps to 0. The host drops its unused credits and resends every row from the
resume row, under its original row number, in frames marked with the new epoch.

An image switch starts its epoch once the upload row being written, if any, is done and the
descriptor check has passed, a few microseconds after the write of ``IMAGE_SWITCH``. A refused
switch starts no epoch. The switch grants no credit of its epoch until the load is done or
aborted, and the load starts only once the card is empty. Rows already parsed are still keyed and
sent, and their releases are charged to the old epoch. Until the first credit of the new epoch is
reported, the resume row follows the last key record placed in a key frame. The card grants that
credit only after the last key of the old epoch has been released, and reports it only once the
key FIFO is empty, no key frame is being built and every frame built has started. Every key of the
old epoch is therefore sent before the status frame that carries the first credit, whatever the
load time, and the resume row carried with the first credit is the first row that was not parsed.
The host must take the resume row from that status frame. Only a key frame of the old epoch that is
resent after it, by go-back-N, can arrive later.

The card acknowledges a row frame with a good CRC and the expected seq in any case, but drops its
rows when the frame's epoch is not the current one, or when its first row is not the next expected
row. The second case is counted as a protocol error, unless the epoch changed while the frame was
being received, in which case the frame's rows are dropped with the old epoch and not counted. Every row keeps its frame's epoch through the
row FIFO, and the parser also drops a row whose epoch is no longer the current one, because a new
epoch can begin while rows wait in the FIFO. A core or tx reset also clears the key FIFO, so a key
that had not reached a key frame is made again from the resent row. A switch does not clear it.
Row numbers are 16 bits wide and wrap.

The epoch number repeats after 16 epochs, and the host can recognize a new epoch only by a change
of the number in a good status frame. When 16 epochs, or a multiple of 16, start between two good
status frames that the host receives, the second one shows the number that the host already
holds. The host would then go on with the credits and row numbers of an epoch that has ended,
which can exceed the card's limit and have its rows dropped. The card cannot detect this, so the
host must avoid it:

* A write that can start an epoch (``IMAGE_SWITCH``, or ``SOFT_RESET`` with bit 1 or 2 set) is
  made only once a good status frame has shown an epoch other than the one shown before the
  previous such write, or that write was a switch that reads refused.
* When no good status frame has arrived for 100 us, the host takes its epoch as unknown. It sends
  no row until good status frames arrive again, then writes ``SOFT_RESET`` with bit 2 set (a core
  reset), and takes the first status frame whose epoch differs from the one shown before that
  write as the start of a new epoch.

Under these rules at most two of the epochs that start between two good status frames less than
100 us apart follow host writes. An alias then needs the tx or core PLL to lose lock at least 14
times within 100 us.

Schema
------

The schema has up to 8 key columns, column 0 the most significant. Each is set by ``COLUMN[i]``
and, for strings, ``STRING_MAX[i]``.

.. table:: COLUMN[i]

   =====  ==========================================================================
   Bits   Field
   =====  ==========================================================================
   1:0    kind: 0 none (ends the list), 1 unsigned integer, 2 signed integer, 3 string
   2      descending
   3      nullable
   4      nulls first (1 NULLS FIRST, 0 NULLS LAST)
   11:5   width w of an integer, 1 to 64 (ignored for strings)
   17:12  byte offset in the row data (integers 0 to 56, strings 0 to 48)
   19:18  dictionary number (strings)
   31:20  zero
   =====  ==========================================================================

``STRING_MAX[i]`` holds the declared maximum dictionary size m of string column i (1 to 16,383),
where i counts string columns only. The value field of that column is m.bit_length() bits wide, the
fewest bits that hold m + 1 values.

An integer is 8 bytes at its offset, little-endian, read as an unsigned 64-bit value or as a two's
complement value. A value outside the declared width is clamped to the nearest value the width can
hold and sets the column's range flag. A string value is the first min(L, 16) bytes at its offset,
padded with zero bytes to 16 bytes. Row bytes outside the fields read are ignored.

A commit is accepted when all of these hold:

* at least one column and at most 4 string columns,
* integer widths 1 to 64, offsets in range and string sizes 1 to 16,383,
* at most 128 key bits in all, summing the value width of every column and one bit for each
  nullable column,
* while a valid image is loaded, no string column declaring a size below the size of its
  dictionary in that image,
* no image switch busy (``IMAGE_SWITCH`` bit 8 reads 1) when the commit is written.

A commit written while a switch is busy is not checked and reads as switch busy (3). Otherwise a
commit that fails only the 128-bit limit reads as too wide (1), and any other failure reads as bad
field (2), whether or not the limit also fails. A refused commit leaves the active schema and any
accepted schema still waiting for its copy unchanged.

Key and flags
-------------

The key is the concatenation of the column fields, column 0 first, most significant bit first,
left-aligned in 128 bits and padded with zero bits. A field is the null bit, if the column is
nullable, followed by the value bits.

.. table:: Value bits

   =================  ==========================================================================
   Column             Value bits
   =================  ==========================================================================
   unsigned, width w  v after clamping
   signed, width w    v + 2^(w-1) as a w-bit value after clamping (the sign bit inverted)
   string             rank r when found, insertion point p when absent, in m.bit_length() bits
   descending         the value bits above, inverted, for a non-null value
   null value         all zero, not inverted. A null has no lookup and sets no flag.
   =================  ==========================================================================

The null bit of a non-null value is 1 for NULLS FIRST and 0 for NULLS LAST. The null bit of a null
is 0 for NULLS FIRST and 1 for NULLS LAST.

.. table:: Flag bytes

   ======  ======  ============================================================================
   Byte    Bits    Flag
   ======  ======  ============================================================================
   0       i       miss of string column i, or range of integer column i (key column numbers)
   1       3:0     long string, string columns 0 to 3
   1       4       uncorrectable: a word read in one of the row's lookups could not be
                   corrected, marked top-table copies included
   1       5       store invalid: no valid image was loaded. Every string field is then 0,
                   null bit included, and every string column's miss bit is set, null or not.
                   Long flags are set as usual.
   1       7:6     zero
   ======  ======  ============================================================================

Image
-----

An image is 16,384 entries of 128 bits (256 KB). Byte 0 of an entry (bits 127:120) is the first
character of its string, and shorter strings are padded with zero bytes. Entry 0 is the descriptor.

.. table:: Descriptor (entry 0)

   ====================  ===========================================
   Bits                  Field
   ====================  ===========================================
   [32d+13 : 32d]        base of dictionary d (d = 0 to 3)
   [32d+29 : 32d+16]     size n of dictionary d, 0 when absent
   all others            zero
   ====================  ===========================================

A dictionary lies in entries base to base + n - 1, with base at least 1, base + n at most 16,384 and
n at most 16,383. Dictionaries do not overlap, their entries are strictly ascending as unsigned
128-bit values, and unused entries are zero. The card does not check these rules. Keys from an
image that breaks them are not specified.

In SDRAM image k occupies the 256 KB from byte address k x 2^18, entries in order, each entry most
significant byte first. The SDRAM word at byte address 4j holds bytes 4j to 4j + 3, byte 4j on
``sdram_dq[31:24]``. Byte address bits map to the SDRAM as column = bits [10:2], bank = bits [12:11]
and row = bits [25:13], so consecutive 2 KB pages of an image rotate over the four internal banks.

SECDED code
~~~~~~~~~~~

Every stored entry is a 137-bit extended Hamming code word {check[8:0], data[127:0]}, kept in a
144-bit RAM word whose top 7 bits are zero.

* Data bit j (0 to 127) sits at code position pos(j), taking the integers from 3 upward that are
  not powers of two in order (pos(0) = 3, pos(1) = 5, pos(2) = 6, ..., pos(127) = 136).
* Check bit i (0 to 7) is the XOR of the data bits whose position has bit i set.
* Check bit 8 is the XOR of all 128 data bits and check bits 0 to 7.

On a read, s is the recomputed check[7:0] XOR the stored check[7:0], and p is the XOR of all 137
stored bits.

=========  ====================  ==================================================
p          s                     Result
=========  ====================  ==================================================
0          0                     clean
1          0 or a power of two   corrected, the error is in a check bit
1          3 to 136, not a       corrected, data bit with pos(j) = s flipped
           power of two
1          above 136             uncorrectable
0          not 0                 uncorrectable
=========  ====================  ==================================================

Error injection (``INJECT_BITS``) numbers the bits of the 137-bit word: 0 to 127 are data bits,
128 to 136 are check bits 0 to 8.

Registers
---------

Registers sit in the ctrl domain at 16-bit byte addresses and hold 32 bits. Unlisted bits read as
zero and ignore writes. Reset values apply after power-up and after a ctrl reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 10 57

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x534B4E31
     - Fixed value.
   * - 0x0004
     - ``STATUS``
     - RO
     - 
     - 0 rx locked, 1 store valid, 2 load busy, 3 upload busy, 4 schema valid (a committed
       schema is in force in the core, kept through a ctrl reset), 5 tx locked (its training is
       done), 15:8 active image (as ``IMAGE_SWITCH`` bits 7:0), 19:16 epoch.
   * - 0x0008
     - ``SOFT_RESET``
     - W
     - 
     - Write 1 to a bit to pulse that domain's reset: 0 rx, 1 tx, 2 core, 3 sdram, 4 ctrl. The
       response is queued before the reset takes effect.
   * - 0x000C
     - ``MAPPING``
     - RW
     - 0
     - Bit 0: 0 XOR hash, 1 block mapping. Staged, applied when the next image load starts.
   * - 0x0010
     - ``ADMISSION_CAP``
     - RW
     - 112
     - Bits 6:0, the cap of the credit limit. Staged, taken by the next accepted write of
       ``IMAGE_SWITCH`` and applied when that switch starts. 0 stops all credits.
   * - 0x0014
     - ``LINK_RTT``
     - RW
     - 108
     - Bits 11:0, core cycles. Staged, taken by the next accepted write of ``IMAGE_SWITCH`` and
       applied when that switch starts.
   * - 0x0100 + 4i
     - ``COLUMN[i]``, i = 0 to 7
     - RW
     - 0
     - Staged schema column.
   * - 0x0120 + 4i
     - ``STRING_MAX[i]``, i = 0 to 3
     - RW
     - 0
     - Bits 13:0, declared maximum dictionary size of string column i.
   * - 0x0140
     - ``SCHEMA_COMMIT``
     - W/R
     - 0
     - Write any value: check the staged schema and, if it is accepted, copy it into the core
       once the card holds no rows. The write is answered with status ok in every case. Read: 1:0
       result of the last commit (0 accepted, 1 too wide, 2 bad field, 3 switch busy), 15:8 low
       8 bits of the total key bits, or 0 after result 3. The copy into the core is not reported
       here.
   * - 0x0200
     - ``IMAGE_SWITCH``
     - W/R
     - 0
     - Write: bits 7:0 image number, starts a switch. Read: 7:0 active image, 8 busy, 9 refused
       (a dictionary over its declared size), 10 aborted by a reset. The active image is that of
       the last switch whose load started, also when that load was aborted (bit 10), with
       ``STATUS`` bit 1 then clear. A switch that is refused, or aborted before its load starts,
       leaves it unchanged.
   * - 0x0204
     - ``LOAD_CYCLES``
     - RO
     - 0
     - sdram cycles of the last load, from its first read command to its last bank write.
   * - 0x0208
     - ``UPLOAD_STATUS``
     - RO
     - 0
     - 0 busy (an upload row is held or being written), 15:8 image of the last upload block.
   * - 0x0300
     - ``SCRUB_INTERVAL``
     - RW
     - 64
     - Bits 15:0, core cycles from the end of one scrub read to the next. 0 stops the scrubber.
   * - 0x0304
     - ``INJECT_ADDR``
     - RW
     - 0
     - 13:0 entry address. Bit 15 selects the top-table copy of that entry instead of the bank
       word.
   * - 0x0308
     - ``INJECT_BITS``
     - RW
     - 0
     - 7:0 first bit, 15:8 second bit (0 to 136 of the code word), 16 flip the second bit too.
   * - 0x030C
     - ``INJECT_GO``
     - W
     - 
     - Write 1: flip the chosen bits in the stored word (read, flip, write back), with the
       ``INJECT_ADDR`` and ``INJECT_BITS`` that stand at this write. The response is held until
       the word is written back, at most 8,300 core cycles. Status 0x02 when the injection is not
       made (section "Where requests meet").
   * - 0x0400
     - counters
     - RO
     - 0
     - 32 bits each, wrapping: 0x400 rows, 0x404 keys, 0x408 lookups, 0x40C misses, 0x410 long
       strings, 0x414 replays, 0x418 corrected, 0x41C uncorrectable, 0x420 rx CRC errors, 0x424
       relocks, 0x428 largest row latency in core cycles, 0x42C protocol errors, 0x430 tx
       replays, 0x434 dropped rows.
   * - 0x0480 + 4b
     - ``BANK_READS[b]``
     - RO
     - 0
     - Reads of bank b (b = 0 to 31), lookup, scrub and injection reads together.
   * - 0x0500
     - ``FLASH_CONTROL``
     - RW
     - 0
     - 7:0 byte to send, 8 start (self-clearing), 9 keep the chip select low after the byte,
       16 busy (RO).
   * - 0x0504
     - ``FLASH_DATA``
     - RO
     - 0
     - 7:0 the byte received during the last transfer.
   * - 0x0510
     - ``REBOOT``
     - W
     - 
     - Write 0x52424F54 to pull ``reboot_n`` low and reload the FPGA from flash. Any other value
       is ignored.

The corrected and uncorrectable counters count every read that needed correction or could not be
corrected, from lookups, top-table levels and the scrubber alike. The bank read of an
``INJECT_GO`` counts like a scrub read, while the read of a top-table copy (``INJECT_ADDR`` bit 15)
is counted nowhere. The lookups counter counts the string fields that are not null, and the misses
counter the miss flags of string columns in the keys, both also while the store is invalid. The row
latency counter runs from a row's first word read from the row FIFO to its key's release. The
dropped counter counts the rows that the core reads from the row FIFO and discards, once each. A
row of an epoch that is no longer current counts at its first word, which fails the epoch check,
and its other words count nothing.
A row cut off by a first word that arrives while the parser has it open counts once, and so does
each run of words that arrive with no row open and do not follow a stale first word. The counters live in the domains that
see their events. No reset clears them, only the configuration of the FPGA, so the host takes the
difference between two reads. The largest row latency is the exception, since a core reset clears it.

The relocks counter counts each loss of receive lock from an event of section "Link words" (rx PLL
unlock, four bad frames, partial training), once. A lock attempt that fails before the link is
locked and a ``SOFT_RESET`` of rx are not counted.

Reads of ``COLUMN``, ``STRING_MAX``, ``MAPPING``, ``ADMISSION_CAP`` and ``LINK_RTT`` return the staged
values. After a ctrl reset they read their reset values while the core keeps the copies it had.

A ctrl reset does not cancel a configuration copy that is owed to the core. An accepted
``IMAGE_SWITCH`` write takes the mapping, ``ADMISSION_CAP`` and ``LINK_RTT`` staged at that moment,
and an accepted ``SCHEMA_COMMIT`` takes the checked schema. These values and the pending copy are
kept outside the ctrl reset, so the core receives them once it is empty, whether the reset comes
before the switch starts, while the copy waits for the core or while it is being made. The host
need not write them again after a ctrl reset. A write of ``ADMISSION_CAP`` or ``LINK_RTT`` after an
accepted ``IMAGE_SWITCH`` waits for the next switch. The exception is a ctrl reset during the check
of a ``SCHEMA_COMMIT``, whose write then gets no response. It can leave the committed schema partly
written, and no copy, that of a switch included, is made until a later commit is accepted, so the
host must write ``SCHEMA_COMMIT`` again after such a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two lanes address one bank in one cycle
     - If they belong to one port, the port stage passes the one its pointer puts first. The
       bank's arbiter then grants one of the four ports in round-robin order. Every other lane
       replays in a later cycle, and the same word is read again when the address is the same. The
       order in which lookups finish is free, and keys still leave in row order.
   * - Two lanes of one port address two banks of one group in one cycle
     - Only one of them can use the port's bus of that group, so the port stage passes the one
       its pointer puts first and the other replays, even when both banks are idle.
   * - A scrub read against lane probes
     - The scrub read is issued through lane 0 in a cycle with no ready probe there and then
       competes in the port stage and the bank arbiter like a probe. A scrub read that has waited
       4,096 core cycles takes the next slot of lane 0 ahead of its probes, delaying one probe by
       one cycle, and then wins the port stage and its bank ahead of every probe.
   * - A scrub or injection write against reads of the same bank
     - The write takes the bank's read slot in its cycle, and no read is granted there, so a read
       never meets a write to the same RAM word.
   * - A scrub write-back against a load
     - The scrubber stops when a load starts and drops a write-back it has not made. It starts
       again from entry 0 when the load is done. A load never meets a scrub write.
   * - An injection against a scrub pass
     - The injection lands. A scrub write-back of the same entry whose read came before the
       injection's write is dropped, so the injected error stays until the next read of that
       entry, by a lookup or by the scrubber. ``INJECT_GO`` is refused with status 0x02 while a
       load runs or starts or the store is invalid, and also when bit 15 of ``INJECT_ADDR`` is set
       and the entry has no top-table copy.
   * - ``INJECT_GO`` writes against each other and against resets
     - Injections are made one at a time in the order written, each exactly once with its own
       address and bits, because the response to one is held until it is made or refused. A ctrl
       reset makes no injection and takes back none. An injection written before it is still made,
       its response is lost, and an ``INJECT_GO`` written while it is still open is refused. A
       core reset during an injection does not lose or repeat it: it is made after the reset
       unless its write-back had already been made. An ``INJECT_GO`` that the core does not
       answer within 250 us is answered with status 0x02 but stays open, and it is made once the
       core clock runs again.
   * - An injection into a top-table copy against the scrubber
     - The copy is corrected at every lookup that reads it. The scrubber refreshes it from the
       bank word when it reaches that entry, if the bank word is clean or corrected, which removes
       the injected error.
   * - An image switch against an upload
     - A load starts after the upload row being written to the SDRAM, if any (at most 2 KB,
       about 4 us). Upload rows wait while a load holds the SDRAM. The load reads every upload
       row written before it started and none written after. A host makes sure that its uploads
       are in the SDRAM by waiting, before it writes ``IMAGE_SWITCH``, until every upload frame is
       acknowledged and ``UPLOAD_STATUS`` bit 0 then reads 0.
   * - An upload into the active image
     - Only the SDRAM copy changes. The store changes at the next switch to that image.
   * - An image switch with rows in flight
     - The write of ``IMAGE_SWITCH`` stops credits, and the switch begins a new epoch once its
       descriptor check has passed. Rows already parsed are keyed with the old image and their keys
       are sent. Rows of the old epoch not yet parsed, or arriving later, are dropped and resent by
       the host from the resume row carried with the first credit of the new epoch. The load starts
       once the core holds no rows. Every key of the old epoch is in a key frame before that first
       credit is reported, also when the load is aborted before it starts.
   * - A second ``IMAGE_SWITCH`` while one is busy
     - Refused with response status 0x02. The busy switch goes on.
   * - A schema write with rows in flight
     - ``COLUMN`` and ``STRING_MAX`` writes change only the staged registers. An accepted
       ``SCHEMA_COMMIT`` withholds credits until the card holds no rows, then copies the schema.
       Rows read from the row FIFO before the copy are keyed with the old schema and later rows
       with the new one. A further commit before the copy replaces the waiting one.
   * - A schema commit against an image switch
     - A commit written before the switch is carried out first. Both wait for the card to empty,
       and the switch checks the declared sizes of the schema in force when it starts, which is
       that commit's schema if it was accepted. A commit written while the switch is busy, waiting
       to load or loading, is refused with result 3, and the active and waiting schema stay as they
       were.
   * - Credits against a link drop
     - An rx reset keeps the epoch, the credit total and C. Status frames go on with the locked
       flag clear. A partly received frame is discarded, and frames lost in the drop are resent by
       go-back-N under the credits they already used. Rows of acknowledged frames are keyed.
   * - Credits against a core or tx reset
     - No credit is granted during the reset. When it ends a new epoch starts, C and the credit
       total restart at 0, and rows still in the row FIFO are dropped with the old epoch.
   * - A core reset against the store
     - With no load in progress the store, the descriptor, the mapping and the top table with its
       marks are kept, and lookups go on against them after the reset. A load in progress is
       aborted and the store is left invalid.
   * - An sdram or core reset against a load
     - The load is aborted. ``IMAGE_SWITCH`` reads aborted, and every key carries the
       store-invalid flag until the next complete load. Credits resume, in a switch epoch only after
       the last key of the old epoch has been released. An sdram reset with no load in progress
       starts no epoch and leaves the store alone. A switch that a reset aborts after its
       descriptor check has passed, but before its load starts, has still started its epoch and
       reads aborted. It leaves the store and the active image as they were, so the rows of its
       epoch are keyed with the old image. Only a load that has started leaves the store
       invalid. A load has started once its start marker has entered the loader FIFO, and it is
       complete only when the core has marked the store valid, about 150 ns after its last entry
       at 90 MHz. A core reset anywhere in between aborts it, also one that meets the start
       marker before it has reached the store, and ``IMAGE_SWITCH`` and ``STATUS`` then show the
       switch's image with the store invalid.
   * - Key and response frames against a tx reset
     - The replay buffer and the sequence numbers survive the reset, so every unacknowledged frame
       is sent again after the training. A response frame cut off by the reset is built again,
       because responses stay in the tx domain until their frame is complete. Its keys belong to rows from the resume row on, which
       the host also resends, so the host drops a key for a row whose key it already holds.
   * - A ctrl reset against a configuration copy
     - The copy owed to an accepted commit or switch is made once the core is empty, with the
       values taken before the reset, exactly once. A request written after the reset changes
       only the staged registers.
   * - A ``SOFT_RESET`` write against its own response
     - The response is queued before the reset takes effect. A ctrl reset clears the responses
       still waiting in ctrl, so the response to a write of bit 4 can be lost, and the host
       confirms that reset by reading a register. After a write of bit 4 no further request is
       taken until the reset, and the requests received behind it are carried out after the
       reset, in order. A request frame that arrives during the reset is discarded unacknowledged
       and resent by the host.
