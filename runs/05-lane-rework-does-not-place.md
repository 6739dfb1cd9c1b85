# Lane rework at 87.5% of the LUTs, placement not finished

Sources: commit `5c07882` (the lane's reset copies, window stages and
registered fetcher windows, and the Ethernet reset registers kept apart).
Synthesis took 11.7 minutes. Place and route started with `flow/pnr.sh` at
grades 8 and 7, seeds 1 and 2, four runs side by side, and with the HeAP
placer at both grades, seed 1.

```
synth: LUT4             53853
synth: TRELLIS_FF       55549
pack: TRELLIS_COMB    73221 /  83640 ( 87.5%)
pack: TRELLIS_FF      55215 /  83640 ( 66.0%)
pack: DP16KD            152 /    208 ( 73.1%)
```

| Run | LUT4 after synthesis | TRELLIS_COMB after packing |
|---|---|---|
| `runs/04`, commit `85719c7` | 47,948 | 67,172 (80.3%) |
| This run, commit `5c07882` | 53,853 | 73,221 (87.5%) |

The lane rework added about 740 LUT4 a lane. Most of it is the two window
stages, each of which shifts a 64-bit window by the bytes in hand.

## What happened

The static placer reached the same overlap as in `runs/04` (9.9% of the
logic cells) and then started its strict legalisation of 87,184 cells. In
`runs/04` that step finished within the 10 to 11 minutes of the whole
placement. Here none of the four runs had left it after the times in the
table below, so no placed or routed figure exists.

```
Info: overlap: COMB=9.9%, FF=2.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 87184 cells...
```

The HeAP placer with its default limit stopped at both grades:

```
ERROR: Unable to find legal placement for cell 'g_lane[6].u_lane.u_path.decode.raw_bytes_TRELLIS_FF_Q_9' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

With no limit (`--placer-heap-cell-placement-timeout 0`) at grade 7 it was
still in its analytical placement at the time below.

| Run | State when this record was written |
|---|---|
| static, grades 8 and 7, seeds 1 and 2 | strict legalisation, in it for more than 25 minutes; grade 8 seed 1, left running, was still in it after 85 minutes |
| HeAP, grades 8 and 7, seed 1 | stopped, no legal place for a flip-flop |
| HeAP without limit, grade 7, seed 1 | main analytical placer |

## Cause and what follows

At 87.5% of the LUTs and with the lane's many local reset and window
registers, the legaliser finds too few free slices whose control sets fit.
The next step is to give back the area the window stages took: fold the
take in hand into the fetcher's registered window, which already rotates by
the position and the take, so that the 64-bit shifts in the stages go, and
then route again. The rework was taken back out of main, so that main
stays placeable, and it remains in the history as commits `f38037e` and
`8947113`. `runs/04` holds the last routed result of main's lane.
