# bp_cluster_eco: bp_cluster after its functional ECO, held to the same limits as bp_cluster

kind = "block"
kit = "asap7"

# the top's own logic is planned at about 14,000 cells; ceiling twice that
cells = 28000

[limits]
# 2% per rail in all, shared out: 1.4% from the cluster's pins to the tiles, 0.6% inside them
ir_drop_pct = 1.4

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# register port, 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# sinogram input; the front-end is adjacent
[[timing.port]]
name = ["sino_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# pixel output; the image writer is across the die
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 8,192 pixels per 2,400 cycles
[[goal]]
figure = "bench_batch_cycles"
max = 2400

# outline fixed at RTL freeze: L-shaped, bounding box 539.46 x 359.64 um (1.5:1)
# with the notch 215.78 x 161.84 um at the upper right; the figure counts the box
[[goal]]
figure = "die_area_um2"
max = 194012
