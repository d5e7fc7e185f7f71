include = "signoff/npd.limits.toml"
name = "npd_eco1"
design = "build/eco1/src/design.json"
patience = 4

# Release 1.1: the scan-shift ECO on the Release 1.0 layout. make eco1-src
# writes the patched copy that the design names.
[vars]
odb = "build/eco1/final.odb"

[files]
synth = "build/eco1/synth/npd.v"
odb = "$odb"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]"]
reason = "bits 47:41 of both residual beats are specified as 0 (Sphalerite-NPD interface, Output records)"

# The ECO clears fill in windows beside the macro pins and around each
# repair site and fills them again (3,738 fill cells in the development
# build). The command leaves fill out of the comparison, so that exception
# needs no entry, and no other Release 1.0 cell may be removed.
[frozen]
start = "build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# from the plan: 24 gate cells, about 60 ps of delay cells on each of the
# 8 memory branches, and hold repair on the scan_en tree
[[goal]]
figure = "cells_added"
max = 100

# the nets of the added cells and those that they split
[[goal]]
figure = "nets_rerouted"
max = 200

[[fault]]
name = "weight_gate_removed_in_rtl"
build = "sed -i -e 's/assign ram_ce = ce && !scan_en;/assign ram_ce = ce;/' -e 's/assign ram_we = we && !scan_en;/assign ram_we = we;/' build/eco1/src/rtl/npd_weight_ram.sv"
fails = "bench"

[[fault]]
name = "weight_gate_removed_in_layout"
build = "openroad -no_splash -exit tests/faults/eco1_remove_gate.tcl"
command = "python3 checks/scan_flush.py build/eco1/final.odb --chains build/scan_chains.txt --idle-memories"
says = "g_weight[0].u_ram.u_ram.probe: ce_in"
needs = ["build/eco1/final.odb", "build/scan_chains.txt"]
release = true
