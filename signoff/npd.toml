include = "signoff/npd.limits.toml"
design = "design.json"
patience = 4

# the database that timing reads; the Vt record also times the one before
# recovery (-D odb=build/route_repair.odb)
[vars]
odb = "build/final.odb"

[files]
synth = "build/synth/npd.v"
odb = "$odb"
gds = "build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
