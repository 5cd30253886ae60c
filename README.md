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
| `bash .ci/run` | `make -j4 -O ci` on a clean checkout | about 15 to 23 min |
| `make ci` | lint, pin and clock checks, model tests, unit tests, 22 short top-level cases and three at K = 560, synthesis, pack, pin check on the netlist, planted faults | |
| `make model` | the Murphi models of the frame-slot handoff (`MURPHI_JOBS=3` runs three at a time) | about 20 min, 13 min with two jobs |
| `make top-full` | three consecutive 1280×800 pairs, every record compared | about 30 min |
| `make top-resets` | each clock domain reset alone in mid-traffic, with a transfer in the first cycle after it, memory resets asserted from their real sources around the edges that take a command, every edge checked, core and memory resets with replay and patch reads in flight, and oscillator stops | about 8 min |
| `make top-loss` | the left camera stopped for 50 ms at eight points of the pair cycle, the right at two, the right lost for exactly one and two pairs, and scenario S1, 1280×800 | about 3 h, three runs at a time |
| `make top-modes` | start offsets of 0 to 16 ms with ±100 ppm pixel clocks, 1280×800 | about 1.5 h |
| `make top-ports` | timestamps against a 10 Hz sync at +50 and −50 ppm | about 1 h |
| `make top-readout` | descriptor sets held by the formatter's readout alone, 256×128 | about 10 min |
| `make top-rate` | 62 triggers at 1280×800 and 60 frames/s: admissions, drops, port rates, bus use, descriptor phase, array use | about 4.1 h |
| `make top-rate-host` | the rate run with the host port held at its cap by back-to-back 256-word `MEM_READ` commands beside the ring reads | about 4.3 h |
| `make top-short-k560`, `top-full-k560`, `top-rate-k560`, `top-rate-host-k560`, `synth-k560`, `pnr-k560` | the same at K = 560, with a second testbench build | as at K = 512 |
| `make release` | the full-size and rate runs, four seeds of place and route, crossing delays, I/O registers, interface budgets, setup and hold, coverage, netlist smoke test, four-state run, pack | as long as the rate run, the parts side by side |
| `make release-k560` | the K = 560 full-size and rate runs, four seeds of place and route with crossing delays, I/O registers, interface budgets, setup and hold and pack | as long as its rate run |
| `make ooc-<unit>` | out-of-context timing of one unit | |

Everything outside CI is run by hand and recorded in `runs/`.

## Status

Figures below name the run or commit they come from; the records are in
`runs/`. CI passed every stage on a clean checkout of commit f41d064 with an
empty home directory in 28 min 53 s on a machine shared with the four rate
simulations (`ci: 10 passed, 0 failed`, `top-short: 2156 passed, 0 failed`,
`top-short-k560: 122 passed, 0 failed`, faults 14 rows, `runs/2026-12-24-rate-runs.md`).
Later commits change only documents and run records.
Everything here was run on the machine that builds the project; no bitstream
has been loaded into a device.

### Release run

`make release` and `make release-k560` ran on clean checkouts of commit
6ccc6da, which holds the three reset mends (`runs/2026-12-23-reset-mends.md`).
A fourth step of the mends, 0c08cd5, keeps frame events off the memory
crossing during a core reset, and every part but the rate runs ran again on
it at both K. Its RTL change acts only while the core is in reset, which the
rate runs never are after power-up. The four full-length rate runs then ran
in full on clean checkouts of f41d064, whose RTL is that of 0c08cd5
(`runs/2026-12-24-rate-runs.md`). Later commits change tests, the top-level
testbench's compiler options and documents.

