source $::env(FLOW_DIR)/common.tcl

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
check_constraints 2_floorplan

# outline
# The die is an L: a square of side S less a square notch of side N at the northeast corner. S is fixed once from
# the first synthesis (DIE_SIDE); until then it follows from the target utilization of the L's core.
set grid 2.16
set margin $::env(CORE_MARGIN)
set notch_fraction $::env(NOTCH_FRACTION)
set cell_area 0.0
foreach inst [get_cells *] {
  set cell_area [expr {$cell_area + [get_property [get_lib_cells -of_objects $inst] area]}]
}
if {$::env(DIE_SIDE) ne ""} {
  set side $::env(DIE_SIDE)
} else {
  # (S - 2 margin)^2 - (fraction S)^2 = cell area / utilization, solved for S
  set core_area [expr {$cell_area / $::env(CORE_UTILIZATION)}]
  set a [expr {1.0 - $notch_fraction ** 2}]
  set b [expr {-4.0 * $margin}]
  set c [expr {4.0 * $margin ** 2 - $core_area}]
  set side [expr {(-$b + sqrt($b ** 2 - 4.0 * $a * $c)) / (2.0 * $a)}]
  set side [expr {ceil($side / $grid) * $grid}]
}
set notch [expr {round($notch_fraction * $side / 0.54) * 0.54}]
set inner [expr {$side - $notch}]
set die [list 0 0 $side 0 $side $inner $inner $inner $inner $side 0 $side]
set core [list $margin $margin [expr {$side - $margin}] $margin [expr {$side - $margin}] [expr {$inner - $margin}] \
  [expr {$inner - $margin}] [expr {$inner - $margin}] [expr {$inner - $margin}] [expr {$side - $margin}] $margin [expr {$side - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set l_core [expr {($side - 2 * $margin) ** 2 - $notch ** 2}]
set outline [open $::env(FLOW_REPORTS)/2_outline.rpt w]
puts $outline "die_side_um $side"
puts $outline "notch_side_um $notch"
puts $outline "cell_and_macro_area_um2 [format %.1f $cell_area]"
puts $outline "l_core_area_um2 [format %.1f $l_core]"
puts $outline "l_core_utilization_pct [format %.2f [expr {100.0 * $cell_area / $l_core}]]"
close $outline
puts [read [open $::env(FLOW_REPORTS)/2_outline.rpt]]

write_db $::env(FLOW_BUILD)/2_1_outline.odb
