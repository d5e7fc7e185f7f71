# Release 2.1 timing sessions against sign-off

The Release 2.1 ECO is timed by its own openroad sessions, one mode and one corner to a session, read as sign-off reads them. The flow's sessions load the slow and fast libraries together, and the first Liberty read of a cell sets its arcs, so their figures can differ from sign-off's. The sessions are eco/eco2/timing.tcl (procs) and eco/eco2/report.tcl (driver), and eco/eco2/timing_agreement.py compares their figures with a sign-off report.json. On the Release 2.0 final database they agree with the Release 2.0 sign-off to within 0.001 ps.

## Session

A session runs in this order:

1. `read_db`
2. the Liberty files of one corner, for the L, R and SL flavors, then the macros' typical view
3. the SPEF
4. the mode's SDC, with `::clock_tree_built` set, every real clock propagated, on-chip variation, and recovery, removal and gated-clock checks on
5. the SPEF again

The port delays count from the mean clock arrival, which the SDC measures as it is read, so the SPEF must be read first. A later `set_load` is timed wrongly until the SPEF is read again, which is why it is read twice. Sign-off's own script (build/signoff/npd_r2/timing/func/SS/sta.tcl) reads the SPEF and the SDC in the same order.

| proc | arguments | action |
|---|---|---|
| `eco2_timing_session` | odb corner mode sdc spef | the whole sequence above |
| `eco2_timing_read_libraries` | corner (SS, TT or FF) | reads that corner's libraries, and stops with FLW-0351 if any corner is loaded already |
| `eco2_timing_read_parasitics` | spef | reads the SPEF, FLW-0352 if the file is missing |
| `eco2_timing_read_constraints` | mode sdc | reads the SDC, FLW-0353 if no SPEF was read before it, FLW-0354 on a constraint that matches nothing |
| `eco2_timing_summary` | none | the report lines below |
| `eco2_timing_slack` | label, then `find_timing_paths` options | one line each for the worst setup and hold path of those options |
| `eco2_timing_corners_loaded` | none | the corners whose libraries are loaded |
| `eco2_timing_unannotated` | none | drivers without parasitics whose net reaches a load |

The procs read PLATFORM_DIR, LIB_FLAVORS and MACRO_MASTERS from flow/settings.mk. The driver takes:

| variable | value |
|---|---|
| ECO2_ODB | database |
| ECO2_SPEF | parasitics |
| MODE | func or shift |
| CORNER | SS, TT or FF |
| ECO2_SDC_FUNC, ECO2_SDC_SHIFT | the constraints of each mode |
| ECO2_TIMING_REPORT | output file, named MODE_CORNER.txt for the comparison |

```text
MODE=func CORNER=SS ECO2_TIMING_REPORT=$OUT/func_SS.txt taskset -c 4-7 openroad -no_splash -threads 4 -exit eco/eco2/report.tcl
python3 eco/eco2/timing_agreement.py build/signoff/npd_r2/report.json $OUT
```

The report begins with one item to a line, slack in ps to three decimals, and a blank line. The worst five setup and hold paths and the worst three paths into the decision stage registers follow.

```text
session /var/cache/rel2-build/r2/final.odb
corners SS
mode func
corner SS
sdc /var/cache/rel2-build/eco1/src/constraints/func.sdc
spef /var/cache/rel2-build/r2/final.spef
unannotated 0
setup wns 30.456 tns 0.000
hold wns 24.533 tns 0.000
path decision_stage setup 31.244 logit_grid$_DFFE_PP_/QN u_decision.stage_toggle[38]$_DFF_P_/D
```

The comparison fails unless setup WNS at SS and hold WNS at FF, in both modes, are within 2 ps of sign-off's figures (setup_slack_MODE_SS_ns, hold_slack_MODE_FF_ns). It also fails on a missing file or figure, on a line it cannot parse, on a report of another mode or corner, on a session that loaded more than one corner, and on a driver without parasitics.

## Parasitics

Sign-off extracted the parasitics again from its copy of the final database (build/signoff/npd_r2/parasitics/SS.spef, TT.spef and FF.spef, one set of rules for all three). The three files are identical. build/r2/final.spef has the same size (91,158,747 bytes) and differs from them in the `*DATE` line alone, so the sessions read build/r2/final.spef. `report_parasitic_annotation` lists 364 drivers without parasitics: the outputs of the unused spare cells, 32 unused read bits of the memories and one more gate output (_97717_/Y). None of them reaches a load, and the sessions count only drivers that do.