| Part | Result |
|---|---|
| `top-full` | three 1280×800 pairs bit-exact, 28 passed, 0 failed (6ccc6da and 0c08cd5) |
| `top-rate` | 159 passed, 0 failed on f41d064, 41 admissions every 1,250,000 cycles (40.0000 pairs/s), 41 records bit-exact |
| `pins`, `pins-top` | pass |
| `release-pnr` | the committed seed 3 and all three others meet every clock (6ccc6da and 0c08cd5) |
| `release-crossings` | 54 passed, 0 failed |
| `release-interfaces` | 17 passed, 0 failed |
| `release-timing` | 34 passed, 0 failed |
| `release-coverage` | 91.7% of 4,757 RTL lines over the short, tiny, memory-reset and full cases (6ccc6da), 91.6% of 4,760 (0c08cd5) |
| `release-netlist` | 24 passed, 0 failed, the synthesized netlist returns its first record equal to the model's |
| `release-fourstate` | 18 passed, 0 failed |
| `release-pack` | 2,222,111 bytes from seed 3 |
| `top-full-k560` | three 1280×800 pairs bit-exact, 29 passed, 0 failed (6ccc6da and 0c08cd5) |
| `top-rate-k560` | 159 passed, 0 failed on f41d064, 41 admissions every 1,250,000 cycles (40.0000 pairs/s), 41 records bit-exact |
| K = 560 place and route | all four seeds meet every clock (6ccc6da and 0c08cd5); crossings 54 and interfaces 17 passed, timing 34 passed and 0 failed, pack 2,275,425 bytes from seed 3 |

### Met

- Specification, interface, frame-slot handoff, pin and bank plan, clock and
  reset plan, floorplan and the design-review table are written. The review
  table has fifteen rows, each with its fix and the state of its test.
- The bit-exact model with `lwmodel` and the `lwscene` scene generator
  builds at K = 512 and K = 560, and 12 test programs pass in CI.
- `make model`: the two Murphi models pass their seven runs, each on one
  thread (largest 2,917,934 states), and 28 broken copies are each caught
  (`runs/2026-12-21-murphi-two-frames.md`). On e8d3278 the seven took
  6 min 20 s with three jobs, the longest run 207 s, and the 28 broken
  copies 6 min 16 s with two (`runs/2026-12-23-release-rate.md`), and both
  passed again on 6ccc6da (`runs/2026-12-23-reset-mends.md`); the time
  limit of a run is 900 s. The models age a frame out of pairing, as the
  design does.
- Every core and shell unit has a unit testbench written from the
  specification, apart from the unit's RTL: score pipeline 46, descriptor
  sampler 48, top-k 68 in each cell mapping, matcher 30 (K = 512 and 560),
  scheduler 36, register block 273, register boundary 4, every ready of
  `lw_core` in reset 15 in each mapping, SDRAM side 19, capture 50, capture
  writer around a lock 253, slot table 23, capture writers and slot table
  together 128, host bridge 204 checks. Broken copies are caught by the
  scheduler (without the frame-event stall, without the readout reason of a
  busy set, with the start interval counted from the grant, with the old
  rule that every waiting list owes patch reads), SDRAM side (six broken
  core-reset flushes), slot table
  (without the early lock view, and two more), capture writer (the back-off
  fault and four more) and writer-and-table (three) mutant targets.
- Twenty-two short top-level cases at K = 512 and three at K = 560 run in CI on
  `lapwing_top` with every result record compared with the model, drifting
  clocks and USB stalls: the main path at 256×128 and 128×64, memory and USB
  resets, a chain of read-capture, pixel and core resets, core resets in a
  replay and with patch reads open, a core reset in a frame of a left sensor
  that streams with 4 and 20 pixel clocks of vertical blanking, with every
  record checked to come from one trigger, a memory reset after a pair's last
  patch word and one while a pair without keypoints waits for the samplers,
  oscillator stops of 2, 7 and 20 µs with the SDRAM read back after
  each relock, the bridge's own host read in the first cycle after a
  read-capture reset, the left camera stopped at eight points of the pair
  cycle and the right at two, the right camera lost for exactly one and two
  pairs, frame-slot scenario S1, start offsets, frame-size changes, a 128 KB
  ring with the host stalled until it is full, timestamps at +50 and
  −50 ppm, three trace captures read out while the core runs, every host
  command with malformed packets, and short rate cases with and without the
  host port at its cap.
