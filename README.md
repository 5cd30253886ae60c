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
reset plan, the design review and one document per unit.

## Layout

| Path | Content |
|---|---|
| `doc/` | specification, interface, frame-slot handoff, pin and clock plans, design review, unit documents, planted faults, release checks |
| `model/` | bit-exact C++17 model: library, `lwmodel` tool, unit tests |
| `tests/cases/` | `lwscene`, the synthetic stereo scene generator |
| `rtl/core/` | the core (`lw_core`), ASIC RTL without FPGA primitives |
| `rtl/cells/asic/`, `rtl/cells/fpga/` | the two mappings of the generic cells |
| `rtl/shell/` | the FPGA shell and `lapwing_top` |
| `tb/` | unit testbenches, the top-level testbench, simulation models, netlist and four-state benches |
| `formal/murphi/` | Murphi models of the frame-slot handoff |
| `constraints/` | pin table and the LPF generated from it |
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
| `bash .ci/run` | `make -j4 -O ci` on a clean checkout | about 10 min |
| `make ci` | lint, pin check, model tests, unit tests, short top-level test, synthesis, pack, pin check on the netlist, planted faults | |
| `make model` | the Murphi models of the frame-slot handoff (outside CI) | about 5 min |
| `make top-full` | three consecutive 1280×800 pairs, every record compared (outside CI) | about 16 min |
| `make top-resets` | each of the core, read-capture and pixel resets alone in mid-traffic (outside CI) | about 5 min |
| `make release` | four seeds of place and route, crossing delays, coverage, netlist smoke test, four-state run, pack (outside CI) | over an hour |
| `make ooc-<unit>` | out-of-context timing of one unit | |

## Status

Figures below name the run or commit they come from; the records are in
`runs/`. CI passed every stage on a clean checkout of commit 71a1573 in
12 min 6 s (`ci: 9 passed, 0 failed`); the commits after it change only
this file and the run records. Everything here was run on the machine that
builds the project; no bitstream has been loaded into a device.

### Met

- Specification, interface, frame-slot handoff, pin and bank plan, clock and
  reset plan and the design-review table (nine findings of the architecture
  review and four further cases) are written. The pin table is checked
  against the device database and packs on a stub top (`make pins`, 11 and
  7 checks pass).
- The bit-exact model with `lwmodel` and the `lwscene` scene generator
  builds at K = 512 and K = 560; its smoke test and five hand-worked unit
  test programs pass in both builds (`make cmodel-test`, 12 programs).
- `make model` runs the two Murphi models of the frame-slot handoff with
  rumur: six runs pass in about 275 s (largest 1,501,585 states), and 15
  broken copies are each caught. What the models leave out is listed in
  Frame-slot handoff.
- Every core and shell unit is built with a unit testbench written from the
  specification by another engineer than the unit's author, in both cell
  mappings where the unit has cells: score pipeline 46, descriptor sampler
  48, top-k 68, matcher 30, scheduler 27, register block 272, register
  boundary 2, SDRAM side 13, capture 50, host bridge 204 checks (three
  seeds).
- Short frames run through the whole image under Verilator with every
  result record compared with the model: `make top-short` passes 85 checks
  (256×128 with a zero start interval and the busy-set assertion, 128×64,
  and a memory reset then a USB reset in mid-traffic, all with drifting
  clocks and USB host stalls). `make top-resets` passes the core,
  read-capture and pixel resets (114 checks). Run on commit ae0a3dc's tree;
  see `runs/2026-12-21-top-short-slot-table.md`.
- Three consecutive 1280×800 pairs are bit-exact through the whole image
  (`make top-full`, 24 checks, 15 min 28 s; `runs/2026-12-21-top-full.md`).
- The whole image synthesizes and packs in CI. Per-unit cells with the
  hierarchy kept (`make utilization`, commit ae0a3dc): see
  `runs/2026-12-21-whole-image-pnr2.md`.
- The planted-fault check of CI catches all ten live rows of
  `faults/table.csv` (one row more is an equivalent mutant, kept listed).
- The clock divider has a phase output that pulses the same in both
  mappings, and the register boundary uses it; the variant that uses the
  clock enable fails in the ASIC mapping, as the design review predicts.

