# First-cycle transfers after resets and a command cut in the I/O registers

The reset cases placed a transfer on the core and memory ports in the first
cycle after each reset, but they forced it onto the port and only assumed
that the host bridge had nothing of its own there. They also cut an SDRAM
command only before the I/O registers took it. Testbench of commits 09a1caf
to 7ad325d. The later two only write the choice of the cut edge as its rule
(same edges) and add a survey line to the cut runs. RTL unchanged since
eccb097.

## What changed

The forced register read after a core reset and the forced host read after a
memory reset are kept, because the bridge cannot reach those ports in the
first cycle. Its own side of each port is reset with the domain, and its
command crossing flushes before it passes a command. The testbench now checks
every cycle of the forced transfer: the bridge's core side must stay idle, and
its memory side must hold no command of its own and wait for no read word.

After a read-capture reset the bridge is not reset, so the forced read was a
poor stand-in. The first run with the new check showed why:

```
FAIL bridge idle on the host port over the forced host read (busy in 519 of 519 cycles)
```

A result write of the DMA (ring address 0x300394) was waiting for the host
credit over the whole forced read, which the force hid from the arbiter. That
run used an uncommitted testbench, 09a1caf with the forced read after `memrd`
still in. The plain `memrd` case now forces nothing, and a new reset,
`memrd-host`, has the bridge place the read itself. A 128-word `MEM_READ`
splits into two visits, and the first one leaves the host credit at least 38
cycles short, so the second waits at the port for two window refills. The
testbench reads the window counter and the credit, works out the first cycle
in which the credit allows the visit, and releases the read-capture reset
source 19 `clk_mem` edges earlier (two synchronizer flops, the 16-cycle hold,
one edge to release). The visit is then taken in the first cycle after the
reset as a real port transfer. It is taken as a phantom because the memory
side sees the end of the reset two cycles late, so the host gets 128 words
with the second visit's 64 zero and the check byte inverted, as the interface
says.

```
host visit at 7fff40 held with balance -48 in window cycle 3, credit in 2045 cycles
pass bridge's own host read taken in the first clk_mem cycle after the read-capture reset (reset on in the cycle before, port valid 1 ready 1 address 7fff40, refresh due 0, capture and replay 000; answer of 519 bytes, status 0, second visit zero 1, check byte inverted)
```

The new `memcut-*` resets assert the memory reset across the `clk_mem` edge at
which the I/O registers take a WRITE, READ, ACTIVATE or REFRESH from the
controller's output register. The output register is cleared asynchronously
and the 23 command, bank, address and mask I/O registers have no reset, so
each of them can take the old bit or the reset value (NOP, bank and address
0, masks set), depending on where the clear arrives against the edge. The
testbench waits for such a command with the bank pins other than 0 and,
unless it is an ACTIVATE, A10 set, so that those pins differ too. A REFRESH
leaves the bank and address pins of the command before it. The testbench puts
every mix of the command, bank and A10 pins to the SDRAM model's bank state
table as it stands at that edge (a new `command_problem` function of the
model). Then it drives one mix into the I/O registers for that edge, the first
illegal one or else the old command with bank and address at their reset
values, and asserts the reset 100 ps after the edge. The model takes the mix
as an ordinary command and sees the reset from the next edge.

## Finding: a cut command can be illegal

Three of the four commands gave illegal mixes at the edge they were cut, and
the SDRAM model rejected the one that went out each time:

```
memory reset at 1111577635 ps across the edge that takes command 0100 bank 1 address 044f masks 0 from the controller
I/O registers took command 0101 bank 0 address 004f masks 0, which is illegal: read to closed bank 0
ERROR sdram_model cycle 148118 at 1111584116: column command to closed bank 0
FAIL no cut of command 0100 in the I/O registers is illegal (4 of 16 mixes are)
```

| Command cut | Mixes | Illegal | Example of an illegal mix |
|---|---|---|---|
| WRITE, bank 1, A10 set | 16 | 4 | READ or WRITE to bank 0, which was closed |
| READ, bank 1, A10 set | 8 | 0 | none at that edge, bank 0 was open |
| ACTIVATE, bank 1 | 8 | 2 | ACTIVATE to bank 0, which was open (tRC too) |
| REFRESH, bank 2 held on the pins | 16 | 4 | READ to bank 0 or 2, all banks closed |

The cut edges are not rare exceptions. In the cut runs every edge that took
one of the four commands outside the resets was put to the same survey:

