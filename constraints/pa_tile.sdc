# ============================================================================
# pa_tile.sdc : pa_tile constraints for the func and shift modes
# ============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE and is func
# when neither the Tcl nor the environment variable is set (the flow).
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

switch -- $mode {
  func {
    set period            937.5
    set setup_uncertainty 28
    set hold_uncertainty  8
  }
  shift {
    set period            10000
    set setup_uncertainty 75
    set hold_uncertainty  10
  }
  default {
    error "pa_tile.sdc: unknown mode '$mode'"
  }
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks core_clk]

# Port budgets count from the clock pin. Until the tree is built, its planned
# insertion of 150 ps is charged to the outputs and credited to the inputs,
# as propagated clocks will do, and a leaf slew of 30 ps stands in for it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
  set insertion 0
} else {
  set_clock_transition 30 [get_clocks core_clk]
  set insertion 150
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Instruction, reset and scan enable
# ----------------------------------------------------------------------------

set control_inputs [get_ports {ins_* rst scan_en}]
set_input_delay -clock core_clk -max [expr {450 - $insertion}] $control_inputs
set_input_delay -clock core_clk -min 0                         $control_inputs

# ----------------------------------------------------------------------------
# Feeder rows and sum
# ----------------------------------------------------------------------------

set_input_delay -clock core_clk -max [expr {500 - $insertion}] [get_ports fd_wdata*]
set_input_delay -clock core_clk -min 0                         [get_ports fd_wdata*]

set registered_outputs [get_ports {fd_rdata* acc_sum* acc_valid}]
set_output_delay -clock core_clk -max [expr {487.5 + $insertion}] $registered_outputs
set_output_delay -clock core_clk -min 0                           $registered_outputs

# ----------------------------------------------------------------------------
# Shift chain between tiles
# ----------------------------------------------------------------------------

set_input_delay -clock core_clk -max [expr {737.5 - $insertion}] [get_ports {sh_west_in sh_east_in}]
set_input_delay -clock core_clk -min 0                           [get_ports {sh_west_in sh_east_in}]

set_output_delay -clock core_clk -max [expr {487.5 + $insertion}] [get_ports {sh_west_out sh_east_out}]
set_output_delay -clock core_clk -min 0                           [get_ports {sh_west_out sh_east_out}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Every chain leaves through a lockup latch that opens on the falling edge, so
# scan_in arrives half a period after the neighbour's clock pin and scan_out
# has the rest of the period.
set_input_delay -clock core_clk -max [expr {$period / 2 - $insertion}] [get_ports scan_in*]
set_input_delay -clock core_clk -min 0                                 [get_ports scan_in*]

set_output_delay -clock core_clk -max $insertion [get_ports scan_out*]
set_output_delay -clock core_clk -min 0          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written with TIMING_VIEWS set and no driving cell,
# since the model writer would add the driver's delay into every arc.
if {!([info exists ::TIMING_VIEWS] || [info exists ::env(TIMING_VIEWS)])} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
