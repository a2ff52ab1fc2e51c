# bp_cluster constraints, modes func and shift, and the flow's own (times in ps, loads in fF)

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "bp_cluster.sdc: unknown mode $mode"
}

# Clocks

# The flow's own mode runs at the functional periods with scan_en free, so that it repairs
# capture and shift paths together.
if {$mode in {func flow}} {
  create_clock -name clk -period 943 [get_ports clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
# Both trees are built to this at SS, and tests/check_clock_slew.tcl holds every pin of them there.
set_max_transition -clock_path 80 [get_clocks {clk reg_clk}]

# The flow's own mode caps fan-out at 32, so that repair splits wide nets. In cluster-route-6 the
# pixel buffers' entry selects reached 82 loads on one BUFx24, whose routed slew at the far loads
# was 323 ps at SS and 352 ps at FF, where the kit's input pins load up to 1.8 times as much.
if {$mode eq "flow" && ![info exists ::env(TIMING_MODEL)]} {
  set_max_fanout 32 [current_design]
}

# Mode

# Scan enable is static: low in functional mode, high while shifting.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  # Both resets are held high while shifting.
  set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# Boundary

# Timing models are written without drivers, since write_timing_model folds the one on clk into every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The flow's own mode repairs hold from the tiles with the early derate TILE_HOLD_DERATE on
# their views' arcs (flow/bp_cluster/config.mk gives the value and its derivation): a view has
# one clock-to-output table, the late one, which the hold checks here read as well.
# Sign-off's modes and the level's own views keep the 5%.
if {$mode eq "flow" && ![info exists ::env(TIMING_MODEL)]} {
  if {![info exists ::env(TILE_HOLD_DERATE)]} {
    error "bp_cluster.sdc: the flow's mode needs TILE_HOLD_DERATE"
  }
  foreach tile [get_cells -filter "ref_name == bp_tile" *] {
    if {![get_property $tile is_hierarchical]} {
      set_timing_derate -early -cell_delay $::env(TILE_HOLD_DERATE) $tile
    }
  }
}

source /opt/signoff/sdc.tcl

# Sinogram input and pixel output, on clk

set core_outside [at_mean_arrival clk]

set sino_inputs [get_ports {sino_valid sino_data[*] sino_tile[*] sino_view[*] sino_beat[*]}]
set_input_delay {*}$core_outside -max 380 $sino_inputs
set_input_delay {*}$core_outside -min 0 $sino_inputs
set_output_delay {*}$core_outside -max 380 [get_ports sino_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sino_ready]

set pix_outputs [get_ports {pix_valid pix_data[*] pix_tile[*] pix_y[*] pix_x[*]}]
set_input_delay {*}$core_outside -max 470 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 470 $pix_outputs
set_output_delay {*}$core_outside -min 0 $pix_outputs

# Register port, on reg_clk

set register_outside [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2200 $reg_inputs
set_input_delay {*}$register_outside -min 0 $reg_inputs
set_output_delay {*}$register_outside -max 2200 $reg_outputs
set_output_delay {*}$register_outside -min 0 $reg_outputs

# Scan chains: 0 to 31 through the tiles and 32 to 36 through the spine, on clk,
# and 37 through the register port, on reg_clk

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max 380 [get_ports {scan_in[37]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$register_outside -max 380 [get_ports {scan_out[37]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[37]}]

# In func mode a tile's scan inputs carry no function: each reaches only the SI pins of
# scan flops inside the tile, whose SE pins follow scan_en, held at 0 here, so no value on
# them is ever captured (tests/check_tile_scan_inputs.py proves that structure on the
# tile's final netlist). The timer keeps an SI check under SE at 0, and the tile's view
# keeps the arcs, so the cluster drops these paths here; shift mode times them. Flat timing
# reads the tiles as netlists and keeps them, as information on its port paths.
if {$mode eq "func"} {
  set tile_scan_inputs {}
  foreach tile [get_cells -filter "ref_name == bp_tile" *] {
    if {![get_property $tile is_hierarchical]} {
      lappend tile_scan_inputs {*}[get_pins [get_full_name $tile]/scan_in*]
    }
  }
  if {[llength $tile_scan_inputs]} {
    # Tile scan inputs in func mode: no function while scan_en is 0, as above.
    set_false_path -to $tile_scan_inputs
  }
}

# Resets

# rst_n and reg_rst_n are asynchronous and enter only their two-flop
# synchronizers. Each gets an input delay on its own clock, so that the first
# stage is a constrained endpoint, and the max delay below then replaces the
# clock check. Once the tree is built, the input delay counts from the
# registers' mean clock arrival, and -ignore_clock_latency keeps that arrival
# in the path (about 620 ps at SS), so the bound is two core periods. Hold is
# left unchecked there, because the synchronizer absorbs the arrival time.
set_input_delay {*}$core_outside -max 380 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_outside -max 380 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register handshake between reg_clk and clk

# The request level crosses into a core synchronizer and the acknowledge
# level into a register-side one. Bound each wire by one core period and
# leave hold unchecked, since the synchronizer resolves the phase.
set_max_delay 943 -ignore_clock_latency -from [get_cells u_regs.req_level*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_regs.req_level*] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_cells u_regs.ack_level*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_regs.ack_level*] -to [get_clocks reg_clk]

# The request fields are held from before the request level rises until the
# acknowledge returns, and the read data is held from before the acknowledge
# level rises until the request falls. Each is sampled at least two cycles
# after it settles, so one core period bounds the wire and hold is not checked.
set request_fields [get_cells {u_regs.req_we* u_regs.req_addr* u_regs.req_wdata*}]
set_max_delay 943 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_cells u_regs.rdata_hold*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_regs.rdata_hold*] -to [get_clocks reg_clk]
