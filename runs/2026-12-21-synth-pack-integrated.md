# Synthesis and packing with the slot table

`make synth pack` and `make utilization` on the working tree of commit
3a95d7c, with `lw_core` and `lws_slot_table` in the top level and no
placeholder left. Synthesis took 5 min 37 s, the hierarchical synthesis of
`make utilization` 4 min 30 s, and packing passed with no error or warning.
Place and route was not run.

## Block RAM count

The first whole-design synthesis with the real core counted 191 DP16KD
flattened against 127 with the hierarchy kept. That netlist was built before
the FPGA `lw_ram_2rw` wrapper stopped doubling the store banks for same-word
accesses across its ports. Both syntheses now count 127, so no gap is left.

```
Info: 	              DP16KD:     127/    208    61%
Info: 	          MULT18X18D:      81/    156    51%
Info: 	          TRELLIS_FF:   27537/  83640    32%
Info: 	        TRELLIS_COMB:   37960/  83640    45%
```

| Cell | Flattened (`make synth`) | Hierarchy kept (`make utilization`) | Requirements estimate |
|---|---|---|---|
| LUT4 | 26,674 | 28,410 | 46,200 LUTs |
| CCU2C | 4,119 | 4,486 | |
| TRELLIS_FF | 27,615 | 28,310 | |
| DP16KD | 127 | 127 | 146 |
| MULT18X18D | 81 | 81 | 88 |

Per unit, with the hierarchy kept, against the requirements table:

| Unit | LUT4 | EBR | MULT | Estimate (LUTs, EBR, MULT) |
|---|---|---|---|---|
| capture, each | 610 / 617 | 1 | 0 | 1,200, 2, 0 |
| SDRAM side | 1,634 | 6 | 0 | 2,500, 6, 0 |
| score pipeline, each | 1,098 | 11 | 6 | 4,500, 16, 8 |
| top-k, each | 2,134 / 2,131 | 4 | 0 | 2,500, 4, 0 |
| sampler, each | 648 / 649 | 1 | 2 | 3,000, 4, 4 |
| matcher (store and array) | 5,624 | 67 | 64 | 15,800, 72, 64 |
| host bridge | 3,327 | 4 | 0 | 2,500, 4, 0 |
| trace | 1,028 | 12 | 0 | 3,000, 12, 0 |
| memory crossing | 1,748 | 4 | 0 | not in the table |
| slot table | 252 | 0 | 0 | not in the table |
| scheduler, registers, formatter | 5,290 | 0 | 0 | not in the table |

The four EBRs of the memory crossing are the replay and patch data FIFOs
(512 words each). The host bridge is the only unit above its LUT estimate.

## Not checked

No placement or routing of this netlist, so neither the 50 MHz core paths nor
the 133 MHz memory paths at this fill were seen. The sources of the shell's
SDRAM side and capture were being changed by their owners while these runs
were made, so the two syntheses differ by a few cells.
