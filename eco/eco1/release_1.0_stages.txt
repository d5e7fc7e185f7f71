# scripts/stage_hashes.py on a rebuild of the Release 1.0 sources; its final.odb equals the release run's
# The SDC sums are taken with the library cell derates sorted, as the script
# compares them, from the same files whose plain sums were recorded first.
3ddf268ec52a85f80816fe3018aba094867ff742c5a9e61a01358d054f263925  floorplan.odb
d0cf8aa64c61f26d5c8a82e148bd8121d6db2d2990501f2734f26eef0498faac  floorplan.sdc
5fd199e72e7528b1c0d03b41863e99336a30f8ff7746e09bab92126d6adb64f3  reports/floorplan.txt
4074c0dc1718ee411b7ced697ca60d45f5632ce06b7daf3fec3dbc8cc1df2a7c  reports/floorplan_density.png
2ec9a88e77cbb430194a76c4bbccb3145c03c7ff977a442ffafe4f4ddb16b6b1  scan_swap.odb
d0cf8aa64c61f26d5c8a82e148bd8121d6db2d2990501f2734f26eef0498faac  scan_swap.sdc
51c824bd06b6f6bfd823c3405511eb9638da960818651d9dc6c0aaccf4856e83  reports/scan_swap.txt
fa0c2a7c9dfa67abadd395f4082b41483d13448d75bbeeea828035eb780ac86f  global_place.odb
d0cf8aa64c61f26d5c8a82e148bd8121d6db2d2990501f2734f26eef0498faac  global_place.sdc
e46dd8163cd1345d85c739de6e4396461e5120c5671e4e6caa58578b224d06e5  reports/global_place.txt
3ec786e542258ab84f263bf06094728f7a7b9d177e19f63573e98cd9b11dd02f  reports/global_place_density.png
3272bdc524119858a264e121d8b828386971b60076188cd1725408074fd752c6  reports/global_place_timing.txt
f9d13b0c6bb1b5ad81bea5c781aa05af148cc3ebd8f2de0c60f7f2d97d63697b  scan_stitch.odb
d0cf8aa64c61f26d5c8a82e148bd8121d6db2d2990501f2734f26eef0498faac  scan_stitch.sdc
0600d75ca47f814a32c0af51e9d16be834935d6d7d76d5606245546d5ea3420f  reports/scan_stitch.txt
13f7eae40a3b78f5cfa0c302936b85e313fad6ad51ecb30448e1665c473ac5f1  reports/scan_stitch_timing.txt
2a699b08203819d78cbcce9bba4e69013f1242043a7c80d7bf2b0c970ea0e2d8  detail_place.odb
d0cf8aa64c61f26d5c8a82e148bd8121d6db2d2990501f2734f26eef0498faac  detail_place.sdc
38187646f3a2911ef4ccbfa53bf969890938ea7737b5a65a8c7c0883f03d02f5  reports/detail_place.txt
0eff40bcdc9bd80067be1415941ca85392630bc975a389084da172b67f89d150  reports/detail_place_density.png
3255f974a635b6b3b94beebdaaa98f470dbc71cccf9fac9056b4e9a345a5890e  reports/detail_place_timing.txt
a1d5e359a1650afda3d6fd0bf1c15f77ded20773b48d0c07e499ebcef5349421  cts.odb
96cb9ef5ff00e4f94183c90fd6e8664b1e97c7ee9e33a567878ef4399935e6bd  cts.sdc
863e7d5370a896e52b5e1d4923fa36fabf63567332ff029adbea8394de1aeb93  reports/cts.txt
b49765a936049fda4c04af0ccaae23ebb3ccd4ff41bb72c96f2307d696df9ca0  reports/cts_timing.txt
ac95266e5c95c6ee3f2e62586777072d04034b716297b27cc262a8f21344410b  global_route.odb
7eeaf983f1f26dfdff6b59a275f1e8acde8d6a095eef6568dfe556de21894cb8  global_route.sdc
790324bd14ddbe759c38915c9c8143f5458ddb040533383d83e8c9aa9d3a8967  reports/global_route.txt
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  reports/global_route_antennas.txt
dca1fe8a0983b9291a9b05d87a1d484373883e15c1c9bd4a3e67e73c1f89d9a1  reports/global_route_timing.txt
84e14b86d3399f241d3cfa69fc76db1d4b54add038a9d57246d69f425bf0bb83  detail_route.odb
0b6a05c3429004f6a4270426ddd1b3ea7289ab59a9bac438770242f129560714  detail_route.sdc
9c126ba684bf1d8cd8e7fa1788d3bf3413faae67ec07a411294736b63c4377b5  reports/detail_route.txt
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  reports/detail_route_antennas.txt
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  reports/detail_route_drc.rpt
1414759232f1f9c1cbc1611d078c144e132780bb3179476a472df926b0fe41fa  route_repair.odb
eb93e343d3cb3cebe8699b45e92cded6d726bfdaec323a20287c396472a460e7  route_repair.sdc
c05bd34fa7d704b11e83cf7a5f1c328cba2dda12d1423e48450af78e2866f831  reports/route_repair.txt
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  reports/route_repair_drc.rpt
7f53a24ff680784b41cd91087071260b5bbbb36258a28130a3df77d34ea1029e  vt_recover.odb
f7ae6528bb575fb7b96704038b78566f3defdfa3264c68cd763b91793de3fd1a  vt_recover.sdc
ef71366a92273458d4aadc7bca3d2366b8235763026148d6cce1325aed4dc164  reports/vt_recover.txt
7f0ad4bc3d28a86391cc4f9a77652bd898bb61b3ba4ef3078e8529a3d2b8dbe8  final.odb
747e145d7a88f609bc54b93957802198efe1d6571f5c054ff70bc78d6a24545d  final.sdc
4380932d453b4fe15c15d0d79288e1d3952223b5bb1320336f31aa355925ab09  reports/final_layout.png
82b6c553c3f907339a79f3dccaa3e3b3aaa15963e0c2661e86842cc7c0da5736  reports/final_timing.txt
f222ab0aa234bce1b054be9ef571325e3e7f04baa0d71d522bc5bfd1dba4368b  synth/npd.v
af9ed5b4ddcc52b4272510eaae8c0c76fba7f6a9f7877e2cb051bf3805838f6d  scan_chains.txt
dd6fc044cad30fea7e0839255d12a4c462b473121c7b78a4bf6357678afdd131  global_route.guide
1057cca83f04654beef035b2914f60f4195090b8afd9d207a03ce5947af4427d  global_route_SS.spef
1057cca83f04654beef035b2914f60f4195090b8afd9d207a03ce5947af4427d  global_route_FF.spef
fada2aa5ce78ae007293a4c7ddc645962bf35ebcec52cbb55918cabe3700a93a  route_repair_before.spef
0075ae314fcd85074eea371d1af6b491555c45ec3a512a40656a8a2057a598b8  route_repair_after.spef
04bf1ef3b377cfdb17dc602962afd894d2cfab00981707a4608e7d866272da4d  final.def
3e5ffd6750804ae664125b233272b42acef26966e4919f4bee8e1201c4e926f4  final.v
f8243c1fb1993f483ee08e06b51efc3ca9e97ef81322d215646a0618d887a061  final.spef
bc6dfccd4d0273f2254b61595544310d80fba8a39bea586e471304d194972ae1  final.gds
c04f43708913e1723e0d6e02ef29c2a4c0ed9075af173e16922a6ae6a9678672  floorplan.odb as DEF
8e8ba0ad9117ded906eb7c261fb3939d1c920de8738ba1151735c449c3c67590  scan_swap.odb as DEF
5400f4bd2ed026cebb993016dea5679688a0da9ea359ba154c5762899a754ba3  global_place.odb as DEF
366d6531ab7338b1370c0ba988f837f6669c0d7ca8ce8d65565789ef20f764b4  scan_stitch.odb as DEF
4df95b47fc2368e2ecf540cb773bbca64c8e41e55929d0cf70abc3f6b564e1d7  detail_place.odb as DEF
aed5a4bf476a410edb81ec4d4a8e378f38a7b3d9a003ba85a5dfb8de7c59cc8d  cts.odb as DEF
c8fa408ce23fcae22223857a35fc6294d8e51ed530d37840d9a064d081cec751  global_route.odb as DEF
01f3a0b349b379a58799e9bdfd4d79d7c43a5950afeab7060d4d0a7bc3beaf95  detail_route.odb as DEF
0cf7a354844d68c2336be71543bc29993cf962efe0064b5b17851127cabe641b  route_repair.odb as DEF
66bf15192492b9bbc5049d878b3f061250e467ed3ebd0a225498f50d8c4bb202  vt_recover.odb as DEF
04bf1ef3b377cfdb17dc602962afd894d2cfab00981707a4608e7d866272da4d  final.odb as DEF
