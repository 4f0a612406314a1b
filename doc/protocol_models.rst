Protocol models
===============

Two Murphi models check the parts of the design whose main job is a protocol. ``murphi/link.m``
holds the host and the card at frame level: go-back-N in both directions, unsequenced status frames
with credit totals and resume rows, the admission count, epochs, the receiver's row check and loss of
lock. ``murphi/pipeline.m`` holds the search lanes,
the port stage, the bank arbiters, replay and the reorder buffer cycle by cycle. Both are run by
``make model`` (``make -C murphi``) with rumur, their C compiled with ``cc -O2 -mcx16``. Every run
uses one thread except ``pipeline_deep`` and ``link_flush_unlock``, which use four. The link and
pipeline figures below come from the runs of their targets on the models as described here.

Each run either passes, or is a variant that must fail with a named error. A variant that does not
fail fails the target, and so does a run that passes the time limit of 300 s. ``make -C murphi
cases`` turns the counterexample of every failing variant into a test case in
``tests/cases/protocol``.

Link model
----------

The model holds the host, the card and one wire in each direction. A wire is a queue of frames in
order. A frame on a wire can be delivered, or corrupted, which the receiver sees as a CRC error.
Frames are lost silently only while the card's receiver is unlocked and at a tx reset, which
drops the frames on the wire to the host.

.. list-table:: State of the link model
   :header-rows: 1
   :widths: 22 78

   * - Part
     - State
   * - Host
     - Epoch, last credit total seen, rows sent in the epoch, whether the epoch's first credit is
       still awaited, next row to send, highest row sent, next key expected, transmit window (base,
       next, resend pointer, frames kept), receive sequence expected, pending retransmit request and
       acknowledgement, training flag, one register request.
   * - Card receiver
     - Locked flag, sequence expected, pending retransmit request, next row expected, whether the
       epoch or resume row changed while the row frame at the head of the wire was being received,
       row FIFO whose entries carry the row number and the epoch of their frame, register request
       FIFO.
   * - Card core
     - Epoch, credit total, C, whether the epoch has granted a credit, first row of the epoch, resume
       row, next row expected by the parser, next key to release, switch in progress, register
       response FIFO.
   * - Card transmitter
     - Next key to place in a key frame, row after the last acknowledged key, transmit window
       (base, next, resend pointer, frames kept), status owed.

Frames carry type, seq, ack, the retransmit flag, epoch, row, count, credit total and the locked
flag. The model sends six frame types: rows (1 or 2 rows), register request, ack only, keys (1 or 2
records), register response and status. Status frames are not sequenced and carry the epoch, the
credit total and the resume row. Fields that a frame type does not use are left undefined, and so
is the epoch of request, key and response frames, which their receivers ignore. Values that no
later step reads are reset as well: the first row of the epoch once every older row is released,
and the row after the last acknowledged key in runs without a flush.

.. list-table:: Sizes of the link model
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Model
     - Design
   * - Rows sent by the host in a run
     - 3
     - unbounded
   * - Admission limit
     - 2
     - 8 to 112
   * - Sequence numbers, credit totals
     - modulo 4
     - modulo 2^16
   * - Epoch
     - modulo 4
     - modulo 16
   * - Host window, card replay buffer
     - 2 frames each
     - 32 and 16 frames
   * - Frames on each wire
     - 2
     - up to the window
   * - Row FIFO, key FIFO
     - 2 rows, 2 keys
     - as built
   * - Rows per row frame, keys per key frame
     - 1 or 2
     - 1 to 8
   * - Register requests
     - 1
     - unbounded

With a limit of 2 and 3 rows an epoch grants up to 5 credits, so the credit total wraps, which the
cover "credit total wraps" shows in every run.

A run bounds the events that the environment may cause: corrupted frames (``LOSSES``), losses of
lock (``UNLOCKS``) and flushes (``FLUSHES``), where a flush is a core reset, a tx reset or an image
switch, chosen freely. All other steps of both sides interleave freely.

A flush starts a new epoch in one step. The credit total and C restart at 0, and the resume row is
the row after the last key placed in a key frame, or after a tx reset the row after the last key
acknowledged. In a switch epoch the resume row follows the keys placed until the epoch's first
credit, and it never moves after that credit, also not when the credit total wraps. The first
credit of an epoch is withheld until every key released before it is in a key frame, so the resume
row that it carries is the first row not parsed. The RTL holds that credit in the transmitter, and
the model withholds it where the core grants it, which the host cannot tell apart. The host drops
its unused credits at a new epoch and takes the resume row from the status frame that carries the
epoch's first credit.

