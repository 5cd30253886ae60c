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
| `bash .ci/run` | `make -j4 -O ci` on a clean checkout | about 17 to 23 min |
| `make ci` | lint, pin and clock checks, model tests, unit tests, 16 short top-level cases and three at K = 560, synthesis, pack, pin check on the netlist, planted faults | |
| `make model` | the Murphi models of the frame-slot handoff (`MURPHI_JOBS=3` runs three at a time) | about 20 min, 13 min with two jobs |
| `make top-full` | three consecutive 1280×800 pairs, every record compared | about 30 min |
| `make top-resets` | each clock domain reset alone in mid-traffic, with a transfer in the first cycle after it, and memory resets asserted from their real sources around the edges that take a command, every edge checked | about 7 min |
| `make top-loss` | the left camera stopped for 50 ms at eight points of the pair cycle, the right at two, the right lost for exactly one and two pairs, and scenario S1, 1280×800 | about 3 h, three runs at a time |
| `make top-modes` | start offsets of 0 to 16 ms with ±100 ppm pixel clocks, 1280×800 | about 1.5 h |
| `make top-ports` | timestamps against a 10 Hz sync at +50 and −50 ppm | about 1 h |
| `make top-readout` | descriptor sets held by the formatter's readout alone, 256×128 | about 10 min |
| `make top-rate` | 62 triggers at 1280×800 and 60 frames/s: admissions, drops, port rates, bus use, descriptor phase, array use | 2.6 to 4 h |
| `make top-rate-host` | the rate run with the host port held at its cap by back-to-back 256-word `MEM_READ` commands beside the ring reads | not yet run, `top-rate` takes 2.6 to 4 h |
| `make top-short-k560`, `top-full-k560`, `top-rate-k560`, `top-rate-host-k560`, `synth-k560`, `pnr-k560` | the same at K = 560, with a second testbench build | as at K = 512 |
| `make release` | the full-size and rate runs, four seeds of place and route, crossing delays, I/O registers, interface budgets, setup and hold, coverage, netlist smoke test, four-state run, pack | as long as the rate run, the parts side by side |
| `make release-k560` | the K = 560 full-size and rate runs, four seeds of place and route with crossing delays, I/O registers, interface budgets, setup and hold and pack | as long as its rate run |
| `make ooc-<unit>` | out-of-context timing of one unit | |

Everything outside CI is run by hand and recorded in `runs/`.

## Status

Figures below name the run or commit they come from; the records are in
`runs/`. CI passed every stage on a clean checkout of commit a5662ca with an
empty home directory in 22 min 44 s on a machine shared with two rate
simulations and four place-and-route runs (`ci: 10 passed, 0 failed`,
`top-short: 1683 passed, 0 failed`, `top-short-k560: 119 passed, 0
failed`). Everything here was run on the machine that builds the project;
no bitstream has been loaded into a device.

### Release run

`make release` and `make release-k560` ran on clean checkouts of commit
6584bb1. The SDRAM write pull was then registered once a port (a5662ca),
proven cycle-for-cycle equivalent to 6584bb1, and the place-and-route chain
ran again on a5662ca, whose RTL is that of the final tree
(`runs/2026-12-22-release.md`).

