# Lapwing

Lapwing is the FPGA prototype of a headset SoC's keypoint detection and
matching subsystem, on an LFE5U-85F-8BG554 (ECP5, speed grade 8). Two
triggered 1.8 V stereo sensors are captured into a 32-bit SDR SDRAM at
133.33 MHz. A 50 MHz core, written as ASIC RTL behind generic cell wrappers,
replays each stored pair, finds up to 512 keypoints per camera, builds a
normalized 64-byte descriptor for each and matches three pairings (left
against previous left, right against previous right, left against right) on a
64-multiplier systolic array. Results leave over a 60 MHz USB FIFO. Every
keypoint and match must equal the bit-exact model's, frame for frame.

The documents start at [doc/index.rst](doc/index.rst): the specification,
the interface, the frame-slot handoff, the pin and bank plan, the clock and
reset plan, the floorplan, the design review and one document per unit.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, frame-slot handoff, pin and clock plans, floorplan, design review, unit documents, planted faults, release checks |
| `model/` | bit-exact C++17 model: library, `lwmodel` tool, unit tests |
| `tests/cases/` | `lwscene`, the synthetic stereo scene generator |
| `rtl/core/` | the core (`lw_core`), ASIC RTL without FPGA primitives |
| `rtl/cells/asic/`, `rtl/cells/fpga/` | the two mappings of the generic cells |
| `rtl/shell/` | the FPGA shell and `lapwing_top` |
| `tb/` | unit testbenches, the top-level testbench, simulation models, netlist and four-state benches |
| `formal/murphi/` | Murphi models of the frame-slot handoff |
| `constraints/` | pin table, the LPF generated from it, the floorplan script, the I/O-register list and the assumed interface figures |
| `crossings/` | the clock-crossing table that the routed-delay check reads |
| `faults/` | the table of planted faults that CI checks |
| `syn/`, `scripts/`, `mk/` | flow scripts, checks and make fragments |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are those of the machine image: yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 13, g++ and Python 3 with
NumPy. `rumur` is a Debian package (`apt-get install rumur`).

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. Every check ends with `N passed, N failed` and
fails when anything could not run.

| Command | What it runs | Time |
|---|---|---|
| `bash .ci/run` | `make -j4 -O ci` on a clean checkout | about 15 to 20 min |
| `make ci` | lint, pin and clock checks, model tests, unit tests, 15 short top-level cases, synthesis, pack, pin check on the netlist, planted faults | |
| `make model` | the Murphi models of the frame-slot handoff (`MURPHI_JOBS=3` runs three at a time) | about 20 min, 8 min with three jobs |
| `make top-full` | three consecutive 1280×800 pairs, every record compared | about 30 min |
| `make top-resets` | each clock domain reset alone in mid-traffic, with a transfer in the first cycle after it, and memory resets that cut a command in the I/O registers | about 10 min |
| `make top-loss` | the left camera stopped for 50 ms at eight points of the pair cycle, the right at two, the right lost for exactly one and two pairs, and scenario S1, 1280×800 | about 3 h, three runs at a time |
| `make top-modes` | start offsets of 0 to 16 ms with ±100 ppm pixel clocks, 1280×800 | about 1.5 h |
| `make top-ports` | timestamps against a 10 Hz sync at +50 and −50 ppm | about 1 h |
| `make top-readout` | descriptor sets held by the formatter's readout alone, 256×128 | about 10 min |
| `make top-rate` | 62 triggers at 1280×800 and 60 frames/s: admissions, drops, port rates, bus use, descriptor phase, array use | 2.6 to 3.5 h |
| `make top-short-k560`, `top-full-k560`, `top-rate-k560`, `synth-k560`, `pnr-k560` | the same at K = 560, with a second testbench build | as at K = 512 |
| `make release` | the full-size and rate runs, four seeds of place and route, crossing delays, I/O registers, interface budgets, setup and hold, coverage, netlist smoke test, four-state run, pack | as long as the rate run, the parts side by side |
| `make ooc-<unit>` | out-of-context timing of one unit | |

