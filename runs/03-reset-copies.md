# Reset copies, grades 8 and 7

Sources: commit `bd2998e` (the top-level fixes with a registered copy of each
domain reset per lane and shared unit). The error text of one eMMC
parameter check differed in the work tree, which changes no logic. The
SDRAM controller and Ethernet timing rework, the ring valid bit and the
lanes' own reset trees came after this run. Synthesis took 19.9 minutes
while other runs loaded the machine. Place and route ran with `flow/pnr.sh`
at grade 8 seed 1 and grade 7 seed 1 side by side.

## Utilisation

```
pack: TRELLIS_COMB    67035 /  83640 ( 80.1%)
pack: TRELLIS_FF      53096 /  83640 ( 63.5%)
pack: DP16KD            153 /    208 ( 73.6%)
pack: TRELLIS_IO        192 /    365 ( 52.6%)
```

## Routed clocks

Grade 7 routed in 1,801 s and grade 8 in 2,905 s. Both stopped with the
timing error, as they must without an allow-fail option.

| Clock | Target | Grade 8, `runs/02` | Grade 8, this run | Grade 7, `runs/02` | Grade 7, this run |
|---|---|---|---|---|---|
| core_clk | 75 MHz | 51.48 | 59.91 | 45.95 | 51.80 |
| rgmii_rx_clk | 125 MHz | 115.18 | 113.55 | 93.81 | 97.65 |
| sdram_clk | 120 MHz | 117.86 | 131.39, pass | 101.95 | 115.35 |
| eth_clk | 125 MHz | 92.63 | 119.76 | 109.21 | 94.50 |
| emmc_clk | 52 MHz | 97.11, pass | 97.79, pass | 84.90, pass | 80.91, pass |

```
ERROR: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 113.55 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$sdram_clk': 131.39 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$eth_clk': 119.76 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 97.79 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 59.91 MHz (FAIL at 75.00 MHz)
```

## Worst paths at grade 8

| Clock | Worst path | Delay |
|---|---|---|
| core_clk | lane 7 fetcher's forward position, through the dispatcher's byte window and the forward decoder's token parse, 4.19 ns logic and 12.50 ns routing | 16.69 ns |
| rgmii_rx_clk | `rgmii_rx_rst` register, 5.33 ns across the die to the receive MAC | 8.81 ns |
| eth_clk | receive pipeline header word to the length check, through a carry chain | 8.35 ns |
| sdram_clk | activate timer flag to a bank timer's reset input | 7.61 ns |
| emmc_clk | write FIFO block RAM output (4.26 ns) to the CRC | 10.22 ns |

The core reset no longer appears: the worst core_clk path is now the lane's
own data path, from the fetcher's position register to the decoder, so the
reset copies did what they were meant to. rgmii_rx_clk still has its reset
net, because its one synchronizer has no copies and its users are in the
receive MAC next to the RGMII pins while the synchronizer was placed in the
middle of the die. eth_clk moves by seed as much as by design (92.63 and
119.76 MHz at grade 8, 109.21 and 94.50 MHz at grade 7).

`scripts/pins/check_crossings.py` on both routed reports found all 13
clock pairs inside their bounds (worst core_clk to eth_clk, 4.27 ns of
8.00 ns at grade 7).

## What follows

The lane's data path needs its byte window and decoder parse split into
registered steps, and each unit its own registered reset. The receive MAC
needs a registered local copy of `rgmii_rx_rst`. These changes were being
made out of context while this run routed.
