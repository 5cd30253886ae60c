# Host bridge clk_mem margin out of context

`make ooc-host` places and routes the host bridge alone with `clk_mem` at
177 MHz. The misses of 164.96, 173.46 and 169.41 MHz on seeds 1 to 3 were
measured on commit 8b5c445. Every figure below is the last (routed) "Max
frequency" line of a `make ooc-host HOST_OOC_SEED=n` log. The 8b5c445 runs
were made from a `git archive` of that commit with only the seed made a
variable.

## Cause

The target had stopped working when the USB pins moved into I/O-cell
registers (commit 65d5420). The SystemVerilog front end did not know
`IFS1P3BX`, `OFS1P3BX` and `DELAYG`, and with the black-box declarations
of the whole-image flow nextpnr stops at packing:

```
ERROR: DELAYG 'u_link.input_registers.bits[9].delay.line' must be connected directly to top level input or output
```

So no out-of-context figure of the bridge had been made since, and `make
ci` does not run the target. Out of context the delays are now wires and the
I/O registers fabric flops (`syn/ooc_io_cells.sv`), which only touches
`clk_usb`.

On 8b5c445 the three misses repeat to the last digit. All three worst paths
end in the same flop, the result DMA's registered apply verdict
(`apply_ready`), after eight LUTs: from the ring offsets through the two
23-bit compares of `ring_empty` and the AND with the other terms. The
earlier reading of this path (memory side's register index into the result
crossing) came from the net names that synthesis generates, which are taken
from a neighbouring net. The source attributes of the two flops put both
ends in `lws_result_dma.sv`, and a second synthesis that kept the flop
outputs' names confirmed the endpoint. The asynchronous FIFO's registered
`write_ready` is not on these paths.

```
Warning: Max frequency for clock  'clk_mem': 164.96 MHz (FAIL at 177.02 MHz)
Info: 1.84 ns logic, 4.23 ns routing     (seed 1, 6.06 ns)
Info: 1.84 ns logic, 3.93 ns routing     (seed 2, 5.77 ns)
Info: 1.84 ns logic, 4.07 ns routing     (seed 3, 5.90 ns)
```

On the current RTL the same verdict maps to six LUTs, and every seed meets.
The RTL of the bridge differs from 8b5c445 only in the USB I/O cells and the
ring-size floor, so the difference is in how synthesis maps the same
verdict. A count of LUT levels into each `clk_mem` flop of the synthesized
netlist gives these deepest endpoints. Flops that have lost their names in
the netlist were named from their fan-in.

| Endpoint | 8b5c445 | 53ac3f9 | 631a12b (trial) |
|---|---|---|---|
| result DMA `apply_ready` | 8 | 6 | 7 |
| memory side `settle[1]` | 6 | 7 | 5 |
| memory side one-hot state flop | 6 | 6 | 6 |
| result crossing, read-side flop | 4 | 5 | 7 |

## Trial and outcome

Commit 631a12b moved the start of the memory side's settle window out of the
state machine into one sum of state terms, which took `settle[1]` from seven
LUT levels to five. yosys `equiv_simple` proved the module equal to the one
before (1,363 of 1,363 equivalence cells). A copy without the read-return
term failed the same check with `settle[0]` and `settle[1]` unproven.
Out of context it lost seed 1 (174.22 MHz, exit status 2), through a
one-hot state flop after six LUTs with 4.26 ns of routing. Seeds 3 and 4
ended in the apply verdict, now seven LUTs deep. Commit 0966a37 takes the
trial back, so the final RTL is that of 53ac3f9 and b08159e.

| Seed | 8b5c445 | 53ac3f9 (final) | 631a12b (trial) |
|---|---|---|---|
| 1 | 164.96 | 187.55 | 174.22 |
| 2 | 173.46 | 189.21 | 187.09 |
| 3 | 169.41 | 181.79 | 181.79 |
| 4 | not run | 187.55 | 178.86 |
| 5 | not run | 186.88 | 187.23 |

Fmax of `clk_mem` in MHz against 177 MHz. Seeds 1 to 3 of the final tree
were run twice, with the same figures. On that tree the bridge has 4,816
logic cells and 3,083 flip-flops after placement, `clk_usb` reaches 116.82,
113.28 and 117.80 MHz and `clk_core` 233.48, 220.41 and 213.40 MHz on seeds
1 to 3.

Worst `clk_mem` paths of the final tree:

| Seed | Path | Delay | Logic / routing |
|---|---|---|---|
| 1 | write buffer EBR read data into its landing register | 5.33 ns | 4.10 / 1.23 ns |
| 2 | result DMA visit buffer EBR into its landing register | 5.28 ns | 4.26 / 1.02 ns |
| 3 | `abandoned` to `settle[1]`, 7 LUTs | 5.50 ns | 1.65 / 3.85 ns |
| 4 | visit buffer count to `apply_ready`, 6 LUTs | 5.33 ns | 1.48 / 3.86 ns |
| 5 | `entry_valid` to `settle[1]`, 7 LUTs | 5.35 ns | 1.65 / 3.70 ns |

The endpoint of seeds 3 and 5 was named from its fan-in and its next-state
function, because the placed netlist has lost the flop's name. Seeds 1 and 2
are held by the EBR clock-to-output of a read without an output register,
so about 189 MHz is the ceiling for this structure whatever the logic.

## Checks

On the final tree `make lint` is clean, `make unit-host` passes 204 checks
with none failed (seeds 1 to 3), `make unit-host-seeds` 1,360 with none
failed (seeds 1 to 20), and `make top-short TOP_JOBS=2` ends with
`top-short: 1671 passed, 0 failed`.
The pass test of `make ooc-host` (three routed PASS lines) is unchanged. It
failed, as it must, on 8b5c445 and on seed 1 of 631a12b.

## Not run

The whole image was not placed and routed, since the final RTL is that of
b08159e. `make top-resets` and `make top-full` were not run. Hold was not
looked at. The trial was not run in `make unit-host` or `make top-short`,
only proven equal to the module before it. Out of context the margin stays
small (0.15 ns on seed 3) and depends on how synthesis maps the apply
verdict and the settle window, so an unrelated edit of the bridge can bring
a miss back.
