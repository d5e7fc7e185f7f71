# Timing record

Written by scripts/timing_record.py from the sign-off run of the Release 3.0 development build (`signoff run signoff/npd_r3.toml --record`, in build/signoff/r3_record) (signoff 1.6d, verdict FAIL, build/r2/final.odb sha256 `d3e1a03bad6b`, build/r3/final.odb sha256 `bb083a41ab88`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +30.2 | +28.0 |
| func | TT | +127.3 | +19.8 |
| func | FF | +157.4 | +11.1 |
| shift | SS | +332.0 | +28.0 |
| shift | TT | +786.5 | +19.8 |
| shift | FF | +1067.9 | +11.1 |

## Worst paths

Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), with the clock network lines left out. Times are in ns and capacitances in fF.

### func SS setup, +30.2 ps

```text
Startpoint: u_array.broadcast[74]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.g_row[1].u_row.pair_q[0][88]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0297    0.0048    0.2943 ^ u_array.broadcast[74]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    12   11.7881    0.1544    0.1263    0.4207 ^ u_array.broadcast[74]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     8    5.7484    0.0504    0.0862    0.5069 ^ place4904/Y (BUFx2_ASAP7_75t_R)
     2    1.5112    0.0211    0.0540    0.5609 v _61167_/Y (XOR2x2_ASAP7_75t_R)
     5    4.3222    0.0564    0.0720    0.6329 v _61168_/Y (OR3x1_ASAP7_75t_R)
     1    0.5254    0.0146    0.0542    0.6871 v _61174_/Y (MAJx2_ASAP7_75t_R)
     2    1.3750    0.0171    0.0389    0.7260 v _61175_/Y (OR2x2_ASAP7_75t_R)
     1    0.8148    0.0209    0.0567    0.7826 v _61177_/Y (OA211x2_ASAP7_75t_R)
     2    2.2020    0.0251    0.0522    0.8349 ^ _61178_/Y (XNOR2x2_ASAP7_75t_R)
     2    1.5982    0.0162    0.0452    0.8801 v _61179_/Y (XNOR2x2_ASAP7_75t_L)
     2    2.0934    0.0200    0.0385    0.9186 ^ _61189_/Y (XNOR2x2_ASAP7_75t_L)
     2    1.6934    0.0210    0.0148    0.9335 v _61219_/Y (NAND2x1_ASAP7_75t_L)
     2    1.9131    0.0227    0.0323    0.9658 v _61266_/Y (AO21x1_ASAP7_75t_L)
     2    1.7481    0.0213    0.0335    0.9993 v _61292_/Y (AO21x1_ASAP7_75t_L)
     1    0.6923    0.0122    0.0400    1.0393 ^ _61314_/Y (XOR2x2_ASAP7_75t_L)
                    0.0122    0.0001    1.0394 ^ u_array.g_row[1].u_row.pair_q[0][88]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0394   data arrival time

                    0.0208    0.0024    1.0838 ^ u_array.g_row[1].u_row.pair_q[0][88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.0538   clock uncertainty
                              0.0386    1.0924   clock reconvergence pessimism
                             -0.0228    1.0696   library setup time
                                        1.0696   data required time
                                       -1.0394   data arrival time
                                        0.0302   slack (MET)
```

### func SS hold, +28.0 ps

```text
Startpoint: u_ingress.w_macro[0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.broadcast[10]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0290    0.0005    0.2533 ^ u_ingress.w_macro[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5    3.2895    0.0480    0.0726    0.3259 v u_ingress.w_macro[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0481    0.0005    0.3264 v u_array.broadcast[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3264   data arrival time

                    0.0275    0.0024    0.2944 ^ u_array.broadcast[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3024   clock uncertainty
                             -0.0129    0.2895   clock reconvergence pessimism
                              0.0088    0.2983   library hold time
                                        0.2983   data required time
                                       -0.3264   data arrival time
                                        0.0280   slack (MET)
```

