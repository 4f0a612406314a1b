Verification plan
=================

Every check compares the design with the bit-exact Python model under ``model/skn_model``, which
computes each key record from a schema, an image and a row, and also gives every lookup's probe
addresses and banks, the link frames and the admission counts. The model is itself checked by
pytest tests written from the interface document and the specification, not from its code. Unit
testbenches check each RTL unit against vectors from the model, the top-level testbench checks the
whole design at its pins, and the Murphi models check the link protocol and the search pipeline
before their RTL is trusted. A check that cannot run fails, and every check is shown to fail once
on a deliberately wrong input.

The status column says whether the check is in the repository and, where a run at a named commit
is on record, its result. "exists" alone means that the file or target is committed, not that it
passes. The figures that checks compare against (4 us, 100 us, 1 ms,
16M rows/s, the admission caps and the transient bound) are given once, in the specification.

Model tests
-----------

The model tests run with ``PYTHONPATH=model python3 -m pytest tests``. At commit 7c65239 all 282
passed in 12 s. Generated tables are written by ``python -m skn_model.gen --out tests/cases`` and
committed with their generator.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - File
     - Checks
     - Status
   * - ``tests/test_secded.py``
     - Position map, encoder against its definition, every single error corrected, double
       errors and syndromes above 136 flagged.
     - exists
   * - ``tests/test_schema.py``
     - Field widths, the 128-bit limit at exactly 128 and 129 bits, commit status codes, register
       round trip, switches within and over the declared size, a refused switch keeping the old
       image.
     - exists
   * - ``tests/test_lookup.py``
     - Image layout and refusal, stored code of every entry, top-table copies, both bank
       mappings on every address, lookups against a bisection, full and empty dictionaries.
     - exists
   * - ``tests/test_keys.py``
     - Bytewise sort of the model's keys against a direct multi-column sort (exact without
       flags, up to the stated ties with them), all four direction and null orders, integer
       limits, long strings, dictionary sizes 0 to 16,383, four dictionaries filling the store,
       the invalid store.
     - exists
   * - ``tests/test_errors.py``
     - Single and double errors in bank words and top-table copies, errors off the probe path,
       scrub repair and marking, the uncorrectable flag.
     - exists
   * - ``tests/test_bank_load.py``
     - Per-bank load tables for one 16,383-entry dictionary, four of 4,095 and four of 100, the
       32 level-5 entries of a full dictionary in 32 banks under XOR mapping.
     - exists
   * - ``tests/test_admission.py``
     - Window length, credit limit, host credits modulo 2^16, the committed admission table.
     - exists
   * - ``tests/test_link.py``
     - Frame lengths (8 rows in 40 words, 8 keys in 23), header fields, CRC against an
       independent framer, every single-bit error refused, lane and word packing, training and
       marker words skipped between frames.
     - exists
   * - ``tests/test_cases.py``, ``tests/test_vectors.py``
     - Every committed table and every testbench vector set against independent references. Each
       lookup of the core testbench's ``hot0`` and ``hot30`` tables reads one bank, and bank 0
       takes under 10% and 25 to 40% of their bank reads.
     - exists
   * - ``tests/test_schema.py`` (``test_commit_refused_below_the_loaded_dictionary``)
     - A commit declaring a size below the loaded dictionary's size reads status 2 and leaves
       the schema unchanged (design review, row 18).
     - exists
   * - ``tests/test_bank_load.py`` (``test_block_mapping_keeps_a_lookup_in_one_bank``,
       ``test_xor_mapping_spreads_a_lookup``, ``test_three_reads_in_one_bank``)
     - 9 reads of a full lookup in one bank under block mapping, at most 3 in one bank under the
       XOR hash over a sample of 20,000 heights, bases and insertion points, and a case that
       reaches 3.
     - exists