| Run | WRITE | READ | ACTIVATE | REFRESH |
|---|---|---|---|---|
| reset-cut-a | 36,455 of 51,952 | 39,656 of 61,441 | 752 of 6,454 | 211 of 211 |
| reset-cut-b | 52,788 of 74,676 | 77,250 of 118,484 | 1,639 of 10,078 | 288 of 288 |

So about two thirds of the column commands and every refresh would give an
illegal command if a memory reset cut them. A cut REFRESH can always become a
READ, and all banks are closed at a refresh.

In every case the controller then issued PRECHARGE ALL, two refreshes and the
mode register before any other command (2 of 2 re-initializations in each
run), and the forced host read was taken after 13,361 to 13,364 cycles and
returned its word without the error flag. The contents are not relied on after a memory reset,
and the re-initialization closes every bank, so the cut is probably harmless
to a real part. But a column command to an idle bank and an activate to an
open one are outside the bank state table, and the specification says
nothing about them. Either the specification must say what the part sees and
why that is safe, with the data sheet behind it, or the RTL must keep the
cut off the pins. The RTL was not changed here.

## Results

`make top-resets TOP_JOBS=2` gave the same counts and the same cut edges on
09a1caf (3 min 24 s), 6130fdd (4 min 48 s) and 7ad325d (2 min 52 s). The cut
cases are left out of CI while the finding is open. `make top-short
TOP_JOBS=3` on 09a1caf passed 1,650 checks with none failed in 14 min 19 s, on
a machine shared with two full-size simulations. It was not run again on
7ad325d, whose changes act only in runs with a cut. reset-memrd-host, the new
CI case, took 57 s (reset-mem-usb 97 s and reset-chain 99 s in the same run).

| Case | Target | Before (eccb097) | After (09a1caf to 7ad325d) |
|---|---|---|---|
| reset-core | top-resets | 37 passed, 0 failed | 38 passed, 0 failed |
| reset-mem | top-resets | 38 passed, 0 failed | 39 passed, 0 failed |
| reset-memrd | top-resets | 37 passed, 0 failed (forced read) | 36 passed, 0 failed (no forced read) |
| reset-pixl, reset-pixr | top-resets | 46 passed, 0 failed each | 46 passed, 0 failed each |
| reset-usb | top-resets | 39 passed, 0 failed | 39 passed, 0 failed |
| reset-cut-a (WRITE, READ) | top-resets | not built | 48 passed, 2 failed |
| reset-cut-b (ACTIVATE, REFRESH) | top-resets | not built | 50 passed, 3 failed |
| reset-memrd-host | top-resets and top-short | not built | 56 passed, 0 failed |
| all of top-resets | | 243 passed, 0 failed | 398 passed, 5 failed |

The five misses of the cut cases are the three illegal-mix checks and the two
SDRAM model checks that count the same commands.

## Planted faults

Each new check was run once on a scratch copy of 09a1caf with one fault.

| Check | Fault | Outcome |
|---|---|---|
| bridge idle on the core port | `lws_host_core` leaves reset in its bus state, so it raises its own register request | reset-core: busy in 7 of 7 cycles, while the old first-cycle read check still passed |
| bridge idle on the host port | the testbench sends a 4-word `MEM_READ` 2 µs after the memory reset ends | reset-mem: busy in 12,986 of 13,381 cycles, the old check still passed |
| bridge's own read in the first cycle | the arbiter refills the host credit one cycle later (`window_end` on the last window cycle) | reset-memrd-host: port ready 0 in the first cycle, check failed |
| no illegal cut | none needed | fails on the design itself, and passed at the READ edge where no mix was illegal |

## Not checked

- The cut is simulated by driving the chosen mix into the I/O registers,
  because a zero-delay simulation has no skew on the reset net. Metastable
  pads are not modelled, and the DQ output enable and the byte masks are not
  cut (an undriven write or a masked write changes only contents).
- Only one edge per command goes through the model's pins. The survey puts
  the mixes of every other command edge to the state table alone. The routed
  delays of the reset net against the `clk_mem` edge, which decide whether a
  soft reset can cut a command on the board, were not examined.
- `memrd-host` depends on the host credit (32 cycles per 1,024-cycle window,
  5 cycles of overhead) and on the 19-edge release. It fails rather than
  passes if either changes. Its reset comes from a forced source, not a
  `CONTROL` write, and it follows a `memrd` reset in the same run so that a
  replay is cut as well.
- The claim that the bridge cannot reach the core and memory ports in the
  first cycle rests on reading the RTL, not on a run that tries.
