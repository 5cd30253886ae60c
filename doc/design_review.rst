Design review
=============

The architecture was reviewed from the requirements and the architecture
alone. Each reading worked concrete cases through the plan (rates, buffer
depths, clock crossings, resources and pins), recomputed its budgets, and kept
only faults that could be shown with a failing case. Rows 1 to 9 come from the
first round. Rows 10 to 13 come from a second reading of the fixed plan and are
settled in the Lapwing subsystem specification. Rows 14 and 15 come from a
reading of three later changes: read capture and every SDRAM pad register on
``clk_mem`` in the I/O cells with the SDRAM clock at 157.5°, the cycle credit
of the patch port, and the memory-side floorplan with its registered
handshakes. The clocking change and the floorplan held in every case worked
(pad margins, read latency, bus turnaround, Gray-pointer and flush bounds,
capture FIFO depth), and the two faults below are in the credit.

Severity is high when the fault hangs the core, corrupts results in normal use
or makes a stated rate unreachable. It is medium when results go wrong only in
a corner case or a budget is exceeded, and low when a requirement is missed by
a small margin. Every fix is in the architecture or the specification, and no
requirement was eased. The last column gives the state of the test or run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 27 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
     - Status
   * - 1
     - The left camera is unplugged 10 ms into a pair and its score pipeline
       gate closes near pixel 500,000. Either replay back-pressure stalls the
       right camera too, or the half-frame state corrupts the first left frame
       after the camera returns. About 82% of unplugs hit a busy pipeline.
     - high
     - Gates close only on idle units between pairs. A loss changes only later
       admissions, and an admitted pair finishes from SDRAM. A forced stop
       clears the unit and drains its requests.
     - Top-level test stopping the left pixel clock for 50 ms at eight points
       of the 25 ms cycle. Right records must keep coming every 25 ms, and
       every record must equal the model's.
     - landed: the short cases of CI (128 × 64, pair cycle scaled to
       300 µs, stops of two cycles, commit 0df818c) stop the left camera at
       the eight points and the right camera at two, and every record and
       check passes. At full size with 50 ms stops (``make top-loss``), all
       eight points pass, the first four on commit 6027319 and the other four
       on commit b5bc3bf. The right camera is stopped only in the short
       cases. Frame-slot handoff scenario S1 passes in the short case loss-c.
   * - 2
     - Free-running sensors start frames at an arbitrary left-right offset that
       drifts. With a 2 ms pairing window, 76% of offsets never form a pair. A
       window of half a frame pairs exposures up to 8.3 ms apart.
     - high
     - Both sensors are triggered on the same core cycle by the 60 Hz frame
       timer, with one trigger pin each. Pairs form by trigger index, and the
       window only checks the trigger-to-frame-start skew (113 I/O in all).
     - Top-level runs with start offsets from 0 to 16 ms and pixel clocks at
       ±100 ppm. The runs must reach 40 pairs/s with every start difference
       inside the window.
     - in part: the offset cases keep every start difference inside the
       window and within 20 ns of the sensor pins. Pair formation over the
       two newest frames of each camera (run record "Pair formation") with
       the start interval counted from the select (run record "Admission
       interval") admits at 1,250,000-cycle intervals (40.000 pairs/s) at
       full size with the right sensor up 0, 5.3, 10.7 and 16 ms late (run
       record "Rate runs and full-size cases on the release RTL"), and at
       the start interval in the short case. With three slots per camera a
       pair can still be lost when the two trigger delays differ by more than the trigger period less the
       readout time (0.72 ms with the assumed sensor mode, 2.7 ms with the
       modelled sensor), which Frame-slot handoff works through (known issue)
   * - 3
     - Frames of 256 × 128 with a zero start interval make matching the
       slowest stage. The next pair's descriptors are written while matching
       of the current pair still reads the previous set for 10.5 ms, and the
       temporal matches come out wrong.
     - medium
     - Each descriptor set has a busy flag, cleared when its last reader has
       finished. The sampler waits for a free set.
     - Top-level test at 256 × 128, zero start interval and 512 keypoints,
       with temporal matches compared with the model and an assertion that no
       write lands in a busy set.
     - landed: the short case of the top-level test (256 × 128, zero start
       interval) passes with the busy-set assertion
   * - 4
     - The frame size changes while running. The newest complete slot holds
       1280 × 800 (20 tiles a row) and is replayed as 640 × 480 (10 tiles a
       row), giving a mix of two frames under a valid header.
     - medium
     - The size reaches the memory domain by a handshake between frames and
       is stored with each slot. Only frames of equal size pair, each slot is
       replayed at its own size, and the header reports it.
     - Top-level test changing the register and the sensor size before,
       during and after the newest complete frame. Every record is compared
       with the model.
     - landed: the size-change case of the short top-level test changes the
       size before, during and after a frame and between the two cameras'
       starts of one frame; frames of two sizes never pair and every record
       equals the model at its own size
   * - 5
     - At K = 560 the overflow banks were to give eight lanes two 36-bit reads
       each per cycle, but one EBR gives at most 36 bits per cycle, and the
       broadcast operand for descriptors 512 to 559 had no port. The 967,680-cycle schedule cannot run, and at half rate matching takes
       25.8 ms per pair.
     - high
     - Block 8 uses 12 PDPW16KD banks of four lanes each and a 6-EBR copy
       that serves only the broadcast, 164 EBRs by the estimates. Twenty-four
       DP16KD banks are an equal alternative.
     - Store and array testbench at K = 560 with an assertion on reads per EBR
       port per cycle. Full-size run at K = 560 with every match compared with
       the model and 967,680 matching cycles per pair. EBR count from
       synthesis.
     - landed: the matcher testbench at K = 560 passes with the RAM-port
       monitor, and ``make top-full-k560`` returns three 1280 × 800 pairs
       equal to the K = 560 model with 967,680 issue cycles of the array in
       each full pair. The whole image synthesizes to 150 EBRs at K = 560
       (127 at K = 512), and one place and route meets every clock (run
       record "K = 560 at the top level")
   * - 6
     - At full precision the gradients reach ±1,020, the products 20 to 21 bits
       and the scores about 48 bits. Each camera then needs 26 EBRs of line buffer and 15 multipliers, 166 EBRs
       and 102 multipliers in all, well above the 146 EBRs and 88 multipliers
       of the estimate.
     - high
     - The gradients are shifted by 2 and the products by 6, and suppression
       and top-k use a 16-bit key. Every Harris product fits one MULT18X18D
       (6 per camera) and the line buffers take 14 EBRs. The specification
       gives a worked example and the weakest ideal corner detected (contrast
       21 to 22 at the default minimum score, 8 at minimum score 1).
     - Synthesis of one score pipeline alone, with its EBR and MULT18X18D
       counts recorded against 16 and 8. Full-size frames compared with the
       model. Model unit tests on the specification's examples.
     - landed: one score pipeline alone takes 11 EBRs and 6 MULT18X18D, and
       three consecutive 1280 × 800 pairs are bit-exact
   * - 7
     - Counted in command-bus cycles, left and right hitting the same bank in
       step cost 24 cycles per 16-word row visit. That is 72% on average and
       106% if the 1,024 patches are fetched in 4 ms. Served ahead of replay,
       patches delay each admission by 2.1 ms (36.9 pairs/s), and one common patch FIFO at 50 MHz alone needs 5.9 ms.
     - medium
     - The camera enters the bank number, replay is served ahead of patches,
       the descriptor phase overlaps the next replay, keypoint lists are
       double-buffered and each sampler has its own patch FIFO. The
       specification budgets bus cycles per port (54.2% and 55.1% on average at
       K = 512 and 560) and limits the patch port so that no 1 ms window
       exceeds 69.4%.
     - Full-length Verilator runs at K = 512 and 560 over 40 consecutive pairs
       with both sensors at 60 frames/s. Every admission interval must be
       25.0 ms and bus use per port and in total at most 70% in every 1 ms
       window. The descriptor phase length is reported and the results are
       bit-exact.
     - landed: the rate runs of the final RTL at K = 512 and 560 (run
       record "Rate runs of the final RTL") each admitted 41 pairs at
       1,250,000-cycle intervals (40.0000 pairs/s) with every record
       bit-exact. The worst 1 ms window was 68.7% and 68.8%, and the
       descriptor phases 8.64 and 9.78 ms on average, 9.71 and 10.60 ms at
       most. Under the old patch rule the
       worst window had reached 86.8% (run record "Full-length rate run").
       Bus use per port in each window is not measured apart from the total
   * - 8
     - The top-k insertion array with a 48-bit score needs a compare and a
       69-bit insert or shift multiplexer per entry, 2,700 to 3,700 LUTs per
       camera against an estimate of 2,500.
     - medium
     - The key width is fixed at 16 bits in the model before the RTL is
       written (about 1,700 LUTs per camera before control). The estimate is
       neither padded nor cut.
     - Synthesis of one top-k alone with its LUT count recorded, and the
       133 MHz closure run repeated at the real fill.
     - landed: one top-k alone takes 3,220 LUT4 against the estimate of
       2,500, and the whole image meets 133.33 MHz at 45.7% of the LUT sites
       (run record "Memory-clock closure")
   * - 9
     - A 50 ppm oscillator error reaches 1 µs 17.7 ms after a sync edge, and
       the sync rate is not stated. A 50 Hz sync gives 1.11 µs.
     - low
     - Each record carries the cycles between the last two sync edges, so the
       host rescales and cancels the oscillator error. The slowest sync rate
       is assumed to be 10 Hz, with a stale flag beyond it, and the budget is
       402 ns.
     - Testbench with the core clock at +50 and −50 ppm against a 10 Hz sync
       source. Every rescaled frame timestamp must be within 1 µs, and the
       stale flag must follow its three rules.
     - landed: at the top level, with the core clock at +50 and −50 ppm and a
       10 Hz sync, all 604 rescaled timestamps that are not stale are within
       51 ns of the frame start at the pins (up to 9.95 µs without
       rescaling), and the flag follows its three rules (``make top-ports``,
       outside CI, run record "Timestamps, trace capture and host commands at
       the top level"). CI runs the same at 1 kHz.
   * - 10
     - With one set pointer for both cameras, the right camera writes R0 in
       pair 10, is lost for pair 11 and rejoins at pair 12. Its sampler is
       sent to R0, which stays busy until the RR that reads it as previous,
       the RR of pair 12 itself, so the core hangs. Rejoining after an even
       number of missed pairs hides the fault.
     - high
     - Each camera has its own slot pointer, which flips only when that camera
       delivers a frame. A camera's previous frame is its last processed
       frame, and the record reports its sequence number.
     - Top-level tests with the right camera lost for pair 11 and rejoining at
       pair 12, and lost for pairs 11 and 12 and rejoining at pair 13. Both
       must report previous right frame 10 and equal the model. The Murphi
       model of the sets checks one and two missed pairs for deadlock.
     - landed: besides the Murphi models and the scheduler unit testbench,
       the short top-level case loss-c (commit 0df818c) loses the right camera
       for exactly one and exactly two pairs. The record after each names the
       last pair with the right camera as its previous frame, and every
       record equals the model's. Not run at full size.
   * - 11
     - Boundary logic of the register block holds a one-cycle request from the
       core until the divider's clock enable. In the FPGA the enable equals the
       phase and every dropped-pair pulse is counted. In the ASIC the enable is
       tied high and about half of the pulses are lost, so the prototype hides
       the fault.
     - high
     - The clock divider has a separate phase output that pulses identically
       in both mappings. Boundary logic uses the phase and never the clock
       enable.
     - Register-block unit testbench run with the ASIC and the FPGA cell
       mappings, with one-cycle pulses at every phase offset. Each pulse must
       be counted exactly once in both.
     - landed: the register-boundary and register-block testbenches pass in
       both cell mappings, and the clock-enable variant fails in the ASIC
       mapping
   * - 12
     - The result formatter is not counted as a reader of a descriptor set.
       The host stalls until the result ring is full while the formatter is
       reading the descriptors of pair 20, and the samplers of pair 22
       overwrite L0 and R0 before the readout ends.
     - medium
     - A set stays busy until the formatter's descriptor readout for its record
       is complete, as well as its pairings. A keypoint list is released only
       after the formatter has read it.
     - Top-level test with a small result ring and the host stalled until the
       ring is full, then resumed. Every record must equal the model, and the
       busy-set write assertion must hold. The Murphi model of the sets checks
       a formatter stalled by the host.
     - landed: the small-ring case of the short top-level test fills a
       128 KB ring with the host stalled, and every record read afterwards
       equals the model with the busy-set assertion holding. The list rule of
       the same fix keeps the samplers of pair 22 off L0 and R0 by itself,
       because top-k presents list 22 only after the formatter has read the
       keypoints of record 21, after record 20 has ended. With ``RATIO_Q8``
       at 0 the case readout (``make top-readout``) holds both sets of a
       stalled record by the readout reason alone for tens of thousands of
       cycles with no sampler asking. The scheduler unit test with lists
       released by the samplers needs the reason, and its mutant fails
       there
   * - 13
     - Gray-pointer skew was bounded by one destination period. The patch FIFO
       is written at 133 MHz and read at 50 MHz, and its pointer steps 7, 8, 9
       (0100, 1100, 1101) 7.5 ns apart. With 11 ns of skew, under the 20 ns
       read period, a read edge sees 0101, which is pointer 6.
     - medium
     - The routed delay of every pointer bit must be less than one period of
       its launching clock (7.5 ns from ``clk_mem``, 13.4 ns from the pixel
       clocks, 16.6 ns from ``clk_usb``, 20 ns from ``clk_core``).
     - Release crossing check that reads the routed delay of every pointer bit
       from the nextpnr timing report and compares it with the period of its
       launching clock, on all four seeds.
     - landed: the crossing check reads every pointer bit from the routed
       design and bounds it by its source period; every crossing path was
       within bounds on the routed runs of the memory-clock closure and of
       the SDRAM pad registers (655 and 622 paths)
   * - 14
     - The credit charged a capture visit 18 cycles, as if four visits went
       back to back, but the writer sends each 16-word visit alone, which the
       controller serves in 20 or 21 cycles. The patch share is overstated by
       4.5 points of the bus, and at K = 560 the descriptor phase then takes
       12.3 to 13.7 ms against 9.8 to 10.7 ms in the schedule.
     - medium
     - The credit charges every port what the controller spends on a lone
       visit (capture 21, replay 20 cycles, short patch lines 3 cycles), and
       the specification derives the 69.4% bound and the schedule again with
       these costs. The schedule no longer fits at K = 560.
     - SDRAM unit testbench: busy cycles per command of each port against
       the budget under the worst priority load. Full-length run at K = 560
       with the host at its cap.
     - in part: the unit testbench measures every port at or below its
       budget (capture 20.49 of 21, replay 19.07 of 20, patch 332.7 of 343.4
       cycles) and fails on the old figures; the full-length run at K = 560
       with the host at its cap gives 36.69 pairs/s, every record bit-exact
       and every bus-use bound held, so the schedule's miss stands (run
       record "Rate runs of the final RTL")
   * - 15
     - The arbiter took a patch command for a continuation of the open visit
       by its row alone, so the first visit of the next patch to the same row
       skipped the credit and went ahead of capture. Two patches in one tile
       and row hold capture off about 610 cycles against the 398 of the
       specification, and 16 in a row would overflow the capture FIFO.
     - medium
     - The patch engine marks the first command of every visit, and only the
       later lines of that visit pass as continuations, so every new visit is
       checked against the credit.
     - SDRAM unit testbench with a chain of single-tile patches: every patch
       visit start seen by the credit, and every capture wait at most 398
       cycles.
     - landed: both checks pass (longest capture wait 292 cycles); the
       visit-start check fails six times on the unfixed arbiter
