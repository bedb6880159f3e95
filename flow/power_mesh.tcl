set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set half [expr {round($::env(MESH_WIDTH) * $dbu / 2)}]
set margin [expr {round($::env(MESH_END_MARGIN) * $dbu)}]
set pitch [expr {round($::env(MESH_PITCH) * $dbu)}]
set space [expr {round($::env(MESH_SPACING) * $dbu)}]
set reach [expr {round($::env(BRIDGE_REACH) * $dbu)}]
set clearance [expr {round($::env(BRIDGE_SPACING) * $dbu)}]
set other {VDD VSS VSS VDD}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grow {box amount} {
  lassign $box left bottom right top
  list [expr {$left - $amount}] [expr {$bottom - $amount}] [expr {$right + $amount}] [expr {$top + $amount}]
}

# pieces of [low, high] outside the intervals
proc gaps {low high intervals} {
  set pieces {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {min($start, $high) > $low} {
      lappend pieces [list $low [expr {min($start, $high)}]]
    }
    set low [expr {max($low, $end)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  return $pieces
}

# Same-net shapes closer than the spacing rule are joined by a filler over their common length, flush with the
# bridge's holes.
proc fill {swire layer box bridges holes space} {
  lassign $box left bottom right top
  foreach bridge $bridges openings $holes {
    set start [expr {max($left, [lindex $bridge 0])}]
    set end [expr {min($right, [lindex $bridge 2])}]
    if {$end <= $start} {
      continue
    }
    if {[lindex $bridge 1] > $top && [lindex $bridge 1] - $top < $space} {
      set filler [list $start $top $end [lindex $bridge 1]]
    } elseif {[lindex $bridge 3] < $bottom && $bottom - [lindex $bridge 3] < $space} {
      set filler [list $start [lindex $bridge 3] $end $bottom]
    } else {
      continue
    }
    set blocked {}
    foreach hole $openings {
      if {[overlaps [grow $hole $space] $filler]} {
        lappend blocked [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    foreach piece [gaps $start $end $blocked] {
      odb::dbSBox_create $swire $layer [lindex $piece 0] [lindex $filler 1] [lindex $piece 1] [lindex $filler 3] STRIPE
    }
  }
}

# M8 shapes of each net's via stacks
# A stack pad is taken as tall as a mesh strap, the stub that covers it wherever its strap gives way to a bridge.
foreach name {VDD VSS} {
  set pads($name) {}
  set stubs($name) [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set parts {}
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getName] eq "M8"} {
            lappend parts [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] \
              [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box yMax] - [$box yMin] < 2 * $half} {
        set parts [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach part $parts {
        lassign $part left bottom right top
        set centre [expr {($bottom + $top) / 2}]
        set pad [list $left [expr {min($bottom, $centre - $half)}] $right [expr {max($top, $centre + $half)}]]
        lappend pads($name) $pad
        if {$top - $bottom < 2 * $half} {
          dict lappend stubs($name) $centre $pad
        }
      }
    }
  }
}

# SRAM row bridges
# The macro grids' M8 straps stop at each SRAM and no VSS bump lies west of the field, so without bridges the west
# columns reach their bumps only through the mesh of the channels between the SRAM rows. Each strap is continued
# across the gap to the next SRAM of its row, and the east end of each row to the next M9 strap of its net. A
# bridge keeps clear of the other net's stack pads, whose rails stay joined through holes in it.
foreach name {VDD VSS} {
  set bridges($name) {}
  set rows [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMax] - [$box yMin] > 4 * $half} {
        dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {span straps} $rows {
    lassign $span bottom top
    set straps [lsort -integer -index 0 $straps]
    foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
      if {[lindex $right 0] - [lindex $left 1] < $reach} {
        lappend bridges($name) [list [lindex $left 1] $bottom [lindex $right 0] $top]
      }
    }
    set end [lindex $straps end 1]
    set next {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] > $end &&
            [$box xMax] - $end < $reach && [$box yMin] < $bottom && [$box yMax] > $top} {
          lappend next [$box xMax]
        }
      }
    }
    if {[llength $next]} {
      lappend bridges($name) [list $end $bottom [tcl::mathfunc::min {*}$next] $top]
    }
  }
}

foreach {name opposite} $other {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set pieces 0
  set openings($name) {}
  foreach bridge $bridges($name) {
    lassign $bridge left bottom right top
    set holes {}
    foreach pad $pads($opposite) {
      if {[overlaps [grow $pad $space] $bridge]} {
        lappend holes [grow $pad $space]
      }
    }
    lappend openings($name) $holes
    set columns [gaps $left $right [lmap hole $holes {list [lindex $hole 0] [lindex $hole 2]}]]
    set cuts {}
    foreach column $columns {
      lappend cuts [list [lindex $column 0] $bottom [lindex $column 1] $top]
    }
    # between the holes
    set edges [lsort -integer -unique [concat $left $right {*}[lmap column $columns {lindex $column 0}] \
      {*}[lmap column $columns {lindex $column 1}]]]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      if {[lsearch -exact $columns [list $low $high]] >= 0} {
        continue
      }
      set blocked {}
      foreach hole $holes {
        if {[lindex $hole 0] < $high && [lindex $hole 2] > $low} {
          lappend blocked [list [lindex $hole 1] [lindex $hole 3]]
        }
      }
      foreach piece [gaps $bottom $top $blocked] {
        if {[lindex $piece 1] - [lindex $piece 0] >= 2 * $half} {
          lappend cuts [list $low [lindex $piece 0] $high [lindex $piece 1]]
        }
      }
    }
    foreach cut $cuts {
      odb::dbSBox_create $swire $m8 {*}$cut STRIPE
      incr pieces
    }
  }
  puts "mesh: [llength $bridges($name)] bridges of $pieces pieces on $name"
}