| Part | Result |
|---|---|
| `top-full` | three 1280×800 pairs bit-exact, 27 passed, 0 failed |
| `top-rate` | 62 triggers, 41 admissions every 1,250,000 cycles (40.0000 pairs/s), every record bit-exact, 158 passed, 0 failed |
| `pins`, `pins-top` | pass |
| `release-pnr` | a5662ca: the committed seed 4 and all three others meet every clock (6584bb1: seed 1 missed `clk_mem`) |
| `release-crossings` | 54 passed, 0 failed |
| `release-interfaces` | 17 passed, 0 failed |
| `release-timing` | 34 passed, 0 failed on a5662ca (33 passed, 1 failed on 6584bb1) |
| `release-coverage` | 91.5% of 4,653 RTL lines over the short, tiny, memory-reset and full cases |
| `release-netlist` | 24 passed, 0 failed, the synthesized netlist returns its first record equal to the model's |
| `release-fourstate` | 18 passed, 0 failed |
| `release-pack` | 2,222,111 bytes from seed 4 |
| `top-full-k560` | three 1280×800 pairs bit-exact, 28 passed, 0 failed |
| `top-rate-k560` | 41 admissions every 1,250,000 cycles (40.0000 pairs/s), every record bit-exact, 158 passed, 0 failed |
| K = 560 place and route | 6584bb1: all four seeds meet every clock, crossings 54 and interfaces 17 passed, pack; a5662ca: all four seeds meet every clock (`clk_mem` 152.56 to 162.50 MHz), crossings 54, interfaces 17 and timing 34 passed, pack |

### Met

- Specification, interface, frame-slot handoff, pin and bank plan, clock and
  reset plan, floorplan and the design-review table are written. The review
  table has fifteen rows, each with its fix and the state of its test.
- The bit-exact model with `lwmodel` and the `lwscene` scene generator
  builds at K = 512 and K = 560, and 12 test programs pass in CI.
- `make model`: the two Murphi models pass their seven runs, each on one
  thread (largest 2,917,934 states), and 28 broken copies are each caught
  (`runs/2026-12-21-murphi-two-frames.md`). On commit b08159e with two runs
  at a time on the shared machine the seven took 12 min 53 s, the longest
  run 305 s; the time limit of a run is now 900 s.
- Every core and shell unit has a unit testbench written from the
  specification, apart from the unit's RTL: score pipeline 46, descriptor
  sampler 48, top-k 68 in each cell mapping, matcher 30 (K = 512 and 560),
  scheduler 29, register block 273, register boundary 2, SDRAM side 17,
  capture 50, capture writer around a lock 253, slot table 23, capture
  writers and slot table together 128, host bridge 204 checks. Broken
  copies are caught by the scheduler (without the frame-event stall,
  without the readout reason of a busy set, with the start interval counted
  from the grant), slot table (without the early lock view, and two more),
  capture writer (the back-off fault and four more) and writer-and-table
  (three) mutant targets.
- Fifteen short top-level cases at K = 512 and three at K = 560 run in CI
  on `lapwing_top` with every result record compared with the model,
  drifting clocks and USB stalls: the main path at 256×128 and 128×64,
  memory and USB resets, a chain of read-capture, pixel and core resets,
  the bridge's own host read in the first cycle after a read-capture reset,
  the left camera stopped at eight points of the pair cycle and the right
  at two, the right camera lost for exactly one and two pairs, frame-slot
  scenario S1, start offsets, frame-size changes, a 128 KB ring with the
  host stalled until it is full, timestamps at +50 and −50 ppm, three trace
  captures read out while the core runs, every host command with malformed
  packets, and a short rate case.
- Three faults found this round are fixed in the RTL:
  - A memory reset from the board or a soft reset could cut an SDRAM
    command on the pins into an illegal one. Both now assert `rst_mem_n` at
    a `clk_mem` edge, and the controller clears its pad-facing registers
    synchronously, so the pins take a whole command or a whole NOP at every
    edge. The cut cases assert the reset from its real sources at three
    phases around a WRITE, READ, ACTIVATE and REFRESH and check every edge:
    on 6f3973b they fail (a controller output changed 7.4 ns after an edge,
    4 of 16 mixes illegal), after the fix `make top-resets` passes 459
    checks with none failed (commit b4380e2, 0 of 1,080,076 edges can take
    a mix, `runs/2026-12-22-memory-reset-cut.md`,
    `runs/2026-12-22-memory-reset-sync.md`).
  - The start interval was counted from the grant, so every admission
    came a lock round trip late (1,250,014 cycles, 39.9996 pairs/s). It now
    runs from the select of the last admitted pair: every interval in the
    short cases equals the start interval, and the release's rate runs
    admit every 1,250,000 cycles, 40.0000 pairs/s (`runs/2026-12-22-admission-interval.md`).
  - `clk_mem` paths without margin: the capture writer's slot choice is
    registered a cycle ahead with the locks applied late (commit d8e56ce,
    `runs/2026-12-22-writer-slot-choice.md`), and the SDRAM write pull is
    registered once a port (commit a6f1add,
    `runs/2026-12-22-write-pull-path.md`).
