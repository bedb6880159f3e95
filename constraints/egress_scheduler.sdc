source [file join [file dirname [info script]] .. build longlife longlife.tcl]
source /opt/signoff/sdc.tcl

set core_period [dict get {func 1111 shift 10000} $constraint_mode]
set register_period 10000
set test_value [dict get {func 0 shift 1} $constraint_mode]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path $longlife(max_transition_clock) [all_clocks]

# test controls
# scan_en is held low in func, the mission mode. In shift it is left free, so that its paths into every scan flop are
# timed at the shift rate, with the input budget below.
if {$constraint_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode opens every clock gate and bypasses the reset synchronizers in shift
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition $longlife(max_transition_data) [current_design]

# variation and aging
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "all"}]
set_timing_derate -early -cell_delay $longlife(cell_early,$corner_role)
set_timing_derate -late -cell_delay $longlife(cell_late,$corner_role)
set_timing_derate -early -net_delay $longlife(net_early,$corner_role)
set_timing_derate -late -net_delay $longlife(net_late,$corner_role)

# descriptor SRAM
# The SRAM has a typical view only, so its arcs carry the kit's flop delay ratio for this corner on top of
# variation and aging. A session that loads every corner takes the widest window of them all.
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay $longlife(sram_early,$corner_role) $sram
set_timing_derate -late -cell_delay $longlife(sram_late,$corner_role) $sram
set_timing_derate -late -cell_check $longlife(sram_setup,$corner_role) $sram
set_timing_derate -early -cell_check $longlife(sram_hold,$corner_role) $sram

# port budgets
proc port_budget {ports outside budget} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# the register port's flops form the last scan chain
set register_chain 15
set core_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $register_chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set register_scan [list "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"]
set register_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}

if {$constraint_mode eq "func"} {
  # asynchronous resets, given delays only so that every input has one; their bounds are below
  port_budget rst_n $core_outside 0
  port_budget reg_rst_n $register_outside 4000

  # ingress and credit return
  port_budget {ing_* crd_*} $core_outside 560

  # grant, UpdateFC and read-out
  port_budget {gnt_* ufc_* rdo_*} $core_outside 420

  # register port
  port_budget $register_ports $register_outside 4000

  # test controls, held low in this mode
  port_budget {scan_en test_mode} $core_outside [expr {$core_period / 2}]

  # scan chains, idle in this mode, given delays only so that every port has one; their bounds are below
  port_budget $core_scan $core_outside 0
  port_budget $register_scan $register_outside 0
} else {
  port_budget [concat ing_* crd_* gnt_* ufc_* rdo_* rst_n scan_en test_mode $core_scan] $core_outside 4000
  port_budget [concat reg_rst_n $register_ports $register_scan] $register_outside 4000
}

# resets
if {$constraint_mode eq "func"} {
  # rst_n is asynchronous. It clears the core reset synchronizer and the local reset stages, and through the
  # stage of each port pulls ing_ready low in the same cycle, so every path from it, port to port included, is
  # bounded by one core period without hold.
  set_max_delay -from [get_ports rst_n] -ignore_clock_latency $core_period
  # removal is met by the synchronizer, which releases the reset on a clock edge
  set_false_path -hold -from [get_ports rst_n]
  # reg_rst_n is asynchronous in the same way and pulls reg_ack low through the register port's local stage.
  # Its bound is one register period, which includes the port's 4 ns budget.
  set_max_delay -from [get_ports reg_rst_n] -ignore_clock_latency $register_period
  # removal is met by the register reset synchronizer
  set_false_path -hold -from [get_ports reg_rst_n]
}

# scan chains
if {$constraint_mode eq "func"} {
  # With scan_en low the scan ports carry nothing at the core clock's rate, since scan_out only follows the last
  # flop of its chain. Each is bounded by one core period without clock latency, and keeps its hold check, which
  # the shift mode needs.
  set_max_delay -from [get_ports scan_in*] -ignore_clock_latency $core_period
  # scan outputs are bounded alike
  set_max_delay -to [get_ports scan_out*] -ignore_clock_latency $core_period
}

# crossings between clk and reg_clk
set crossing_bound [expr {min($core_period, $register_period)}]
# Every crossing goes through a synchronizer or is held stable behind one, so each direction keeps a bound of one
# period of the faster clock, with no hold check.
set_max_delay -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency $crossing_bound
# register to core, bounded alike
set_max_delay -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency $crossing_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
