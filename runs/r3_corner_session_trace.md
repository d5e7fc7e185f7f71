# Release 2.0 corner report: TT and FF setup 4.2 ps below sign-off

The flow's corner report (flow/corner_report.tcl, run by the Makefile's corner-report target) times a stage in one openroad session per mode, with the libraries of every corner in TIMING_CORNERS loaded and LIB_FIRST_CORNER read first. On the Release 2.0 final database, with SS, TT and FF loaded and FF first, it reads these figures in mode func (build/r2/reports/final_timing.txt):

```text
corner SS setup wns 30.5 tns 0.0 hold wns 24.5 tns 0.0 ps
corner TT setup wns 207.5 tns 0.0 hold wns 17.8 tns 0.0 ps
corner FF setup wns 273.7 tns 0.0 hold wns 11.7 tns 0.0 ps
```

Sign-off reads +211.738 ps at TT and +277.893 ps at FF. The difference is not in a cell, a net, a library arc, a derate or the clock reconvergence pessimism. The input paths start from another register's clock. The port delays of the functional constraints count from the register that `at_mean_arrival` picks while the SDC is read, and the corner report picks it from a clock tree without parasitics.

## Sessions

Every session ran on CPUs 8 to 11 with 4 threads, on build/r2/final.odb and build/r2/final.spef with the Release 2.0 functional constraints (build/eco1/src/constraints/func.sdc). None of them wrote to build/r2. The register named is the one that the SDC picked for the port delays.

| session | corners loaded | order | TT setup WNS (ps) | FF setup WNS (ps) | register of the port delays | runtime |
|---|---|---|---|---|---|---|
| flow/corner_report.tcl unchanged | SS TT FF, FF first | SDC, then SPEF | +207.5 | +273.7 | u_window.trailing_columns[563] | 99 s |
| the same set-up, path reports | SS TT FF, FF first | SDC, then SPEF | +207.496 | +273.662 | u_window.trailing_columns[563] | 83 s |
| the same set-up | TT | SDC, then SPEF | +207.496 | | u_window.trailing_columns[563] | 39 s |
| the same set-up | FF | SDC, then SPEF | | +280.934 | u_array.step_site[20] | 47 s |
| the same set-up | SS TT FF, FF first | SPEF, SDC, SPEF | +211.961 | +278.078 | u_array.g_row[0].u_row.pair_q[0][13] | 145 s |
| the same set-up | TT | SPEF, SDC | +211.738 | | u_array.g_row[3].u_row.pair_q[0][107] | 47 s |
| the same set-up | TT | SPEF, SDC, SPEF | +211.738 | | u_array.g_row[3].u_row.pair_q[0][107] | 64 s |
| eco/eco2/timing.tcl session | TT | SPEF, SDC, SPEF | +211.738 | | u_array.g_row[3].u_row.pair_q[0][107] | 52 s |
| sign-off | TT, and FF | SPEF, SDC, SPEF | +211.738 | +277.893 | row 3 pair_q[0][107] at TT, row 4 pair_q[0][32] at FF | |

SS setup (+30.456 ps) and the hold at every corner (+24.533, +17.798 and +11.671 ps) were the same in every session that timed them.

## Cause

The functional constraints set every port delay with `{*}$outside`, where `set outside [at_mean_arrival clk_core]`. The sign-off SDC procedure measures the clock latency of every register at that moment, takes the mean at each corner, and returns `-clock clk_core -reference_pin PIN` for the register nearest the mean. The input delay of 400 ps, and the output delays, then count from that pin's clock arrival as timed later.

flow/corner_report.tcl reads the SDC before `set_clocked_parasitics` and `read_spef`, so the latencies are measured on a tree without wires. The mean there is 139.7 ps at TT, against 210.2 ps once the SPEF is read, and the register nearest it is u_window.trailing_columns[563]. Sign-off reads the SPEF before the SDC. With the SPEF read, the flow's register sees the clock 4.242 ps later at TT and 4.231 ps later at FF than sign-off's registers do. The worst TT and FF paths start at the input port cor_ready, so their slack falls by that much. The worst SS path in mode func runs from a register to a clock gate, which is why SS agrees. In mode shift the worst SS path starts at scan_en, and there the same report is 3.7 ps low at SS as well (+499.1 ps against +502.766 ps).

The worst TT path, from the unchanged set-up and from the one-corner session, agrees point by point up to clkbuf_tree_617/Y at 72.191 ps. The launch clock of the input delay then takes another branch:

```text
three corners, SDC before SPEF
           42.188   12.042   84.232 ^ clkbuf_tree_613/A (BUFx16f_ASAP7_75t_SL)
   ...
            7.832    0.653  219.795 ^ clkbuf_tree_16/A (BUFx4f_ASAP7_75t_SL)
   0.611    4.850   10.917  230.712 ^ clkbuf_tree_16/Y (BUFx4f_ASAP7_75t_SL)
            4.850    0.051  230.764 ^ u_window.trailing_columns[563]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   400.000  630.764 v input external delay
   4.313   17.560    7.880  638.643 v cor_ready (in)
   ...
                            938.583   data arrival time
                           1146.079   data required time
                            207.496   slack (MET)

TT alone, SPEF before SDC
           25.132    3.485   75.675 ^ u_array.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   ...
           11.049    1.091  205.763 ^ clkbuf_tree_291/A (BUFx12f_ASAP7_75t_SL)
  20.018   18.275   15.806  221.570 ^ clkbuf_tree_291/Y (BUFx12f_ASAP7_75t_SL)
           22.823    4.952  226.522 ^ u_array.g_row[3].u_row.pair_q[0][107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   400.000  626.522 v input external delay
   4.313   17.560    7.880  634.402 v cor_ready (in)
   ...
                            934.341   data arrival time
                           1146.079   data required time
                            211.738   slack (MET)
```

