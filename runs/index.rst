Runs
====

Each row is one run of the flow that decided something. Slack is at the SS
corner in mode func unless noted. Area is standard-cell area after the stage
reached (taps included after the floorplan).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synthesis, 32 lanes
     - before ``9031f5e``
     - synthesis
     - no violation without wires
     - 0
     - not timed
     - n/a
     - n/a
     - 7,186.4
     - lane_count
   * - synthesis, 28 lanes
     - ``6095ba9``
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 6,719.4
     - lane_count
   * - trial placement, 32 lanes
     - before ``9031f5e``
     - detailed placement
     - +145.6 ps
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
     - trial_placement
   * - placement, 31 lanes
     - ``6095ba9``
     - detailed placement
     - +105.6 ps (shift +2,587.4 ps)
     - 0
     - +14.1 ps, ideal clocks
     - not routed
     - not routed
     - 7,696.0
     - trial_placement
   * - first full run
     - ``e8d61a4`` (routing stages before route repair)
     - GDS, whole sign-off
     - +16.6 ps (shift +2,580.1 ps)
     - 0
     - -16.2 ps at FF, -6.7 ps at TT
     - 0
     - 0
     - 8,193.7
     - first_full_run
   * - second full run
     - close to ``6eb1508``
     - GDS, whole sign-off
     - +40.0 ps
     - 0
     - +4.4 ps
     - 0
     - 17,267 (KLayout)
     - 8,596.8
     - second_full_run
   * - third full run
     - ``f8a4caa`` and the route-repair script of the next commit
     - GDS, whole sign-off
     - +19.8 ps
     - 0
     - +3.7 ps
     - 0
     - 0
     - 8,654.6
     - third_full_run
   * - fourth full run, trial with the tree builder's clock tree
     - ``14c7e06`` with a draft of the recovery stage
     - GDS, whole sign-off
     - +32.9 ps
     - 0
     - +3.0 ps
     - 0
     - 14 patches missing from the GDS
     - not recorded
     - fourth_full_run
   * - clean run with the outline from the synthesized area
     - ``5d261af``
     - GDS, whole sign-off, SIGNOFF PASS
     - +30.6 ps
     - 0
     - +1.9 ps
     - 0
     - 0
     - 8,488.7
     - fourth_full_run
   * - fourth full run
     - ``6bd4ff4``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +30.2 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 8,457.0
     - fourth_full_run
   * - fifth full run
     - ``cc07cdc``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +35.0 ps
     - 0
     - +16.3 ps
     - 0
     - 0
     - 8,462.2
     - fifth_full_run
   * - release run
     - ``19d1787``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS
     - +30.7 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 8,453.7
     - release_run
   * - Release 1.1 release run (ECO)
     - ``c2424f8``
     - ``make signoff`` with the ECO, release bars at npd and npd_eco1, SIGNOFF PASS at both
     - +30.7 ps (shift +522.9 ps)
     - 0
     - +9.1 ps (shift, FF, ``scan_en``)
     - 0
     - 0
     - 8,457.0
     - eco1_release_run
   * - Release 2.0 trace on the Release 1.0 databases
     - ``a99383d``
     - clock tree stage before its hold repair, and the routed database
     - not timed
     - n/a
     - 2,182 endpoints below 5 ps at FF before repair
     - n/a
     - n/a
     - n/a
     - r2_trace
   * - Release 2.0 development build A
     - before ``39e4f50``
     - route and finish, sign-off without the release bars
     - +26.4 ps (shift +401.1 ps)
     - 0
     - +12.2 ps
     - 0
     - 0
     - 8,002.8
     - r2_release_run
   * - Release 2.0 development build B, leaves sized to their load
     - before ``39e4f50``
     - route and finish, power at sign-off
     - +30.5 ps (shift +499.1 ps)
     - 0
     - +11.7 ps
     - 0
     - 0
     - 7,974.7
     - r2_release_run
   * - Release 2.0 release run
     - ``39e4f50``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS at npd, npd_eco1 and npd_r2
     - +30.5 ps (shift +502.8 ps)
     - 0
     - +11.7 ps (FF)
     - 0
     - 0
     - 7,974.7
     - r2_release_run
   * - Release 2.1 development build, ECO on the Release 2.0 release database
     - ``4325a56``
     - ECO edit, route of 16 nets and finish; sign-off of npd_eco2 passes but for ``record``
     - +30.5 ps (shift +502.7 ps)
     - 0
     - +11.6 ps (FF)
     - n/a
     - 0
     - 7,974.7
     - eco2_release_run
   * - Release 2.1 release run
     - ``91b40dd``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS at npd, npd_eco1, npd_r2 and npd_eco2
     - +30.5 ps (shift +502.7 ps)
     - 0
     - +11.6 ps (FF)
     - n/a
     - 0
     - 7,974.7
     - eco2_release_run
   * - Release 3.0 trial 1, Release 2.1 RTL at 833 ps
     - before ``bf9082a``
     - detailed placement, projected to routing
     - +42.3 ps placed, -52.2 ps projected
     - 0
     - not timed
     - n/a
     - n/a
     - 7,669.7
     - r3_trials
   * - Release 3.0 trial 2
     - before ``bf9082a``
     - detailed placement, projected to routing
     - +41.3 ps placed, -80.0 ps projected
     - 0
     - not timed
     - n/a
     - n/a
     - 7,745.3
     - r3_trials
   * - Release 3.0 trial 3
     - before ``bf9082a``
     - detailed placement, projected to routing
     - +55.9 ps placed, -36.6 ps projected
     - 0
     - not timed
     - n/a
     - n/a
     - 7,727.0
     - r3_trials
   * - Release 3.0 development build
     - ``9f2a05c``
     - route and finish, sign-off without the release bars (FAIL: clock-pin slew of six spare flops at TT)
     - +30.2 ps (shift +332.0 ps)
     - 0
     - +11.1 ps (FF)
     - not kept
     - 0
     - 8,069.1
     - r3_run
   * - Release 3.0 second run
     - ``e8fad69``
     - route, setup ECO and finish, sign-off without the release bars (PASS; own check of hold cells fails, 2,343 of 1,500)
     - +19.8 ps (shift +419.7 ps)
     - 0
     - +8.7 ps (FF)
     - not kept
     - 0
     - 8,231.7
     - r3_second_run
   * - Release 3.0 third run, attempt 1 (memories 45 ps ahead)
     - before ``82d7f05``
     - global route
     - +9.3 ps
     - 0
     - -4.4 ps (FF)
     - 0
     - n/a
     - 8,116.3
     - r3_third_run
   * - Release 3.0 third run, attempt 2 (balance on a global route)
     - before ``82d7f05``
     - route repair
     - +17.5 ps
     - 0
     - +1.9 ps (FF)
     - 0
     - 0
     - 8,182.3
     - r3_third_run
   * - Release 3.0 third run, attempt 3 (spare-flop leaves two levels up)
     - before ``82d7f05``
     - route repair
     - +1.7 ps
     - 0
     - +9.2 ps (FF)
     - 0
     - 0
     - 8,187.1
     - r3_third_run
   * - Release 3.0 third run, attempt 4 (delay cells in the route repair)
     - before ``82d7f05``
     - route, setup ECO and finish, sign-off without the release bars (PASS; own check of hold cells fails, 1,544 of 1,500)
     - +21.8 ps (shift +491.6 ps)
     - 0
     - +9.1 ps (FF)
     - 0
     - 0
     - 8,202.4
     - r3_third_run
   * - Release 3.0 third run
     - ``82d7f05``
     - route, setup ECO and finish, sign-off without the release bars (PASS)
     - +14.1 ps (shift +417.2 ps)
     - 0
     - +7.2 ps (FF)
     - 0
     - 0
     - 8,167.0
     - r3_third_run
