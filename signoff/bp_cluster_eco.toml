include = "signoff/bp_cluster_eco.limits.toml"
design = "eco/bp_cluster_eco.json"
patience = 8

[vars]
tile_views = "build/bp_tile/views"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "bp_tile"
lef = "$tile_views/bp_tile.lef"
gds = "build/bp_tile/results/6_final.gds"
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
reason = "synthesis maps every flop to a scan flop with SE on scan_en, but SI and the top's six chain outputs are connected only after global placement"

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
