Specification
=============

The sort-key normalizer receives rows from the host on a 16-lane 7:1 LVDS link and returns one
18-byte key record per row, in row order, on an 8-lane link. Each string column is replaced by its
rank in an order-preserving dictionary held in on-chip RAM, or by its insertion point when it is
absent. Integers, null indicators and descending columns are encoded so that comparing two keys as
byte strings gives the ORDER BY order. The device is the LFE5U-85F in CABGA554, closed at speed
grade 8 and then at grade 7 with the same pinout and the same rates.

The formats seen at the ports and registers (link words, frames, credits and epochs, the schema,
the key record, the image and its SECDED code, and the registers) are defined once, in the
interface document. This document gives the design behind them, its budgets and its limits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Clock
     - Function
   * - Link receiver
     - rx word
     - 7:1 deserialization, lane and word alignment, framing, CRC-32, sequence and epoch checks,
       row, register request and upload FIFOs. Each row enters the row FIFO with the epoch of its
       frame.
   * - Row parser
     - core
     - Drops rows of an old epoch, splits each row by the core copy of the schema into up to
       four string lookups and the integer fields, and gives it a reorder slot
   * - Top table
     - core
     - Resolves levels 0 to 4 of every lookup from check-bit protected copies, one lookup per
       cycle
   * - Search lanes (12)
     - core
     - Run the bank probes of levels 5 and below, with SECDED correction and compare in the lane
   * - Dictionary banks (32) and arbiters
     - core
     - Store, per-bank read arbiter, write port for loads, scrub write-back and injection
   * - Scrubber
     - core
     - Reads every entry in turn through the lanes and writes corrected words back
   * - Reorder buffer
     - core
     - Holds each row's integer fields and lookup results and releases rows in arrival order
   * - Key packer
     - core
     - Builds the 128-bit key and the flag bytes of a released row, two string columns a cycle
   * - Admission
     - core
     - Counts C, the release window and the credit limit, and grants credits
   * - Link transmitter
     - tx word
     - Key, register response and status frames, replay buffer, training
   * - SDRAM controller and loader
     - sdram
     - Image uploads into the SDRAM and image loads into the banks, with the one SECDED encoder
   * - Control
     - ctrl
     - Register file, counters, schema check, switch sequencing, flash access, reboot

A row travels from the receiver's row FIFO through the parser to the top table, whose result
starts a context in one of the lanes. The lane probes the banks until the lookup ends and writes the
result into the row's reorder slot. The oldest complete row is released to the packer, and its key
record enters the key FIFO to the transmitter 5 cycles later.

Clocks, pins and the core floor
-------------------------------

The clocks, PLL settings, resets and clock crossings are given in the clock and reset plan. The
balls, banks and I/O standards are given in the pin and bank plan, and the I/O timing of the link,
the SDRAM and the flash in the external timing budgets.

The core floor is the lowest core clock at which every rate still holds. The parser takes one row
per 4 cycles and the top table one lookup per cycle, so 16M rows/s and 64M lookups/s both need
64 MHz. The floor is 70 MHz, where they run at 91% and keep 9% for stalls, and the derivation with
the other units is in the clock and reset plan, section "Core floor". Every budget below is given at
90 MHz and at 70 MHz.

Link budgets
------------

A receive word carries 14 bytes. Eight rows take 8 x 68 bytes of payload plus 12 bytes of header
and CRC, 556 bytes, which is 40 words or 5 words a row. The receive link therefore carries at most
85.714M / 5 = 17.1M rows/s in 8-row frames, and 16M rows/s use 80M of its 85.714M words a second
(93.3%). The remaining 5.7M words a second carry register requests, uploads and acknowledgements,
which leaves uploads about 75 MB/s while rows run at the full rate.

A transmit word carries 7 bytes. Eight key records take 8 x 18 + 12 = 156 bytes, 23 words. Full
frames carry up to 29.8M keys/s, so 16M keys/s need 53.7% of the transmit words. The rest carries
status frames, register responses and replays. A key frame takes whatever records are waiting when
its build starts, and frames are built ahead into free replay slots while the sender is busy, so a
key that arrives behind a built frame waits for the next one.

Status frames are spaced so that key frames keep the words that 16M keys/s need. A status frame
whose only news is a credit move or an ack move waits until G words after the start of the
previous status frame. Between two such status frames 16M / 85.714M x G = 0.187 G keys arrive, and
one key frame carrying them takes (12 + 18 x 0.187 G) / 7 = 1.71 + 0.48 G words. With the 2 words
of the status frame the interval needs 3.71 + 0.48 G words, which must stay within 0.8 G so that a
fifth of the link is left for register responses, replays and the status frames that go at once.
That gives G of at least 11.6, and G is 12 (``STATUS_GAP`` of the transmitter). At G = 12 the paced
status frames take at most 16.7% of the words and the key frames of 2.2 records 65%. A larger G
would only delay credits further, by up to G words (0.14 us at G = 12), which the credit loop must
cover (section "Credit loop").

A status frame is also chosen once 41 words have passed since the start of the last one
(``STATUS_INTERVAL`` less 23), whatever its news. A key frame of 8 records (23 words) chosen a word
earlier then still ends in time for the next status frame to start within 64 words. An idle link
carries a status frame every 42 words.

A change of the epoch or the locked flag, a retransmit request, a repeated ack after a duplicate
frame and the first credit of an epoch are sent at once. The transmitter takes the reported values
with a status frame's header, after the sender has already chosen the unit that follows, so a
status frame sent at once is followed by a second one. Paced news is never repeated this way,
because the second frame would come within G words.

In ``full_rate`` at the top level at 90 MHz the card sent 29,185 status frames and 15,086 key
frames with the previous admission rule, 31,509 and 13,247 with pacing and a status frame at every
credit and ack move, and 13,736 and 21,687 with G = 12.

Register responses were measured beside the one-bank stream at the top level at 6793843
(``polling_10`` and ``polling_20``). With responses in 10% and 20% of the transmit words every
steady one-bank row stayed within 4 us, worst 2.699 and 2.618 us at 90 MHz and 3.079 and 2.970 us
at 70 MHz. The request frames of 20% take 6.6% of the receive words, about all that 16M rows/s
leave, and the uniform rows ran at 15.96M rows/s there. The worst delay of an acknowledgement is
derived in the interface document, section "Acknowledgement delay".

Admission and the 4 us bound
----------------------------

Latency
~~~~~~~

The latency of a row runs from the receive word that carries its first byte to the transmit word
that ends the key frame holding its key record. It must stay within 4 us at every steady load and
with every mapping. The latency register (counter 0x428) measures the part in the core, from the
cycle in which the parser takes the row's word 0 to the cycle in which its key record is written
into the key FIFO.

The table follows a row that meets no queue: the first row of an 8-row frame, with four lookups in
full-size dictionaries (9 bank probes each, none lost), whose key leaves alone in a key frame after
one status frame. Each count was made in the RTL and confirmed by timestamps taken at every step in
a top-level simulation of 400 full-depth rows sent at 1M rows/s (a copy of the top-level testbench
with probes, not kept in the repository). A core cycle is 11.11 ns at 90 MHz and 14.29 ns at 70 MHz,
the grade-7 core clock of the clock and reset plan. Receive and transmit words are 11.67 ns at
either core clock.

==========================  ============================================  ========  ========  ==========
Step                        As built                                      90 MHz    70 MHz    Counted at
==========================  ============================================  ========  ========  ==========
Frame reception, CRC wait   49.8 receive words: 9.8 through the
                            deserializer, the deskew (3 words for the
                            earliest lane) and the word registers, 40
                            for the frame and its CRC decision            0.581 us  0.581 us  1d6d387
Row FIFO crossing           1 receive word and 5 cycles: the commit
                            handshake and the FIFO's two read registers,
                            plus up to 1 cycle of synchronizer phase      0.078 us  0.097 us  1d6d387
Parser                      10 cycles from word 0 to the admission of
                            the fourth lookup                             0.111 us  0.143 us  1d6d387
Top table                   27 cycles: the entry register, 24 level
                            stages and 2 registers that form the first
                            bank address                                  0.300 us  0.386 us  50a5be5
Dispatch                    4 cycles: the dispatch register, then
                            candidate, choice and issue in the lane       0.044 us  0.057 us  1d6d387
Granted probes              9 cycles each, 8 before the last              0.800 us  1.029 us  1d6d387
Last probe                  11 cycles from its request to the search
                            core's result port, through the lane's
                            slot                                          0.122 us  0.157 us  7508f97
Replay of a lost probe      5 cycles each, none on this row               0.056 us  0.071 us  1d6d387
Reorder                     4 cycles from the result to the release
                            register                                      0.044 us  0.057 us  1d6d387
Packer                      4 cycles from the release register to the
                            key FIFO write                                0.044 us  0.057 us  1d6d387
Key FIFO crossing           3 transmit words, plus up to 1 of
                            synchronizer phase                            0.047 us  0.047 us  1d6d387
Frame start                 2 transmit words to the first word built, 2
                            for the status frame ahead                    0.047 us  0.047 us  1d6d387
Key frame                   11.2 transmit words: 5 for one record, 6.2
                            through the start register, the replay RAM,
                            three word registers and the serializer       0.131 us  0.131 us  1d6d387
Total                       50.8 receive words, 138 cycles, 19.2
                            transmit words                                2.350 us  2.787 us
==========================  ============================================  ========  ========  ==========

The total takes every synchronizer phase at its worst. The simulation gave 2.259 us for this row at
90 MHz and 2.702 us with the core PLL at 70 MHz, and the latency register read 126 cycles at both,
with the top table at 22 cycles. The 5 cycles that the table gained at 50a5be5 are counted in the
RTL, and the timestamped simulation was not repeated for them. In ``full_rate`` the largest reading
of the latency register rose from 171 to 176 cycles with them. The unloaded path leaves 1.65 us of
the 4 us for queueing at 90 MHz and 1.21 us at 70 MHz. A row adds 5 cycles for each lost probe, a
few cycles at the dispatch when its lane has older contexts ready (up to 6 in ``full_rate``), and
the wait for older rows in the reorder buffer. On the transmit side it adds the rest of a key frame
in progress (up to 23 words) and the records that share its own frame (up to 18 words more for
eight).

Row k of an 8-row frame starts in word (8 + 68k) / 14, rounded down, so it waits fewer frame words
than the first row but 4 parser cycles for each row ahead of it. At 90 MHz the first row is the
longest (0.467 us for the frame and the parser queue, against 0.381 us for the last row). At
70 MHz row 5 is the longest, 6 ns over the first row, which the table leaves out.

Five cycles of every row exist only for timing: the row FIFO's two read registers, the result slot
beside the search core's port, and the reorder buffer's registered head flag and release register
(56 ns at 90 MHz, 71 ns at 70 MHz), and the second register of each EBR level of the top table
adds 2 more to every lookup (22 ns and 29 ns). The register between the correction and the compare
in each level of the top table adds 5 more (56 ns and 71 ns).
The probe loop's registered port stage and the choice made a cycle ahead of the issue cost a
granted probe nothing, but they add a cycle to the dispatch and 2 cycles to every replay (22 ns and
29 ns a replay). On the link, the second word register after the deskew, the transmitter's CRC
input register and the key FIFO's pointer decode cost a word each, 35 ns at either core clock.

The worst latencies measured at the top level, at the 90 MHz core and with the 3,100 ns window
(section "Credit loop"), are below. The ``slow_host_burst`` run was not repeated at 1d6d387, and
none of these scenarios has been run at the 70 MHz core.

==================================================  ======================  ======================
Run (rate)                                          b35ce98                 1d6d387
==================================================  ======================  ======================
``full_rate``, 36,000 rows                          3.971 us, 17.10M/s      3.792 us, 17.09M/s
``credits_rate``, cold start at 0.7 us turnaround   3.705 us, 17.17M/s      3.621 us, 17.12M/s
``credits_rate`` at 0.95 us turnaround              3.638 us, 17.18M/s      3.646 us, 17.11M/s
``credits_rate`` at 1.2 us turnaround               3.728 us, 16.76M/s      3.472 us, 16.03M/s
``slow_host_burst``                                 3.793 us                not run
``single_bank``, ``ADMISSION_CAP`` 12               3.220 us, 4.19M/s       3.236 us, 4.32M/s
``bank_change``, full-depth rows                    3.704 us, 3.50M/s       3.812 us, 3.64M/s
==================================================  ======================  ======================

Rates are in rows a second. No row of these runs was over 4 us. The largest core latency in
``full_rate``, read from counter 0x428, was 152 core cycles (1.69 us) at b35ce98 and 168 (1.87 us)
at 1d6d387.

At 17.1M rows/s most of the queueing is in the transmitter. In ``full_rate`` at 1d6d387, with
uniform keys and 7 probes a lookup, the median row took 124 cycles in the core, 16 more than an
unloaded row, and 1.08 us from its key FIFO write to the end of its key frame, against 0.22 us
unloaded. The worst row (3.792 us) took 127 cycles in the core and then 1.77 us, 1.15 us of it
between the start of its frame's build and the start of its transmission. Between 1.0 and 2.5 ms
the transmitter sent 11,261 key frames and 18,935 status frames and no idle word, so status frames
took 29% of the transmit words.

Credit loop
~~~~~~~~~~~

The admission rule is given in the interface document, section "Credits and epochs". The card
grants a credit while C < min(112, cap, max(8, W)), where W counts the keys released during the
last N = T_w + ``LINK_RTT`` core cycles, and above the floor it spaces its grants so that they come
at most twice as fast as the keys left during that span. The window T_w has a link part and a core
part: ``WINDOW_NS`` (1,600 ns) converted at build time from the core PLL setting, as
WINDOW_NS x 25 MHz x CLKFB_DIV / CLKI_DIV rounded down, plus ``WINDOW_CYCLES`` (146).

The grant is decided a cycle ahead into three flops, one for each outcome of the next cycle's
release (none, released, released and counted in C), from the C, W and pace level that the next
cycle will hold for either outcome of the present cycle's grant. The release comes from flops in the
core (section "Reorder buffer and key packer"), so in its own cycle it only picks one of the three,
and the grant is at most two LUTs from flops. W is kept with the counts two above, one above and one
below it, so that the release and the expiry only choose among flops, and C is compared with W and
with the floor and the cap apart, which is the same clamp. Keys released in a cycle are still counted
in W and C before the compare in that cycle, and the credit hold and the copy request, which cross
from other clocks, still stop a grant in their own cycle. N is a register of the core, loaded with
the core copy of ``LINK_RTT`` from the staged value at the configuration copy, so that the pace
level is compared with a flop and no adder precedes the grant. Three cycles of delay are added, all of
which only withhold credits:

* an epoch change is found from a flop, one cycle after the new epoch has held for two samples,
* the 4-cycle wait before an epoch's first credit also restarts at the change when no old key is
  carried, because the old epoch's last key can be written in that cycle,
* no credit is granted in the 2 cycles after a configuration copy, while the bounds take the new
  cap and the window restarts for the new N.

=========  ==========  ==========  ===================
Core       Link part   Core part   T_w
=========  ==========  ==========  ===================
90 MHz     144 cycles  146 cycles  290 cycles, 3.22 us
72 MHz     115 cycles  146 cycles  261 cycles, 3.63 us
70 MHz     112 cycles  146 cycles  258 cycles, 3.69 us
=========  ==========  ==========  ===================

