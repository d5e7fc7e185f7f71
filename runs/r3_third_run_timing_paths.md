# Timing record

Written by scripts/timing_record.py from the sign-off run in `build/signoff/r3_record` (signoff 1.6d, verdict PASS, build/r2/final.odb sha256 `d3e1a03bad6b`, build/r3/final.odb sha256 `77d91e1417e6`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +14.1 | +23.5 |
| func | TT | +107.8 | +19.3 |
| func | FF | +144.2 | +7.2 |
| shift | SS | +417.2 | +23.5 |
| shift | TT | +870.0 | +19.3 |
| shift | FF | +1140.6 | +7.2 |

## Worst paths

Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), with the clock network lines left out. Times are in ns and capacitances in fF.

### func SS setup, +14.1 ps

```text
Startpoint: res_ready (input port clocked by clk_core)
Endpoint: res_data[36]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              0.4000    0.7052 ^ input external delay
     1    6.1651    0.0352    0.0164    0.7215 ^ res_ready (in)
     2    1.6558    0.0160    0.0294    0.7509 ^ input81/Y (BUFx2_ASAP7_75t_L)
     4    2.6756    0.0404    0.0202    0.7712 v _77229_/Y (NOR2x1_ASAP7_75t_L)
     1    1.2016    0.0250    0.0507    0.8218 v _77259_/Y (OR4x1_ASAP7_75t_L)
    41   62.6739    0.0648    0.0437    0.8655 v place4502/Y (BUFx10_ASAP7_75t_L)
     1    0.8237    0.0668    0.0956    0.9611 ^ _77277_/Y (OAI22x1_ASAP7_75t_SL)
     1    0.6295    0.0249    0.0620    1.0231 ^ hold5835/Y (HB4xp67_ASAP7_75t_SL)
                    0.0249    0.0000    1.0231 ^ res_data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0231   data arrival time

                    0.0233    0.0033    1.0925 ^ res_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.0625   clock uncertainty
                              0.0000    1.0625   clock reconvergence pessimism
                             -0.0253    1.0372   library setup time
                                        1.0372   data required time
                                       -1.0231   data arrival time
                                        0.0141   slack (MET)
```

### func SS hold, +23.5 ps

```text
Startpoint: l1_bias[235]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: g_weight[0].u_ram.wdata[62]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0185    0.0009    0.2579 ^ l1_bias[235]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     2    4.4799    0.0602    0.0756    0.3335 v l1_bias[235]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0604    0.0022    0.3357 v g_weight[0].u_ram.wdata[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3357   data arrival time

                    0.0300    0.0019    0.3081 ^ g_weight[0].u_ram.wdata[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3161   clock uncertainty
                             -0.0126    0.3035   clock reconvergence pessimism
                              0.0087    0.3122   library hold time
                                        0.3122   data required time
                                       -0.3357   data arrival time
                                        0.0235   slack (MET)
```