- Three reset faults are mended, each with a test that fails on 1972af5 and
  passes on the final RTL (`runs/2026-12-23-reset-mends.md`):
  - a frame in progress at a core reset could pair with the other camera's
    frame of a new trigger when the vertical blanking was short, and the
    capture writers now discard it and start no frame until an index sent
    after the reset has arrived, while no frame event crosses during the
    reset (`reset-core-frame`, the capture unit test);
  - a memory reset aborted a pair without keypoints that waited for the
    samplers, and a camera now owes patch reads only when its list has
    keypoints (`reset-mem-empty`, scheduler test 35);
  - the core-reset flush gated the replay read FIFO on the path that missed
    `clk_mem` at K = 560, and the flush now clears the FIFO, which drains
    through an output register, so every seed meets at both K (release
    place and route, `unit-sdram`'s core-reset phases).
- Eight faults around resets, aborts, the trigger index and the PLL model
  are mended, each with a test that fails on 552cc5d and passes on the final
  RTL (`runs/2026-12-23-fault-mends.md`):
  - a core reset with a replay or patch read in flight let the old stream
    into the core's next one, and now flushes both engines and drops every
    word still owed (`reset-core-replay`, `reset-core-patch`);
  - an older pair aborted after a younger one stopped admission for good,
    and every ungranted pair from the oldest aborted one on now moves to the
    rolled-back set (scheduler tests 29 and 30);
  - a replay error in the last 14 rows did not abort the pair, and the
    replay now stays open until the score pipeline is idle (test 31);
  - a memory reset after a pair's last patch word aborted the pair, and now
    aborts it only while patch words are owed (test 32, `reset-mem-patched`);
  - the register and replay ports showed ready in the core's reset, and
    every ready of `lw_core` is now low then (`unit-core-reset`,
    `unit-reg-boundary`);
  - frames of two triggers could pair after the 16-bit trigger index
    wrapped or across a core reset, and a frame now leaves pairing once the
    index is 2^15 past it, and after a core reset a camera's frames count
    only from its first frame start (tests 33 and 34; the memory side's
    rule above closes the case that this left);
  - the PLL model lost the SDRAM clock phase after a relock, and every
    output now keeps its phase (`reset-osc`);
  - a patch request waiting at the core's port was kept across a memory
    reset and read a slot that was no longer locked, and is now taken back
    and filled with zero words (`reset-mem-patch`, in `make top-resets`).
- Outside CI, on the commits named in each record:
  - every domain reset alone passes, with the bridge checked idle over each
    forced first-cycle transfer, the memory reset cut from its real sources
    and memory resets placed in the descriptor phase, with the two new
    cases of the reset mends (`make top-resets` on 528bac7: 935 passed,
    0 failed, 8 min with four jobs);
  - the capture writers and the slot table run together with locks at −4
    to +4 cycles around each writer event (`make unit-slot-pair`, 128
    passed, `runs/2026-12-22-writer-table-race.md`);
  - on 6ccc6da, whose RTL differs from the final one only while the core
    is in reset (`runs/2026-12-23-reset-mends.md`), every record compared
    with the model:
    - camera loss at 1280×800: the left camera stopped for 50 ms at eight
      points, the right at two, the right lost for exactly one and two
      pairs, and scenario S1, every record bit-exact (`make top-loss`, 380
      passed, 0 failed);
    - start offsets of 0, 5.3, 10.7 and 16 ms at 1280×800 with ±100 ppm
      pixel clocks: every admission interval 1,250,000 cycles and every
      record bit-exact (`make top-modes`, 148 passed, 0 failed);
    - timestamps against a 10 Hz sync at +50 and −50 ppm: all 602 fresh
      frame timestamps within 51 ns after rescaling, and the stale flag
      follows its rules (`make top-ports`, 1340 passed, 0 failed);
    - the formatter's readout alone holds both sets of a stalled record,
      for 31,629 and 54,718 cycles, all records bit-exact (`make
      top-readout`, 90 passed, 0 failed; the case is described in
      `runs/2026-12-21-readout-reason.md`);
    - the Murphi models' seven runs pass and their 28 broken copies are
      caught (`make model`, `make model-mutants`, 10 min 46 s and 10 min
      47 s with two jobs);
  - on f41d064, whose RTL is that of 0c08cd5, the full-length rate runs,
    62 triggers at 1280×800 and 60 frames/s, with the ring read alone
    (`make top-rate`) and with the host port held at its cap by
    back-to-back `MEM_READ` commands beside the ring reads (`make
    top-rate-host`), every record compared with the model
    (`runs/2026-12-24-rate-runs.md`). Every check passes but the two that
    the last column fails (known issue 5); the array's busy share is above
    the requirements' estimate in every column (known issue 4).

    | Figure | ring, K = 512 | ring, K = 560 | host cap, K = 512 | host cap, K = 560 | Target |
    |---|---|---|---|---|---|
    | result | 159 passed, 0 failed | 159 passed, 0 failed | 161 passed, 0 failed | 150 passed, 2 failed | |
    | admissions, interval | 41, every 1,250,000 cycles | 41, every 1,250,000 cycles | 41, every 1,250,000 cycles | 38, 10 of 37 intervals 1,666,662 to 1,666,667 cycles | 1,250,000 ± 8 |
    | pairs per second | 40.0000 | 40.0000 | 40.0000 | 36.6942 | 40 |
    | records equal to the model | 41 of 41 | 41 of 41 | 41 of 41 | 38 of 38 | every one |
    | `DROPPED_PAIRS` | 20 | 20 | 20 | 23 | triggers not admitted |
    | capture, replay, patch MB/s | 122.83, 81.92, 45.49 | 122.83, 81.92, 49.70 | 122.83, 81.92, 45.44 | 122.88, 74.98, 44.65 | 123, 82, about 60 |
    | host port MB/s, of which `MEM_READ` | 6.89, 0 | 7.48, 0 | 15.44, 8.59 | 15.44, 8.68 | cap 16.7 |
    | bus use per pair cycle, mean and worst | 56.2%, 57.4% | 57.3%, 58.0% | 57.8%, 58.6% | 56.3%, 59.6% | 70% |
    | bus use, worst 1 ms window | 68.7% | 68.8% | 68.9% | 68.7% | 70% |
    | descriptor phase, mean and longest | 8.64, 9.71 ms | 9.78, 10.60 ms | 9.63, 10.51 ms | 16.18, 18.21 ms | 14.6 ms, 16.9 ms with the host at its cap (16.8 and 19.4 ms at K = 560) |
    | similarity array busy, longest pair | 64.8%, 74.4% | 83.1%, 87.8% | 80.5%, 84.9% | 84.1%, 99.3% | 63% (77% at K = 560) |
- The patch port has a cycle credit that bounds bus use in every 1 ms
  window at 69.4% by construction (`runs/2026-12-21-patch-credit.md`).
- Every SDRAM and USB pad register is in its I/O cell, and the SDRAM,
  sensor and USB budgets take their pad paths from the routed design
  (release on 0c08cd5): SDRAM write setup 0.53 ns and hold 2.72 ns, read capture 0.45 and 2.15 ns, sensor 2.05 and 4.21 ns, USB input 4.47 and 0.60 ns, output 2.09 and 5.00 ns, with the assumed figures marked
  (`runs/2026-12-21-sdram-io.md`, `runs/2026-12-21-usb-io.md`).
- Planted faults: 16 rows in `faults/table.csv`, 14 live rows caught in CI,
  one equivalent and one retired, each with its reason; rows reach the
  scheduler, the PLL settings, the LPF clocks and the flow's device options.
- Earlier RTL fixes: a memory reset from the board or a soft reset is
  asserted at a `clk_mem` edge so the pins take a whole command or a whole
  NOP (`runs/2026-12-22-memory-reset-sync.md`), the start interval runs from
  the select of the last admitted pair (`runs/2026-12-22-admission-interval.md`),
  the capture writer's slot choice and the SDRAM write pull are registered
  (`runs/2026-12-22-writer-slot-choice.md`, `runs/2026-12-22-write-pull-path.md`),
  `RING_SIZE` refuses a ring below 128 KB, the capture writer keeps a slot
  complete when it backs off in the cycle of a lock, and the register
  boundary uses the divider's phase, whose clock-enable variant fails in the
  ASIC mapping.

### Out-of-context timing of each unit

`syn/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context
--placer static`), against a third above the unit's clock.