Let T_out be the outbound part of the credit loop, from a credit's grant to the receive word that
carries the first byte of the row that uses it, with a host that sends at once. The card's share of
T_out is up to 0.52 us: 0.38 us for the crossing, a transmit frame in progress, the status frame and
the serializer, and up to G = 12 words (0.14 us) that a status frame carrying only credit and ack
moves waits (section "Link budgets"). The host's share (wire, bridge and turnaround) is a host
figure and is assumed to be 0.7 to 1.2 us. With R the row rate and D the time from a row's first
word to its key's release, a steady load holds C = R (T_out + D) by Little's law.

Window
^^^^^^

At 16M rows/s with uniform keys the limit does not bind as long as N exceeds T_out + D. When the
service rate falls, C reaches the limit, and then the mean D is N - T_out. The host sets
``LINK_RTT`` to T_out - 0.5 us in core cycles (0 when T_out is below 0.5 us), taking the card's
share as 0.38 us. The status wait is counted in the window instead, because it belongs to the
card's transmitter and the host cannot see it. Uniform keys then keep their rate while
T_w > D + 0.5 us + 0.14 us. The reset value of 108 cycles suits a T_out of 1.7 us at 90 MHz.
Setting ``LINK_RTT`` to the whole round trip into the core, as its name suggests, would let a
binding load keep rows well over 4 us (the design review, row 17).

D has a part in link time and a part in core cycles, so the window has both. By the latency budget
(section "Latency") the receive share of D is 0.57 us at any core clock. The core's share is
counted from the cycle counts of the latency table, with the probes given the budget's allowance
for queueing and replays:

=============================================================  ===========
Step                                                           Core cycles
=============================================================  ===========
Row FIFO, two read registers                                   2
Parser, from word 0 to the admission of the fourth lookup      10
Top table                                                      27
Dispatch and 9 probes, with queueing and replays               99
Reorder buffer, from the result to the release register        4
Packer, from the release register to the key FIFO write        4
``WINDOW_CYCLES``                                              146
=============================================================  ===========

The probes keep the budget's 98 cycles plus the result slot beside the search's result port. A
lookup that meets no queue takes 87 of them (4 for the dispatch, 8 granted probes of 9 cycles and
11 for the last), which leaves 12 for queueing and replays. The previous count of 142 cycles took
the parser at the budget's 8 cycles and the top table at 26, and it counted 7 cycles from the
result to the key FIFO where the RTL takes 8.

The link part is 0.57 us + 0.5 us + 0.14 us + 0.39 us. The last term is the margin, which was
measured at the top level with ``WINDOW_CYCLES`` at 146 and the host's ``LINK_RTT`` applied at
every turnaround (run record "Credit window derived again"). In steps of 50 ns, the shortest
window that kept 16M rows/s at every turnaround was 1,200 ns at 90 MHz and 1,550 ns at 70 MHz.
The 70 MHz core therefore sets the margin at 0.34 us, and one step more is kept, because at
1,550 ns the 70 MHz rates came within 2.6% of 16M rows/s.

=========  =====  =========  =============  =============  =============
Core       NS     T_w        0.7 us         0.95 us        1.2 us
=========  =====  =========  =============  =============  =============
90 MHz     1,150  249        16.34M         15.90M, miss   16.37M
90 MHz     1,200  254        16.70M         16.61M         16.32M
90 MHz     1,600  290        17.15M         17.20M         17.15M
70 MHz     1,500  251        16.29M         15.98M, miss   15.97M, miss
70 MHz     1,550  254        16.65M         16.49M         16.41M
70 MHz     1,600  258        16.94M         16.90M         16.78M
=========  =====  =========  =============  =============  =============

The table gives ``WINDOW_NS``, T_w in core cycles and the ``credits_rate`` rate in rows a second at
each turnaround. Each figure is one run of one seed, and near the threshold the rate does not
rise steadily with T_w: at 70 MHz 1,770 ns with the previous 136 cycles (259 cycles) gave 16.22M
rows/s at 1.2 us. Both thresholds fall at a T_w of 254 cycles, and at 90 MHz the chosen window
holds 0.40 us (36 cycles) more than its threshold. With the chosen window ``full_rate`` ran at 17.07M rows/s with its worst row
at 2.906 us at 90 MHz, and at 16.56M rows/s with its worst row at 3.808 us at 70 MHz. No steady
row of ``one_bank_change`` ended over 4 us at either clock (worst 2.588 us and 3.337 us). The
admission model with its counts before 1bc1768 put the 70 MHz threshold at 1,250 ns. With the
RTL's counts of 1bc1768 (section "Model"), the busiest-bank gate and the two-level round robin it
keeps 16M rows/s at every turnaround from 1,200 ns at 90 MHz (1,150 ns gave 14.35M at 1.2 us) and
from 1,550 ns at 70 MHz (1,500 ns gave 15.76M at 1.2 us), the thresholds that the top level found
(seed 1, ``python -m skn_model.admission windows``). A window set in nanoseconds alone leaves the
core's share, which grows with the clock period, to the margin. An earlier model of the loop gave
8.8M rows/s at 72 MHz and 8.1M at 70 MHz with 3,100 ns. The cycle model does not reproduce that
loss: with the RTL's counts it keeps 17.06M rows/s at 72 MHz with 3,100 ns and the previous
transmitter, but its uniform rows then take up to 4.722 us.

The window needs no value of its own at the 70 MHz core of grade 7, because the margin was set
by the 70 MHz threshold. ``WINDOW_NS`` converts to 112 cycles there, so T_w is 258 cycles. With
the window unchanged, the 70 MHz set of top-level runs at 71fc868 gave the same ``full_rate`` and
``credits_rate`` figures as at 1f7d721: 16.69M rows/s with its worst row at 3.800 us, and 16.83M,
16.82M and 16.88M rows/s at 0.7, 0.95 and 1.2 us (runs/2026-12-24-grade7-admission.md).

``LINK_RTT`` follows the same rule at either clock, but it counts core cycles, so the host writes a
smaller value at 70 MHz. With the card's share of 0.38 us, T_out is the host's share plus 0.38 us,
and ``LINK_RTT`` is round((T_out - 0.5 us) x f_core). A host's share of 0.95 us gives a T_out of
1.33 us and 0.83 us x 70 MHz = 58 cycles, against 75 at 90 MHz (the values at 0.7 and 1.2 us are
in section "Grade 7"). The reset value of 108 stands for a T_out of 1.7 us at 90 MHz and of 2.04 us at
70 MHz. It stays 108 in both builds, because the host must write ``LINK_RTT`` from its own measured
T_out at either clock, and the register reaches the core only with an image switch.

Before pacing, a window in nanoseconds alone was swept at 90 MHz. Its 0.95 and 1.2 us points ran
with the ``LINK_RTT`` of the 0.7 us point, because the testbench committed a schema instead of
starting a switch (design review row 64):

=========  ==========================================  ================  ================================
T_w        ``one_bank_change``, steady rows over 4 us  ``full_rate``     ``credits_rate`` at 1.2 us
                                                       worst latency     turnaround
=========  ==========================================  ================  ================================
3,000 ns   94 of 1,895 (worst 4.445 us)                3.832 us          14.97M rows/s, rate missed
3,100 ns   177 of 1,888 (worst 4.627 us)               3.912 us          16.41M rows/s
3,250 ns   299 of 1,886 (worst 4.645 us)                                 17.11M rows/s
=========  ==========================================  ================  ================================

The sweep ran at commit 95675e9 with the host's ``LINK_RTT`` set by the rule above and no pacing
(``runs/2026-12-21-admission-window-2.md``). It also shows why the window alone cannot meet the
bound. A binding load keeps a mean D of T_w - 0.5 us, 2.6 us at 90 MHz, and with the transmit share
of 0.59 us that leaves about 0.8 us for the spread, while the one-bank stream spread its rows over
about 1 us.

The status wait term was checked at the top level with pacing and G = 12 at 90 MHz (run record
"Admission pacing and paced status frames"). With only credit moves spaced, the rate at 1.2 us
turnaround was lost without the term, and each step toward it traded one-bank rows for rate.
Spacing the ack moves as well shortened the transmit share enough to leave a single row over:

=======================  ==============  ============================  ==========================================
T_w                      Moves spaced    ``credits_rate`` at 1.2 us    ``one_bank_change``, steady rows over 4 us
=======================  ==============  ============================  ==========================================
1,630 ns + 132 cycles    credit          15.56M rows/s, rate missed    0 of 1,882 (worst 3.776 us)
1,700 ns + 132 cycles    credit          16.29M rows/s                 6 of 1,904 (worst 4.190 us)
1,720 ns + 132 cycles    credit          16.93M rows/s                 11 of 1,885 (worst 4.212 us)
1,770 ns + 132 cycles    credit          16.97M rows/s                 24 of 1,891 (worst 4.411 us)
1,770 ns + 136 cycles    credit          17.05M rows/s                 43 of 1,893 (worst 4.399 us)
1,770 ns + 136 cycles    credit and ack  17.02M rows/s                 1 of 1,890 (worst 4.022 us)
=======================  ==============  ============================  ==========================================

