source $::env(FLOW_DIR)/common.tcl
read_design $::env(FLOW_BUILD)/3_pdn.odb
read_constraints

# port buffers
# Each input port then drives a single pin, which keeps delay calculation of the ports cheap in every repair. The
# scan ports get theirs when the chains are stitched, and test_mode, held by case analysis, by hand.
buffer_ports -inputs -outputs
set test_mode_loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
insert_buffer -buffer_cell $::env(SCAN_BUFFER) -net test_mode -load_pins $test_mode_loads \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

global_placement {*}$::env(GLOBAL_PLACE_MODES) -density $::env(PLACE_DENSITY)

write_db $::env(FLOW_BUILD)/4_1_global_place.odb
