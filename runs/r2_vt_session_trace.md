# Release 2.0 Vt recovery: the -423.3 ps setup figure

The Vt recovery stage of Release 2.0 (flow/vt_recover.tcl) swaps cells between LVT and RVT on build/r2/route_repair.odb in one openroad session with the SS, TT and FF libraries loaded, the FF libraries first, and the route repair's extraction on every corner. Its summary closes with this line (build/r2/reports/vt_recover.txt):

```text
after      cells 54877  SLVT 1.2%  LVT 14.8%  RVT 84.1%  setup wns -423.3 ps  hold wns 11.7 ps
```

Sign-off reads +30.5 ps of setup at SS on the final database, and so does the flow's own corner report (build/r2/reports/final_timing.txt). The figure of -423.3 ps is not a path of the design. It is a stale entry in the timer's incremental record of endpoint slack, left behind by the swaps, and no cell, arc or library causes it.

## Sessions

Every session ran on CPUs 4 to 7 with the Release 2.0 functional constraints (build/eco1/src/constraints/func.sdc) and read the databases in build/r2 without writing to them.

| session | database and parasitics | libraries | SS setup WNS | SS setup TNS | paths below 0 ps at SS |
|---|---|---|---|---|---|
| flow/vt_recover.tcl run unchanged in a work folder | route_repair.odb, route_repair_after.spef | SS, TT, FF, FF read first | -423.3 ps | -51217.3 ps | 0 |
| the same | the same | SS, TT, FF, SS read first | -423.3 ps | -51217.3 ps | 0 |
| first row, then `sta::delays_invalid` in the same session | the same | FF read first | +30.5 ps | 0.0 ps | 0 |
| vt_recover.tcl's set-up, no swaps | vt_recover.odb, route_repair_after.spef | SS, TT, FF, FF read first | +30.5 ps | 0.0 ps | 0 |
| vt_recover.tcl's set-up, no swaps | final.odb, final.spef | SS, TT, FF, FF read first | +30.5 ps | 0.0 ps | 0 |
| vt_recover.tcl's set-up, then the 45,735 swaps that vt_recover.odb holds made with replace_cell in one pass | route_repair.odb, route_repair_after.spef | FF read first, and SS read first | +30.5 ps | 0.0 ps | 0 |
| one corner (flow/common.tcl, LIB_CORNER = SS) | vt_recover.odb and final.odb | SS | +30.5 ps | 0.0 ps | 0 |

The unchanged run printed the same summary as the release run, line for line (21,957, 18,872, 4,657, 369 and 141 cells per step, 247 and 11 back to LVT, 3 back for slew). With the SS libraries read first it gave the same -423.3 ps. Only the leakage at TT moved (49.3 uW in place of 50.4 uW), which was not traced.

## Cause

In the session that vt_recover.tcl leaves, `sta::worst_slack_vertex max` names the endpoint that the -423.3 ps comes from, and the timer's own path report of that endpoint disagrees with it:

```text
worst slack vertex u_array.g_row[5].u_row.pair_q[0][86]$_DFF_P_/SI slack_max 788.764160
  15.5  200.5  142.9  423.0 ^ u_array.broadcast[330]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        200.5    0.3  423.3 ^ u_array.g_row[5].u_row.pair_q[0][86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                     1212.1   data required time
                      788.8   slack (MET)
after delays_invalid: SS setup wns 30.5 tns 0.0
```

The endpoint is a scan input, fed by the flop before it in its chain, with +788.8 ps of slack. The reported -423.3 ps is exactly minus the arrival of 423.3 ps, which is the slack of an endpoint whose required time was never filled in. `worst_slack` and `total_negative_slack` read this incremental record, while `find_timing_paths` and `report_checks` search the paths and find none below 0 ps. Once the delays are invalidated and timed again in the same session, the record reads +30.5 ps at SS and 0 ps of TNS. The same swaps, made in one pass and timed once, never show the figure. So it builds up through the incremental updates between the five swap steps and the back-swaps. Which step first leaves the entry was not traced.

The Liberty arc gap of flow/corners.tcl is real but plays no part here. The RVT SIMPLE library at FF (asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407, reached through the link named _211120) has an extra unconditional non-unate arc from each input of XOR2x1, XOR2x2, XOR2xp5, XNOR2x1, XNOR2x2 and XNOR2xp5 to Y, and from A and B of HAxp5 to SN. The SS and TT libraries lack it (warning STA-1111 in build/r2/logs/vt_recover.log). Reading SS first gives the same -423.3 ps, and no path below 0 ps exists in either order.

## Effect on Release 2.0

The swap steps pick the cells to put back by `find_timing_paths` below the 30 ps margin, which searches the paths, so the summary line is the only figure known to be wrong. This was checked on the final session only, not inside the loop. The hold figure of the same line (+11.7 ps, `worst_slack -min`) agrees with sign-off's FF hold, and the check against a hold loss (FLW 90) reads it. The final database times at +30.5 ps at SS in every session above and in sign-off.

## Fix

The "after" line of vt_recover.tcl should be timed from scratch, with `sta::delays_invalid` ahead of it or with the worst slack taken from `find_timing_paths`. The flow scripts were not edited here, because a running flow may read them.

## Not checked

- The step of the swap loop that first leaves the stale entry was not found.
- A multi-corner session gives TT and FF setup of +207.5 ps and +273.7 ps on the final database, as does final_timing.txt, where sign-off reads +211.7 ps and +277.9 ps. A one-corner FF session agrees with sign-off (+277.893 ps). That 4.2 ps difference was not traced.