The receiver takes the card's epoch and resume row in the same step as the card, and its next
expected row becomes the resume row. A row frame at the head of the wire in that step counts as
being received during the change: it is acknowledged, and its rows are dropped with the old epoch
and not counted as a protocol error. Otherwise a row frame in sequence is acknowledged, its rows are
dropped when its epoch is not the current one, and a frame of the current epoch whose first row is
not the expected one is a protocol error, which fails the model. In the RTL the receiver's copy crosses through a handshake of
a few word cycles, far less than the round trip through the host, so the host never answers a
status frame before the receiver has its contents. Taking the copy at once keeps that order without
modelling time.

The timers (status refresh, card replay timeout, host replay timeout) fire only when the model is
quiet: both wires are empty and no other step of either side is enabled. Their periods (64 and 512
tx words) are far longer than a frame, which is why the model lets them fire only then. The three
timers take turns, so that the checker cannot keep one of them off for ever. Progress is counted
as an accepted frame, an advanced window, more credits at the host, a row taken by the parser, a
change of epoch or lock, or an injected event. The model fails with "no progress across repeated
timeouts" when seven timers fire in a row with no progress between them, before the host has its
keys and its response. This check stands in for a liveness property, since rumur's liveness
check is too slow for millions of states. The liveness properties themselves (every row keyed and the register
answered, and the host able to send again) are checked in the run ``link_liveness``.

.. list-table:: Checks of the link model
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Error
   * - A key arrives for the next row or for a row already keyed, which is dropped, so the host
       takes each row's key exactly once and in row order
     - key out of row order
   * - No key for a row that was never sent
     - key for a row never sent, invariant keys never run ahead of rows
   * - The parser takes rows of the current epoch in row order, so each key is made from the data
       of the row whose number it carries
     - row number out of sequence
   * - A row frame of the current epoch continues the receiver's row count
     - row frame out of sequence in its own epoch
   * - No row is taken while a switch waits for the core to empty
     - row accepted during a switch
   * - C stays within 0 to the limit
     - range of C, invariant card credit count within the limit
   * - The host never holds more credits than the limit
     - host holds more credits than the limit
   * - A response comes only for a request, once
     - response without a request
   * - A resume row is a row that was sent
     - resume row beyond the rows sent
   * - No frame type where a state does not expect it, no FIFO overflow
     - unexpected frame type, request fifo overflow, channel overflow
   * - Progress
     - no progress across repeated timeouts, deadlock (no step enabled)
   * - Coverage
     - sequence numbers wrap in both directions, C reaches the limit, the credit total wraps

Pipeline model
--------------

The model advances every table of the pipeline by one core cycle in a single rule, computing the
next state from the current one only, so no value written in a cycle is read in the same cycle
unless a bypass is stated. The inputs of a cycle are chosen freely: whether a row arrives and with
how many lookups, the bank of a dispatched lookup's first probe, and for each lane whose probe
returns, whether the lookup ends or which bank its next probe reads.

From pick to grant the model follows the RTL of the search core at commit b35ce98 cycle by cycle.
A lane picks a probe in cycle t, the RTL puts the request on the bus in t+1, where the port stage
and the bank arbiters decide, and the lane sees its grant or loss in t+2. The model makes that
decision in t, from the same requests, urgent flag and pointers, and holds the outcome until t+2.
Only the arbiters read their pointers, so the grants are the same, and a lost probe is ready again
in t+3 as in the RTL. The probe latency and the paths from the parser and to the result port are
shorter than in the RTL.

.. list-table:: Tables of the pipeline model
   :header-rows: 1
   :widths: 25 75

   * - Table
     - Content
   * - Lookup contexts
     - Per lane and context: state (free, ready, replay, in flight, finished), reorder slot and
       column, row, level, bank of the next probe, cycles left in replay or in flight. Per lane,
       which busy context is older.
   * - Port stage
     - Priority pointer of each bus (group and port) over the port's lanes.
   * - Bank arbiters
     - Round-robin pointer of each bank over the ports.
   * - Result port
     - Round-robin pointer over the lanes.
   * - Dispatch
     - Round-robin pointer over the lanes.
   * - Reorder buffer
     - Per slot: valid, row, which columns have a lookup, done bits. Head, tail and count.
   * - Parser
     - The row being dispatched, its slot and its next column.
   * - Scrubber
     - Bank of the read, pending or issued, the registered choice of lane 0's slot and whether it
       is urgent, the outcome of an issued read, the cycles it has waited (saturating at the forced
       slot) and, for the scrub bound, the cycles since it first became pending.

Rows are numbered from the next row to leave, and every number moves down by one at a release.
States that differ only in the numbering are then one state. The checks compare rows for equality
only, so they are not weakened.