Unit testbenches
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Testbench
     - Drives and checks
     - Status
   * - ``tb/core`` (``tb/core/run_tests.sh``)
     - Parser, reorder buffer, packers and admission, with a behavioral search core or with the
       search RTL (``SEARCH=rtl``), on the model's vectors: keys byte for byte, credits at the
       floor with no rows (``+idle_check``), the cap (``+cap``), a core reset in mid-traffic with
       stale rows dropped (``+reset_after``), a schema copy in mid-traffic (``+config_after``),
       planted store errors, a load aborted after 700 entries, four live switches with old-epoch
       rows behind them, and stage times with ``+stage_report=1``. An assertion of the core checks
       in every cycle that the registered window length equals the base plus the live
       ``LINK_RTT``, which ``+rtt=1000`` changes at the first copy. Every cycle's grant is
       compared with a reference of the admission rules, the busiest-bank gate among them. The
       reference counts the bank reads that the search core makes (the read enables of the 32
       bank ports with the search RTL, the stand-in's strobe otherwise), and the core's strobe
       to the admission must equal them. The four gate cases run on tables that send 10, 15, 30
       and 50% of their string values to bank 0 under block mapping (``hot10`` to ``hot50``),
       which the search RTL turns into reads of bank 0, while the stand-in puts ``+hot_percent``
       of its own random reads there. Each gate case must see the gate stop credits for at least
       ``+hot_stops_min`` cycles. ``make tb-core`` runs the stand-in and ``make tb-core-rtl`` the
       search RTL, four cases at a time, and ``make tb-units`` runs both. In
       every case a credit of a new epoch fails if it is written at or before the edge that writes the old epoch's last
       key, or fewer than four edges after it. In two of the live switches the credit hold stays
       off for 200 cycles of an empty core (``+reload_delay``), so that only the core's wait for
       the old keys holds credits, and ``+keys_wait_min=1`` requires cycles held by that wait
       alone. This is the test of that wait, which the top-level scenarios no longer reach.
     - 37 of 37 cases with the stand-in at 98ee3f9. 35 of 35 cases with each search core at
       84effba, in 21 s with the stand-in and 2 min 49 s with the search RTL (80 s of it the build), from an empty build folder. The gate stopped
       credits for 274 to 4,755 cycles a case with the stand-in and 4,757 to 36,490 with the
       search RTL. A bound compare off by one and bank 0 left out of the gate's count each
       failed all four gate cases with both search cores, and bank 0 dropped from the core's
       strobe failed 31 and 29 cases on the strobe check. The two cases with the hold kept off
       hold 67 and 77 cycles on the wait alone, with the first grant 5 cycles after the last old key. With the
       faults of ``RTL_PLANT=keys_hold`` and ``RTL_PLANT=drain_wait`` planted in throwaway copies
       the four live switches fail (33 of 37), with credits granted while 16 to 19 old keys were
       in the core and with the first grant 2 cycles after the last old key.
   * - ``tb/link`` (``make -C tb/link all``)
     - Receiver and transmitter with the ECP5 primitive models and a C++ host: the crossing FIFO
       (``fifo``), traffic with drifting clocks, lane skew and CRC errors both ways (``test``), a
       link drop with the clock running (``drop``), rx, core and tx resets in mid-traffic
       (``resets``), a stopped forwarded clock (``stop``), every frame against the model's codec
       (``codec``), switches with keys in flight and idle (``switch``), frames refused by the
       crossing FIFOs (``refuse``) and planted faults (``planted``). The clock lane is checked for
       pauses and every row FIFO word for its epoch, and the FIFO testbench checks that the read
       side only ever sees a commit point, which a commit pointer walking one step a cycle failed.
     - exists
   * - ``tb/ctrl`` (``make -C tb/ctrl run``)
     - Register file and reset values, status, the schema check against the model's cases, the
       core copy handshake, injection and soft reset pulses, flash access against a flash
       that answers its identification command, and counter reads with the core clock stopped
       (both refused, the second at once while the first is still outstanding). Twenty-two
       accepted switches, each with its own cap and ``LINK_RTT``, meet a 16-cycle ctrl reset
       that starts 20 cycles before the switch start to 24 cycles after it, four of them with
       the core busy so that the copy waits. The core must then hold that cap and ``LINK_RTT``
       after exactly one copy, and a read or write offered during the reset must be taken in
       the first cycle after it.
     - passes at caca4c9 (13,569 checks). The tests of the ctrl reset fail at c146514 in 14 of
       the 22 switches (40 errors), the copy lost or made with the reset values.
   * - ``tb/sdram`` (``make -C tb/sdram run``, ``mutants``)
     - SDRAM controller, upload buffer and loader against the SDRAM model with timing assertions:
       loads, refused and aborted switches, the load abort marker, a switch during an upload, the
       upload rate of a full image, planted faults. The SDRAM outputs reach the models one
       clock-to-pad time and one flight after their clock edge, the other outputs skewed against
       the pin clocks, and the read data returns one flight later. Every device input is timed
       against tIS and tIH and every read word at the FPGA pads against the input register's
       setup and hold, each window 0.5 ns wider on both sides, at the four board corners of
       grades 8 and 7 of the external timing budgets, section "SDRAM". A finished or aborted
       switch must not be reported while a read is in flight or a page is in the controller.
     - passes at 4f5edc6 with the check of pages in the controller (19,240 checks and 585,252
       read words timed at each corner), and at 1ba4f26 (19,216 and 585,249), and a
       round trip of 5.7 ns at grade 7 fails on the read setup as it must. ``mutants`` catches
       all 12 faults, ``capture_early`` and ``capture_late`` (``READ_DELAY`` one short and one
       long) among them. With the margin the round trip passed from 2.3 to 5.8 ns at grade 8 and
       up to 5.6 ns at grade 7 and failed at 2.2 and 5.9 ns and at 5.7 ns, against 2.25 to 5.85
       and 5.65 ns by hand
   * - ``tb/sdram`` model (``make -C tb/sdram model``)
     - The SDRAM model alone against the data sheet: each read word on the bus from tAC after edge
       n + CL - 1 until tOH after edge n + CL and never outside it, at CL 3 and 2, back-to-back
       bursts, the read mask, bursts cut short by a precharge or a burst terminate, and fifteen of
       the model's timing and sequence assertions made to fire, input setup and hold among them.
       Not part of ``make tb-units``.
     - passes at 1ba4f26 (138 checks; 134 at 6722202). Fails 82 of them on the former
       model, 79 on a model one cycle early and 12 on one with tAC 4.0 ns
   * - ``tb/search`` (``make -C tb/search test``, ``planted``)
     - The top table with an image loaded through the write port, and the whole search core on
       the model's lookups in the cases ``uniform``, ``full``, ``single_bank``, ``edge``,
       ``filled`` and ``ragged`` (dictionary sizes far from powers of two, so that the lanes
       shorten steps at the end of a dictionary): results, errors, scrubbing, single-bank traffic
       with every scrub read forced, end-of-dictionary lookups, resets in traffic and in a load, no
       two lanes of a port reading one group in a cycle, no forced scrub read losing its bank, the
       lanes' ready flags against their states, each lane's next context flags against the
       events applied in their own order, both next steps against the general plan, the
       syndrome parts against the whole syndrome and one injection read at a time in the top
       table. Core resets of one, two and four cycles cut full lanes, each followed by a lookup in
       the first cycle after it, and no bank may be read and no result may leave in the 12 cycles
       after the reset, fewer than the top table's 24 stages. In ``uniform`` and ``full``, 3,000
       lookups that end on an equal entry above the last level run with every scrub read forced
       (the scrubber's wait count held at the 4,096-cycle threshold), so that a forced read takes
       lane 0's slot in the cycle after a choice whose decision ended its lookup. With the lane's
       result register free, that context is freed and a new lookup is dispatched into it, and
       the run fails unless this happens at least once. There are 17 planted faults. Three of
       them belong to these cases: the slot given back to such a choice, a lane's request register
       and a bank's registered request each kept through a core reset. Every sed script of a fault
       must change its file, or the target fails.
     - passes at c4ed0b8 in all six cases. ``uniform`` reached the forced case 13 times and
       dispatched into the freed context 7 times, ``full`` 10 and 7. ``planted`` catches all 17
       at c4ed0b8. The slot given back is caught as results for tags that are no longer
       outstanding, and the kept requests as bank reads 0 and 1 cycles after the reset
   * - ``tb/search`` store (``make -C tb/search store``, ``store-planted``)
     - The banks, port stage, bank arbiters and return buses alone against the testbench's own
       model of the rules of section "Lanes and arbiter" of the specification: every grant
       predicted, one lane per bank, the write slot, the word on the bus two cycles after the
       grant, urgent scrub reads, and a starvation bound per lane in four directed runs
       (``one_bank`` 11 cycles, ``one_group`` 6, ``busy_mate`` and ``pointer_loss`` per lane).
       A directed read of one word has its bank stage a cycle before, in and a cycle after the
       write of that word, from lane 4 and as a forced read from lane 0. The bank must not be read
       in the write's cycle, the held read must be replayed, and a read before the write must get
       the old word and one after it the new word. The pointers' reset values and some timing were
       taken from the RTL. Every sed script of a fault must change its file, or the target fails.
     - passes at c4ed0b8 on seeds 1 and 2 (218,172 cycles, 1,936,463 lane checks on seed 1).
       ``store-planted`` catches all 15 faults at c4ed0b8, among them a write that holds the
       read of the cycle after its own, which the directed read reports as a bank read in the
       cycle of its write
   * - ``tb/netlist/search_cells.sh`` (``make tb-search-cells``)
     - The hand-mapped correction and the 4:1 and 8:1 muxes of the search path in their synthesis
       branch, on the in-house LUT4, PFUMX and L6MUX21 models, against a reference written from the
       SECDED section of the interface document: every clean word and single-bit error of 64
       words, all double-bit errors of two words, random double and triple errors, all 512
       syndrome values, and every select and data bit of the muxes, 98,428 checks, with five
       planted faults. Verilator only, because Icarus 13 stops at the packages.
     - passes at b3039c4 and catches all five faults
   * - Bank port races and pipeline cases
     - The injection and scrub races of the interface document's table, and the pipeline cases of
       ``tests/cases/protocol`` replayed on the RTL. A write taking the read slot of its bank is
       checked at the store's write port by ``make -C tb/search store``, whose directed read meets
       a write of the same word.
     - not yet written
   * - ``tb/pins`` (``make pins``)
     - Pin-check design through synthesis and place-and-route: every port on its ball and
       standard, every PLL on its corner, every clock constrained, every crossing against its
       synchronizer and bound. The SDRAM pins are driven by the SDRAM controller, and every
       command, address and mask pin must have its output register and every data pin both
       registers in its I/O cell on the sdram PLL's CLKOP.
     - passes at grades 8 and 7 at 6722202 (55 output and 32 input
       registers), and fails with 32 problems when the capture flops are on the falling edge or
       not marked ``syn_useioff``

Refused frames in the link receiver
-----------------------------------

The ``refuse`` runs of ``tb/link`` make the crossing FIFOs behind the link receiver refuse writes,
for room and for a reset of their read side. Errors are not injected in these runs, so a good frame
that is next in sequence and still not taken can only have been refused. The testbench counts such
frames by kind, and separately the frames whose write was refused in the deciding cycle itself.
Each run fails unless the refusals it is built for occurred, the host resent frames of that kind,
and every row, request and upload entry arrived exactly once. Rows are checked in order by the key
content against the row number, and by the count of rows read from the row FIFO, which must equal
the rows sent in every run without a core reset. Requests are checked by tag and data, uploads by
entry count and sum.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Stimulus
     - Must show
   * - Row FIFO full
     - Full row frames from a host that sends up to 200 rows past its credits, and three windows
       of 20 us in which the core side reads no row. With credits respected the row FIFO cannot
       fill, as the Sequencing section of the interface document states.
     - row frames refused and resent, 3,000 rows at the core
   * - Request FIFO full
     - A request frame whenever the host has no row to send, and three windows of 30 us in which
       the ctrl side takes no request. The windows stay under the host's 100 us request timeout.
     - request frames refused and resent, every request answered once
   * - Upload FIFO full
     - An upload frame whenever the host has no row or request to send, and three windows of
       15 us in which the sdram side takes no entry.
     - upload frames refused and resent, entry count and sum equal
   * - Row FIFO read reset
     - 40 core resets aimed at row frames, in turn at the deciding cycle and at 1, 2 and 3 cycles
       before it.
     - row frames refused and resent, a refusal in the deciding cycle
   * - Upload FIFO read reset
     - 40 sdram resets aimed in the same way at upload frames, each only when every earlier upload
       frame has been acknowledged and read by the sdram side.
     - upload frames refused and resent, a refusal in the deciding cycle

The resets are aimed by the testbench from the receiver's frame state. A soft reset raises the
domain reset at the third edge of that domain after the ctrl edge where its pulse synchronizer
toggles, and the FIFO's write side stops at that instant. At each ctrl edge during the chosen frame
the testbench predicts that instant from the measured periods of the ctrl, core, sdram and rx
clocks, and predicts the end of the deciding cycle from the words left in the frame. The request is
made only at an edge whose predicted stop falls inside the aimed rx cycle, at least 0.5 ns from
either of its edges. A frame with no such edge is passed and the reset is aimed at a later one, and
so is a frame whose last write does not fall in its deciding cycle (upload frames of 3 or 5 blocks),
as learnt from the frames decided before. The testbench stops the run when a stop differs from its
prediction by more than 0.1 ns, or when a reset aimed at the deciding cycle is not refused in it.
Every fourth reset is therefore refused in the deciding cycle on any seed, and an upload reset is
never late, which matters because a read-side reset that reaches the upload FIFO after the frame's
commit discards the committed entries, which the link cannot recover. A core reset discards the
row FIFO in any case, and the host resends from the resume row of the new epoch.

A fault that drops the reset refusal from the row commit, and one that drops it from the upload
commit, each stop a reset run at the receiver's assertion that the registered frame decision
equals the decision formed from the end-of-frame state. The data checks alone do not catch them,
because the partial commit lands while the read side is still in reset and is discarded with it.
The write stage has no room check, because the header check leaves at least 3 free words before
every write (specification, section "Room in the receive FIFOs"). An assertion in the receiver
reports any write that a FIFO refuses for room. A header check planted without the row count fails
it in the row FIFO run (seed 21) at 40.1 us.

Top-level scenarios
-------------------

The top-level testbench (``tb/top``) runs the whole design in Verilator from its pins, with the
ECP5 primitive models, the SDRAM model and a host model. The host frames rows, honours credits,
acknowledges and checks key frames, retransmits, and measures each row's latency from the receive
word carrying its first byte to the transmit word ending its key frame. Every scenario checks every
key byte for byte against the model, that no row is lost, and that every register request is
answered, and fails on damaged frames or stray words from the card on a clean link. The rx, tx and
core clocks drift against each other in every scenario.

Every scenario also holds the card's acknowledgements to the worst delay of the interface document,
section "Acknowledgement delay", 51 words or 595 ns. The host takes the time at which the last bit
of each transmission of a sequenced frame reaches the card's pins on the latest lane, and the time
at which the first good card frame whose ack field covers that frame has ended. A delay that spans
a card frame the host found damaged, training words from the card or a status frame reporting
unlocked is counted apart and not held to the bound, and so is an ack that ends before the last
resend of its frame, which the first transmission earned. The run fails on any other delay over
the bound and when no delay was measured, and prints the worst and the least. Every scenario also
fails when a status frame starts more than 64 transmit words after the one before, measured at the
pins from header to header. Spacing is measured again from the first status frame after a tx
reset, since the reset and its 1,024 training words carry none. The largest spacing is printed.
With the acknowledgement bound cut to 30 words in a copy of the testbench, ``polling_20`` failed
with 20 delays over it. The SDRAM pins reach the SDRAM models
4.0 ns after their clock edge and the read data returns 0.5 ns later, the slow corner of the
external timing budgets.

Every load in every scenario is also checked at the SDRAM devices' pins. While the loader is busy,
``tb_top`` counts each ACTIVE to a page of the image being loaded, and the run fails if a page
opens more than once (page 0 twice, for the descriptor check and for the load). The activates, the
refreshes and the longest gap between two refreshes are printed for each load. On the RTL of
7bada7a ``smoke`` fails with 70 of the 128 pages opened twice at 90 MHz (199 activates) and 71 at
70 MHz, because a refresh that fell due in a page closed the next page, opened early, before it
was read. With a refresh held while the current page's row is open, every complete load of
``all`` makes 129 activates over its 128 pages, at 90 and at 70 MHz. The longest gap between
refreshes is 8.36 us in a load that streams, and at most 10.9 us (``dropped_count`` at 90 MHz)
and 11.0 us (``switch_key_edge`` at 70 MHz) in loads that wait for the core.

``tb/top/run.sh SCENARIO ...`` runs the named scenarios, ``tb/top/run.sh all`` runs every
scenario below, and ``RTL_FROM=COMMIT`` builds from the RTL and simulation models of a commit.
``RTL_PLANT=NAME`` builds from a copy of the RTL with one fault planted by a sed script, in
``build/top/plant_NAME``, and fails if the script leaves its file unchanged.
Four of the plants check assertions that hold registered decisions equal to the rule in logic.
``row_lookahead`` builds the core's row epoch flag from the present epoch instead of the next one,
and ``switch_in_flight`` stops at the assertion after 9 s. ``ready_lookahead`` leaves the table
read out of the search's registered lookup ready, and ``errors`` stops at the assertion after
7 s. ``load_hold`` builds the sdram unit's look-ahead load flag from the present start flag instead
of the next one, and ``switch`` stops at the assertion at the first load (221.8 us). ``pointer_grant``
takes the store's pointer grant from the request copy a cycle too young, and ``smoke`` stops at the
assertion at 759.9 us.
``make ci`` runs ``smoke`` only, and ``make tb-top-all`` runs ``all``. ``credit_wrap`` needs about
8.6 ms of simulated time, over two minutes at the speed of ``full_rate``, and runs in
``tb-top-all`` only. Most
scenarios accept ``+plant=NAME``, which plants a fault that one of its checks must catch.

``CORE_MHZ`` sets the core clock of the build to one of the settings of the clock and reset plan,
section "Grade 7": 90 (the default), 80, 75, 71.43 or 70 MHz. Any other value fails. The core PLL
divisors are passed through ``tb_top`` to ``skn_top``, so the completion window is converted as in a
grade-7 build, and a clock other than 90 MHz is built in its own folder (``build/top_70mhz`` for
70 MHz). The host writes ``LINK_RTT`` in cycles of the build's core clock, and under block mapping
it writes the cap of the single-bank image's 511-entry dictionary, 12 at 90 MHz and 8 at every
lower setting (specification, section "Cap under block mapping"). During bring-up the host counts
the core clock, and the run fails if the count differs from the setting by more than 0.2% or the
binary was built for another clock than the one asked for. ``+plant=core_clock`` makes the first
check fail. A netlist keeps the 90 MHz setting of its synthesis, and ``tb_top`` stops with an error
if another one is given.

The last column gives the result of the full regression at commit b35ce98 (``RTL_FROM=b35ce98
RUNS=6 tb/top/run.sh all``), which takes the RTL and simulation models of that commit and the
testbench of the working tree, whose top-level testbench was that commit's. Every scenario
ran, 19 passed and ``one_bank_change`` failed. The same 19 passed with the same rate and latency
figures on the RTL of 28388de and on the tree of b3039c4 (``RUNS=4 tb/top/run.sh all``).
Those runs had no board delays on the SDRAM pins. At 8a9221f, with the delays of 6722202 and the
top table of 19 stages, the whole regression ran again (``RUNS=4 tb/top/run.sh all``), and at
471799b, with the FIFO commit handshake and the link fixes of the design review's rows 43 to 46:
the same 19 passed and ``one_bank_change`` failed both times, with the figures of the last
column.

.. list-table::
   :header-rows: 1
   :widths: 17 40 27 16

   * - Scenario
     - Drives
     - Passes when
     - Result
   * - ``smoke``
     - 300 rows of the "uniform" case, with status reads every 64 keys. Also meant for the
       synthesized netlist (``BINARY``).
     - All keys match, every latency within 4 us, counters consistent.
     - pass
   * - ``crc_errors``
     - 1,200 rows with frames corrupted in each direction, ID reads and ``SCRUB_INTERVAL``
       writes between row frames.
     - All keys match, the card counts CRC errors, asks for retransmits and replays.
     - pass
   * - ``resets``
     - A soft reset of each domain alone (rx, tx, core, sdram, ctrl) in mid-traffic, 16 status
       reads straight after each, an upload after the sdram reset, then a 3 us stop of the
       forwarded clock. ``+domains`` selects the resets.
     - All rows keyed (duplicates after a tx reset allowed), no transfer at any probed port while
       its domain is in reset, the staged schema at its reset value after the ctrl reset. The
       first transfer after each release is reported, not checked.
     - pass
   * - ``rx_reset_after_ack``
     - Three rx resets, each right after the host's window advanced.
     - Rows waiting in the row FIFO at the reset are drained and every key is paired with its
       row.
     - pass
   * - ``status_loss``
     - The first three status frames that change the credit total lost, then one in mid-traffic.
     - Traffic resumes and every row is keyed.
     - pass
   * - ``credits_rate``
     - 6,000 rows: a cold start, then the host's turnaround swept over 0.7, 0.95 and 1.2 us with
       ``LINK_RTT`` set from it.
     - 8 credits granted to the empty card, 16M rows/s or more at every point, every latency
       within 4 us. The time to reach 16M rows/s and the largest C are reported.
     - pass at 90 MHz (17.13M rows/s or more at dddb781; 17.04M rows/s or more, worst 3.828 us at
       471799b). At 70 MHz dddb781 fails the 1.2 us point with 15.86M rows/s, its 0.7 and
       0.95 us points at 16.83M and 16.92M (runs/2026-12-25-credits-rate-70mhz.md).
   * - ``slow_host_burst``
     - A host at 10M rows/s for 50 us, then a burst at the link's full rate.
     - C never exceeds 112 and every latency is within 4 us.
     - pass (largest C 72)
   * - ``full_rate``
     - The "uniform" case, 36,000 rows, the host offering more than 16M rows/s.
     - 16M rows/s or more after the first 10 us and every latency within 4 us. Rate and worst
       latency reported.
     - pass (17.12M rows/s, worst 3.759 us at 471799b; 3.673 us at 8a9221f; 17.10M and 3.971 us
       at b35ce98)
   * - ``full_rate_scrub``
     - ``full_rate`` with ``SCRUB_INTERVAL`` 1.
     - As ``full_rate``. The bank reads over the run, summed from ``BANK_READS``, are reported.
     - pass at 6793843
   * - ``link_drop``
     - The receive lanes corrupted for 20 us with the forwarded clock running, then the clock
       stopped for 10 us.
     - The first resent row keyed within 100 us of the end of the corruption. The stopped-clock
       time is reported, not compared with 100 us.
     - pass
   * - ``single_bank``
     - The "single_bank" case (block mapping, one 511-entry dictionary on one bank) with
       ``ADMISSION_CAP`` 12, and a ctrl reset in mid-run.
     - Every row keyed with block mapping kept and within 4 us. Rate reported.
     - pass (4.14M rows/s at 8a9221f and 471799b, 4.19M at b35ce98)
   * - ``bank_change``
     - Block mapping with ``ADMISSION_CAP`` 12, rows ending in the top table, then rows running
       every bank level.
     - Every latency within 4 us. Both rates reported.
     - pass
   * - ``one_bank_change``
     - Uniform keys under XOR mapping, then rows that put the most reads into one bank.
     - No row lost, rows up to 10 us after the change within the transient bound of 13.1 us, and
       rows sent later within 4 us.
     - fails (153 of 1,889 rows over 4 us, worst 4.437 us, at 471799b; 193 of 1,890 at 8a9221f;
       192 of 1,885 at b35ce98)
   * - ``polling_10``, ``polling_20``
     - The rows of ``one_bank_change`` with register reads through request frames throughout. A
       batch of eight reads is queued whenever the response words seen fall behind 10% or 20% of
       the transmit words seen. The reads cycle through ``ID``, ``ADMISSION_CAP``, ``LINK_RTT``,
       ``SCRUB_INTERVAL``, the staged schema, the keys counter and ``STATUS``.
     - As ``one_bank_change``, and every response has status ok and its expected value. The keys
       counter must lie between the keys received when the read was queued and the rows sent when
       it is answered. At least 1,000 reads, and responses at nine tenths of the share or more
       over the steady one-bank rows. The shares of the response, key and request words are
       reported.
     - pass at 6793843. With the expected ``ID`` changed in a copy of the testbench,
       ``polling_10`` fails at every read of it. ``+plant=latency`` fails both latency checks.
   * - ``one_bank_12_reads_1200ns``, ``one_bank_12_reads_950ns``
     - The admission model's two 12-read counterexamples (seed 2 at 1.2 us, seed 15 at 0.95 us):
       one 4,095-entry dictionary at base 31, 2,000 uniform rows, then 2,000 rows whose four lookups
       each read bank 16 three times.
     - As ``one_bank_change``.
     - pass at 90 and 70 MHz (worst steady row 2.917 and 2.462 us at 90 MHz, 2.927 and 3.056 us at
       70 MHz, 08de0d0)
   * - ``batched_host``, ``batched_host_8_reads``, ``batched_host_two_banks``,
       ``batched_host_mixed``
     - 3,600 one-bank rows (12 reads of one bank, 8 of one bank, 8 of each of two banks, and every
       lookup reading bank 1 twice), the host getting 48 rows every 13.711 us (``+batch_rows``,
       ``+batch_us``) at 0.95 us turnaround.
     - Rows from row 600 on within 4 us.
     - pass at 90 MHz; at 70 MHz ``batched_host_mixed`` failed with B at 84 cycles (5 of 3,000
       over, 4.103 us, 08de0d0) and passes with 62 (2.593 us, 71fc868), the rest pass
   * - ``batched_host_mixed_8_rows``
     - The mixed stream with batches of 8 rows.
     - Rows from row 600 on within 4 us.
     - pass at 90 and 70 MHz (2.787 and 3.337 us)
   * - ``switch``
     - An upload of image 1 during traffic on image 0, a switch to it, traffic, then a switch to an
       image with a full dictionary over the declared size.
     - Switch within 1 ms of its write, ``UPLOAD_STATUS`` idle with the image number, keys after
       it from image 1, the second switch refused with image 1 still active.
     - pass
   * - ``switch_during_upload``
     - Image 2 uploaded at 200 MB/s while a switch to image 1 loads, then a switch to image 2.
     - Both switches within 1 ms, every upload block lands, and keys follow each image in turn.
     - pass
   * - ``switch_in_flight``
     - A switch written with rows in flight.
     - Keys of rows parsed before the switch follow the old image, and rows from the resume row
       carried with the first credit of the new epoch follow the new one.
     - pass
   * - ``schema_commit``
     - A commit of a reversed schema with rows in flight, then a commit declaring 100 entries for
       a 4,095-entry dictionary.
     - One boundary row after which every key follows the new schema, and the second commit
       reading back status 2.
     - pass
   * - ``load_resets``
     - A load aborted by an sdram reset, a complete load, and a load aborted by a core reset.
     - ``IMAGE_SWITCH`` reads aborted and ``STATUS`` store invalid after each abort, keys between
       them match the model's invalid-store keys, and the complete load succeeds.
     - pass
   * - ``load_reset_sweep``
     - Switches to the other of two images, each with a core reset forced at the core's soft
       reset flop a set number of core cycles after the loader's wait for an empty core has 16
       sdram cycles left, 136 ns before the load start marker is written. 27 resets from 12 core
       cycles before the marker to 13 after it, 17 with the sdram reset in the same cycle, and 16
       in which a reset 2 core cycles after the marker is followed by a second one 1 to 16 core
       cycles after the first ends. A store left invalid or on another image is loaded again
       before the next trial.
     - Each switch ends complete, aborted before its load starts with the store and the active
       image as they were, or aborted on the new image with ``STATUS`` store invalid, as the
       marker was written after the reset, never, or before it. The keys of a block of rows after
       each trial follow the outcome. The resets reach from 6 core cycles before the marker to 8
       after it with no gap over a core cycle and an sdram cycle.
     - fails at 937d240 (1,020 failed checks, 400 s): resets 8.4 to 75.1 ns after the marker
       (0.8 to 6.8 core cycles), 7 of the combined resets and all 16 second resets leave the
       store valid on the old image with ``IMAGE_SWITCH`` and ``STATUS`` on the new one, and the
       keys carry no store-invalid flag. Passes at 7fb97b0 at 90 MHz (418 s: a reset 2.7 ns
       before the marker aborts the switch before its load starts, one 8.4 ns after it leaves the
       store invalid) and at 70 MHz (378 s). A copy of 7fb97b0 without the pair owed after every
       core reset fails 8 of the 16 second resets (4 to 11 core cycles after the first ends).
   * - ``load_reset_done``
     - 31 switches, each with a core reset from 4 core cycles before the load done marker to 25
       after it, timed from the loader's second to last entry. No store is loaded again between
       trials.
     - Each switch ends complete on the new image, or aborted on it with the store invalid, and
       the keys after it follow.
     - fails at 937d240 (13 failed checks, 271 s): resets 7.6 to 140.9 ns after the marker leave
       ``IMAGE_SWITCH`` reading done on the new image with ``STATUS`` store invalid. Passes at
       7fb97b0 at 90 MHz (290 s, resets up to 140.9 ns after the marker abort the load and later
       ones find it complete) and at 70 MHz (238 s, 180.9 ns).
   * - ``errors``
     - Single and double injections into bank words and top-table copies on probe paths, scrub
       off.
     - Keys match the model's (singles corrected, doubles flagged), and both counters count.
     - pass
   * - ``scrub``
     - Scrub every core cycle with a double error behind the root's top-table copy and a single
       error in the last level, rows at 4M rows/s.
     - Rows are flagged from the point the copy is marked, and the corrected counter rises.
     - pass
   * - ``reboot``
     - A ``REBOOT`` write with a wrong value, then with 0x52424F54.
     - ``reboot_n`` stays released after the wrong value and is pulled within 20 us of the right
       one.
     - pass
   * - ``schema_switch``
     - With rows in flight, a switch to an image of four 100-entry dictionaries and a commit of a
       reversed schema written while it loads. Later a commit declaring 1,000 entries, accepted
       against the loaded image, and right after it a switch to an image of 4,095-entry
       dictionaries.
     - The first commit reads result 3 while the switch is busy, and the keys after the switch
       follow the old schema under the new image. The second commit reads 0, the switch after it
       reads refused with image 1 still active, and the keys follow the new schema from the commit
       on.
     - fails at 12faa77 (19 s): the commit during the switch reads 0 and is carried out after it,
       so 656 keys differ. The second order passes, and ``+plant=schema_order``,
       ``switch_sizes`` and ``commit_sizes`` fail its three checks.
   * - ``switch_key_edge``
     - Blocks of uniform rows, each followed by rows that load one bank. Each switch is written 0 to
       6 us into the slow rows: six to an image over the declared size, refused once its
       descriptor is read, and five loads of the short image or the first one, with the host's
       acknowledgements held from the write until 525 to 560 us after it so that old-epoch keys
       still wait in the card as the load ends. A load reads every page of an image, so the short
       image takes the same 0.54 ms as any other.
     - A refused switch reads refused with the active image unchanged, starts no epoch, grants a
       credit again within 50 us of reading not busy, and leaves counter 0x434 where it was. Each
       load starts an epoch, the resume row carried with its first credit is the row after the
       last key received, and no key of a row sent in an earlier epoch arrives after that status
       frame. Every row gets exactly one key, and the resume row of an epoch never moves after its
       first credit. The time from the last old-epoch key to the first credit is reported.
     - passes at e2eab19 (70 s beside ``dropped_count``). The refused switches read not busy 1.1
       to 3.2 us after the write and credit again 0.02 to 2.9 us later. The first credit comes
       0.023 us after the last old-epoch key at the closest. ``+plant=refused_image``,
       ``refused_epoch``, ``refused_resume``, ``refused_count``, ``refusals``, ``switch_value``,
       ``first_credit`` and ``old_key`` each fail their check. That credits stop while a refused switch is busy is
       not checked, because it reads busy for about 1 us, less than the margins a check at the
       pins needs. With the RTL of b85bbcb, whose first credit waited only for the key FIFO and
       the key frame being built, trial 9 failed: the status frame with the first credit left
       ahead of a key frame already built, and the key of row 3372 arrived 0.082 us after it. With
       the first credit held until every built frame has started, it passes.
   * - ``switch_sdram_reset``
     - Seven switches to the short image, each written 2 us into a block of rows that load one
       bank. Once the core has started the new epoch, a ``SOFT_RESET`` write pulses the sdram
       reset alone (two switches) or the sdram and ctrl resets together (five), 0 to 1.5 us after
       the epoch change, so that the load is never started. In two of the five the host holds its
       acknowledgements from before the switch until 0 or 1 us after the reset. Each switch
       carries a cap and ``LINK_RTT`` of its own, written once before it.
     - The sdram reset ends the credit hold with old-epoch keys in the core, and no credit is
       granted while one of them is in the core. The switch's configuration copy is taken after
       the epoch change, and the first grant of the new epoch comes 1 to 3 core cycles after the
       later of the copy and the last old key's write to the key FIFO, and at least four cycles
       after that key (probes in ``tb_top``). The 3 cycles are the copy's own cycle, in which
       the copy request still holds credits, and the two settling cycles after it. Each
       switch reads aborted with image 0 active and the store valid, the resume row carried with
       the first credit is the row after the last key received, no old-epoch key follows that
       status frame, every key matches the model and no protocol error is counted. Once credits
       resume the core holds the cap and ``LINK_RTT`` of that switch.
     - passes at 099fff8 (58 s). In the seven trials the hold ended with 6 to 33 old keys in the
       core, 49 to 172 cycles after the epoch change, the copy came 4 cycles after the last old
       key and the first grant 3 cycles after the copy, with no grant made with an old key in the
       core. Before 099fff8 the scenario required cycles in which only the core's wait for old
       keys held credits. Since the ctrl reset keeps the configuration copy (caca4c9), the copy
       withholds credits until the core is empty, so no such cycle is left (0 in each trial), and
       that check was replaced by the two above. The wait is tested in ``tb/core``.
       ``RTL_PLANT=keys_hold`` and ``RTL_PLANT=drain_wait`` are no longer caught here. With the
       wait and the copy's hold both removed from a throwaway copy of the core the first trial
       fails both new checks, with 23 grants made with old keys in the core and the first grant
       110 cycles before the copy. At c146514 the cap check fails at the first combined reset
       (core cap 111 and ``LINK_RTT`` 76, not 112 and 77). Earlier figures: passes at ebcc0dd
       (31 s). The hold ended with 14 to 31 old keys in the core, 42 to 172
       cycles after the epoch change. With the ctrl reset 41 to 161 cycles were held by the wait
       alone, and the first grant came 5 cycles after the last old key. With the sdram reset alone
       it came 7 cycles after it, because the switch's configuration copy waits for an idle core
       and withholds credits as well. ``RTL_PLANT=keys_hold`` (the wait removed from the core's
       hold) fails at the first combined reset (16 s): the first credit carries resume row 885
       with 30 old keys still in the core, the keys of rows 885 on arrive after it, and the host's
       resent rows are then keyed out of step. ``RTL_PLANT=drain_wait`` (the four cycles removed)
       fails the grant check in all five combined trials with the grant 2 cycles after the last
       old key, while the keys at the pins stay in order. ``+plant=grant_distance`` fails the
       grant check at the first switch.
   * - ``dropped_count``
     - Six loads of the first image, each written into a block of rows that load one bank. For
       the first three the host holds back its acknowledgements 0, 3 and 8 us before the write,
       which comes 2 us into the block, and sends no row from the write to the new epoch. For the
       last three it stops sending 2 us into the block and waits until every row sent has its key
       and it holds at least 8 credits, which the credit floor grants to an empty card. It then
       sends the write, an 8-row frame right behind it and further rows while credits last, with
       its acknowledgements held until the load ends. Then seven core resets: one with an idle
       card and no row, four with one row frame just before or just after the write, and two in
       mid-traffic.
     - No reset clears counter 0x434, so it is read before and after each switch and core reset
       and only its advance is checked. It reads 0 after configuration. With the host stopped,
       it advances at each switch by exactly the rows sent in the old epoch less the keys
       received for them. With the host sending, the receiver drops rows that arrive after it
       has taken the new epoch without counting them, so each advance is only bounded by the
       rows of the old epoch that got no key, and the advances must sum to more than zero. A core
       reset never lowers the counter and advances it by at most the rows of the old epoch that
       got no key, so not at all with no row. Before that reset 0x434 and the largest row
       latency (0x428) must both read above 0, and after it 0x428 must read 0.
     - passes at 3d68b80 at every core clock of the testbench (59 to 65 s). The switches with the
       host stopped advance the counter by 0 each, because the parser empties a frame in 32 core
       cycles and no trigger at the pins was found that leaves rows in the row FIFO there. The
       three with the host sending advance it by 3, 3 and 3 at 90 MHz, 5, 7 and 4 at 80 MHz,
       4, 5 and 5 at 75 MHz, 4, 6 and 5 at 71.43 MHz and 4, 5 and 5 at 70 MHz, never above their
       bounds. Before the host waited for an empty card and 8 credits it held none at the write,
       and the few rows that it sent on against credits still in flight were either parsed in
       the old epoch or arrived after the receiver had taken the new one, so the advances were
       0, 0 and 1 at 90 MHz and 0, 0 and 0 at 70 MHz, where the run failed. The 8-row frame takes
       40 link words, and the descriptor read holds the epoch back for longer. In a local build
       with a monitor on the receiver, the core and the parser at 90 MHz, the frame reached the
       row FIFO 0.47 us after the write's frame, the receiver took the new epoch 0.22 us later and
       the core 0.04 us after that, while the parser had read 5 of the 8 rows. The last row's
       first word was due 0.12 us after the core's epoch change, which is the margin at the
       fastest core clock, since none of these times but the parser's depends on the core clock.
       Each of the seven core resets leaves the counter where the switches left it, and the
       reset with no row takes 0x428 from 1,108 cycles to 0 at 90 MHz. ``+plant=dropped``,
       ``dropped_bound``, ``reset_bound``, ``dropped_start``, ``dropped_total``, ``resends``,
       ``switch_value``, ``dropped_kept``, ``dropped_seen``, ``latency_before`` and
       ``latency_reset`` each fail their check at 90 MHz.
   * - ``credit_wrap``
     - 135,000 uniform rows at the full rate in one epoch, so that more than 131,072 credits are
       granted and the 16-bit credit total wraps twice.
     - Every key matches, no epoch starts, the credit total wraps at least twice, and every status
       frame after the epoch's first credit carries the same resume row. Rate and worst latency are
       reported.
     - fails at 12faa77 (188 s): at the first wrap the resume row starts to follow the keys
       (65,462 against 0), seven protocol errors are counted and no row after 65,496 is keyed.
   * - ``inject_frames``
     - Scrub off. Eleven single-bit injections (entries 3001 to 3021, odd, bit 13k mod 137 of the
       k-th), their 33 register writes queued at once so that they leave in request frames of
       eight. Then one row for each entry, sent alone, whose only bank word with an error is that
       entry.
     - Every ``INJECT_GO`` answered ok, every key matches the model with the eleven errors in
       place, and after each row the corrected and uncorrectable counters have risen by the
       model's count for that row.
     - passes at 90 and 70 MHz. The RTL before the injection handshake fails at 70 MHz: entry
       3013 holds no error and 3015 two, so its key is flagged. It passes at 90 MHz.
   * - ``inject_toggles``
     - Scrub off. A double-bit injection into entry 3001 set up once, 1,500 rows at the full rate
       whose lookups read that entry's bank twice each but never the entry, and 20 ``INJECT_GO``
       writes during them, each alone in its frame, due 200 and 300 ns apart in turn
       (``+go_gap_us`` sets one gap). Then a row that reads the entry.
     - All 20 answered ok, the entry's bank counts exactly 20 reads beyond the model's reads of
       the rows, and the last row reads the entry clean.
     - passes at 90 and 70 MHz (slowest response 3.3 and 4.3 us, the later writes waiting behind
       the earlier ones). The RTL before the injection handshake makes 18 of the 20 injections at
       both clocks, and 9 with no gap. It passes with gaps of 300 and 500 ns.
   * - ``inject_ctrl_reset``
     - Scrub off. One single-bit injection into entry 3005, then a ``SOFT_RESET`` write of the
       ctrl bit alone, which brings ``SCRUB_INTERVAL`` back to 64.
     - No corrected or uncorrectable read in the first 150 us of scrubbing from entry 0, and a row
       that reads entry 3005 then counts one corrected read.
     - passes at 90 and 70 MHz. The RTL before the injection handshake fails at both: the reset
       flips bit 0 of entry 0, and the scrubber corrects it.
   * - ``schema_ctrl_reset``
     - The smoke rows, half before and half after a ctrl reset, with the schema committed before.
     - ``STATUS`` bit 4 set before and after the reset, and every key matches the committed
       schema.
     - passes at 90 and 70 MHz. The RTL before the flag was kept reads 0x00020023 after the reset.
   * - ``address_decode``
     - Reads and writes of 0x0120 to 0x0140.
     - Status 0x01 with data 0 at 0x0130 to 0x013C, status ok at ``STRING_MAX`` and
       ``SCHEMA_COMMIT``.
     - passes at 90 and 70 MHz. The RTL before the decode was narrowed answers ok at all four.
   * - ``flash_timing``
     - ``FLASH_CONTROL`` 0x155 against a flash model in ``tb_top`` that replies 0xA7 and holds each
       bit from 20 ns after the falling clock to 10 ns after the rising one, driving the complement
       otherwise.
     - The flash receives 0x55, ``FLASH_DATA`` reads 0xA7, every clock phase lasts at least
       40 ns and every data bit 80 ns (less 0.1 ns for the whole-picosecond clocks of the PLL
       model).
     - passes at 90 and 70 MHz (39.995 and 79.991 ns). The RTL before the flash repair fails all
       three: phases of 20 ns, bits of 40 ns and ``FLASH_DATA`` 0x58.
   * - ``epoch_at_header``
     - Rounds of a ``SCHEMA_COMMIT`` and an ``IMAGE_SWITCH`` write in one request frame, with rows
       of the "uniform" case in frames of one row at 11M rows/s, so that a header starts every 7
       or 8 words, mostly after an idle word. Once the core has started the switch's epoch, a
       ``SOFT_RESET`` write of the sdram bit aborts the switch before its load. The switch is
       written only with 16 rows or more in flight, and the host holds back its acknowledgements
       from the write to the reset, so that the card stays busy and the load cannot start. The
       rounds go on until a new epoch has reached the receiver three times in the cycle of a row
       frame's header that passes its checks against the old epoch and is taken in sequence
       (probes in ``tb_top``), or for 150 rounds. A header that follows the frame before with no
       gap arrives in that frame's deciding cycle, where the new epoch drops the frame before, so
       the header fails its row check on any RTL and is not counted.
     - Every key matches the model, no protocol error is counted and no row of a met frame
       reaches the row FIFO, so the rows of such a frame are dropped with the old epoch and
       resent from the resume row. The store stays valid in every round, and the case must be
       met at least once.
     - passes at 433094e at 90 and 70 MHz (14 and 16 s), the case met 3 times in 32 and 53 rounds,
       and on seeds 2 and 3 at 90 MHz in 9 and 15 rounds. On the RTL of 7bada7a it fails on seeds 1,
       2 and 3, every met frame committed (3 of 3 each), with the keys of rows 385 and 701 (seed 2)
       and 643 (seed 3) carrying the data of another row. On seed 1 the met frames held the resume
       row, so their keys came out right and only the probe saw them. At 70 MHz it fails in the same
       way, 3 of 3 met frames committed in 57 rounds.
   * - ``ctrl_reset_queue``
     - A ``SOFT_RESET`` write of the ctrl bit followed by a read of ``ID``, a write of
       ``SCRUB_INTERVAL`` or both, in the same request frame or in a frame started 2 to 24 words
       (23 to 280 ns) after it. Rows are held back during the 49 trials.
     - Every request behind the reset write is answered with status ok and ``ID`` reads
       0x534B4E31. Each ``SCRUB_INTERVAL`` write reads back its value. Every trial pulses the ctrl
       reset, every row is keyed afterwards and no port transfers in reset.
     - passes at 433094e at 90 and 70 MHz (11 s), every request answered and every write read back.
       On the RTL of 7bada7a it fails (32 s). No request in the reset's frame or in a frame up to
       152 ns behind it is answered (27 of 49 trials), and those 163 ns or more behind are.
   * - ``status_spacing``
     - 6,000 uniform rows in bursts of 1 to 30 rows, each in frames of 1 to 8 rows, 0.3 to 2.8 us
       apart, with a read of ``ID`` after every fourth burst, so that key frames of 1 to 8 records
       and register responses start at any point between status frames.
     - The status frames start at most 64 words apart (checked in every scenario), every key
       matches and the counters are clean.
     - passes at 433094e at 90 and 70 MHz (20 s), status frames at most 49 and 47 words apart. On
       the RTL of 7bada7a it fails (30 s) with five status frames 65 or 67 words after the one
       before. In the whole regression at 433094e the largest spacing was 64 words
       (``switch_key_edge``).
   * - ``relock_count``
     - The forwarded clock stopped for 2, 11 and 5 us, each an rx PLL unlock, then the receive
       lanes corrupted for 2 us with the clock running, so that four bad frames end the lock, then
       a ``SOFT_RESET`` write of the rx bit, with rows flowing before and after each.
     - Counter 0x424 advances by exactly one for each loss of lock and not for the soft reset, and
       traffic resumes after each relock.
     - passes at 433094e at 90 and 70 MHz (14 s), with an advance of 1 for each of the four. On the
       RTL of 7bada7a it fails at both clocks (14 s). Counter 0x424 advances by 0 for each stopped
       clock and by 1 for the corrupted lanes. With the soft reset added, the RTL of 2e6f200,
       which counted every fall of the lock, advances it by 1 for the soft reset and fails.
   * - ``schema_copy_race``
     - On an empty card whose host holds credits, 111 commits alternate between the "uniform"
       schema and its columns reversed (dictionary strings, some over 16 bytes, and absent
       values). One single-row frame follows each commit's frame after 580 to 760 ns in 5 ns
       steps, three passes of the sweep, so that some rows reach the row FIFO's output in the
       cycles around the core's copy.
     - Every key, flags included, is the row's key under the schema before the commit or under
       the one after it, and the sweep sees both.
     - fails at 7bada7a with 9 rows at 90 MHz and 2 at 70 MHz keyed under neither, every string
       field 0 and no miss or long flag under the new layout (word 0 taken in the cycle after the
       copy). Passes at 4b924c3 at 90 and 70 MHz, with 38 and 46 rows under the old schema and
       73 and 65 under the new one. ``RTL_PLANT=layout_ready`` (the load taken out of the layout's
       ready) fails it with 7 rows at 90 MHz and 8 at 70 MHz keyed under neither.
   * - ``first_cycle``
     - 3,200 uniform rows with register reads kept in flight. A soft reset of each domain alone in
       mid-traffic (an upload runs across the sdram reset, and twelve reads follow the tx reset's
       write), an rx PLL unlock from a 3 us stop of the forwarded clock, an rx relock from lanes
       corrupted for 10 us, then a core and an sdram reset 150 us into a load. ``+domains``
       selects the resets (``0`` to ``4``, ``r`` for the two rx cases, ``l`` for the loads).
     - At every probed port, section "First-cycle access" below: no transfer in reset, ready in
       the first cycle after every release, every offer in that cycle taken, every reset seen at
       each port behind it, and an offer taken at the ctrl response write and the sdram entry
       write. All rows keyed (duplicates after a tx reset allowed) and each load reads aborted.
     - passes at 13fc968 at 90 and 70 MHz (20 s each). Built from the RTL of 9698a82 it fails 5
       checks, the core row read and the sdram upload read each ready a cycle late after every
       release. ``+plant=access_late`` fails 40 checks and ``+plant=access_stretch`` 7.

First-cycle access
~~~~~~~~~~~~~~~~~~

``tb_top`` probes the handshake at each side of every crossing FIFO (for the loader FIFO, at
the output stage in front of the store). The handshake and pulse crossings carry no transfer that
a port takes and are not probed. A port counts as in reset
while any logic on either side of its handshake is, as that logic receives the reset: through the
core's and the sdram unit's registered copies, and at a FIFO's write side through the
synchronizer that carries its read side's reset (clock and reset plan, section "Clock
crossings", row 35). The first cycle is the first clock of the port with none of these asserted.
In it the probe samples the ready and the valid, and in every cycle of the reset it counts
transfers. A release at a port without room (a full FIFO, or the transmitter's store of 16
responses full) is counted apart and not checked, since the port could not take a word then for
a reason other than the reset. None occurred in the runs. Most ports cannot be offered a
transfer in their first cycle from the pins, because the reset that releases them has flushed the
FIFO behind them, and at those ports only the ready is checked.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - Released by
     - Offer in the first cycle
   * - rx row, request and upload FIFO writes
     - rx reset, and the core, ctrl or sdram reset of the read side
     - None after an rx reset, because the partial frame is rewound and the link trains again.
       At 90 MHz row words after a core reset and upload words after an sdram reset were offered
       and taken.
   * - Core row read
     - core reset (also from a tx reset)
     - None. The core reset flushes the row FIFO, and its write side takes no word until the
       reset has passed the synchronizer and the 2-cycle hold.
   * - Core key write
     - core reset, tx reset or key flush at the read side
     - None, because the core holds no key after its reset.
   * - Core entry read
     - core reset
     - None. The loader's output stage is reset with the core.
   * - sdram upload read
     - sdram reset
     - None, for the reason given for the core row read.
   * - sdram entry write
     - sdram reset, and the core reset of the read side
     - Offered and taken at both resets during a load.
   * - ctrl request read
     - ctrl reset
     - Requests waiting behind a ``SOFT_RESET`` write of bit 4, which the request FIFO keeps
       through the ctrl reset. In the ctrl step of ``first_cycle`` a status read waited so and was
       offered and taken (1 release, offered 1, taken 1, at 90 and 70 MHz, ``tb/top/run.sh
       first_cycle`` at c208eba). The scenario does not require this offer.
   * - ctrl response write
     - ctrl reset, and the tx reset of the read side
     - Offered and taken after the tx reset, a response having waited out the reset.
   * - tx response read
     - tx reset
     - None. The FIFO keeps its words through a tx reset, but the reset stops its write side at
       once, and the response to the ``SOFT_RESET`` write that causes it reaches the read side
       about a tx cycle before the reset (moved 38 ns after its write, 12 ns before the reset,
       at 90 MHz). Every later response waits at the write side.
   * - tx key read
     - tx reset or key flush
     - None. Keys are popped only into key frames, which follow 1,024 training words, so the
       ready is not checked, only transfers in reset.

The tx, core and sdram PLLs all run from ``osc_clk``, so the testbench cannot unlock one of them
alone. Their unlocks reach the same reset synchronizers as the soft resets and are not run.

These checks are not yet written at the top level:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it must show
   * - Protocol cases
     - Every link case of ``tests/cases/protocol`` replayed at the pins. ``status_loss`` and
       ``switch_in_flight`` follow two of them.
   * - Flash access
     - A flash identification sequence through ``FLASH_CONTROL`` and ``FLASH_DATA`` at the pins.
       It runs only in ``tb/ctrl``, and ``flash_timing`` exchanges a single byte at the pins.
   * - Four-state run
     - Reset and 5 us of idle clocks in Icarus with four-state values, with no unknown value on
       any control output or port after reset (``make fourstate``). It runs on the design as Yosys
       elaborates it before mapping, because Icarus 13 does not read the RTL.

Protocol models
---------------

``make model`` (``make -C murphi``) runs the Murphi models with rumur, their C compiled with
``-O2 -mcx16``, outside CI. Each run either passes or is a variant that must fail with a named
error. The protocol models document gives their sizes, what they leave out, their findings and the
runs' figures.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Model
     - Checks
     - Status
   * - ``murphi/link.m`` (runs ``link_lossy``, ``link_duplicate_retransmit``, ``link_flush``,
       ``link_unlock``, ``link_liveness``)
     - Frames, go-back-N both ways, status frames with cumulative credit totals, the admission
       count, loss of lock, core and tx resets and switches with epochs and resume rows. Keys in
       row order, C within the limit, every row keyed, no stuck host.
     - exists
   * - ``murphi/pipeline.m`` (runs ``pipeline``, ``pipeline_deep``)
     - Lanes, port stage, bank arbiters, replay, result port and reorder buffer cycle by cycle:
       context ownership, results in their own slot once, release in order and within 27 cycles,
       one word per return bus, scrub reads granted within 11 cycles through the urgent forced
       read.
     - exists, both passing
   * - Variants that must fail (``link_status_sequenced``, ``link_credit_delta``,
       ``link_rx_fifo_flush``, ``link_epoch_at_rx``, ``pipeline_stale_done``,
       ``pipeline_no_urgent_scrub``, ``pipeline_tight_bound``, ``pipeline_tight_scrub_bound``,
       ``pipeline_no_port_stage``)
     - Each fails with its named error, and ``make -C murphi cases`` writes its trace into
       ``tests/cases/protocol``.
     - exist, each failing as expected. The link case files are current. The pipeline case files
       are from the two-lane model, and the last three variants have none.

CI
--

``.ci/run`` installs what it uses and calls ``make ci``, which must finish in about twenty minutes.
``make ci`` runs the steps below in this order and fails when any of them fails or cannot run.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Step
     - Content
     - Status
   * - ``make lint``
     - Verilator lint of the top level with every RTL file and the ECP5 models, waivers in
       ``flow/lint.vlt``.
     - exists
   * - ``make model-tests``
     - ``python3 -m pytest tests`` with the model on the path.
     - exists
   * - ``make pins``
     - The pin plan check and ``tb/pins/run.sh``.
     - exists
   * - ``make tb-units``
     - ``tb/link``, ``tb/ctrl``, ``tb/sdram``, ``tb/core`` with the stand-in and with the search
       RTL, ``tb/search`` and the search cells.
     - passes at 84effba in 17 min 17 s
   * - ``make tb-top-smoke``
     - The top-level ``smoke`` scenario.
     - exists
   * - ``make pack``
     - ``flow/synth.sh`` (``synth_ecp5`` of the whole design with per-unit counts) and nextpnr
       packing for LFE5U-85F CABGA554.
     - exists
   * - ``make mutants``
     - ``scripts/mutants.py run`` on the committed table ``tests/cases/mutants.tsv``. CI fails
       unless every live row's check fails on its fault. The table holds four live rows, in the
       key packer, the schema check, the loader and the LPF.
     - exists

Full-length runs
----------------

``make results`` runs every result from committed files outside CI: the model tests, the pin
check, the unit testbenches, the top-level scenarios, the protocol models and place and route per
seed. The full-length scenarios are ``full_rate``, ``credits_rate``, ``single_bank``,
``bank_change``, ``one_bank_change``, ``switch`` and ``link_drop``, at the core clock of the
release. As noted under "Top-level scenarios", the target now runs only ``smoke`` of them.

Each run that decides something leaves its figures and a short record in ``runs/``. The records so
far include the out-of-context runs, the routed seeds and the admission runs. ``make results`` makes every
full-length run from a clean checkout, the 70 MHz core's scenarios among them. At the 70 MHz core
it runs ``full_rate``, ``credits_rate``, ``single_bank``, ``bank_change``, ``one_bank_change``,
``smoke``, ``switch``, ``full_rate_scrub``, ``polling_10``, ``polling_20``, the two 12-read
scenarios, the five batched-host scenarios, ``switch_key_edge``, ``first_cycle``, the three
injection scenarios, ``schema_ctrl_reset``, ``address_decode``, ``flash_timing``,
``epoch_at_header``, ``ctrl_reset_queue``, ``status_spacing``, ``relock_count``,
``schema_copy_race``, ``load_reset_sweep`` and ``load_reset_done``.

Release checks
--------------

A release is made for grade 8 and for grade 7 separately, from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 46 14

   * - Check
     - Passes when
     - Status
   * - Full-length runs
     - Every run above passes at the release's core clock.
     - at b35ce98 and 90 MHz ``one_bank_change`` fails and the rest pass (section "Top-level
       scenarios"), not from a clean checkout
   * - Place and route (``make pnr``, ``flow/pnr.sh`` per seed)
     - nextpnr meets every clock, hold included, on the committed seed and on at least one of
       three others, all four reported, with no allow-fail or allow-unconstrained option.
     - fails: ``make pnr SEEDS="1 2 3"`` at 471799b routes all three seeds with router1, and on
       each the core (58.84 to 59.15 MHz against 90) and sdram clocks (53.85 to 60.36 MHz against
       125) miss while rx, tx and ctrl meet; hold is not checked by this flow (run record "Whole design,
       sixth place and route")
   * - Pins
     - Every port has its ball and I/O standard.
     - exists (``tb/pins/run.sh``)
   * - Clock crossings
     - Every crossing of the clock and reset plan is found, synchronized and within its bound in
       the routed full design (``tb/pins/check_crossings.py`` from ``flow/pnr.sh``).
     - fails on the routed design: 715 crossing inputs in three hand-built crossings and bound M of
       two FIFOs whose write clocks miss their targets. Passes on the pin-check design, and
       ``tb/pins/check_cases.sh`` shows every rule rejecting a hand-made bad crossing
   * - Interface timing
     - Each external interface meets its budget with its assumed figures marked.
     - exists, by hand from *assumed* I/O figures. Every SDRAM path keeps at least 0.5 ns at
       grades 8 and 7 with the pin clock at 3.25 ns, the least being the read hold at grade 8
       (0.75 ns) and the read setup at grade 7 (0.85 ns); ``tb/sdram`` reproduces them
   * - Line coverage
     - The top-level testbench covers at least 90% of the RTL lines (``COVERAGE=1 tb/top/run.sh``).
     - 96.1% of 1,271 lines over the scenarios and 92.8% from ``smoke`` alone at 7e8a792, not
       repeated since
   * - Netlist smoke
     - ``smoke`` passes on the synthesized netlist (``make netlist-smoke``), with models of the
       mapped cells checked by ``make netlist-cells``. Probes of internal handshakes that the
       netlist lacks are not made.
     - passes on the netlists of the RTL of b35ce98, 28388de and 8a9221f (with ``-nowidelut``);
       a planted fault in the block RAM model fails 17 checks
   * - Routed netlist smoke
     - ``smoke`` passes on the netlist that nextpnr writes after routing (``make netlist-routed
       ROUTED=build/pnr/grade8-seed1/routed.json``), with the packed-cell models of section
       "Routed netlist".
     - passes on the seed-1 routed netlist of 4db1b66 with the testbench of 13a418b; the logic
       cell model planted with its LUT inputs reversed fails. Not yet run on a release netlist
   * - Four-state run
     - No unknown output or listed control line after reset in Icarus (``make fourstate``), on
       the elaborated design rather than the RTL.
     - passes on the RTL of b35ce98, 28388de, b3039c4 and 8a9221f; an output register planted
       without its reset is caught
   * - Bitstream
     - ``ecppack`` packs the routed design (the last step of ``flow/pnr.sh``).
     - packs for the routed designs, with their clocks missed

Routed netlist
--------------

``tb/netlist/routed_smoke.sh`` turns ``routed.json`` into Verilog with Yosys (``read_json``,
``write_verilog``) and builds ``tb_top`` around it with ``+define+NETLIST``, as for the
synthesized netlist. Yosys keeps every parameter of the packed cells. The dotted IOLOGIC names
(``DELAY.DEL_VALUE``, ``FF.REGSET``) reach the models as escaped identifiers, and the space that
nextpnr appends to a string that reads as a number (``CEMUX "1 "``) is dropped on reading. nextpnr
writes no top-level ports, so each port is rebuilt from the pad net of its TRELLIS_IO, which the
packer names after the port bit. A net keeps one of its names, so a probe of ``tb_top`` whose name
was lost (``rst_ctrl`` at 4db1b66) is taken from the cell that drives it.

A packed cell uses its own model in ``sim/ecp5/routed/`` where its pins or parameters differ from
the synthesis primitive of the same name, and the primitive model otherwise (EHXPLLL, ECLKSYNCB,
CLKDIVF). IOLOGIC and SIOLOGIC contain the IDDR71B, ODDR71B, ODDRX1F and DELAYF models of the RTL
run, so both runs see the same gearing. The script stops with a message naming the cell when a
cell type has no model, when a LUT depends on an open input, or when an I/O logic mode other than
those below is used, because the behaviour of those cases has not been established. A model that
meets a setting it does not cover stops the Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Cell
     - Behaviour
     - Established from
   * - TRELLIS_COMB
     - LUT4 on {D, C, B, A}. A CCU2 half adds its LUT4 to the carry, and with ``CCU2_INJECT1
       "YES"`` only passes the carry on. A DPRAM half reads its 16 bits as a LUT and writes LUT
       bit {WAD0, WAD2, WAD1, WAD3}. OFX muxes F and F1 in slice half K0 and FXA and FXB in K1.
       Open A to D inputs are high.
     - nextpnr-ecp5 packer (LUT, carry, distributed RAM and wide mux packing, carry tie-offs)
   * - TRELLIS_RAMW
     - WADO0 to WADO3 are D0, B0, C0, A0, and WDO0 to WDO3 are C1, A1, D1, B1.
     - nextpnr-ecp5 timing arcs of the cell
   * - TRELLIS_FF
     - SD "1" takes DI and SD "0" takes M. An open LSR is inactive.
     - nextpnr-ecp5 packer (flip-flop packing, constant tie-offs)
   * - DP16KD
     - An open clock, enable, reset or select pin is high, INV marks one tied low, and a tied data
       or address pin has its ``MUX`` set to 0 or 1.
     - nextpnr-ecp5 packer (constant tie-offs)
   * - TRELLIS_IO
     - The pad drives IOLDO when a ``DATAMUX`` selects it and I otherwise, and T high turns it off.
     - nextpnr-ecp5 packer (I/O and I/O logic packing)
   * - IOLOGIC
     - IDDR71 with its input delay, and ODDR71.
     - nextpnr-ecp5 packer (I/O logic packing)
   * - SIOLOGIC
     - Input, output and tristate flops, and ODDRX1.
     - nextpnr-ecp5 packer (I/O logic packing)
   * - DCCA, TRELLIS_ECLKBUF, USRMCLK
     - A global buffer with CE open is enabled; the edge clock buffer is a wire.
     - nextpnr-ecp5 global and edge clock insertion

``routed_smoke.sh --plant`` builds the same bench with the LUT inputs of every logic cell read in
reverse order, and the smoke run must then fail. Its results go to ``build/netlist_routed/planted``.

The run is without delays and reads the cell connections that nextpnr wrote. The LUT input
permutation that the router applies (``arch.disable_router_lutperm`` is 0) lives only in the
bitstream and is not checked, nor is the bitstream itself. DP16KD data pins that synthesis left
undefined read 0. The IDDRX1 half of SIOLOGIC, the DQS gearing and the output delay are not
modelled, and the script refuses netlists that use them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Build
     - Peak memory
     - Result
   * - Synthesized netlist, last ``make netlist-smoke``
     - 28 min 59 s
     - 3.6 GB
     - passes
   * - Routed netlist of 4db1b66 seed 1, 111,907 cells, ``make netlist-routed``
     - 19 min 33 s
     - 5.5 GB
     - passes, 300 of 300 keys, worst latency 2.38 us, 815 us simulated in 42 s
   * - Routed netlist, ``routed_smoke.sh --plant``
     - 19 min 3 s
     - 5.4 GB
     - fails 13 checks, the link never locks (``timed out waiting for lock``)

Both routed builds ran at ``-j 4`` beside other work on the machine, and the planted one ran its
failing scenario to the end of its register timeouts (19.9 ms simulated in 982 s).
