# Grades 8 and 7, second full-size attempt

Sources: commit `c8b7186` with the area rework of the LZFSE unit and the eMMC
engine in progress in the work tree (both landed afterwards as `e59ba06` and
the eMMC commit that follows it). Synthesis took 14.2 minutes. Place and
route ran with `make pnr` at grade 8 (seeds 1 and 2) and grade 7 (seed 1)
side by side, with `--placer static` and no allow-fail option.

## Utilisation

After the fetcher, the lane data path and most of the LZFSE rework, the
design packs into 80% of the LUTs.

```
Info: 	          TRELLIS_FF:   52904/  83640    63%
Info: 	        TRELLIS_COMB:   66937/  83640    80%
Info: 	        TRELLIS_RAMW:     828/  10455     7%
Info: 	              DP16KD:     153/    208    73%
Info: 	          TRELLIS_IO:     192/    365    52%
```

| Run | LUTs (TRELLIS_COMB) | EBR | I/O |
|---|---|---|---|
| `01-grade8-does-not-fit.md` | 90,931 (108.7%) | 161 | 192 |
| This run | 66,937 (80.0%) | 153 | 192 |

The static placer took 887 s at grade 8 seed 1. `02-grade8-placement.png`
shows the placed cells' density (drawn by `flow/placement_png.py`). The
design fills the die evenly, with no lane kept in a region of its own.

## Clocks after placement

These are nextpnr's estimates after placement. Routing had not finished
when this record was written, so no routed figure exists yet.

| Clock | Target | Grade 8 seed 1 | Grade 7 seed 1 |
|---|---|---|---|
| core_clk | 75 MHz | 42.88 MHz, fail | 36.25 MHz, fail |
| sdram_clk | 120 MHz | 81.37 MHz, fail | 79.81 MHz, fail |
| eth_clk | 125 MHz | 77.46 MHz, fail | 81.75 MHz, fail |
| rgmii_rx_clk | 125 MHz | 83.58 MHz, fail | 69.31 MHz, fail |
| emmc_clk | 52 MHz | 77.07 MHz, pass | 66.98 MHz, pass |

Every unit met its out-of-context target, so these misses come from the
full device: paths that cross the die between the shared units and the
eight lanes (the register fabric's read multiplexer, the arbiter's return
broadcast to eight fetchers, the lane snapshots to the transport) and the
wire lengths of a design spread over the whole die. The critical-path
reports are printed only after routing, so the cause is not yet read from a
report.

## Routed, grade 7 seed 1

Grade 7 seed 1 finished routing after 2,164 s of routing. nextpnr stopped
with an error because timing failed, as it must without an allow-fail
option. Grade 8 seeds 1 and 2 were still routing at that point.

```
ERROR: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 93.81 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$sdram_clk': 101.95 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$eth_clk': 109.21 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 84.90 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 45.95 MHz (FAIL at 75.00 MHz)
```

| Clock | Worst path | Delay |
|---|---|---|
| core_clk | `core_rst` register to a fetcher register in lane 3 | 21.76 ns |
| rgmii_rx_clk | `rgmii_rx_rst` register to the receive MAC's FIFO push enable | 10.66 ns |
| sdram_clk | controller's activate bank to a bank timer | 9.81 ns |
| eth_clk | register master state to its status register | 9.16 ns |
| emmc_clk | write FIFO block RAM to the data path's compare register | 11.78 ns |

## Routed, grade 8 seed 1

Grade 8 seed 1 finished after 3,175 s of routing, again stopping with the
timing error. Seed 2 was still routing when the run was stopped, so it has
no result.

```
ERROR: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 115.18 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$sdram_clk': 117.86 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$eth_clk': 92.63 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 97.11 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 51.48 MHz (FAIL at 75.00 MHz)
```

| Clock | Worst path | Delay |
|---|---|---|
| core_clk | `core_rst` register, 3.68 ns to the lane 3 reset gate, 4.37 ns to its data path | 19.43 ns |
| rgmii_rx_clk | `rgmii_rx_rst` register, 5.15 ns to the receive MAC, then the FIFO push enable | 8.68 ns |
| sdram_clk | activate decision, nine LUT levels to a bank timer's reset input | 8.48 ns |
| eth_clk | register master's quiet count to its status register, 3.70 ns on the last net | 10.80 ns |
| emmc_clk | write FIFO block RAM output (4.26 ns) to the CRC compare | 10.30 ns |

`scripts/pins/check_crossings.py` on the routed reports of grade 8 seed 1
and grade 7 seed 1 found all 13 clock pairs inside their bounds. The worst
is core_clk to eth_clk with 6.34 ns against 8.00 ns at grade 7.

## Cause and what follows

The two worst clocks are limited by their reset nets. Each domain's reset
leaves one synchronizer register and reaches every synchronous reset in the
domain, which for core_clk is eight lanes spread over the whole die, so the
net alone takes most of the 13.3 ns period. The next run needs a reset tree:
a registered copy of each domain reset per lane (and per shared unit),
placed with it, so that no reset net crosses the die in one cycle. The
sdram_clk path is the controller's activate decision that also limits
`sdram_ring` out of context, and eth_clk is within 13% of its target. After
the reset tree, a floorplan that keeps each lane near its socket bank is the
next step.
