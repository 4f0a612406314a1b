# credits_rate at the 70 MHz core misses 16M rows/s at 1.2 us

In the results run of dddb781 the 70 MHz set failed one scenario: `credits_rate` at a host
turnaround of 1.2 us ran at 15.86M rows/s over its measured rows, under the 16M required. The
0.7 and 0.95 us points ran at 16.83M and 16.92M, and the 90 MHz run of the same commit at 17.16M,
17.16M and 17.13M. The scenario measures each point from its 400th row to its 2,000th, after an
image switch that carries the new `LINK_RTT`.

The scenario was built at 70 MHz with `RTL_FROM` on each commit since release 1.1's last RTL change,
with the testbench of dddb781 (which also fails the older commits for their SDRAM page opens).

| RTL | 1.2 us point | 16M reached after the start |
|---|---|---|
| release 1.1 (1f7d721, its own testbench) | 16.88M | |
| 7bada7a | 16.65M | 38.2 us |
| 2e6f200 (link repairs) | 16.43M | 48.9 us |
| 2e6f200 with the refresh change of the sdram controller only | 15.86M | 47.6 us |
| 2e6f200 with the layout ready change only | 16.43M | 48.9 us |
| fc0397f to dddb781 | 15.86M | 47.6 us |

The refresh change acts only during loads, which end before the point starts, so it moves the
phase of everything after the switch and nothing else. A profile in steps of 100 rows (a debug
print, not committed) shows the same shape on both sides: after the switch the rate climbs from
4.2M to 15.2M rows/s over the first 500 rows, about 35 us, so the measured rows still hold the end
of the climb (13.6M and 15.2M for rows 400 to 600). Later the latency-driven admission holds rows
back for a while in either run, at rows 1,700 to 1,900 of the failing one (13.8M, 14.3M and 13.8M,
a row at 3.63 us), which the passing one happened to meet elsewhere and less deeply.

```
debug row 4400 sent 49.863 keyed 52.656 rate 13.64M latency 2.793    (2e6f200, 16.43M)
debug row 4400 sent 50.414 keyed 53.407 rate 14.56M latency 2.992    (with the refresh change, 15.86M)
debug row 5700 sent 129.699 keyed 133.330 rate 13.78M latency 3.631  (with the refresh change)
```

The 70 MHz margin at 1.2 us is therefore small enough that timing shifts of unrelated units move
the measured rate by 3.5%. Why the climb after a switch takes about 35 us at 70 MHz against about
28 us at 90 MHz was not traced, and no change was made to the scenario or to the admission. The
miss stays in the results run and in README's known issues.