From cor_ready to the D pin of cor_data[30], every cap, slew and delay is the same in both, and so is the capture clock (1192.487 ps at the CLK pin), the uncertainty (30 ps), the pessimism (0 ps) and the setup time (16.408 ps). At FF the flow's register is reached at 198.063 ps, and sign-off's at 193.8 ps.

Loading three corners is not the cause of the 4.2 ps. A one-corner TT session with the corner report's order gives +207.496 ps as well, from the same register. The XOR2, XNOR2 and HAxp5 arcs that only the RVT FF library has (Release 2.0 Vt recovery: the -423.3 ps setup figure, Cause) are not on these paths. The order does matter in one-corner sessions too, and without a fixed sign: FF alone picks u_array.step_site[20] on the bare tree and reads +280.934 ps, 3.0 ps above sign-off.

The corners loaded add a second, smaller offset. With several corners the procedure takes the register whose largest distance from the mean, over all corners, is least, so one register serves every corner, where sign-off picks one for each. With the SPEF read first but three corners loaded, it picks u_array.g_row[0].u_row.pair_q[0][13], and TT and FF read 0.223 ps and 0.185 ps above sign-off.

The database and parasitics are those of sign-off. Sign-off reads its own copy of the final database and its TT.spef, which differs from build/r2/final.spef in the `*DATE` line alone (Release 2.1 timing sessions against sign-off, Parasitics).

## Fix

Two changes are needed for agreement within 0.1 ps:

1. flow/corner_report.tcl reads the parasitics (the stage's SPEF, or the placement estimate) before the constraints and again after them, as sign-off does.
2. The corner-report target runs flow/corner_report.tcl once per corner and mode, with TIMING_CORNERS set to that corner, and appends the sessions to the same report.

A report of one corner per session repeats the `mode` line and its paths carry no `Corner:` line, so scripts/view_figures.py must keep a mode across sessions and take a path's corner from the session's `corner` line. Unchanged, it stops with "path header not understood" on the new report. checks/vt_share.py already takes the least `wns` line of each mode. The flow takes both changes behind the setting REPORT_CORNER_SESSIONS, which r3/r3.mk sets for Release 3.0. Releases 1.0 and 2.0 keep the order and the reports that their stage hashes and records were made with. scripts/view_figures.py reads both forms of the report.

Before the change, the corrected corner_report.tcl was run from a scratch copy that sources the flow's own common.tcl and corners.tcl, one corner a session, on the same inputs:

| mode | corner | before (ps) | sign-off (ps) | corrected (ps) | difference (ps) | register of the port delays | runtime |
|---|---|---|---|---|---|---|---|
| func | SS | +30.5 | +30.456 | +30.456 | 0.000 | u_array.g_row[7].u_row.pair_q[0][142] | 68 s |
| func | TT | +207.5 | +211.738 | +211.738 | 0.000 | u_array.g_row[3].u_row.pair_q[0][107] | 54 s |
| func | FF | +273.7 | +277.893 | +277.893 | 0.000 | u_array.g_row[4].u_row.pair_q[0][32] | 66 s |
| shift | SS | +499.1 | +502.766 | +502.766 | 0.000 | u_array.g_row[7].u_row.pair_q[0][142] | 67 s |
| shift | TT | +951.2 | +955.409 | +955.409 | 0.000 | u_array.g_row[3].u_row.pair_q[0][107] | 63 s |
| shift | FF | +1222.0 | +1226.252 | +1226.252 | 0.000 | u_array.g_row[4].u_row.pair_q[0][32] | 61 s |

Hold equals sign-off's at every corner in both modes. The registers are sign-off's own (the `nearest` lines of its sta.tsv). The reordered script with three corners in one session gives +211.961 ps at TT and +278.078 ps at FF in 173 s, which misses the 0.1 ps target. The six sessions take 379 s together, against 99 s for the unchanged func session of three corners, so the target takes about twice as long. With the corrected parser, view_figures.py prints the same output as before from the unchanged report. On the new report, only the lines of cor_ready and scan_en change, their port figures by up to 0.1 ps and their slack by up to 4.3 ps.

On the clock tree stage (build/r2/cts.odb, parasitics estimated from placement) the corrected script runs in 32 s at SS and 40 s at FF. SS is unchanged at +20.448 ps, and FF setup moves from +309.545 ps to +303.373 ps. There is no sign-off figure for that stage.

## Not checked

- The clock tree, global route, route repair and Vt recovery stages also read the SDC before any parasitics, in sessions of two or three corners, so their repairs see the port delays from u_window.trailing_columns[563] or from whichever register the bare tree gives. How far that moved the repairs of input and output paths was not measured. The route repair reads the constraints again after its extraction, which was not checked either.
- The hand-off SDC views (build/r2/views/npd_func.sdc and npd_shift.sdc) are written by flow/views.tcl from a session of all corners without parasitics, and all their port delays count from u_window.trailing_columns[563]. The effect on the Liberty models of the views was not traced.
- In the corrected script, the first placement estimate is made before any clock is defined, so the clock nets may be estimated with the signal wire values when the register is picked. Only the run on cts.odb above was made.
- The trace ran the loop of the corner-report target as a shell script with the same environment, and only mode func with the unchanged script. The target itself runs in the Release 3.0 flow.
- The sessions read the kit's sequential libraries, where sign-off reads its copies with the `when` condition of the clock gates' arcs removed.
- eco/eco1/report.tcl and the corner report of eco1.mk were not looked at.
