source $::env(FLOW_DIR)/common.tcl
read_design $::env(FLOW_BUILD)/5_1_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $::env(FLOW_REPORTS)

# routing layers
# M1 holds the cell pins and rails, so signals route from M2. Every clock net above the leaf level stays on the
# trunk layers.
set trunk_layers $longlife(trunk_layers)
set_routing_layers -signal $::env(SIGNAL_BOTTOM_LAYER)-$longlife(signal_top_layer) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# capacity held back for detailed routing
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM pin edges
# Each SRAM has 208 signal pins on M4 at twice the track pitch along one edge. The strip in front of that edge is
# kept clear of passing wires on the layers that its pins escape on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SRAM_PIN_GAP) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins_x {}
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins_x [$box xMin] [$box xMax]
    lappend pins_y [$box yMin] [$box yMax]
  }
  set macro [$inst getBBox]
  set bottom [tcl::mathfunc::min {*}$pins_y]
  set top [tcl::mathfunc::max {*}$pins_y]
  if {[tcl::mathfunc::min {*}$pins_x] - [$macro xMin] < [$macro xMax] - [tcl::mathfunc::max {*}$pins_x]} {
    set region [list [expr {[$macro xMin] - $strip}] $bottom [$macro xMin] $top]
  } else {
    set region [list [$macro xMax] $bottom [expr {[$macro xMax] + $strip}] $top]
  }
  set region [lmap value $region {expr {double($value) / $dbu}}]
  foreach {layer adjustment} $::env(SRAM_PIN_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

# global-routing cells over capacity in the congestion reports
proc congested_cells {reports} {
  set cells 0
  foreach report [glob -nocomplain $reports/5_2_congestion*.rpt] {
    set channel [open $report]
    set cells [expr {$cells + [regexp -all {violation type:} [read $channel]]}]
    close $channel
  }
  return $cells
}

# global route
# Every call allows congestion, because without it the router stops with an error on any overflow that remains.
# Only the last route's overflow matters to the detailed router, and it is judged against the limit below.
file delete {*}[glob -nocomplain $reports/5_2_congestion*.rpt]
global_route -congestion_iterations $::env(GLOBAL_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/5_2_congestion.rpt -allow_congestion -verbose
puts "5_2_routed: [congested_cells $reports] global-routing cells over capacity"
estimate_parasitics -global_routing
report_stage 5_2_routed

# repairs
# GLOBAL_ROUTE_REPAIR=0 leaves slew, setup and hold as the clock tree stage left them, for a first pass that
# reaches the detailed route and sign-off sooner. The routed block then shows what the repairs here would have had
# to mend.
# Every net keeps the parasitics of its global route, and a net that a repair changes is estimated again from
# its placement. On global-route parasitics the repairs would route each changed net again at once, and while
# any cell is over capacity each such reroute runs the route's rip-up rounds over the whole grid. The changed
# nets are routed together when each repair ends.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  # slew, capacitance and fanout
  est::set_parasitics_src placement
  global_route -start_incremental -allow_congestion
  repair_design_free
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_design.rpt -allow_congestion

  # setup
  estimate_parasitics -global_routing
  swap_failing_to_slvt 0
  # The swaps leave their nets' parasitics marked stale, and only a placement estimate clears that mark. The setup
  # repair refuses to start on stale parasitics (EST-0104), so both estimates are made again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  global_route -start_incremental -allow_congestion
  # Each pass re-times the whole block, about three minutes at this size, so the number of passes is bounded.
  repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75 \
    -max_iterations $::env(GLOBAL_ROUTE_SETUP_ITERATIONS)

  # hold
  # Hold binds at the fast corner, where the SRAM inputs need most of the buffers. The kit's hold buffers carry the
  # xp size code that the flow bars for weak drive, so they are offered to this repair alone. It works on
  # placement parasitics throughout.
  unset_dont_use $::env(HOLD_BUFFERS)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75

  # placement and routes of the repaired nets
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_timing.rpt -allow_congestion
  check_placement -verbose -report_file_name $reports/5_2_check_placement.rpt

  # routes of the repaired block
  # The reroutes made during the repairs left 30 trunk nets of rb-2 with guides on M2 to M5, which the detailed
  # router follows. The repaired block is routed again from scratch, which holds every trunk net to the clock
  # layers, and only this route's congestion is counted below.
  file delete {*}[glob -nocomplain $reports/5_2_congestion*.rpt]
  global_route -congestion_iterations $::env(GLOBAL_ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/5_2_congestion.rpt -allow_congestion -verbose
}

global_connect
estimate_parasitics -global_routing
report_stage 5_2_global_route

# overflow
# The congestion reports list each global-routing cell that is still over capacity. A few cells over by a track,
# left by the last route, are the detailed router's to resolve. More than the limit is a placement problem: the
# stage fails, with its database written under another name for inspection.
set overflow [congested_cells $reports]
puts "global-routing cells over capacity: $overflow (limit $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT))"
if {$overflow > $::env(GLOBAL_ROUTE_OVERFLOW_LIMIT)} {
  write_db $::env(FLOW_BUILD)/5_2_global_route_overflow.odb
  error "5_2_global_route: $overflow global-routing cells over capacity, see $reports/5_2_congestion*.rpt"
}
write_db $::env(FLOW_BUILD)/5_2_global_route.odb
