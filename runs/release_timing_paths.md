# Timing record

Written by scripts/timing_record.py from the sign-off run in `build/signoff/npd` (signoff 1.6d, verdict PASS, build/final.odb sha256 `7f0ad4bc3d28`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +30.7 | +29.5 |
| func | TT | +222.2 | +18.5 |
| func | FF | +293.9 | +10.7 |
| shift | SS | +2492.4 | +29.5 |
| shift | TT | +2622.2 | +18.5 |
| shift | FF | +2693.9 | +10.7 |

## Worst paths

Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), with the clock network lines left out. Times are in ns and capacitances in fF.

### func SS setup, +30.7 ps

```text
Startpoint: logit_grid$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_decision.stage_toggle[16]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0066    0.0000    0.2742 ^ logit_grid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.5272    0.0558    0.0764    0.3506 ^ logit_grid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    56   50.4159    0.1159    0.0536    0.4042 ^ place5284/Y (BUFx6f_ASAP7_75t_L)
     1    0.4019    0.0278    0.0704    0.4746 v _76251_/Y (NAND2x1_ASAP7_75t_R)
     1    0.9504    0.0230    0.0611    0.5357 v _76252_/Y (OA211x2_ASAP7_75t_R)
     1    0.9320    0.0165    0.0467    0.5824 v _76253_/Y (MAJx2_ASAP7_75t_R)
     1    2.0350    0.0226    0.0490    0.6314 v _76254_/Y (MAJx2_ASAP7_75t_R)
     1    0.7313    0.0141    0.0405    0.6719 v _76263_/Y (OA21x2_ASAP7_75t_R)
     1    0.7260    0.0174    0.0477    0.7196 v _76268_/Y (OA222x2_ASAP7_75t_R)
     1    0.8421    0.0180    0.0492    0.7687 v _76272_/Y (OA222x2_ASAP7_75t_R)
     1    1.5116    0.0181    0.0417    0.8105 v _76283_/Y (OA21x2_ASAP7_75t_R)
     1    1.5901    0.0222    0.0555    0.8659 v _76285_/Y (OA221x2_ASAP7_75t_R)
     1    1.5289    0.0311    0.0705    0.9365 v _76286_/Y (OR4x1_ASAP7_75t_R)
     2    4.3655    0.0896    0.0477    0.9841 ^ _76449_/Y (AOI221x1_ASAP7_75t_L)
    47   37.4774    0.1649    0.0919    1.0761 ^ place3266/Y (BUFx3_ASAP7_75t_L)
     2    1.2521    0.0197    0.0629    1.1390 ^ _96103_/Y (AND2x2_ASAP7_75t_L)
     1    0.6482    0.0216    0.0278    1.1668 ^ _96163_/Y (AO32x1_ASAP7_75t_L)
                    0.0216    0.0000    1.1668 ^ u_decision.stage_toggle[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.1668   data arrival time

                    0.0217    0.0028    1.2391 ^ u_decision.stage_toggle[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2091   clock uncertainty
                              0.0128    1.2220   clock reconvergence pessimism
                             -0.0245    1.1975   library setup time
                                        1.1975   data required time
                                       -1.1668   data arrival time
                                        0.0307   slack (MET)
```

### func SS hold, +29.5 ps

```text
Startpoint: u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: l1_bias[227]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0155    0.0017    0.2454 ^ u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.2187    0.0476    0.0690    0.3145 v u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0476    0.0002    0.3147 v l1_bias[227]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3147   data arrival time

                    0.0211    0.0017    0.2820 ^ l1_bias[227]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2900   clock uncertainty
                             -0.0128    0.2772   clock reconvergence pessimism
                              0.0080    0.2852   library hold time
                                        0.2852   data required time
                                       -0.3147   data arrival time
                                        0.0295   slack (MET)
```

### shift SS setup, +2492.4 ps

```text
Startpoint: cor_ready (input port clocked by clk_core)
Endpoint: cor_data[30]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2866 ^ input external delay
     1   17.2974    0.0777    0.0610    2.3477 ^ cor_ready (in)
    10   13.2885    0.0372    0.0752    2.4229 ^ wire1368/Y (BUFx10_ASAP7_75t_R)
     2    1.1243    0.0349    0.0341    2.4570 v _89009_/Y (NOR2x1_ASAP7_75t_R)
     1    0.6728    0.0182    0.0494    2.5064 v _89255_/Y (OR3x1_ASAP7_75t_R)
    16   22.4494    0.1396    0.0693    2.5757 v place3566/Y (BUFx2_ASAP7_75t_R)
     1    0.4995    0.0579    0.0750    2.6507 ^ _89257_/Y (OAI22x1_ASAP7_75t_R)
     1    0.5559    0.0172    0.0418    2.6924 ^ _89258_/Y (AND2x2_ASAP7_75t_R)
                    0.0172    0.0000    2.6925 ^ cor_data[30]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        2.6925   data arrival time

                    0.0191    0.0024    5.2387 ^ cor_data[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.2087   clock uncertainty
                              0.0000    5.2087   clock reconvergence pessimism
                             -0.0239    5.1848   library setup time
                                        5.1848   data required time
                                       -2.6925   data arrival time
                                        2.4924   slack (MET)
```

