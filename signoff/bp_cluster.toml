include = "signoff/bp_cluster.limits.toml"
design = "designs/bp_cluster.json"
patience = 8

[vars]
tile_views = "build/bp_tile/views"
results = "build/bp_cluster/results"
layout = "build/bp_cluster/eco/results/7_timing_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "bp_tile"
lef = "$tile_views/bp_tile.lef"
gds = "build/bp_tile/eco/results/7_timing_eco.gds"
lib = { slow = "$tile_views/bp_tile_ss.lib", typical = "$tile_views/bp_tile_tt.lib", fast = "$tile_views/bp_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bp_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bp_cluster.sdc"]
vars = { MODE = "shift" }

[[timing.port]]
name = "*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold*", "u_regs.req_we*", "u_regs.req_addr*", "u_regs.req_wdata*"]
reason = "held while the request or acknowledge level is up; sampled only after the level has passed its synchronizer. Not so for the read data when a core reset meets a read: this RTL clears the acknowledge level with rst_n, makes the access again and can rewrite rdata_hold while it is sampled. bp_cluster_eco, the cluster that is handed over, keeps the acknowledge level through a core reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]",
  "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with SE on scan_en, but SI and the top's six chain outputs are connected only after global placement"

[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only ID has read bits above 23, and its value 0x48420100 has these bits at 0"

[[allow]]
what = "constant_output"
names = ["pix_x[0]", "pix_x[1]"]
reason = "a pixel beat starts at a column that is a multiple of 4 (the interface's pix_x), so the spine registers only px_x[4:2] and these bits are 0; with the pixel buffers as registers synthesis now sees it (release-1)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte addresses are word aligned, so bits 1:0 are ignored, and no writable register is wider than 16 bits"

# Checks of our own, each on a copy with one bad input

[[fault]]
name = "notch_cell"
build = "python3 tests/plant_fault.py build/bp_cluster/eco/results/7_timing_eco.odb build/bp_cluster/eco/results/7_timing_eco.odb --fault notch-cell"
command = "python3 tests/check_notch.py build/bp_cluster/eco/results/7_timing_eco.odb --routed"
says = "FAIL  cells"
needs = ["build/bp_cluster/eco/results/7_timing_eco.odb"]

[[fault]]
name = "notch_strap"
build = "python3 tests/plant_fault.py build/bp_cluster/eco/results/7_timing_eco.odb build/bp_cluster/eco/results/7_timing_eco.odb --fault notch-strap"
command = "python3 tests/check_notch.py build/bp_cluster/eco/results/7_timing_eco.odb --routed"
says = "FAIL  supply shapes"
needs = ["build/bp_cluster/eco/results/7_timing_eco.odb"]

[[fault]]
name = "notch_placed"
build = "python3 tests/plant_fault.py build/bp_cluster/results/3_place.odb build/bp_cluster/results/3_place.odb --fault notch-cell"
command = "python3 tests/check_cluster_floorplan.py build/bp_cluster/results/3_place.odb --tech build/tech"
says = "FAIL  notch empty"
needs = ["build/bp_cluster/results/3_place.odb"]

[[fault]]
name = "channel_width"
build = "python3 tests/plant_fault.py build/bp_cluster/results/3_place.odb build/bp_cluster/results/3_place.odb --fault wide-channel"
command = "python3 tests/check_channels.py build/bp_cluster/results/3_place.odb"
says = "FAIL"
needs = ["build/bp_cluster/results/3_place.odb"]

# The next three checks miss on the routed cluster today, so each is shown failing on a committed
# passing case with one figure changed.
[[fault]]
name = "clock_offset"
build = "sed -i 's/mean 334.2 offset -2.0/mean 342.4 offset -10.2/' tests/cases/clock_offset/pass.rpt"
command = "python3 tests/check_clock_offset.py tests/cases/clock_offset/pass.rpt"
says = "FAIL  fast u_tile_3  port registers  -10.2 ps"

[[fault]]
name = "ir_split"
build = "sed -i 's/1.31/1.45/' tests/cases/ir_split/bp_cluster.json"
command = "python3 tests/check_ir_split.py --tile tests/cases/ir_split/bp_tile.json --cluster tests/cases/ir_split/bp_cluster.json"
says = "FAIL  bp_cluster drop 1.450%"

[[fault]]
name = "flat_timing_slack"
build = "sed -i 's/^func fast hold into_tile +20.0/func fast hold into_tile -0.4/' tests/cases/flat_timing/flat_func_fast.summary"
command = "python3 tests/check_flat_timing.py tests/cases/flat_timing"
says = "FAIL  func  fast hold  into_tile"

[[fault]]
name = "flat_timing_missing"
build = "rm tests/cases/flat_timing/flat_shift_fast.summary"
command = "python3 tests/check_flat_timing.py tests/cases/flat_timing"
says = "flat_shift_fast.summary is missing"
