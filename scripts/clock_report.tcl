# alone: env IN=build/flow/6_final.odb [PARASITICS=folder of the sign-off SPEF files] openroad -no_init -exit scripts/clock_report.tcl
# alone, the targets below fail the script; sourced by the tree stage, they are only reported
set alone [expr {[ord::get_db_block] eq "NULL"}]
if {$alone} {
  if {![info exists ::env(IN)] || ![file readable $::env(IN)]} {
    error "clock_report: IN is not set or not readable"
  }
  read_db $::env(IN)
  set ::clock_tree_built 1
  source flow/timing.tcl
  if {[info exists ::env(PARASITICS)]} {
    # the constraints again on the extraction, so that the port budgets take the register nearest the
    # extracted mean as reference, as the sign-off command does; then the extraction again for the port
    # loads that they set
    foreach pass {1 2} {
      foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_spef -corner $corner $::env(PARASITICS)/$name.spef
      }
      if {$pass == 1} {
        read_constraints $mode
      }
    }
  } else {
    estimate_parasitics -placement
  }
}
set misses {}

set lines [list "clocks in mode $mode, arrivals as the mean of early and late (ns)"]

# registers by clock
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set row "%-10s %-6s %9s %7s %7s %7s %7s"
lappend lines "" [format $row clock corner registers min mean max skew]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $registers $clock]} {
    error "no register is clocked by $clock"
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin arrivals} [dict get $registers $clock] {
      lappend times [sta::time_sta_ui [dict get $arrivals $corner]]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set clock_mean($clock,$corner) $mean
    lappend lines [format "%-10s %-6s %9d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $times] \
      [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# branches
# a branch is named after the first cell above the register that is neither a buffer nor an inverter,
# or after a buffer that the tree stage marked as the root of a branch
proc branch_of {net} {
  global branches
  if {[dict exists $branches $net]} {
    return [dict get $branches $net]
  }
  set name ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1 && [odb::dbBoolProperty_find $inst clock_branch] eq "NULL"} {
      set name [branch_of [[lindex $inputs 0] getNet]]
    } else {
      set name [string map {\\ {}} [$inst getName]]
    }
  }
  dict set branches $net $name
  return $name
}
set branches [dict create]
set row "%-10s %-50s %9s %7s %7s %7s %7s"
lappend lines "" [format $row clock branch registers slow offset fast offset]
foreach clock [lsort [dict keys $registers]] {
  set members [dict create]
  dict for {pin arrivals} [dict get $registers $clock] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch eq ""} {
      set branch "(ungated)"
    }
    dict lappend members $branch $arrivals
  }
  foreach branch [lsort [dict keys $members]] {
    set values {}
    foreach corner {slow fast} {
      set sum 0.0
      foreach arrivals [dict get $members $branch] {
        set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals $corner]]}]
      }
      set mean [expr {$sum / [llength [dict get $members $branch]]}]
      lappend values $mean [expr {$mean - $clock_mean($clock,$corner)}]
    }
    lappend lines [format "%-10s %-50s %9d %7.3f %+7.3f %7.3f %+7.3f" $clock $branch \
      [llength [dict get $members $branch]] {*}$values]
  }
}

# sram clock pins, ahead of their clock's register mean
set row "%-40s %-9s %7s %7s %7s %7s"
lappend lines "" [format $row pin clock slow ahead fast ahead]
foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1"]] {
  if {![get_property $pin is_clock] || [get_property $pin clocks] eq ""} {
    continue
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clock [get_full_name [get_property $pin clocks]]
  if {![dict exists $arrivals $clock]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  set values {}
  foreach corner {slow fast} {
    set time [sta::time_sta_ui [dict get $arrivals $clock $corner]]
    lappend values $time [expr {$clock_mean($clock,$corner) - $time}]
  }
  lappend lines [format "%-40s %-9s %7.3f %7.3f %7.3f %7.3f" [get_full_name $pin] $clock {*}$values]
  set ahead [lindex $values 1]
  if {abs($ahead - 0.9) > 0.15} {
    lappend misses [format "%s is %.3f ns ahead of the %s mean at slow, not 0.90 +/- 0.15" [get_full_name $pin] $ahead $clock]
  }
}

# reg_clk balanced against core_clk, and a fanout of 8 on every clock net
if {[info exists clock_mean(reg_clk,slow)] && [info exists clock_mean(core_clk,slow)]} {
  set apart [expr {$clock_mean(reg_clk,slow) - $clock_mean(core_clk,slow)}]
  if {abs($apart) > 0.15} {
    lappend misses [format "reg_clk mean is %+.3f ns from the core_clk mean at slow, more than 0.15" $apart]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    lappend misses "clock net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
  }
}

# worst slack
set row "%-6s %9s %9s %9s %9s"
lappend lines "" [format $row corner setup tns hold tns]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "%-6s %9.3f %9.3f %9.3f %9.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

if {[llength $misses] == 0} {
  lappend lines "" "clock targets: pass (sram advance 0.90 +/- 0.15 ns, reg_clk within 0.15 ns of core_clk, fanout 8)"
} else {
  lappend lines "" "clock targets: fail" {*}[lrange $misses 0 19]
}
puts [join $lines \n]
if {[info exists clock_report_file]} {
  set handle [open $clock_report_file w]
  puts $handle [join $lines \n]
  close $handle
}
if {$alone && [llength $misses] > 0} {
  error "clock_report: [llength $misses] clock targets missed"
}