- Outside CI, on the commits named in each record:
  - every domain reset alone passes, with the bridge checked idle over each
    forced first-cycle transfer, and the memory reset cut from its real
    sources (`make top-resets` on b4380e2: 459 passed, 0 failed);
  - the capture writers and the slot table run together with locks at −4
    to +4 cycles around each writer event (`make unit-slot-pair`, 128
    passed, `runs/2026-12-22-writer-table-race.md`);
  - camera loss at 1280×800: the left camera stopped for 50 ms at eight
    points, the right at two, the right lost for exactly one and two pairs,
    and scenario S1, every record bit-exact (`runs/2026-12-21-top-loss.md`,
    before the changes of this release);
  - start offsets of 0, 5.3, 10.7 and 16 ms at 1280×800 with ±100 ppm pixel
    clocks: every admission interval 1,250,000 cycles and every record
    bit-exact (`make top-modes` on commit a5662ca, 144 passed, 0 failed,
    `runs/2026-12-22-release.md`);
  - timestamps against a 10 Hz sync: all 602 fresh frame timestamps within
    51 ns after rescaling, and the stale flag follows its rules
    (`runs/2026-12-21-top-ports.md`);
  - the formatter's readout alone holds both sets of a stalled record, all
    records bit-exact (`make top-readout` on commit a5662ca, 89 passed, 0
    failed; the case is described in `runs/2026-12-21-readout-reason.md`);
  - the full-length rate runs of the release (commit 6584bb1, 62 triggers
    at 1280×800 and 60 frames/s, `runs/2026-12-22-release.md`):

    | Figure | K = 512 | K = 560 | Target |
    |---|---|---|---|
    | admissions, interval | 41, every 1,250,000 cycles | 41, every 1,250,000 cycles | 25.0 ms |
    | pairs per second | 40.0000 | 40.0000 | 40 |
    | records equal to the model | 41 of 41 | 41 of 41 | every one |
    | `DROPPED_PAIRS` | 20, the triggers not admitted | 20 | triggers not admitted |
    | capture, replay MB/s | 122.83, 81.92 | 122.83, 81.92 | 123, 82 |
    | patch, host MB/s | 45.49, 6.89 | 49.68, 7.48 | about 60 (patch) |
    | bus use per pair cycle, mean and worst | 56.2%, 57.4% | 57.3%, 58.4% | 70% |
    | bus use, worst 1 ms window | 68.8% | 68.8% | 70% |
    | descriptor phase, mean and longest | 8.63, 9.71 ms | 9.82, 10.69 ms | 16.9, 19.4 ms with the host at its cap |
    | similarity array busy | 64.9% | 83.1% | 63% (77% at K = 560) |
- The patch port has a cycle credit that bounds bus use in every 1 ms
  window at 69.4% by construction (`runs/2026-12-21-patch-credit.md`).
- Every SDRAM and USB pad register is in its I/O cell, and the SDRAM,
  sensor and USB budgets take their pad paths from the routed design: SDRAM
  write setup 0.53 ns and hold 2.72 ns, read capture 0.45 and 2.15 ns,
  sensor 2.05 and 4.21 ns, USB input 4.47 and 0.60 ns, output 2.09 and
  5.00 ns, with the assumed figures marked (`runs/2026-12-21-sdram-io.md`,
  `runs/2026-12-21-usb-io.md`).
