Clock and reset plan
====================

The card has two clock sources: the forwarded link clock (85.714 MHz, the link's word rate) and a
25 MHz board oscillator on A12. The oscillator frequency is an assumed board figure. Four PLLs turn
them into seven clocks in five fabric domains (rx, tx, core, sdram and ctrl) plus two edge clocks
that only the I/O gearing sees. The rx domain follows the host's oscillator and the others follow
the board's, so they drift against each other, and every crossing between two domains is
asynchronous. Every domain has its own reset, asserted asynchronously and released synchronously.

Clocks
------

===========  ==========  =========  ================================================  ==========
Clock        Frequency   Period     Source                                            Domain
===========  ==========  =========  ================================================  ==========
rx edge      300 MHz     3.333 ns   rx PLL CLKOS, through ECLKSYNCB in bank 7         I/O only
rx word      85.714 MHz  11.667 ns  CLKDIVF divide by 3.5 of the rx edge clock        rx
tx edge      300 MHz     3.333 ns   tx PLL CLKOP, through ECLKSYNCB in bank 3         I/O only
tx word      85.714 MHz  11.667 ns  CLKDIVF divide by 3.5 of the tx edge clock        tx
ctrl         50 MHz      20.000 ns  tx PLL CLKOS                                      ctrl
sdram        125 MHz     8.000 ns   sdram PLL CLKOP, with CLKOS for the pin clock     sdram
core         90 MHz      11.111 ns  core PLL CLKOP (grade 8; see grade 7 below)       core
===========  ==========  =========  ================================================  ==========

The rx and tx word clocks share their nominal frequency but not their source: the rx word clock
follows the host's transmit oscillator through the forwarded clock, and the tx word clock follows
the board oscillator. The ctrl clock comes from the tx PLL, so a tx PLL unlock stops ctrl as well.

PLL settings
------------

With feedback from CLKOP, each PLL gives f(CLKOP) = f(CLKI) x CLKFB_DIV / CLKI_DIV, the phase
detector runs at f(CLKI) / CLKI_DIV and the VCO at f(CLKOP) x CLKOP_DIV. Every other output runs at
f(VCO) / CLKOSn_DIV.

=====  ==========  ========  =========  =========  ========  =========  =========  ===================
PLL    CLKI        CLKI_DIV  PFD        CLKFB_DIV  VCO       CLKOP_DIV  CLKOS_DIV  Outputs
=====  ==========  ========  =========  =========  ========  =========  =========  ===================
rx     85.714 MHz  2         42.857     7          600 MHz   2          2          CLKOP 300 (feedback),
                                                                                   CLKOS 300 rx edge
tx     25 MHz      1         25         12         600 MHz   2          12         CLKOP 300 tx edge,
                                                                                   CLKOS 50 ctrl
sdram  25 MHz      1         25         5          500 MHz   4          4          CLKOP 125, CLKOS 125
                                                                                   at 146.25 degrees
core   25 MHz      5         5          18         450 MHz   5          none       CLKOP 90 core
=====  ==========  ========  =========  =========  ========  =========  =========  ===================

Every setting lies inside the legal ranges: VCO 400 to 800 MHz and input 8 to 400 MHz (the ECP5
and ECP5-5G Family Data Sheet, section "sysCLOCK PLL Timing", as quoted in public material; the
table itself was not read), and phase detector 3.125 to 400 MHz (the limits that Project Trellis's
``ecppll`` calculator applies, taken as the device's). The core PLL runs its phase detector at
5 MHz rather than 25 MHz because 90 MHz is 3.6 times 25 MHz, and the 5 MHz grid also holds most
of the grade-7 settings below.

Output phase is set in VCO cycles by CPHASE and in eighths of a VCO cycle by FPHASE, relative to
CLKOP. The rx edge clock is CLKOS with CLKOS_FPHASE 4 against CLKOP_CPHASE 1 and CLKOS_CPHASE 1,
half a VCO cycle (0.833 ns) after CLKOP. That is a quarter of the 300 MHz period and half a bit
(UI 1.667 ns), which puts both edges of the edge clock in the middle of the bits at zero lane skew.
The per-lane DELAYF settings then trim each lane around that point. The SDRAM pin clock is CLKOS
with CLKOS_CPHASE 4 and CLKOS_FPHASE 5 against CLKOP_CPHASE 3, 1 5/8 VCO cycles (3.25 ns, 146.25
degrees) late. The timing budget derives this phase for both grades. The pin check fails if the
pin-check design's PLL gives another phase, and the top-level testbench fails if ``skn_clocks`` does.

The word clocks come from CLKDIVF with ``DIV "3.5"``: 300 MHz / 3.5 = 85.714 MHz. One ECLKSYNCB and
one CLKDIVF serve each direction. The rx ECLKSYNCB and CLKDIVF sit in bank 7 and the edge clock also
reaches the bank 6 lanes, so all 16 IDDR71B share one word clock phase.

Frequency constraints
~~~~~~~~~~~~~~~~~~~~~

The LPF constrains only the two clock ports (``FREQUENCY PORT "osc_clk" 25.0 MHZ`` and
``FREQUENCY PORT "link_rx_clk" 85.714 MHZ``). nextpnr-ecp5 0.11.1 derives every other clock from
them through EHXPLLL, ECLKSYNCB and CLKDIVF, and the pin-check run logged a derived constraint for
each output listed above. A clock that nextpnr reports on its 12 MHz default constraint fails the
pin check.

Core floor
----------

The core floor is the lowest core clock at which every rate of the requirements still holds. The
rates are 16 million rows a second, at most four string lookups a row (64 million lookups a
second) and at most 9 bank reads a lookup (576 million reads a second).

=====================  ==============================  ============================  =============
Resource               Work per second                 Capacity per core cycle       Lowest clock
=====================  ==============================  ============================  =============
Row FIFO and parser    16 M rows, 4 words each         one row per 4 cycles          64.0 MHz
Top table              64 M lookups                    one lookup per cycle          64.0 MHz
Search lanes (12)      576 M reads plus 14% replays    12 probes                     54.7 MHz
Bank read ports (32)   576 M reads, uniform keys       32 reads                      18.0 MHz
Key packer (1)         16 M keys                       one key per 2 cycles          32.0 MHz
=====================  ==============================  ============================  =============

The parser and the top table bind, both at 64 MHz. The floor is set at 70 MHz, where they run at
91% (64 / 70) and the remaining 9% absorbs stalls without a queue growing. 70 MHz is also about a
fifth under 90 MHz, which is what grade 7 costs the search loop, and the latency budget of the
specification (section "Admission and the 4 us bound") gives the cycle counts as built and the
measured latencies at 90 MHz. The top-level runs at 70 MHz (``CORE_MHZ=70``) keep ``full_rate`` at
16.78M rows/s and ``credits_rate`` at 16.70M rows/s or more over the host turnaround range. The single-bank run is limited by one
read port, not by the core clock, and is covered by the admission cap.

Grade 7
-------

At grade 7 only the core PLL changes. The link rates, the SDRAM clock and the ctrl clock are
external or fixed by the interfaces, so their PLLs keep their settings. The SDRAM pin clock phase
is the same at both grades. The core PLL takes the
highest setting at which the design closes, never below the floor. These settings are reachable
from 25 MHz with a legal phase detector:

=========  ========  =========  =========  =========  ========
Core       CLKI_DIV  PFD (MHz)  CLKFB_DIV  CLKOP_DIV  VCO
=========  ========  =========  =========  =========  ========
90 MHz     5         5          18         5          450 MHz
80 MHz     5         5          16         6          480 MHz
75 MHz     1         25         3          8          600 MHz
71.43 MHz  7         3.571      20         8          571 MHz
70 MHz     5         5          14         8          560 MHz
=========  ========  =========  =========  =========  ========

72 MHz is not reachable: it needs CLKI_DIV 25 and a 1 MHz phase detector, below the 3.125 MHz
minimum. Apart from the core clock, grade 7 must be checked on three points that the core clock
does not cover: the 7:1 gearing at 600 Mb/s with a 300 MHz edge clock, the 85.714 MHz word clock
logic, and the SDRAM I/O timing with the slower grade's I/O cells (timing budget, section "SDRAM").

Resets
------

Each domain's reset is the OR of its sources, asserted asynchronously and released after two
flops on the domain's own clock, then held 16 more cycles so that every crossing sees it
(``skn_reset_sync``). A soft reset is a one-cycle pulse from a write of ``SOFT_RESET`` in ctrl,
carried to its domain by a toggle synchronizer and registered there before it reaches the reset
synchronizer, because the synchronizer's XOR output may glitch.

=========  ==========================  ========================================  ========================================
Reset      Sources                     Clears                                    Keeps
=========  ==========================  ========================================  ========================================
rst_rx     rx PLL unlock,              Lane bit and word alignment, framing,     Expected and last good sequence numbers,
           ``SOFT_RESET`` bit 0,       the partial frame (uncommitted FIFO       committed rows, requests and uploads
           rx link state machine       words are rewound), retransmit state      (the core drains committed rows)
rst_tx     tx PLL unlock,              Frame builder, status generator,          tx sequence number, replay buffer, the
           ``SOFT_RESET`` bit 1        training counter                          last key row the host acknowledged, the
                                                                                 epoch counter, register responses not
                                                                                 yet framed, the forwarded clock lane
                                                                                 (reset only by tx PLL unlock)
rst_core   core PLL unlock,            Parser, lanes, reorder buffer, packers,   Bank contents, descriptor registers, top
           ``SOFT_RESET`` bit 2,       admission count C and window, credit      table, core copies of schema, mapping,
           rst_tx                      total                                     admission cap and LINK_RTT
rst_sdram  sdram PLL unlock,           Controller and loader state, upload       SDRAM contents
           ``SOFT_RESET`` bit 3        buffer
rst_ctrl   tx PLL unlock,              Register file to its reset values, flash  Core copies of schema and mapping, SDRAM
           ``SOFT_RESET`` bit 4        shifter, pending responses                contents, the counters,
                                                                                 the switch command with its cap and
                                                                                 LINK_RTT, the configuration copy and
                                                                                 its request, register requests not
                                                                                 yet taken by ctrl
=========  ==========================  ========================================  ========================================

A tx reset also resets the core, because the keys the core would produce have nowhere to go. The
two count as one flush: the epoch increments once when the tx reset ends, and again only if a
separate core reset ends later. A core reset alone increments the epoch when it ends, and so does
the start of an image switch. On a new epoch the credit total and C restart at 0 and the status
frames carry the resume row.

A load that meets a core or sdram reset is aborted and the store is marked invalid, so lookups on
it are flagged until the next complete load. An sdram reset from a soft reset lasts a few dozen
cycles and misses no refresh (one is due every 7.8 us). An sdram PLL unlock stops refresh for as
long as the PLL is out of lock, and the SDRAM contents are then only as good as the device's
retention.

Repeated CRC failures and lost word alignment reset the rx domain through the rx link state
machine, and an rx PLL unlock resets it directly. Either is a loss of link lock. Status frames keep
running on the tx clock and report "unlocked", and the card sends training blocks until its rx is
locked again.

Ports while in reset
~~~~~~~~~~~~~~~~~~~~

===========================  ===========  ===============================================================
Port                         Behind it    While that logic is in reset
===========================  ===========  ===============================================================
``link_rx_clk``              rx PLL       Terminated input. The rx PLL relocks on its own when the clock
                                          returns.
``link_rx_data``             rx           Terminated inputs. Nothing received enters the row, request or
                                          upload FIFO, whose write sides refuse writes.
``link_tx_clk``              tx PLL       Toggles whenever the tx PLL is locked, through a tx reset too,
                                          and is held static while the tx PLL is out of lock (the ODDR71B
                                          is reset by the unlock).
``link_tx_data``             tx           Every lane carries 0 (idle words). After release the card sends
                                          training blocks for 1,024 words.
``sdram_clk``                sdram PLL    Toggles whenever the sdram PLL is locked.
``sdram_cke``                sdram        High, so that refresh can resume at once after release.
``sdram_cs_n``, ``_ras_n``,  sdram        High (deselect).
``_cas_n``, ``_we_n``
``sdram_ba``, ``sdram_a``    sdram        Held at their last value (don't care while deselected).
``sdram_dqm``                sdram        High.
``sdram_dq``                 sdram        High impedance.
``flash_cs_n``               ctrl         High (deselected). ``flash_mosi`` low, USRMCLK low.
``reboot_n``                 ctrl         Released. PROGRAMN is never pulled low during a reset.
===========================  ===========  ===============================================================

Inside the card the same rule holds at every crossing: a FIFO refuses writes while either side is
in reset, and a handshake does not start a transfer while its source is in reset.

Clock crossings
---------------

Each crossing uses one of four synchronizers from ``rtl/common``:

* async FIFO (``skn_async_fifo``): gray-coded pointers, each through two flops
  (``skn_sync``), with the data held in the FIFO memory; a FIFO with commit (rows 1 to 3) sends
  its commit pointer through a handshake instead, because a commit moves it by a whole frame;
* two-flop (``skn_sync``): a single level from a register;
* pulse (``skn_pulse_sync``): a toggle in the source domain through two flops, and an XOR;
* handshake (``skn_handshake``): a held copy of quasi-static data, sent with a toggled request and
  acknowledged back, two flops each way.

The routed delays must meet the bound in the last column of the table below. The bounds are given
at grade 8 from the periods of the two domains (rx 11.667 ns, tx 11.667 ns, core 11.111 ns, sdram
8 ns, ctrl 20 ns). They are:

* G: every bit of a gray-coded pointer or counter arrives within the shorter of the two periods,
  and the spread between its fastest and slowest bit is under that period too, so that the
  destination never samples two changing bits;
* D: a single bit or toggle arrives at its first synchronizer flop within one destination period;
* H: every bit of a handshake's held data arrives at the destination register within one
  destination period, which is before the request can pass its two flops;
* M: a FIFO's memory word is written within one source period, which is shorter than the pointer's
  trip through two destination flops.

===  =========  =============  ===========================================  =============  ===========
#    From       To             Signal                                       Kind           Bound
===  =========  =============  ===========================================  =============  ===========
1    rx         core           Row FIFO: 144-bit words, committed at a      async FIFO     G 11.1 ns,
                               CRC-good frame end, rewound otherwise                       H 11.1 ns,
                                                                                           M 11.7 ns
2    rx         ctrl           Register request FIFO, 64-bit requests       async FIFO     G 11.7 ns,
                                                                                           H 20 ns
3    rx         sdram          Upload FIFO: image, offset and data words    async FIFO     G 8.0 ns,
                                                                                           H 8.0 ns
4    rx         tx             Locked                                       two-flop       D 11.7 ns
5    rx         tx             Last good sequence number (16 bits, steps    gray counter   G 11.7 ns
                               by one), read by the status compares 3 tx
                               cycles after the rx gray flop changes
6    rx         tx             Acknowledged sequence number and retransmit  handshake      H 11.7 ns
                               request count from host frames (24 bits,
                               jumps)
7    rx         tx             Bad-frame and duplicate counts (8 bits       gray counter   G 11.7 ns
                               each, step by one)
8    rx         ctrl           CRC error, relock and protocol error         handshake      H 20 ns
                               counters (32 bits each)
9    core       tx             Key FIFO: 144-bit key record and 16-bit row  async FIFO     G 11.1 ns
                               in four 40-bit parts, each with pointers of
                               its own
10   core       tx             Credit total (16 bits) with its epoch        gray counter,  G 11.1 ns,
                                                                            handshake      H 11.7 ns
11   tx         core           Epoch and resume row                         handshake      H 11.1 ns
12   tx         rx             Epoch and resume row                         handshake      H 11.7 ns
13   ctrl       tx             Register response FIFO                       async FIFO     G 11.7 ns
14   ctrl       core           Schema, admission cap and LINK_RTT with the  handshake      H 11.1 ns
                               copy request (``config_copy``)
15   ctrl       core           Scrub interval and the injection request:    handshake      H 11.1 ns
                               entry and bits with their toggle
                               (``settings_copy``)
16   ctrl       core           Counter query: 6-bit index with its request  handshake      H 11.1 ns
                               toggle (``query_copy``)
17   core       ctrl           Counter answer: 32-bit value with its        handshake      H 20 ns
                               answer toggle (``answer_copy``)
18   core       ctrl           Configuration acknowledge, store valid       two-flop       D 20 ns
19   sdram      core           Loader FIFO: 14-bit address and 128-bit      async FIFO     G 8.0 ns,
                               entry, and the load start, done and abort                   M 8.0 ns
                               markers in order with the entries
20   sdram      core           Credit hold while a switch or load runs      two-flop       D 11.1 ns
21   ctrl       sdram          Image switch command with the mapping and    handshake      H 8.0 ns
                               the declared sizes
22   sdram      ctrl           Busy flags, load cycles, active image,       handshake      H 20 ns
                               dictionary sizes, refused and aborted,
                               switch start and done toggles
23   core       sdram          Core in reset (aborts a load), core empty,   two-flop       D 8.0 ns
                               store valid (ends a load)
24   core       sdram          Credit epoch (4 bits)                        handshake      H 8.0 ns
25   rx         ctrl           Locked                                       two-flop       D 20 ns
26   tx         ctrl           Epoch (4 bits, gray-coded, steps by one)     gray counter   G 11.7 ns
27   tx         ctrl           Transmit training done                       two-flop       D 20 ns
28   tx         ctrl           Transmit replay counter (32 bits)            handshake      H 20 ns
29   core       tx             Flush done after a core reset                pulse          D 11.7 ns
30   ctrl       tx             Image switch start                           pulse          D 11.7 ns
31   ctrl       each           Soft reset bits 0 to 3                       pulse, then    D of the
                                                                            reset sync     destination
32   PLL LOCK   each           Lock of the domain's PLL                     reset sync     none (async
                                                                                           assertion)
33   tx         core           rst_tx into the core reset                   reset sync     none (async
                                                                                           assertion)
34   core       rx, tx         rst_core into the receiver and the           reset sync     none (async
                               transmitter                                                 assertion)
35   read side  write side     Reset of a FIFO's read side, so that its     reset sync     none (async
                               write side refuses writes (rows 1 to 3, 9,                  assertion)
                               13 and 19)
36   core       ctrl           Injection answer: refused flag with its      handshake      H 20 ns
                               toggle (``inject_answer_copy``)
===  =========  =============  ===========================================  =============  ===========

The synchronizer of row 5 is placed beside the receiver, where the rx gray flop is, and is
followed by one more tx flop, which carries the value across the die to the transmitter's ack
decode and status compares. These see the last good sequence number 3 tx cycles after its gray copy
changes, and the ack carried in frames follows a cycle later. The crossing check bounds only the
input of the first synchronizer flop, so the extra flop leaves its bound unchanged.

Two rules keep the gray crossings sound. A gray-coded pointer or counter must advance by at most
one step per source cycle, because a jump of several steps changes several bits at once. The
credit total therefore grants at most one credit per core cycle. The row FIFO's commit pointer
jumps by a whole frame at a frame end, so it must walk to the new commit point one step per rx
cycle (or be published through a handshake) rather than be gray-coded in one jump.
``skn_async_fifo`` with commit publishes the commit pointer through a handshake (``commit_copy``),
so the read side only ever sees a commit point, at the cost of one round trip when commits come
closer together than that. A pointer that walked one step a cycle was tried first and rejected,
because a read-side flush could then stop in the middle of a frame whose tail reached the reader
later. The read
pointer's jump on a read-side reset is safe only because the write side refuses writes until the
reset has passed through its two flops and the 2-cycle hold.

Load done must not overtake the last loader words. It travels as a marker word in the loader FIFO
(row 19) behind the last entry, so every entry has reached the store's write port before the core
marks the store valid.

The loader FIFO's read side decodes the synchronized write pointer into one more core flop before
any compare, as the transmitter does after the synchronizer of row 5, so the bound on the
synchronizer's input is unchanged and the read side sees a word a cycle later. The image switch
command (row 21) is captured in two slices of 33 bits and the sdram status (row 22) in three of
at most 37 bits, each slice enabled from its own copies of the request and seen toggles, which
toggle together with the originals. The held data is stable while any copy can capture it, as for a single enable.

The configuration copy (row 14) carries the copy request as one bit of the held copy, beside the
schema, admission cap and ``LINK_RTT`` that it asks the core to take, so the core never sees a
request ahead of its data. The core loads them while the request is high, its acknowledge low and
the card empty, and ctrl changes the copy only after the acknowledge has fallen again. The request,
the state that drives it and the held values are outside the ctrl reset, so a reset never drops a
request that the core has not yet answered. The counter
query (rows 16 and 17) sends the counter index with a request toggle in one held copy and returns
the value with an answer toggle in another. Ctrl sends no new index until the answer toggle equals
its request toggle, so a query that timed out keeps later counter reads refused until the core
answers it.

The LOCK outputs, rst_tx, rst_core and the read-side reset of each FIFO enter reset synchronizers
on their asynchronous input, so assertion needs no bound and release is synchronized in the
destination. Rows 31 to 35 need no datapath bound beyond D on the soft reset toggles.

nextpnr-ecp5 does not time these paths against a bound, and its ``set_false_path`` does nothing.
The bounds are checked after routing instead. ``tb/pins/dump_crossings.py``, run by nextpnr with
``--post-route``, walks back from every flop input through combinational cells and lists each
flop or memory on another clock that it reaches, with the routed delay of the last net.
``tb/pins/check_crossings.py`` then fails on any crossing that does not end in the first stage of
``skn_sync`` or in a register fed straight from a handshake's held copy, on any logic between the
source and such a register, and on any delay or bus skew over the bounds above, using the clock
periods from nextpnr's report. A handshake is recognized by its own request and acknowledge
synchronizers, on the same two clocks. A FIFO's memory is recognized by its two pointer
synchronizers, and its read is accepted without a delay bound when the write clock meets its
target, because the memory write is timed in the write domain (bound M). A LUT RAM read must go
straight into a flop. An EBR read may pass through read-side logic, because in its pseudo-dual-port
mode nextpnr times every output from the read clock, while the dump names the write clock.

The check sees only crossings whose source is a flop or a memory. Asynchronous inputs from pins
and from PLL LOCK outputs are not traced, and must enter through ``skn_sync`` or a reset
synchronizer by design. The dump and the check run in ``tb/pins/run.sh`` on the pin-check
design, where they found its six crossings within their bounds, the worst at 0.55 ns: the two
pointer synchronizers of an async FIFO, the data register and the request and acknowledge
synchronizers of a handshake, and a two-flop level. They were seen to fail on the earlier version of that design, whose unsynchronized
crossings they reported one by one, and on a report with every clock set to 3,000 MHz, and each
rule fails on a hand-made crossing that breaks it. On the first routed designs of the whole
design (run record "Whole design, sixth place and route") the check failed on 715 of 2,344 crossing
inputs, which ended in three crossings built by hand, and on bound M of two FIFOs because the core
and sdram clocks missed their targets. The configuration copy and the counter query have since
been rebuilt from ``skn_handshake`` as described above. The third, the loader's credit hold
(row 20), entered the core through two flops of the core's own rather than ``skn_sync``. On the
routed design of 8248a4e (seed 1, grade 8) the check accepts all four handshakes between ctrl and
core (rows 14 to 17, the worst bit at 1.51 ns against 11.11 ns) and rejects 1 of 1,972 crossing
inputs, the credit hold, besides bound M of the same two FIFOs (core clock 52.87 MHz against 90,
sdram clock 62.12 MHz against 125).

The credit hold now enters the core through ``skn_sync``. On the four routed seeds of b55872c
(``runs/2026-12-23-full-pnr-8.md``) the check accepts every synchronized crossing of the 1,810
crossing inputs, each within its bound, and rejects only bound M of the loader FIFO (row 19) and
the key FIFO (row 9), because their write clocks miss their targets: sdram 63.26 to 68.03 MHz
against 125 and core 64.49 to 72.21 MHz against 90. Bound M is shown for every other FIFO, whose
write clocks meet (rx 100.26 to 105.25 MHz, ctrl 53.40 to 57.57 MHz against their targets). On the four routed seeds of 4db1b66 the sdram clock meets (126.95 to 140.15 MHz),
bound M of the loader FIFO is shown, and the check rejects only bound M of the key FIFO, with the
core clock at 65.71 to 76.74 MHz. On the four routed seeds of release 1.0 (96489f6,
``runs/2026-12-23-release-1.0.md``) every clock but the core meets, and the check accepts every
synchronized crossing within its bound and shows bound M of every FIFO but the key FIFO, whose
write clock, the core clock, reaches 89.88, 87.89, 86.83 and 83.06 MHz against 90. On seed 3 of
a6637ce, where the core clock reaches 91.25 MHz, the check passes: every crossing is within its
bound and bound M of every FIFO is shown.
On seeds 1, 3 and 4 of d1009cf (``runs/2026-12-23-full-pnr-10.md``), where every clock meets,
the check passes, and on seed 2 it shows every bound but M of the sdram entry FIFO, whose write
clock reaches 120.61 MHz. At 4f17687 the entry FIFO's memory is four banks of LUT RAM, which the
check names as FIFO memory from d0e1e4a on; seeds 3 and 4, where every clock meets, then pass
with 82 crossings (``runs/2026-12-23-full-pnr-11.md``). The check passes with 82 crossings on
all four seeds of d6ee027 and 48bdfff, on seeds 2 to 4 of 146a988 and on every routed seed of
e868d8b and 1e68881, each of which meets every clock. On seed 1 of 146a988, whose core clock reaches
88.08 MHz, it shows every bound but M of the key FIFO. At dddb781, with the injection answer and
the store-valid flag into the sdram unit added, it passes with 86 crossings on seeds 2 to 4, and on
seed 1, whose core clock reaches 89.17 MHz, it shows every bound but M of the key FIFOs
(``runs/2026-12-25-results-dddb781.md``).

Relock
------

With the forwarded clock running, a loss of lock is handled inside the 100 us budget: the rx
domain resets, the host sends training blocks (two blocks of 8 words are 0.19 us at the word
rate), the card realigns and reports "locked" in a status frame (at most 64 tx words, 0.75 us,
apart), and the host resumes from the last acknowledged sequence number. The specification
gives the full budget.

If the forwarded clock stops, the rx PLL loses lock and must lock again before any of that can
start. The ECP5 data sheet's PLL lock time could not be found through the search tool. The
figure used here is up to 15 ms, a recalled figure that is marked as assumed until it is
checked against the data sheet's "sysCLOCK PLL Timing" table.

===================================================  =====================
Step                                                 Time
===================================================  =====================
rx PLL lock after the clock returns (assumed)        up to 15 ms
Detection, training and resumption with the clock    inside the 100 us
running                                              budget of the
                                                     specification
Total                                                15 ms and more
Budget of the requirements                           100 us
===================================================  =====================

The stopped-clock relock takes about 150 times the budget, and even a lock time of 1 ms would miss
it tenfold. The lock time is the external figure and is kept. The requirement is met only with the
clock present, which the link specification demands of the host while the link retrains, and the
stopped-clock case stays in the known issues with this arithmetic. The behavioral PLL model in
``sim/ecp5`` locks after 20 us by default to keep simulations short. A test of the stopped-clock
case must set ``+pll_lock_ns=15000000`` and report the time it measures rather than compare it with
the 100 us bound.
