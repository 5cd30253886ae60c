# Per-domain resets at the top level

Top-level cases with every clock domain reset alone in mid-traffic, each
followed by a transfer that the testbench places in the first cycle after the
reset ends. reset-mem-usb, reset-chain, reset-mem and reset-memrd ran on
commit b0c30fe. reset-core, reset-pixl, reset-pixr and reset-usb ran on the
testbench just before it, which differs only in the host-read and pixel event
procedures that reset-core and reset-usb do not use, and in the host read
alone for the pixel cases. The memory domain is also reset asynchronously, 2.9
ns into a `clk_mem` cycle, so that the reset cuts a command in the
controller's output register, and the SDRAM model now checks the
re-initialization that has to follow. Every port between domains at the top
level is checked for transfers while its own or its partner's domain is in
reset. The machine was shared and loaded (load average 19 to 35 on 15 cores)
during every run, so wall times are two to three times those of a quiet
machine.

## Cases

CI (`make top-short`) keeps short, tiny and reset-mem-usb and gains
reset-chain, so every domain is reset and every first-cycle transfer is made
in CI. reset-mem-usb now runs the asynchronous memory reset, then the USB
reset. reset-chain resets read capture, left pixel, right pixel and core one
after another, the core last because it restarts the sequence numbers. `make
top-resets` runs each domain alone in its own run on another scene (seed 7),
so a failure there points at one domain. The four reset cases cost one 128×64
run each, most of it the first trigger period at the reset value, so a fourth
case adds one more wave to the three-job `top-short`: about 3 min on a quiet
machine (reset-chain took 267 s and, in a later run, 655 s wall under load,
with 205 s of simulation CPU).

| Case | Target | Before (commit 953a9b7) | After |
|---|---|---|---|
| reset-mem-usb | top-short | 33 passed, 0 failed (soft memory reset, USB NOP) | 39 passed, 0 failed |
| reset-chain | top-short | not built | 56 passed, 2 failed (the pixel first-cycle frame, both cameras) |
| reset-core | top-resets | 28 passed, 0 failed | 33 passed, 0 failed |
| reset-mem | top-resets | not built | 34 passed, 0 failed |
| reset-memrd | top-resets | not run | 33 passed, 0 failed |
| reset-pixl | top-resets | not run | 39 passed, 1 failed (the pixel first-cycle frame) |
| reset-pixr | top-resets | not run | 39 passed, 1 failed (the pixel first-cycle frame) |

The pixel first-cycle miss was fixed afterwards (`runs/2026-12-21-pixel-first-cycle.md`):
reset-chain then passed 58 of 58, reset-pixl and reset-pixr 40 of 40 each.
| reset-usb | top-resets | not built | 34 passed, 0 failed |

## What the runs showed

Each first-cycle transfer ended as the specification allows, except the pixel
one. A register read of `ID` placed on the core's register port in the first
cycle after the core reset was taken after one cycle and answered `LWKP`. A
one-word host read placed on the SDRAM side's host port in the first `clk_mem`
cycle after a memory reset was held off by ready for 13,361 cycles, until the
SDRAM initialization ended, and then returned one word without the error flag.
After the read-capture reset the same read returned one word. The asynchronous
memory reset cut an ACTIVATE (`0011`) in the controller's output register, the
I/O registers took a NOP in its place, and the model saw PRECHARGE ALL, two
refreshes and the mode register before any other command (one
re-initialization for one memory reset).

```
memory reset asserted at 18241617935 ps with command 0011 in the controller's output register
pass host read placed in the first clk_mem cycle after the memasync reset (accepted after 13361 cycles, one word, last 1, error 0)
pass SDRAM initialized again after each memory reset (1 of 1)
```

The pixel reset is released so that FV reaches the front end in the first
`clk_pix` cycle after the reset ends, and the testbench confirms that
alignment. That frame is not captured. The next frame event of the camera is
for the next trigger:

```
pass FV placed in the first cycle after the pixl reset (01 in the last cycle of the reset and the first after it)
FAIL frame of trigger 6, which starts in the first cycle after the pixl reset, is captured (next frame event: trigger 7)
```

The front end does not see that FV as a frame start: `frame_valid_previous` in
`lws_capture_pixel.sv` resets to 1, so FV that is already high in the first
cycle is taken as a frame in progress. The specification says that a transfer
in the first cycle after a reset is accepted and completed, or held off by
ready, and the sensor pins have no ready. A copy with that flop reset to 0
(not committed, reset-pixl) is not enough: the frame of trigger 6 then reached
the memory side but was discarded, and the frame cut by the soft reset was
counted twice (2 discards), because its remainder after the reset now counts
as a short frame of its own. The RTL belongs to capture, so this stays a
failing check. In reset-chain the same check failed for both cameras (left
frame of trigger 12 and right frame of trigger 16 missed, the next events were
for triggers 13 and 17).

A soft pixel reset 20 µs into a frame discarded that frame and counted it
once, the other camera's count did not move, and no camera was reported lost
in any case. No port between domains took a transfer in reset in any case
(688,347 transfers checked in reset-mem-usb). The replay data port does take
words after the memory reset began, but they are the error completions that
the reset rules ask for, and the check allows exactly those.

During the read-capture reset, 31 READ commands reached the SDRAM in
reset-chain. All belong to visits that the arbiter granted before the memory
side saw the reset, and their words came back with the error flag. The five
reads taken during the reset were phantom visits and never reached the part.
The specification's reset table says that no read reaches the SDRAM while the
capture path is in reset, which is stronger than what the interface and the
design do (the interface says reads taken during that reset never reach it),
so the check follows the interface and the 31 reads are printed.

## Checks seen to fail

Each new check was run once on a copy with one planted fault:

| Copy | Check that failed |
|---|---|
| `run <= 1'b0` deleted from the controller's reset branch, reset-mem | SDRAM model: `command 001 before the re-initialization that the controller reset needs` (14 violations), and the first-cycle host read was taken at once and ended with the error flag |
| read side of `lws_async_fifo` ignores the write side's flush request, reset-pixl | 34 port violations (`capture_cmd_l`, `capture_write_l` in the left pixel reset), three discards counted instead of one |
| read visits not made phantom during the read-capture reset, reset-memrd | `reads taken in the read-capture reset never reach the SDRAM (1 of 1 do)` |
| an earlier copy whose read side never saw the write side's request at all, reset-pixl | every crossing stuck at power-up, 0 records, so it did not reach the port check |

The pixel first-cycle check fails on the committed RTL, as above. Its
alignment part (`01`) was not tried on a release one clock early or late.

## Not run or not covered

A command cut in the I/O registers themselves, with some bits old and some at
their reset value, is not simulated, because the testbench can only cut a
whole command before the I/O registers. The first-cycle transfers of the core,
memory and read-capture resets are forced onto internal ports, and the
testbench arranges that the bridge's own requests are idle or held off while
it owns a port rather than checking that. `make top-short` with three jobs was
not timed as a whole, because no more than two simulations were run at a time
on the shared machine.