### shift SS hold, +29.5 ps

```text
Startpoint: u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: l1_bias[227]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0155    0.0017    0.2454 ^ u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.2187    0.0476    0.0690    0.3145 v u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0476    0.0002    0.3147 v l1_bias[227]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3147   data arrival time

                    0.0211    0.0017    0.2820 ^ l1_bias[227]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2900   clock uncertainty
                             -0.0128    0.2772   clock reconvergence pessimism
                              0.0080    0.2852   library hold time
                                        0.2852   data required time
                                       -0.3147   data arrival time
                                        0.0295   slack (MET)
```

### func FF setup, +293.9 ps

```text
Startpoint: cor_ready (input port clocked by clk_core)
Endpoint: cor_data[25]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              0.4000    0.5914 v input external delay
     1   17.5092    0.0141    0.0472    0.6386 v cor_ready (in)
    10   14.3949    0.0189    0.0443    0.6830 v wire1368/Y (BUFx10_ASAP7_75t_R)
     1    0.7345    0.0069    0.0323    0.7152 v _89013_/Y (OR2x2_ASAP7_75t_R)
    28   40.1348    0.0450    0.0257    0.7410 v place5346/Y (BUFx5_ASAP7_75t_R)
     1    0.6788    0.0318    0.0679    0.8089 ^ _89291_/Y (OAI22x1_ASAP7_75t_R)
     1    0.6661    0.0081    0.0204    0.8293 ^ _89292_/Y (AND2x2_ASAP7_75t_R)
                    0.0081    0.0000    0.8293 ^ cor_data[25]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        0.8293   data arrival time

                    0.0122    0.0013    1.1660 ^ cor_data[25]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.1360   clock uncertainty
                              0.0000    1.1360   clock reconvergence pessimism
                             -0.0128    1.1232   library setup time
                                        1.1232   data required time
                                       -0.8293   data arrival time
                                        0.2939   slack (MET)
```

### func FF hold, +10.7 ps

```text
Startpoint: u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: l1_bias[227]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0119    0.0019    0.1659 ^ u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.6732    0.0263    0.0359    0.2019 v u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0263    0.0003    0.2021 v l1_bias[227]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2021   data arrival time

                    0.0140    0.0019    0.1864 ^ l1_bias[227]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1944   clock uncertainty
                             -0.0084    0.1860   clock reconvergence pessimism
                              0.0054    0.1914   library hold time
                                        0.1914   data required time
                                       -0.2021   data arrival time
                                        0.0107   slack (MET)
```

### shift FF setup, +2693.9 ps

```text
Startpoint: cor_ready (input port clocked by clk_core)
Endpoint: cor_data[25]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.1914 v input external delay
     1   17.5092    0.0141    0.0472    2.2386 v cor_ready (in)
    10   14.3949    0.0189    0.0443    2.2830 v wire1368/Y (BUFx10_ASAP7_75t_R)
     1    0.7345    0.0069    0.0323    2.3152 v _89013_/Y (OR2x2_ASAP7_75t_R)
    28   40.1348    0.0450    0.0257    2.3410 v place5346/Y (BUFx5_ASAP7_75t_R)
     1    0.6788    0.0318    0.0679    2.4089 ^ _89291_/Y (OAI22x1_ASAP7_75t_R)
     1    0.6661    0.0081    0.0204    2.4293 ^ _89292_/Y (AND2x2_ASAP7_75t_R)
                    0.0081    0.0000    2.4293 ^ cor_data[25]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        2.4293   data arrival time

                    0.0122    0.0013    5.1660 ^ cor_data[25]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.1360   clock uncertainty
                              0.0000    5.1360   clock reconvergence pessimism
                             -0.0128    5.1232   library setup time
                                        5.1232   data required time
                                       -2.4293   data arrival time
                                        2.6939   slack (MET)
```

### shift FF hold, +10.7 ps

```text
Startpoint: u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: l1_bias[227]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0119    0.0019    0.1659 ^ u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.6732    0.0263    0.0359    0.2019 v u_array.u_requant.g_channel[7].offset_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0263    0.0003    0.2021 v l1_bias[227]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2021   data arrival time

                    0.0140    0.0019    0.1864 ^ l1_bias[227]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1944   clock uncertainty
                             -0.0084    0.1860   clock reconvergence pessimism
                              0.0054    0.1914   library hold time
                                        0.1914   data required time
                                       -0.2021   data arrival time
                                        0.0107   slack (MET)
```