### shift SS setup, +417.2 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: res_data[56]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.3052 v input external delay
     1    0.8255    0.0154    0.0018    2.3069 v scan_en (in)
     1    1.2219    0.0424    0.1129    2.4198 v hold6566/Y (HB4xp67_ASAP7_75t_R)
     1    2.2923    0.0152    0.0490    2.4688 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    56   72.3636    0.0546    0.0462    2.5151 v wire5598/Y (BUFx24_ASAP7_75t_R)
    45   56.5641    0.0432    0.1065    2.6215 v load_slew5597/Y (BUFx24_ASAP7_75t_R)
    48   58.6684    0.0499    0.1000    2.7215 v load_slew5579/Y (BUFx24_ASAP7_75t_R)
    57   70.5130    0.0476    0.1100    2.8315 v load_slew5577/Y (BUFx24_ASAP7_75t_R)
    55   71.0635    0.0624    0.1618    2.9932 v load_slew5576/Y (BUFx24_ASAP7_75t_R)
    53   70.4304    0.0601    0.1428    3.1360 v wire5529/Y (BUFx24_ASAP7_75t_R)
    46   59.1325    0.0472    0.1029    3.2390 v load_slew5528/Y (BUFx24_ASAP7_75t_R)
    61   80.1191    0.0651    0.1156    3.3546 v load_slew5527/Y (BUFx24_ASAP7_75t_R)
    55   71.0735    0.0556    0.1322    3.4868 v wire5524/Y (BUFx24_ASAP7_75t_R)
    53   66.0717    0.0553    0.1289    3.6157 v load_slew5523/Y (BUFx24_ASAP7_75t_R)
    50   62.5526    0.0454    0.1300    3.7457 v load_slew5522/Y (BUFx24_ASAP7_75t_R)
    55   65.5856    0.0576    0.1203    3.8660 v load_slew5521/Y (BUFx24_ASAP7_75t_R)
    53   66.9034    0.0600    0.1186    3.9847 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    54   66.9992    0.0468    0.1064    4.0911 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    52   65.1106    0.0458    0.1534    4.2445 v wire5512/Y (BUFx24_ASAP7_75t_R)
    52   63.9391    0.0560    0.1482    4.3927 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    67   82.2503    0.0676    0.0798    4.4724 v wire5509/Y (BUFx24_ASAP7_75t_R)
    64   77.8461    0.0659    0.1057    4.5782 v wire5508/Y (BUFx24_ASAP7_75t_R)
    61   75.4988    0.0639    0.1198    4.6979 v wire5507/Y (BUFx24_ASAP7_75t_R)
                    0.1458    0.0453    4.7432 v res_data[56]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        4.7432   data arrival time

                    0.0213    0.0010    5.2572 ^ res_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.2272   clock uncertainty
                              0.0000    5.2272   clock reconvergence pessimism
                             -0.0668    5.1604   library setup time
                                        5.1604   data required time
                                       -4.7432   data arrival time
                                        0.4172   slack (MET)
