source $::env(FLOW_DIR)/common.tcl

# Slew, capacitance and fanout bind at the slow corner. Repair there alone takes about half the time of a session
# with both corners and inserts the same buffers.
read_design $::env(FLOW_BUILD)/4_2_scan_stitch.odb slow
read_constraints
estimate_parasitics -placement

repair_design_free
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

write_db $::env(FLOW_BUILD)/4_3_repair_design.odb
