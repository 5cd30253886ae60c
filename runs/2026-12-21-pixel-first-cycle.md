# Frame start in the first pixel clock after a pixel reset

A frame whose FV reached the front end in the first `clk_pix` cycle after a
pixel reset was not captured (reset-chain, reset-pixl and reset-pixr in
Per-domain resets at the top level). We found two causes, and both had to go.

- The edge detector's `frame_valid_previous` in `lws_capture_pixel` was reset
  to 1, so FV that was high in the first cycle counted as a frame in progress.
- At the top level the loss hold took `rst_pix_n` as a source of its own
  `lws_reset_sync`. The hold, which resets the whole front end except the
  monitor, was released through a second synchronizer and stretch, 19 pixel
  clocks after the pixel reset. FV had then been high for 19 cycles, and the
  sensor model starts the first line 20 cycles after FV, while the FIFO's
  write side was still in its flush handshake. We read this as the reason why
  the copy with the flop reset to 0 saw the frame reach the memory side and be
  discarded (its first word offered while the FIFO was not ready), but that
  copy was not run again.

The flop now has no reset and follows the FV I/O register, which has none
either, through every reset and hold. A frame already running at release is
still skipped without an event, and the frame cut by the reset is the one
that the FIFO flush discards and counts. The pixel reset now joins the hold
after the loss synchronizer (`hold_pix_n = rst_pix_n && loss_hold_n`), so the
front end leaves a pixel reset in the same cycle as its domain. Neither the
toggle synchronizer nor the writer needed a change. The toggle
synchronizer carries the source reset through one stage fewer than the
toggle, so a toggle made in the first cycle after release always arrives
after the release and is delivered.

The capture testbench expected no frame in its first-cycle case. Its release
was one cycle late, so FV was already high in the last cycle of the reset and
the case tested a running frame. The release is now one cycle earlier, the
testbench checks that FV is `01` across the release, and the frame must
complete, as the reset rules of the specification ask.

## Results

RTL of commit 97aa52b, capture testbench of 51d31e4. Two simulations at a
time on the shared machine.

| Run | Before (Per-domain resets at the top level) | After |
|---|---|---|
| `make unit-capture` | 50 passed, 0 failed (first-cycle frame expected lost) | 50 passed, 0 failed (first-cycle frame must complete) |
| `make top-short` | reset-chain 56 passed, 2 failed | 149 passed, 0 failed (reset-chain 58 passed, 0 failed) |
| `make top-resets` | reset-pixl and reset-pixr 39 passed, 1 failed each | 214 passed, 0 failed (reset-pixl, reset-pixr 40 passed each) |
| `make lint` | clean | clean |

```
pass frame cut by the pixl reset discarded and counted (1 and 0 discards)
pass FV placed in the first cycle after the pixl reset (01 in the last cycle of the reset and the first after it)
pass frame of trigger 6, which starts in the first cycle after the pixl reset, is captured (next frame event: trigger 6)
pass epoch 0 record 4 (trigger 6): 30 keypoint, descriptor and match lines
```

## Checks seen to fail

| Copy | Result |
|---|---|
| capture testbench with the old release (one cycle later) | `FAIL frame valid 11 in the last cycle of the reset and the first after it, expected 01` |
| `lws_capture_pixel` of main, adapted capture testbench | `no event for trigger 21 (expected kind 1)`, 8 passed, 1 failed |
| new `lws_capture_pixel`, top level of main, reset-pixl | `FAIL frame of trigger 6 ... is captured (next frame event: trigger 7)`, 26 passed, 1 failed |

The last copy shows that the flop alone is not enough at the top level,
because the hold still outlasts the pixel reset.

## Not run or not covered

The FIFO's write side accepts words again about eight pixel clocks after the
release at 74.25 MHz (seven to eight in a probe of the capture testbench, not
kept). A first line that starts within four pixel clocks of an FV rise in the
first cycle would lose its first word, and the frame would be discarded. The
sensor model leaves 20 pixel clocks, so no test reaches that case. A frame
whose FV rises during the reset is skipped without an event and not counted.
The top level has no camera-loss case, so loss and rejoin with the new hold
are covered only by the capture testbench, whose harness releases the hold
and the pixel reset together. The top level with only the hold change and
the old flop was not run. `make synth` completes on commit 37e92d9's RTL
(27,072 LUT4, 4,177 CCU2C, 28,153 TRELLIS_FF), and place and route was not
run, so the hold net, now a LUT of two reset flops, has no routed timing
here.
