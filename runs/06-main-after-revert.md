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

## Routed, grade 7 seed 2

```
Info: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 158.20 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$sdram_clk': 103.65 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$eth_clk': 113.60 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 80.24 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 53.23 MHz (FAIL at 75.00 MHz)
```

rgmii_rx_clk now meets grade 7 as well (100.04 MHz in `runs/04`). The
sdram_clk path starts at the SDRAM domain's reset copy inside the ring's
eth-side snapshot (`src_rst`), with 7.94 ns of its 9.65 ns in routing, so the
ring store needs local reset registers like the Ethernet units.
`scripts/pins/check_crossings.py` on the routed reports of grade 8 seed 2 and
grade 7 seed 2 found all 13 clock pairs inside their bounds.

## The other two runs

Grade 8 seed 1 and grade 7 seed 1 were still routing when this record was
written and the session ended, so only their estimates after placement
exist (core_clk 48.36 and 40.34 MHz).

## What follows

The register master's status register needs its reset taken out of the
data logic, the ring store local reset registers, the lane its data path
cut (`runs/05`) with less area, and a
floorplan should keep each lane next to its socket bank so that the
margins stop moving with the seed.