### shift SS setup, +332.0 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_egress.buffer_gate.u_icg
          (rising clock gating-check end-point clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2996 v input external delay
     1    0.7000    0.0151    0.0015    2.3011 v scan_en (in)
     1    0.5744    0.0106    0.0298    2.3310 v hold6239/Y (BUFx2_ASAP7_75t_R)
     1    0.5820    0.0107    0.0282    2.3591 v hold6237/Y (BUFx2_ASAP7_75t_R)
     1    1.1805    0.0135    0.0302    2.3893 v hold6240/Y (BUFx2_ASAP7_75t_R)
    21   28.4438    0.0442    0.0468    2.4361 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    41   52.7937    0.0288    0.0563    2.4924 v load_slew5756/Y (BUFx24_ASAP7_75t_R)
    61   75.2918    0.0689    0.1542    2.6466 v wire5740/Y (BUFx24_ASAP7_75t_R)
    51   65.1306    0.0571    0.1294    2.7760 v load_slew5738/Y (BUFx24_ASAP7_75t_R)
    50   67.4577    0.0548    0.1273    2.9032 v wire5706/Y (BUFx24_ASAP7_75t_R)
    43   53.5812    0.0446    0.1174    3.0206 v load_slew5689/Y (BUFx24_ASAP7_75t_R)
    66   83.1024    0.0688    0.1219    3.1425 v load_slew5660/Y (BUFx24_ASAP7_75t_R)
    57   72.1403    0.0528    0.1401    3.2826 v wire5657/Y (BUFx24_ASAP7_75t_R)
    54   66.8181    0.0506    0.1373    3.4199 v wire5655/Y (BUFx24_ASAP7_75t_R)
    50   63.1592    0.0589    0.1328    3.5527 v load_slew5654/Y (BUFx24_ASAP7_75t_R)
    56   72.2148    0.0507    0.0972    3.6500 v wire5652/Y (BUFx24_ASAP7_75t_R)
    58   72.8674    0.0505    0.1545    3.8045 v wire5649/Y (BUFx24_ASAP7_75t_R)
    57   69.4692    0.0622    0.1561    3.9606 v load_slew5648/Y (BUFx24_ASAP7_75t_R)
    58   74.4643    0.0591    0.1236    4.0842 v load_slew5647/Y (BUFx24_ASAP7_75t_R)
    53   69.3550    0.0444    0.1426    4.2268 v load_slew5646/Y (BUFx24_ASAP7_75t_R)
    65   80.6068    0.0728    0.1820    4.4088 v wire5642/Y (BUFx24_ASAP7_75t_R)
    57   71.9681    0.0481    0.1037    4.5125 v wire5641/Y (BUFx24_ASAP7_75t_R)
    58   71.2528    0.0634    0.1153    4.6279 v load_slew5640/Y (BUFx24_ASAP7_75t_R)
    62   75.3327    0.0598    0.0900    4.7179 v load_slew5639/Y (BUFx24_ASAP7_75t_R)
                    0.0602    0.0032    4.7210 v u_egress.buffer_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                                        4.7210   data arrival time

                    0.0217    0.0024    5.1264 ^ u_egress.buffer_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -0.0300    5.0964   clock uncertainty
                              0.0000    5.0964   clock reconvergence pessimism
                             -0.0434    5.0530   library setup time
                                        5.0530   data required time
                                       -4.7210   data arrival time
                                        0.3320   slack (MET)
```

### shift SS hold, +28.0 ps

```text
Startpoint: u_ingress.w_macro[0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.broadcast[10]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0290    0.0005    0.2533 ^ u_ingress.w_macro[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5    3.2895    0.0480    0.0726    0.3259 v u_ingress.w_macro[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0481    0.0005    0.3264 v u_array.broadcast[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3264   data arrival time

                    0.0275    0.0024    0.2944 ^ u_array.broadcast[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3024   clock uncertainty
                             -0.0129    0.2895   clock reconvergence pessimism
                              0.0088    0.2983   library hold time
                                        0.2983   data required time
                                       -0.3264   data arrival time
                                        0.0280   slack (MET)
```

### func FF setup, +157.4 ps

```text
Startpoint: res_valid$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: res_valid (output port clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0149    0.0025    0.1971 ^ res_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5    4.5964    0.0326    0.0447    0.2418 ^ res_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    7.1389    0.0420    0.0224    0.2642 v _98638_/Y (INVx1_ASAP7_75t_L)
     1    5.2073    0.0164    0.0311    0.2954 v output181/Y (BUFx2_ASAP7_75t_L)
                    0.0165    0.0006    0.2960 v res_valid (out)
                                        0.2960   data arrival time

                             -0.0300    1.0034   clock uncertainty
                              0.0000    1.0034   clock reconvergence pessimism
                             -0.5500    0.4534   output external delay
                                        0.4534   data required time
                                       -0.2960   data arrival time
                                        0.1574   slack (MET)
```

### func FF hold, +11.1 ps

```text
Startpoint: u_egress.decisions[58]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_egress.decisions[151]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0151    0.0005    0.1707 ^ u_egress.decisions[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.2579    0.0140    0.0294    0.2001 v u_egress.decisions[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0141    0.0002    0.2003 v u_egress.decisions[151]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2003   data arrival time

                    0.0203    0.0042    0.2026 ^ u_egress.decisions[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2106   clock uncertainty
                             -0.0282    0.1824   clock reconvergence pessimism
                              0.0068    0.1892   library hold time
                                        0.1892   data required time
                                       -0.2003   data arrival time
                                        0.0111   slack (MET)
```

### shift FF setup, +1067.9 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_egress.buffer_gate.u_icg
          (rising clock gating-check end-point clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2004 v input external delay
     1    0.7704    0.0067    0.0008    2.2012 v scan_en (in)
     1    0.6447    0.0050    0.0134    2.2146 v hold6239/Y (BUFx2_ASAP7_75t_R)
     1    0.6524    0.0050    0.0128    2.2274 v hold6237/Y (BUFx2_ASAP7_75t_R)
     1    1.3962    0.0069    0.0140    2.2414 v hold6240/Y (BUFx2_ASAP7_75t_R)
    21   32.0296    0.0207    0.0205    2.2619 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    41   59.4282    0.0097    0.0269    2.2888 v load_slew5756/Y (BUFx24_ASAP7_75t_R)
    61   84.8967    0.0386    0.1213    2.4101 v wire5740/Y (BUFx24_ASAP7_75t_R)
    51   73.2503    0.0291    0.0967    2.5069 v load_slew5738/Y (BUFx24_ASAP7_75t_R)
    50   75.9740    0.0207    0.0966    2.6035 v wire5706/Y (BUFx24_ASAP7_75t_R)
    43   60.2401    0.0196    0.0868    2.6903 v load_slew5689/Y (BUFx24_ASAP7_75t_R)
    66   93.7225    0.0282    0.0912    2.7815 v load_slew5660/Y (BUFx24_ASAP7_75t_R)
    57   81.1510    0.0196    0.1070    2.8885 v wire5657/Y (BUFx24_ASAP7_75t_R)
    54   75.1107    0.0214    0.1049    2.9934 v wire5655/Y (BUFx24_ASAP7_75t_R)
    50   71.1303    0.0332    0.1002    3.0936 v load_slew5654/Y (BUFx24_ASAP7_75t_R)
    56   81.3497    0.0208    0.0671    3.1606 v wire5652/Y (BUFx24_ASAP7_75t_R)
    58   81.6810    0.0225    0.1223    3.2829 v wire5649/Y (BUFx24_ASAP7_75t_R)
    57   78.2074    0.0320    0.1220    3.4049 v load_slew5648/Y (BUFx24_ASAP7_75t_R)
    58   83.6236    0.0229    0.0922    3.4971 v load_slew5647/Y (BUFx24_ASAP7_75t_R)
    53   78.3168    0.0193    0.1107    3.6078 v load_slew5646/Y (BUFx24_ASAP7_75t_R)
    65   90.5332    0.0422    0.1465    3.7544 v wire5642/Y (BUFx24_ASAP7_75t_R)
    57   80.9789    0.0189    0.0719    3.8263 v wire5641/Y (BUFx24_ASAP7_75t_R)
    58   80.1395    0.0375    0.0828    3.9090 v load_slew5640/Y (BUFx24_ASAP7_75t_R)
    62   84.4678    0.0293    0.0578    3.9668 v load_slew5639/Y (BUFx24_ASAP7_75t_R)
                    0.0310    0.0035    3.9703 v u_egress.buffer_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                                        3.9703   data arrival time

                    0.0161    0.0027    5.0929 ^ u_egress.buffer_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -0.0300    5.0629   clock uncertainty
                              0.0000    5.0629   clock reconvergence pessimism
                             -0.0247    5.0382   library setup time
                                        5.0382   data required time
                                       -3.9703   data arrival time
                                        1.0679   slack (MET)
```

### shift FF hold, +11.1 ps

```text
Startpoint: u_egress.decisions[58]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_egress.decisions[151]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0151    0.0005    0.1707 ^ u_egress.decisions[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.2579    0.0140    0.0294    0.2001 v u_egress.decisions[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0141    0.0002    0.2003 v u_egress.decisions[151]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2003   data arrival time

                    0.0203    0.0042    0.2026 ^ u_egress.decisions[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2106   clock uncertainty
                             -0.0282    0.1824   clock reconvergence pessimism
                              0.0068    0.1892   library hold time
                                        0.1892   data required time
                                       -0.2003   data arrival time
                                        0.0111   slack (MET)
```