- Planted faults: 16 rows in `faults/table.csv`, 14 live rows caught in CI,
  one equivalent and one retired, each with its reason; rows reach the
  scheduler, the PLL settings, the LPF clocks and the flow's device options.
- Earlier RTL fixes: `RING_SIZE` refuses a ring below 128 KB (commit
  482f57c), the capture writer keeps a slot complete when it backs off in
  the cycle of a lock (commit a757204), and the register boundary uses the
  divider's phase, whose clock-enable variant fails in the ASIC mapping.

### Out-of-context timing of each unit

`syn/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context
--placer static`), against a third above the unit's clock.

| Unit | LUT4 | FF | EBR | MULT | Fmax, seeds 1/2/3 (MHz) | Target | Estimate (LUTs/RAMs/mults) | Run |
|---|---|---|---|---|---|---|---|---|
| score pipeline | 1,859 | 1,188 | 11 | 6 | 106.6 / 107.0 / 112.3 | 67 | 4,500 / 16 / 8 | `2026-12-21-core-timing` |
| top-k | 3,220 | 1,823 | 4 | 0 | 90.5 (seed 1) | 67 | 2,500 / 4 / 0 | before the registered list output |
| descriptor sampler | 1,355 | 620 | 1 | 2 | 129.8 / 138.0 / 127.0 | 67 | 3,000 / 4 / 4 | `2026-12-21-core-timing` |
| store and similarity array | 7,622 | 6,510 | 67 | 64 | 96.9 / 97.2 / 98.2 | 67 | 15,800 / 72 / 64 | `2026-12-21-core-timing` |
| scheduler | 4,971 | 3,980 | 0 | 0 | 92.6 (seed 1) | 67 | | `2026-12-22-admission-interval` |
| result formatter | 1,140 | 638 | 0 | 0 | 115.3 / 118.1 / 120.9 | 67 | | `2026-12-21-core-timing` |
| `lw_core` whole | 18,394 | 19,240 | 99 | 81 | 75.09 / 75.42 / 72.26 | 67 | | `2026-12-21-core-closure`, commit d462239 |
| SDRAM side | 2,205 | 1,662 | 6 | 0 | 195.69 (seed 1) | 177 | 2,500 / 6 / 0 | `2026-12-22-write-pull-path` |
| capture, `clk_mem` | not read | not read | 1 | 0 | 182.42 (seed 1), seeds 2 to 4 of the same netlist 190.80 / 189.57 / 187.13 | 177 | 1,200 / 2 / 0 | `2026-12-22-writer-slot-choice` |
| slot table with the memory crossing | 246 (table) | 60 (table) | 4 | 0 | 258.40 / 249.81 | 177 | | `2026-12-21-mem-closure`, commit d8eca75 |
| host bridge, `clk_mem` | 4,869 | 3,081 | 4 | 0 | 187.55 / 189.21 / 181.79 | 177 | 2,500 / 4 / 0 | `2026-12-22-host-bridge-margin`, commit 53ac3f9 |
| trace capture | 1,135 | 1,031 | 12 | 0 | 206.5 | 67 | 3,000 / 12 / 0 | `2026-12-21-core-timing` |

The LUT and RAM figures of the requirements are estimates, so a unit above
or below them is recorded and left as it is.

### Whole image

Release place and route of commit a5662ca, seeds 1 to 4 side by side without
`--timing-allow-fail` (`runs/2026-12-22-release.md`, placement picture of the
committed seed `runs/2026-12-22-release-seed4.png`):

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 148.13 | 150.78 | 154.80 | 152.74 |
| `clk_core` (50 MHz) | 79.69 | 80.02 | 77.98 | 80.78 |
| `clk_usb` (60 MHz) | 104.65 | 106.66 | 103.71 | 108.84 |
| `clk_pix_l` (74.25 MHz) | 109.15 | 102.50 | 113.13 | 101.68 |
| `clk_pix_r` (74.25 MHz) | 106.33 | 110.67 | 119.98 | 110.49 |

