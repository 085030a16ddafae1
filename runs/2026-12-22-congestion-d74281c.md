# Congestion of seeds 1 and 3 of d74281c

The release run of d74281c stopped seed 1 at the 150-minute route limit, while seed 3 of the same netlist routed in 49 minutes. `make pnr-congestion SEED=1` and `SEED=3 CONGESTION_LIMIT=60m` ran side by side afterwards on the release's synthesis, each placing with the release placer and seed and then running router2 with heatmaps until the limit stopped it. router2 is not the release router, and both runs diverged after their best iteration, as in the earlier router2 attempts, so the figures compare the two placements and are not routes.

| Seed | Release route (router1) | Least overused wires (router2) | At the limit |
|---|---|---|---|
| 1 | stopped at 150 min, 3,653 arcs left | 23,932 at iteration 9 | 46,275 at iteration 19 |
| 3 | routed in 49 min | 10,072 at iteration 13 | 46,175 at iteration 30 |

Share of the overuse by unit at the last iteration:

```
seed 1                                           seed 3
22.8%  u_subsystem.u_core.g_lane[1].u_lane       26.0%  u_subsystem.u_core.g_lane[1].u_lane
20.2%  u_subsystem.u_core.g_lane[1].u_fetch      21.2%  u_subsystem.u_core.g_lane[0].u_fetch
17.3%  u_subsystem.u_core.g_lane[0].u_fetch      19.8%  u_subsystem.u_core.g_lane[0].u_lane
15.2%  u_subsystem.u_core.g_lane[0].u_lane       14.3%  u_subsystem.u_core.g_lane[1].u_fetch
 4.4%  u_subsystem.u_core.u_front                 3.8%  u_subsystem.u_trace
```

The most congested nets are those of the earlier heatmaps: the constant nets, the lane's `issue_end` decode, each fetch engine's `fill_channel` (fan-out 488), the fetch engines' job load enable and band row selects, and the front end's `more` decode for lane 0's reads. Seed 1's hottest 8x8 regions (x 40 to 71, y 40 to 79) hold 1.7% to 1.9% of the overuse each, seed 3's (x 24 to 55, y 48 to 71) 1.5% to 1.6%.

Reading: seed 1's placement starts router2 with more than twice the overuse of seed 3's, in the same units and nets. No unit or net is new, so the stop is a harder placement of the known congestion in the lanes and fetch engines, not a new fault of the head. Not done: a change to those nets. A route of seed 1 with router1 to its end is in the record "Release route of d74281c".
