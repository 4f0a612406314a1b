Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Each row below is a fault that was shown with a failing case. Rows 1 to 11 come from that
review, rows 12 to 16 from a second reading of the plan against the requirements, rows 17 to 23 were
found while the specification and the interface document were written, rows 24 and 25 by the
protocol models, row 26 while the grade-7 settings were checked, and rows 27 to 46 during
integration of the RTL. Rows 47 to 51 come from a review of the change to the search loop, rows 52
to 56 from a review of the paced admission rule and its first top-level runs, rows 57 to 63
from faults found in the RTL and the flow while the design was closed, rows 64 to 68 from a
review of the transmit status pacing, rows 69 to 74 from a review of the busiest-bank
admission gate, and row 75 from a fault found while the reset scenarios were written.

The covering tests are named as they exist in the repository: pytest tests under ``tests``, unit
testbench targets (``make -C tb/link resets`` and so on, ``tb/core`` for ``tb/core/run_tests.sh``),
top-level scenarios of ``tb/top/run.sh`` and the Murphi runs of ``make model``. The last column
gives the result at commit 1f7d721 wherever the covering test is part of its release run, and names
the commit of any other result. Results at earlier commits are kept where they show the fault before
its fix. A top-level run at a named commit (``RTL_FROM``) takes the RTL and simulation models of that
commit and the testbench of the working tree at the time of the run.