```

### shift SS hold, +23.5 ps

```text
Startpoint: l1_bias[235]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: g_weight[0].u_ram.wdata[62]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0185    0.0009    0.2579 ^ l1_bias[235]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     2    4.4799    0.0602    0.0756    0.3335 v l1_bias[235]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0604    0.0022    0.3357 v g_weight[0].u_ram.wdata[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3357   data arrival time

                    0.0300    0.0019    0.3081 ^ g_weight[0].u_ram.wdata[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.3161   clock uncertainty
                             -0.0126    0.3035   clock reconvergence pessimism
                              0.0087    0.3122   library hold time
                                        0.3122   data required time
                                       -0.3357   data arrival time
                                        0.0235   slack (MET)
```

### func FF setup, +144.2 ps

```text
Startpoint: res_valid$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: res_valid (output port clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0155    0.0021    0.2157 ^ res_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     5    4.4864    0.0320    0.0445    0.2602 ^ res_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    6.1396    0.0366    0.0204    0.2807 v _98626_/Y (INVx1_ASAP7_75t_L)
     1    5.2390    0.0163    0.0289    0.3096 v output181/Y (BUFx2_ASAP7_75t_L)
                    0.0164    0.0006    0.3102 v res_valid (out)
                                        0.3102   data arrival time

                             -0.0300    1.0044   clock uncertainty
                              0.0000    1.0044   clock reconvergence pessimism
                             -0.5500    0.4544   output external delay
                                        0.4544   data required time
                                       -0.3102   data arrival time
                                        0.1442   slack (MET)
```

### func FF hold, +7.2 ps

```text
Startpoint: g_weight[0].u_ram.wdata[213]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: g_weight[3].u_ram.u_ram
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0157    0.0011    0.1633 ^ g_weight[0].u_ram.wdata[213]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.8979    0.0178    0.0333    0.1966 ^ g_weight[0].u_ram.wdata[213]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   19.6851    0.0593    0.0198    0.2164 v _82108_/Y (INVx2_ASAP7_75t_R)
                    0.0544    0.0141    0.2305 v g_weight[3].u_ram.u_ram/wd_in[213] (fakeram7_64x256)
                                        0.2305   data arrival time

                    0.0144    0.0026    0.1766 ^ g_weight[3].u_ram.u_ram/clk (fakeram7_64x256)
                              0.0080    0.1846   clock uncertainty
                             -0.0113    0.1733   clock reconvergence pessimism
                              0.0500    0.2233   library hold time
                                        0.2233   data required time
                                       -0.2305   data arrival time
                                        0.0072   slack (MET)
```

### shift FF setup, +1140.6 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_egress.residual_x[28]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2014 v input external delay
     1    0.9630    0.0070    0.0010    2.2024 v scan_en (in)
     1    1.4375    0.0206    0.0511    2.2535 v hold6566/Y (HB4xp67_ASAP7_75t_R)
     1    2.7134    0.0070    0.0226    2.2762 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
    56   81.2258    0.0198    0.0211    2.2972 v wire5598/Y (BUFx24_ASAP7_75t_R)
    45   63.7926    0.0171    0.0768    2.3740 v load_slew5597/Y (BUFx24_ASAP7_75t_R)
    48   66.3425    0.0269    0.0700    2.4440 v load_slew5579/Y (BUFx24_ASAP7_75t_R)
    57   79.2512    0.0199    0.0811    2.5251 v load_slew5577/Y (BUFx24_ASAP7_75t_R)
    55   80.0498    0.0271    0.1289    2.6540 v load_slew5576/Y (BUFx24_ASAP7_75t_R)
    53   79.3922    0.0252    0.1100    2.7640 v wire5529/Y (BUFx24_ASAP7_75t_R)
    46   66.2370    0.0216    0.0717    2.8357 v load_slew5528/Y (BUFx24_ASAP7_75t_R)
    61   89.9965    0.0316    0.0846    2.9202 v load_slew5527/Y (BUFx24_ASAP7_75t_R)
    55   79.7873    0.0206    0.1001    3.0204 v wire5524/Y (BUFx24_ASAP7_75t_R)
    53   74.2158    0.0239    0.0966    3.1170 v load_slew5523/Y (BUFx24_ASAP7_75t_R)
    50   70.5238    0.0203    0.0991    3.2161 v load_slew5522/Y (BUFx24_ASAP7_75t_R)
    55   74.0267    0.0306    0.0889    3.3050 v load_slew5521/Y (BUFx24_ASAP7_75t_R)
    53   75.0476    0.0351    0.0869    3.3919 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    54   75.2919    0.0165    0.0772    3.4691 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    52   73.3056    0.0205    0.1219    3.5910 v wire5512/Y (BUFx24_ASAP7_75t_R)
    52   71.9348    0.0289    0.1143    3.7053 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    67   92.4737    0.0365    0.0466    3.7519 v wire5509/Y (BUFx24_ASAP7_75t_R)
    64   87.6239    0.0368    0.0728    3.8247 v wire5508/Y (BUFx24_ASAP7_75t_R)
    61   84.5585    0.0343    0.0871    3.9118 v wire5507/Y (BUFx24_ASAP7_75t_R)
                    0.1476    0.0487    3.9605 v u_egress.residual_x[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        3.9605   data arrival time

                    0.0136    0.0012    5.1713 ^ u_egress.residual_x[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.1413   clock uncertainty
                              0.0000    5.1413   clock reconvergence pessimism
                             -0.0402    5.1011   library setup time
                                        5.1011   data required time
                                       -3.9605   data arrival time
                                        1.1406   slack (MET)
```

### shift FF hold, +7.2 ps

```text
Startpoint: g_weight[0].u_ram.wdata[213]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: g_weight[3].u_ram.u_ram
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0157    0.0011    0.1633 ^ g_weight[0].u_ram.wdata[213]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.8979    0.0178    0.0333    0.1966 ^ g_weight[0].u_ram.wdata[213]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   19.6851    0.0593    0.0198    0.2164 v _82108_/Y (INVx2_ASAP7_75t_R)
                    0.0544    0.0141    0.2305 v g_weight[3].u_ram.u_ram/wd_in[213] (fakeram7_64x256)
                                        0.2305   data arrival time

                    0.0144    0.0026    0.1766 ^ g_weight[3].u_ram.u_ram/clk (fakeram7_64x256)
                              0.0080    0.1846   clock uncertainty
                             -0.0113    0.1733   clock reconvergence pessimism
                              0.0500    0.2233   library hold time
                                        0.2233   data required time
                                       -0.2305   data arrival time
                                        0.0072   slack (MET)
```
