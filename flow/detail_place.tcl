source $::env(FLOW_DIR)/common.tcl
read_design $::env(FLOW_BUILD)/4_3_repair_design.odb
read_constraints
estimate_parasitics -placement

# setup repair at both corners
# The cells of paths that still fail after a repair move to SLVT, and repair runs again. Swapped ahead of the
# first repair, 67,300 cells failed and the share ran out at 28% with 89 ps still missing.
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
foreach round {1 2} {
  swap_failing_to_slvt 0
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
}

# repeaters of the failing paths
# The electrical repair strings BUFx2 repeaters every 11 um along long nets, and setup repair resizes them one at a
# time. On slvt-2 such a chain of 19 carried a refill valid 290 um in 496 ps. The buffers of every failing path are
# removed, so that the nets are buffered again whole.
set failing_buffers {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    # port buffers stay, as the ports' own drivers and loads
    if {$cell ne "" && [string match BUF* [get_property $cell ref_name]] &&
        ![string match input* [get_full_name $cell]] && ![string match output* [get_full_name $cell]] &&
        ![string match scan_* [get_full_name $cell]] && ![string match test_mode* [get_full_name $cell]]} {
      lappend failing_buffers [get_full_name $cell]
    }
  }
}
set failing_buffers [lsort -unique $failing_buffers]
puts "[llength $failing_buffers] buffers on failing paths removed"
# remove_buffers with no argument would strip every buffer
if {[llength $failing_buffers]} {
  remove_buffers {*}$failing_buffers
  estimate_parasitics -placement
  repair_design_free
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/4_check_placement.rpt

# supplies of the new cells
global_connect
check_supplies 4_place

# constraints complete
estimate_parasitics -placement
check_constraints 4_place

report_stage 4_place
write_db $::env(FLOW_BUILD)/4_place.odb