.. list-table:: Steps of one core cycle
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Rule in the model
   * - Release
     - The head row is released when all its done bits are set. Its slot is free from the next
       cycle.
   * - Result port
     - One finished lookup per cycle, lanes in round-robin order, writes its done bit. Its
       context is free from the next cycle.
   * - Probe return
     - A granted probe returns in the third cycle after its issue. The lookup ends or becomes
       ready for its next level from the next cycle.
   * - Scrub slot
     - A scrub read is always pending, and only lane 0 issues it. The choice is registered:
       lane 0 takes the read in the cycle after one in which it had no ready context, or, once the
       read has waited 3 cycles, in the cycle after any (the forced slot). A read chosen in the
       forced slot is urgent. The wait counts every cycle in which the read is pending and not in
       arbitration, and it is kept across losses. A lane that takes a scrub read issues no probe in
       that cycle, and no read is chosen in a cycle in which one is taken. The scrubber sees the
       outcome two cycles after issue. A lost read is pending again from the next cycle, and a
       granted one is followed at once by the read of the next bank.
   * - Issue
     - Each lane issues its oldest ready context.
   * - Port stage
     - Lanes 0 and 1 form port 0, and lane 2 forms port 1. Of the requests of one port that
       address banks of one group in a cycle, only the first from the pointer of that group's bus
       goes on, except that an urgent scrub read of lane 0 always goes on. The pointer moves past a
       lane that is granted a bank of the group, at the same edge as the bank's pointer, so the
       move already applies to the next cycle's requests. An offered scrub read takes part like a
       probe.
   * - Arbitration
     - An urgent scrub read is granted its bank ahead of the round robin. Otherwise each bank
       grants one of the ports that request it in round-robin order. Either way the bank's pointer
       moves past the port granted. A lane is granted when its port wins the bank and the lane won
       the port stage.
   * - Replay
     - A probe that loses in the port stage or at its bank is ready again three cycles after its
       issue, and its lane may issue other contexts meanwhile.
   * - Dispatch
     - One lookup of the parsed row per cycle enters the lowest free context of a lane, lanes in
       round-robin order over those with a free context, or the parser stalls.
   * - Arrival
     - A row takes the tail slot when the buffer has room and the parser is done with the
       previous row. Done bits of columns without a lookup are set and the others cleared.