| Unit | LUT4 | FF | EBR | MULT | Fmax, seeds 1/2/3 (MHz) | Target | Estimate (LUTs/RAMs/mults) | Run |
|---|---|---|---|---|---|---|---|---|
| score pipeline | 1,859 | 1,188 | 11 | 6 | 106.6 / 107.0 / 112.3 | 67 | 4,500 / 16 / 8 | `2026-12-21-core-timing` |
| top-k | 3,220 | 1,823 | 4 | 0 | 90.5 (seed 1) | 67 | 2,500 / 4 / 0 | before the registered list output |
| descriptor sampler | 1,355 | 620 | 1 | 2 | 129.8 / 138.0 / 127.0 | 67 | 3,000 / 4 / 4 | `2026-12-21-core-timing` |
| store and similarity array | 7,622 | 6,510 | 67 | 64 | 96.9 / 97.2 / 98.2 | 67 | 15,800 / 72 / 64 | `2026-12-21-core-timing` |
| scheduler | 5,119 | 4,000 | 0 | 0 | 86.02 (seed 1) | 67 | | `2026-12-23-reset-mends`, commit 3157680 |
| result formatter | 1,140 | 638 | 0 | 0 | 115.3 / 118.1 / 120.9 | 67 | | `2026-12-21-core-timing` |
| `lw_core` whole | 18,394 | 19,240 | 99 | 81 | 75.09 / 75.42 / 72.26 | 67 | | `2026-12-21-core-closure`, commit d462239, not run on the final RTL |
| SDRAM side | 2,372 | 1,814 | 6 | 0 | 193.76 (seed 1) | 177 | 2,500 / 6 / 0 | `2026-12-23-reset-mends`, commit 3157680 |
| capture, `clk_mem` | 835 cells | 733 | 1 | 0 | 193.76 (seed 1) | 177 | 1,200 / 2 / 0 | `2026-12-23-reset-mends`, commit 0c08cd5 |
| slot table with the memory crossing | 246 (table) | 60 (table) | 4 | 0 | 258.40 / 249.81 | 177 | | `2026-12-21-mem-closure`, commit d8eca75 |
| host bridge, `clk_mem` | 4,869 | 3,081 | 4 | 0 | 187.55 / 189.21 / 181.79 | 177 | 2,500 / 4 / 0 | `2026-12-22-host-bridge-margin`, commit 53ac3f9 |
| trace capture | 1,135 | 1,031 | 12 | 0 | 206.5 | 67 | 3,000 / 12 / 0 | `2026-12-21-core-timing` |

