read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# parasitics of the routed wires, as extracted by the sign-off command for each corner
proc extract {} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(PARASITICS)/$name.spef
  }
}

proc misses {} {
  set found {}
  foreach {name min_max} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    if {$slack < 0} {
      lappend found [format "%s %.3f ns" $name $slack]
    }
  }
  return $found
}

proc shift_hold {} {
  read_constraints shift
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  read_constraints func
  return $slack
}

extract
set before [misses]
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_setup_before.rpt
set before_shift [shift_hold]
puts "before: func [expr {[llength $before] ? [join $before {, }] : {met}}], shift hold [format %.3f $before_shift] ns"

# repair on the routed database
# new and resized cells are legalized around fixed neighbours, and every net whose pins changed loses its
# wires and is routed again from fresh guides
if {[llength $before] > 0 || $before_shift < 0} {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -start_incremental
  hold_test_pins 1
  # setup by sizing and pin swaps only. on a routed database rebuffering failed to rebuild nets from
  # their global routes (RSZ-0074), and buffer removal crashed in its slew estimate
  repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  hold_test_pins 0
  repair_timing -hold -hold_margin 0.03
  read_constraints shift
  hold_test_pins 0
  repair_timing -hold -hold_margin 0.03
  read_constraints func

  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  join_fences
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      incr added
    } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: $added cells added, $resized resized"
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] != [llength [$net getITerms]]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
          set touched 1
          break
        }
      }
    }
    # the resizer already drops the wires of most nets that it changes
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  check_placement -verbose
  global_connect
  puts "router violations [drt::detailed_route_num_drvs]"
  if {![design_is_routed]} {
    error "the design is not fully routed after the ECO"
  }
}

write_db $::env(OUT)