The release run of 1f7d721 is ``make results``, started on a tree with no local changes and an
empty build folder. Its model tests (``make model-tests``) gave 348 passed and 8 expected failures,
every one of them strict. Its Murphi runs (``make model``, 1,768 s) passed all 8 runs, and each of
the 12 variants failed with its named error. The unit testbenches (``make tb-units``, 1,493 s)
passed, ``tb/core`` with 37 of 37 cases on each search core, ``tb/ctrl`` with 13,569 checks and the
search cells with every plant caught. The top-level scenarios passed 35 of 35 at the 90 MHz core
(``make tb-top-all``) and 17 of 17 at the 70 MHz core (``CORE_MHZ=70``). ``make pins``, ``make
pack``, ``make mutants`` (4 of 4 faults caught), the four-state run and the line coverage of
``smoke`` (95.9% of 2,185 lines) passed as well. The place and route of its four seeds and the
resources per unit of the routed design come from the run record runs/2026-12-24-release-1.1.md,
and the rows that need them say so.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 25 22 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - State
   * - 1
     - Credits in transit were counted against 3.5 us of completions. The loop outside the card
       adds 0.7 to 1.2 us, so at 16M rows/s the window shrank on every loop and settled at the
       floor (about 2M rows/s). At a cold start the floor of 7 rows could never fill an 8-row
       frame.
     - high
     - The window spans T_w plus ``LINK_RTT``, a fixed register value for the link's own round trip.
       Row frames carry 1 to 8 rows and the floor is 8.
     - ``tests/test_admission.py`` (``test_window_table``, ``test_limit_table``), ``tb/core`` with
       ``+idle_check``, tb/top ``credits_rate`` (cold start, then the turnaround swept over 0.7 to
       1.2 us).
     - At 1f7d721 ``credits_rate`` passes. The host holds 8 credits before any row, and the rate is
       17.15M, 17.15M and 17.12M rows/s at 0.7, 0.95 and 1.2 us with the worst row at 2.715 us at 90
       MHz, and 16.83M, 16.82M and 16.88M rows/s with the worst row at 3.583 us at 70 MHz.
       ``tests/test_admission.py`` and ``tb/core`` pass.
   * - 2
     - The 32:1 bank-to-lane return path costs about 17 LUT4s a bit, about 26,000 LUTs for 12
       lanes of 128 bits. With 32 SECDED decoders, lanes and banks came to about 50,000 LUTs
       against 34,500.
     - high
     - Decoding moved into the 12 lanes, scrub reads pass through a lane, and the return path has its
       own budget line. A return path shared by groups of eight banks is the fallback.
     - ``flow/ooc_search.sh`` and its run records ``runs/2026-12-21-search-ooc-1.md`` to ``-3.md``,
       ``make synth`` for the whole design.
     - At 1f7d721 ``make synth`` puts the store at 11,209 LUT4, 4,800 PFUMX, 2,256 L6MUX21 and 128
       DP16KD and the lanes at 22,853 LUT4, in a design of 57,809 LUT4 (``-nowidelut``), and ``make
       pack`` reports 70,935 of 83,640 LUT4s (84%). Routed on seed 1 of 1f7d721 the lanes take
       29,943 LUT4 and the store 11,209 in 73,697 (``unit-resources``,
       runs/2026-12-24-release-1.1.md). The full
       path had measured 27,996 LUT4 (run 3, 1c7c700), and with the lanes at 2.2 times their
       estimate the design did not fit, which is why the shared path of four buses per group
       (95675e9) is built.
   * - 3
     - The string field was 2r + 1 or 2p, one bit wider than needed. Four nullable strings of
       4,095-entry dictionaries with 76 bits of integers need 128 bits but took 132, and the
       schema was refused.
     - high
     - The field is r or p in the fewest bits that hold m + 1 values, with a miss flag. The bytewise
       sort is exact for rows without a miss or long flag and exact up to stated ties otherwise.
     - ``tests/test_keys.py`` (``test_random_table_sort``, ``test_absent_values_tie``,
       ``test_strings_edge_table``), ``tests/test_cases.py``
       (``test_two_absent_values_share_an_insertion_point``), ``tests/test_schema.py``
       (``test_exactly_128_bits_accepted``).
     - Pass at 1f7d721.
   * - 4
     - Descending inverted the null bit too, so NULLS LAST on a descending column put nulls first.
     - medium
     - Only the value bits are inverted. The null bit follows the null order.
     - ``tests/test_keys.py`` (``test_direction_and_null_order``, all four combinations).
     - Passes at 1f7d721.
   * - 5
     - The 100 us relock assumed the rx PLL stays locked. With the forwarded clock stopped the PLL
       must lock again, which takes far longer (15 ms recalled, not confirmed).
     - high
     - None for the stopped clock. The PLL lock time is the external figure and is kept, with the
       arithmetic in the clock and reset plan, section "Relock". The clock must keep running while the
       link retrains, and that case meets 100 us.
     - ``make -C tb/link drop`` and ``stop``, tb/top ``link_drop`` (100 us checked with the clock
       running, the stopped-clock time reported).
     - ``link_drop`` passes at 1f7d721. With the clock running the link relocked 0.856 us and the
       first resent row was keyed 3.161 us after the corruption ended, and after the 10 us stop it
       relocked in 21.158 us on the lock time of the PLL model, an assumed figure. ``tb/link``
       ``drop`` (first row frame acknowledged 3.289 us after the drop began) and ``stop`` pass. The
       stopped-clock case stays open, because its time rests on the rx PLL lock time (15 ms
       recalled), which no simulation can confirm and which has not been checked against the data
       sheet (specification, section "Open limits").
   * - 6
     - The top table had no resources. Five levels at one lookup a cycle need five read ports and
       compares.
     - medium
     - Levels 0 to 2 sit in LUT RAM and levels 3 and 4 in 8 EBRs, as their own unit, estimated at
       3,800 to 4,500 LUTs with the check bits of row 15.
     - ``make -C tb/search table``, ``make synth`` (per-unit counts).
     - At 1f7d721 ``tb/search`` ``table`` passes (512 results), and ``make synth`` puts the unit at
       3,581 LUT4, 7,002 flops, 435 CCU2C, 105 LUT RAM cells and 8 DP16KD. Routed on seed 1 of 1f7d721 it
       takes 5,241 LUT4, 7,002 flops and 8 EBRs (``unit-resources``,
       runs/2026-12-24-release-1.1.md).
   * - 7
     - An rx reset emptied the row FIFO with rows of an acknowledged frame in it, and key records
       carried no row number, so later keys were paired with the wrong rows. A core reset during a
       load left old words with valid check bits.
     - high
     - An rx reset closes the FIFO's write side at a frame boundary and the core drains what was
       acknowledged. Key frames carry the row of their first record. A load that meets a core or sdram
       reset is aborted and the store is marked invalid.
     - ``tb/core`` with ``+reset_after``, ``make -C tb/link resets``, ``tests/test_keys.py``
       (``test_store_invalid``), the Murphi run ``link_rx_fifo_flush`` and
       ``tests/cases/protocol/link_rx_fifo_flush.txt``, tb/top ``rx_reset_after_ack``, ``resets``
       and ``load_resets``.
     - At 1f7d721 ``rx_reset_after_ack`` (3 rx resets, 56 rows drained during them), ``resets`` and
       ``load_resets`` pass, and so do ``tb/core``, ``tb/link`` ``resets`` and
       ``test_store_invalid``. ``link_rx_fifo_flush`` fails as expected (row number out of
       sequence).
   * - 8
     - The 128-bit check ran when the schema was written, but string widths followed the image. A
       switch from 1,000-entry to 8,000-entry dictionaries overflowed the key.
     - high
     - Each string column declares its maximum dictionary size, which sets its width. A switch to an
       image with a larger dictionary is refused and the old image stays.
     - ``tests/test_schema.py`` (``test_switch_over_declared_size_refused``,
       ``test_refused_switch_keeps_the_old_image``,
       ``test_oversized_dictionary_never_spills_into_the_next_field``), ``make -C tb/sdram run``,
       tb/top ``switch`` (its second switch is refused).
     - At 1f7d721 the model tests, ``tb/sdram`` and ``switch`` pass. The second switch of ``switch``
       reads refused (``IMAGE_SWITCH`` 0x201) 3.1 us after its write, with image 1 still active.
   * - 9
     - The scrubber rewrote top-table copies from any word, so an uncorrectable root became an
       unflagged copy. A scrub read racing a load could leave the old image's word in the table.
     - medium
     - Copies are refreshed only from clean or corrected words. A copy whose source was uncorrectable
       is marked and flags every row that passes it. The scrubber stops during a load.
     - ``tests/test_errors.py`` (``test_bank_error_under_a_copy_waits_for_the_scrub``,
       ``test_scrub_repairs_single_errors``, ``test_key_flags_uncorrectable``), ``make -C tb/search
       test``, tb/top ``errors`` and ``scrub``.
     - At 1f7d721 the model tests, ``tb/search``, ``errors`` and ``scrub`` pass. In ``scrub`` the
       rows are flagged from row 1,171, where the root's copy is marked, and the corrected counter
       rises from 0 to 2.
   * - 10
     - Schema and mapping lived only in the 50 MHz register file, so a ctrl reset in the
       single-bank run put the XOR mapping back under the core.
     - medium
     - The core keeps its own copies, loaded only with no rows in flight and kept through a ctrl
       reset.
     - tb/top ``single_bank`` (a ctrl reset in mid-run) and ``resets``.
     - At 1f7d721 ``single_bank`` and ``resets`` pass. After the ctrl reset of ``single_bank`` the
       register ``MAPPING`` reads its reset value 0, while the keys show that the core kept block
       mapping.
   * - 11
     - After a sudden fall in service rate, rows already credited wait behind a full window
       (56 rows at 7.8M rows/s finish after about 5.3 us).
     - medium
     - Credits already granted cannot be recalled. Under block mapping the admission cap bounds the
       case within 4 us. Under the XOR hash the transient bound is stated in the specification (up to
       13.1 us at 90 MHz) and listed as an open limit.
     - Closed-loop model cases in ``tests/cases/admission.jsonl``, tb/top ``one_bank_change`` (the
       transient against 13.1 us, steady rows against 4 us).
     - At 1f7d721 ``one_bank_change`` passes. The rows credited before the change finish within
       5.497 us at 90 MHz and 7.958 us at 70 MHz, inside 13.1 us, and no steady row is over 4 us
       (row 37). The model cases pass. The transient bound itself stays an open limit under the XOR
       hash (specification, section "Open limits").
   * - 12
     - A status frame lost at start-up took its 4 credits with it. The card counted them as unused
       and granted no more, and the link hung.
     - high
     - Status frames are not sequenced and carry the cumulative credit total of the epoch, so the
       next good one restores what a lost one carried.
     - ``tests/test_admission.py`` (``test_host_credit_table``), the Murphi variants
       ``link_status_sequenced`` and ``link_credit_delta`` with their cases in
       ``tests/cases/protocol``, tb/top ``status_loss``.
     - At 1f7d721 ``status_loss`` passes with four status frames lost and ``test_host_credit_table``
       passes. ``link_status_sequenced`` and ``link_credit_delta`` fail as expected (no progress
       across repeated timeouts).
   * - 13
     - A measured credit round trip included the time credits wait in a slow host, so unused credits
       grew without limit and a later burst overran the 128 reorder slots.
     - high
     - ``LINK_RTT`` is a fixed register value that excludes host waiting, and the limit never exceeds
       112.
     - Closed-loop model case "host at 10M rows/s" in ``tests/cases/admission.jsonl``, tb/top
       ``slow_host_burst``.
     - At 1f7d721 the model case and ``slow_host_burst`` pass (largest C 78, worst 2.841 us).
   * - 14
     - Under block mapping, rows that need no bank reads opened a 72-row window, and a change to rows
       with 16 reads of one bank left the last one 8 us in the card.
     - high
     - ``ADMISSION_CAP`` limits rows plus unused credits under block mapping, 5 at 90 MHz and 3 at
       70 MHz for the worst row of 36 reads in one bank. Under the XOR hash no cap carries uniform keys
       at 16M rows/s and bounds the worst stream at 4 us (row 11).
     - ``tb/core`` with ``+cap``, tb/top ``single_bank`` and ``bank_change``.
     - At 1f7d721 ``single_bank`` and ``bank_change`` pass with the cap of 12 for the 511-entry
       dictionary at 90 MHz (3.60M rows/s, worst 2.757 us, and 6.02M and 3.15M rows/s, worst 2.491
       us) and with the cap of 8 at 70 MHz (2.77M rows/s, worst 3.305 us, and 3.73M and 2.65M
       rows/s, worst 2.798 us). ``tb/core`` passes its cases with caps of 5 and 20 on uniform
       tables. No scenario has been written for a 16,383-entry dictionary under block mapping, so
       the caps of 5 and 3 rest on the derivation in the specification, section "Cap under block
       mapping".
   * - 15
     - Top-table copies had no check bits, so one upset in a root copy gave wrong insertion points
       with false misses and no flag until the scrubber came round.
     - high
     - Every copy keeps its 9 check bits and every level corrects or flags like a bank read,
       pipelined at one lookup a cycle. Injection can target a copy.
     - ``tests/test_errors.py`` (``test_single_table_error_corrected``,
       ``test_double_table_error_ends_lookup``), ``make -C tb/search test``, tb/top ``errors``.
     - At 1f7d721 the model tests, ``tb/search`` and ``errors`` pass. In ``errors`` the card counts
       844 corrected and 445 uncorrectable reads, and every key matches the model's.
   * - 16
     - A core reset lost about 48 rows of acknowledged frames with no report, and the credit count
       was left wrong.
     - high
     - A core or tx reset starts a new epoch with a resume row, and the host resends from it under the
       original row numbers.
     - ``tb/core`` with ``+reset_after``, ``make -C tb/link resets``, the Murphi run ``link_flush``,
       tb/top ``resets``.
     - At 1f7d721 ``resets``, ``tb/core`` and ``tb/link`` ``resets`` pass, and so does the Murphi
       run ``link_flush``.
   * - 17
     - The completion window is counted from keys released in the core, but the 4 us bound ends at
       the transmit pins. With ``LINK_RTT`` equal to the whole credit round trip, a load that holds
       the limit keeps rows up to 4.7 us from arrival to key.
     - medium
     - ``LINK_RTT`` is set to the outbound part of the loop less 0.5 us (specification, section
       "Credit loop"). No RTL change.
     - tb/top ``credits_rate``, ``single_bank`` and ``one_bank_change`` (worst latency at the pins).
     - At 1f7d721 every row of ``credits_rate`` and ``single_bank`` and every steady one-bank row of
       ``one_bank_change`` is within 4 us at the pins, the worst at 2.715, 2.757 and 2.906 us at 90
       MHz and at 3.583, 3.305 and 3.460 us at 70 MHz. The one-bank load no longer runs over (row
       37).
   * - 18
     - A schema committed with a declared size below the active dictionary's size made a rank
       overflow its field, because the size check ran only at a switch.
     - high
     - The commit is refused (read-back status 2) while a valid image holds a larger dictionary for a
       string column. The loader reports the active image's sizes to the register file.
     - ``tests/test_schema.py`` (``test_commit_refused_below_the_loaded_dictionary``),
       ``make -C tb/ctrl run``, ``make -C tb/sdram run``, tb/top ``schema_commit``.
     - At 1f7d721 the model tests, ``tb/ctrl`` (13,569 checks), ``tb/sdram`` and ``schema_commit``
       pass. The commit declaring 100 entries reads result 2 (``SCHEMA_COMMIT`` 0x2b02).
   * - 19
     - If a tx reset emptied the replay buffer while numbering went on from the last frame sent, the
       host would wait for a frame that no replay can supply, and the link would hang.
     - high
     - The replay buffer and the sequence numbers survive a tx reset, and unacknowledged frames are
       sent again. Keys of rows after the resume row can then arrive twice, and the host drops the
       second one.
     - ``make -C tb/link resets``, the Murphi run ``link_flush``, tb/top ``resets``.
     - At 1f7d721 ``resets``, ``tb/link`` ``resets`` and the Murphi run ``link_flush`` pass.
   * - 20
     - A scrub or injection write to a bank in the cycle of a read of the same word gives undefined
       read data in a pseudo-dual-port EBR, which can look like an uncorrectable error.
     - medium
     - The write takes the bank's read slot, so no read is granted to that bank in that cycle.
     - ``make -C tb/search store``, which drives the store's write port directly. One word is read
       with its bank stage a cycle before, in and a cycle after the write of that word, from lane 4
       and as a forced read from lane 0, and the random run checks the write slot in every cycle.
       Scrub, injection and load writes all reach the banks through this port from ``search_write``,
       which is not in the test. ``store-planted`` (``write_slot``, ``write_late``).
     - Passes at 1f7d721 (seed 1, 11,534 requests blocked by 36,777 bank writes, and the directed
       read held in the cycle of its write and replayed). ``store-planted`` is not part of ``make
       tb-units`` and last caught every fault at c4ed0b8.
   * - 21
     - The marker word's byte 0 is 0x1E, a row frame type with count 14. A locked receiver that still
       gets training blocks would start a frame on it.
     - low
     - A word starts a frame only if its count is legal for its type.
     - ``tests/test_link.py`` (``test_parse_words_skips_idle_and_training``), ``make -C tb/link
       test``.
     - Pass at 1f7d721, ``tb/link`` ``test`` included.
   * - 22
     - The plan's latency budget gave the transmit side 0.40 us. A key can wait for a key frame in
       progress, a status frame and its own 8-record frame, 51 tx words or 0.60 us.
     - low
     - The budget is recomputed in the specification, section "Latency".
     - tb/top ``full_rate`` (worst latency reported).
     - At 1f7d721 ``full_rate`` passes at 17.06M rows/s with the worst row at 2.892 us, and at
       16.69M rows/s and 3.800 us at 70 MHz.
   * - 23
     - While a load holds the SDRAM for 0.55 ms, upload frames fill the upload FIFO, and a frame that
       cannot be stored would be acknowledged and lost.
     - low
     - An upload frame that does not fit is discarded unacknowledged with a retransmit request, and the
       host resends it.
     - tb/top ``switch_during_upload`` (uploads paced under 400 MB/s, resends reported).
     - At 1f7d721 ``switch_during_upload`` passes. The switch written with 473 of 512 upload frames
       still to send took 545.3 us, and the switch after it 539.8 us.
   * - 24
     - The epoch of a row was compared only as its frame arrived. Rows already in the row FIFO when an
       image switch starts were then taken in the new epoch and keyed with the new image.
     - high
     - Every row keeps its frame's epoch through the row FIFO, and the parser drops a row whose epoch
       is no longer current (row 30 for the RTL).
     - The Murphi variant ``link_epoch_at_rx`` and ``tests/cases/protocol/link_epoch_at_rx.txt``,
       tb/top ``switch_in_flight``.
     - At 1f7d721 ``switch_in_flight`` passes (the switch written with 1,043 rows sent and 1,000
       keyed), and ``link_epoch_at_rx`` fails as expected (row accepted during a switch).
   * - 25
     - Done bits left from a slot's previous row released the new row before its lookup returned,
       and the slot was given away while the old lookup still held a context.
     - high
     - A slot's done bits are set or cleared when it is allocated.
     - The Murphi variant ``pipeline_stale_done`` and ``tests/cases/protocol/pipeline_stale_done.txt``.
       A reorder buffer test that replays the case: not yet written.
     - The RTL is not checked against the case. At 1f7d721 ``pipeline_stale_done`` fails as expected
       (lookup already owns a context), but its case file comes from the two-lane model, and no
       testbench has been written that replays it on the reorder buffer.
   * - 26
     - The window is counted in core cycles (315 at 90 MHz). A grade-7 build that changes only the
       core PLL to 70 MHz keeps 315 cycles, 4.5 us, and a load that holds the limit then keeps rows
       1 us longer than the bound allows.
     - medium
     - The window is the top-level parameter ``WINDOW_NS``, converted to core cycles from the core PLL
       setting (commits 2b3de64 and c2183b3).
     - tb/top ``credits_rate`` and ``single_bank`` at the grade-7 core clock (``CORE_MHZ=70``, the
       70 MHz set of ``make results``).
     - At 1f7d721 the 70 MHz build converts the window to 258 core cycles plus ``LINK_RTT``, against
       290 at 90 MHz, which is 1,600 ns plus 146 cycles at each clock. ``credits_rate`` passes at 70
       MHz at 16.83M, 16.82M and 16.88M rows/s at 0.7, 0.95 and 1.2 us with the worst row at 3.583
       us, and ``single_bank`` with the cap of 8 at 2.77M rows/s, worst row 3.305 us.
   * - 27
     - A tx reset also reset the serializer of the forwarded clock lane, so the clock to the host
       stopped for the length of the reset.
     - high
     - The transmit serializers are reset only while the tx PLL is out of lock, through the new input
       ``tx_pll_locked`` (commits 9d7bed4 and 6dd3481).
     - ``make -C tb/link resets`` (the clock lane checked for pauses), tb/top ``resets``.
     - At 1f7d721 ``resets`` and ``tb/link`` ``resets`` pass, with the clock lane checked for
       pauses.
   * - 28
     - A core reset cleared the store, the descriptor and the top-table marks, so every key after it
       carried the store-invalid flag although no load was running.
     - high
     - The store, descriptor, mapping and top-table marks are kept through a core reset, and only a
       load in progress is aborted (commit 4575ac7).
     - ``make -C tb/search test`` (resets in traffic and in a load), tb/top ``resets`` and
       ``load_resets``.
     - At 1f7d721 ``tb/search`` (resets in traffic and in a load), ``resets`` and ``load_resets``
       pass. ``resets`` had failed at 9b37000, 9d7bed4 and 49d9fe8 with 1,993 to 1,997 keys flagged
       store invalid.
   * - 29
     - A load_done right after the last write dropped entry 16,383, the root of a 4,096-entry
       dictionary that ends there.
     - high
     - The load decision is carried down the write pipeline, and the store becomes valid once the last
       write has landed (commit 4575ac7).
     - ``make -C tb/search test`` (case ``filled``, end-of-dictionary lookups).
     - At 1f7d721 ``tb/search`` passes, the case ``filled`` included. It fails on the RTL before
       4575ac7 (commit message).
   * - 30
     - Rows of an old epoch left in the row FIFO at a switch were parsed in the new epoch, because the
       RTL row FIFO did not carry the epoch.
     - high
     - ``link_rx`` writes the frame's epoch into word 0 of every row, and the parser drops a row whose
       word-0 epoch is not the core's own (commits fb7d540 and 5223a82).
     - ``tb/core`` (two live switches with old-epoch rows behind them), ``make -C tb/link all``
       (bits 139:136 equal over the four words of a row, commit 12364b6), tb/top ``switch_in_flight``.
     - At 1f7d721 ``tb/core`` (37 of 37 cases with each search core), ``tb/link`` and
       ``switch_in_flight`` pass.
   * - 31
     - An image switch flushed the key FIFO, so keys of rows parsed before the switch were lost
       while the host counted them as sent.
     - high
     - ``link_tx`` flushes the key FIFO only for a core or tx flush. The keys of rows parsed before a
       switch are charged to the old epoch, and the resume row follows the last framed key until the
       epoch's first credit (commits 5223a82 and 9d7bed4).
     - ``make -C tb/link switch`` (switches with keys in flight and idle), ``tb/core``, tb/top
       ``switch_in_flight`` (resume row taken with the first credit, commit 562ce10).
     - At 1f7d721 ``tb/link`` ``switch``, ``tb/core`` and ``switch_in_flight`` pass.
       ``switch_in_flight`` had failed at 9b37000 and 9d7bed4.
   * - 32
     - A switch reported the old epoch's credit total for one cycle, because the credit settle count
       was not restarted at every epoch start.
     - medium
     - The settle count restarts at every epoch start (commit 9d7bed4).
     - ``make -C tb/link switch``.
     - At 1f7d721 ``tb/link`` ``switch`` passes. It fails with the fix undone (9d7bed4, commit
       message).
   * - 33
     - A load cut short by an sdram reset left the core in its loading state, so credits never
       resumed, and an idle sdram reset started an epoch.
     - high
     - The loader sends a load abort marker through the loader FIFO, the core leaves its loading state
       on ``load_abort`` with the store invalid, and the loader's start toggle survives an sdram reset
       (commits 8478916, d39611b and 82a8858).
     - ``tb/core`` (a load aborted after 700 entries), ``make -C tb/sdram run`` and ``mutants``, tb/top
       ``load_resets``.
     - At 1f7d721 ``tb/core`` (a load aborted after 700 entries), ``tb/sdram`` ``run`` and
       ``mutants`` (12 of 12 faults caught, ``abort_ignored`` and ``abort_lost`` among them) and
       ``load_resets`` pass. After each abort in ``load_resets`` ``IMAGE_SWITCH`` reads aborted
       (0x401) and ``STATUS`` store invalid.
   * - 34
     - The SDRAM command, mask and data flops could not be packed into their I/O cells. Yosys merged
       the chip-select flop with another, the four mask flops were merged, the chip select's
       asynchronous set could not share a pair's set/reset with an address flop, and the data pins'
       input flops needed a second clock in cells that hold the output flops.
     - high
     - Every SDRAM pin process is kept as written, the mask flops are kept apart, and the pin flops
       are reset through their data input (commits 03dbb2c, 2d83294 and 9960a9d). Read data, taken
       in fabric flops on the 180 degree pin clock at 4af5677, is now taken by the data pins' input
       registers on CLKOP, the clock of their output registers, so each cell has one clock.
     - ``make pins`` at grades 8 and 7. Its pin-check design drives the SDRAM pins from the
       controller, and ``check_pins`` fails unless every command, address and mask pin has its
       output register and every data pin both registers in its I/O cell on the sdram PLL's CLKOP.
       ``make pack`` for the whole design.
     - At 1f7d721 ``make pins`` passes at grades 8 and 7. ``check_pins`` finds 55 output and 32
       input registers of the SDRAM pins in their I/O cells on CLKOP, and the pin clocks on CLKOS
       3.250 ns after CLKOP. ``make pack`` packs the whole design (70,935 LUT4s and 48,038 flops).
       At 6722202 ``check_pins`` reported 32 problems with the capture on the falling edge and 32
       with the capture flops not marked ``syn_useioff``. The grade-7 read setup margin is 0.85 ns
       by hand with the pin clock at 3.25 ns, against 0.1 ns at 180 degrees.
   * - 35
     - The SDRAM model applied the CAS latency one cycle late against the data sheet, where read
       data is valid tAC after edge n + CL - 1 and held until tOH after edge n + CL. The controller's
       read delay was set to match the model, so on a real part every read would have been taken
       one word late.
     - high
     - The model drives each word only inside the data sheet's window and leaves the bus unknown
       outside it. The controller derives ``READ_DELAY`` from ``CAS_LATENCY`` (three cycles to the
       pin register, CL, one cycle of round trip and the ``read_data`` register, still 8). The SDRAM
       and top-level testbenches delay the SDRAM pins and the read data by board delays (external
       timing budgets, section "Read capture").
     - ``make -C tb/sdram model`` (``tb_sdram_model``, the read window against the data sheet),
       ``make -C tb/sdram run`` at the board corners of grades 8 and 7, ``mutants`` (``capture_early``
       and ``capture_late``), tb/top ``smoke`` and ``switch``.
     - At 1f7d721 ``tb_sdram_model`` passes 138 checks, ``tb_sdram`` passes 19,216 checks with
       585,249 read words timed at the pads at each of the four board corners, a round trip of 5.7
       ns at grade 7 fails on the read setup as it must, ``mutants`` catches 12 of 12 faults,
       ``capture_early`` and ``capture_late`` among them, and ``smoke`` and ``switch`` pass. At
       6722202 the model testbench failed 82 of its 134 checks on the former model, 79 on a model
       one cycle early and 12 on one with tAC 4.0 ns. Setup and hold at the input registers rest on
       the hand budget only.
   * - 36
     - One key packer taking a row every 4 cycles, which replaced the four packers, could not keep up
       above 4.55 core cycles a key, so ``full_rate`` failed on latency.
     - high
     - The packer places two string columns a cycle and takes a row every 2 cycles (commit 1349020),
       and reads the reorder buffer's release register directly, so a key leaves 5 cycles after its
       release (commit 9b37000).
     - tb/top ``full_rate`` and ``credits_rate``, ``tb/core`` with ``+stage_report=1``.
     - At 1f7d721 ``full_rate`` passes at 17.06M rows/s, worst row 2.892 us, and ``credits_rate``
       and ``tb/core`` pass.
   * - 37
     - Under the XOR hash a stream that puts the most reads into one bank runs over 4 us in steady
       state, because the admission rule bounds the mean time in the card and not its spread: 442 of
       1,889 rows at the 3,500 ns window, the worst at 5.009 us.
     - high
     - The window was shortened to 3,000 ns (commit d3e9978), which left 32 of 1,884 rows over 4 us,
       and set to 3,100 ns when the shared return path lengthened the card's latency (commit
       4708deb). The transmit status pacing (row 52) and the busiest-bank gate (row 69) then closed
       the case.
     - tb/top ``one_bank_change``, ``runs/2026-12-21-admission-window.md`` and ``-2.md``.
     - At 1f7d721 ``one_bank_change`` passes with 0 of 1,920 steady rows over 4 us at 90 MHz (worst
       2.906 us, 5.33M rows/s) and 0 of 1,918 at 70 MHz (worst 3.460 us, 3.91M rows/s). It failed at
       b35ce98 (192 of 1,885, worst 4.599 us) and at 8a9221f (193 of 1,890, worst 4.620 us), before
       those changes.
   * - 38
     - ``SCHEMA_COMMIT`` writes of a refused schema were answered with status 0x02, against the
       interface's rule that the result is read back.
     - low
     - Every ``SCHEMA_COMMIT`` write is answered with status ok (commit 0836902).
     - ``make -C tb/sdram run`` (commit a3548cb), tb/top ``schema_commit``.
     - At 1f7d721 ``tb/sdram`` and ``schema_commit`` pass.
   * - 39
     - ``SCHEMA_COMMIT`` has no bit for an accepted commit waiting for its copy into the core, but
       tb/top ``schema_commit`` polls bit 16 for it, so that wait never runs.
     - low
     - None yet. The interface document now describes the register as built.
     - tb/top ``schema_commit`` still checks the keys on both sides of the copy.
     - Open at 1f7d721. ``schema_commit`` passes, with the first commit reading 0x3000 (accepted)
       548 rows into the run and the keys following the new schema from row 618. Its wait on bit 16
       still ends at the first read, because the register has no such bit, so the boundary is found
       from the keys alone.
   * - 40
     - ``full_rate`` fails at 562ce10 on five resume-row checks of the host model ("resume row
       65536 after the epoch's first credit gave 0") while its keys match and no row is over
       4 us. The host model keeps both values in 16 bits, and ``tb/top/run.sh`` with
       ``RTL_FROM`` builds the testbench from the working tree, so the run may have used an
       uncommitted host model.
     - low
     - The host model compared the resume row unwrapped, which moved once the keys passed row
       32,768. It compares 16-bit values since ea1173f, and the RTL was not at fault.
     - tb/top ``full_rate``, ``+plant=early_resume``.
     - Closed. ``full_rate`` passes at 1f7d721. ``+plant=early_resume`` is not part of the release
       run.
   * - 41
     - With the return buses shared by the lanes of a port (95675e9), one pointer for the port's
       four buses let a lane wait for ever while a port-mate was granted in another group in
       every cycle, and each lane's grant vector carried its port-mates' grant bits.
     - high
     - One pointer per bus, moved past the lane granted at the same edge as the bank pointer, and
       one grant bit per lane (commit b35ce98).
     - ``make -C tb/search store`` (``busy_mate`` and the per-lane bounds),
       ``store-planted`` (``port_pointer``, ``pointer_late``).
     - Closed. At 1f7d721 ``store`` passes on seed 1 (218,172 cycles and 1,926,890 lane checks,
       every lane within its bound in the four directed runs), and so does the store with the
       hand-mapped cells. The release run does not run seed 2 or ``store-planted``, which last
       caught every fault at c4ed0b8.
   * - 42
     - A scrub read offered only in some cycles could lose to the port stage and the bank round
       robin for ever, so a bank would never be scrubbed. Found by the pipeline model.
     - medium
     - A forced scrub read is urgent: it comes first in the port stage and at its bank (commit
       b35ce98).
     - Murphi ``pipeline`` and ``pipeline_no_urgent_scrub``, ``tb/search`` ``single_bank`` (every
       scrub read forced, none may lose its bank), ``planted`` (``scrub_urgent``).
     - Closed. At 1f7d721 the Murphi run ``pipeline`` passes and ``pipeline_no_urgent_scrub`` fails
       as expected (bank not scrubbed within the bound), and ``tb/search`` passes in ``single_bank``
       with 1,153 forced scrub reads offered. ``planted`` is not part of ``make tb-units`` and last
       caught ``scrub_urgent`` at c4ed0b8.
   * - 43
     - The FIFOs with commit (row, register request and upload FIFOs) published a commit in one
       gray-coded jump of up to a frame, which the read side can sample half-changed when the bits
       arrive with different delays. Found by reading the RTL after the first routed crossing
       check.
     - high
     - The commit pointer crosses through a handshake, so the read side only ever sees a commit
       point (commit 471799b).
     - ``make -C tb/link fifo`` (only commit points seen on the read side), the crossing check
       (the handshake as the FIFO's forward pointer). Zero-delay simulation cannot show a torn
       sample.
     - Closed in simulation. At 1f7d721 ``tb/link`` ``fifo`` passes with 665 commit points and no
       other pointer seen on the read side, and its planted fault fails it. A commit pointer that
       walked one step a cycle failed ``tb/link`` ``resets`` and the FIFO testbench at 471799b. The
       crossing check passes on the pin-check design at grades 8 and 7 (``make pins``). On the four
       routed seeds of 1f7d721 the crossing check accepts all 82 crossings, the commit copies of
       the three FIFOs among them (runs/2026-12-24-release-1.1.md).
   * - 44
     - A counter read after one that timed out was answered at once with a stale value, and
       changed the counter index while the core could be sampling it.
     - medium
     - Counter reads are refused until the outstanding query is answered (commit b215ff9).
     - ``make -C tb/ctrl run`` (a second read with the core clock stopped).
     - Closed. ``tb/ctrl`` passes at 1f7d721 (13,569 checks). The old RTL answered the second read
       with data 0x440a (b215ff9).
   * - 45
     - The receiver counted a protocol error for a row frame whose expected row an epoch change
       had moved while the frame was being decided.
     - low
     - Such a frame is dropped with its epoch and not counted (commit 471799b).
     - ``make -C tb/link switch``, seeds 9 and 10, which failed with the FIFO handshake alone.
     - Closed. ``tb/link`` ``switch`` passes at 1f7d721 on seeds 9 and 10.
   * - 46
     - The transmitter read the resume row live in both words of a status frame, so a change
       between them sent a torn row number (0 and 1034 gave 10).
     - medium
     - The low byte is taken with the header word (commit 471799b).
     - tb/top ``switch_in_flight``, which failed with the FIFO handshake alone.
     - Closed. ``switch_in_flight`` passes at 1f7d721.
   * - 47
     - The search loop change (port stage registered, bank stage a cycle later, lane choice a cycle
       ahead) was costed from a worst uniform row of 3.759 us, a figure the specification did not
       hold. From the specification's 3.971 us, one replay on a row's slowest lookup, at the change's
       1 cycle a lookup and 2 a replay, takes the row to 4.004 us.
     - high
     - The cost was counted in the RTL (granted probe 9 cycles as before, a lost probe 5 instead of
       3, dispatch one cycle more) and the change gated on top-level runs. The transmit status
       pacing then took the worst uniform row to about 2.6 us (row 52).
     - tb/top ``full_rate`` and ``credits_rate`` at 90 MHz.
     - At 1f7d721 ``full_rate`` passes at 17.06M rows/s, worst row 2.892 us, and ``credits_rate`` at
       17.12M rows/s or more, worst row 2.715 us. With the change alone (a319293) the worst row of
       ``full_rate`` was 3.751 us.
   * - 48
     - The same change lengthens the time in the card, which under the admission rule acts like a
       shorter completion window; 100 ns less window had already lost 16M rows/s at the 1.2 us
       turnaround.
     - medium
     - Counted with row 47. The admission window was derived again with the paced rule (row 52).
     - tb/top ``credits_rate`` at 0.7, 0.95 and 1.2 us turnaround.
     - At 1f7d721 ``credits_rate`` passes at 17.15M, 17.15M and 17.12M rows/s at 0.7, 0.95 and 1.2
       us. With the change alone (a319293) it ran at 16.71M rows/s at 1.2 us.
   * - 49
     - A forced scrub read that takes the issue slot from a speculative choice gives the choice its
       ready flag back even when its decision has just ended the lookup. If the result port frees
       the context at once, the stale probe issues two cycles later and its decision overwrites the
       next lookup dispatched into that context, giving a wrong rank with no flag.
     - high
     - The slot is given back only to a choice whose lookup is still searching, and the issue stage
       drops any choice whose context is not searching.
     - tb/search directed case of a forced read after a speculative choice that ends its lookup,
       and the planted fault ``forced_return``.
     - At 1f7d721 ``tb/search`` passes. The forced read after a choice that ended its lookup occurs
       9 times in ``uniform`` and 17 in ``full``, and the freed context is dispatched again 5 and 11
       times. ``forced_return`` is planted only by ``planted``, which is not part of ``make
       tb-units``, and was last caught at c4ed0b8.
   * - 50
     - The plan's sketch offered to raise ``write_next`` a cycle earlier to keep reads off a bank
       being written. With the bank decision a cycle later, the read and the write then meet the
       same RAM word at one clock edge.
     - high
     - The bank stage is blocked by the registered write enable and bank that drive the EBR's write
       port in that same cycle (looprtl, merged at a319293).
     - tb/search store testbench, write-slot check in the bank-stage cycle; directed case of a probe
       whose bank stage falls in, before and after a write to its bank; planted ``write_late``.
     - At 1f7d721 the store testbench passes. The directed read is held in the cycle of the write
       and replayed, and gets the old word before the write and the new one after it. ``write_late``
       is planted only by ``store-planted``, which is not part of ``make tb-units``, and was last
       caught at c4ed0b8.
   * - 51
     - The specification's latency and lane occupancy tables and the register table of the search
       loop did not follow the change.
     - low
     - The latency table was counted again from the RTL (specification, section "Latency").
     - None; documentation.
     - No test. The latency was counted at 1d6d387 and checked by a probed simulation (2.283 us
       unqueued at 90 MHz).
   * - 52
     - The paced admission rule alone took ``one_bank_change`` from 153 steady rows over 4 us to 0,
       but ``full_rate`` then had 34 rows over 4 us (worst 4.206 us) and ``credits_rate`` at 0.7 us
       4 over: the transmit link was fully busy with a status frame at every credit move, and key
       frames waited in replay slots already built.
     - high
     - A status frame whose only news is a credit or acknowledgement move starts at least 12
       transmit words after the previous one; the window was derived again (1,770 ns plus 136 core
       cycles) (runs/2026-12-22-admission-pacing.md).
     - tb/top ``full_rate``, ``credits_rate``, ``one_bank_change``; ``tests/test_admission.py``.
     - At 1f7d721 ``full_rate`` (17.06M rows/s, worst 2.892 us), ``credits_rate`` (17.12M rows/s or
       more, worst 2.715 us), ``one_bank_change`` (0 of 1,920 steady rows over 4 us, worst 2.906 us)
       and ``tests/test_admission.py`` pass. With the paced rule and the status gap but no
       busiest-bank gate ``one_bank_change`` left 1 of 1,890 steady rows over 4 us (4.022 us, RTL of
       852170f).
   * - 53
     - A host that receives its rows in batches keeps the paced credits and sends them together:
       at 90 MHz and 0.95 us turnaround with 48 rows every 1,234 cycles, 168 to 221 of 3,000 steady
       one-bank rows took over 4 us in the admission model.
     - medium
     - The busiest-bank gate (row 69) bounds the credits that one bank's reads allow, and the
       interface document limits a host that leaves the card empty between batches to batches
       of 8 rows.
     - ``tests/test_admission.py`` batched-host cases; tb/top ``batched_host``,
       ``batched_host_8_reads``, ``batched_host_two_banks``, ``batched_host_mixed`` and
       ``batched_host_mixed_8_rows``.
     - At 1f7d721 the model's batched-host cases pass, 8-row batches at 90 and 70 MHz included, and
       its two 16-row cases still fail as strict expected failures. The five batched scenarios pass
       at both clocks with 0 of 3,000 rows over 4 us in each. The worst row in ``batched_host``,
       ``batched_host_8_reads``, ``batched_host_two_banks``, ``batched_host_mixed`` and
       ``batched_host_mixed_8_rows`` is 2.914, 3.544, 3.427, 3.499 and 2.724 us at 90 MHz and 2.952,
       3.646, 3.950, 3.599 and 3.325 us at 70 MHz. With the RTL of 1e68881 ``batched_host_mixed``
       left 5 of 3,000 rows over 4 us at 70 MHz (4.103 us, runs/2026-12-24-bank-streams.md), so its
       pass at 1f7d721 is within a thin margin, as is that of ``batched_host_two_banks`` at 3.950
       us.
       With the gate's budget at 62 cycles at 70 MHz (71fc868, after the release commit)
       ``batched_host_mixed`` keeps every row within 2.593 us, and within 3.091 us over vector
       seeds 1 to 3 and three turnarounds (runs/2026-12-24-grade7-admission.md). Open in the model
       for batches of 16 and 32 rows, so the interface limits such hosts to 8-row batches.
   * - 54
     - The paced rule's 278-cycle window left about 1% of rate margin at the 1.2 us turnaround.
     - medium
     - The window was derived again with the status pacing (row 52).
     - tb/top ``credits_rate`` at 1.2 us.
     - At 1f7d721 ``credits_rate`` passes at 17.12M rows/s at 1.2 us at 90 MHz and at 16.88M at 70
       MHz.
   * - 55
     - At the grade-7 core clock the paced rule still leaves rows over 4 us in the model (25 of
       8,000 at 72 MHz), and the grant spacing rounds up, so the pacing factor is smaller at 70 MHz
       than at 90 MHz.
     - medium
     - None yet; an open limit of the grade-7 release.
     - ``tests/test_admission.py`` (``test_design_bounds_the_one_bank_tail_at_72_mhz``, the paced
       rule at 72 MHz as a strict expected failure), and the 70 MHz set of ``make results``
       (``one_bank_change``, ``polling_10``, ``polling_20``, the two 12-read streams and the batched
       hosts with ``CORE_MHZ=70``).
     - At 1f7d721 the paced rule alone still fails at 72 MHz in the model, as expected. With the
       busiest-bank gate (row 69) the 70 MHz set keeps every steady one-bank row within 4 us, 0 of
       1,918 in ``one_bank_change`` (worst 3.460 us), 0 of 1,921 and 0 of 1,933 in ``polling_10``
       and ``polling_20``, and 0 of 1,927 and 0 of 1,925 in the two 12-read streams (worst 2.951
       us), and the batched hosts pass (row 53). The model under the gate still leaves steady rows
       over 4 us at 70 MHz in the strict expected failure of row 69, an open limit of the grade-7
       release.
   * - 56
     - The planned grant-spacing assertion required ceil(N / 2W) cycles between paced grants and
       fails on correct grants when W falls between them.
     - low
     - The core testbench asserts the rule itself: the steps of 2 max(8, W) since the last grant
       sum to at least N at every paced grant.
     - ``tb/core``; a copy of the admission unit with pacing off fails at once.
     - Closed. ``tb/core`` passes at 1f7d721, 37 of 37 cases with each search core.
   * - 57
     - The transmitter reloaded the resume row whenever the credit report read zero, so the wrap of
       the 16-bit credit total after 65,536 credits moved it within an epoch, and the receiver then
       expected the wrong row.
     - high
     - The resume row follows the keys only from an epoch's start to its first credit (4a8fac8).
     - tb/top ``credit_wrap`` (135,000 rows in one epoch); Murphi ``link_resume_at_wrap``.
     - At 1f7d721 ``credit_wrap`` passes. Its 135,000 rows run in one epoch at 17.14M rows/s, the
       credit total wraps twice and the resume row stays in 44,714 status frames.
       ``link_resume_at_wrap`` fails as expected (row frame out of sequence in its own epoch). The
       RTL before 4a8fac8 failed at the first wrap (resume row 65,462 against 0, then 7 protocol
       errors).
   * - 58
     - The first credit of a switch epoch could pass the transmitter's wait for an empty key FIFO
       while old keys were still in the core, if an sdram reset ended the load's credit hold early.
     - high
     - The core grants the epoch's first credit only four cycles after the old epoch's last key has
       entered the key FIFO (3d50985).
     - ``tb/core`` (four live switches, two of them with the credit hold kept off after the
       epoch change); tb/top ``switch_sdram_reset`` (an sdram reset, alone and with a ctrl
       reset, after the epoch change); tb/top ``switch_key_edge`` (order on five loads); Murphi
       ``link_credit_before_keys``.
     - Closed. At 1f7d721 ``tb/core`` passes 37 of 37 cases with each search core. Its four live
       switches fail on any credit of the new epoch written before the old epoch's last key or fewer
       than four cycles after it, and in the two with the credit hold kept off only the wait holds
       credits. ``switch_sdram_reset`` passes, with the first grant 7 cycles after the last old key
       and 3 cycles after the later of that key and the copy in all seven trials, and no grant made
       with an old key in the core. ``switch_key_edge`` passes, the closest old-epoch key 0.023 us
       before a first credit, and ``link_credit_before_keys`` fails as expected (row number out of
       sequence). The top-level scenarios no longer reach the wait, because the kept configuration
       copy withholds credits until the core is empty, so the wait is tested in ``tb/core`` alone.
       With ``keys_hold`` or ``drain_wait`` planted in a throwaway copy the four live switches
       failed at 98ee3f9.
   * - 59
     - A schema committed while a switch was loading was not checked against the incoming image's
       dictionary sizes.
     - medium
     - Such a commit is refused with result 3 (8248a4e).
     - tb/top ``schema_switch``; ``tests/test_schema.py``.
     - At 1f7d721 ``schema_switch`` passes, its commit during the switch reading result 3, and
       ``tests/test_schema.py`` passes. The old RTL took the commit (656 keys differed).
   * - 60
     - The dropped-row event had no counter, and counted four times for one stale row.
     - low
     - Counter 0x434 counts dropped rows once each (852170f).
     - ``tb/core`` (count against the stale rows sent), tb/top ``dropped_count``.
     - At 1f7d721 ``tb/core`` and ``dropped_count`` pass. Counter 0x434 advances by 4, 6 and 5 at
       the three switches with the host sending, by 0 at those with the host stopped, and not at the
       seven core resets. ``tb/core`` had failed with the word count (188 against 47).
   * - 61
     - The documents said a switch starts its epoch on its write, but a refused switch starts none,
       and the descriptor check comes first.
     - low
     - The documents follow the RTL (6874325).
     - tb/top ``switch_key_edge`` (six refused switches start no epoch).
     - ``switch_key_edge`` passes at 1f7d721. Its six refused switches keep their epoch, read not
       busy 1.0 to 1.6 us after the write and grant a credit again 0.14 to 0.76 us later.
   * - 62
     - The three crossings built by hand (configuration copy, counter query, credit hold) had no
       synchronizer that the crossing check could see.
     - medium
     - Rebuilt from ``skn_handshake`` and ``skn_sync`` (8248a4e, 9b5b1f7).
     - Crossing check of every routed seed (``make pnr``).
     - On the four routed seeds of 1f7d721 the crossing check accepts 82 synchronized crossings
       within their bounds, the configuration copy, counter query and credit hold among them
       (runs/2026-12-24-release-1.1.md). On the pin-check design of
       ``make pins`` it accepts 6 synchronized crossings within their bounds at grades 8 and 7 at
       1f7d721, and rejects 10 bad dumps, each for its own reason. Every routed seed of b55872c and
       4db1b66 was accepted (runs/2026-12-23-full-pnr-8.md).
   * - 63
     - nextpnr's hold analysis takes the wrong sign for a clock delayed through fabric cells: a
       planted late capture clock shows no violation and a safe path shows one.
     - medium
     - The hold check fails a run whose clocks are related through fabric cells, and reads nextpnr's
       count otherwise (``flow/hold_check.py``).
     - ``make hold-check`` (part of ``make pins``): a clean pair passes, both planted pairs fail.
     - Passes at 1f7d721 in ``make pins``. The clean pair is accepted, and both delayed clocks and
       three damaged logs are rejected, each with its own message.
   * - 64
     - The 70 MHz runs of the status pacing set ``LINK_RTT`` in 90 MHz cycles (52, 75 and 97 instead
       of 41, 58 and 76), 0.30 us too long, so the 16M rows/s at 1.2 us turnaround at 70 MHz is not
       shown. Further, ``credits_rate`` wrote ``LINK_RTT`` before each later turnaround and then
       committed a schema, which does not apply it (the core takes ``LINK_RTT`` only when a switch
       starts), so every 0.95 and 1.2 us point since the scenario was written ran with the 0.7 us
       value.
     - medium
     - The top-level testbench takes ``CORE_MHZ`` (90, 80, 75, 71.43 or 70) with the clock plan's
       divisors, its host writes ``LINK_RTT`` and the block-mapping cap in cycles of the core clock
       in use and checks the clock it measures. Before each later turnaround it starts a switch to
       the same image and checks the core's copy of ``LINK_RTT`` (``+plant=rtt_commit`` keeps the
       old path and fails that check).
     - tb/top ``credits_rate`` at ``CORE_MHZ=70``: 16.70M, 15.70M and 13.13M rows/s at 0.7, 0.95 and
       1.2 us with the stale value (a5e607a); 16.70M, 17.07M and 16.77M with it applied, and 17.14M,
       17.15M and 17.15M at 90 MHz (427548a).
     - Fixed in the testbench. At 1f7d721 ``credits_rate`` at 70 MHz writes ``LINK_RTT`` 41, 58 and
       76, checks the core's copy at each turnaround and passes at 16.83M, 16.82M and 16.88M rows/s.
       The window was derived again with the value applied, 1,600 ns plus 146 cycles (specification,
       section "Credit loop").
   * - 65
     - The status gap of 12 words was derived for key frames of 2.2 records, but the frames carry
       1.66 keys on average in ``full_rate``, so at least 91% of the link is in use, and register
       responses at 10% to 20% of the link tripled the model's one-bank tail.
     - low
     - None yet; 16M keys/s fit because frames grow when the link is busy.
     - The admission model with register responses; tb/top ``polling_10`` and ``polling_20``
       (register reads at 10% and 20% of the transmit words through the stream of
       ``one_bank_change``).
     - At 1f7d721 ``polling_10`` and ``polling_20`` pass, with every read answered correctly (1,664
       and 3,320 at 90 MHz, 2,032 and 4,064 at 70 MHz). Over the steady one-bank rows the responses
       take 10.0% and 20.0% of the transmit words at 90 MHz and 10.0% and 20.1% at 70 MHz, and no
       row is over 4 us, the worst at 2.742 and 2.888 us at 90 MHz (5.35M and 5.39M rows/s) and
       3.147 and 3.141 us at 70 MHz (4.01M and 3.95M rows/s). The uniform rows before the change run
       at 16.56M and 15.96M rows/s at 90 MHz and 15.53M and 15.84M at 70 MHz, with request frames in
       3.2% to 6.7% of the receive words. The scenarios do not require 16M rows/s with polling. The
       admission model has no register responses, so no model run covers the row.
   * - 66
     - The interface document said a credit reaches the host at most 12 words after the card counts
       it, but a frame that starts before the gap ends goes first (a 23-word key frame gives 32
       words).
     - low
     - The interface document gives the wait as the gap plus a frame in progress.
     - None; documentation.
     - Closed in the interface document.
   * - 67
     - The host is told not to expect an ack for every frame but given no bound on the ack's delay
       for its replay timeout.
     - low
     - The interface document, section "Acknowledgement delay", derives the worst delay from the
       RTL: 51 words (595 ns) from a frame's last word at the pins to the end of the card frame
       carrying its ack, with the register added after the transmitter's expected-sequence
       synchronizer counted.
     - Every tb/top scenario holds every acknowledgement to 51 words.
     - At 1f7d721 every scenario holds every acknowledgement within 51 words. The worst is 537.2 ns
       in ``link_drop`` over the 35 scenarios at 90 MHz (532.4 ns in ``resets``, 467.9 ns in
       ``polling_10``) and 495.6 ns in ``polling_20`` over the 17 at 70 MHz. With the bound cut to
       30 words in a copy of the testbench ``polling_20`` failed at 6793843.
   * - 68
     - The open limit of the steady one-bank stream was quoted at the 0.95 us turnaround (1 row
       over), not at 0.7 us, where 14 rows are over, 9 of them in the last 1,000.
     - low
     - The specification quotes every turnaround.
     - tb/top ``one_bank_change``, which runs at 0.95 us, and the same scenario at 0.7 and 1.2 us
       (``PLUSARGS=+turnaround_us=0.7``).
     - At 1f7d721 no steady one-bank row is over 4 us at any turnaround. The release run has 0 of
       1,920 at 0.95 us at 90 MHz (worst 2.906 us) and 0 of 1,918 at 70 MHz (3.460 us). Single runs
       of the same tree outside the release run gave 0 of 1,922 at 0.7 us (2.940 us) and 0 of 1,925
       at 1.2 us (2.543 us) at 90 MHz, and 0 of 1,920 (3.079 us) and 0 of 1,919 (2.869 us) at 70
       MHz. The 14 rows over at 0.7 us were those of the paced rule before the busiest-bank gate
       (row 69).
   * - 69
     - The gate on the last period alone let steady one-bank rows over 4 us at 90 MHz on most
       seeds other than the two it was set on (seed 4 at 12 reads and 0.95 us: 20 of 1,931 rows,
       worst 5.078 us; over seeds 1 to 20 up to 464 rows a stream). Reads count when they happen and
       keys when they leave, so a period after the card drains shows far fewer reads per key than
       a row makes, and the gate opens (C 31 granted with M 87 and K 28 at 12 reads a row).
     - high
     - The gate must pass on both of the last two periods with keys. Model, seeds 1 to 20 at
       90 MHz: 0 rows over 4 us for 8 and 12 reads at 0.7, 0.95 and 1.2 us.
     - ``tests/test_admission.py`` (seeds 1 to 20, and the single-period gate failing at seeds 4, 6
       and 7); tb/top ``one_bank_change``.
     - Closed at the top level. At 1f7d721 ``tests/test_admission.py`` passes, its checks that the
       single-period gate fails pass, and its two strict expected failures still fail. With the
       counts of 1bc1768 they leave 3 of 38,553 steady rows over at 90 MHz (seed 2, 12 reads, 1.2
       us, 4.113 us) and 16 of 38,562 at 70 MHz (seed 15, 12 reads, 0.95 us, 4.402 us). Those
       streams at the top level keep every steady row within 4 us, 0 of 1,928 and 0 of 1,932 at 90
       MHz (2.544 and 2.871 us) and 0 of 1,927 and 0 of 1,925 at 70 MHz (2.844 and 2.951 us), and so
       does ``one_bank_change`` (0 of 1,920 and 0 of 1,918). ``RTL_PLANT=hot_gate`` and
       ``hot_one_period`` make them fail (runs/2026-12-24-bank-streams.md) and are not part of the
       release run.
   * - 70
     - Skewed streams that the paced rule carries within 4 us lose rate, because the gate binds
       above about 3.9 reads of the busiest bank a row at 90 MHz (one lookup with 3 reads of one
       bank a row: 14.69M against 17.12M rows/s at 1.2 us; two lookups with 2 reads each: 11.35M
       against 16.34M).
     - medium
     - None. The requirements fix the rate for uniform keys only and the 4 us bound for every
       stream, so the loss is recorded in the specification, section "Busiest-bank gate".
     - Admission model runs of the skewed streams (not a committed test).
     - Accepted. The model runs are not a committed test and were not repeated at 1f7d721. With the
       counts of 1bc1768 the gate takes the three skewed streams to 13.58M, 10.26M and 12.30M rows/s
       at 1.2 us against 16.84M, 13.92M and 16.73M with the paced rule (``python -m
       skn_model.admission skewed``, specification, section "Busiest-bank gate"). At 1f7d721 the
       one-bank streams of 12 reads a row run at 3.46M and 3.76M rows/s at the top level at 90 MHz
       and at 2.45M and 2.63M at 70 MHz.
   * - 71
     - As planned the RTL compared a registered (C + 1) x D with B K in a registered flag, two
       cycles old, with the floor compare inside the flag, so a floor grant could be withheld for
       up to two cycles after C fell below 8. Neither the core testbench's grant reference nor the
       interface document covered the gate.
     - medium
     - floor(B K / D) from a serial divider at each period end, folded into the limit as
       max(8, q + 1) and compared through flags for C - 2 to C + 1, so the floor compare is
       unchanged. The interface document gives the rule and the cycle a bound applies from.
     - tb/core: the cycle-exact grant reference with the period counters and the search core's
       own bank reads, which fails with the gate ignored, one period only, the period end a cycle
       early, the bound a cycle late or periods without keys counted. Its gate cases pass with
       the stand-in and with the search RTL at 84effba.
     - Closed. At 1f7d721 ``tb/core`` passes 37 of 37 cases with the stand-in and 37 of 37 with the
       search RTL, the four gate cases among them.
   * - 72
     - The plan described scrub reads as at most one a bank in 4,096 cycles. The scrubber reads
       one entry at a time, ``SCRUB_INTERVAL`` cycles (64 at reset) after the previous read has
       ended, and 4,096 cycles is only the wait after which a read is forced.
     - low
     - Scrub reads are counted like any other read. The specification says so.
     - tb/top ``full_rate_scrub`` (``full_rate`` with ``SCRUB_INTERVAL`` 1).
     - At 1f7d721 ``full_rate_scrub`` passes at 17.06M rows/s with the worst row at 2.955 us at 90
       MHz and at 16.63M rows/s and 3.774 us at 70 MHz, against 17.06M and 2.892 us and 16.69M and
       3.800 us in ``full_rate``. The scrubber takes only idle slots of lane 0, so interval 1 adds
       10,147 bank reads at 90 MHz (917,562 against 907,415) and 7,019 at 70 MHz.
   * - 73
     - The plan's register table summed to 358 flops, not about 330, and put the unit at about
       550 LUT4.
     - low
     - As built the admission unit grows from 394 to 1,062 LUT4, 206 to 591 CCU2C and 271 to 752
       flops out of context, with no EBR or multiplier, far above the plan. The whole design was
       not synthesized again.
     - Out-of-context synthesis of the admission unit, which is not a step of ``make results``.
     - Open, the design is already over the LUT budget. The out-of-context figures were not repeated
       at 1f7d721. ``make synth`` counts the unit within the core datapath (8,105 LUT4 at 1f7d721),
       and routed on seed 1 it lies within the 3,618 LUT4 and 1,346 flops of the line for clocks,
       admission and top level (runs/2026-12-24-release-1.1.md).
   * - 74
     - With the two-period gate the 70 MHz tail stays open and the model's strict expected failure
       (8 reads, 0.7 us, seed 1) passed.
     - low
     - The expected failure moves to the case still over: 12 reads at 0.7 us, seed 4 (9 of 38,569
       rows over 4 us in seeds 4 and 5, worst 4.164 us).
     - ``tests/test_admission.py``.
     - Open limit in the model. At 1f7d721 the case of the fix column (12 reads, 0.7 us, seed 4)
       passes as ``test_hot_bank_keeps_steady_one_bank_rows_within_4_us_at_70_mhz``, and the strict
       expected failure at 70 MHz, now seed 15 at 12 reads and 0.95 us with the counts of 1bc1768
       (16 of 1,926 rows over, 4.402 us), still fails. At the top level ``one_bank_change`` at 70
       MHz has 0 of 1,918 steady rows over 4 us and the 12-read stream of seed 15 has 0 of 1,925
       (row 69).
   * - 75
     - A ctrl reset while a switch's configuration copy was pending cleared the copy, so the
       switch's cap and ``LINK_RTT`` reached the core only at the next copy, and a switch that
       started after the reset took the reset values of the staged registers.
     - medium
     - The copy state, its pending flag and the applied values leave the ctrl reset, and the cap
       and ``LINK_RTT`` are taken with the accepted ``IMAGE_SWITCH`` write (caca4c9).
     - ``make -C tb/ctrl run`` (22 switches with a ctrl reset from 20 cycles before their start
       to 24 after it); tb/top ``switch_sdram_reset`` (the core's cap and ``LINK_RTT`` after each
       switch).
     - At 1f7d721 ``tb/ctrl`` (13,569 checks) and ``switch_sdram_reset`` pass, and in all seven
       trials the core holds the switch's cap and ``LINK_RTT`` once credits resume. At c146514
       ``tb/ctrl`` failed in 14 of 22 switches and ``switch_sdram_reset`` on the cap check.