Everything outside CI is run by hand and recorded in `runs/`.

## Status

Figures below name the run or commit they come from; the records are in
`runs/`. CI passed every stage on a clean checkout of commit c2c6f58 in 14 min 34 s
(`ci: 9 passed, 0 failed`, `top-short: 1593 passed, 0 failed`); the commits
after it change only documents. Everything here was run on the machine that builds the
project; no bitstream has been loaded into a device.

### Met

- Specification, interface, frame-slot handoff, pin and bank plan, clock and
  reset plan, floorplan and the design-review table are written. The review
  table has fifteen rows: nine findings of the architecture review, four of
  a second reading and two from a reading of the later changes (SDRAM
  clocking, patch credit, memory-side floorplan), each with its fix and the
  state of its test.
- The bit-exact model with `lwmodel` and the `lwscene` scene generator
  builds at K = 512 and K = 560, and 12 test programs pass in CI.
- `make model`: the two Murphi models of the frame-slot handoff pass their
  six runs (largest 1,721,121 states in 127 s), and 17 broken copies are
  each caught (`runs/2026-12-21-pair-formation.md`).
- Every core and shell unit has a unit testbench written from the
  specification, apart from the unit's RTL: score pipeline
  46, descriptor sampler 48, top-k 68 in each cell mapping, matcher 30,
  scheduler 28 (and a copy without the frame-event stall is caught),
  register block 273, register boundary 2, SDRAM side 17, capture 50, host
  bridge 204 checks.
- Fourteen short top-level cases run in CI on `lapwing_top` with every
  result record compared with the model, drifting clocks and USB stalls:
  the main path at 256×128 and 128×64, memory (asynchronous, cutting an
  SDRAM command) and USB resets, a chain of read-capture, pixel and core
  resets each with a transfer in the first cycle after it, the left camera
  stopped at eight points of the pair cycle and the right at two, the right
  camera lost for exactly one and two pairs, frame-slot scenario S1, start
  offsets, frame-size changes before, during and after a frame, a 64 KB ring
  with the host stalled until it is full, timestamps at +50 and −50 ppm,
  three trace captures read out while the core runs, every host command
  with malformed packets, and a short rate case. In the CI run of commit c2c6f58, `make top-short` passed 1,593 checks with
  none failed.
- Outside CI, on the commits named in each record:
  - every domain reset alone passes (`make top-resets`, 214 passed, 0
    failed, `runs/2026-12-21-pixel-first-cycle.md`);
  - the left camera stopped for 50 ms at eight points at 1280×800: the right
    camera kept its 25 ms pace, the left rejoined within two frames, every
    record bit-exact (`runs/2026-12-21-top-loss.md`);
  - start offsets at 1280×800: with pair formation over two frames per
    camera every admission interval is 1,250,013 cycles with the right
    sensor up 0 and 5.3 ms late (`runs/2026-12-21-pair-formation.md`);
  - timestamps against a 10 Hz sync: all 602 fresh frame timestamps within
    51 ns after rescaling (up to 9.95 µs without), and the stale flag
    follows its rules (`runs/2026-12-21-top-ports.md`);
  - the full-length rate run before the patch credit: 41 admissions at
    1,250,013-cycle intervals (40.000 pairs/s), all records bit-exact,
    `DROPPED_PAIRS` equal to the triggers not admitted, capture 122.83,
    replay 81.92, patch 45.60 and host 6.91 MB/s, bus use 56.3% per pair
    cycle, descriptor phase 5.98 ms on average, array busy 64.7%
    (`runs/2026-12-21-top-rate.md`);
  - three consecutive 1280×800 pairs bit-exact (`make top-full`, commit
    ae0a3dc, `runs/2026-12-21-top-full.md`).
