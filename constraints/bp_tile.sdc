# bp_tile constraints in ps and fF: modes func and shift, and the flow's own

if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::MODE]} {
  set mode $::MODE
} else {
  error "bp_tile.sdc: set MODE to func or shift"
}

# core clock
# The flow's own mode runs at the functional period with scan_en free, so that it repairs
# capture and shift paths together.
switch -- $mode {
  func - flow { set period 943 }
  shift { set period 10000 }
  default { error "bp_tile.sdc: unknown mode $mode" }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The tree is built to this at SS, and tests/check_clock_slew.tcl holds every pin of it there.
set_max_transition -clock_path 80 [get_clocks clk]

# scan enable
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en is held at 0.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # The tester holds scan_en at 1 for the whole of shift mode.
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets 10% each way in place of slow and fast tables.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 4 $outputs

# clock pin transition budget
# The cluster drives clk from one buffer beside the pin, within 40 ps at SS and 25 ps at FF. The
# timing models are written at that budget and without drivers, since write_timing_model folds a
# driver into every arc. The model writer reads only the max transition, so TIMING_MODEL names the
# view's corner and each view gets its own budget (TT that of SS); with -max 40 and -min 25 the FF
# view was written at 40 ps, and its clock to output came 1.7 ps later than at 25 ps (closure-1's
# tile, px_valid). Sign-off wants a driver on every input, and a BUFx4 gives clk 42 ps at SS and
# 22 ps at FF into the tile's 11 fF, about the budget.
if {[info exists ::env(TIMING_MODEL)]} {
  set_input_transition [dict get {ss 40 tt 40 ff 25} $::env(TIMING_MODEL)] [get_ports clk]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}

# port budgets
# Every port faces a spine register with no logic between, which leaves the tile 450 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs
