# Timing record

Written by scripts/timing_record.py from the sign-off run in `build/signoff/npd_eco1` (signoff 1.6d, verdict PASS, build/eco1/final.odb sha256 `1154ea4ebff1`, build/final.odb sha256 `7f0ad4bc3d28`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +30.7 | +29.5 |
| func | TT | +222.0 | +18.5 |
| func | FF | +293.8 | +10.7 |
| shift | SS | +522.9 | +29.5 |
| shift | TT | +943.8 | +16.3 |
| shift | FF | +1196.5 | +9.1 |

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
     3    3.5272    0.0558    0.0764    0.3507 ^ logit_grid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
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
     2    4.3655    0.0896    0.0477    0.9842 ^ _76449_/Y (AOI221x1_ASAP7_75t_L)
    47   37.4774    0.1649    0.0919    1.0761 ^ place3266/Y (BUFx3_ASAP7_75t_L)
     2    1.2521    0.0197    0.0629    1.1390 ^ _96103_/Y (AND2x2_ASAP7_75t_L)
     1    0.6482    0.0216    0.0278    1.1668 ^ _96163_/Y (AO32x1_ASAP7_75t_L)
                    0.0216    0.0000    1.1668 ^ u_decision.stage_toggle[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.1668   data arrival time

                    0.0217    0.0028    1.2392 ^ u_decision.stage_toggle[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2092   clock uncertainty
                              0.0128    1.2220   clock reconvergence pessimism
                             -0.0245    1.1976   library setup time
                                        1.1976   data required time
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

### shift SS setup, +522.9 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: res_data[54]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2867 v input external delay
     1    1.3799    0.0167    0.0029    2.2896 v scan_en (in)
     9   16.3539    0.0329    0.0441    2.3336 v scan_en_buffer181/Y (BUFx12_ASAP7_75t_R)
    60   75.7019    0.0600    0.0761    2.4098 v load_slew5641/Y (BUFx24_ASAP7_75t_R)
    66   78.6516    0.0634    0.1308    2.5405 v wire5639/Y (BUFx24_ASAP7_75t_R)
    44   55.8498    0.0433    0.1296    2.6702 v load_slew5638/Y (BUFx24_ASAP7_75t_R)
    51   65.7056    0.0491    0.1252    2.7954 v wire5616/Y (BUFx24_ASAP7_75t_R)
    42   53.8169    0.0532    0.1352    2.9306 v load_slew5615/Y (BUFx24_ASAP7_75t_R)
    12   17.4047    0.0257    0.0895    3.0201 v wire5597/Y (BUFx24_ASAP7_75t_R)
    44   69.1465    0.0374    0.0614    3.0815 v wire8452/Y (BUFx24_ASAP7_75t_R)
    66   91.2692    0.0686    0.0650    3.1466 v wire5566/Y (BUFx24_ASAP7_75t_R)
    59   74.0562    0.0627    0.1306    3.2771 v wire5565/Y (BUFx24_ASAP7_75t_R)
    49   63.4079    0.0374    0.0786    3.3558 v load_slew5564/Y (BUFx24_ASAP7_75t_R)
    55   69.1627    0.0607    0.1412    3.4969 v load_slew5553/Y (BUFx24_ASAP7_75t_R)
    56   71.2087    0.0609    0.1429    3.6398 v wire5552/Y (BUFx24_ASAP7_75t_R)
    56   72.0303    0.0643    0.1380    3.7779 v wire5549/Y (BUFx24_ASAP7_75t_R)
    58   72.5685    0.0589    0.1219    3.8997 v load_slew5548/Y (BUFx24_ASAP7_75t_R)
    59   72.8470    0.0668    0.1469    4.0466 v load_slew5547/Y (BUFx24_ASAP7_75t_R)
    62   77.2706    0.0621    0.0988    4.1454 v wire5546/Y (BUFx24_ASAP7_75t_R)
    58   73.8353    0.0596    0.1467    4.2921 v load_slew5545/Y (BUFx24_ASAP7_75t_R)
    47   60.5024    0.0450    0.1432    4.4353 v load_slew5543/Y (BUFx24_ASAP7_75t_R)
    59   72.5684    0.0647    0.1391    4.5745 v load_slew5542/Y (BUFx24_ASAP7_75t_R)
                    0.1381    0.0420    4.6164 v res_data[54]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
                                        4.6164   data arrival time

                    0.0148    0.0010    5.2363 ^ res_data[54]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.2063   clock uncertainty
                              0.0000    5.2063   clock reconvergence pessimism
                             -0.0670    5.1393   library setup time
                                        5.1393   data required time
                                       -4.6164   data arrival time
                                        0.5229   slack (MET)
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

### func FF setup, +293.8 ps

```text
Startpoint: cor_ready (input port clocked by clk_core)
Endpoint: cor_data[25]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              0.4000    0.5915 v input external delay
     1   17.5092    0.0141    0.0472    0.6387 v cor_ready (in)
    10   14.4360    0.0189    0.0443    0.6830 v wire1368/Y (BUFx10_ASAP7_75t_R)
     1    0.7352    0.0069    0.0323    0.7154 v _89013_/Y (OR2x2_ASAP7_75t_R)
    28   40.1593    0.0451    0.0258    0.7411 v place5346/Y (BUFx5_ASAP7_75t_R)
     1    0.6788    0.0318    0.0679    0.8090 ^ _89291_/Y (OAI22x1_ASAP7_75t_R)
     1    0.6661    0.0081    0.0204    0.8294 ^ _89292_/Y (AND2x2_ASAP7_75t_R)
                    0.0081    0.0000    0.8295 ^ cor_data[25]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        0.8295   data arrival time

                    0.0122    0.0013    1.1660 ^ cor_data[25]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.1360   clock uncertainty
                              0.0000    1.1360   clock reconvergence pessimism
                             -0.0128    1.1232   library setup time
                                        1.1232   data required time
                                       -0.8295   data arrival time
                                        0.2938   slack (MET)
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

### shift FF setup, +1196.5 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_array.g_row[4].u_row.pair_q[0][125]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.1915 v input external delay
     1    1.5955    0.0077    0.0016    2.1931 v scan_en (in)
     9   18.3899    0.0161    0.0190    2.2121 v scan_en_buffer181/Y (BUFx12_ASAP7_75t_R)
    60   85.1583    0.0307    0.0488    2.2609 v load_slew5641/Y (BUFx24_ASAP7_75t_R)
    66   88.7265    0.0300    0.0979    2.3588 v wire5639/Y (BUFx24_ASAP7_75t_R)
    44   62.9298    0.0178    0.0989    2.4578 v load_slew5638/Y (BUFx24_ASAP7_75t_R)
    51   73.8252    0.0186    0.0954    2.5532 v wire5616/Y (BUFx24_ASAP7_75t_R)
    42   60.5999    0.0313    0.1028    2.6560 v load_slew5615/Y (BUFx24_ASAP7_75t_R)
    12   19.7321    0.0158    0.0625    2.7185 v wire5597/Y (BUFx24_ASAP7_75t_R)
    44   75.8076    0.0189    0.0359    2.7544 v wire8452/Y (BUFx24_ASAP7_75t_R)
    66  101.5435    0.0296    0.0341    2.7884 v wire5566/Y (BUFx24_ASAP7_75t_R)
    59   83.3640    0.0310    0.0953    2.8837 v wire5565/Y (BUFx24_ASAP7_75t_R)
    49   71.2305    0.0142    0.0474    2.9311 v load_slew5564/Y (BUFx24_ASAP7_75t_R)
    55   77.6039    0.0280    0.1089    3.0400 v load_slew5553/Y (BUFx24_ASAP7_75t_R)
    56   80.0710    0.0290    0.1094    3.1494 v wire5552/Y (BUFx24_ASAP7_75t_R)
    56   80.8925    0.0353    0.1047    3.2541 v wire5549/Y (BUFx24_ASAP7_75t_R)
    58   81.7278    0.0240    0.0905    3.3445 v load_slew5548/Y (BUFx24_ASAP7_75t_R)
    59   82.1548    0.0419    0.1114    3.4560 v load_slew5547/Y (BUFx24_ASAP7_75t_R)
    62   86.7514    0.0308    0.0672    3.5231 v wire5546/Y (BUFx24_ASAP7_75t_R)
    58   82.9857    0.0259    0.1131    3.6362 v load_slew5545/Y (BUFx24_ASAP7_75t_R)
    47   67.7555    0.0197    0.1115    3.7477 v load_slew5543/Y (BUFx24_ASAP7_75t_R)
    59   81.3311    0.0355    0.1057    3.8534 v load_slew5542/Y (BUFx24_ASAP7_75t_R)
                    0.1303    0.0421    3.8955 v u_array.g_row[4].u_row.pair_q[0][125]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        3.8955   data arrival time

                    0.0221    0.0048    5.1601 ^ u_array.g_row[4].u_row.pair_q[0][125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.1301   clock uncertainty
                              0.0000    5.1301   clock reconvergence pessimism
                             -0.0380    5.0920   library setup time
                                        5.0920   data required time
                                       -3.8955   data arrival time
                                        1.1965   slack (MET)
```

### shift FF hold, +9.1 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_array.g_row[2].u_row.weight[23]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                              0.0000    0.1647 v input external delay
     1    1.2854    0.0073    0.0012    0.1659 v scan_en (in)
     9   15.3517    0.0141    0.0170    0.1829 v scan_en_buffer181/Y (BUFx12_ASAP7_75t_R)
    57   64.1005    0.0140    0.0326    0.2155 v wire5664/Y (BUFx24_ASAP7_75t_R)
                    0.0254    0.0050    0.2205 v u_array.g_row[2].u_row.weight[23]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        0.2205   data arrival time

                    0.0248    0.0067    0.1985 ^ u_array.g_row[2].u_row.weight[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2065   clock uncertainty
                              0.0000    0.2065   clock reconvergence pessimism
                              0.0049    0.2114   library hold time
                                        0.2114   data required time
                                       -0.2205   data arrival time
                                        0.0091   slack (MET)
```
