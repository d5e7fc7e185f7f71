include = "signoff/npd.limits.toml"
name = "npd_r2"
design = "build/eco1/src/design.json"
patience = 4

# Release 2.0: the Release 1.1 function implemented again on the same
# outline. make eco1-src writes the patched copy that the design names, and
# make r2-final synthesizes it afresh and lays it out in build/r2.
[vars]
odb = "build/r2/final.odb"

[files]
synth = "build/r2/synth/npd.v"
odb = "$odb"
gds = "build/r2/final.gds"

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
reason = "the scan chains are stitched after global placement and again after the clock tree"

[[allow]]
what = "constant_output"
names = ["res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]"]
reason = "bits 47:41 of both residual beats are specified as 0 (Sphalerite-NPD interface, Output records)"

# Release 1.1 less the hold buffers, plus the spare groups and 1% of the
# logic for the spread of a fresh synthesis and repair
[[goal]]
figure = "cell_area_um2"
max = 8120

# the hold cells on toggling nets and a leaf stage sized to its load
[[goal]]
figure = "power_mw"
max = 66.0
