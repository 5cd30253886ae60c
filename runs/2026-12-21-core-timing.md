# Core timing: chains between units, and `make ooc-core`

The first whole-image place and route of `lapwing_top` (`--placer static`)
estimated `clk_core` at 49.17 MHz (seed 1) and 42.67 MHz (seed 2) after
placement. After routing the two seeds reached 59.23 and 56.10 MHz, so 50 MHz
was met without the third of margin that the full device takes back. Every
core unit met 67 MHz out of context on its own. We added `make ooc-core`
(`mk/core_timing.mk`), which synthesizes `lw_core` once with the FPGA cells
and places and routes seeds 1 to 3 side by side at 67 MHz, and
`scripts/core_paths.py`, which prints each seed's Fmax and worst path by unit
and fails unless every seed meets the target.

## Cause

Seed 2 of the whole image failed on one combinational chain through four
units (17.8 ns, 14.9 ns of it routing). A chain of the same kind was the
worst path of `lw_core` alone on seed 1:

```
clk-to-q  0.40 camera[1].pipeline.frame_start_TRELLIS_FF_Q
   route  3.68 [101, 25] -> [67, 66]
logic     0.18 unpack_load_LUT4_Z_C_LUT4_Z
logic     0.18 replay_r_ready_LUT4_Z
   route  3.33 [69, 59] -> [91, 24]
logic     0.18 scheduler.head_free_TRELLIS_FF_CE_1_Q_LUT4_Z
...       (11 more LUTs in the scheduler's abort and rollback logic)
setup     0.00 scheduler.last_sequence_TRELLIS_FF_Q_33
clk worst path 18.17 ns (3.10 logic, 15.08 routing, 15 cells)
```

The replay unpacker's ready was a function of the score pipeline's
`pixel_ready` and the scheduler's `score_frame_start`, and went straight into
the memory crossing's FIFO. The replay error pulse was built from that ready
and went straight into the scheduler's abort detection, whose result drove
`slot_rsp_ready` back into the crossing's channel FIFO, and the rollback
multiplexers. The scheduler's stage heads were ring-order searches that fed
the grant, match and header decisions in the same cycle. Seed 1 of the whole
image and seed 2 of `lw_core` failed on a second path: the top-k list RAM
through its lane multiplexer and entry decode into the sampler's patch
origin subtraction (16.9 and 16.0 ns).

## Fix

We registered the boundaries where the chains formed: a two-word replay
queue per camera in `lw_core` whose ready is a flop, registered
`replay_error` and `patch_error` pulses, abort causes registered in the
scheduler with the abort and rollback acting a cycle later, registered stage
heads that are checked again before use, and a two-word queue at the core
end of the event and response channel in `lws_memory_crossing`. The
latencies are listed in Core boundaries and timing. No core unit other than
the scheduler was changed.

| `lw_core`, seed | Before | After boundary registers | After registered heads |
|---|---|---|---|
| 1 | 55.03 MHz, replay-error chain | 62.50 MHz, list path | 63.36 MHz, list path |
| 2 | 62.71 MHz, list path | stopped in routing | 65.99 MHz, list path |
| 3 | stopped in routing (57.23 after placement) | 62.75 MHz, list path | 68.96 MHz, list path |
| LUT4 / FF | 18,425 / 18,950 | | 18,518 / 19,106 |

EBR 99 and MULT18X18D 81 throughout.

```
seed2: clk 65.99 MHz against 67.00 MHz, MISSED
  clk worst path 15.15 ns (6.58 logic, 8.57 routing, 12 cells): camera[0].topk > lw_core
    RTL: rtl/core/lw_descriptor_sampler.sv:158.27-158.60
```

A throwaway copy of `lw_topk` with registered `list_x`, `list_y` and
`list_key` (two-cycle read latency, so not functional) reached 73.54 MHz on
seed 1, with the worst path inside top-k at 13.6 ns. On seed 1, then, the
list path is the only thing between `lw_core` and 67 MHz. Its fix belongs
to the sampler (keep the raw entry in `FetchList`, subtract the margin a
cycle later) and, for the formatter, to top-k and its readers.

## Checks

`make unit-sched` passed 27 of 27 after each scheduler change. A version with
an extra admission cycle, which made `frame_event_ready` a flop, failed the
S6 test (the event of the next trigger arrives in the select cycle), so we
dropped it and put the channel queue in the crossing instead. `make lint`
was clean, and Icarus compiles `lw_core` and `lws_memory_crossing`.
`make top-short` passed 85 of 85 (short, tiny and reset-mem-usb, every
record bit-exact) twice: first on a copy of the tree with the SDRAM
controller's READ to WRITE gap one cycle longer, because the committed gap
corrupts read data, and at the end on the working tree of commit ae0a3dc,
which has the new SDRAM clocking (`BUILD=build/coretiming/mainrun2`). A
throwaway testbench of the crossing's channel with random ready on both
sides kept the order of 7,497 events and 5,820 responses, and with the
response drop removed from the queue it reported a response delivered during
a memory reset.

## Not checked

67 MHz is met out of context on seed 3 only, and the list path sets all three
seeds. It needs a change in the sampler and the formatter (or top-k), which
belong to other units. No whole-image place and route was run after these
changes, and the effect of the channel queue, which sits outside `lw_core`,
was therefore not timed. Seed 3 before the changes and seed 2 after the first
change were stopped in routing to free cores. The `ooc-core` runs were the
target's synthesis and its nextpnr command per seed, and the target as a
whole was run on a small design only, once meeting and once missing its
target (exit status 0 and 2). After the timing runs, two whole-array
assignments in the scheduler and the crossing were written element by
element for Icarus, which changes no logic. The lint, `make unit-sched`, the
channel testbench and the final `make top-short` ran on that version.
