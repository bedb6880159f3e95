set_thread_count $::env(FLOW_THREADS)
source $::env(LONGLIFE_TCL)

proc read_libraries {{corners {slow fast}}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $::env([string toupper $corner]_LIBERTY) {
      read_liberty -corner $corner $liberty
    }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

proc read_design {database {corners {slow fast}}} {
  read_db $database
  read_libraries $corners
}

# Flow constraints are the func mode's with scan_en left free, so that shift paths are timed and hold-repaired in the
# same session. The shift mode itself is judged at sign-off.
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  # Freed, scan_en would be a func-mode input at the core clock's rate into every flop of both clocks, which it
  # never is: func holds it low, and the shift mode's SDC times it at 10 ns at sign-off. Its setup paths are left
  # to that mode, and its hold paths stay in the flow.
  set_false_path -setup -from [get_ports scan_en]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Slew, capacitance and fanout, with test_mode free
# Both modes hold test_mode, which leaves its buffer chain and the reset bypass from rst_n into every region
# constant, and repair_design passes constant nets by. Route-7 left 1,111 pins on them over the slew limit, up to
# 858 ps. Freed for the repair, they are buffered like any other net.
proc repair_design_free {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# Every supply pin on its net and every supply net in one piece. The platform gives M8 and M9 no resistance, which
# the grid check needs; the values are the kit's extraction rules.
# Cells from global placement are not yet on rows, so there only the grid itself is checked.
proc check_supplies {stage {legalized 1}} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set scope [expr {$legalized ? "" : "-floorplanning"}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope -error_file $::env(FLOW_REPORTS)/${stage}_grid_$net.rpt
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$stage: $unconnected supply pins are on no net"
  }
}

# Every endpoint constrained, every input and output given a delay, no loop and no clock conflict.
proc check_constraints {stage} {
  set report $::env(FLOW_REPORTS)/${stage}_check_setup.rpt
  check_setup -verbose > $report
  if {[file size $report]} {
    puts [exec cat $report]
    error "$stage: check_setup is not clean"
  }
}

proc report_stage {stage} {
  set reports $::env(FLOW_REPORTS)
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_fast.rpt
  set summary [open $reports/${stage}_summary.rpt w]
  foreach {scene side check} {slow max setup fast min hold} {
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check $worst $total]
  }
  set cells 0
  set area 0
  set fast_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $summary [format "standard cells %d, area %.1f um2, SLVT %.1f%%" $cells [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $fast_cells / max($cells, 1)}]]
  close $summary
  puts [exec cat $reports/${stage}_summary.rpt]
}

# Threshold flavour by slack
# Setup repair leaves most cells of failing paths on LVT, although SLVT is allowed for up to a third of the cells.
# Each cell whose worst pin slack at the slow corner lies below the margin (ps) moves to its SLVT twin, worst first,
# until the SLVT share reaches SLVT_SWAP_SHARE. Clock gates stay LVT, as do cells held from repair. The caller
# estimates parasitics again.
proc swap_failing_to_slvt {margin} {
  set cells 0
  set fast_cells 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr fast_cells
      continue
    }
    if {[string match ICG* $master] || [string match TIE* $master] || [$inst isDoNotTouch]} {
      continue
    }
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $margin} {
      lappend candidates [list $worst [$inst getName] [regsub {_L$} $master _SL]]
    }
  }
  set limit [expr {int($::env(SLVT_SWAP_SHARE) * $cells) - $fast_cells}]
  set swapped 0
  foreach candidate [lsort -real -index 0 $candidates] {
    if {$swapped >= $limit} {
      break
    }
    set twin [get_lib_cells -quiet */[lindex $candidate 2]]
    if {$twin ne ""} {
      replace_cell [lindex $candidate 1] [lindex $twin 0]
      incr swapped
    }
  }
  puts [format "swap_failing_to_slvt: %d of %d cells below %s ps, %d moved to SLVT, share %.1f%%" \
    [llength $candidates] $cells $margin $swapped [expr {100.0 * ($fast_cells + $swapped) / max($cells, 1)}]]
}
