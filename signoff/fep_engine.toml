include = "signoff/fep_engine.limits.toml"
design = "design.json"

[files]
synth = "build/fep_engine/results/asap7/fep_engine/base/1_2_yosys.v"
odb = "build/fep_engine/results/asap7/fep_engine/base/6_final.odb"
gds = "build/fep_engine/results/asap7/fep_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fep_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fep_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fep_tile"
lef = "build/views/fep_tile.lef"
gds = "build/views/fep_tile.gds"
lib = { slow = "build/views/fep_tile_slow.lib", fast = "build/views/fep_tile_fast.lib", typical = "build/views/fep_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
