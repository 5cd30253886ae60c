# Release place and route of the closed image

`make release-pnr` on commit d70f785 (its RTL equals that of the later
commits, which remove only the unused `lw_bank_select` module and change
documents): one synthesis, then nextpnr with the floorplan on seeds 1 (the
committed seed of `syn/seed.txt`) to 4 side by side, without
`--timing-allow-fail`. Then `release-crossings`, `release-interfaces`,
`release-timing` and `release-pack` on the routed designs.

Since run B of the previous record (commit 2ee1fc4), the slot table decides a
lock in two stages, pair formation keeps two frames per camera, the matcher's
gate enable is a register and the descriptor store has its own select copies.

## Figures

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 143.78 | 157.70 | 142.35 | 134.99 |
| `clk_core` (50 MHz) | 75.09 | 76.02 | 75.27 | 69.46 |
| `clk_usb` (60 MHz) | 106.68 | 102.01 | 102.32 | 102.33 |
| `clk_pix_l` (74.25 MHz) | 116.14 | 110.61 | 109.30 | 119.82 |
| `clk_pix_r` (74.25 MHz) | 104.25 | 99.68 | 114.47 | 104.87 |
| hold violations reported | 0 | 0 | 0 | 0 |
| nextpnr status | 0 | 0 | 0 | 0 |
| place and route time | 1,069 s | 1,205 s | 1,195 s | 1,348 s |

```
committed seed 1: met, other seeds 2 3 4: 3 of 3 met
2 passed, 0 failed                                (release-pnr-summary)
```

Fill: 39,090 of 83,640 logic cells (46.7%), 28,581 flip-flops, 127 of 208
DP16KD, 81 of 156 MULT18X18D, 79 IOLOGIC and 14 SIOLOGIC, 113 I/O. The
placement picture of seed 1 was replaced by that of the later release
(now `2026-12-23-reset-mends-seed3.png`), so that one picture is kept.

The worst `clk_mem` path of seeds 1 and 4 starts at the right capture
writer's `newest_slot` flop and ends in the slot table's lock-view flops
(6.95 ns on seed 1 with 2.19 ns of logic, 7.41 ns on seed 4 with 5.21 ns of
routing). The lock decision itself, which limited run B, is no longer the
worst path.

## Checks on the routed designs

- `release-crossings` first failed (51 passed, 2 failed): four paths from the
  pixel-domain reset synchronizers into the frame-start synchronizer's
  source-reset flop were unlisted, because the pixel reset now joins the loss
  hold directly and synthesis named those flops after other nets. The table
  row now also matches them by source file; then 53 passed, 0 failed (1.29 to
  1.80 ns against 20 ns).
- `release-interfaces`: 17 passed, 0 failed (margins as in the SDRAM and USB
  pad records).
- `release-timing`: 34 passed, 0 failed, setup of every clock on all four
  seeds, no hold violation reported, and the pad hold margins.
- `release-pack`: 2,222,111 bytes.

nextpnr times hold only inside one clock and without clock skew, and prints
a hold line only when it finds a violation, so "0" above means none was
printed.

Afterwards, on commit e6f8b08 (the same RTL), `make release-netlist` passed
24 checks with none failed (cell models, block-RAM modes, and the whole
synthesized netlist returning its first record equal to the model's), and
`make release-fourstate` passed 18 with none failed. Coverage was not run.