### Out-of-context timing of each unit

`syn/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context
--placer static`), against a third above the unit's clock.

| Unit | LUT4 | FF | EBR | MULT | Fmax, seeds 1/2/3 (MHz) | Target | Estimate (LUTs/RAMs/mults) |
|---|---|---|---|---|---|---|---|
| score pipeline | 1,859 | 1,188 | 11 | 6 | 106.6 / 107.0 / 112.3 | 67 | 4,500 / 16 / 8 |
| top-k | 3,220 | 1,823 | 4 | 0 | 90.5 (seed 1) | 67 | 2,500 / 4 / 0 |
| descriptor sampler | 1,355 | 620 | 1 | 2 | 129.8 / 138.0 / 127.0 | 67 | 3,000 / 4 / 4 |
| store and similarity array | 7,622 | 6,510 | 67 | 64 | 96.9 / 97.2 / 98.2 | 67 | 15,800 / 72 / 64 |
| scheduler | 4,192 | 3,585 | 0 | 0 | 86.4 / 86.4 / 88.8 | 67 | |
| result formatter | 1,140 | 638 | 0 | 0 | 115.3 / 118.1 / 120.9 | 67 | |
| `lw_core` whole | 18,543 | 19,150 | 99 | 81 | 69.7 / 64.2 / 69.2 | 67 | |
| SDRAM side | 2,142 | 1,612 | 6 | 0 | 195.0 / 194.1 / 191.5 | 177 | 2,500 / 6 / 0 |
| capture, `clk_mem` | 779 | 716 | 1 | 0 | 186.3 / 191.0 / 189.0 | 177 | 1,200 / 2 / 0 |
| host bridge, `clk_mem` | 4,869 | 3,081 | 4 | 0 | 189.3 / 186.6 / 189.5 | 177 | 2,500 / 4 / 0 |
| trace capture | 1,135 | 1,031 | 12 | 0 | 206.5 | 67 | 3,000 / 12 / 0 |
| slot table | 214 | 28 | 0 | 0 | 184.5 | 177 | |

The LUT and RAM figures of the requirements are estimates, so a unit above
or below them is recorded and left as it is.

### Whole image

Second place and route, commit ae0a3dc, seeds 1 and 2
(`runs/2026-12-21-whole-image-pnr2.md`, with the placement picture):
`clk_core` 61.37 and 53.34 MHz (met, 50), `clk_mem` 100.37 and 95.19 MHz
(missed, 133.33), `clk_mem_rd` 158.28 and 169.81 MHz, `clk_usb` 100.47 and
96.35 MHz, pixel clocks above 150 MHz; 38,235 of 83,640 LUT4 sites (45.7%),
127 of 208 EBRs, 81 of 156 multipliers, 113 I/O; 2,713 and 1,904 s; both
bitstreams pack. The per-unit counts against the requirements' estimates are in the
same record.

### Open

The full-length rate runs (40 pairs/s), camera loss and rejoin at the top
level, the top-level timestamp test and a top-level trace test are not yet
built; the 133.33 MHz memory clock is not met in the whole image, and
`make release` does not pass. Each is in the known issues below.

## Known issues

Missed targets and failing checks:

1. `clk_mem` (133.33 MHz) misses in the whole image: 85.0 and 90.7 MHz on
   seeds 1 and 2 of the first run (`runs/2026-12-21-whole-image-pnr1.md`),
   86.99 to 92.47 MHz on the four seeds of the release run on the same
   tree. The worst paths were in the host bridge's memory side and the
   SDRAM controller's write pull; both units were retimed afterwards and
   now meet 177 MHz alone. The second run (commit ae0a3dc) reached 100.37 and 95.19 MHz on seeds 1
   and 2; the worst path runs between the capture writers' slot choice and
   the memory crossing's shared event FIFO, three quarters of it routing.
2. `lw_core` alone meets its out-of-context margin (67 MHz) on two seeds of
   three (69.7, 64.2, 69.2 MHz). The remaining path is the top-k list RAM
   output through its lane multiplexer and entry decode into the result
   formatter; top-k would have to register its decoded list output.
