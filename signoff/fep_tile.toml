include = "signoff/fep_tile.limits.toml"
design = "designs/fep_tile.json"

[files]
synth = "build/fep_tile/results/asap7/fep_tile/base/1_2_yosys.v"
odb = "build/fep_tile/results/asap7/fep_tile/base/6_final.odb"
gds = "build/fep_tile/results/asap7/fep_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fep_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fep_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
