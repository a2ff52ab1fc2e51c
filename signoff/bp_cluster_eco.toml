include = ["signoff/bp_cluster_eco.limits.toml", "signoff/bp_cluster_eco.frozen.toml"]
design = "eco/bp_cluster_eco.json"
patience = 8

[vars]
tile_views = "build/bp_tile/views"
results = "build/bp_cluster_eco/results"
# the routed cluster that the ECO starts from (ECO_BASE in flow/eco.mk)
base = "build/bp_cluster/eco/results/7_timing_eco"

[files]
synth = "build/bp_cluster_eco/synth/results/1_2_yosys.v"
odb = "$results/8_function_eco.odb"
gds = "$results/8_function_eco.gds"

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
reason = "held while the request or acknowledge level is up; sampled only after the level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]",
  "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with SE on scan_en, but SI and the top's six chain outputs are connected only in layout, by the base's stitch and by the ECO for its new flops"

# reg_rdata[31:24] now carry SUBIMAGES[31:24], so only the pixel columns stay constant.
[[allow]]
what = "constant_output"
names = ["pix_x[0]", "pix_x[1]"]
reason = "a pixel beat starts at a column that is a multiple of 4 (the interface's pix_x), so the spine registers only px_x[4:2] and these bits are 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte addresses are word aligned, so bits 1:0 are ignored, and no writable register is wider than 16 bits"

# The ECO adds cells in free sites and routes only the nets it touched; the base's cells, pins and
# outline stay where they are.
[frozen]
start = "$base.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells that the ECO's sweep removed stand in signoff/bp_cluster_eco.frozen.toml, which the ECO
# writes.

# Bounds of the patches
# New flops: SUBIMAGES[31:16] (16), rdata_hold[24:26,28:31] (7, bit 30 was merged with bit 27 in
# the base) and reg_rdata[24:26,28:31] (7), 30 in all. The counter's upper half needs about three
# gates a bit (sum, carry, reset), the SUBIMAGES term of the read multiplexer about two a bit over
# bits 31:16, the hold multiplexer of each new rdata_hold and reg_rdata flop one, and each new
# reg_rdata output an inverter from QN: 30 + 48 + 32 + 14 + 7 = 131 cells. The angle repair changes
# the D input of level_step[16] (the sign bit of ANGLE_STEP at a commit's start in place of 0) and
# the read repair that of ack_level (cleared by the register port's reset in the core domain in place
# of rst_n), at most three gates each: 137 cells, and one buffer for each base net that feeds
# several of them (the address decodes and the counter's carry, about ten). Bounded at 1.3 times
# 147, 191. Removed are the six ties of reg_rdata[24:26,28,29,31], the old read logic of the nine
# changed rdata_hold bits (16 to 23 and 27), two or three gates a bit, and the old D logic of
# level_step[16] and ack_level, at most three gates each, with the repeaters of any net that fed
# only that logic: 6 + 27 + 6 and a few repeaters, bounded at 46.
# Rerouted are the new cells' nets (one output each, about 147), the D nets and port nets they
# replace (11 + 7), the clock leaves and scan enable nets of the new flops (at most 30 each, though
# neighbours share them), the scan nets split by the insertions (30) and the input nets of removed
# cells (at most 3 each, about 120): at most about 375, bounded at 440.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 30
max = 191

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "nets_rerouted"
max = 440
