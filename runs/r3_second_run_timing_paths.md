# Timing record

Written by scripts/timing_record.py from the sign-off run in `build/signoff/r3_record` (signoff 1.6d, verdict PASS, build/r2/final.odb sha256 `d3e1a03bad6b`, build/r3/final.odb sha256 `1325e1bc3246`). Slack is the worst over every endpoint, ports included, with extracted parasitics.

| mode | corner | setup WNS (ps) | hold WNS (ps) |
|---|---|---|---|
| func | SS | +19.8 | +33.2 |
| func | TT | +105.2 | +18.9 |
| func | FF | +136.0 | +8.7 |
| shift | SS | +419.7 | +33.2 |
| shift | TT | +859.2 | +18.9 |
| shift | FF | +1125.6 | +8.7 |

## Worst paths

Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), with the clock network lines left out. Times are in ns and capacitances in fF.

### func SS setup, +19.8 ps

```text
Startpoint: res_ready (input port clocked by clk_core)
Endpoint: res_data[19]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              0.4000    0.7021 v input external delay
     1    2.2397    0.0188    0.0051    0.7072 v res_ready (in)
     1    3.1613    0.0203    0.0304    0.7376 v hold6514/Y (BUFx2_ASAP7_75t_L)
     2    1.1755    0.0108    0.0233    0.7609 v input81/Y (BUFx2_ASAP7_75t_SL)
     1    0.6173    0.0090    0.0217    0.7826 v hold7882/Y (BUFx2_ASAP7_75t_L)
     2    1.2668    0.0150    0.0274    0.8100 v _77224_/Y (OR2x2_ASAP7_75t_L)
    42   38.9062    0.0829    0.0505    0.8604 v place5328/Y (BUFx5_ASAP7_75t_L)
     1    0.5597    0.0164    0.0856    0.9460 v _77317_/Y (OA22x2_ASAP7_75t_L)
     1    1.0613    0.0108    0.0246    0.9707 v hold7124/Y (BUFx2_ASAP7_75t_L)
     1    0.6894    0.0548    0.0155    0.9862 ^ _77318_/Y (OAI22x1_ASAP7_75t_L)
     1    0.5488    0.0111    0.0287    1.0149 ^ hold6538/Y (BUFx2_ASAP7_75t_L)
     1    0.6840    0.0096    0.0196    1.0345 ^ hold6002/Y (BUFx2_ASAP7_75t_L)
                    0.0096    0.0001    1.0346 ^ res_data[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0346   data arrival time

                    0.0239    0.0038    1.1066 ^ res_data[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.0766   clock uncertainty
                              0.0000    1.0766   clock reconvergence pessimism
                             -0.0222    1.0544   library setup time
                                        1.0544   data required time
                                       -1.0346   data arrival time
                                        0.0198   slack (MET)
```

### func SS hold, +33.2 ps

```text
Startpoint: rec_flip_z[36]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: rec_flip_z[30]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0236    0.0034    0.2455 ^ rec_flip_z[36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.3014    0.0397    0.0656    0.3111 v rec_flip_z[36]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0397    0.0003    0.3114 v rec_flip_z[30]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3114   data arrival time

                    0.0317    0.0061    0.2906 ^ rec_flip_z[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2986   clock uncertainty
                             -0.0298    0.2688   clock reconvergence pessimism
                              0.0095    0.2783   library hold time
                                        0.2783   data required time
                                       -0.3114   data arrival time
                                        0.0332   slack (MET)
```