- The patch port has a cycle credit that bounds bus use in every 1 ms
  window at 69.4% by construction. The SDRAM unit test under the worst
  priority load sees 68.7% in its busiest window and every port within its
  per-command budget (`runs/2026-12-21-patch-credit.md`).
- Every SDRAM and USB pad register is in its I/O cell, checked in the
  routed design, and the SDRAM, sensor and USB budgets take
  their pad paths from the routed design: SDRAM write setup 0.53 ns and
  hold 2.72 ns, read capture 0.45 and 2.15 ns, sensor 2.05 and 4.21 ns,
  USB input 4.47 and 0.60 ns, output 2.09 and 5.00 ns, with the assumed
  figures marked (`runs/2026-12-21-sdram-io.md`, `runs/2026-12-21-usb-io.md`).
- Planted faults: 16 rows in `faults/table.csv`, 14 live rows caught in CI,
  one equivalent and one retired, each with its reason; rows reach the
  scheduler, the PLL settings, the LPF clocks and the flow's device options.
- The register boundary uses the divider's phase, and the clock-enable
  variant fails in the ASIC mapping, as the design review predicts.

### Out-of-context timing of each unit

`syn/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context
--placer static`), against a third above the unit's clock.

| Unit | LUT4 | FF | EBR | MULT | Fmax, seeds 1/2/3 (MHz) | Target | Estimate (LUTs/RAMs/mults) | Run |
|---|---|---|---|---|---|---|---|---|
| score pipeline | 1,859 | 1,188 | 11 | 6 | 106.6 / 107.0 / 112.3 | 67 | 4,500 / 16 / 8 | `2026-12-21-core-timing` |
| top-k | 3,220 | 1,823 | 4 | 0 | 90.5 (seed 1) | 67 | 2,500 / 4 / 0 | before the registered list output |
| descriptor sampler | 1,355 | 620 | 1 | 2 | 129.8 / 138.0 / 127.0 | 67 | 3,000 / 4 / 4 | `2026-12-21-core-timing` |
| store and similarity array | 7,622 | 6,510 | 67 | 64 | 96.9 / 97.2 / 98.2 | 67 | 15,800 / 72 / 64 | `2026-12-21-core-timing` |
| scheduler | 4,887 | 3,948 | 0 | 0 | 90.5 (seed 1) | 67 | | `2026-12-21-pair-formation` |
| result formatter | 1,140 | 638 | 0 | 0 | 115.3 / 118.1 / 120.9 | 67 | | `2026-12-21-core-timing` |
| `lw_core` whole | 18,394 | 19,240 | 99 | 81 | 75.09 / 75.42 / 72.26 | 67 | | `2026-12-21-core-closure`, commit d462239 |
| SDRAM side with patch credit | 2,208 | 1,659 | 6 | 0 | 195.0 (seed 1) | 177 | 2,500 / 6 / 0 | `2026-12-21-patch-credit` |
| capture, `clk_mem` | 779 | 716 | 1 | 0 | 185.01 (seed 1) | 177 | 1,200 / 2 / 0 | `2026-12-21-mem-closure` |
| slot table with the memory crossing | 246 (table) | 60 (table) | 4 | 0 | 258.40 / 249.81 | 177 | | `2026-12-21-mem-closure`, commit d8eca75 |
| host bridge, `clk_mem` | 4,869 | 3,081 | 4 | 0 | 164.96 / 173.46 / 169.41, missed | 177 | 2,500 / 4 / 0 | `2026-12-21-mem-closure` |
| trace capture | 1,135 | 1,031 | 12 | 0 | 206.5 | 67 | 3,000 / 12 / 0 | `2026-12-21-core-timing` |

The LUT and RAM figures of the requirements are estimates, so a unit above
or below them is recorded and left as it is.

### Whole image