Three lanes in two ports is the smallest size at which both conflicts occur. Two lanes in one
port meet only in the port stage, because the bank arbiters then see one requester, and one lane
per port has no port stage. The design's ports have three lanes, but two are enough for a port
conflict, and a third lane in port 0 would need a fourth for port 1. The two banks form one group,
so every pair of requests of port 0 meets in the port stage, and each port has one bus pointer.
Every lane has two contexts. A lane holds two lookups at once only when more lookups are in flight
than there are lanes, which needs two lookups per row.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Model
     - Design
   * - Lanes, lanes per port, ports
     - 3, 2 and 1, 2
     - 12, 3, 4
   * - Contexts per lane
     - 2
     - 16
   * - Banks
     - 2, in one group
     - 32, in 4 groups of 8
   * - Bank probes per lookup
     - 1 or 2
     - 0 to 9
   * - Lookups per row
     - 1 or 2
     - 0 to 4
   * - Reorder slots
     - 2 (4 in ``pipeline_deep``)
     - 128
   * - Issue to return of a granted probe
     - 3 cycles
     - 8 cycles
   * - Issue to ready of a lost probe
     - 3 cycles
     - 3 cycles
   * - Forced scrub slot
     - after waiting 3 cycles
     - after waiting 4,096 cycles
   * - Scrub interval and write-back
     - none, the next read is pending at once
     - programmable interval, then one write

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Error
   * - A lookup owns one context, and no other context holds its slot and column
     - lookup already owns a context
   * - A result lands in a valid slot, of the lookup's own row, in a column with a lookup, once
     - result for a free reorder slot, result written to another row, result for a column
       without a lookup, result written twice
   * - Rows leave in arrival order
     - row released out of order
   * - One probe returns to a lane per cycle
     - two probes return to one lane in a cycle
   * - The return bus of a port and group carries one word per cycle
     - two words on one return bus
   * - The oldest row leaves within 27 cycles of the previous release, or of its own arrival
     - oldest row not released within the bound
   * - The scrubber sees the grant of a read at most 11 cycles after the read first became
       pending
     - bank not scrubbed within the bound
   * - Every state has a next state
     - deadlock (rumur's check of stuck states)
   * - Coverage
     - two ready contexts in one lane, a port conflict on two banks of one group, a probe losing
       the port stage, a probe losing its bank to the other port, a scrub read losing, the scrub
       slot displacing a ready probe, the forced slot chosen over a ready probe, an urgent scrub
       read going on ahead of a port-mate that the pointer puts first, an urgent scrub read taking
       its bank while the other port requests it and has the bank's turn, two lanes waiting for
       the result port, a full reorder buffer

A cover that is never hit is an error of a run that otherwise passes.

The scrub bound follows from the scrub rules. The wait W of a read advances in every cycle in
which it is pending and not in arbitration, the cycles of its choice and of its take included. An
offered read that loses costs 4 cycles (choice, take and two in arbitration) and adds 2 to W. A
cycle without an attempt costs 1 cycle and adds 1. A read chosen once W has reached FORCE is
urgent and cannot lose, since only a bank write could block it, and the last lost attempt must
start with W below FORCE. The longest wait is therefore ⌈FORCE/2⌉ lost attempts from the first
cycle pending, with one cycle without an attempt ahead of them when FORCE is even. The forced read
is then chosen in cycle 2·FORCE + 2 (odd FORCE) or 2·FORCE + 1 (even FORCE), taken in the next
cycle, and its grant is seen two cycles after the take. The bound is 2·FORCE + 5 cycles for odd
FORCE and 2·FORCE + 4 for even FORCE.

.. list-table:: Scrub bound, in cycles from the first cycle pending to the grant seen
   :header-rows: 1
   :widths: 40 30 30

   * - FORCE
     - Bound
     - Runs
   * - 2
     - 8
     - 8 passes, 7 fails (by hand)
   * - 3 (the model)
     - 11
     - ``pipeline``, ``pipeline_tight_scrub_bound``
   * - 4
     - 12
     - 12 passes, 11 fails (by hand)
   * - 4,096 (the RTL)
     - 8,196, plus the cycles in which bank writes block the forced read
     - not run

The trace of ``pipeline_tight_scrub_bound`` is the worst case. Counted from the first cycle
pending (cycle 0), offered reads are taken and lost in cycles 1 and 5, the forced read is chosen in
cycle 8 and taken in cycle 9, and its grant is seen in cycle 11.

Runs
----

.. list-table:: Link runs of ``make -C murphi``
   :header-rows: 1
   :widths: 24 36 12 10 18

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``link_lossy``
     - 2 corrupted frames
     - 13,998,412
     - 233 s
     - pass
   * - ``link_duplicate_retransmit``
     - as ``link_lossy``, a duplicate sets the retransmit request
     - 17,444,217
     - 266 s
     - pass
   * - ``link_flush``
     - 1 flush, no corrupted frame
     - 10,451,172
     - 101 s
     - pass
   * - ``link_unlock``
     - 1 loss of lock, 1 corrupted frame
     - 8,891,472
     - 83 s
     - pass
   * - ``link_flush_unlock``
     - 1 flush, 1 loss of lock, no corrupted frame, four threads
     - 49,066,099
     - 222 s
     - pass
   * - ``link_liveness``
     - 1 corrupted frame, with the two liveness properties
     - 2,122,251
     - 42 s
     - pass
   * - ``link_status_sequenced``
     - status frames numbered but not kept, 1 corrupted frame
     - 2,656,239
     - 24 s
     - fails as expected: no progress across repeated timeouts
   * - ``link_credit_delta``
     - status frames carry the credits since the last one, 1 corrupted frame
     - 353,846
     - 2 s
     - fails as expected: no progress across repeated timeouts
   * - ``link_rx_fifo_flush``
     - an rx reset empties the row FIFO, 1 loss of lock
     - 14,123
     - 1 s
     - fails as expected: row number out of sequence
   * - ``link_epoch_at_rx``
     - epoch compared only as frames arrive, 1 flush
     - 693
     - 0 s
     - fails as expected: row accepted during a switch
   * - ``link_resume_at_wrap``
     - the resume row follows the keys placed whenever the credit total is 0, no corrupted frame
     - 10,930
     - 0 s
     - fails as expected: row frame out of sequence in its own epoch
   * - ``link_credit_before_keys``
     - the first credit of an epoch does not wait for the keys of older rows, 1 flush
     - 44,852
     - 0 s
     - fails as expected: row number out of sequence

.. list-table:: Pipeline runs of ``make -C murphi``
   :header-rows: 1
   :widths: 24 36 12 10 18

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``pipeline``
     - the design, release bound 27, scrub bound 11
     - 1,177,303
     - 113 s
     - pass
   * - ``pipeline_deep``
     - 4 reorder slots, states within 13 cycles of reset, four threads
     - 7,850,818
     - 150 s
     - pass
   * - ``pipeline_stale_done``
     - done bits kept from the slot's previous row
     - 18,579
     - 2 s
     - fails as expected: lookup already owns a context
   * - ``pipeline_no_urgent_scrub``
     - forced scrub reads not urgent, scrub bound 60
     - 1,824,917
     - 163 s
     - fails as expected: bank not scrubbed within the bound
   * - ``pipeline_tight_bound``
     - release bound 26
     - 1,072,199
     - 83 s
     - fails as expected: oldest row not released within the bound
   * - ``pipeline_tight_scrub_bound``
     - scrub bound 10
     - 55,563
     - 4 s
     - fails as expected: bank not scrubbed within the bound
   * - ``pipeline_no_port_stage``
     - both lanes of a port pass the port stage
     - 422
     - 0 s
     - fails as expected: two words on one return bus

The six passing link runs took 5 min 34 s with three side by side (``make -j3``) on a machine that
other jobs loaded as well, and the failing link variants come from an earlier run of the same model.
With less load ``link_lossy`` took 130 s and ``link_duplicate_retransmit`` 163 s. The
pipeline figures come from one run of ``make -k -C murphi pipeline pipeline_deep cases``, one
target at a time, which took 12 min 50 s with the four failing link variants and the case files
(their link cases came out unchanged). No pipeline target takes more than 163 s.

The state counts of failing variants are the states explored until the first error. With four
threads a bounded run's count varies slightly between runs (7,823,012 states in 142 s in another
run of ``pipeline_deep``). ``pipeline_deep`` uses four threads to stay well inside the limit, and
every other pipeline run one. ``link_flush_unlock`` uses four for the same reason (516 s on one
thread), and ``link_duplicate_retransmit`` is the first single-thread run to pass the limit on a
slower machine. The checks below, which no variant trips, were seen to fail
once on a model edited by hand, outside the target:

.. list-table:: Checks seen to fail on hand-edited models
   :header-rows: 1
   :widths: 50 50

   * - Edit
     - Error reported
   * - Key frames carry the row after their first key
     - key out of row order
   * - Credits granted while C equals the limit
     - write of out-of-range value into C
   * - Status frames carry one credit too many
     - host holds more credits than the limit
   * - A register request served without leaving the FIFO
     - response without a request
   * - A result written to the next reorder slot
     - result written twice
   * - Release of a row with only its first done bit set
     - lookup already owns a context, and with ``--max-errors 10`` also deadlock
   * - Release of the slot after the head once its done bits are set
     - row released out of order
   * - A granted probe in context 1 returns one cycle early
     - two probes return to one lane in a cycle
   * - A dispatched lookup takes the row after the parsed one
     - result written to another row
   * - A row's lookups marked one column lower
     - result for a column without a lookup

The link edits were made on the link model of commit e96bdd2, the pipeline edits on the pipeline
model described here, each run with four threads. The scrub bound fails in
``pipeline_no_urgent_scrub`` and ``pipeline_tight_scrub_bound``, and the two covers of the urgent
read are hit in ``pipeline``. The cover of the urgent read taking its bank is reported as never hit
when that rule is edited out (see the findings). The remaining checks were not seen to fail: result
for a free reorder slot, key for a row never sent, resume row beyond the rows sent, the frame type
and overflow assertions, and rumur's deadlock check on the link model.

The receiver's row check fails in ``link_resume_at_wrap``. Two steps of the present link model were
shown reachable in the configuration of ``link_flush`` by an assertion added by hand: a row frame
decided after a change during its reception (6 steps, a core reset with the frame on the wire) and a
resume row moved by a placed key (9 steps, a switch with a key in the key FIFO). When the receiver
judges such a frame by the new epoch and row instead, ``link_flush`` passes with the same 10,451,172
states, because in the model such a frame always belongs to the old epoch. The rule changes the
outcome only when the resume row moves within an epoch, as in ``link_resume_at_wrap``.

What the models found
---------------------

The old readings of the status frame stop the link after one corrupted frame. With status frames
numbered under go-back-N but not kept for replay, the host waits for a number that the card can
never resend, and the card's window fills with the unacknowledged status frames. With status
frames carrying the credits granted since the last one, the lost credits are never granted again,
and C stays at the limit with no row in the card. Cumulative totals in unsequenced status frames
pass every run.

Rows of acknowledged frames are lost when an rx reset empties the row FIFO. The host does not
resend them, and the parser meets the next frame's first row where it expects the lost one.

The epoch of a row must be compared where the row leaves the row FIFO. When it is compared only
as the frame arrives, rows already in the FIFO at an image switch are taken in the new epoch.

The resume row must not move when the credit total wraps. With a resume row that follows the last
key placed whenever the total reads 0 (``link_resume_at_wrap``), the fourth credit of the first
epoch brings the total back to 0, the key frame of row 0 then moves the resume row from 0 to 1, and
the receiver's expected row goes back with it from 2 to 1. The host's frame of row 2 is
acknowledged and its row is dropped as a protocol error, so row 2 is never keyed.

The first credit of a switch epoch must wait for the keys of the rows parsed before the switch.
When it is granted as soon as the core is empty (``link_credit_before_keys``), the key of row 0 is
still in the key FIFO, so the resume row carried with the credit is 0. The host sends row 0 again,
and the core, which keeps its row count through a switch, takes it as row 1.

The port stage and the bank arbiters alone do not bound the wait of a scrub read. In the earlier
model, with a registered bus pointer and no urgent read, the read of bank 1 lost nine times in a
row while rows kept arriving and leaving. Each time either lane 1 asked for bank 1 in the same
cycle and its port's pointer put it first, or a probe of port 0 had won bank 1 since the last
attempt, so the bank's pointer put port 1 first while lane 2 asked for it. Both arbiters are fair
to the requests that meet in one cycle, but a read offered only every fourth cycle can miss its
turn at both for ever.