The LUT and RAM figures of the requirements are estimates, so a unit above
or below them is recorded and left as it is.
### Whole image

Release place and route of commit 0c08cd5, seeds 1 to 4 side by side without
`--timing-allow-fail` (`runs/2026-12-23-reset-mends.md`, placement picture of
the committed seed `runs/2026-12-23-reset-mends-seed3.png`):

| Clock (target) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 138.81 | 152.56 | 146.28 | 147.54 |
| `clk_core` (50 MHz) | 73.69 | 73.20 | 66.22 | 79.90 |
| `clk_usb` (60 MHz) | 103.47 | 94.98 | 99.02 | 104.00 |
| `clk_pix_l` (74.25 MHz) | 121.20 | 104.79 | 107.55 | 100.67 |
| `clk_pix_r` (74.25 MHz) | 116.33 | 119.45 | 106.87 | 98.73 |
| `clk_mem` at K = 560 | 156.86 | 158.63 | 144.45 | 146.86 |
| `clk_core` at K = 560 | 79.92 | 74.68 | 68.92 | 68.15 |

No hold violation was reported on any seed. The image takes 39,612 of 83,640
logic cells (47.4%), 28,833 flip-flops, 127 of 208 EBRs, 81 of 156
multipliers and 113 I/O. At K = 560 it takes 40,919 logic cells (48.9%) and
150 EBRs. The worst `clk_mem` paths run from the capture writers and the
arbiter's choice, or from the memory crossing's registers, 1.5 to 1.8 ns of
logic and 4.8 to 5.7 ns of routing. The memory clock closes at this fill, which
is the design as it is, below the 55% of the requirements' estimates and
neither padded nor cut. `clk_mem_rd` is `clk_mem` itself since read capture
moved into the I/O cells.

