# Link receiver refusals driven by the testbench

No run of `tb/link` made a crossing FIFO refuse a write, so the receiver's room and reset refusals
were never reached. The testbench of 0f1d78b (RTL of 146a988, not changed) now stops each FIFO's
reader for set windows, lets the host send past its credits, and places core and sdram resets
just after row and upload frames. The `refuse` target runs five cases with no injected errors,
and is part of `all`.

## Results

All five pass, 23 s in total. `make tb-link` passes (21 runs pass, and the 8 planted cases fail as
they must), 1 min 28 s.

| Run | Seed | Refused in sequence | Resent by the host | Refused in the deciding cycle | Delivered |
|---|---|---|---|---|---|
| Row FIFO full | 21 | 99 row frames | 105 row frames | 0 | 3,000 rows at the core |
| Request FIFO full | 22 | 584 request frames | 618 request frames | 0 | 13,314 requests answered once |
| Upload FIFO full | 23 | 153 upload frames | 255 upload frames | 0 | 28,328 entries, sums equal |
| Row FIFO read reset | 25 | 40 row frames | 120 row frames | 6 | 8,000 rows keyed in order |
| Upload FIFO read reset | 26 | 40 upload frames | 77 upload frames | 1 | 3,488 entries, sums equal |

```
frames refused in sequence: rows 40, requests 0, uploads 0, by a fifo reset in the deciding cycle 6
frames resent by the host: rows 120, requests 0, uploads 0, resets placed in frames 40
RESULT PASS
```

## Faults

Three faults were planted in copies of the tree, not committed, and `refuse` was run on each.

| Fault | Caught by | How |
|---|---|---|
| `row_commit` without `!row_refused` | row FIFO read reset (seed 25) | receiver assertion at 47.046 us |
| `row_free < 10'd2` changed to `row_free < 10'd1` | none | all five pass |
| `upload_commit` without `!upload_refused` | upload FIFO read reset (seed 26) | receiver assertion at 70.056 us |

Both commit faults end the run at the receiver's own check that the registered decision equals
the one formed from the end-of-frame state (`frame decision flops disagree with the end-of-frame
state`). With that `$error` also removed from the copies, both runs pass. The partial commit that
either fault makes lands while the read side is still in reset, and the flush discards it, so the
data the host checks are unchanged and only the assertion sees the fault.

The relaxed row room check survives. In the row FIFO run the smallest `row_free` seen at a row
write was 6, and `room_refused_next` was never asserted in any of the three fill runs, because the
header check already asks for four words a row plus three. While that check holds, the room test
in the write stage cannot act, and no stimulus was found that reaches it.

## Open

The upload reset run meets the deciding cycle once in 40 resets. A sdram reset that starts 6 words
or more after the frame's end reaches the read side after the commit and discards the frame's
entries, which is why the resets start 1 to 4 words after the end. The faults could not be kept
in `make -C tb/link planted`, which plants only host-side faults. A Verilator `force` of the commit
nets from the testbench did not behave like the edited RTL (both failed at about 35 us) and was
dropped. The request FIFO's read side was not reset, because a ctrl reset also resets the
ctrl side of the transmitter and the testbench's request stand-in.
