source $::env(FLOW_DIR)/common.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb

# well taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 are fed by narrow via stacks straight from the M9 straps, which leaves M1 to M7 to signals.
# M8 runs parallel to the rails, so its core straps are laid on the rails after pdngen (power_mesh.tcl), which also
# continues the SRAM grids' M8 straps across the gaps of each SRAM row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
# Two cuts a level at one pitch for the whole stack, so V8 sets it. Its 40 nm cuts must be 57 nm apart (0.097 um),
# where V6 needs only 0.078 um, and 0.114 um leaves margin.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# SRAM grid
# Each SRAM's supply pins run the width of the macro on M4. M5 straps cross them and M8 straps join those to M9.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo "$halo $halo $halo $halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M8 -width $::env(SRAM_STRAP_WIDTH) -spacing $::env(SRAM_STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
# Eight rows of cuts keep each M6 pad 0.614 um tall, within the 0.64 um limit on M6 height. A pad as tall as the
# M8 strap would break it.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 8
add_pdn_connect -grid sram -layers {M8 M9}

pdngen

source $::env(FLOW_DIR)/power_mesh.tcl

check_supplies 3_pdn

write_db $::env(FLOW_BUILD)/3_pdn.odb