The last row kept the rate with 6% to spare and was the design until the window was derived
again above. Steady one-bank rows still ended over 4 us with it (section "XOR mapping and the open
limit"): at 0.7 us turnaround 14 rows (worst 4.169 us, 9 of them in the last 1,000 rows), at
0.95 us 1 row (4.022 us) and at 1.2 us 2 (worst 4.002 us), against 95, 165 and 181 with the
previous rule.

Pacing
^^^^^^

The spread comes from bursts. Keys leave the reorder buffer in order, so a row that waits for the
busy bank holds back the rows behind it, which then leave together, one every 2 cycles. Without
pacing each of those releases frees a credit at once. The host sends what it holds as one frame of
up to 8 rows, and the rows reach the bank at the link rate, one every 5.3 cycles at 90 MHz, while
it serves one every 12 cycles at 12 reads a row. The bank falls behind by 6.7 cycles a row, so the
last row of a frame of 8 waits about 47 cycles (0.5 us) longer than the first. Pacing spreads the
credits over time, and the host then sends them in smaller frames as they arrive.

The card keeps a pace level P. Each cycle P rises by 2 max(8, W) and stops at N. A credit may be
granted with C at 8 or more only when P has reached N, and every grant empties P. Verification
checks exactly this: the steps 2 max(8, W), with W as it stood before each cycle's releases, summed
from the cycle after a grant, reach N at every grant made with C at 8 or more. Grants above the
floor are therefore at least ceil(N / (2 max(8, W))) cycles apart while W stays put, which is half
the mean spacing of the keys that left during the last N cycles. While W falls the spacing can be a
cycle shorter than that figure for the last W. Below the floor grants are not paced, so an empty
card still offers 8 credits at once and the cold start is unchanged. At 16M rows/s with uniform
keys the spacing is about 2.8 cycles against a key every 5.6 cycles, so pacing only delays credits
that a burst of releases would have granted together. With a factor of 1 grants could never come
faster than keys leave, so the rate could not rise (2.79M rows/s in the model at 90 MHz with the
design's window). A factor of 1.5 lost the rate at 90 MHz in the model as it stood when the factor
was chosen (15.92M rows/s). The present model keeps the rate with 1.5 (17.15M rows/s, the lowest of
8 seeds and three turnarounds with the design's window and the counts of 1bc1768), so that figure
is not reproduced. The factor is 2, which is also a shift.

A limit on the age of the oldest row in the core, which the reorder buffer knows because it
releases in order, was modelled and not kept. Stopping grants while the head row is older than
2,100 ns (189 cycles at 90 MHz) left more one-bank rows over 4 us than no gate at all in the
model of that time, because a closed gate lets C fall and the credits granted when it opens again
arrive as full frames. The present model does not reproduce this. With the counts of 1bc1768 the
same gate on the 3,100 ns rule leaves 0 of 8,000 steady rows over 4 us at 8 reads a row and 2,589
at 12, against 320 and 3,421 without it, and on the design none at either, as the design alone
does. The gate was not taken up again.

Busiest-bank gate
^^^^^^^^^^^^^^^^^

The window and pacing bound the mean time of a row in the card, but not the queue at the bank that
limits a skewed stream. In ``one_bank_change`` the rows that ended over 4 us had their credits
granted while the card held only 3 to 10 rows, with W inflated by the release burst of the change's
backlog. The card therefore also measures what a row costs at its busiest bank. Over periods of
256 core cycles it counts the reads of every bank and the keys released. At the end of a period M
is the largest read count of any bank, K the keys, D = max(0, M - 2K) and B the budget in core
cycles. Above the floor a credit is granted only while

   C x D <= B x K

holds for each of the last two periods that released a key. D/K is the busiest bank's reads per
key less 2, so the gate bounds the reads that the outstanding credits bring to that bank. With
uniform keys the busiest bank takes about 1.2 reads a key and D stays 0.

B is a share of the time that an unloaded row leaves for queueing. By the latency table (section
"Latency") an unloaded row takes 70 link words (0.817 us) and 138 core cycles, so the slack within
4 us is 3,183 ns less 138 cycles. B is 8/11 of it, the share that 1,200 ns took at 90 MHz, and
8/11 of 3,183 ns and of 138 cycles are ``HOT_NS`` (2,315 ns) and ``HOT_CYCLES`` (100), rounded. The
build converts ``HOT_NS`` like ``WINDOW_NS`` and subtracts ``HOT_CYCLES``:

=========  ========  ======================  ============================  ==========================
Core       Slack     B                       Largest C at 8 reads a row    Largest C at 12 reads
=========  ========  ======================  ============================  ==========================
90 MHz     1.650 us  208 - 100 = 108 cycles  18                            10
70 MHz     1.212 us  162 - 100 = 62 cycles   10                            8, the floor
=========  ========  ======================  ============================  ==========================

The largest C is floor(B / (r - 2)) for r reads of one bank a row. At 90 MHz B is 108 cycles, as it
was with ``HOT_NS`` at 1,200 ns alone, so the 90 MHz build is unchanged. The other 3/11 of the slack
cover the error of the quotient. Keys leave in bursts, so a period can release more keys than its
own reads belong to, and D/K then reads low. In ``batched_host_mixed`` at 70 MHz, whose rows read
bank 1 eight times, two periods in a row showed 6.9 and 7.1 reads a key, a D/K of 4.9 and 5.1
against 6, so q came out up to 22% high and the bound reached 17 where 14 was meant. The error is a
fraction of q, so the margin that covers it must be a fraction of B. With 1,200 ns at every clock, B
took 99% of the slack at 70 MHz (84 cycles), and the mixed stream left rows up to 4.103 us.

A single period is not enough. Reads are counted when they happen and keys when they are released,
about a core latency later, so a period after the card has drained releases the keys of earlier
rows against few reads. M/K then falls well below the true reads per row and the gate opens wide.
Over seeds 1 to 20 at 90 MHz a gate on the last period alone leaves steady one-bank rows over 4 us
in all six streams of the table below, up to 489 of 38,626 at 12 reads and 0.95 us turnaround, and
its worst row takes 6.177 us (counts of 1bc1768). With the counts before 1bc1768 it left rows over
in five of the six, up to 464 of 38,530 (worst 5.449 us). A period with no key released is left
out, because it carries no rate. At a start the first period can hold lookups but no released
key, and counting it held C at the floor for up to two periods after keys began to leave
(``credits_rate`` at 1.2 us turnaround fell from 16.45M to 16.01M rows/s). While no key leaves,
the window limit holds C at the floor anyway.

Reads are the bits of ``bank_read_strobe`` as registered in the core, scrub reads included, and
keys the ``key_released`` strobe. The admission unit registers both once more, so each counts in
the cycle after its strobe. Periods run from the admission unit's reset and are not restarted by
an epoch change or an image switch. The quotient floor(B K / D) is found by a shift-subtract
divider in cycles 1 to 16 of the next period and saturates at 127, which D = 0 also gives. In
cycle 17 it enters a two-deep history, unless the period released no key, and in cycle 18 the bound
max(8, q + 1) is loaded from the smaller quotient of the two. The bound is compared with C as one
more term of the credit limit, so the floor and its compare are unchanged. Flags hold the result of
that compare for C less 2, C less 1, C and C plus 1, chosen by the release and the grant as the
counts are. The grant therefore still picks one of three ready flops and stays two LUTs from flops.
A new bound applies to grants from cycle 21 of the period that follows the one it was counted in.

=================  =========  ===============================================================
Register           Bits       Behaviour
=================  =========  ===============================================================
``bank_gap``       32 x 9     busiest count less the bank's own count, cleared at the period end
``at_busiest``     32         ``bank_gap`` is 0
``busiest``        9          rises when a bank with ``at_busiest`` set is read (M)
``count_keys``     9          keys released in the period (K)
``allowance``      16         B K, stepped by B at each key
``divisor``        9          D, from the latched M and K in cycle 0
``dividend``       16         B K, shifted out into the divider
``quotient_last``  7          quotient of the last period with keys, 127 after a reset
``quotient_prev``  7          quotient of the period before it, 127 after a reset
``hot_bound``      8          max(8, min(quotients) + 1), 128 after a reset
hot flags          4          C - 2, C - 1, C and C + 1 below ``hot_bound``
=================  =========  ===============================================================

Each bank keeps its gap below the busiest count instead of its own count. The busiest count rises
exactly when a bank at a gap of 0 is read, so a flag per bank and a 32-input OR decide it without a
compare or a maximum. Out of context on four seeds at a 120 MHz target the unit reaches 109.45 to
119.45 MHz, against 117.55 and 126.01 MHz on two seeds without the gate, and its critical path now
runs from the registered strobes through that OR into the gaps. Its synthesis grows from 394 to
1,062 LUT4, 206 to 591 CCU2C and 271 to 752 flip-flops, with no EBR and no multiplier added. The
whole design was not synthesized again with the gate.

Over seeds 1 to 20 at 90 MHz the model with the counts of 1bc1768 leaves 3 steady one-bank rows
over 4 us, all at seed 2 with 12 reads a row and 1.2 us turnaround, and the uniform rate is
unchanged. The one-bank rates are 5 to 8% lower than with the counts before 1bc1768, which kept
every row within 4 us (worst 3.534 us):

==============================  ==================================  ==================================
Stream, 90 MHz                  Rows over 4 us, worst               Lowest one-bank rate
==============================  ==================================  ==================================
8 reads, 0.7 / 0.95 / 1.2 us    0 / 0 / 0, 3.309 us                 5.62M / 5.10M / 4.89M
12 reads, 0.7 / 0.95 / 1.2 us   0 / 0 / 3, 4.113 us                 3.83M / 3.46M / 3.31M
Uniform, seeds 1 to 4           0, 2.936 us, largest C 79           17.14M (uniform)
==============================  ==================================  ==================================

At 70 MHz, with B at 62 cycles, the model leaves 5 of 38,562 rows over 4 us at 12 reads a row and
0.95 us turnaround (seed 15, worst 4.169 us) and none in the other five streams, with the lowest
uniform rate at 16.21M rows/s. With B at 84 cycles it left 16 of 38,562 in the same case (worst
4.402 us), and the lowest one-bank rates at 0.7, 0.95 and 1.2 us were 4.21M, 3.90M and 3.60M rows/s
at 8 reads a row and 2.76M, 2.60M and 2.40M at 12, against 3.34M, 3.07M and 2.83M and 2.67M, 2.50M
and 2.33M with 62 cycles. With the counts before 1bc1768 and B at 84 cycles it left 9 of 38,569 at
12 reads and 0.7 us (seeds 4 and 5, worst 4.164 us), with the uniform rate at 17.04M. The tables are
printed by ``python -m skn_model.admission busiest``. At the top level, against the same RTL without
the gate (d19a5b7):

=========================================  =====================================  =====================================
Run                                        Without the gate                       With the gate
=========================================  =====================================  =====================================
``one_bank_change``, 90 MHz                48 of 1,890 over 4 us, 4.714 us,       0 of 1,920, 2.765 us, 5.37M rows/s
                                           6.90M rows/s
``one_bank_change``, 70 MHz                255 of 1,920, 4.900 us, 5.16M rows/s   0 of 1,921, 3.582 us, 4.03M rows/s
``full_rate``, 90 MHz                      17.08M rows/s, 2.888 us                17.08M rows/s, 2.888 us
``credits_rate``, 90 MHz                   17.15M / 17.17M / 16.45M rows/s        17.15M / 17.17M / 16.45M rows/s
``credits_rate``, 70 MHz                   17.08M / 16.91M / 16.55M rows/s        17.08M / 16.91M / 16.55M rows/s
``single_bank``, ``ADMISSION_CAP`` 12      4.53M rows/s, 3.076 us                 3.70M rows/s, 2.687 us
``bank_change``, full-depth rows           3.75M rows/s, 3.469 us                 3.26M rows/s, 2.291 us
=========================================  =====================================  =====================================

The ``credits_rate`` rates are at 0.7, 0.95 and 1.2 us turnaround. The worst row within 10 us of
the change to the one-bank stream, which the gate cannot reach because its credits were granted
before the change, is unchanged (5.124 us at 90 MHz, 7.876 us at 70 MHz). ``smoke``,
``slow_host_burst``, ``switch`` and ``link_drop`` pass with the same worst latencies as without the
gate.

The model's two counterexamples run at the top level as ``one_bank_12_reads_1200ns`` (seed 2,
1.2 us) and ``one_bank_12_reads_950ns`` (seed 15, 0.95 us). No four dictionaries of 4,095 entries
give a lookup 3 reads of one bank, so these streams put one dictionary at base 31 and all four
columns on the path that reads bank 16 three times and four other banks once (section "XOR
mapping and the open limit"). A row makes 12 reads of bank 16, as in the model, and 4 of each of
the four other banks, where the model's fall on random banks. Steady rows are counted as in
``one_bank_change``. With the RTL of 1e68881 and the testbench of 08de0d0 no steady row exceeds
4 us (runs/2026-12-24-bank-streams.md):

================================  ================================  ================================
Run                               90 MHz                            70 MHz
================================  ================================  ================================
``one_bank_12_reads_1200ns``      0 of 1,928, 2.917 us, 3.49M       0 of 1,929, 2.927 us, 2.43M
``one_bank_12_reads_950ns``       0 of 1,933, 2.462 us, 3.76M       0 of 1,923, 3.056 us, 2.64M
================================  ================================  ================================

The same stream at seeds 2, 4 and 15 and turnarounds of 0.7, 0.95 and 1.2 us keeps every steady
row within 4 us at 90 MHz (worst 2.871 us). The model's longer waits therefore come from its
random other banks and its arbitration, and its expected failures stay. With the gate held open
(``RTL_PLANT=hot_gate``) 133 and 184 steady rows exceed 4 us.

A host that gets its rows in batches and leaves the card empty between them holds the credits
granted as the last batch drained and spends them at once on the next. With the gate the host of
design review row 53 (48 rows every 1,234 cycles at 90 MHz, 0.95 us turnaround) keeps every row
within 4 us in the model (seeds 1 to 4, worst 3.570 us at 8 reads a row and 3.143 us at 12) and at
the top level (``batched_host``, 2.867 us at 12 reads). The batches leave the gate with periods
whose keys came in bursts, so it can read fewer reads a key than the rows make, which the budget's
margin covers (above). With B at 84 cycles at 70 MHz the margin was too small, and on a stream
whose every lookup reads bank 1 twice and some also bank 2 twice ``batched_host_mixed`` left 5 of
3,000 rows over 4 us (4.103 us) with the RTL of 08de0d0. At 1f7d721 the same run keeps its rows
within 3.599 us with C up to 17, but other vector seeds and turnarounds still leave rows over
(seed 2 at 0.7 us, 1 of 3,000 at 4.018 us). With B at 62 cycles every row of the mixed stream
stays within 3.091 us over seeds 1 to 3 and the three turnarounds, with C at 13 or below, and the
host's 3.50M rows/s are no longer carried (2.83M to 3.35M rows/s).

In the model at 70 MHz, over batches of 16, 32 and 48 rows every 13.7, 20.6 and 27.4 us, four seeds,
the three turnarounds and four streams (12 reads of one bank, 8 reads of one bank, the mixed stream
and two banks at 8 reads each), 3,000 rows a run after row 600:

===========  ===========================  ===========================
Batch        B = 84 cycles                B = 62 cycles
===========  ===========================  ===========================
16 rows      1,752 of 432,000, 4.664 us   42 of 432,000, 4.131 us
32 rows      999 of 432,000, 4.602 us     24 of 432,000, 4.146 us
48 rows      195 of 432,000, 4.525 us     0 of 432,000, 3.983 us
===========  ===========================  ===========================

At 90 MHz batches of 16 to 32 rows at 12 reads exceed 4 us in the model (up to 8 of 3,000,
4.182 us). A 16-row case at each clock stays in ``tests/test_admission.py`` as a strict expected
failure (at 70 MHz 16 rows every 27.4 us at 1.2 us, 6 of 3,000 over, 4.121 us). Batches of at most
8 rows keep W, and so C, at the floor, and every row stays within 4 us at both clocks (model
3.905 us, top level 3.538 us). The rule that follows for the host is in the interface document,
section "Credits and epochs".

The gate binds whenever the busiest bank takes more than about 3.9 reads a row at 90 MHz, because
C <= B / (r - 2) must then fall below the C = R (T_out + D) that 16M rows/s needs, about 57 rows
(320 cycles). At 70 MHz, where about 62 rows are needed, it binds above about 3.0 reads a row
(3.4 with B at 84 cycles).
Moderately skewed streams that the paced rule already carries within 4 us lose rate. A column that
holds one value reads the same banks in every row, with up to 3 reads in one bank. In the model at
90 MHz with the counts of 1bc1768 (3 seeds, 3,000 rows, the lowest rate of the seeds after row
600, the two-level round robin, no row over 4 us with or without the gate,
``python -m skn_model.admission skewed``):

=======================================  ==========================  ==========================
Reads of bank 0 a row                    Paced rule, rows/s          With the gate, rows/s
                                         (0.7 / 0.95 / 1.2 us)       (0.7 / 0.95 / 1.2 us)
=======================================  ==========================  ==========================
1 lookup with 3 reads                    16.69M / 16.93M / 16.84M    15.35M / 14.62M / 13.58M
2 lookups with 2 reads each              14.86M / 14.74M / 13.92M    11.74M / 11.13M / 10.26M
4 lookups with 1 read each               16.67M / 16.65M / 16.73M    13.77M / 13.00M / 12.30M
=======================================  ==========================  ==========================

With the counts before 1bc1768 the paced rule carried all three at 16.29M rows/s or more, and the
gate took them down to 11.35M. With the RTL's counts the paced rule alone no longer carries the
stream of two lookups with 2 reads each at 16M rows/s.

At 70 MHz the paced rule alone leaves 348 to 958 rows of these runs over 4 us, the gate with B at
84 cycles one and the gate with 62 cycles none, and the smaller budget costs about a fifth of the
rate (``python -m skn_model.admission skewed``):

=======================================  ==========================  ==========================  ==========================
Reads of bank 0 a row, 70 MHz            Paced rule, rows/s          Gate, B = 84 cycles         Gate, B = 62 cycles
=======================================  ==========================  ==========================  ==========================
1 lookup with 3 reads                    11.86M / 11.40M / 11.40M    10.94M / 10.50M / 9.78M     9.09M / 8.51M / 7.79M
2 lookups with 2 reads each              10.48M / 10.07M / 10.00M    8.49M / 7.94M / 7.54M       6.91M / 6.61M / 5.77M
4 lookups with 1 read each               11.55M / 10.85M / 11.21M    9.94M / 9.08M / 8.60M       8.07M / 7.62M / 6.84M
=======================================  ==========================  ==========================  ==========================

The requirements fix 16M rows/s for uniform keys only, and the 4 us bound for every stream, so on
skewed streams the gate gives up rate for latency. A gate that also depends on how busy the bank is
was not tried.

Model
^^^^^

The admission model runs the whole loop cycle by cycle at the core clock: the host with its
turnaround, row frames of min(8, credits) rows at the receive word rate, acknowledgement frames
when the host has no row to send, the receive pipeline, the parser at one row every 4 cycles, the
top table, 12 lanes of 16 contexts with a 9-cycle probe loop, the reorder buffer and the packer.
The transmitter is stepped a word at a time as built: keys cross in 3 words and credits and acks in
4 and 6, a host acknowledgement frees its replay slot 7 words after the end of the host's frame,
the frame builder takes the keys waiting into one of 16 replay slots whenever the slot is free and
it is idle, the sender chooses a status frame, the oldest built frame once its first
word is written, or an idle word, and the reported totals are taken with the status header, two
words after the decision. A frame reaches the host 6 words after its last word. A uniform lookup
makes 7 probes to random banks. A one-bank row puts 2 or 3 of each lookup's 7 probes on bank 0 and
the rest on other banks, 8 reads of that bank a row as in the top-level stream or 12 as in the
worst XOR case. Each bank serves its requests in arrival order, one a cycle, except in the runs of
section "Busiest-bank gate" and the window screen of section "Window", which use the two-level
round robin, where a lost probe is requested again 5 cycles later.

Since cd26123 the card's ack reaches the transmitter's status compares one tx word later, through
a register stage after its synchronizer. The model still takes 6 words for the ack's crossing, and
the admission figures below were not run again with one word more.

Since 1bc1768 the receive and core latencies are those of the latency table (section "Latency"):

===============================================================  ==============  ==============
Step                                                             Before 1bc1768  From 1bc1768
===============================================================  ==============  ==============
Deserializer, deskew and word registers                          0.10 us         9.8 words
Row FIFO, after the word of its crossing                         0               5 cycles
Parser, word 0 to the admission of the first and last lookup     8 and 11        7 and 10
Top table                                                        21              27
Top table's first bank address to the first request              1               4
Result port to the release register                              0               4
Release register to the key FIFO write                           5               4
Reorder slots in use                                             128             127
===============================================================  ==============  ==============

A row that meets no queue now takes 114 cycles in the core with 7 probes a lookup, as the latency
table counts for the RTL, against 103 before, and 0.07 us more on the receive side at 90 MHz. The
probe loop (9 cycles granted, 5 lost, 11 from the last request to the result port), the parser's
interval of 4 cycles and the packer's of 2 were already those of the RTL. The transmit path agrees
with the table to within 0.2 words and is unchanged. ``--previous`` prints every table of the
model with the counts and the design rules from before 1bc1768, and ``MODEL_PROCESSES`` sets the
number of processes that run the seeds side by side.

No fitted time is added to the receive and transmit shares. An earlier model added 0.4 us to each
to reach the top-level rates, and the transmitter as built now accounts for the difference in
latency at the transmit end. At 90 MHz:

=================================================  ==========================  ========================  ========================
Run, 90 MHz                                        Top level                   Model, before 1bc1768     Model, 1bc1768
=================================================  ==========================  ========================  ========================
Uniform keys, 1,630 ns + 132 cycles, worst         4.206 us (``full_rate``)    4.106 us                  4.463 us
The same with G = 12 for credits                   2.588 us (``full_rate``)    2.372 us                  2.557 us
The same in ``one_bank_change``, without G         0 of 1,890, 3.933 us        932 of 8,000, 4.576 us    1,881 of 8,000, 5.132 us
The same with G = 12 for credits                   0 of 1,882, 3.776 us        0 of 8,000, 3.905 us      0 of 8,000, 3.913 us
``credits_rate`` at 1.2 us, G = 12 for credits     15.56M rows/s               17.15M rows/s             17.13M rows/s
1,770 ns + 136 cycles, uniform keys, worst         2.608 us (``full_rate``)    2.088 us                  2.286 us
1,770 ns + 136 cycles, ``one_bank_change``         1 of 1,890, 4.022 us        29 of 8,000, 4.133 us     21 of 8,000, 4.074 us
1,770 ns + 136 cycles, ``credits_rate`` at 1.2 us  17.02M rows/s               17.15M rows/s             17.15M rows/s
Design, uniform keys, worst                        2.906 us (``full_rate``)    2.087 us                  2.268 us
Design, ``credits_rate`` at 1.2 us                 17.15M rows/s               17.15M rows/s             17.14M rows/s
Core latency of uniform keys, largest              177 cycles (``full_rate``)  113 cycles                124 cycles
The same with the round robin and the gate         177 cycles (``full_rate``)  167 cycles                184 cycles
=================================================  ==========================  ========================  ========================

The model's figures are over 8 seeds and the three turnarounds, its one-bank figures are the
8-read tails of the comparison below, and its rates at 1.2 us are the lowest of the 8 seeds. The
last row is over seeds 1 to 4 with the busiest-bank gate, at 1,770 ns + 136 cycles in the column
before 1bc1768. The top level's design figures are those of the run record "Credit window derived
again", and its rows at 1,630 ns and 1,770 ns were run on the RTL of the run record "Admission
pacing and paced status frames", before the top table took 27 cycles.

The model reproduces the transmit end of uniform keys: the worst latency falls by 1.6 us with the
status gap at the top level and by 1.9 us in the model. With G = 12 its one-bank tail moves with
the window and with the spacing of acks as at the top level, but with a status frame at every
credit move it leaves far more one-bank rows over 4 us than the top level showed. With the RTL's
counts a row that meets no queue takes as long in the model as in the RTL, so the model's core is
no longer about 40 cycles faster for such a row. What remains is the arbitration. With banks that
serve in arrival order, as in the comparison below, the largest core latency of uniform keys is
124 cycles against 177 at the top level, and the 8-read one-bank tail runs at 11.2M rows/s against
8.3M. With the two-level round robin and the gate it is 184 cycles, 7 more than at the top level.
With either arbiter the model keeps the rate at 1.2 us turnaround with the window of 1,630 ns +
132 cycles and G for credits where the top level lost it (17.13M rows/s over 8 seeds in arrival
order, 17.15M over seeds 1 to 3 with the round robin). Rates and windows are therefore taken
from top-level runs, and the model is used to compare rules. The figures below are over 8 seeds
and 1,000 steady rows each, the steady rows being those from 1,000 rows after the change. The
uniform rate is the lowest of the three turnarounds of 0.7, 0.95 and 1.2 us, the next column gives
the worst row within 200 rows of a change from uniform keys, and the last the largest C with
uniform keys. With the counts before 1bc1768:

==========================================  ======  ======================  ======================  ========  ================  ====
Rule                                        Core    8 reads a row,          12 reads a row,         Uniform   After a change    C
                                                    over 4 us, worst        over 4 us, worst        rate      (8 / 12 reads)
==========================================  ======  ======================  ======================  ========  ================  ====
Previous, 3,100 ns                          90 MHz  725 of 8,000, 4.512 us  2,374, 4.791 us         17.12M    4.96 / 7.56 us    75
Paced, 1,630 ns + 132 cycles                90 MHz  932, 4.576 us           1, 4.006 us             17.15M    5.11 / 7.71 us    73
The same, G = 12 for credits                90 MHz  0, 3.905 us             0, 3.613 us             17.15M    4.42 / 6.95 us    73
The same, G = 12 for credits and acks       90 MHz  0, 3.862 us             0, 3.720 us             17.14M    4.37 / 6.94 us    73
1,770 ns + 136 cycles, G for credits        90 MHz  164, 4.142 us           0, 3.897 us             17.14M    4.58 / 7.33 us    77
1,770 ns + 136 cycles, G for credits, acks  90 MHz  29, 4.133 us            0, 3.948 us             17.14M    4.47 / 7.29 us    77
The same                                    72 MHz  2,327, 4.624 us         296, 4.239 us           17.04M    6.35 / 10.36 us   82
The same                                    70 MHz  2,475, 4.690 us         501, 4.293 us           17.09M    6.62 / 10.84 us   84
Design, 1,600 ns + 146 cycles               90 MHz  7, 4.082 us             0, 3.756 us             17.15M    4.43 / 7.23 us    76
==========================================  ======  ======================  ======================  ========  ================  ====

The 1,770 ns rule with G for credits and acks was the design until the window was derived again.
With the counts of 1bc1768:

==========================================  ======  ======================  ======================  ========  ================  ====
Rule                                        Core    8 reads a row,          12 reads a row,         Uniform   After a change    C
                                                    over 4 us, worst        over 4 us, worst        rate      (8 / 12 reads)
==========================================  ======  ======================  ======================  ========  ================  ====
Previous, 3,100 ns                          90 MHz  320 of 8,000, 4.359 us  3,421, 4.788 us         17.18M    5.12 / 7.55 us    74
Paced, 1,630 ns + 132 cycles                90 MHz  1,881, 5.132 us         0, 3.894 us             17.18M    5.23 / 8.05 us    74
The same, G = 12 for credits                90 MHz  0, 3.913 us             0, 3.502 us             17.13M    4.63 / 7.17 us    74
The same, G = 12 for credits and acks       90 MHz  0, 3.812 us             0, 3.593 us             17.14M    4.58 / 7.15 us    74
1,770 ns + 136 cycles, G for credits        90 MHz  76, 4.128 us            0, 3.764 us             17.14M    4.79 / 7.46 us    76
1,770 ns + 136 cycles, G for credits, acks  90 MHz  21, 4.074 us            0, 3.919 us             17.14M    4.66 / 7.54 us    77
Design, G for credits only                  90 MHz  4, 4.025 us             0, 3.685 us             17.13M    4.71 / 7.46 us    76
Design                                      90 MHz  0, 3.969 us             0, 3.823 us             17.14M    4.65 / 7.48 us    76
Design                                      72 MHz  1,671, 4.497 us         51, 4.154 us            17.04M    6.53 / 10.51 us   82
Design                                      70 MHz  2,151, 4.669 us         200, 4.272 us           17.08M    6.88 / 11.01 us   84
==========================================  ======  ======================  ======================  ========  ================  ====

The design is 1,600 ns + 146 cycles with G for credits and acks. At 90 MHz it keeps every steady
one-bank row of the comparison within 4 us, where the 1,770 ns rule left 29 of 8,000 at 8 reads a
row with the earlier counts. The window and the counts each account for part of this: the design
window with the earlier counts leaves 7, and the 1,770 ns rule with the RTL's counts 21. At 72
and 70 MHz the model keeps the rate, but steady one-bank rows end over 4 us, which remains an
open limit. At 72 MHz a binding load has a mean D of T_w - 0.5 us, and with the transmit share that
leaves less for the spread than at 90 MHz, while the window cannot be shorter without losing the
rate. The comparison is printed by ``python -m skn_model.admission``.

What is assumed: a host that sends a frame of min(8, credits) rows whenever its link is free, with
a turnaround of 0.7 to 1.2 us; one core latency for every dictionary height; and no register
traffic or uploads on the link.

A slow host does not widen the window, because ``LINK_RTT`` is fixed and excludes host waiting:
at 10M rows/s with 3 us in the card, W is about 42 and the host can hold at most W minus the rows
in the card and in transit. The limit never exceeds 112, below the 128 reorder slots.

After a sudden fall in service rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits already granted cannot be recalled. If every row needs r reads of one bank and its lookups
are chains of q probes, L rows that meet in the card finish within

   D_rx(L) + (23 + r (L - 1) + 9 q + 20) / f_core + D_tx(L)

where D_rx(L) is the receive time of a frame of min(L, 8) rows plus 0.10 us and D_tx(L) is the
transmit share with key frames of min(L, 8) records. The middle term takes the bank to be busy on
the older rows' reads before the last row's chain of probes runs. Its constants 23 and 20 are the
planned cycle counts. As built the top table takes 11 cycles more and the packer 15 fewer, and the
parser has not been recounted, so the formula and the table below remain estimates.

Cap under block mapping
~~~~~~~~~~~~~~~~~~~~~~~

Under block mapping a lookup of a 16,383-entry dictionary puts all 9 of its bank reads into one
bank (levels 5 to 13 lie in one 512-entry block), so a row of four such lookups on one bank needs
r = 36 reads of it with q = 9. The cap is the largest L for which the bound above stays within
4 us.

===  ==============  ==============
L    90 MHz          70 MHz
===  ==============  ==============
1    1.79 us         2.19 us
2    2.27 us         2.78 us
3    2.77 us         3.39 us
4    3.26 us         4.00 us
5    3.79 us         4.64 us
6    4.31 us         5.27 us
===  ==============  ==============

``ADMISSION_CAP`` under block mapping is 5 at 90 MHz and 3 at 70 MHz. At 70 MHz L = 4 comes to
3.998 us, inside the bound by 2 ns, which is less than the error of the estimate, so 3 is taken.
The ``single_bank`` and ``bank_change`` runs check the 4 us bound at the top level with the cap,
and report the rate. The bank alone would allow f_core / 36 (2.5M rows/s at 90 MHz). A host that
loads smaller dictionaries may derive a larger cap from the same formula (for one 511-entry
dictionary, r = 16 and q = 4 give 12 at 90 MHz and 8 at 70 MHz).

XOR mapping and the open limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the XOR hash the levels of one lookup spread over the banks. An exhaustive enumeration of
every dictionary height from 6 to 14, every base and every insertion point found at most 3 of a
lookup's bank reads in one bank (for example height 12, base 31, insertion point 480). The
enumeration was a throwaway program. ``tests/test_bank_load.py`` checks a random sample of 20,000
cases against the limit of 3 and the case above that reaches it. A row of four such
lookups needs at most r = 12 reads of one bank, so a stream built to hit one bank runs at
f_core / 12 at most (7.5M rows/s at 90 MHz, 5.8M at 70 MHz). The window alone bounds only the
mean time in the card, and without pacing the stream runs over 4 us at every window that keeps the
full rate. With pacing and the status gap the model keeps every steady row of the 12-read stream
within 4 us at 90 MHz. The top-level stream of 8 reads a row still has steady rows over 4 us at
90 MHz, 14 of them at 0.7 us turnaround (worst 4.169 us), with the window that keeps the rate at
1.2 us turnaround (section "Credit loop"), and the model's 8-read stream then left 29 of 8,000.
With the present window and the counts of 1bc1768 the model's 8-read stream leaves none at 90 MHz.
At 72 and 70 MHz the model leaves up to 0.67 us over, and the top level at 70 MHz left 397 of
1,913 rows, up to 5.274 us. This remains an open limit.

The transient bound keeps 4 us only for L up to 11 at 90 MHz and 7 at 70 MHz. Uniform keys at
16M rows/s need C = 16M x (T_out + D), at least 34 rows at 90 MHz and 41 at 70 MHz even with
T_out = 0, and about 55 and 62 with T_out = 1.3 us. No cap does both, so ``ADMISSION_CAP`` stays at
112 under XOR mapping and the transient is an open limit. Pacing does not shorten it, because the
credits are already granted when the service rate falls. W counts releases, which can come one
every 2 cycles, so C is bounded by the model rather than by the link rate. Over 8 seeds and the
three turnarounds the model's largest C with uniform keys is 76 at 90 MHz, 82 at 72 MHz and 84 at
70 MHz (counts of 1bc1768), and the top level reached 71 in ``credits_rate`` at 90 MHz. The bound
above with r = 12 and q = 9 then gives about 12.6 us at 90 MHz, 16.4 us at 72 MHz and 17.2 us at
70 MHz for the last row after a change from uniform keys to the worst XOR stream. The top-level
check of 13.1 us at 90 MHz is the bound for 80 rows, which covers 76. With the round robin and the
busiest-bank gate the model's largest C is 79 at 90 MHz, which 80 rows still cover, and 90 at
70 MHz (seeds 1 to 4), for which the bound gives about 18.2 us. In the previous window sweep the
worst row after the change took about 5.0 us at every window, and with the design it took 5.008 us at 90 MHz and
7.842 us at 70 MHz. In the model with the counts of 1bc1768 the design's worst row within 200 rows
of the change is 7.5 us at 90 MHz and 11.0 us at 70 MHz for 12 reads a row, and 4.7 us and 6.9 us
for the 8 reads of the top-level stream (7.3, 10.8, 4.5 and 6.6 us with the earlier counts and
window).

Keys
----

The key and flag bits are defined in the interface document, section "Key and flags".

Strings compare as 16-byte values padded with zero bytes, so trailing zero bytes are not
significant, and the model's direct sort uses the same rule. A string longer than 16 bytes is
looked up by its first 16 bytes and flagged long.

The requirements ask both for a bytewise sort that reproduces the direct sort and for the fewest
bits. A dictionary of m entries has m + 1 insertion points and m ranks. Telling an absent value
from the entry at its insertion point would take 2m + 1 values, one bit more per string. The plan
that did so needed 132 bits for four nullable strings on 4,095-entry dictionaries and 76 bits of
integers (4 x 14 + 76), where the requirements' case fits 128 (4 x 13 + 76). The fewest bits are
kept, and the key then holds r or p in m.bit_length() bits. As a result:

* Sorting the keys bytewise reproduces the direct sort exactly for rows without a miss, long or
  range flag.
* An absent value ties with the entry at its insertion point, and two absent values with one
  insertion point tie with each other.
* Two long strings with the same first 16 bytes tie, and so do integers clamped to one value.

The flags go back to the host, which resolves the ties on its own. A switch to an image with a
dictionary larger than a string column's declared size is refused, and so is a schema commit that
declares a size below the size of its dictionary in the loaded image, because a rank would then
overflow its field.

Dictionary store
----------------

The store holds 16,384 entries in 32 banks of 512. A bank is four EBRs configured as 512 x 36
pseudo-dual-port, giving one read port for probes and scrub reads and one write port for loads,
scrub write-back and injection. A RAM word holds the 137-bit code word of the interface document,
section "SECDED code", and 7 zero bits. EBR k of a bank holds bits 36k to 36k + 35 of the word, its
slice k, and the lanes' values and the return path are sliced the same way (section "Floorplan").
Entry 0 of an image is its descriptor, and the descriptor registers and the top table are filled
from the load's writes. The write port holds the row and word of a bank write in one register for
each group of banks, so that each register drives the 32 EBRs of one group.

The loader's entries reach the write port through one register stage at the search core, which
holds the load start with its mapping, each write with its address and data, and the load done.
The error injection request from the registers passes an equal stage. The write unit and the
scrubber therefore see these in the order in which the loader FIFO delivered them, one cycle
later. A write waits in its register only while a scrub or injection write holds the port, which
cannot happen once a load has started, so a load done never passes a write.

The write port finds the top-table copy of a written entry in three register stages: the offset
in each dictionary, the trailing zeros of each ordinal, and the index above them. A table write
therefore lands a cycle after its bank write. The scrubber finds an injection's table slot in the
same two steps, one state each. The store turns valid 5 cycles after a load done,
when the last write has reached both, and the scrubber waits 6 cycles after its own write before
an injection, so that the injection reads what the write left.

A write to a bank takes that bank's read slot in its cycle, so a read never meets a write to the
same RAM word. Block RAMs in general give invalid read data for such a collision, and the ECP5
behaviour was not confirmed, so it is not relied upon.

Lookup
~~~~~~

A lookup of a value v in dictionary d of base b and size n is a power-of-two lower bound. The
height H is n.bit_length(), the smallest H with 2^H > n.

#. Set pos = 0.
#. For level l = 0 to H - 1, let step = 2^(H-1-l) and i = pos + step - 1.
#. If i >= n, the probe reads nothing and v counts as smaller. Otherwise read e = entry[b + i].
#. If v = e the lookup ends, found with rank i. If v > e, pos advances by step.
#. After the last level the value is absent with insertion point pos.

A dictionary of size 0 gives absent with insertion point 0. Levels 0 to 4 are resolved by the top
table and levels 5 to H - 1 by bank reads, at most 9 of them for n up to 16,383. A dictionary holds
at most 16,383 entries because 14 levels resolve exactly 16,384 insertion points.

A word read uncorrectable, in a bank or in the top table, ends the lookup at that probe. The result
is absent with insertion point pos as it stood, and the row's uncorrectable flag is set. A corrected
word is used as corrected.

Top table
~~~~~~~~~

Every lookup passes the same upper levels, so without the top table the root entries would be the
hottest addresses in the store. For each dictionary the 31 entries of levels 0 to 4 are copied at
load time with their 9 check bits, 124 copies in all. Levels 0 to 2 (28 copies) sit in LUT RAM and
levels 3 and 4 in 8 EBRs. Each level has its own read port, SECDED decoder and 128-bit comparator,
so the table accepts one lookup per cycle. A level in LUT RAM takes four pipeline stages. The first
reads the copy asynchronously and forms a part of the syndrome for each 35-bit slice of the word,
registered beside that slice. The second adds the parts and corrects the word, which is registered
before the compare. The third compares the corrected word with the value, in four 32-bit order
compares and eight 16-bit equalities, and joins these into an upper and a lower half. The last
selects each field of the lookup and the next index from the two halves. A level in EBR takes two
stages more, the EBR's output register and one after it, because the EBR output is slow. The table
takes 24 stages, against the 15 that the plan counted. The correction and the compare have a stage
each because together they missed the unit's target of 120 MHz out of context.

A level corrects single-bit errors and flags double-bit errors exactly like a bank read. A copy
whose bank word the scrubber read as uncorrectable is marked and reads as uncorrectable until the
next load. The scrubber refreshes a copy from its bank word when that word is clean or corrected.
Error injection can target a copy (``INJECT_ADDR`` bit 15). The copy read for an injection travels
in the lookup that read it: from the register after the correction in its level on, its 128 data
bits take the place of the lookup's value and its 9 check bits that of the lookup's tag, and it
leaves the table with that lookup for the scrubber, which waits for it. The scrubber has one such
read outstanding at most, and an assertion checks that no two lookups in the table carry one.

The five decoders are the table's added cost. One decoder built from the package's
``secded_decode`` with registered outputs came to 466 LUT4, 137 PFUMX and 26 L6MUX21 in a
``synth_ecp5`` run of Yosys 0.69 (a throwaway wrapper, not kept in the repository). With the compare
and the pipeline registers each level is estimated at 450 to 600 LUT4, so the decoders add about
2,300 to 3,000 LUTs and the unit comes to about 3,800 to 4,500 LUTs. These are estimates until the
first full place-and-route reports the unit.

Bank mapping
~~~~~~~~~~~~

The bank and the row within the bank of a 14-bit entry address a are:

=======  ====================================  ============
Mapping  Bank                                  Row
=======  ====================================  ============
XOR      a[4:0] ^ a[9:5] ^ {1'b0, a[13:10]}    a[13:5]
block    a[13:9]                               a[8:0]
=======  ====================================  ============

The XOR hash puts the 32 level-5 entries of a full dictionary (base 1, 16,383 entries) into 32
different banks and allows at most 3 reads of one lookup in one bank (section "XOR mapping and the
open limit"). Block mapping puts a dictionary that lies inside one 512-entry aligned block into one
bank, for the single-bank run. The mapping is changed only when a load starts.

Errors and scrubbing
~~~~~~~~~~~~~~~~~~~~

The scrubber reads entries 0 to 16,383 in address order, through lane 0 in a cycle with no ready
probe there. It has one read at a time and offers the next ``SCRUB_INTERVAL`` core cycles after the
previous read has ended. A read that has waited 4,096 cycles, counted across lost offers, takes the
slot by force and is urgent at the arbiters. A corrected word is written back as its corrected
137-bit code word, so no encoder is
needed. An uncorrectable word is left as it is and counted, and its top-table copy, if any, is
marked. The scrubber stops when a load starts and begins again at entry 0 when the load is done. With
no lookups a read and its write-back take 12 cycles, so scrub reads start ``SCRUB_INTERVAL`` + 12
cycles apart, and at the reset interval of 64 a pass takes about 1.25M cycles, 13.8 ms at 90 MHz.
Lane 0 has few idle slots at the full rate, so an interval of 1 gives about one scrub read every 15
core cycles there (``full_rate_scrub`` at 6793843, 10,157 reads more than at 64 over 193,644 cycles), and the rate
and the 4 us bound hold (17.07M rows/s, worst row 2.935 us).

Error injection is carried out by the scrubber. The register file sends one request at a time to
the core, a toggle carried with the entry, the table flag and the bits as they stood at the
``INJECT_GO`` write, and holds the write's response until the core returns a toggle of its own with
a refused flag. The scrubber takes the request when it is idle and 6 cycles have passed since its
own last write, forms the mask from the request's bits, reads the word through lane 0 like a scrub
read (or the copy through the top table), and writes it back with the mask applied. Its answer
toggles in the cycle of that write, or, refused, when a load or an invalid store meets the request
or the injection, or when the entry has no top-table copy. Neither toggle is reset, so a core reset
neither loses nor repeats an injection: a request still open after the reset is served again, and
one whose write was made has been answered. A ctrl reset neither makes nor takes back a request.

The response waits at most for a scrub read in progress and then the injection's own read, each of
which can wait 4,096 cycles for its forced slot, plus about 100 cycles of reads, writes and
crossings: 8,300 core cycles, 92 us at 90 MHz and 119 us at 70 MHz. The register file gives up after
12,500 ctrl cycles (250 us), which only a stopped core clock reaches, and answers the write refused.
That request stays open until the core answers it, and every ``INJECT_GO`` until then is refused.

Lanes and arbiter
-----------------

Twelve lanes each hold 16 lookup contexts. The values sit in block RAM, four EBRs a lane, and the
other context fields in LUT RAM. A lane issues at most one bank probe per cycle, from its oldest
ready context. A lane that loses replays the probe later and meanwhile issues probes for its other
contexts, so lookups finish out of order.

Each bank drives its 137-bit word uncorrected onto its output. The 32 banks form four groups of
eight (bank bits 4 and 3), and the lanes form four ports of three (lanes 0 to 2, 3 to 5 and so on).
Each group has one return bus per port, an 8:1 mux placed beside the group, and each lane takes the
bus of the group it addressed through a 4:1 mux of its own. A lane then corrects, compares and forms
the next address. Decoding in the 12 lanes instead of the 32 banks saves 20 decoders (about 9,000
LUTs at the 466 LUT4 of section "Top table") for a return path 7% wider.

A probe passes through these stages, counted from the cycle R in which its request is on the bus:

===========  ===========  ===========================================================================
Cycle        Stage        Work
===========  ===========  ===========================================================================
R-2          Choice       The lane chooses its oldest candidate context, which is no longer a
                          candidate in R-1.
R-1          Issue        The lane reads the context's bank and row into its request register.
R            Port stage   Of the lanes of one port that address one group, one goes on. The result
                          is registered for the bank stage.
R+1          Bank stage   Each bank's arbiter grants one port from the registered requests and
                          drives the EBR's read enable and row. Its grant is registered beside the
                          bank.
R+2          Outcome      Each bus takes the registered grant of the bank it selects. The lane learns
                          its grant or loss, and the bus pointer moves. The EBR word is out, and the
                          group's 8:1 mux takes it into the bus register.
R+3          Lane mux     The lane's 4:1 mux takes the bus of its group into the lane.
R+4 to R+7   Decision     Syndrome, correction, compare, and in R+7 the decision and the next
                          address.
===========  ===========  ===========================================================================

Arbitration has two levels, in consecutive cycles:

#. Port stage. Of the lanes of one port that address banks of the same group, one goes on. Each
   bus, that is each group and port, has a pointer that names the lane that comes first, and the
   others follow in lane order, wrapping round (with the pointer at the port's second lane the
   order is second, third, first). Every pointer resets to the port's first lane. The stage
   registers, for every bank, the ports that request it, the row of each port's winner in each
   group, and for every bus the bank that its winner addressed. A bank with an urgent read
   registers port 0 as its only request. The stage is formed at each bank from the lanes'
   request registers. Each lane registers its bank decoded beside the bank number, as a one-hot
   group that is zero without a request and a one-hot bank within the group, from the same
   next-state logic. A request therefore crosses one long net and then three LUT levels in the
   synthesized netlist: the loss to a lane of its port that comes first (or the lane's hit at
   the bank), the first two lanes of the port, and the third lane with the urgent read. The last
   two levels are LUT4s placed by hand. The lane order of a bus depends on its pointer and the
   urgent flag, both registers. The row and bank of a bus's winner are taken lane by lane in
   two LUT4s a bit placed by hand, the first lane's if it won, else the second's, then the third's
   if it won, so they are also three LUT levels from the lanes' registers. A bus without a winner
   registers the row and bank of one of its lanes, which neither a bank nor a lane uses.
#. Bank stage. Each bank's arbiter, placed beside its bank, grants one of the four ports from the
   registered requests in round-robin order. Its pointer moves past the port granted, and it
   resets to port 0. The grant drives the EBR's read port directly, so the EBR's own address
   register is the stage's register, and the grant is also registered beside the bank. A write to
   the bank in the cycle of the bank stage takes the read slot. Each bit of the chosen port is one
   function of the four registered requests and the 2-bit pointer, placed by hand as four LUT4s
   (one for each pointer value), two PFUMX and an L6MUX21, and the row is a 4:1 mux of two LUT4s
   and a PFUMX for each bit. The EBR address is therefore two LUT levels from the registers, and
   what remains is the net from the bank logic to the bank's four EBR rows.

In cycle R+2 each bus takes the registered grant of its port at the bank that the bus selects. A
lane is granted when it won the port stage and its bus was granted. A bus pointer moves past the
lane granted on it at the end of R+2, from that registered grant. The port stages of R+1 and R+2
therefore still see the pointer as it was before the grant. No path runs from a pointer through the
port stage, a bank arbiter and back in one cycle. The pointers take the grant from a one-hot copy of
each lane's request kept in the store and from the grants of the group's own banks, not from the
granted flags sent to the lanes, so that this logic is placed beside the store.

A scrub read that has been forced (section "Errors and scrubbing") is urgent. The flag travels with
the request into the port stage, and the bank's registered request holds port 0 alone. The read
comes first in the port stage and at its bank, and only a write to the bank can hold it back.
Without this a read that is offered only in some cycles can lose to the round robins for ever,
which the pipeline model found.

A lane chooses one cycle ahead of its issue. The candidates of a choice are the ready contexts and
the context whose probe is in its decision cycle (R+7), unless that probe is the lookup's last level.
If the decision ends the lookup, the issue stage drops the choice, and the lane issues nothing in
that cycle. A probe that continues can therefore be requested again in R+9, two cycles after its
decision. The choice needs only the ready flags and the age order, and the LUT RAM read of the
chosen context is in the issue stage of the next cycle.

A context in its decision cycle is in flight, so no other event of that cycle (an issue, a grant or
a loss, a move to the result register or a dispatch) can reach it. The next ready, finished and
free flags of every context are therefore formed from the other events alone, and the decided
context then takes the decision's outcome in the last LUT of its own flags. The outcome is formed
from the compare flags and two flags registered with the steps, which say whether a step to either
side remains after a correctable read.

A lane also prepares its next result a cycle ahead. It registers the lowest of its finished flags,
one-hot and as a number, the context in its decision cycle, and whether that context ends its
lookup with no finished context numbered below it, in which case it takes the pick. The move into
the result register, the context's return to free and the LUT RAM read of its tag and result then
start one LUT level from these registers. Registers written in the cycle of a move can still count
the moved context, but they are never used, because the result register is full in the next cycle.
A lookup still moves in the cycle after its decision, so no cycle is added.

A lane takes the base and size of its lookup's dictionary with the dispatch and keeps them with
the context, so the descriptor registers do not reach the lanes. A lane corrects a word with the
syndrome decoded once into two one-hot nibbles, each data bit then costing one LUT4 placed by hand
(``search_correct``), and compares the corrected entry with the value in eight pieces that stay
within one slice (two of 18 bits in each of slices 0 to 2, two of 10 bits in slice 3). The
syndrome is summed from one part for each slice. The select of each return bus is held in one
register for each half slice, and each lane's group select in one register for each slice, so that
the muxes of a slice can sit by their EBRs. These copies are built from flop cells
(``search_copies``), because synthesis merges registers that share their input even when they
carry a keep attribute.

A lane that loses at either level replays. Two lanes of one port are never granted banks of one
group in one cycle, so one bus never carries two words. A pointer that moves on every conflict
instead of every grant lets the period of a bank's round robin lock onto one lane of a port, which
then keeps winning while the other waits. One pointer for all four buses of a port starves a lane
in the same way when a port-mate is granted in another group in every cycle.

The registers that carry a probe from the lane's request to its outcome are:

===============================  ==============  ==========================================================
Register                         Count           Content
===============================  ==============  ==========================================================
Choice                           1 per lane      Chosen context, and whether one was chosen
Request                          1 per lane      Valid, bank, row, context and scrub flag, and the
                                                 bank as a one-hot group and a one-hot bank within
                                                 the group
Bank request                     32 x 4 bits     Ports that request each bank, after the port stage,
                                                 port 0 alone for an urgent read
Port row                         4 x 4 x 9 bits  Row of each port's winner in each group
Bus select                       4 x 4 x 3 bits  Bank of each bus, in copies for the muxes of each slice
Port won                         2 x 12          Whether each lane won its port stage, for R+1 and R+2
Lane bank                        2 x 12 x 5      Bank that each lane addressed, for R+1 and R+2
Grant                            32 x 4 bits     Port granted by each bank, beside the bank
===============================  ==============  ==========================================================

The return path costs 4 groups x 4 buses x 137 bits x 4 LUT4 for the 8:1 muxes plus
12 lanes x 137 bits x 2 LUT4 for the 4:1 muxes, 12,056 LUT4, against 27,948 for a full 32:1 path
for each lane. The price is more replays. In the search-core testbench on uniform keys the replays
rose from 5,690 with the full path to 16,022 with ports of three, at 0.917 and 0.915 lookups per
cycle. Those figures were measured when a lost probe could be requested again 3 cycles after its
request. It now waits 5 cycles, which adds 2 cycles to each replay.

The probe loop, from a request to the next request of the same context, takes at least 9 cycles
when the probe is granted and 5 when it loses. A dispatched lookup is a candidate from the cycle
after its dispatch and is requested two cycles later.

Admission, dispatch and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission, dispatch and the result port lie outside the probe loop, so the flags that cross the die
between them and the lanes are registered at the search core before any decision is taken from
them. A lookup is admitted while the free contexts of all lanes exceed the lookups in the top table
by 3, and the table FIFO has room for those lookups with the same margin. The lanes' freed flags are
registered beside the count and summed in a second register, so a freed context returns to the
count 2 cycles late. The count can then only be lower than the true number, and admission only
later. The lookup port's ready is a flop as well, set from the next cycle's room flag and the load's
settling flags, and cleared in the cycle before an injection's table read, which always follows
it. The port therefore never opens where the same rule in logic would keep it closed, and it closes
for one cycle in each table injection.

The dispatcher picks a lane in round-robin order from two flags of each lane, registered beside it:
the lane has a free context, and it has two. A flag is a cycle old and does not count the dispatch
sent in the cycle before, so the lane sent that dispatch is open only on its second flag. A
dispatch then always finds a free context at its lane. Whenever the count admits a lookup, some
lane is open, because a cycle-old flag can miss at most the one dispatch.

A finished lookup moves into its lane's result register and is copied from there into a slot for
that lane beside the result port. The port picks in round-robin order among the 12 slots and the
table FIFO, starting from those registers alone. A lane sees the copy a cycle later and is not
copied twice. The slot adds 1 cycle to every lookup that ends in a lane and changes no order
within a lane. The pipeline model does not hold the slot.

=====================================================  ==========  ==========
At the core clock                                      90 MHz      70 MHz
=====================================================  ==========  ==========
Lookups per cycle (64M a second)                       0.71        0.91
Bank reads per cycle, 9 per lookup                     6.4         8.2
Lane occupancy of 12, with replays of 11% and 14%      59%         78%
Mean read-port occupancy of 32                         20%         26%
Top-table occupancy                                    71%         91%
Parser occupancy, one row per 4 cycles                 71%         91%
=====================================================  ==========  ==========

The replay fractions are estimates for uniform keys. They are to be replaced by the counts of the
full-length runs. A choice that its decision drops costs its lane one issue slot, at most once a
lookup, which at 0.71 lookups per cycle over 12 lanes is at most 6% of a lane's slots.

The pipeline follows these rules, which the pipeline model of the protocol models document checks
at its reduced size:

* A lane chooses a context in cycle R-2 and issues it in R-1. The request is on the bus in R, the
  bank stage decides in R+1, and the lane learns the outcome in R+2. A lost probe is a candidate
  again in R+3, and the lane may issue other contexts in between.
* A probe in its decision cycle is a candidate when a further level exists. The issue stage drops
  the choice when the decision ends the lookup.
* A bus pointer moves past the lane granted on its bus in R+2, from the registered grant, and a
  bank arbiter's pointer moves past the port granted in R+1. A scrub read competes like a probe
  until it is forced, and is then urgent at both levels.
* The scrub read goes through lane 0. It is taken into the issue stage in the cycle after a choice
  that found no candidate there, or in the forced slot. A forced read displaces the context chosen
  for that cycle, which is a candidate again in the next cycle unless its decision ended the
  lookup. The issue stage drops every choice whose context is no longer ready.
* The search core has one result port. Finished lookups wait for it in round-robin lane order,
  through a slot for each lane beside the port, and keep their context until their result is
  taken.
* A probe result, a freed context and a freed reorder slot are usable from the next cycle. The
  choice of a probe in its decision cycle is the only bypass.
* A reorder slot's done bits are set at allocation for the columns without a lookup (nulls and
  non-string columns) and cleared for the others, because stale bits would release a row before
  its lookup returns.

A fixed-priority arbiter would let one lane hold a bank for ever. At the pipeline model's reduced
size that cannot be told from the round robin, so the round robin's bounds rest on the starvation
runs of the store testbench. At that size the model bounds the oldest row's release at 35 cycles
and a scrub read's wait at 5 x (FORCE + 1) / 2 + 4 cycles for an odd forced-slot threshold FORCE
and 5 x FORCE / 2 + 5 for an even one. For the 4,096 cycles of the RTL that gives 10,245 cycles,
plus any cycles in which writes hold the bank, a figure derived and not run.

Reorder buffer and key packer
-----------------------------

The parser gives each row a reorder slot in arrival order. The buffer has 128 slots, more than the
largest credit limit of 112. Integer fields, null bits and flags are written at parse time and each
lookup result when its lane finishes. The oldest row is released once all its lookups are done,
into a release register that the packer reads directly.

The slot states (the lookups a row expects, its results and its record) sit in LUT RAM and are read
at the head through three copies of the head pointer, one for each table, because the head pointer
also addresses the block RAMs of the fields and results.

The buffer offers a slot from a room flag registered with one slot to spare, so 127 slots are used.
The parser's ready to the row FIFO is a
flop as well, set a cycle ahead from that flag, the lookup queue space and the parse stage, and it
is consulted for word 3 only. A start in the cycle before would have reset the word count, so in
the cycle before word 3 is taken no slot and no queue space was claimed, and the room and the space
could only have grown. A row that meets no queue is taken in the same cycles as before. When the
reorder buffer is full, word 3 waits 2 cycles longer for a freed slot, and when the lookup queue is
short of space, one cycle longer.

One pipelined packer builds every key. It places two string columns a cycle, so it takes a row every
2 cycles (45M keys/s at 90 MHz and 35M at 70 MHz, against the 16M needed), and the key record
enters the key FIFO 5 cycles after the release. Keys leave in row order, so no merge is needed.
Released rows do not queue behind the packer at the full rate. A finished key that finds the output
register still full is held in a spare register, and the packer's pipeline holds while the spare is
full, so the hold is a flop and not the output's ready. A key still reaches the output register in
the cycle it would without the spare. The attributes of the two columns that each step places are
registered a step ahead from the layout, which changes only while the core is empty.

The key FIFO's ready is registered in the core, and a key is offered only when the ready was seen
in the cycle before and no key was written in that cycle. The FIFO's ready then still holds, because
only a write or a reset of the FIFO takes it away, and a reset of the transmitter resets the core as
well. Every key offered is therefore taken, and the admission unit, the reorder buffer and the
packer see the write from flops. After a write the next key can be offered 2 cycles later, which is
the packer's own spacing, so no key waits longer unless the FIFO is full.

SDRAM, loads and uploads
------------------------

Two 16-bit SDR SDRAMs of 256 Mbit share address, command and clock and act as one 32-bit port at
125 MHz, 500 MB/s peak. Each device has 4 banks of 8,192 rows of 512 columns, so a page is 1 KB
per device and 2 KB for the pair, and the 64 MB hold 256 images of 256 KB. An image is 128 pages,
and its consecutive pages rotate over the four internal banks (interface document, section
"Image"), so the next page's activate overlaps the current page's reads.

A load reads whole pages in image order, descriptor first, so each page opens once in the load
(page 0 also opens for the descriptor check before it). It encodes SECDED in the loader, fills the
descriptor registers and the top table, and writes the banks through the loader FIFO into the
core at up to one entry per core cycle, more than twice the 31M entries a second that the SDRAM
delivers. The entries and the load start, done and abort markers leave the
FIFO through one register stage with a spare, in the core clock, so each reaches the core from a
flop one cycle later than before and in the same order, and the first write can still follow the
load start in the next cycle. A marker word carries its kind and, for the load start, the mapping
in bit 0, and its other fields are not read. The FIFO's write side catches a word in a request
register and writes it to the memory a cycle later. Its ready is computed from flops alone and
keeps room for a word that may be taken in the cycle it is computed in, so a full stream fills 15
of the 16 words. Its free count leaves that word out, so the loader's read credit sees a write up to
two sdram cycles late, which hides at most one entry because entries are at least four cycles
apart, and the count takes the read pointer two sdram cycles old, which can only understate the
space. The read side decodes the synchronized write pointer into a register and so sees a word two
core cycles after its pointer has passed the synchronizer. Refresh (one command every 7.8 us,
about 70 ns each, assumed part figures) takes under 1% of the time, and each page's activate is
issued to its bank while the previous page is still being read. A load is therefore expected to
run at 95% of the peak or better.

A refresh waits while the current page's row is open, from its activate, early or not, to its last
burst, because the precharge that opens the refresh would close the row before it is read and the
page would open a second time. The next page is not opened early while a refresh is owed or within
528 cycles (a page at full speed) of the refresh timer's tick, so a refresh normally waits only for
the rest of the current page, and a page that stalls past the tick delays it by one more page at
most. The timer owes one refresh every 950 cycles (7.6 us) whatever the delays, so they do not add
up and the part's 8,192 refreshes in 64 ms are kept. Only a page that stalls until
``REFRESH_URGENT`` (4) refreshes are owed is closed early and opened again.

=============================================  ===========
Load of a 256 KB image                         Time
=============================================  ===========
At 95% of 500 MB/s (expected)                  0.55 ms
At 350 MB/s (the requirements' figure)         0.75 ms
Switch limit                                   1 ms
=============================================  ===========

``LOAD_CYCLES`` reports each load in sdram cycles. The requirement is met at 93,750 cycles or fewer
(0.75 ms) and the design expects about 69,000. The precharge that opens a refresh waits for a
registered copy of the timers' settled flag, which costs about one cycle a refresh, 70 cycles a
load. A page that ends near a refresh tick has its successor opened only after it, which costs a
few cycles for each of the 70 refreshes of a load. The SDRAM testbench reads 67,022 cycles
(536.2 us) for a load, and the top-level ``switch`` run reads 67,022 cycles and switches to the
uploaded image in 539.7 us from the write to not busy.

An upload writes whole pages from an upload buffer of two pages, so that one page fills while the
other is written. The buffer is two block RAMs of 1,024 x 18 that are instantiated by hand, because
synthesis does not infer their output register. Each stored word is written a cycle after it is
stored, from registers, and the page is read through the RAMs' own output register (``REGMODE_B``
``OUTREG``), which stands where a fabric register stood before, so a fetched word still reaches the
controller's data pins two cycles after its fetch. The RAM's clock to output without the register,
5.05 ns at grade 7, would leave too little of the sdram clock's period for any route. Blocks for one page collect in the buffer, and the page is written when it is complete, when a block for another page arrives, when a
switch is written, or after 1,023 sdram cycles (8.2 us) without an upload entry. Words that never
arrived are masked by DQM, and ``UPLOAD_STATUS`` reads busy while a page is held. An upload frame
that the upload FIFO cannot take is discarded and resent by go-back-N, so the host should keep
uploads under about 400 MB/s and expect resends while a load runs. With the source ready four
cycles in five the SDRAM testbench measured 486 MB/s into the SDRAM port for a full image at
commit faece16, against 249 MB/s with the single page buffer before it, and it now requires
400 MB/s. A written page is freed one sdram cycle after its last fetch, from local flops, and the
same test gave 485 MB/s at a2d2957. The top-level ``switch`` run at 562ce10, before the second
page, took 1,099.4 us for a 256 KB upload offered at 350 MB/s, with 1,563 frames resent. At
4f5edc6 the SDRAM testbench measures 485 MB/s again (540.5 us for the image, against 540.0 us,
the refresh cycle above).

Image switch
~~~~~~~~~~~~

A write of ``IMAGE_SWITCH`` runs these steps:

#. ``IMAGE_SWITCH`` reads busy and credits stop at once.
#. Once the upload page being written, if any, is done (2 KB at 500 MB/s, 4.1 us), the loader
   reads the image's descriptor. If a string column of the schema in force declares a size below
   its dictionary's size, the switch is refused, the store and the active image stay as they were,
   no epoch starts, and credits resume.
#. Otherwise a new epoch starts. Its credit total and C start at 0, no credit of it is granted yet,
   and the host's unused credits of the old epoch are revoked. The staged cap and ``LINK_RTT`` are
   copied into the core.
#. Rows already parsed are keyed with the old image and sent. The switch does not flush the key
   FIFO, and the releases of these rows do not count against the new epoch's C. Rows of the old
   epoch still in the row FIFO, or arriving later, are dropped by the parser on the epoch in their
   first FIFO word. The switch waits until the core holds no rows (at most 4 us).
#. The store is marked invalid, the staged mapping takes effect and the load runs. The store
   becomes valid when the last entry has been written, and credits resume once the loader has
   seen it valid.

The resume row in the status frames follows the last key placed in a key frame until the first
credit of the new epoch is reported, and is then fixed for the epoch, also when the credit total
wraps. Every key of the old epoch must be in a key frame before that report, and the order does
not rest on the load time. An sdram reset between the start of the epoch and the start of the load
releases the credit hold at once, while the core can still hold rows of the old epoch. The core
therefore grants the first credit of an epoch only four core cycles after the last key of the old
epoch has entered the key FIFO, and the transmitter reports it only once its key FIFO is empty and
no key frame is being built. The FIFO's write pointer and the credit total cross into the tx domain
on synchronizers of their own. With the wait the pointer leaves the core six core cycles (67 ns at
90 MHz) ahead of the total, while its crossing and decode can trail the total's by at most three tx
cycles (35 ns), so the transmitter never finds the FIFO empty while an old key is still on its way.
The resume row that the host sees with the first credit is the first row that was not parsed.
The host takes the resume row from the status frame that carries the epoch's first credit, and
resends from there under the new epoch.

A switch therefore finishes in about 0.56 ms after its write, and an upload waits at most one load
(0.55 ms). After an sdram reset the controller runs the SDRAM initialization again (NOP wait,
precharge, refresh, mode register), which the SDRAM contents survive if the reset is shorter than
the 64 ms refresh period (an assumed part figure).

A load cut short by an sdram reset, or by a core reset, is aborted. The loader then sends a second
start marker and a load abort marker through the loader FIFO, in order with its entries, and they
reach the core as ``load_start`` and ``load_abort``. A core reset flushes whatever the FIFO's read
side and the output stage hold, so the load's first start marker may never have reached the store.
The second one marks the store invalid in either case, and the abort marker ends the core's loading
state, so credits resume. The pair is written only after the core reset has ended, so that reset
cannot flush it. A load is open from its start marker until the core's store valid flag,
synchronized into the sdram domain, reads 1, and every core reset that the loader sees while a load
is open owes a new pair, because a later reset can flush the pair as well. The loader withholds
credits until the pair is written. A row on a credit granted after that needs a link round trip to
arrive, while the pair reaches the store about ten core cycles after its write. A load is complete,
and ``IMAGE_SWITCH`` stops reading busy, only once the store reads valid, about 150 ns after the
done marker at 90 MHz, and a core reset before that aborts it. The core's credit hold takes its
loading state from a flop in the sdram unit's core-clock output stage, which holds the state that
the start, done and abort flags of that stage give for the next cycle. Keys carry the store-invalid
flag until the next complete load, and ``IMAGE_SWITCH`` reads aborted. An sdram reset with no load
in progress starts no epoch.

Control
-------

The registers are listed in the interface document, section "Registers". The schema, the mapping,
``ADMISSION_CAP`` and ``LINK_RTT`` are staged in the register file. The core keeps its own copies,
which a ctrl reset leaves alone. A write of ``SCHEMA_COMMIT`` is always answered with status ok,
and the result of the check is read back from the register. An accepted commit copies the schema
once the card holds no rows, with credits withheld until then. A commit is refused when a string
column declares a maximum size below the size of its dictionary in the loaded image, which the
loader reports to the register file from the active image's descriptor. An accepted write of
``IMAGE_SWITCH`` takes the staged mapping, cap and ``LINK_RTT`` with it. The cap and ``LINK_RTT``
reach the core when the switch starts and the mapping when its load starts, so a refused switch
leaves all three as they were. The copy state, its pending flag and the values it carries are
outside the ctrl reset, so that a copy owed to an accepted commit or a started switch is still made
after a ctrl reset.

The core copies the staged values when a copy is requested and the core is idle. The idle flag
(also the core empty flag sent to the sdram domain) is a flop, so it shows the core one cycle
earlier. While a copy is requested and the flag is set, the parser's ready is cleared in the next
cycle. The copy enable is itself a flop, set when the flag and that hold were both seen in the cycle
before, so no word is taken between the cycle that the flag describes and the copy. The layout's
ready flag is cleared in the copy cycle itself, because the copy clears the layout's string columns
at once and the parser registers its ready from that flag, and it holds the parser until the new
layout is ready. The rebuild takes a cycle a column and three more, because the widths, the place
of each field in the key and the write of its fields are registered in turn. The hold lasts only
while the flag is set, so rows admitted before the request still drain. The copy comes 2 cycles
after the core empties, against the same cycle before.

Flash and reboot
~~~~~~~~~~~~~~~~

The SPI flash holds a golden image at offset 0 and an update image at offset 0x400000. An
uncompressed LFE5U-85F bitstream holds 13,294 frames of 1,136 bits (the Trellis device database),
1.9 MB, plus the EBR contents, so a 4 MB slot holds either image. The flash is assumed to be at
least 8 MB.

Both images are packed with ``ecppack --bootaddr 0x400000``, which sets the next boot address and
enables multi-boot (ecppack's own help text). At power-up the device loads the golden image. A write
of 0x52424F54 to ``REBOOT`` pulls ``reboot_n`` low, which drives PROGRAMN, and the device reloads
from the update image. What the device does when the update image is corrupt is not relied upon, so
the host reads the update image back through ``FLASH_DATA`` before it reboots.

The host writes the flash byte by byte through ``FLASH_CONTROL``, sending the flash's own commands.
The card does not filter them, so keeping the golden image intact is the host's duty.

Resets
------

What each reset clears and keeps is given in the clock and reset plan, section "Resets", and what
each port does while the logic behind it is in reset in the interface document, section "Ports
while in reset". At the interface a reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect seen by the host
   * - rx
     - Status frames report unlocked and the card sends training blocks. The epoch, the credits
       and the sequence numbers are kept. Rows of acknowledged frames are keyed. A partly
       received frame is lost and resent by go-back-N.
   * - tx
     - Training for 1,024 words, then a new epoch whose resume row follows the last key the host
       acknowledged. The core is reset too and the key FIFO is flushed. The replay buffer and the
       sequence numbers are kept, so unacknowledged key and response frames are sent again, and
       the host drops the keys it already holds. Register responses stay in the tx domain until
       their frame is complete, so a response cut off by the reset is sent again. The forwarded
       clock keeps running, because the transmit serializers are reset only while the tx PLL is
       out of lock.
   * - core
     - A new epoch when it ends, whose resume row follows the last key placed in a key frame.
       The key FIFO is flushed and rows still in the row FIFO are dropped. The store, the
       descriptor, the mapping, the top table with its marks and the core copies are kept. A load
       in progress, from its start marker until the store reads valid, is aborted and leaves the
       store invalid.
   * - sdram
     - A load in progress is aborted, the store is left invalid and credits resume. An upload
       page not yet written is lost. The SDRAM contents are kept. With no load in progress the
       store is kept and no epoch starts.
   * - ctrl
     - Registers return to their reset values, and a request in progress
       gets no response. Requests waiting in the request FIFO are kept and carried out after the
       reset. The core copies are kept and traffic goes on. A configuration copy owed to
       an accepted commit or switch is kept and reaches the core once it is empty, with the schema,
       cap and ``LINK_RTT`` taken before the reset.

After each reset the card must accept a transfer in the first cycle after the reset ends on every
port whose logic is out of reset, and none before.

Relock
~~~~~~

With the forwarded clock running, a loss of lock is detected within four bad frames (1.9 us), the
host sees "unlocked" within 64 transmit words (0.75 us) and starts training. Lock needs two
consecutive blocks with the marker after bit alignment, three blocks at most (0.28 us), and the
next status frame reports locked within 0.75 us. The host then resends from the last acknowledged
frame.

=================================================  ==========
Step                                               Time
=================================================  ==========
Detection                                          1.9 us
Unlocked reported                                  0.75 us
Host reaction (assumed)                            2 us
Training to lock                                   0.28 us
Locked reported                                    0.75 us
Host reaction (assumed)                            2 us
First resent row keyed                             3.2 us
Total                                              10.9 us
=================================================  ==========

The total is well inside the 100 us of the requirements. If the forwarded clock stops, the rx PLL
must lock again first, and its lock time (15 ms recalled, not confirmed) misses the 100 us by more
than a hundred times. That figure is external and is kept. The arithmetic is in the clock and reset
plan, section "Relock", and the case is an open limit.

Protocol decisions
------------------

The link model of the protocol models document fixed these points, each of which is stated in the
interface document (sections "Sequencing" and "Credits and epochs"):

* Status frames are not sequenced and carry cumulative credit totals. Both other readings stop the
  link after one corrupted status frame.
* A duplicate frame is acknowledged again, a frame ahead draws a retransmit request, and the host
  keeps a replay timeout of its own.
* A row frame that does not fit in the row FIFO is discarded unacknowledged with a retransmit
  request.
* Rows keep their frame's epoch through the row FIFO, in the first word of each row, and the
  parser drops a row whose epoch is not the core's own. Without this, rows in the FIFO at a switch
  are taken in the new epoch. The compare is a flop, made a cycle ahead from the row FIFO's next
  word and the admission unit's next epoch, and an assertion holds it equal to the compare in logic.
* A core reset clears the key FIFO. A tx reset keeps the sequence numbers and the replay buffer,
  and the host drops keys for rows it already holds.
* A switch starts its epoch at once but does not clear the key FIFO. Rows parsed before it are
  keyed and sent, and their releases are charged to the old epoch. The resume row is taken with the
  first credit of the new epoch.
* While its receiver is unlocked the card sends only training blocks and status frames, and drops
  what arrives without a retransmit request.

The epoch is 4 bits wide. The host misses a change of epoch only if 16 epochs pass without one good
status frame reaching it, which is listed as a limit.

Room in the receive FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver decides at a frame's header whether the FIFO of its kind can take the whole frame. From
the header's count c it asks for 3 free words more than the n writes that the frame makes: n = 4c
for a row frame, at most c for a request frame (a pair of requests shares an entry) and 4c + 1 for
an upload frame, whose header is an entry of its own. A frame that fails the check is discarded as
above. A frame that passes it is never refused for room later, so the write stage has no room check
of its own.

The free count that the header check reads is a flop, the depth less the words between the write
pointer and the last decoded read pointer. Only the receiver's writes lower it, and a read or a
read-side flush only raises it. A write reaches the count 2 cycles after its unit ends in a word,
and no unit ends in a header word, so the count at the header lacks at most the last write of the
frame before. The early ready of the j-th of a frame's n writes is taken from the count of the
cycle before that write, which can have lost only that one write and the j - 1 writes before::

   free >= (n + 3) - 1 - (j - 1) = n + 3 - j >= 3

The early ready needs 2. A rewind and a reset of the write side only raise the count. A reset of
the read side stops the FIFO's writes as it happens, and the receiver still takes that refusal into
the frame decision. An assertion in the receiver reports any write that a FIFO refuses for room. A
header check planted without the row count was seen to fail it (run record "Link unit, the
expected-sequence stage and the receive room check").

Resources
---------

The table below is written by ``flow/unit_resources.py`` from the routed netlist of seed 1 of
release 1.1 (1f7d721, ``make results``). It groups the placed cells by their hierarchical names,
counts each LUT4 site once (logic, both halves of a CCU2C carry cell, and the four read LUTs and two
write sites of a distributed RAM), and sets each unit against the requirements' unit table. The
grade-7 columns are the ceilings of the grade-7 release, a tenth above each grade-8 count of
release 1.1. The row FIFO is counted with the parser, and the core's admission and epoch logic with
the top level.

================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========
Unit                              LUT4    Carry   LUT RAM  FF      EBR  Estimate LUTs  Estimate EBRs  Grade 7 LUT4  Grade 7 FF  Grade 7 EBR
================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========
lanes                             29,943  4,354   2,736    15,519  48   19,200         0              32,937        17,070      52
store                             11,209  0       0        3,552   128  15,300         128            12,329        3,907       140
top table                         5,241   1,030   630      7,002   8    none           none           5,765         7,702       8
search write, scrub and dispatch  2,550   540     84       3,199   0    none           none           2,805         3,518       0
parser and row FIFO               5,976   340     210      4,233   4    3,500          6              6,573         4,656       4
reorder buffer and packers        2,300   24      384      2,354   7    6,300          8              2,530         2,589       7
link receiver                     4,169   536     198      2,981   4    3,000          4              4,585         3,279       4
link transmitter                  3,941   748     744      2,026   2    1,800          2              4,335         2,228       2
sdram                             2,726   376     216      3,079   2    2,200          4              2,998         3,386       2
control                           2,024   742     0        2,660   1    2,000          2              2,226         2,926       1
clocks, admission and top level   3,618   1,962   0        1,346   1    none           none           3,979         1,480       1
total                             73,697  10,652  5,202    47,951  205  53,300         154
================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========

=============================================  ======  ====  ==========================
Requirements row                               LUTs    RAMs  Unit here
=============================================  ======  ====  ==========================
Link receiver, deskew, framing, CRC            3,000   4     link receiver
Link transmitter, credits                      1,800   2     link transmitter
Row parser, column splitter                    3,500   6     parser and row FIFO
Search lane (12)                               19,200  0     lanes
Dictionary bank, SECDED, arbiter, replay (32)  15,300  128   store
Key packer (4)                                 4,800   0     reorder buffer and packers
Reorder buffer                                 1,500   8     reorder buffer and packers
SDRAM controller, dictionary loader            2,200   4     sdram
Control, counters, scrubber                    2,000   2     control
total                                          53,300  154
=============================================  ======  ====  ==========================

The table of release 1.0 (96489f6, routed netlist of seed 1), which was the base of the grade-7
ceilings before release 1.1, is kept for comparison:

================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========
Unit                              LUT4    Carry   LUT RAM  FF      EBR  Estimate LUTs  Estimate EBRs  Grade 7 LUT4  Grade 7 FF  Grade 7 EBR
================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========
lanes                             28,933  4,042   2,736    14,228  48   19,200         0              31,826        15,650      52
store                             11,199  0       0        3,286   128  15,300         128            12,318        3,614       140
top table                         5,793   1,294   630      5,354   8    none           none           6,372         5,889       8
search write, scrub and dispatch  2,775   624     84       3,158   0    none           none           3,052         3,473       0
parser and row FIFO               5,833   284     210      4,175   4    3,500          6              6,416         4,592       4
reorder buffer and packers        2,000   12      384      1,606   7    6,300          8              2,200         1,766       7
link receiver                     4,067   484     198      2,825   4    3,000          4              4,473         3,107       4
link transmitter                  3,022   446     732      1,597   2    1,800          2              3,324         1,756       2
sdram                             2,524   338     216      2,738   2    2,200          4              2,776         3,011       2
control                           1,793   756     0        2,580   1    2,000          2              1,972         2,838       1
clocks, admission and top level   3,695   1,866   0        1,386   1    none           none           4,064         1,524       1
total                             71,634  10,146  5,190    42,933  205  53,300         154
================================  ======  ======  =======  ======  ===  =============  =============  ============  ==========  ===========

The tables that follow record the synthesized units of earlier trees.

The whole design was synthesized by ``make synth`` (Yosys ``synth_ecp5``) at commits 95675e9,
28388de, b3039c4 and 8a9221f, and ``flow/units.py`` split the mapped cells by unit. The table sets the LUT4 of each unit
against the requirements' table and the plan's estimate. CCU2C carry cells and LUT RAM are not in
the LUT4 column. The column "4af5677" is the first whole-design synthesis, with a full 32:1 return
path for each lane.

===================================================  ============  ==========  ========  ========  ========  ========  ========  ====  ========
Unit                                                 Requirements  Plan        4af5677   95675e9   28388de   b3039c4   8a9221f   EBR   Plan EBR
===================================================  ============  ==========  ========  ========  ========  ========  ========  ====  ========
Link receiver                                        3,000         3,000       3,196     3,190     3,170     3,182     3,179     8     4
Link transmitter                                     1,800         1,800       1,819     1,843     1,840     1,848     1,848     2     2
Row parser, reorder buffer, key packer, admission    9,800         9,800       6,731     6,608     6,579     6,835     6,566     8     14
Top table                                                          3,800 to    2,841     3,721     3,699     3,457     3,529     8     8
                                                                   4,500
Search lanes (12)                                    19,200        10,800      25,003    26,433    22,571    21,999    22,123    48    0
Search dispatch, result port and events                                        2,995     452       485       842       489       0
Banks, arbiters and return path                      15,300        31,500      30,542    10,904    12,499    11,965    12,322    128   128
Write port, scrubber and search FIFO                                           787       735       765       1,040     1,009     0
Control and counters                                 2,000         2,000       1,739     1,883     1,740     1,668     1,937     1     2
SDRAM controller and loader                          2,200         2,200       1,441     1,401     1,413     1,415     1,427     2     4
Top level, clocks and resets                                                   432       228       153       141       166       0
Total                                                53,300        65,600      77,526    57,398    54,914    54,392    54,595    205   162
===================================================  ============  ==========  ========  ========  ========  ========  ========  ====  ========

The device has 83,640 LUTs and 208 EBRs. At 8a9221f nextpnr counts 66,163 LUTs before packing
(54,595 logic, 6,378 in carry chains, 3,460 LUT RAM and 1,730 for LUT RAM writes) and packing gives
68,333 logic cells, 81%, with 36,009 flops: the shorter top table took out about 2,700 flops. The
same tree synthesized with ``-nowidelut`` (``SYNTH_OPTIONS=-nowidelut``), where the wide-function
muxes of synthesis become LUT4 and only the hand-mapped muxes keep theirs, gives 53,641 LUT4 and
67,387 logic cells, 80%. At b3039c4 nextpnr counts 65,950 LUTs before packing
(54,392 logic, 6,368 in carry chains, 3,460 LUT RAM and 1,730 for LUT RAM writes) and packing gives
68,116 logic cells, 81%, with 38,755 flops: the LUT4 saved in the lanes went into the LUT RAM that
now holds each context's dictionary base and size, and the register copies add 1,673 flops. At
28388de nextpnr counts the netlist before packing as
66,054 LUTs, 78% of the device: 54,914 logic LUTs, 6,382 in carry chains and 4,758 for LUT RAM, and
packing gives 68,228 logic cells, 81%. At 95675e9 the same counts were 69,058 LUTs and 71,368 logic
cells (85%), and at 4af5677 92,252 LUTs and 94,810 logic cells, 113%, which could not be placed.
Small changes between runs of a few hundred LUT4 in units that did not change, such as the control
unit, come from abc's mapping. The netlists of 95675e9, f1ea23e and 28388de place, but none routes
(``runs/2026-12-21-full-pnr-2.md`` and ``runs/2026-12-21-full-pnr-3.md``).

Three changes brought the design into the device:

#. The shared return path of section "Lanes and arbiter". Four buses per group of eight banks, one
   for each port of three lanes, replace the twelve per group, so the banks' side of the path
   falls from 26,304 to 8,768 LUT4 and the store from 30,542 to 10,904. This is the architecture's
   fallback of four buses per group, with each bus tied to its three lanes, so that no bus needs
   its own allocation. The store grew to about 12,400 LUT4 with a pointer per bus, the urgent
   scrub read and, at 28388de, the decode of the lanes' bank numbers.
#. The 16 context values of each lane moved from 32 DPR16X4 to four EBRs, which saves about 190
   logic cells a lane and takes the EBRs to 205 of 208.
#. Scrub reads go through lane 0 alone, so the other eleven lanes drop their scrub word and the
   search core its 12-way scrub result mux.

The lanes stay far above their plan at about 1,900 LUT4 each. In a lane synthesized alone at
95675e9 the SECDED syndrome and correction took about 560 LUT4, the two next-address plans 430 LUT4
and 65 CCU2C, the compare 120 LUT4 and 64 CCU2C, the 4:1 return mux 548 LUT4 (the 137 muxes synthesized
alone), and the age order of the contexts about 260. Two changes since then took a lane alone from 2,388 to 2,155 LUT4 and from
141 to 119 CCU2C (f1ea23e). abc built each bit of the 4:1 mux from four LUT4s, two PFUMX and an
L6MUX21, and the mux is now placed by hand as two LUT4s and a PFUMX, 274 LUT4 a lane. The step to
the left of a probe keeps the position and takes the next smaller exponent, which the current
exponent already fits within the dictionary, so only the step to the right is planned; assertions
in the lane compare both steps with the general plan in every simulation. A round-robin context
choice instead of the age order saved the 260 LUT4 of the age order but took the steady one-bank
rows over 4 us from 77 to 1,210 at the top level, so the age order is kept. SECDED trees placed by
hand as LUT4 cells came out no smaller than abc's mapping and were not kept. The correction alone,
placed by hand as a decode of the syndrome's two nibbles and one LUT4 a data bit
(``search_correct``), took a lane synthesized alone from 2,149 to 1,998 LUT4. The kept syndrome
parts and the slice-aligned pieces added about 90, and carrying the dictionary's base and size
with the dispatch saved about 150, so a lane alone came to 1,945 LUT4 and 38 LUT RAMs (from 32) at
b3039c4, and the twelve lanes of the whole design to 21,999 LUT4.

The return path matched its estimate at 4af5677 (27,996 LUT4 for both mux stages in the
out-of-context run). The buyer's table has no line for a return path, which the ECP5 builds from
LUT4, PFUMX and L6MUX21 at about 17 LUTs a bit for a 32:1 mux, so the plan was about 12,000 LUTs
above the buyer's table before any RTL was written. The shared path brings it to about 12,000
LUT4 and the whole design to 54,914 at 28388de against the buyer's 53,300.

Floorplan
---------

The EBR rows of the LFE5U-85F lie at rows 22, 46, 70 and 82, 52 EBRs each. Before placement,
``flow/floorplan.py`` binds the 128 bank EBRs and the 48 lane-value EBRs by slice: EBR row k holds
slice k of every bank and of every lane's values. The 8:1 bus muxes, the buses, the lanes' 4:1
muxes, the write word and the compare pieces of one slice then need only that row, and what crosses
between rows is each lane's chosen word, its syndrome parts and its compare results. Along a row the
eight banks of a group sit side by side, so that each bank spans the four rows in one column.
``FLOORPLAN_LAYOUT`` sets where the lanes' columns go. The default, ``sides``, keeps four free
columns at each edge, groups 0 and 1 on the left, the twelve lanes' values in the middle and groups
2 and 3 on the right, and binds the 29 other EBRs in the edge columns beside the pins they serve:
the top table's two block levels (EBR rows 0 and 1), the row FIFO and the upload FIFO on the left
beside the receiver, and the reorder buffer, the admission history, the replay RAM, the upload
buffer and the counters on the right. ``block`` puts three lanes after each group, ``edges``,
``right`` and ``centre`` are earlier layouts kept for comparison.

The sdram units (controller, loader and upload path) are kept in a region from x 40 to 121 and y 1
to 21, between their pins along the top edge and the upload buffer in EBR row 0 at the right, and
``FLOORPLAN_REGIONS=none`` leaves them free. Without it they spread over the whole die. The other
sides of their crossings stay out of the region, because a core-domain flag placed in it lengthened
the core clock's worst path (``runs/2026-12-23-full-pnr-8.md``). A second region, from x 54 to 70
and y 32 to 48, holds every flop that drives more than 2,000 fabric loads. In this design that is
only the search's reset copy, with 5,176 loads (the LSR pins of the lanes and the store) centred
near x 62 and y 40. Left free, it was placed beside the transmitter's reset copy at x 118
on two of ten seeds, and router1 did not finish either of them (``runs/2026-12-24-route-stall.md``).
``FLOORPLAN_REGIONS=memory`` leaves it free. Everything else is placed freely.
The twelve lanes, about 40,000 logic cells, fill the space that the other units leave, and every
lane reads every group of banks, so the core clock's paths are mostly routing. Region constraints
for the return muxes were tried and dropped: the static placer's strict legaliser did not finish
and the HeAP placer could not place a lane's mux cell (``runs/2026-12-22-full-pnr-4.md``).
``runs/2026-12-23-release-1.0-placement.png`` shows where each unit sits on seed 1 of release 1.0.

Grade 7
-------

Grade 7 costs the search loop about a fifth of its speed. Only the core clock changes. The core PLL
takes the highest setting at which the design closes, never below 70 MHz (settings in the clock and
reset plan, section "Grade 7"). The window and the busiest-bank budget are set in nanoseconds and
core cycles (``WINDOW_NS``, ``WINDOW_CYCLES``, ``HOT_NS``, ``HOT_CYCLES``) and converted to core
cycles from the core PLL parameters of the top level (``CORE_CLKI_DIV``, ``CORE_CLKFB_DIV``), so a
grade-7 build changes only those parameters and ``CORE_CLKOP_DIV``. Every rate above was derived at
70 MHz, and the top-level runs at 70 MHz keep 16M rows/s with uniform keys over the host turnaround
range, with less margin than at 90 MHz (open limits below). No unit changes size, because no unit
is sized by the core clock, so none grows by more than a tenth. The host writes ``LINK_RTT`` and,
under block mapping, ``ADMISSION_CAP`` for the core clock in use. The admission values of the two
builds are:

====================================  ============================  ============================
Value                                 90 MHz                        70 MHz
====================================  ============================  ============================
T_w, section "Window"                 144 + 146 = 290 cycles        112 + 146 = 258 cycles
B, section "Busiest-bank gate"        208 - 100 = 108 cycles        162 - 100 = 62 cycles
``LINK_RTT``, host's share 0.7 us     52                            41
``LINK_RTT``, host's share 0.95 us    75                            58
``LINK_RTT``, host's share 1.2 us     97                            76
``ADMISSION_CAP``, XOR mapping        112                           112
``ADMISSION_CAP``, block mapping      5                             3
====================================  ============================  ============================

``WINDOW_NS``, ``WINDOW_CYCLES``, ``HOT_NS``, ``HOT_CYCLES`` and the cap of 112 under XOR mapping
are the same in both builds. The block-mapping cap is that of full-size dictionaries (section "Cap
under block mapping").

The link's word clocks stay at 85.71 MHz at grade 7, so the receiver and the transmitter must close
there with the same margin as at grade 8. Their decisions therefore start from flops. The
transmitter keeps the distances of send and next from base, the last word of a unit, the status
spacing and the startup count's end in flops that move with their counts, and each slot table has a
LUT RAM copy for each slot that a frame can start from. A host acknowledgement or retransmit request
takes effect one transmit word after it crosses, so that base moves from flops. This frees a replay
slot a word later and never earlier (7 words after the acknowledging frame, as the admission
model takes it). The key
FIFO is built as four 40-bit parts with a pop flop and a flush flop each, so that no read address or
write enable reaches more than 20 LUT RAMs. The frame builder keeps the number of bytes waiting
one-hot and decides each append and its byte offset a cycle ahead, so that its shifter is an
and-or of seven offsets behind flops, and each quarter of the shifter has its own copy of the
offset and piece selects. The piece to append is itself a flop, loaded a cycle ahead from the key
FIFO's head or from the response store's next read. The frame header and the count taken are loaded
in every idle cycle for the frame type that a start would pick, so the start decision reaches only
the builder state and its copies. The status decision compares the arriving credit, ack, error and
duplicate counts as gray codes against gray copies of the values they are checked with, and the
sender's rewind and window compares are flops loaded for the distance that follows no frame start,
which is exact in the last word of a unit, the only word that reads them. The
receiver registers the marker and class flags of each lane, the header class, the room that each
kind of frame needs and the word's share of the CRC a stage early. The FIFOs keep their waiting
flag in flops loaded from the candidates of the cycle's pointer moves. Their free count is loaded
from the decoded read pointer's flop in one carry chain, so the write side sees a read one write
cycle later than before. A free count can therefore only be lower than the exact one, never
higher, and no word of the link moves later. Apart from this and the acknowledgement, no count,
flag or word changes its cycle in either unit. Out of context the transmitter synthesizes to 2,478
LUT4 and 2,454 flops at df46e53, and the receiver to 3,933 LUT4 and 4,283 flops.

Departures from the requirements
--------------------------------

Where two figures contradict each other the external one is kept. The table also lists the
requirements that the design as built misses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requirement
     - Figure kept and arithmetic
   * - SDRAM on the bottom edge
     - The bottom edge (bank 4) bonds 14 user I/Os in CABGA554, and two SDRAMs need 58. They sit
       on the top banks 0 and 1, which bond 72 (the pin and bank plan, section "SDRAM on the top
       edge").
   * - Relock within 100 us on any loss of lock
     - Met with the forwarded clock running. A stopped clock adds the rx PLL lock time, recalled
       as 15 ms (section "Relock").
   * - Keys whose bytewise sort reproduces the direct sort, in the fewest bits
     - The fewest bits are kept. The sort is exact for rows without a miss, long or range flag
       and exact up to stated ties otherwise (section "Keys").
   * - 53,300 LUTs and 154 RAMs
     - The design as built exceeds the estimate: 55,584 LUT4 and 205 EBRs after synthesis of the RTL
       of 3e525ae, 82% of the device's logic cells after packing (section "Resources"). It fits and
       routes. This is a miss of the estimate, not an external figure kept.
   * - A key within 4 us of its row, throughout
     - Met by every uniform-key run and, with the busiest-bank gate, by the steady one-bank stream
       of ``one_bank_change`` at 90 and 70 MHz. A sudden change to that stream exceeds 4 us for a
       while, since credits already granted cannot be recalled (sections "Credit loop" and "Open
       limits").

Open limits
-----------

* Grade 8 in the whole design is met at 1e68881 on seeds 1 to 3 (core 94.93, 98.95 and 98.73 MHz,
  ``runs/2026-12-24-full-pnr-18.md``) and on all four seeds of 48bdfff and d6ee027. The paths
  nearest the period are the probe loop between the store and the lanes and between lanes, and the
  busiest-bank count. The transmit word clock keeps 10% to spare in the whole design, on the net
  from the synchronizer of the host's expected sequence number to its decode. The design routes only
  with router1, in 65 to 180 minutes a seed on a loaded machine, and some seeds stall and do not
  finish in the time given to them (seed 4 of 1e68881).
* The XOR one-bank stream in steady state. With the busiest-bank gate the top level keeps every
  steady row within 4 us at 90 and 70 MHz, at 8 reads a row (``one_bank_change``) and at 12
  (``one_bank_12_reads_1200ns`` and ``one_bank_12_reads_950ns``, 08de0d0), but the model with the
  RTL's counts (1bc1768) leaves 3 of 38,553 rows over at 90 MHz with 12 reads a row and 1.2 us
  turnaround (worst 4.113 us) and, with the 70 MHz budget of 62 cycles, 5 of 38,562 at 70 MHz with
  12 reads and 0.95 us (worst 4.169 us, section "Busiest-bank gate").
* A host that gets its rows in batches of more than 8 rows and leaves the card empty between
  them. With the 70 MHz budget of 62 cycles every top-level batched run keeps its rows within 4 us
  at 70 MHz (``batched_host_mixed`` 2.593 us, and 3.091 us at worst over vector seeds 1 to 3 and
  the three turnarounds), but in the model batches of 16 and 32 rows still exceed 4 us at 70 MHz
  (42 and 24 of 432,000 rows, worst 4.146 us) and batches of 16 to 32 rows at 90 MHz (up to 8 of 3,000,
  4.182 us, section "Busiest-bank gate"). The interface document limits such a host to batches of
  8 rows.
* Skewed streams with 3 to 8 reads of the busiest bank a row lose rate to the busiest-bank gate
  (down to 10.26M rows/s in the model with the RTL's counts), where the paced rule alone carries
  them at 13.92M to 16.93M rows/s within 4 us. At 70 MHz the budget of 62 cycles takes them down
  to 5.77M rows/s, a fifth below the 1,200 ns budget, and one-bank streams lose as much
  (``one_bank_change`` 3.11M rows/s against 3.91M). No rate is required for them.
* The rate at the 0.7 us turnaround has the least margin at 70 MHz: 16.94M rows/s in
  ``credits_rate`` at 146a988 (one seed), against 17.15M at 90 MHz.
* The 4 us bound after a sudden fall in service rate under XOR mapping (section "XOR mapping and
  the open limit"). No admission cap both carries uniform keys at 16M rows/s and bounds the worst
  XOR stream at 4 us, and the last row can take up to 13.1 us at 90 MHz and 16.5 us at 70 MHz.
* SDRAM I/O timing rests on assumed I/O cell figures. The read data is taken in the data pins'
  I/O cells on the fourth sdram clock edge after the READ leaves, and the pin clock runs 3.25 ns
  after the sdram clock, so that every read and write path keeps at least 0.5 ns at grades 8 and 7
  (external timing budgets, section "SDRAM"). The least margins are 0.75 ns (read hold, grade 8)
  and 0.85 ns (read setup, grade 7). The grade-7 figures are a scaling of the grade-8 ones by a
  fifth, and no I/O figure has been checked on hardware.
* The transmit word clock out of context at grade 7 has the least margin of the link units. At
  df46e53 it meets the 114.3 MHz that gives it a third of margin on seeds 1 to 4 (119.88 to
  132.64 MHz) and misses on seed 7 (113.53 MHz), on the builder state through the frame start into
  the send distance (``runs/2026-12-24-ooc-linktx-5.md``). One change to the transmitter has moved
  a seed by up to 13 MHz.
* The stopped-clock relock of section "Relock", which rests on the rx PLL lock time of 15 ms, a
  recalled figure that has not been checked against the data sheet.
* The IDDR71B simulation model takes Q0 as the earliest of the seven bits, and the receiver's lane
  bit order is built on it. It was written from the primitive's documented
  behaviour as recalled and has not been checked against the vendor's library reference or on a
  device. A different order would corrupt every frame.
* The DELAYF of every receive lane is set statically (``DEL_VALUE`` of a parameter, no tap moves).
  The timing budget counts on training that centres each lane in its eye, which is not built.
  Until it is, each lane samples at the phase its parameter sets, and the receive budget holds
  only if the board's static skew leaves that phase inside the eye, which has not been shown.
* The epoch wraps after 16 changes, so a host that receives no good status frame across 16 epoch
  changes can take an old epoch for the current one. The interface document gives the host's rules
  that keep this from happening.
* T_out, the host's share of the credit loop and the host's reaction times are assumed figures,
  and ``LINK_RTT`` must be set from the host's measured T_out.
* At the 70 MHz core clock of grade 7 ``full_rate`` keeps 16.69M rows/s with its worst row at
  3.800 us, 200 ns inside the bound, and ``credits_rate`` 16.83M, 16.82M and 16.88M rows/s at 0.7,
  0.95 and 1.2 us (tb/top with ``CORE_MHZ``, 71fc868, the same at 1f7d721). The steady one-bank
  stream keeps every row of 1,918 within 4 us there (worst 2.828 us).
* The table of section "Lanes and arbiter" still holds estimated replay fractions, which await the
  counts of the full-length runs.
* The shared return path replays far more than the full one (15,369 against 5,690 replays for
  about 4,000 uniform lookups in the search-core testbench), which lengthens the card's latency.
