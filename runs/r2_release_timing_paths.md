# Timing record

Written by scripts/timing_record.py from the sign-off run in `build/signoff/npd_r2` (signoff 1.6d, verdict PASS, build/r2/final.odb sha256 `d3e1a03bad6b`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +30.5 | +24.5 |
| func | TT | +211.7 | +17.8 |
| func | FF | +277.9 | +11.7 |
| shift | SS | +502.8 | +24.5 |
| shift | TT | +955.4 | +17.8 |
| shift | FF | +1226.3 | +11.7 |

## Worst paths

Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), with the clock network lines left out. Times are in ns and capacitances in fF.

### func SS setup, +30.5 ps

```text
Startpoint: u_ingress.read_slot$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_ingress.g_stage[3].stage_gate.u_icg
          (rising clock gating-check end-point clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0069    0.0000    0.2861 ^ u_ingress.read_slot$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
     3    6.9270    0.0581    0.0875    0.3736 v u_ingress.read_slot$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
    67   44.1381    0.0569    0.0477    0.4213 v place5374/Y (BUFx10_ASAP7_75t_L)
     2    1.0609    0.0160    0.0801    0.5014 v _64288_/Y (AND2x2_ASAP7_75t_L)
     1    0.6998    0.0160    0.0366    0.5380 v _81215_/Y (AO32x1_ASAP7_75t_L)
     4   15.5195    0.0551    0.0377    0.5757 v place3722/Y (BUFx3_ASAP7_75t_L)
     4    2.9657    0.0203    0.0416    0.6173 v _81216_/Y (AND2x2_ASAP7_75t_L)
     2    1.1033    0.0148    0.0248    0.6421 v _81217_/Y (AND3x1_ASAP7_75t_L)
     1    0.6746    0.0105    0.0213    0.6634 v _81219_/Y (AND4x1_ASAP7_75t_L)
     2   27.0475    0.0936    0.0400    0.7034 v place3334/Y (BUFx3_ASAP7_75t_L)
     1    1.1243    0.0216    0.0832    0.7866 v _81236_/Y (OR3x1_ASAP7_75t_L)
     2    2.2012    0.0591    0.0254    0.8120 ^ _81237_/Y (AOI22x1_ASAP7_75t_L)
    25   36.8278    0.0592    0.0471    0.8591 ^ place3266/Y (BUFx10_ASAP7_75t_L)
     3    2.2959    0.0359    0.0556    0.9146 ^ _97926_/Y (AND3x1_ASAP7_75t_L)
     3    2.5507    0.0370    0.0215    0.9362 v _97931_/Y (NAND2x1_ASAP7_75t_L)
     2    2.1554    0.0304    0.0456    0.9818 v _97937_/Y (OR3x1_ASAP7_75t_L)
     1    2.9496    0.0678    0.0307    1.0125 ^ _97938_/Y (NAND2x1_ASAP7_75t_L)
                    0.0678    0.0009    1.0134 ^ u_ingress.g_stage[3].stage_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                                        1.0134   data arrival time

                    0.0192    0.0022    1.1093 ^ u_ingress.g_stage[3].stage_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -0.0300    1.0793   clock uncertainty
                              0.0175    1.0968   clock reconvergence pessimism
                             -0.0529    1.0439   library setup time
                                        1.0439   data required time
                                       -1.0134   data arrival time
                                        0.0305   slack (MET)
```

### func SS hold, +24.5 ps

```text
Startpoint: u_window.read_direct$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: history_depth[0]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0260    0.0031    0.2437 ^ u_window.read_direct$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.9025    0.0537    0.0750    0.3187 v u_window.read_direct$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0537    0.0003    0.3190 v history_depth[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3190   data arrival time

                    0.0130    0.0003    0.2954 ^ history_depth[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3034   clock uncertainty
                             -0.0127    0.2907   clock reconvergence pessimism
                              0.0038    0.2945   library hold time
                                        0.2945   data required time
                                       -0.3190   data arrival time
                                        0.0245   slack (MET)
```

