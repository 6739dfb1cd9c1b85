# Ethernet and SDRAM rework, grades 8 and 7

Sources: commit `85719c7` (the SDRAM controller's decisions a cycle ahead,
the ring valid bit and the Ethernet subsystem's registered resets and
decisions, before the lane's own reset tree). Synthesis took 12.2 minutes.
Place and route ran with `flow/pnr.sh` at grade 8 seed 1 and grade 7 seed 1
side by side.

```
pack: TRELLIS_COMB    67172 /  83640 ( 80.3%)
pack: TRELLIS_FF      53831 /  83640 ( 64.4%)
pack: DP16KD            152 /    208 ( 73.1%)
```

## Routed clocks

Both grades routed in about 1,960 s.

| Clock | Target | Grade 8, `runs/03` | Grade 8, this run | Grade 7, `runs/03` | Grade 7, this run |
|---|---|---|---|---|---|
| core_clk | 75 MHz | 59.91 | 58.41 | 51.80 | 51.94 |
| rgmii_rx_clk | 125 MHz | 113.55 | 158.91, pass | 97.65 | 100.04 |
| sdram_clk | 120 MHz | 131.39, pass | 145.58, pass | 115.35 | 128.97, pass |
| eth_clk | 125 MHz | 119.76 | 142.09, pass | 94.50 | 103.78 |
| emmc_clk | 52 MHz | 97.79, pass | 97.39, pass | 80.91, pass | 82.90, pass |

```
Info: Max frequency for clock '$glbnet$rgmii_rxc_i$TRELLIS_IO_IN': 158.91 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$sdram_clk': 145.58 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                   '$glbnet$eth_clk': 142.09 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$emmc_clk': 97.39 MHz (PASS at 52.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 58.41 MHz (FAIL at 75.00 MHz)
```

At grade 8 every clock but core_clk now meets its target. The SDRAM
controller's rework took sdram_clk to 145.58 MHz, and the Ethernet rework
took eth_clk and rgmii_rx_clk well past 125 MHz.

## Worst paths at grade 7

| Clock | Worst path | Delay |
|---|---|---|
| core_clk | lane 5 fetcher's forward position through the window rotation to the fetcher's own request logic | 19.25 ns |
| rgmii_rx_clk | `rx_counter_reset`, 6.94 ns across the die to the frame FIFO's write logic | 9.99 ns |
| eth_clk | register master's dirty flag, 3.83 ns and then 3.61 ns to a status register's reset input | 9.64 ns |

The rgmii_rx_clk path shows that Yosys merged every local reset register of
the receive domain into one, named after the event counters' copy: the keep
attribute sat on the signal, which does not stop the merge. The next commit
moves it onto the `always_ff` block. The core_clk path is the fetcher's
window rotation, which the lane and fetcher changes after this run take out
of the consumer's loop.

`scripts/pins/check_crossings.py` on both routed reports found all 13 clock
pairs inside their bounds.
