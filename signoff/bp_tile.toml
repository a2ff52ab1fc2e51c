include = "signoff/bp_tile.limits.toml"
design = "designs/bp_tile.json"
patience = 4

[files]
synth = "build/bp_tile/results/1_2_yosys.v"
odb = "build/bp_tile/eco/results/7_timing_eco.odb"
gds = "build/bp_tile/eco/results/7_timing_eco.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bp_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bp_tile.sdc"]
vars = { MODE = "shift" }

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[allow]]
what = "constant_output"
names = ["px_x[0]", "px_x[1]"]
reason = "a pixel row starts at a multiple of four columns, as the interface's px_x field states"

# Checks of our own, each on a copy with one bad input

[[fault]]
name = "starting_utilization"
build = "python3 tests/plant_fault.py build/bp_tile/results/2_floorplan.odb build/bp_tile/results/2_floorplan.odb --fault small-core"
command = "python3 tests/check_floorplan.py --level bp_tile --results build/bp_tile/results --tech build/tech"
says = "FAIL  floorplan utilization"
needs = ["build/bp_tile/results/2_floorplan.odb", "build/bp_tile/results/3_place.odb"]

[[fault]]
name = "slvt_share"
build = "python3 tests/plant_fault.py build/bp_tile/eco/results/7_timing_eco.odb build/bp_tile/eco/results/7_timing_eco.odb --fault all-slvt"
command = "python3 tests/check_vt_share.py bp_tile=build/bp_tile/eco/results/7_timing_eco.odb"
says = "FAIL  bp_tile"
needs = ["build/bp_tile/eco/results/7_timing_eco.odb"]

[[fault]]
name = "chain_length"
build = "sed -i 's/^chain 1 clk 1532$/chain 1 clk 1533/' build/bp_tile/reports/scan_chains.txt"
command = "python3 tests/check_chain_length.py bp_tile=build/bp_tile/reports/scan_chains.txt"
says = "FAIL  bp_tile    chain  1"

[[fault]]
patch = "tests/faults/lane_latency_delay.patch"
command = "bash tests/lane_latency/run.sh"
says = "FAIL  pass 1 first word"

# The scan shift reads the latest tile database, which is the layout in a copy.
[[fault]]
name = "scan_shift"
build = "python3 tests/plant_fault.py build/bp_tile/eco/results/7_timing_eco.odb build/bp_tile/eco/results/7_timing_eco.odb --fault open-scan"
command = "make -f tests/checks.mk scan-shift SCAN_TILE_ODB=build/bp_tile/eco/results/7_timing_eco.odb"
says = "FAIL  chain"
needs = ["build/bp_tile/eco/results/7_timing_eco.odb"]

# The scan input proof reads the tile's final netlist: one scan_in bit also wired to the first D
# pin in it, or every scan_en connection moved to rst_n.
[[fault]]
name = "scan_input_load"
build = "sed -i '0,/[.]D(/s/[.]D([^)]*)/.D(scan_in[1])/' build/bp_tile/eco/results/7_timing_eco.v"
command = "python3 tests/check_tile_scan_inputs.py build/bp_tile/eco/results/7_timing_eco.v"
says = "FAIL  scan_in[1]  reaches D of"
needs = ["build/bp_tile/eco/results/7_timing_eco.v"]

[[fault]]
name = "scan_enable_source"
build = "sed -E -i 's/[.]([A-Z]+)[(]scan_en[)]/.\\1(rst_n)/' build/bp_tile/eco/results/7_timing_eco.v"
command = "python3 tests/check_tile_scan_inputs.py build/bp_tile/eco/results/7_timing_eco.v"
says = "comes from input rst_n, not scan_en"
needs = ["build/bp_tile/eco/results/7_timing_eco.v"]
