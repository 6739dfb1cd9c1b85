# Main after the lane rework was taken out, grades 8 and 7

Sources: commit `afe33f2` (the RTL of `runs/04` plus the lane reset
sequencer's settle state and the Ethernet units' separate reset
registers). Synthesis took 13.4 minutes. Place and route ran with
`flow/pnr.sh` at grades 8 and 7, seeds 1 and 2, four runs side by side.

```
pack: TRELLIS_COMB    67240 /  83640 ( 80.4%)
pack: TRELLIS_FF      53839 /  83640 ( 64.4%)
```

## Routed, grade 8 seed 2

Routing took 1,358 s.

```
Info: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 181.55 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$sdram_clk': 121.11 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$eth_clk': 118.71 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 100.33 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 58.56 MHz (FAIL at 75.00 MHz)
```

| Clock | Target | `runs/04`, grade 8 seed 1 | This run, grade 8 seed 2 |
|---|---|---|---|
| core_clk | 75 MHz | 58.41 | 58.56 |
| rgmii_rx_clk | 125 MHz | 158.91, pass | 181.55, pass |
| sdram_clk | 120 MHz | 145.58, pass | 121.11, pass |
| eth_clk | 125 MHz | 142.09, pass | 118.71 |
| emmc_clk | 52 MHz | 97.39, pass | 100.33, pass |

With its reset registers kept apart, the receive domain's worst path is
now the input cells to the MAC's state (5.51 ns), no longer a reset net.
eth_clk misses on this seed through the register master: its dirty flag
feeds a status register's reset input, and that register was placed 4.35 ns
of route away (8.42 ns in all). core_clk is the lane's fetcher window loop
as before (17.08 ns, lane 6). Between the two seeds sdram_clk moved from
145.58 to 121.11 MHz and eth_clk from 142.09 to 118.71 MHz, so the margins
outside core_clk are thin and seed-dependent.

## The other three runs

They were still routing when this record was written and the session
ended, so only their estimates after placement exist (grade 8 seed 1:
core_clk 48.36 MHz; grade 7 seed 1: 40.34; grade 7 seed 2: 45.29, with
rgmii_rx_clk at 126.60). No routed grade 7 figure of this commit exists,
so `scripts/pins/check_crossings.py`, which takes one report of each
grade, was not run on this commit.

## What follows

The register master's status register needs its reset taken out of the
data logic, the lane its data path cut (`runs/05`) with less area, and a
floorplan should keep each lane next to its socket bank so that the
margins stop moving with the seed.