Release place and route, commit d70f785, seeds 1 (committed) to 4, without
`--timing-allow-fail` (`runs/2026-12-21-release-pnr.md`, with the placement
picture `runs/2026-12-21-release-pnr-seed1.png`). Every clock is met on every
seed:

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 143.78 | 157.70 | 142.35 | 134.99 |
| `clk_core` (50 MHz) | 75.09 | 76.02 | 75.27 | 69.46 |
| `clk_usb` (60 MHz) | 106.68 | 102.01 | 102.32 | 102.33 |
| `clk_pix_l` (74.25 MHz) | 116.14 | 110.61 | 109.30 | 119.82 |
| `clk_pix_r` (74.25 MHz) | 104.25 | 99.68 | 114.47 | 104.87 |

No hold violation was reported on any seed. The image takes 39,090 of 83,640
logic cells (46.7%), 127 of 208 EBRs, 81 of 156 multipliers and 113 I/O, and
each seed took 18 to 23 minutes. The memory clock closes at this fill, which
is the design as it is, below the 55% of the requirements' estimates and
neither padded nor cut. On the committed seed `release-crossings` passes 53
checks (every crossing listed, synchronized and within its bound, every pad
register in its I/O cell), `release-interfaces` 17 (every SDRAM, sensor and
USB margin positive), `release-timing` 34 (setup and hold of every clock on
the four seeds and the pad hold margins), and the bitstream packs
(2,222,111 bytes). `clk_mem_rd` is `clk_mem` itself since read capture moved
into the I/O cells. The path to closure is in `runs/2026-12-21-mem-closure.md`,
`runs/2026-12-21-whole-image-pnr3.md` and `runs/2026-12-21-core-closure.md`.

### Open

