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

# Port budgets count from the clock pin. Until the tree is built, its
# insertion at SS is credited to the inputs at its early figure (210 ps) and
# charged to the outputs at its late figure (270 ps), as propagated clocks
# will do, and a leaf slew of 30 ps stands in for the tree. Hold before the
# tree is not repaired and its figures mean nothing.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
  set input_credit  0
  set output_charge 0
} else {
  set_clock_transition 30 [get_clocks core_clk]
  set input_credit  210
  set output_charge 270
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Sign-off holds scan_en per mode. The flow leaves it free, so the scan hops
# get hold repair at the functional clock.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # shift mode: every scan flip-flop and clock gate in test
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # func mode: scan disabled
    set_case_analysis 0 [get_ports scan_en]
  }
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
set_input_delay -clock core_clk -max [expr {450 - $input_credit}] $control_inputs
set_input_delay -clock core_clk -min 0                            $control_inputs

# ----------------------------------------------------------------------------
# Feeder rows and sum
# ----------------------------------------------------------------------------

set_input_delay -clock core_clk -max [expr {500 - $input_credit}] [get_ports fd_wdata*]
set_input_delay -clock core_clk -min 0                            [get_ports fd_wdata*]

set registered_outputs [get_ports {fd_rdata* acc_sum* acc_valid}]
set_output_delay -clock core_clk -max [expr {487.5 + $output_charge}] $registered_outputs
set_output_delay -clock core_clk -min 0                               $registered_outputs

# ----------------------------------------------------------------------------
# Shift chain between tiles
# ----------------------------------------------------------------------------

# An output leaves within 500 ps of the clock pin and holds for 180 ps. An
# input needs at most 150 ps of setup and 120 ps of hold. The delays below
# take back the clock uncertainty that each port check subtracts, since the
# link's budget counts it once at the top.
set shift_inputs  [get_ports {sh_west_in sh_east_in}]
set shift_outputs [get_ports {sh_west_out sh_east_out}]

set_input_delay -clock core_clk -max [expr {937.5 - 28 - 150 - $input_credit}] $shift_inputs
set_input_delay -clock core_clk -min [expr {120 + 8 - $input_credit}]          $shift_inputs

set_output_delay -clock core_clk -max [expr {937.5 - 28 - 500 + $output_charge}] $shift_outputs
set_output_delay -clock core_clk -min [expr {8 - 180 + $output_charge}]          $shift_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Every chain leaves through a lockup latch that opens on the falling edge, so
# scan_in arrives half a period after the neighbour's clock pin and scan_out
# has the rest of the period.
set_input_delay -clock core_clk -max [expr {$period / 2 - $input_credit}] [get_ports scan_in*]
set_input_delay -clock core_clk -min 0                                    [get_ports scan_in*]

set_output_delay -clock core_clk -max $output_charge [get_ports scan_out*]
set_output_delay -clock core_clk -min 0              [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
