# ============================================================================
# murrelet_pa.sdc : top-level constraints for the func and shift modes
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
# Clocks
# ----------------------------------------------------------------------------

switch -- $mode {
  func {
    set core_period        937.5
    set core_setup         28
    set core_hold          8
    set fabric_period      2500
    set fabric_setup       75
    set fabric_hold        10
  }
  shift {
    set core_period        10000
    set core_setup         75
    set core_hold          10
    set fabric_period      10000
    set fabric_setup       75
    set fabric_hold        10
  }
  default {
    error "murrelet_pa.sdc: unknown mode '$mode'"
  }
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup $core_setup   [get_clocks core_clk]
set_clock_uncertainty -hold  $core_hold    [get_clocks core_clk]
set_clock_uncertainty -setup $fabric_setup [get_clocks fabric_clk]
set_clock_uncertainty -hold  $fabric_hold  [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The two clocks are asynchronous in func, and every crossing goes through a
# synchronizer or held data qualified by one. Setup is bounded at one core
# period from launch to capture, and hold is not checked. In shift both clocks
# come from one tester clock in phase and the chains cross through lockup
# latches, so the crossings are timed as ordinary paths there.
if {$mode eq "func"} {
  # status toggles, Gray sum count and held status into fabric synchronizers
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  # request toggle, held command and fabric reset into core synchronizers
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  # asynchronous clocks, so no hold relation exists across the synchronizers
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  # asynchronous clocks, so no hold relation exists across the synchronizers
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}

# In shift every scan flip-flop takes SI, so a crossing into its D pin
# carries nothing, and its hold is not checked there. The chains cross at
# lockup latches and SI pins, which keep their checks.
if {$mode eq "shift"} {
  set flop_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] \
                        -filter "lib_pin_name == D"]
  if {[llength $flop_data_pins] > 0} {
    # D pins are not sampled in shift
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] -through $flop_data_pins
  }
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Sign-off holds scan_en per mode. The flow leaves it free, so shift paths
# get hold repair at the functional clocks.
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

# The SRAM macro has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The cells' own limit of 320 ps, given for the whole design so that it
# also binds at the SRAMs' inputs, whose view carries none. A scan input
# routed across the band to a tile reached 1.7 ns without it. The tile's
# views hold each data input but scan_in to the 50 ps that its slow view
# was written at.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# Load and store streams
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {ld_valid ld_data[*] st_ready}]
set stream_outputs [get_ports {ld_ready st_valid st_data[*]}]

set_input_delay  {*}$core_reference -max 375 $stream_inputs
set_input_delay  {*}$core_reference -min 0   $stream_inputs
set_output_delay {*}$core_reference -max 420 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave and interrupt
# ----------------------------------------------------------------------------

set ahb_delay 1250

set ahb_inputs [get_ports {
  fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready
}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

set_input_delay  {*}$fabric_reference -max $ahb_delay $ahb_inputs
set_input_delay  {*}$fabric_reference -min 0          $ahb_inputs
set_output_delay {*}$fabric_reference -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_reference -min 0          $ahb_outputs

# fabric_rst_n also feeds the core's copy of the fabric reset through a
# synchronizer. Its input delay counts into that path, so the crossing bound
# is the input delay plus one core period.
if {$mode eq "func"} {
  # fabric reset into the core's reset-view synchronizer
  set_max_delay [expr {$ahb_delay + $core_period}] -ignore_clock_latency \
    -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and only enters the two-stage reset synchronizer,
# which resolves a late arrival. It gets a zero input delay so that the
# bound of one core period applies from the pin to the first stage.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
# asynchronous input into the reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous input, so it has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The tester drives scan_in and scan_en and strobes scan_out a tenth of the
# period away from the clock edge. At the functional clocks nothing on these
# ports is sampled, and the small budget leaves the half-cycle paths from
# the tiles' lockup latches room to the ports.
set scan_delay [expr {$core_period / 10.0}]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_reference -max $scan_delay $scan_inputs
set_input_delay  {*}$core_reference -min 0           $scan_inputs
set_output_delay {*}$core_reference -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0           [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Scan paths
# ----------------------------------------------------------------------------

# A tile's view checks setup at its scan_in pins in every mode, but inside
# the tile each scan_in bit reaches only the SI pin of its chain's first
# flip-flop, whose SE comes from scan_en, so with scan_en at 0 no value on
# scan_in reaches a register or an output. The tile's final netlist shows
# this in every sign-off run (make scan-in-loads). The setup of the links
# into the tiles' scan_in pins is therefore timed in shift mode only.
if {$mode eq "func"} {
  # a tile samples scan_in only while scan_en is high, in shift at 10 ns
  set_false_path -setup -to [get_pins u_tile_*/scan_in*]
}

# The same holds for the top's own scan flip-flops: each takes SE from
# scan_en through buffers and an even number of inverters, which the top's
# final netlist shows in every sign-off run (make scan-enable), so with
# scan_en at 0 it takes D and no value on its SI pin reaches its state.
# Holding scan_en at 0 does not end the timer's setup check at SI, since
# some of the SI constraints in the cells' Liberty carry no condition on
# SE; in release-5 the ECO stage met paths from tile 7's lockup latches
# into band SI pins at -34 ps, half-cycle paths that carry data only in
# shift. Only paths within one clock are dropped: a chain hop between the
# two clocks keeps the bound that the clock crossings above give it, which
# a false path would override; release-6 left 14 SI pins of u_ahb_regs
# with no bound from core_clk when the exception named every SI pin.
if {$mode eq "func" && ([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  foreach clock_name {core_clk fabric_clk} {
    set band_scan_inputs [get_pins -quiet -of_objects [all_registers -clock $clock_name -cells] \
                            -filter "lib_pin_name == SI"]
    # Flip-flops have SI pins only after the flow's scan swap.
    if {[llength $band_scan_inputs] > 0} {
      # a flip-flop samples SI only while scan_en is high, in shift at 10 ns
      set_false_path -setup -from [get_clocks $clock_name] -to $band_scan_inputs
    }
  }
}

# The flow reads this file with no mode and leaves scan_en free, so that the
# shift paths keep their hold checks and get hold repair. Their setup matters
# only in shift mode at 10 ns, which sign-off times, and sign-off's func mode
# drops the same setup by the exceptions above. The flow therefore drops
# only their setup at the functional period.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static in func and settles over whole 10 ns periods in shift
  set_false_path -setup -from [get_ports scan_en]

  # Flip-flops have SI pins only after the flow's scan swap.
  set flop_scan_inputs [get_pins -quiet */SI]
  if {[llength $flop_scan_inputs] > 0} {
    # a flip-flop samples SI only while scan_en is high, in shift at 10 ns
    set_false_path -setup -to $flop_scan_inputs
  }
}