# M8 mesh
# Most M9 straps lie under no bump, so without a lateral layer only the rails join them. pdngen cannot connect M8
# to the rails it runs along (PDN-0179), so each strap is laid here on a rail of its own net, and that rail's via
# stacks join it to every M9 strap of the net. A strap gives way to the other net's bridges.
foreach {name opposite} $other {
  set net [$block findNet $name]
  set straps 0
  foreach swire [$net getSWires] {
    set rails {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $rails]} {
      continue
    }
    set first [tcl::mathfunc::min {*}[lmap rail $rails {expr {([lindex $rail 1] + [lindex $rail 3]) / 2}}]]
    foreach rail $rails {
      lassign $rail left bottom right top
      set centre [expr {($bottom + $top) / 2}]
      if {($centre - $first) % $pitch != 0} {
        continue
      }
      set strap [list [expr {$left + $margin}] [expr {$centre - $half}] [expr {$right - $margin}] [expr {$centre + $half}]]
      set blocked {}
      foreach bridge $bridges($opposite) {
        if {[overlaps [grow $bridge $clearance] $strap]} {
          lappend blocked [list [expr {[lindex $bridge 0] - $clearance}] [expr {[lindex $bridge 2] + $clearance}]]
        }
      }
      set kept {}
      foreach piece [gaps [lindex $strap 0] [lindex $strap 2] $blocked] {
        if {[lindex $piece 1] - [lindex $piece 0] > 2 * $margin} {
          set box [list [lindex $piece 0] [lindex $strap 1] [lindex $piece 1] [lindex $strap 3]]
          odb::dbSBox_create $swire $m8 {*}$box STRIPE
          fill $swire $m8 $box $bridges($name) $openings($name) $space
          lappend kept $piece
          incr straps
        }
      }
      if {![llength $blocked] || ![dict exists $stubs($name) $centre]} {
        continue
      }
      foreach stub [dict get $stubs($name) $centre] {
        set middle [expr {([lindex $stub 0] + [lindex $stub 2]) / 2}]
        set covered 0
        foreach piece $kept {
          if {$middle > [lindex $piece 0] && $middle < [lindex $piece 1]} {
            set covered 1
          }
        }
        if {!$covered} {
          odb::dbSBox_create $swire $m8 {*}$stub STRIPE
          fill $swire $m8 $stub $bridges($name) $openings($name) $space
        }
      }
    }
  }
  if {!$straps} {
    error "mesh: no rail of $name takes an M8 strap"
  }
  puts "mesh: $straps M8 straps on $name"
}