3. `make release` fails (last run on an earlier tree, `doc/release.rst`):
   `clk_mem` on all four seeds; 17 of 32 SDRAM DQ output flops and the
   merged DQ enable flop are 2.56 to 3.59 ns from their pads against the
   2.5 ns of the clock and reset plan; the netlist smoke test returned no
   record, because the ECP5 simulation library declares DP16KD as a black
   box, so every block RAM read zero. `tb/netlist/ecp5_models.sv` now models
   the primitive, and `make release-netlist` then passed (22 passed,
   0 failed, first record equal to the model) on a working tree between
   commits ae0a3dc and 71a1573; it has not been run on the landed commit.
   The DP16KD model's 36-bit bit order follows yosys's mapping, not a
   device data sheet. Coverage
   (90.9%) and the four-state run passed on that tree, but the coverage
   runs themselves failed their checks there and must be repeated.
4. The bus-cycle rule for patch visits does not bound a 1 ms window at
   69.4%: the SDRAM unit testbench saw 80.2% on average and 1,024 of 1,024
   busy cycles in its busiest window with patch requests always waiting
   (open point of the specification).
5. The four-state run covers `lw_core` only, because Icarus 13 rejects the
   loop-variable selects of `lws_slot_table`.

Not yet built or not yet run:

6. Top-level cases of the design review: the camera stopped at eight points
   of the pair cycle (row 1), start offsets from 0 to 16 ms with ±100 ppm
   clocks (row 2), frame-size changes (row 4), a full-size run at K = 560
   (row 5), the full-length runs of 40 consecutive pairs with the bus use
   per 1 ms window and the 25.0 ms admission interval (row 7), timestamps
   against the sync source at ±50 ppm (row 9, passed in the scheduler unit
   testbench only), a camera lost for one and for two pairs (row 10, passed
   in the Murphi models and the scheduler unit testbench), and a small
   result ring with the host stalled (row 12, the same). Frame-slot handoff
   scenario S1 is not run at the top level.
7. Trace capture is built and unit-tested, but no top-level test arms it.
8. K = 560: top-k and the matcher build and pass their unit tests at
   K = 560; the whole image at K = 560 has not been synthesized or run.

Weaknesses found by probes and reviews of the results:

9. SDRAM interface margins rest on assumed part and board figures: 0.21 ns
   for write-data setup and 0.29 ns for command hold at the SDRAM, 0.6 and
   0.5 ns at read capture. No routed DQ or retiming delay has been read with
   the present clocking.
10. An asynchronously asserted memory reset can cut a command in the SDRAM
    I/O registers; the full re-initialization that follows should recover
    the part, but this is not simulated.
11. The memory-side units reach about 190 MHz at most out of context,
    because the EBR clock-to-out (3.9 to 4.3 ns) feeds a fabric register
    directly.
12. A row-best tie in the matcher, and a threshold of `min_score` instead of
    `max(1, min_score)` in the model, cannot be seen at any output (a tie
    always fails the ratio test; a pixel with score 0 always has an equal
    earlier neighbour), so no test can catch those two faults.
13. The scheduler unit testbench does not catch the removal of the frame-
    event stall during admission.
14. The slot table's sticky `protocol_error` and `entry_held` bits reach no
    register; only the testbench reads them. The scheduler's own protocol
    error is STATUS bit 17.
15. A core reset loses whole records still inside the result crossing, which
    the host sees as a gap in sequence numbers (stated in the interface).
16. Verilator is two-state, so unit and top-level tests see no unknown
    values; only the four-state run does.
17. Estimates of the requirements exceeded, recorded and left as they are:
    top-k 3,220 LUT4 (2,500) and the host bridge 4,869 LUT4 (2,500).
18. Run times above their aims: `make top-short` about 6 to 7 minutes
    (the frame timer takes a new period only at its next trigger, so each
    short case first spends 16.7 ms at the reset period), `make unit-sched`
    about 115 s, and `make faults` 436 s of its 8-minute share with four
    jobs.
19. The planted-fault table has no row yet in the scheduler, in the clock
    constraints or in the flow settings of `mk/top.mk`.
20. The timestamp budget assumes a sync rate of at least 10 Hz.
