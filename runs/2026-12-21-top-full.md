# Full-size top-level run

`make top-full` on the working tree of commit 3a95d7c: 1280×800 frames from
`lwscene --seed 5`, both sensors at 74.25 MHz with the default blanking, the
register defaults (60 Hz trigger, 25 ms start interval, descriptor output on)
and three consecutive records. It runs outside CI.

## Result

With the SDRAM controller as committed the run fails. Every record in the
ring fails to decode, because result words and patch words are corrupted by
the READ to WRITE turnaround fault described in the short-run record and the
top-level testbench notes.

```
FAIL DQ driven by the SDRAM and the FPGA at 33339369000 ps
FAIL every record decodes: record 0: end word bd7f3d3f is not the sum
top-full: 13 passed, 3 failed
```

With a local copy of the controller whose turnaround is one cycle longer
(`TurnaroundGap = CAS_LATENCY + 3`, not committed) the same run is
bit-exact:

```
3 records in 64800 ring words
pass epoch 0 record 0 (trigger 1): 2506 keypoint, descriptor and match lines
pass epoch 0 record 1 (trigger 2): 3412 keypoint, descriptor and match lines
pass epoch 0 record 2 (trigger 4): 3406 keypoint, descriptor and match lines
top-full: 21 passed, 0 failed
```

| Item | Controller as committed | Turnaround + 1 |
|---|---|---|
| wall time, build included | 11 min 23 s | 12 min 0 s |
| simulated time | 163 ms | 163 ms |
| simulation speed | | 273 µs/s |
| pairs compared | 0 of 3 | 3 of 3 (triggers 1, 2, 4), bit-exact |
| triggers sent | 10 | 10 |

Trigger 3 was dropped, as the specification expects: its frames completed
16.7 ms after the admission of trigger 2, before the 25 ms start interval had
run out, and trigger 4 replaced them.

## Not checked

The run is one seed of one scene, without drifting clocks, host stalls or
resets. It does not measure the 40 pairs per second of the requirements,
which needs 40 consecutive pairs and the bus-use windows of the full-length
runs.

## With the SDRAM pin timing fixed

`make top-full` on the working tree of commit 62459d5 with the SDRAM changes
of the short-run record (section SDRAM pins, read latency and turnaround) and
the other uncommitted edits of that tree. The controller keeps its READ to
WRITE gap of CL + 2 and reads with `READ_LATENCY = 6`. The SDRAM model drives
read data with the part's tAC, tOH and tHZ, `sdram_clk` comes from
`clk_sdram` at 255° and `clk_mem_rd` runs at 135°. The run is bit-exact
without any local copy.

```
pass SDRAM model: 0 timing violations
pass DQ never driven from both sides at the FPGA pads (0 times)
pass read words captured inside their valid window (0 of 3351712 outside)
3 records in 64800 ring words
pass epoch 0 record 0 (trigger 1): 2506 keypoint, descriptor and match lines
pass epoch 0 record 1 (trigger 2): 3412 keypoint, descriptor and match lines
pass epoch 0 record 2 (trigger 4): 3406 keypoint, descriptor and match lines
top-full: 24 passed, 0 failed
```

| Item | Turnaround + 1 copy (above) | SDRAM pins fixed |
|---|---|---|
| wall time, build included | 12 min 0 s | 15 min 28 s |
| simulated time | 163 ms | 136 ms |
| simulation speed | 273 µs/s | 167 µs/s |
| pairs compared | 3 of 3 (triggers 1, 2, 4), bit-exact | 3 of 3 (triggers 1, 2, 4), bit-exact |
| triggers sent | 10 | 9 |

The PLL simulation model ran `clk_mem` at 12 ns before this change and now
runs it at 7.5 ns, so the memory side has 1.6 times the cycles per simulated
millisecond. That, and a shared machine at a load of about 8, made the run
slower per simulated millisecond. The third record reached the ring sooner,
so less time was simulated. The run stays under the 20 minutes allowed for
one run.

The same limits as above apply: one seed of one scene, no drifting clocks,
stalls or resets, one board corner, and no measurement of 40 pairs per
second.
