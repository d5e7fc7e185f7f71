include = "signoff/npd.limits.toml"
name = "npd_eco2"
design = "build/eco2/src/design.json"
patience = 4

# Release 2.1: the decision enable as a metal-only ECO on the Release 2.0
# layout. make eco2-src writes the patched copy that the design names.
[vars]
odb = "build/eco2/final.odb"

[files]
synth = "build/eco2/synth/npd.v"
odb = "$odb"
gds = "build/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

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
reason = "the scan chains are stitched after global placement and again after the clock tree, and the ECO joins the enable flop to one"

[[allow]]
what = "constant_output"
names = ["res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]"]
reason = "bits 47:41 of both residual beats are specified as 0 (Sphalerite-NPD interface, Output records)"

# A change in metal alone: every cell of Release 2.0 stays in its place,
# and the cell pins and the power grid keep their shapes.
[frozen]
start = "build/r2/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M8", "M9", "V7", "V8"]
except = ["eco2_*", "spare_*_low*", "_00326_", "_38013_", "net5253", "net5522", "rst_config", "clknet_tree_143"]
reason = """The cell pins of ASAP7 lie on M1, so every pin that the ECO connects or cuts takes or loses a V1 via, whose bottom pad is an M1 shape. These are the new nets (eco2_*), the spare tie nets that lose an input, and the existing nets that gain or lose a pin: reg_we from its register, the address decode, the inverted center valid, a scan_en branch and the true rst_config. The router also moved a leaf net of the clock tree (clknet_tree_143) to clear spacing to the new wires, with a V1 via of its own at an existing pin. make eco2-masks holds M1 to via pads alone, with no M1 wire added or removed."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the strobe, the next state, the flop, the decide gate and the chain
[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "cell_area_um2"
max = 8120

[[goal]]
figure = "power_mw"
max = 66.0

[[fault]]
name = "enable_set_by_grid_x"
build = "sed -i -e \"s/ADDR_ENABLE = {1'b1,/ADDR_ENABLE = {1'b0,/\" build/eco2/src/rtl/npd_config.sv"
fails = "bench"

[[fault]]
name = "enable_flop_left_out_of_its_chain"
build = "openroad -no_splash -exit tests/faults/eco2_unchained.tcl"
command = "python3 checks/scan_flush.py build/eco2/final.odb --chains build/eco2/scan_chains.txt --idle-memories"
says = "the record lists spare_"
needs = ["build/eco2/final.odb", "build/eco2/scan_chains.txt", "build/eco2/enable_flop.txt"]
release = true
