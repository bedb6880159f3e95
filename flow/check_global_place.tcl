source $::env(FLOW_DIR)/common.tcl
read_design $::env(FLOW_BUILD)/4_2_scan_stitch.odb
read_constraints

# the stitched chains, the port buffers and the enable trees complete every path
check_constraints 4_2_scan_stitch

# new cells on the supplies
global_connect
check_supplies 4_2_scan_stitch 0

estimate_parasitics -placement
report_stage 4_2_scan_stitch