### Open

Every seed meets every clock at both K, and the full-length rate runs of
the final RTL hold 40 pairs/s bit-exact but for K = 560 with the host port
at its cap. The
memory clock keeps 4% of margin on its lowest seed, 40 pairs/s is missed at
K = 560 with the host port at its cap, the similarity array is busy longer
than the requirements' share, and three frame slots per camera bound the
trigger-delay difference. Each open item is in the known issues below.

## Known issues

Limits of the design and margins:

1. In the whole image `clk_mem` keeps 4% to 19% of margin (138.81 to
   158.63 MHz over the four seeds at K = 512 and 560, release on 0c08cd5,
   `runs/2026-12-23-reset-mends.md`), short of the third that a unit timed
   alone is given, though every seed meets at both K. The worst paths are
   mostly routing (4.8 to 5.7 ns of about 7 ns) between the capture
   writers, the arbiter, the replay engine and the memory crossing, and the
   seed that sets the minimum moves between netlists that differ only in a
   few registers (137.65 MHz at K = 560 on 6ccc6da, in the replay engine's
   command choice into its tag FIFO). Earlier releases stopped at the
   replay read FIFO's round trip to the crossing, the patch credit, the
   replay engine's tag, the patch engine's drain and the slot table's lock
   decision.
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
   apply verdict is six to eight LUTs deep depending on the mapping, so an
   unrelated edit can bring a miss back. Registering `ring_empty` a cycle
   ahead of `apply_ready` would give it margin.
4. The similarity array was busy 64.8% of the time in the K = 512 rate run
   against the 63% of the requirements, and 83.1% at K = 560 against 77%,
   with the longest pair at 74.4% and 87.8% of a start interval. With the
   host at its cap it was busy 80.5% and 84.1%, the longest pair 84.9% and
   99.3% (rate runs on f41d064, `runs/2026-12-24-rate-runs.md`). The
   figures are recorded and left as they are.
5. With the host port held at its cap by back-to-back `MEM_READ` commands
   (15.44 MB/s of the 16.7 MB/s cap, 100% of the host credit), K = 560
   misses 40 pairs/s: 36.6942 pairs/s, with 10 of 37 admission intervals a
   frame period late (1,666,662 to 1,666,667 cycles), 38 records all
   bit-exact and every bus-use bound held (`make top-rate-host-k560` on
   f41d064, 150 passed, 2 failed, `runs/2026-12-24-rate-runs.md`; 36.3935
   pairs/s with 11 late on e8d3278, before the reset mends). The descriptor
   phase takes 16.18 ms on average against 9.78 ms with the ring alone, so
   the next pair's descriptor phase waits for the RR that frees its sets and
   admission waits while two pairs hold slots (Lapwing subsystem
   specification, Stage schedule, which works 37.4 to 39.6 pairs/s for this
   load). K = 512 holds 40.0000 pairs/s with the host at its cap (161
   passed, 0 failed). At K = 560 the 40.0000 figure holds with the host port
   carrying the ring reads and result writes alone (`make top-rate-k560`,
   159 passed, 0 failed); loads between that and the cap were not run.

Not yet built or not yet run:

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
   rejoins one frame behind. The models have no trigger index, so a frame in
   progress across a core reset is outside them.
9. The first-cycle transfers after the core and memory resets are forced
    onto the ports, because the bridge's own side is reset with them and
    cannot reach the port in that cycle; the testbench checks it idle over
    each. Since a memory reset spares a pair whose patch words are all in,
    such a pair's record can reach the result DMA during the forced read, so
    the reset cases now wait until older records have left the result path
    before a memory reset (about 95 µs after the admission in
    reset-cut-b). Whether each such reset still lands in the admitted pair's
    replay is not checked one by one, the forced read is no longer combined
    with a spared pair, and the 200,000-cycle limit of that wait has not
    been seen to fail.