No hold violation was reported on any seed. The image takes 39,122 of 83,640
logic cells (46.8%), 28,638 flip-flops, 127 of 208 EBRs, 81 of 156
multipliers and 113 I/O. At K = 560 it takes 40,467 logic cells (48.4%) and
150 EBRs, and on a5662ca every seed met every clock (`clk_mem` 152.56 to
162.50 MHz, `clk_core` 72.86 to 81.50 MHz). The worst `clk_mem` path of
seed 4 runs from the patch credit's ceiling compare into the replay
engine's camera tag (6.55 ns). The memory clock closes at this fill, which
is the design as it is, below the 55% of the requirements' estimates and
neither padded nor cut. `clk_mem_rd` is `clk_mem` itself since read capture
moved into the I/O cells.

### Open

The memory clock keeps 9% to 14% of margin in the whole image, three frame
slots per camera bound the trigger-delay difference, the full-size loss and
offset cases last ran before this release's RTL changes, and a board reset
takes CKE low before the command pins are quiet. Each open item is in the
known issues below.

## Known issues

Limits of the design and margins:

1. In the whole image `clk_mem` keeps 9% to 14% of margin (148.13 to
   154.80 MHz on the four seeds of a5662ca), short of the third that a unit
   timed alone is given. The worst paths move between the patch credit, the
   replay engine's tag, the patch engine's drain and the slot table's lock
   decision, and most of each is routing (4.89 of 6.55 ns on seed 4). On
   6584bb1 seed 1 missed at 122.17 MHz on the write pull, which a5662ca
   registers (`runs/2026-12-22-release.md`).