The full-length rate run with the patch credit has not run to its end on
the final tree, the pair schedule does not fit at K = 560 with the corrected
patch budget, and `make release` has not been run as a whole. Of its parts,
place and route with its checks, pack, the netlist smoke test (24 passed,
0 failed, first record equal to the model's) and the four-state run
(18 passed, 0 failed) were run on the RTL of the final tree (commit e6f8b08);
coverage was not. Each open item is in the known issues below.

## Known issues

Missed targets and failing checks:

1. K = 560 does not fit the pair schedule with the corrected patch budget:
   worked pair by pair, admissions settle at 38.2 pairs/s with typical host
   load and 37.4 with the host at its cap (K = 512: 40 and 39.5), because
   the descriptor phase takes 16.8 ms (19.4 ms at the cap) and the
   right-against-right pairing ends 50.7 ms after admission against the
   46.0 ms at which the next pair needs the sets (`runs/2026-12-21-patch-credit.md`,
   worked figures, no run). The patch engine offers a patch line only every
   third cycle, which costs short lines about 2 cycles each. No full-size
   run at K = 560 has been made, and the whole image has not been
   synthesized at K = 560.
2. The complete 62-trigger rate run is on the design before the patch
   credit, where the worst 1 ms window reached 86.8% against 70%. With the
   credit, a run cut short after 16 pairs (commit e4e35d6) kept every window
   at or below 68.7% and every interval at 1,250,013 cycles, with descriptor
   phases of 7.4 to 9.8 ms. Port rates, drops and bit-exactness over 40 pairs
   are not shown on the final tree.
3. Three frame slots per camera still lose a pair when the two sensors'
   trigger-to-frame delays differ by more than the trigger period less the
   readout time: 0.72 ms with the assumed sensor mode (15.95 ms readout),
   2.7 ms with the modelled sensor, against the 8 ms pairing window. The
   pair is then refused or dropped (counted once) and admission waits up to
   that excess. A fourth slot, or a writer that knows which frames are still
   wanted, would close it (Frame-slot handoff, "How long the older frame
   lasts").
4. Every admission interval is the start interval plus the lock round trip:
   1,250,013 cycles in the rate run (39.9996 pairs/s at the defaults), and a
   cycle more since the slot table decides a lock in two stages.
5. The host bridge alone misses its out-of-context margin on `clk_mem`
   (164.96, 173.46 and 169.41 MHz against 177 MHz) since its async FIFOs
   register `write_ready`; the whole image meets at the bridge.
6. `make release` has not been run as a whole on the final tree. Line
   coverage was last measured on an earlier tree (90.9%, with cases that
   failed there), `make top-full` last ran on commit ae0a3dc, and the
   complete `make top-rate` on commit 953a9b7.

Not yet built or not yet run:

7. The loss cases at full size stop only the left camera; the right camera,
   one and two missed pairs and scenario S1 run only in the short cases.
   The full-size offset runs after the pair-formation fix cover offsets of
   0 and 5.3 ms, not 10.7 and 16 ms.
8. No case shows that the readout reason of a busy descriptor set is needed
   (design review row 12): in the small-ring case the stalled formatter holds
   the next sampler through the temporal reason, and a scheduler without the
   readout reason passes it.
9. No case reaches the race window that the slot table's early lock view
    closes (a newer frame completing, or a writer choosing a named slot, in
    the cycle of a lock compare); the base cases pass without that view.
10. The Murphi messages model keeps one frame per camera, so locking the
    older frame is covered only by the testbenches, and the pipeline model's
    loss run has no late right frames (with them it takes 290 s).
11. The first-cycle transfers after the core, memory and read-capture
    resets are forced onto internal ports, and the testbench arranges, but
    does not check, that the bridge's own requests are idle then. A command
    cut inside the I/O registers (half old, half reset value) is not
    simulated.

Weaknesses found by probes and reviews of the results:

12. Interface margins rest on assumed figures: the clock network (0.5 to
    1.5 ns, 0.3 ns skew between PLL outputs), the SDRAM and USB parts, the
    board traces, and the I/O delay line's 15 to 40 ps per tap, for which no
    database here gives a figure. nextpnr times none of the I/O buffers,
    delay lines or clock network, and its packer routes the delay line's
    output through the fabric back into the I/O cell's register. The USB
    bus turnaround has no budget.
13. nextpnr checks hold only inside one clock and without clock skew, and
    prints a line only when it finds a violation.
14. The floorplan constrains the memory side; the static placer put the
    pixel halves beside their FIFO RAMs, so the sensor inputs cross the die
    on the pixel clock (95 MHz or more in every run so far).
15. After a pixel reset the pixel-to-memory FIFO takes words again about 8
    pixel clocks after the release, so a frame whose first line starts
    within about 4 pixel clocks of its FV rise would be discarded.
16. The first frame of each camera after power-up is discarded, because the
    SDRAM power-up wait (100 µs) outlasts the capture FIFO (about 32 µs of a
    frame); the specification does not state it. In the short cases the
    frame-timer restart lands inside the right sensor's first readout, so one
    trigger forms no pair.
17. `RING_SIZE` accepts 64 KB, which is smaller than a full-size record with
    descriptors (about 861 keypoints over both cameras or more); the result
    DMA would then stall for good. Worked from the RTL, not simulated.
18. A row-best tie in the matcher, and a threshold of `min_score` instead of
    `max(1, min_score)` in the model, cannot be seen at any output, so no
    test can catch those two faults.
19. A core reset loses whole records still inside the result crossing,
    which the host sees as a gap in sequence numbers (stated in the
    interface).
20. Verilator is two-state; the four-state run covers `lw_core` only,
    because Icarus 13 rejects the loop-variable selects of `lws_slot_table`.
21. The PLL model rounds each half period to 1 ps, so `+drift` moves the
    core clock by about −100 ppm and the memory clocks not at all; the
    timestamp cases dither the oscillator and check the mean instead.
22. The mode and rate cases read internal scheduler and formatter names.
    The modelled sensor reads out one frame at a time, so trigger delays
    reach 100 µs at short size and 2 ms at full size, below the 8 ms window.
23. The timestamp budget assumes a sync rate of at least 10 Hz.
24. Estimates of the requirements exceeded, recorded and left as they are:
    top-k 3,220 LUT4 (2,500) and the host bridge 4,869 LUT4 (2,500).