10. The lock round trip, and so the spread of one admission interval around
    the start interval, is derived as 13 to 21 cycles (within ±8 cycles).
    Every round trip simulated took 13 cycles, and no run reached the traffic
    that lengthens it (`runs/2026-12-22-admission-interval.md`). After the
    previous record has ended, the score pipelines can hold a select for up
    to 13·W cycles plus replay stalls in the last 13 rows, whose size the
    specification leaves open.

Weaknesses found by probes and reviews of the results:

11. A board reset and a loss of PLL lock take CKE low at once through
    `rst_sdram_power_n`, while the memory reset reaches the command pins two
    or three `clk_mem` edges later. The commands of those edges go out whole
    but with CKE falling. The SDRAM model follows the part's CKE truth
    table: the command at the edge where CKE is first low is taken as a
    clock suspend, power-down or self-refresh entry and checked against the
    bank state, and later edges are ignored until the re-initialization
    (reset-cut-a 5 taken and 22 ignored, reset-cut-b 4 and 6, reset-osc one
    READ at the first edge after the relock, since the PLL model stops its
    clocks while out of lock). The model drives no data for such a READ,
    which the part would drive after the suspend while the FPGA holds DQ
    released. An illegal command at the falling edge and a wrong
    initialization after a loss of lock have not been seen to fail in the
    model, and a soft reset at a chosen phase is not simulated
    (`runs/2026-12-22-memory-reset-cut.md`).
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
25. A frame leaves pairing once the trigger index is 2^15 past it. A
    `START_INTERVAL` longer than 32,768 trigger periods can therefore lose
    the last pair of stopped sensors, and a select in the very cycle the
    limit is reached still goes ahead with frames exactly 2^15 triggers old
    (Lapwing subsystem specification, Frame age).
26. A core reset costs each camera the frame in progress, any frame that
    starts during the reset or in the first few cycles after it, and a
    valid pair of the last trigger before the reset when both its frames
    were in progress. A frame that a sensor starts after the reset on a
    trigger from before it takes the index current at its first word, as
    every frame does (Lapwing subsystem specification, Frames across a core
    reset). The top-level case reaches the old fault only with 4 pixel
    clocks of vertical blanking, since the memory side delivers an event
    about 0.23 µs after frame valid falls when the bus is idle, so the
    longer delays of a busy bus are covered by the rule, not by a run.
27. During a core reset flush the slot table releases the slots at once, so
    a writer can refill a slot that an engine is still reading. Those words
    are dropped, and one replay command already offered still goes to the
    SDRAM after the reset.
28. A memory reset aborts a pair whose list, still in replay at the reset,
    turns out to have keypoints only at the end of that replay, up to the
    replay's last 14 rows later. For the abort order, the other reasons that
    hold a set were reviewed by reading, not proven.
29. The scheduler bench's timing of `frame_done` before the last replay word
    and of `desc_done` 190 cycles after the last patch word is used only by
    the tests added for these faults; tests 0 to 28 keep the simpler model.
    The `lw_core` reset bench drives random inputs between resets rather
    than a pair in flight. The replay and patch stream check runs only in
    the reset cases, because it takes the replay length from the case's
    frame size. The core-reset landings follow a measured 1.9 µs latency of
    the `CONTROL` write (the 5 µs point landed at 4.3 µs), and reset-mem-patch
    forces the reset source and reaches only the left sampler. A scene with
    no keypoint fails the top-level check that a descriptor write lands only
    in a free set, which needs at least one write. The SDRAM bench's core
    resets always find both replay contexts busy, so no request is taken in
    the reset's first cycle, and of the patch engine's flush only the output
    queue has a broken copy.
30. The host-cap figures come from the arbiter's charge (words plus 5 a
    command), read from internal names, not from busy bus cycles, and a
    `MEM_READ` into the ring region would count as a ring read.
31. The top-level cases' limits are wall-clock time-outs (600 s, 1,200 s
    for `modes-ring`), so CI depends on the machine's speed. With the
    testbench built at Verilator's default `-Os`, `ports-time-slow` took
    545 s alone on the machine of f41d064 and reached its limit beside the
    rate runs; built at `-O3` with link-time optimization it took 304 s and
    `modes-ring` 596 s beside them (`runs/2026-12-24-rate-runs.md`).