2. Three frame slots per camera still lose a pair when the two sensors'
   trigger-to-frame delays differ by more than the trigger period less the
   readout time: 0.72 ms with the assumed sensor mode (15.95 ms readout),
   2.7 ms with the modelled sensor, against the 8 ms pairing window. The
   pair is then refused or dropped (counted once) and admission waits up to
   that excess. A fourth slot, or a writer that knows which frames are still
   wanted, would close it (Frame-slot handoff, "How long the older frame
   lasts").
3. Out of context the host bridge meets 177 MHz on `clk_mem` with little
   margin (`make ooc-host` on commit 53ac3f9: 187.55, 189.21 and 181.79 MHz
   on seeds 1 to 3). Seeds 1 and 2 stop at an EBR read into its landing
   register, seed 3 at the settle window after seven LUTs. The result DMA's
   apply verdict, the path of the earlier misses, is six to eight LUTs deep
   depending on the mapping, so an unrelated edit can bring a miss back.
   Registering `ring_empty` a cycle ahead of `apply_ready` would give it
   margin. `make ooc-host` did not build from commit 65d5420 to 53ac3f9, so
   the earlier figures of 164.96 to 173.46 MHz are from commit 8b5c445.
4. The similarity array was busy 64.9% of the time in the K = 512 rate run
   against the 63% of the requirements, and 83.1% at K = 560 against 77%,
   with the longest pair at 74.4% and 87.8% of a start interval. Each pair
   still ends within its start interval, so the rate holds; the figures are
   recorded and left as they are.

Not yet built or not yet run:

5. The release's simulations ran on 6584bb1 and its place and route on
   a5662ca, which differs only in the write pull. The equivalence proof of
   the two cuts the replay and patch engines out at their pins, since their
   source is the same. The full-size loss and timestamp cases
   (`make top-loss`, `make top-ports`) last ran before this release's RTL
   changes (the memory reset, the start interval, the writer's slot
   choice); their short variants passed in CI on a5662ca.
6. No top-level case reaches the race window that the slot table's early
   lock view closes. The capture writers and the slot table run together in
   `make unit-slot-pair` (in `make unit`), with a lock of the newest or the
   older frame at every offset from −4 to +4 cycles around a frame complete,
   a slot choice and a choice right after a frame complete, and at −4, +2,
   +3 and +4 around a back-off, whose other offsets cannot be reached. All
   128 checks pass, and a table without the view fails at −1 and 0
   (`runs/2026-12-22-writer-table-race.md`). Resets, discards,
   single-camera pairs and a varying arbiter latency are not placed in the
   window.
7. The readout reason of a busy descriptor set is a second guard that no
   top-level case can need: top-k presents a camera's next list only after
   the formatter has read the keypoints of the list before, so a sampler
   asks for a set only after the record that wrote it has ended. The
   top-level readout case holds both sets by that reason alone with no
   sampler asking and passes on a scheduler without the reason; the
   scheduler unit test with lists freed by the samplers needs the reason,
   and its mutant fails there.
8. The messages model's loss and reset runs admit frames only up to one
   trigger period old, so the writer reusing an older frame while its lock
   is queued is explored only in the normal and discard runs. Neither model
   counts dropped pairs, and the pipeline model does not consume their
   frames. Scenarios S19 and S20 are not in a testbench. S20 shows that the
   specification drops two pairs that both become complete when a camera
   rejoins one frame behind.
9. The first-cycle transfers after the core and memory resets are forced
   onto the ports, because the bridge's own side is reset with them and
   cannot reach the port in that cycle; the testbench checks it idle over
   each.
10. The lock round trip, and so the spread of one admission interval around
    the start interval, is derived as 13 to 21 cycles (within ±8 cycles).
    Every round trip simulated took 13 cycles, and no run reached the traffic
    that lengthens it (`runs/2026-12-22-admission-interval.md`).

Weaknesses found by probes and reviews of the results:

11. A board reset still takes CKE low at once through `rst_sdram_power_n`,
    while the memory reset reaches the command pins two or three `clk_mem`
    edges later. The commands of those edges go out whole but with CKE
    falling: 24 writes in reset-cut-a, and 8 commands with two REFRESH in
    reset-cut-b. To the part that is a clock suspend or a self-refresh
    entry. The re-initialization begins with 100 µs of NOP with CKE high,
    which exits both, but the specification does not cover the case and the
    SDRAM model only counts it. A loss of PLL lock still asserts the memory
    reset at once and can cut a command, and neither it nor a soft reset at
    a chosen phase is simulated (`runs/2026-12-22-memory-reset-cut.md`).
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
    on the pixel clock (97 MHz or more in every run so far).
15. After a pixel reset the pixel-to-memory FIFO takes words again about 8
    pixel clocks after the release, so a frame whose first line starts
    within about 4 pixel clocks of its FV rise would be discarded. Since the
    writer's slot choice is registered, a first word that waits when the
    writer re-enters `Idle` waits one more `clk_mem` cycle.
16. The first frame of each camera after power-up is discarded, because the
    SDRAM initialization (100 µs) outlasts the capture FIFO (about 32 µs of
    a frame), as the specification states. In the short cases the
    frame-timer restart lands inside the right sensor's first readout, so
    one trigger forms no pair.
17. In the back-off cycle the capture writer shows the locked slot as being
    written, so the slot table's view of it as complete is low for that one
    cycle. The table keeps the frame admitted because its lock decision
    lands in that same cycle; the writer-and-table testbench confirms it at
    offset 0 (a repeated lock is refused as a protocol error) and fails any
    copy whose back-off comes a cycle after the decision. A refused lock's
    one-cycle view sends the writer to the newest slot at offset +1, so the
    newest frame is overwritten while the older slot was free, as the
    specification allows.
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
    The offsets of 5.3, 10.7 and 16 ms all land before the second trigger,
    so those three runs give the same admissions.
23. The timestamp budget assumes a sync rate of at least 10 Hz.
24. Estimates of the requirements exceeded, recorded and left as they are:
    top-k 3,220 LUT4 (2,500) and the host bridge 4,869 LUT4 (2,500).
