include = "signoff/fep_tile.limits.toml"
name = "fep_tile-eco"
design = "designs/fep_tile.json"

[files]
synth = "build/fep_tile/results/asap7/fep_tile/base/1_2_yosys.v"
odb = "build/fep_tile/results/asap7/fep_tile/eco/6_final.odb"
gds = "build/fep_tile/results/asap7/fep_tile/eco/6_final.gds"

# SECOND STEPPING
# A hold and transition ECO on the first stepping's routed tile. Only sizes
# and buffers may change; the clock tree, pins and outline stay.
[frozen]
start = "build/fep_tile/results/asap7/fep_tile/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the second stepping is an ECO of the first on its routed database"

[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS
# Derived from the top's placement in the Taffeta-FEP floorplan note: the
# spine's registers launch and capture across the tile edge in one cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.6]
output_ns = [0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0, 0.8]
output_ns = [0, 0.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The second stepping's 130 ps bar on data nets is not in these constraints:
# the timer holds propagated clock nets to a -data_path limit too, which
# would bind the frozen tree. make check-data-slew measures it, and sign-off
# judges the first stepping's 180 ps bar on every net.
[[mode]]
name = "func"
sdc = ["constraints/fep_tile_func.sdc", "constraints/fep_tile_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fep_tile_shift.sdc", "constraints/fep_tile_eco.sdc"]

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