### shift SS setup, +502.8 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: res_data[36]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2904 v input external delay
     1    0.6876    0.0151    0.0015    2.2918 v scan_en (in)
     1    0.5451    0.0105    0.0297    2.3216 v hold6438/Y (BUFx2_ASAP7_75t_R)
     1    1.2087    0.0136    0.0302    2.3518 v hold5967/Y (BUFx2_ASAP7_75t_R)
     1    2.2826    0.0150    0.0377    2.3895 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    55   69.7103    0.0573    0.0480    2.4375 v wire5591/Y (BUFx24_ASAP7_75t_R)
    50   64.0368    0.0446    0.1003    2.5379 v load_slew5562/Y (BUFx24_ASAP7_75t_R)
    51   63.2890    0.0456    0.1414    2.6793 v load_slew5561/Y (BUFx24_ASAP7_75t_R)
    50   64.5475    0.0491    0.1509    2.8302 v wire5560/Y (BUFx24_ASAP7_75t_R)
    51   64.6193    0.0440    0.0679    2.8981 v load_slew5559/Y (BUFx24_ASAP7_75t_R)
    52   67.4081    0.0530    0.1058    3.0039 v load_slew5546/Y (BUFx24_ASAP7_75t_R)
    63   77.0872    0.0660    0.1268    3.1307 v load_slew5545/Y (BUFx24_ASAP7_75t_R)
    66   81.0620    0.0684    0.1049    3.2356 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    55   67.6115    0.0517    0.1080    3.3436 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    63   77.8484    0.0605    0.0703    3.4139 v wire5512/Y (BUFx24_ASAP7_75t_R)
    60   74.0352    0.0607    0.1346    3.5485 v load_slew5511/Y (BUFx24_ASAP7_75t_R)
    36   45.7851    0.0428    0.0932    3.6417 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    47   60.8039    0.0292    0.0927    3.7344 v load_slew5509/Y (BUFx24_ASAP7_75t_R)
    50   61.6935    0.0594    0.1651    3.8995 v load_slew5508/Y (BUFx24_ASAP7_75t_R)
    56   71.3204    0.0539    0.1179    4.0174 v load_slew5507/Y (BUFx24_ASAP7_75t_R)
    54   68.7118    0.0527    0.1208    4.1382 v wire5505/Y (BUFx24_ASAP7_75t_R)
    55   67.1378    0.0557    0.1448    4.2830 v load_slew5504/Y (BUFx24_ASAP7_75t_R)
    56   73.8376    0.0536    0.0639    4.3469 v load_slew5503/Y (BUFx24_ASAP7_75t_R)
    56   70.2162    0.0495    0.1447    4.4916 v wire5502/Y (BUFx24_ASAP7_75t_R)
    41   50.4321    0.0456    0.1178    4.6094 v load_slew5501/Y (BUFx24_ASAP7_75t_R)
                    0.1146    0.0352    4.6447 v res_data[36]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
                                        4.6447   data arrival time

                    0.0166    0.0003    5.2409 ^ res_data[36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.2109   clock uncertainty
                              0.0000    5.2109   clock reconvergence pessimism
                             -0.0635    5.1474   library setup time
                                        5.1474   data required time
                                       -4.6447   data arrival time
                                        0.5028   slack (MET)
```

### shift SS hold, +24.5 ps

```text
Startpoint: u_window.read_direct$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: history_depth[0]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0260    0.0031    0.2437 ^ u_window.read_direct$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.9025    0.0537    0.0750    0.3187 v u_window.read_direct$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0537    0.0003    0.3190 v history_depth[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3190   data arrival time

                    0.0130    0.0003    0.2954 ^ history_depth[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3034   clock uncertainty
                             -0.0127    0.2907   clock reconvergence pessimism
                              0.0038    0.2945   library hold time
                                        0.2945   data required time
                                       -0.3190   data arrival time
                                        0.0245   slack (MET)
```

### func FF setup, +277.9 ps

```text
Startpoint: cor_ready (input port clocked by clk_core)
Endpoint: cor_data[21]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              0.4000    0.5938 v input external delay
     1    4.4422    0.0129    0.0062    0.6001 v cor_ready (in)
     5   22.0217    0.0076    0.0198    0.6199 v wire1363/Y (BUFx10_ASAP7_75t_R)
    19   14.4310    0.0451    0.1089    0.7287 v _89230_/Y (OR2x2_ASAP7_75t_R)
    17   31.9053    0.0377    0.0331    0.7618 v place5276/Y (BUFx5_ASAP7_75t_R)
     1    0.6890    0.0309    0.0648    0.8266 ^ _89541_/Y (OAI22x1_ASAP7_75t_R)
     1    0.6883    0.0083    0.0203    0.8469 ^ _89542_/Y (AND2x2_ASAP7_75t_R)
                    0.0083    0.0000    0.8470 ^ cor_data[21]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        0.8470   data arrival time

                    0.0104    0.0009    1.1679 ^ cor_data[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.1379   clock uncertainty
                              0.0000    1.1379   clock reconvergence pessimism
                             -0.0131    1.1249   library setup time
                                        1.1249   data required time
                                       -0.8470   data arrival time
                                        0.2779   slack (MET)
```

### func FF hold, +11.7 ps

```text
Startpoint: thresh[6]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0117    0.0007    0.1725 ^ thresh[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     3    4.3691    0.0301    0.0374    0.2099 v thresh[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0304    0.0016    0.2114 v u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2114   data arrival time

                    0.0171    0.0027    0.1942 ^ u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2022   clock uncertainty
                             -0.0084    0.1938   clock reconvergence pessimism
                              0.0059    0.1998   library hold time
                                        0.1998   data required time
                                       -0.2114   data arrival time
                                        0.0117   slack (MET)
```

### shift FF setup, +1226.3 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: res_data[36]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.1938 v input external delay
     1    0.7579    0.0067    0.0008    2.1946 v scan_en (in)
     1    0.6154    0.0049    0.0133    2.2079 v hold6438/Y (BUFx2_ASAP7_75t_R)
     1    1.4243    0.0070    0.0140    2.2219 v hold5967/Y (BUFx2_ASAP7_75t_R)
     1    2.7037    0.0069    0.0177    2.2397 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    55   78.6966    0.0300    0.0217    2.2613 v wire5591/Y (BUFx24_ASAP7_75t_R)
    50   72.0080    0.0208    0.0706    2.3319 v load_slew5562/Y (BUFx24_ASAP7_75t_R)
    51   71.1361    0.0202    0.1105    2.4424 v load_slew5561/Y (BUFx24_ASAP7_75t_R)
    50   72.5187    0.0222    0.1187    2.5611 v wire5560/Y (BUFx24_ASAP7_75t_R)
    51   72.7390    0.0144    0.0382    2.5993 v load_slew5559/Y (BUFx24_ASAP7_75t_R)
    52   76.2214    0.0194    0.0763    2.6756 v load_slew5546/Y (BUFx24_ASAP7_75t_R)
    63   86.7166    0.0375    0.0939    2.7694 v load_slew5545/Y (BUFx24_ASAP7_75t_R)
    66   91.1369    0.0421    0.0710    2.8405 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    55   76.0526    0.0198    0.0774    2.9178 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    63   87.4777    0.0288    0.0373    2.9552 v wire5512/Y (BUFx24_ASAP7_75t_R)
    60   83.2190    0.0267    0.1019    3.0571 v load_slew5511/Y (BUFx24_ASAP7_75t_R)
    36   51.4044    0.0218    0.0619    3.1190 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    47   68.3295    0.0147    0.0661    3.1851 v load_slew5509/Y (BUFx24_ASAP7_75t_R)
    50   69.3921    0.0304    0.1327    3.3177 v load_slew5508/Y (BUFx24_ASAP7_75t_R)
    56   80.4552    0.0226    0.0867    3.4045 v load_slew5507/Y (BUFx24_ASAP7_75t_R)
    54   77.2770    0.0203    0.0898    3.4943 v wire5505/Y (BUFx24_ASAP7_75t_R)
    55   75.8516    0.0235    0.1122    3.6065 v load_slew5504/Y (BUFx24_ASAP7_75t_R)
    56   82.8992    0.0172    0.0292    3.6357 v load_slew5503/Y (BUFx24_ASAP7_75t_R)
    56   78.8059    0.0199    0.1128    3.7485 v wire5502/Y (BUFx24_ASAP7_75t_R)
    41   56.5214    0.0199    0.0867    3.8353 v load_slew5501/Y (BUFx24_ASAP7_75t_R)
                    0.1164    0.0381    3.8733 v res_data[36]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)
                                        3.8733   data arrival time

                    0.0102    0.0004    5.1674 ^ res_data[36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.1374   clock uncertainty
                              0.0000    5.1374   clock reconvergence pessimism
                             -0.0378    5.0996   library setup time
                                        5.0996   data required time
                                       -3.8733   data arrival time
                                        1.2263   slack (MET)
```

### shift FF hold, +11.7 ps

```text
Startpoint: thresh[6]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0117    0.0007    0.1725 ^ thresh[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     3    4.3691    0.0301    0.0374    0.2099 v thresh[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0304    0.0016    0.2114 v u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2114   data arrival time

                    0.0171    0.0027    0.1942 ^ u_array.g_row[1].u_row.pair_q[0][34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2022   clock uncertainty
                             -0.0084    0.1938   clock reconvergence pessimism
                              0.0059    0.1998   library hold time
                                        0.1998   data required time
                                       -0.2114   data arrival time
                                        0.0117   slack (MET)
```
