# SDRAM write pull into the capture FIFO at clk_mem

The release place and route of 6584bb1 missed `clk_mem` on seed 1 with
122.17 MHz against 133.35 MHz. This record covers the cause, a
cycle-equivalent fix on commit a6f1add and the runs made on it.

## Cause

The worst `clk_mem` path of seed 1 (8.19 ns, 1.65 ns logic and 6.53 ns
routing, seven LUTs) and that of seed 2 (7.00 ns, 1.65 ns logic and 5.35 ns
routing, seven LUTs) start at the controller's registered pull port
(`pull_port`, on the net `sdram.ctrl_write_port`). The arbiter decoded it
with `write_pull` into each port's `write_ready`, and the capture writer of
that port turned `write_ready` into its FIFO pop (`burst_ready`, then
`fifo_ready`). Inside `lws_async_fifo` the pop selects the next word of every
prefetch register, where both paths end. The LUTs in between carry names
that synthesis took from `host_write_ready`, a neighbouring net.

```
clk-to-q  0.40  Source sdram.controller.read_issued_port_TRELLIS_FF_Q_1.Q    (seed 1)
routing   0.49  Net sdram.ctrl_write_port[0] (114,51) -> (114,51)
...
setup     0.00  Source capture[0].front_end.u_fifo.held[2]_TRELLIS_FF_Q_34.DI
Info: 1.65 ns logic, 6.53 ns routing
```

Most of the delay is routing. On seed 1 the path leaves the controller at
(114,51), turns through (112,55) and (117,36) and ends at (118,51). The
decode of the port number adds a LUT in front of the writer's own terms, and
its four source flops are shared by both capture ports and the host port.

## Fix

The controller now registers the pull once for each port (`write_pull_ports`)
from the same term as `write_pull`, `(issue_column || issue_phantom) &&
e0_write`, and from `e0_port`. The arbiter passes these flops straight on as
`write_ready`. `write_pull` and `write_port` stay, because the write data
multiplexer, the write completion and the simulation check of missing write
data use them. The capture writer, the capture unit and the asynchronous FIFO
are unchanged. The writer's other pop terms depend on the flags of the FIFO's
head word, which change with every pop, so they cannot be registered a cycle
ahead outside the FIFO.

## Equivalence

`syn/equiv_sdram.sh OUTDIR 6584bb1` reads `lws_sdram` of 6584bb1 as gold
and the working tree as gate. The replay and patch engines and the patch
budget are cut out at their pins (`expose -evert`), which become ports of
both sides, because their RAMs are beyond the SAT solver and both commits
hold the same source for them. The rest (arbiter, controller and the glue of
`lws_sdram`) is flattened, its small arrays mapped to flops and its
asynchronous resets turned synchronous, then compared with `equiv_make`,
`equiv_simple -seq 4`, `equiv_induct -seq 4` and `equiv_status -assert`.
Every output of `lws_sdram` and every flop of the same name is covered. The
script runs in about 3 s.

```
Found 2656 $equiv cells in equiv:
  Of those cells 2656 are proven and 0 are unproven.
  Equivalence successfully proven!
```

A scratch copy whose per-port pull leaves out `issue_phantom` (so a refused
host write would pull no words) fails the same script with 13 unproven cells,
every one of them a `write_ready` bit or a port's copy of it.

```
  Of those cells 2643 are proven and 13 are unproven.
  Unproven $equiv $auto$equiv_make.cc:258:find_same_wires$5813: \capture_write_ready_gold [0] \capture_write_ready_gate [0]
ERROR: Found 13 unproven $equiv cells in 'equiv_status -assert'.
```

## Results

Whole image, `make pnr TOP_SEED=n` on a6f1add, judged by the same rule as
`release-pnr-summary` (last Fmax line of each clock, no hold violation, no
other error, nextpnr status 0). The figures before are those of the release
run of 6584bb1, which uses the same synthesis and nextpnr options.

| Seed | `clk_mem` before | `clk_mem` after | `clk_core` before | `clk_core` after |
|---|---|---|---|---|
| 1 | 122.17 (FAIL) | 148.13 | 76.41 | 79.69 |
| 2 | 142.82 | 150.78 | 72.41 | 80.02 |

Fmax in MHz against 133.35 MHz (`clk_mem`) and 50 MHz (`clk_core`). Every
other clock passes on both seeds, with no hold violation.

The worst `clk_mem` paths after the change no longer touch the write pull:

| Seed | Path | Delay | Logic / routing |
|---|---|---|---|
| 1 | patch engine drain `in_flight` to its buffer's read enable, 6 LUTs | 6.75 ns | 1.73 / 5.02 ns |
| 2 | slot table `wanted` to its `locked_next` flop, 7 LUTs | 6.63 ns | 1.84 / 4.80 ns |

Out of context (`make ooc-sdram`, 177 MHz, seed 1), 6584bb1 against
a6f1add:

| Unit | LUT4 | FF | Fmax before | Fmax after |
|---|---|---|---|---|
| `lws_sdram` | 2,215 / 2,205 | 1,659 / 1,662 | 193.76 | 195.69 |
| `lws_capture` | 829 / 829 | 732 / 732 | 182.42 | 182.42 |

`make ooc-capture` reports the `clk_mem` figure at 177 MHz. Its RTL is
unchanged, so the two runs place the same netlist, and out of context
`write_ready` is an input pin, which leaves the pull path untimed there. The
three flops added to `lws_sdram` are the pulls of ports 0, 1 and 3. Replay
and patch only read, so synthesis removes theirs.

In the synthesized whole-image netlists the deepest chain from the pull flops
to a flop of the capture FIFO is eight LUTs on 6584bb1 (from `pull_port`) and
six on a6f1add (from `write_pull_ports`), counted with a scratch script that
follows LUT and carry cells from the flops' outputs to data inputs.

## Checks

`make lint` is clean. `make unit-sdram` passes 17 checks with none failed,
`make unit-capture` 50, `make unit-capture-backoff` 253 and `make
unit-slot-pair` 128, all with none failed. The three capture tests drive
`write_ready` from their own models of the arbiter port, so they show the writer
unchanged rather than the new pull.
`make top-short TOP_JOBS=2` on a6f1add ends with `top-short: 1683 passed, 0
failed` (15 cases).

## Not run

Seeds 3 and 4 of the whole image, `make top-resets`, `make top-full` and the
rate runs were not run on a6f1add. They are covered only through the
equivalence proof, which shows every output of the memory side equal in
every cycle. The proof cuts out the replay and patch engines and the patch
budget, unchanged between the two commits. The margin of seed 1 now rests
on paths elsewhere in the memory domain, so another seed can still miss.