### shift SS setup, +419.7 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_egress.residual_x[28]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.3021 v input external delay
     1    0.6862    0.0151    0.0015    2.3036 v scan_en (in)
     1    0.5492    0.0105    0.0297    2.3333 v hold7966/Y (BUFx2_ASAP7_75t_R)
     1    1.2122    0.0136    0.0302    2.3636 v hold6488/Y (BUFx2_ASAP7_75t_R)
     1    0.5591    0.0134    0.0364    2.4000 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
     1    2.2439    0.0191    0.0348    2.4348 v hold6489/Y (BUFx2_ASAP7_75t_R)
    55   69.2041    0.0540    0.0472    2.4820 v wire5598/Y (BUFx24_ASAP7_75t_R)
    45   56.5987    0.0443    0.0967    2.5786 v load_slew5597/Y (BUFx24_ASAP7_75t_R)
    48   59.1285    0.0449    0.0862    2.6648 v load_slew5579/Y (BUFx24_ASAP7_75t_R)
    57   70.1045    0.0533    0.1328    2.7976 v load_slew5577/Y (BUFx24_ASAP7_75t_R)
    55   71.1092    0.0614    0.1555    2.9530 v load_slew5576/Y (BUFx24_ASAP7_75t_R)
    53   70.3252    0.0589    0.1420    3.0951 v wire5529/Y (BUFx24_ASAP7_75t_R)
    46   59.6848    0.0494    0.1033    3.1984 v load_slew5528/Y (BUFx24_ASAP7_75t_R)
    61   80.2534    0.0658    0.1167    3.3151 v load_slew5527/Y (BUFx24_ASAP7_75t_R)
    55   71.2670    0.0607    0.1349    3.4500 v wire5524/Y (BUFx24_ASAP7_75t_R)
    53   66.6704    0.0542    0.1144    3.5644 v load_slew5523/Y (BUFx24_ASAP7_75t_R)
    50   62.7180    0.0507    0.1340    3.6984 v load_slew5522/Y (BUFx24_ASAP7_75t_R)
    55   65.6569    0.0553    0.1035    3.8019 v load_slew5521/Y (BUFx24_ASAP7_75t_R)
    53   66.6581    0.0510    0.1239    3.9258 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    54   66.7666    0.0586    0.1413    4.0670 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    52   65.2167    0.0433    0.1314    4.1984 v wire5512/Y (BUFx24_ASAP7_75t_R)
    52   64.3716    0.0568    0.1482    4.3466 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    67   82.2499    0.0697    0.1027    4.4493 v wire5509/Y (BUFx24_ASAP7_75t_R)
    64   77.5686    0.0638    0.1007    4.5500 v wire5508/Y (BUFx24_ASAP7_75t_R)
    61   75.4476    0.0627    0.1337    4.6837 v wire5507/Y (BUFx24_ASAP7_75t_R)
                    0.1501    0.0468    4.7304 v u_egress.residual_x[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        4.7304   data arrival time

                    0.0221    0.0010    5.2474 ^ u_egress.residual_x[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.2174   clock uncertainty
                              0.0000    5.2174   clock reconvergence pessimism
                             -0.0672    5.1502   library setup time
                                        5.1502   data required time
                                       -4.7304   data arrival time
                                        0.4197   slack (MET)
```

### shift SS hold, +33.2 ps

```text
Startpoint: rec_flip_z[36]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: rec_flip_z[30]$_SDFFE_PP0P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0236    0.0034    0.2455 ^ rec_flip_z[36]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.3014    0.0397    0.0656    0.3111 v rec_flip_z[36]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0397    0.0003    0.3114 v rec_flip_z[30]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.3114   data arrival time

                    0.0317    0.0061    0.2906 ^ rec_flip_z[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2986   clock uncertainty
                             -0.0298    0.2688   clock reconvergence pessimism
                              0.0095    0.2783   library hold time
                                        0.2783   data required time
                                       -0.3114   data arrival time
                                        0.0332   slack (MET)
```

### func FF setup, +136.0 ps

```text
Startpoint: res_data[27]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: res_data[27] (output port clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                    0.0199    0.0046    0.2253 ^ res_data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    5.5468    0.0376    0.0479    0.2732 ^ res_data[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    4.3191    0.0306    0.0194    0.2926 v _77123_/Y (INVx1_ASAP7_75t_L)
     1    5.3412    0.0164    0.0258    0.3184 v output136/Y (BUFx2_ASAP7_75t_L)
                    0.0164    0.0007    0.3191 v res_data[27] (out)
                                        0.3191   data arrival time

                             -0.0300    1.0051   clock uncertainty
                              0.0000    1.0051   clock reconvergence pessimism
                             -0.5500    0.4551   output external delay
                                        0.4551   data required time
                                       -0.3191   data arrival time
                                        0.1360   slack (MET)
```

### func FF hold, +8.7 ps

```text
Startpoint: u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.broadcast[259]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0181    0.0036    0.1821 ^ u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.3769    0.0246    0.0363    0.2184 v u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0246    0.0003    0.2186 v u_array.broadcast[259]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2186   data arrival time

                    0.0156    0.0026    0.2100 ^ u_array.broadcast[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2180   clock uncertainty
                             -0.0138    0.2042   clock reconvergence pessimism
                              0.0057    0.2099   library hold time
                                        0.2099   data required time
                                       -0.2186   data arrival time
                                        0.0087   slack (MET)
```

### shift FF setup, +1125.6 ps

```text
Startpoint: scan_en (input port clocked by clk_core)
Endpoint: u_egress.residual_x[28]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max
Fanout       Cap      Slew     Delay      Time   Description
                              2.0000    2.2021 v input external delay
     1    0.7566    0.0067    0.0008    2.2029 v scan_en (in)
     1    0.6196    0.0050    0.0133    2.2162 v hold7966/Y (BUFx2_ASAP7_75t_R)
     1    1.4279    0.0070    0.0140    2.2303 v hold6488/Y (BUFx2_ASAP7_75t_R)
     1    0.6294    0.0059    0.0170    2.2473 v scan_en_buffer182/Y (BUFx12_ASAP7_75t_R)
     1    2.6650    0.0101    0.0163    2.2636 v hold6489/Y (BUFx2_ASAP7_75t_R)
    55   77.8397    0.0219    0.0218    2.2854 v wire5598/Y (BUFx24_ASAP7_75t_R)
    45   63.8272    0.0190    0.0671    2.3525 v load_slew5597/Y (BUFx24_ASAP7_75t_R)
    48   66.8026    0.0174    0.0574    2.4099 v load_slew5579/Y (BUFx24_ASAP7_75t_R)
    57   78.8427    0.0219    0.1025    2.5125 v load_slew5577/Y (BUFx24_ASAP7_75t_R)
    55   80.0955    0.0259    0.1226    2.6350 v load_slew5576/Y (BUFx24_ASAP7_75t_R)
    53   79.2871    0.0225    0.1096    2.7447 v wire5529/Y (BUFx24_ASAP7_75t_R)
    46   66.7893    0.0220    0.0723    2.8169 v load_slew5528/Y (BUFx24_ASAP7_75t_R)
    61   90.1308    0.0323    0.0855    2.9025 v load_slew5527/Y (BUFx24_ASAP7_75t_R)
    55   79.9807    0.0268    0.1022    3.0047 v wire5524/Y (BUFx24_ASAP7_75t_R)
    53   74.8145    0.0223    0.0829    3.0876 v load_slew5523/Y (BUFx24_ASAP7_75t_R)
    50   70.6892    0.0224    0.1023    3.1899 v load_slew5522/Y (BUFx24_ASAP7_75t_R)
    55   74.0981    0.0267    0.0732    3.2631 v load_slew5521/Y (BUFx24_ASAP7_75t_R)
    53   74.8023    0.0214    0.0932    3.3563 v load_slew5514/Y (BUFx24_ASAP7_75t_R)
    54   75.0592    0.0266    0.1089    3.4652 v load_slew5513/Y (BUFx24_ASAP7_75t_R)
    52   73.4117    0.0187    0.1009    3.5660 v wire5512/Y (BUFx24_ASAP7_75t_R)
    52   72.3672    0.0255    0.1156    3.6816 v load_slew5510/Y (BUFx24_ASAP7_75t_R)
    67   92.4733    0.0421    0.0685    3.7501 v wire5509/Y (BUFx24_ASAP7_75t_R)
    64   87.3464    0.0335    0.0685    3.8186 v wire5508/Y (BUFx24_ASAP7_75t_R)
    61   84.5073    0.0322    0.1002    3.9188 v wire5507/Y (BUFx24_ASAP7_75t_R)
                    0.1523    0.0502    3.9690 v u_egress.residual_x[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                        3.9690   data arrival time

                    0.0134    0.0011    5.1653 ^ u_egress.residual_x[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    5.1353   clock uncertainty
                              0.0000    5.1353   clock reconvergence pessimism
                             -0.0407    5.0946   library setup time
                                        5.0946   data required time
                                       -3.9690   data arrival time
                                        1.1256   slack (MET)
```

### shift FF hold, +8.7 ps

```text
Startpoint: u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_array.broadcast[259]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min
Fanout       Cap      Slew     Delay      Time   Description
                    0.0181    0.0036    0.1821 ^ u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.3769    0.0246    0.0363    0.2184 v u_array.g_row[4].u_row.pair_q[0][24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0246    0.0003    0.2186 v u_array.broadcast[259]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                        0.2186   data arrival time

                    0.0156    0.0026    0.2100 ^ u_array.broadcast[259]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2180   clock uncertainty
                             -0.0138    0.2042   clock reconvergence pessimism
                              0.0057    0.2099   library hold time
                                        0.2099   data required time
                                       -0.2186   data arrival time
                                        0.0087   slack (MET)
```
