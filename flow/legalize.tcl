source $::env(FLOW_DIR)/common.tcl
read_design $::env(FLOW_BUILD)/4_2_scan_stitch.odb

# Global placement leaves cells in the notch and in the macro halos until they are put on rows, so the CI checks
# read this legal copy.
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/4_2_legal_check_placement.rpt

write_db $::env(FLOW_BUILD)/4_2_legal.odb