## Agreement on Release 2.0

Sessions on build/r2/final.odb with build/r2/final.spef and the Release 2.0 constraints (build/eco1/src/constraints/func.sdc and shift.sdc), against build/signoff/npd_r2/report.json:

| mode | item | sign-off (ps) | session (ps) | difference (ps) | result |
|---|---|---|---|---|---|
| func | setup SS | +30.456 | +30.456 | 0.000 | pass |
| func | hold FF | +11.671 | +11.671 | 0.000 | pass |
| shift | setup SS | +502.766 | +502.766 | 0.000 | pass |
| shift | hold FF | +11.671 | +11.671 | 0.000 | pass |

The hold at SS (+24.533 ps) and the setup at FF (+277.893 ps in func, +1226.252 ps in shift) also equal sign-off's, although the comparison does not check them.

The comparison was seen to fail on each bad input:

| input | result |
|---|---|
| report.json with hold_slack_func_FF_ns changed to 0.0146 | FAIL func hold FF: session +11.671 ps, sign-off +14.600 ps |
| func_SS.txt from a session with the SS and FF libraries loaded (SS first) | FAIL func setup SS: libraries of SS FF loaded, expected SS alone |
| shift_SS.txt holding only its setup line | FAIL shift setup SS: no corners line |
| a folder with no reports | FAIL on all four items, no such file |

The session with both corners read +30.456 ps of SS setup and +11.671 ps of FF hold, the same as sign-off, so only the corners line catches it. Asking `eco2_timing_read_libraries` for FF after SS stops the session with FLW-0351.

## Decision cone in Release 2.0

The threshold compare to the decision stage registers (u_decision stage_flip, stage_fault and stage_toggle) was the worst path of Releases 1.0 and 1.1 (+30.7 ps at SS). In Release 2.0 it is the second worst endpoint of the design, 0.8 ps behind the parser's clock-gate enable. The figures are from the func SS session and equal the sign-off slack of the same endpoints (build/signoff/npd_r2/timing/func/SS/sta.tsv).

| endpoint | start point | setup slack at SS (ps) |
|---|---|---|
| u_decision.stage_toggle[38]$_DFF_P_/D | logit_grid$_DFFE_PP_ | +31.2 |
| u_decision.stage_fault$_DFF_P_/D | logit_grid$_DFFE_PP_ | +127.3 |
| u_decision.stage_flip$_DFF_P_/D | logit_grid$_DFFE_PP_ | +148.4 |

The worst path runs from logit_grid through the threshold select and the compare chain (AO21 and AO221 cells) to XNOR2x2 _75990_, whose output has a fanout of 29 and a slew of 177 ps, and on to stage_toggle[38] through AO32 _96780_. Its data arrival is 1175.1 ps against a required time of 1206.3 ps.

## Slack at the ECO's connection points

These are the worst paths through the points that the Release 2.1 edit connects to, in mode func. The center valid register is found by its name (center_valid*), and the write registers are reg_we and reg_addr[0] to reg_addr[4]. The Release 2.0 netlist has no register named reg_addr[5], so address bit 5 is not in this group. Its register was not identified.

| paths | SS setup (ps) | worst setup path | FF hold (ps) | worst hold path |
|---|---|---|---|---|
| into the D pins of the decision stage registers | +31.2 | logit_grid to stage_toggle[38] | +27.1 | site_mask[21] to stage_toggle[21] |
| from the center valid register to those D pins | +413.4 | center_valid to stage_toggle[38] | +123.4 | center_valid to stage_fault |
| from reg_we and reg_addr | +159.0 | reg_addr[4] to l2_bias[174] | +17.4 | reg_we to u_ingress.beat[1]/SI (scan) |

The enable's gate can join decide beside the center valid register output, where the path into the stage registers has 413 ps of setup slack at SS, against 31 ps on the compare path. The worst hold from the write registers is a scan shift path to the next flop of the chain. In mode shift, the same paths have 4 ns more setup slack and the same hold slack.

## Not checked

- The sessions read the kit's sequential libraries. Sign-off reads its own copies, in which the `when` condition of the clock gates' CLK to GCLK arcs is removed. The figures above agree all the same, but a path through such an arc was not compared on its own.
- TT was not run, and only the four items above are compared.
- The sessions have not yet run on a Release 2.1 database.
