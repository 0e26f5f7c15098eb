include = "signoff/fep_engine.limits.toml"
name = "fep_engine-eco"
design = "design.json"

[files]
synth = "build/fep_engine/results/asap7/fep_engine/base/1_2_yosys.v"
odb = "build/fep_engine/results/asap7/fep_engine/eco/6_final.odb"
gds = "build/fep_engine/results/asap7/fep_engine/eco/6_final.gds"

# SECOND STEPPING
# A hold and transition ECO on the first stepping's routed top, with the
# tile's ECO views. Only sizes and buffers may change; the clock tree, pins
# and outline stay.
[frozen]
start = "build/fep_engine/results/asap7/fep_engine/repair/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the second stepping is an ECO of the first on its routed database"

[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
uncertainty_ns = [0.010, 0.035]

# POWER
# Bump feed points from the Taffeta-FEP specification, section Power, as
# printed by scripts/power_sources.tcl from the floorplanned database. Each
# tile draws its own run's power at its M6 supply pins.
[power]
mode = "func"
sources.VDD = [["M9", 7.200, 25.356], ["M9", 7.200, 31.356], ["M9", 7.200, 37.356], ["M9", 7.200, 70.356], ["M9", 7.200, 76.356], ["M9", 7.200, 82.356], ["M9", 7.200, 115.356], ["M9", 7.200, 121.356], ["M9", 7.200, 127.356], ["M9", 7.200, 160.356], ["M9", 7.200, 166.356], ["M9", 7.200, 172.356], ["M9", 7.200, 205.356], ["M9", 7.200, 211.356], ["M9", 7.200, 217.356], ["M9", 50.400, 25.356], ["M9", 50.400, 31.356], ["M9", 50.400, 37.356], ["M9", 50.400, 70.356], ["M9", 50.400, 76.356], ["M9", 50.400, 82.356], ["M9", 50.400, 115.356], ["M9", 50.400, 121.356], ["M9", 50.400, 127.356], ["M9", 50.400, 160.356], ["M9", 50.400, 166.356], ["M9", 50.400, 172.356], ["M9", 50.400, 205.356], ["M9", 50.400, 211.356], ["M9", 50.400, 217.356], ["M9", 93.600, 25.356], ["M9", 93.600, 31.356], ["M9", 93.600, 37.356], ["M9", 93.600, 70.356], ["M9", 93.600, 76.356], ["M9", 93.600, 82.356], ["M9", 93.600, 115.356], ["M9", 93.600, 121.356], ["M9", 93.600, 127.356], ["M9", 93.600, 160.356], ["M9", 93.600, 166.356], ["M9", 93.600, 172.356], ["M9", 93.600, 205.356], ["M9", 93.600, 211.356], ["M9", 93.600, 217.356], ["M9", 136.800, 25.356], ["M9", 136.800, 31.356], ["M9", 136.800, 37.356], ["M9", 136.800, 70.356], ["M9", 136.800, 76.356], ["M9", 136.800, 82.356], ["M9", 136.800, 115.356], ["M9", 136.800, 121.356], ["M9", 136.800, 127.356], ["M9", 136.800, 160.356], ["M9", 136.800, 166.356], ["M9", 136.800, 172.356], ["M9", 136.800, 205.356], ["M9", 136.800, 211.356], ["M9", 136.800, 217.356], ["M9", 180.000, 25.356], ["M9", 180.000, 31.356], ["M9", 180.000, 37.356], ["M9", 180.000, 70.356], ["M9", 180.000, 76.356], ["M9", 180.000, 82.356], ["M9", 180.000, 115.356], ["M9", 180.000, 121.356], ["M9", 180.000, 127.356], ["M9", 180.000, 160.356], ["M9", 180.000, 166.356], ["M9", 180.000, 172.356], ["M9", 180.000, 205.356], ["M9", 180.000, 211.356], ["M9", 180.000, 217.356], ["M9", 223.200, 25.356], ["M9", 223.200, 31.356], ["M9", 223.200, 37.356], ["M9", 223.200, 70.356], ["M9", 223.200, 76.356], ["M9", 223.200, 82.356], ["M9", 223.200, 115.356], ["M9", 223.200, 121.356], ["M9", 223.200, 127.356], ["M9", 223.200, 160.356], ["M9", 223.200, 166.356], ["M9", 223.200, 172.356], ["M9", 223.200, 205.356], ["M9", 223.200, 211.356], ["M9", 223.200, 217.356], ["M9", 266.400, 25.356], ["M9", 266.400, 31.356], ["M9", 266.400, 37.356], ["M9", 266.400, 70.356], ["M9", 266.400, 76.356], ["M9", 266.400, 82.356], ["M9", 266.400, 115.356], ["M9", 266.400, 121.356], ["M9", 266.400, 127.356], ["M9", 266.400, 160.356], ["M9", 266.400, 166.356], ["M9", 266.400, 172.356], ["M9", 266.400, 205.356], ["M9", 266.400, 211.356], ["M9", 266.400, 217.356], ["M9", 309.600, 25.356], ["M9", 309.600, 31.356], ["M9", 309.600, 37.356], ["M9", 309.600, 70.356], ["M9", 309.600, 76.356], ["M9", 309.600, 82.356], ["M9", 309.600, 115.356], ["M9", 309.600, 121.356], ["M9", 309.600, 127.356], ["M9", 309.600, 160.356], ["M9", 309.600, 166.356], ["M9", 309.600, 172.356], ["M9", 309.600, 205.356], ["M9", 309.600, 211.356], ["M9", 309.600, 217.356]]
sources.VSS = [["M9", 25.600, 25.356], ["M9", 25.600, 31.356], ["M9", 25.600, 37.356], ["M9", 25.600, 70.356], ["M9", 25.600, 76.356], ["M9", 25.600, 82.356], ["M9", 25.600, 115.356], ["M9", 25.600, 121.356], ["M9", 25.600, 127.356], ["M9", 25.600, 160.356], ["M9", 25.600, 166.356], ["M9", 25.600, 172.356], ["M9", 25.600, 205.356], ["M9", 25.600, 211.356], ["M9", 25.600, 217.356], ["M9", 68.800, 25.356], ["M9", 68.800, 31.356], ["M9", 68.800, 37.356], ["M9", 68.800, 70.356], ["M9", 68.800, 76.356], ["M9", 68.800, 82.356], ["M9", 68.800, 115.356], ["M9", 68.800, 121.356], ["M9", 68.800, 127.356], ["M9", 68.800, 160.356], ["M9", 68.800, 166.356], ["M9", 68.800, 172.356], ["M9", 68.800, 205.356], ["M9", 68.800, 211.356], ["M9", 68.800, 217.356], ["M9", 112.000, 25.356], ["M9", 112.000, 31.356], ["M9", 112.000, 37.356], ["M9", 112.000, 70.356], ["M9", 112.000, 76.356], ["M9", 112.000, 82.356], ["M9", 112.000, 115.356], ["M9", 112.000, 121.356], ["M9", 112.000, 127.356], ["M9", 112.000, 160.356], ["M9", 112.000, 166.356], ["M9", 112.000, 172.356], ["M9", 112.000, 205.356], ["M9", 112.000, 211.356], ["M9", 112.000, 217.356], ["M9", 155.200, 25.356], ["M9", 155.200, 31.356], ["M9", 155.200, 37.356], ["M9", 155.200, 70.356], ["M9", 155.200, 76.356], ["M9", 155.200, 82.356], ["M9", 155.200, 115.356], ["M9", 155.200, 121.356], ["M9", 155.200, 127.356], ["M9", 155.200, 160.356], ["M9", 155.200, 166.356], ["M9", 155.200, 172.356], ["M9", 155.200, 205.356], ["M9", 155.200, 211.356], ["M9", 155.200, 217.356], ["M9", 198.400, 25.356], ["M9", 198.400, 31.356], ["M9", 198.400, 37.356], ["M9", 198.400, 70.356], ["M9", 198.400, 76.356], ["M9", 198.400, 82.356], ["M9", 198.400, 115.356], ["M9", 198.400, 121.356], ["M9", 198.400, 127.356], ["M9", 198.400, 160.356], ["M9", 198.400, 166.356], ["M9", 198.400, 172.356], ["M9", 198.400, 205.356], ["M9", 198.400, 211.356], ["M9", 198.400, 217.356], ["M9", 241.600, 25.356], ["M9", 241.600, 31.356], ["M9", 241.600, 37.356], ["M9", 241.600, 70.356], ["M9", 241.600, 76.356], ["M9", 241.600, 82.356], ["M9", 241.600, 115.356], ["M9", 241.600, 121.356], ["M9", 241.600, 127.356], ["M9", 241.600, 160.356], ["M9", 241.600, 166.356], ["M9", 241.600, 172.356], ["M9", 241.600, 205.356], ["M9", 241.600, 211.356], ["M9", 241.600, 217.356], ["M9", 284.800, 25.356], ["M9", 284.800, 31.356], ["M9", 284.800, 37.356], ["M9", 284.800, 70.356], ["M9", 284.800, 76.356], ["M9", 284.800, 82.356], ["M9", 284.800, 115.356], ["M9", 284.800, 121.356], ["M9", 284.800, 127.356], ["M9", 284.800, 160.356], ["M9", 284.800, 166.356], ["M9", 284.800, 172.356], ["M9", 284.800, 205.356], ["M9", 284.800, 211.356], ["M9", 284.800, 217.356]]

# The second stepping's 130 ps bar on data nets is not in these constraints:
# the timer holds propagated clock nets to a -data_path limit too, which
# would bind the frozen tree. make check-data-slew measures it, and sign-off
# judges the first stepping's 180 ps bar on every net.
[[mode]]
name = "func"
sdc = ["constraints/fep_engine_func.sdc", "constraints/fep_engine_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fep_engine_shift.sdc", "constraints/fep_engine_eco.sdc"]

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
lef = "build/views-eco/fep_tile.lef"
gds = "build/views-eco/fep_tile.gds"
lib = { slow = "build/views-eco/fep_tile_slow.lib", fast = "build/views-eco/fep_tile_fast.lib", typical = "build/views-eco/fep_tile_typical.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pair_data[79]"]
reason = "bit 79 of the pair word is reserved and ignored (Taffeta-FEP specification, section Pair flow)"

[[allow]]
what = "constant_output"
names = ["dec_data[7]"]
reason = "bit 7 of the decision word is always 0 (Taffeta-FEP interface specification, section Decision link)"

# CLOCK-DOMAIN CROSSINGS
# The register port's handshake (Taffeta-FEP register port note, sections
# Synchronizers and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.forward", "u_regport.ack_level", "core_rst_n"]
reason = "request and acknowledge levels and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_we", "u_regport.held_wdata"]
reason = "held by the handshake while forward is high, loaded into clk under request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.result_rdata", "u_regport.result_err"]
reason = "held in clk while ack_level is high, taken into reg_clk under ack_seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
