# The reworked sdram unit in the whole design at grade 8

The sdram unit was reworked for its grade-7 clock out of context after release 1.1 (4f5edc6 and the
commits before it), and had not been placed in the whole design. Commit 7bada7a, which carries it
and no other RTL change since, was placed and routed at grade 8 with `make pnr SEEDS="1 2"` in a
clean clone, beside simulations of other work.

| Seed | Placement | Routing | core (90) | sdram (125) | rx (85.73) | tx (85.73) | ctrl (50) | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 650 s | 3,921 s | 92.73 | 154.77 | 99.68 | 107.83 | 88.02 | 0 | 82 within bound |
| 2 | 650 s | stopped at 4,190 s | | | | | | | |

Seed 1 meets every clock. The sdram clock gained against release 1.1 (140.19 to 151.08 MHz there),
and the core kept 3.0% to spare, within the range of the release seeds (93.24 to 98.02 MHz). Seed 2
was stopped with 9,101 arcs still open, its router still converging, to free its core for the run
of the RTL repairs that followed; it says nothing about stalls either way. Packing used 73,679
LUT4 cells (TRELLIS_COMB) and 48,007 flops on seed 1.

```
nextpnr routing: router1, 3921 s, exit 0
$glbnet$core_clk                              90.00        92.73  met
$glbnet$sdram_clock                          125.00       154.77  met
check_crossings: 82 synchronized crossings within their bounds
hold: 0 violations
```

The placement picture of seed 1 is `runs/2026-12-25-sdram-rework-placement.png`.
