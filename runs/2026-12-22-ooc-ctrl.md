# Control alone at 66.7 MHz

Control (`skn_ctrl`) was placed and routed alone at grade 8 against 66.7 MHz, a third above its
50 MHz clock, on seeds 1 to 4 side by side:

```
make ooc UNIT=skn_ctrl FREQ=66.7 GRADE=8 SEEDS="1 2 3 4" OUT=build/ooc/ctrl-<tree>
```

`--freq` holds the core clock of the unit (the counters' side) to the same 66.7 MHz. The ports of
the unit are not registered, so only flop-to-flop paths are timed.

## Cause

At 24c90b9 the ctrl clock missed on every seed, at 64.04 to 64.55 MHz. The worst path on all four
seeds is the schema check's single cycle per column: `check.index` selects the column, the
selected string column picks its `STRING_MAX`, the result goes through the carry chain of the
per-dictionary minimum (`maximum < limit_sum[dictionary]`) and then the chain that compares each
limit with the loaded image's size, and ends in `check.done` and `check.status` (15.50 to 15.61 ns,
3.84 to 4.13 ns of it logic). The check does all of this, plus the total of key bits, in the cycle
that also decides whether to stop.

```
Warning: Max frequency for clock 'ctrl_clk': 64.55 MHz (FAIL at 66.70 MHz)     24c90b9 seed 1
Info:   clk-to-q  0.40  0.40 Source check.index_TRELLIS_FF_Q_1.Q
Info:                          Sink check.done_TRELLIS_FF_Q.DI
Info: 4.07 ns logic, 11.43 ns routing
```

## Fix

The schema check now runs each pass through four register stages: fetch of the column, decode
(the running string count, `active` and the `STRING_MAX` select), measure (bit length, field
checks, the converted column) and sum (total, the per-dictionary minimum, the bad flag). The
comparison of the declared limits with the loaded sizes and the comparison of the total with 128
are registered in a cycle of their own, and the status is formed in the next. The accepted schema
is written in a second pass through the same stages, as before. Counted from the cycle in which
`check_start` is asserted, `check_done` now comes after 14 ctrl cycles for a refused schema (9
before) and after 25 for an accepted one (17 before). The register bus still answers the
`SCHEMA_COMMIT` write only after the check, so the result read back and the order of a commit and
a following switch are unchanged.

With the check pipelined, the next limiting path was the register bus: `address` through the
range compares of the counter map and the write decode into register enables (9.43 to 10.21 ns,
1.48 to 2.15 ns of logic). The bus now spends one cycle in a new `DECODE` state, where the address
checks, the counter slot and one select per writable register are registered, and `EXECUTE` only
uses these flags. Every register access takes one ctrl cycle more.

## Results

Ctrl clock in MHz, target 66.7, grade 8. Cells from synthesis with `-nowidelut`.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 24c90b9 | 64.55 | 64.04 | 64.53 | 64.26 | 1,610 | 283 | 2,474 |
| a51e35f, pipelined check | 105.98 | 97.97 | 102.45 | 103.33 | 1,545 | 306 | 2,613 |
| a014783, bus decode stage | 120.16 | 117.12 | 102.06 | 119.55 | 1,572 | 288 | 2,649 |

The core clock of the unit met 66.7 MHz throughout: 112.70 to 116.80 MHz at 24c90b9, 118.78 to
124.16 MHz at a014783, limited by the counters' fold (`counters.visit` into `fold_amount`) or by
the counter RAM's read into `query_value`.

At a014783 the worst ctrl path on every seed runs from `address` through the read-data select
(`read_value`) into `response_value`, with 8.33 to 9.79 ns, of which 1.48 to 1.65 ns is logic.
This is a single select between two registers, so it was left as it is. No path of the schema
check is among the worst.

```
Info: Max frequency for clock 'ctrl_clk': 102.06 MHz (PASS at 66.70 MHz)      a014783 seed 3
Info:   clk-to-q  0.40  0.40 Source response_data_TRELLIS_FF_Q_1.Q
Info:                          Sink response_data_TRELLIS_FF_Q_20.DI
Info: 1.65 ns logic, 8.14 ns routing
```

An earlier record of the SDRAM unit measured 62.64 and 67.49 MHz on seeds 1 and 2 with the
control RTL of 12faa77, and the two whole-design runs of the sixth place and route reached 57.95
and 69.76 MHz on the ctrl clock. The whole design was not routed again with these changes.

## What failed

A first version of the check kept the per-column bit count in 7 bits. A nullable column declared
127 bits wide (a bad field) then counted 0 instead of 128, and `make tb-ctrl` reported 11 commit
results whose total read back differed by 128 (`register 0140 is c102, expected 4102`). The count
is now 8 bits wide.

A decode stage that registered only the address checks and the counter slot, with the write
targets still decoded from `address` in `EXECUTE`, gave 101.55, 101.76, 93.44 and 99.15 MHz. The
limiting path moved to the case decode of the write targets into the register enables (8.19 to
9.23 ns of routing), so the write selects were registered as well before the commit.

## Tests

At a014783 these pass: `make tb-ctrl` (12,971 checks), `make lint`, `make model-tests` (285),
`make tb-sdram`, which contains the control unit, and `sh tb/top/run.sh smoke schema_commit
schema_switch`. Mutant 2 of the mutant table (the check's column index held) is still caught by
`make tb-ctrl`.

`make fourstate` fails at a014783 with unknown values on `store_valid`, `event_corrected`,
`event_uncorrectable`, `bank_read_strobe`, `key_ready` and `write_ready`, which are driven by the
core and the search store, not by control. No control output is listed. It fails in the same way
on 24c90b9, with the same signals and 3,000 unknown values, so the cause lies outside control and
is not addressed here.