The RTL now makes a read chosen in the forced slot urgent. It goes on ahead of its port-mates in
the port stage and is granted its bank ahead of the round robin, and ``pipeline`` meets the scrub
bound of 11 cycles derived above. Without the urgent rule (``pipeline_no_urgent_scrub``) the read of
bank 1 becomes pending in cycle 5 of the trace, is taken in every fourth cycle from cycle 7 on, in
the forced slot from cycle 11 on, and loses all 15 times. The state after cycle 64 equals the state
after cycle 16 in everything but the age of the read, so the 48 cycles between them can repeat for
ever and the read is never granted. Bounds of 11, 40 and 100 fail alike (30,937, 1,327,613 and
2,362,813 states, eight threads). At the model's size either half of the rule alone bounds the
wait, though not to 11 cycles. With the urgent read first only at its bank the bound is 19 (18
fails), and with it first only in the port stage 27 (26 fails, and the cover of the urgent bank
grant is reported as never hit). Whether one half would do at the full size is not shown.

A slot's done bits must be cleared when the slot is allocated. Stale bits release a row before its
lookup returns, and the slot is given to a new row while the old lookup still holds a context.

Without the port stage both lanes of port 0 are granted banks of one group in the same cycle, and
two words are due on the group's bus of that port. The trace of ``pipeline_no_port_stage`` does it
in its sixth cycle with a scrub read of bank 1 in lane 0 and a probe of bank 0 in lane 1.

The longest stretch with rows held and none released is 27 cycles. A bound of 26 fails
(``pipeline_tight_bound``), and its trace shows the worst case. The earlier model, whose bus
pointer moved one cycle after the bank pointer, had 23 cycles. The RTL's pointer moves at the same
edge as the bank pointer, which a hand-edited model had already put at 27 cycles.

A fixed-priority port stage and fixed-priority bank arbiters (lane 0 and port 0 first, pointers
that never move) cannot be told from the design at the model's size, so ``pipeline_fixed_priority``
is dropped. In a hand-edited model their longest stretch is 26 cycles (25 fails), one less than
the design's. With a counter of consecutive losses added by hand, a probe loses at most 5 times in
a row under either arbitration (a limit of 5 fails, 6 passes). Behind a blocked row the other lanes
run out of work after two reorder slots, so neither arbitration can hold a bank for long. Larger
sizes did not separate them within the time limit. With 3 reorder slots the design had passed 20
million states after 4 minutes on twelve threads, still growing, and the run was stopped. With one
lookup per row and 4 slots both pass a release bound of 60 (the design 19,692,268 states in 502 s,
fixed priority 11,035,328 states in 362 s, seven threads each). These runs left the scrub bound
out. The model therefore no longer shows that a fixed-priority arbiter lets one lane hold a bank
for ever.

The forced slot is needed at the model's size only for its urgency. A context leaves the ready set
for at least two cycles when it issues, so lane 0's two contexts leave a cycle without a ready
probe at least every third cycle, and the read is always offered. A hand-edited model without the
forced slot, in which every offered read is urgent, meets a scrub bound of 5 (4 fails). A variant
without the forced slot would fail only for the reason of ``pipeline_no_urgent_scrub``, so
``pipeline_no_forced_scrub`` is dropped. Showing that the slot is needed to offer the read at all
takes enough contexts in lane 0 to keep a probe ready in every cycle, which the model cannot
afford.

.. list-table:: Bounds of the three pipeline models
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Two lanes, one port, 2-cycle replay
     - Three lanes, registered bus pointer, no urgent read
     - Three lanes, the RTL's rules
   * - Release bound of the design
     - 19
     - 23
     - 27
   * - Release bound of ``pipeline_tight_bound``
     - 18
     - 22
     - 26
   * - Longest stretch with fixed priority
     - unbounded (40 fails)
     - 26
     - 26 (by hand)
   * - Scrub bound
     - 6, counted from the last grant
     - none (40 and 100 fail)
     - 11, counted from the first cycle pending
   * - Depth of ``pipeline_deep``
     - 11 cycles
     - 12 cycles
     - 13 cycles

