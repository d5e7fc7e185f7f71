include = "signoff/npd_r3.limits.toml"
name = "npd_r3"
design = "build/r3/src/design.json"
patience = 4

# Release 3.0: the Release 2.1 function at 1.2 GHz on the Release 2.1
# footprint. make r3-src writes the patched copy that the design names, and
# make r3-final synthesizes it and lays it out in build/r3.
[vars]
odb = "build/r3/final.odb"

[files]
synth = "build/r3/synth/npd.v"
odb = "$odb"
gds = "build/r3/final.gds"

[[mode]]
name = "func"
sdc = ["build/r3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r3/src/constraints/shift.sdc"]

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
reason = "the scan chains are stitched after global placement and again after the clock tree"

# Bits 47:41 of both residual beats are 0 (Sphalerite-NPD interface, Output
# records), but the output register now holds its value through a feedback
# that synthesis keeps, so they are no constant outputs of the netlist.

# a drop-in for Release 2.1: the outline, the pins and their order
[frozen]
start = "build/r2/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "Release 3.0 replaces Release 2.1 in the chip floorplan, which the Release 2.1 ECO left with the outline and pins of Release 2.0"

# Release 2.1 with about 1,500 added registers and 5% of the logic for
# sizing, and its power scaled to 1.2 GHz with those registers, their clock
# and lower Vt
[[goal]]
figure = "cell_area_um2"
max = 9000

[[goal]]
figure = "power_mw"
max = 84.0

[[fault]]
name = "func_period_of_release_2_1"
build = "sed -i -e 's/-period 833/-period 1000/' build/r3/src/constraints/func/clk_core.sdc"
fails = "sdc"

# The drain step of the last site is issued exactly 7 cycles after its last
# layer-2 step. One cycle sooner, its layer-3 step reads the channels of the
# site before it.
[[fault]]
name = "layer3_step_before_its_channels_return"
build = "sed -i -e 's/localparam int DRAIN_CYCLES = 5;/localparam int DRAIN_CYCLES = 4;/' build/r3/src/rtl/npd_sequencer.sv"
fails = "bench"

# A WEIGHT packet whose last beat transfers at reset edge a + 1 is counted
# in the first cycle of the ingress reset. Without that cycle its last
# quarter is never written.
[[fault]]
name = "weight_tail_cut_by_reset"
build = "sed -i -e 's/assign rst_parse = rst && rst_seen;/assign rst_parse = rst;/' build/r3/src/rtl/npd_ingress.sv"
fails = "bench"
