yosys -import

set top $::env(DESIGN_TOP)
set liberty_files $::env(SYNTH_LIBERTY)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# kit cells and the SRAM view as black boxes
foreach liberty [concat $liberty_files $::env(SRAM_LIBERTY)] {
  read_liberty -lib -overwrite $liberty
}

# sources
# The SRAM and the clock gate are read as black boxes, so the SRAM's Liberty view stands in for its model and the
# clock gate is mapped to the kit's integrated cell below. A count by unit keeps the modules apart.
set by_unit [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top \
  -G TAG_WIDTH=$::env(TAG_WIDTH) \
  --blackboxed-module fakeregfile_64x64 --blackboxed-module clock_gate \
  {*}[expr {$by_unit ? "--best-effort-hierarchy" : ""}] \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# clock gates
techmap -map $::env(FLOW_DIR)/clock_gate_map.v t:clock_gate
hierarchy -check -top $top
select -assert-count 0 t:clock_gate

# generic synthesis
synth -top $top {*}[expr {$by_unit ? "" : "-flatten"}] -run :fine
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# flip-flops keep the register names, which equivalence checking matches on
splitnets
yosys rename -wire t:*DFF*

# flip-flops
# Plain flops go to DFFHQN, whose scan twin is SDFH, and asynchronous ones (synchronizers only) to DFFASRHQNx1.
dfflibmap -liberty $::env(SEQUENTIAL_LIBERTY) {*}$dont_use
opt
setundef -zero

# combinational logic
set constraints [file join $::env(SYNTH_DIR) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set abc_liberty {}
foreach liberty $liberty_files {
  lappend abc_liberty -liberty $liberty
}
set abc_script [expr {$::env(ABC_SCRIPT) ne "" ? [list -script $::env(ABC_SCRIPT)] : {}}]
abc {*}$abc_script {*}$abc_liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

if {$by_unit} {
  tee -o $::env(SYNTH_UNITS) stat {*}$abc_liberty -liberty $::env(SRAM_LIBERTY)
  exit
}

# constants and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(BUFFER_CELL_AND_PORTS)

# reports
tee -o [file join $::env(SYNTH_DIR) synth_check.txt] check -assert -mapped
tee -o [file join $::env(SYNTH_DIR) synth_stat.txt] stat {*}$abc_liberty -liberty $::env(SRAM_LIBERTY)
select -assert-count 12 t:fakeregfile_64x64
select -assert-none t:DFFHQx4* t:SDF* t:ICGx1_* t:ICGx2_* t:ICGx2p67DC_* t:ICGx3_*

write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