Both readings of a duplicate frame work at the model's size: a duplicate that sets the retransmit
request (the interface's rule, run ``link_duplicate_retransmit``), and a duplicate that is
acknowledged again without a request (the model's default).

Decisions for the specification
-------------------------------

The models had to fix the following points, which the specification must state.

1. Status frames are not sequenced. Each carries the cumulative credit total of the epoch, the
   ack, the retransmit flag, the locked flag, the epoch and the resume row.
2. A receiver that discards a duplicate (a sequenced frame behind the expected number) must send
   its current ack again, in its next frame or in an ack-only frame, because the ack that freed
   the frame at the sender may have been lost. The retransmit request on a duplicate is optional.
3. A frame is ahead of the expected number when (seq - expected) mod 2^16 is below the sender's
   window (32 for the host, 16 for the card), and behind otherwise.
4. The host has a replay timeout of its own, because the card's retransmit request travels in a
   frame that can be lost.
5. The status refresh period is shorter than the replay timeout, and no timer can be held off by
   another.
6. A row frame whose rows do not fit in the row FIFO is discarded without acknowledgement, and the
   retransmit request is set. This happens only with rows of an old epoch in the FIFO.
7. Every row keeps the epoch of its frame through the row FIFO, and the parser drops rows whose
   epoch is not the current one. The rx side may drop them earlier as well, but not instead.
8. A core reset clears the key FIFO. The resume row is the row after the last key placed in a key
   frame, so a key that had not reached a frame is made again.
9. A tx reset keeps the transmit sequence number, the replay buffer and its contents, and after
   the reset the card resends from the oldest unacknowledged frame. Frames on the wire at the
   reset are lost. The resume row is the row after the last acknowledged key.
10. The host drops a key whose row is below its next expected key. After a tx reset it receives
    such keys twice, from the replay buffer and from the rows it resends.
11. An image switch increments the epoch when it starts. Rows already parsed are keyed and sent,
    and their release does not count against the new epoch's C. Credits are withheld until the
    core is empty and the switch is done, and the first credit also waits until every key
    released before it is in a key frame. Until that credit the resume row follows the last key
    placed in a key frame, so the resume row carried with the first credit is the first row not
    parsed.
12. On a new epoch the host sets its credit count from the status frame and drops its unused
    credits. It takes the resume row from the status frame that carries the epoch's first credit
    and sends from it in new frames. Frames of the old epoch still in its window are resent at link
    level when asked, and the card drops their rows.
13. An rx reset keeps the receive sequence number. Frames arriving while the receiver is unlocked
    are dropped without a retransmit request. The host resends from its oldest unacknowledged
    frame when the status frames report "locked" again.
14. While its receiver is unlocked, the card sends training blocks and status frames, but no key
    or response frame.
15. A lane picks a probe in cycle t, the request is on the bus in t+1, and the lane sees its grant
    or loss in t+2. A lost probe can be picked again in t+3, and the lane may issue other contexts
    in between.
16. A probe result, a freed context and a freed reorder slot are usable from the next cycle. There
    is no bypass.
17. The search core has one result port. Finished lookups wait for it in round-robin lane order
    and keep their context until the result is taken.
18. Done bits are set at allocation for the columns without a lookup (nulls, no string column) and
    cleared for the others.
19. The SHARE lanes of a port share one return bus per group of banks. Of the requests of one port
    that address one group in a cycle, only the first from that bus's pointer goes on. The
    pointer moves past a lane that is granted a bank of the group, at the same clock edge as the
    bank's pointer, so the move applies to the next cycle's requests. Each bank then grants one
    port in round-robin order and moves its pointer past the port granted. Losers of either stage
    are replayed alike, and an offered scrub read competes like a probe.
20. Scrub reads go through lane 0 only, in the cycle after one with no ready context there, or in
    the forced slot once the read has waited FORCE cycles, counted while it is pending and not in
    arbitration and kept across losses. The choice is registered, so a scrub read can displace a
    probe that became ready meanwhile, and lane 0 never takes scrub reads in two cycles running.
    A read chosen in the forced slot is urgent: it goes on ahead of its port-mates in the port
    stage and is granted its bank ahead of the round robin, unless a bank write takes the slot.
21. The epoch is 4 bits. The host misses a change of epoch only if 16 epochs pass without one good
    status frame reaching it, and the specification must list that as a limit.
22. A lane issues its oldest ready context. Lookups are dispatched to the lanes with a free context
    in round-robin order, each into the lowest free context of its lane.
23. With the urgent forced read, the scrubber sees a read's grant at most 2·FORCE + 4 cycles
    after the read first became pending for even FORCE (8,196 cycles at 4,096) and 2·FORCE + 5
    for odd FORCE, plus the cycles in which bank writes block it. Without the urgent rule the wait
    has no bound.
24. The model bounds a probe's wait only through the release bound, which holds because the other
    lanes run out of work behind a blocked row. It gives no bound for a probe's wait with 128
    reorder slots. A fixed-priority arbiter is no worse than the round robins at the model's
    size, so the model does not support a statement that it would hold a bank for ever.
25. The resume row moves only when an epoch starts and, in a switch epoch, until its first credit.
    It does not move when the 16-bit credit total wraps, because the receiver sets its expected row
    from every change of the resume row.
26. A row frame received while the epoch or the resume row changes is acknowledged, and its rows
    are dropped with the old epoch without counting a protocol error.

Test cases
----------

``make -C murphi cases`` runs every failing variant and writes its counterexample as a directed
test into ``tests/cases/protocol`` with ``murphi/trace_to_case.py``. A file starts with the run it
came from, the model's error and the behaviour that the design must show instead, then lists the
steps (link) or cycles (pipeline) of the trace. The last cycle of a pipeline case is the one in
which the model raises its error, and the trace does not always show that cycle's events.

.. list-table:: Directed tests from the models
   :header-rows: 1
   :widths: 36 64

   * - File
     - Case
   * - ``link_status_sequenced.txt``
     - Two status frames grant one credit each. The first is corrupted. The host must still get
       both credits from the second and send its rows.
   * - ``link_credit_delta.txt``
     - The status frame that carries both credits is corrupted after a register response. The
       next status frame must restore them.
   * - ``link_rx_fifo_flush.txt``
     - A one-row frame is acknowledged, then the card loses lock and relocks. Row 0 must still be
       keyed before row 1.
   * - ``link_epoch_at_rx.txt``
     - A row frame is accepted and an image switch starts before the parser takes its row. The
       row must be dropped and sent again in the new epoch.
   * - ``link_resume_at_wrap.txt``
     - The credit total wraps to 0 and a key frame follows. The resume row must stay at 0, and the
       host's frame of row 2 must be taken and keyed.
   * - ``link_credit_before_keys.txt``
     - An image switch starts with the key of row 0 still in the key FIFO. The first credit of the
       new epoch must come after that key's frame and carry resume row 1.
   * - ``pipeline_stale_done.txt``
     - Rows of one lookup refill both slots. No row may leave before its lookup returns. Written
       from the two-lane model.
   * - ``pipeline_fixed_priority.txt``
     - From the two-lane model, whose variant is dropped.
   * - ``pipeline_no_forced_scrub.txt``
     - From the two-lane model, whose variant is dropped.
   * - ``pipeline_tight_bound.txt``
     - The two-lane model's worst case of 19 cycles with rows held and none released. The present
       model's worst case is 27 cycles.

The pipeline files have not been written again from the present model, because no testbench
replays them yet. ``trace_to_case.py`` now reads three lanes, the scrubber and the urgent flag,
and has an entry for every failing variant. Run with ``CASES`` set to a scratch folder,
``make -C murphi cases`` wrote the nine cases of the variants defined at the time. The six link
cases were then written from the present link model with ``trace_to_case.py``. The four older ones
changed only in their request and response frames, which no longer show an epoch.
``pipeline_no_urgent_scrub``, ``pipeline_tight_scrub_bound`` and
``pipeline_no_port_stage`` have no file in the repository yet, and the next ``make -C murphi cases``
will leave the two files of dropped variants behind.

What the models leave out
-------------------------

The link model has no register uploads, no image upload frames and only one register request. It
takes frames as whole units, so a frame cut by a reset or a loss of lock is a lost frame. It does
not compute the window W, and its limit is a constant. Time is not modelled, so it says nothing
about the 4 us and 100 us bounds. A run has at most one flush, so no epoch follows another and the
epoch never wraps. The runs with a flush allow no corrupted frame (``link_flush``,
``link_flush_unlock``), because a flush with one corrupted frame had passed 56 million states
after 600 s on one thread, with 5.8 million still queued, and was stopped. The receiver's copy of
the epoch and resume row has no delay, and a core reset is one step, so the row frames that the RTL
blocks between the reset and the new epoch are dropped in the model by their old epoch instead.
The host does not check that the resume row stays fixed after the epoch's first credit, and the
receiver's expected row is the only place in the model where a moved resume row shows.

The pipeline model has no top table, no SECDED decoding, no packers and no back-pressure from them,
no lookup that the top table resolves without a bank read, no scrub interval or scrub write-back (a
scrub read is always pending), no bank writes and therefore no write that blocks a bank arbiter,
and no image load. A granted probe returns after 3 cycles instead of 8, the forced slot comes after
3 cycles of waiting instead of 4,096, and the dispatch and result paths have none of the RTL's
credit and register delays. Ports have two lanes instead of three, and the banks form one group,
so two requests of one port to different groups, which pass together, are not covered, the
separate bus pointers of the groups are not told apart from one pointer per port, and port 1 holds
one lane, so its port stage never decides. The exhaustive runs have two reorder slots. With four
slots they would pass the time limit, so ``pipeline_deep`` explores every state within 13 cycles
of reset only. The release bound holds for the model's sizes and says nothing directly about 12
lanes, 16 contexts and 32 banks. The scrub bound for the RTL's FORCE is derived, not run, and
leaves out bank writes. The model cannot show that the forced slot is needed to offer a scrub read,
that each half of the urgent rule is needed, or that fixed priority is worse than the round robins.
