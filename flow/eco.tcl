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

# shift hold before the repair; the extraction is read again after the functional constraints, for their
# port loads
proc shift_hold {} {
  read_constraints shift
  extract
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  read_constraints func
  extract
  return $slack
}

# the port budgets take the register nearest the mean arrival as reference when the constraints are
# read, so they are read again on the extraction (see flow/route.tcl), which is then read once more for
# the port loads that they set
extract
read_constraints func
extract
set before [misses]
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_setup_before.rpt
set before_shift [shift_hold]
puts "before: func [expr {[llength $before] ? [join $before {, }] : {met}}], shift hold [format %.3f $before_shift] ns"

# register clock pins over the slew limit
# the limit is 150 ps at typical. in run routed-4 a tree net of 0.35 pF, over 300 um from its driver,
# gave u_tables.access_data[6]_reg 332 ps at typical on the sign-off extraction (0.43 ns at slow), while
# the tree stage's global route had kept it under 0.2 ns at slow. the three pins over the limit there
# had 0.267 ns or more at slow and those within it 0.212 ns or less, so pins over 0.22 ns at slow move
# behind a buffer of their own, set down at their centroid.
set slow_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > 0.22} {
    dict lappend slow_clock_pins [$iterm getNet] $iterm
  }
}
puts "before: [dict size $slow_clock_pins] clock nets with register pins over 0.22 ns of slew at slow"

# repair on the routed database
# new and resized cells are legalized around fixed neighbours, and every net whose pins changed loses its
# wires and is routed again from fresh guides
if {[llength $before] > 0 || $before_shift < 0 || [dict size $slow_clock_pins] > 0} {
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
  # one buffer for each group of such pins that lie within 150 um of the group's first pin: with one
  # buffer for a whole net (run routed-5) the buffer stood between registers 650 um apart and their pins
  # still had 0.2 ns
  set clock_buffers 0
  set radius [expr {150 * [$block getDbUnitsPerMicron]}]
  dict for {net pins} $slow_clock_pins {
    set groups {}
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $radius} {
          lset groups $i 1 end+1 $iterm
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $iterm]]
      }
    }
    foreach group $groups {
      set members [lindex $group 1]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_slew_$clock_buffers]
      set new_net [odb::dbNet_create $block clock_slew_${clock_buffers}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr clock_buffers
    }
  }
  puts "eco: $clock_buffers clock buffers for register pins over the slew limit"

  # no repair_design here: on the extraction of run routed-5 it added fanout buffers (sg13g2_buf_1
  # driving 0.25 pF) whose nets the router then made longer than the estimate, and setup fell from
  # -0.18 to -0.88 ns with 16 slew and 7 capacitance misses
  hold_test_pins 1
  # setup by sizing and pin swaps only. on a routed database rebuffering failed to rebuild nets from
  # their global routes (RSZ-0074), and buffer removal crashed in its slew estimate
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  hold_test_pins 0
  repair_timing -hold -hold_margin 0.03

  # hold delay cells on setup misses
  # in run routed-6 every setup miss ran through one hold buffer, hold14769 (dlygate4sd3_1, 0.877 ns),
  # on a net shared with the branch that needed the hold delay; a dlygate4sd2_1 there left that branch
  # 0.17 ns of hold and took setup from -0.335 to -0.024 ns on this stage's timing. each delay cell on a
  # failing setup path becomes the smallest of the delay cells and buf_2 that keeps 0.08 ns of hold on
  # every path through it in the functional mode. this runs after the functional hold repair, which
  # inserted that cell, and ahead of the shift-mode one.
  hold_test_pins 1
  set delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set delay_insts [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] == 1 && [get_property $inst ref_name] in [lrange $delay_masters 1 end]} {
        dict set delay_insts [get_full_name $inst] $inst
      }
    }
  }
  set downsized 0
  dict for {name inst} $delay_insts {
    set original [get_property $inst ref_name]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    foreach master [lrange $delay_masters 0 [expr {[lsearch $delay_masters $original] - 1}]] {
      replace_cell $inst $master
      set through [find_timing_paths -path_delay min -through $output -group_path_count 1]
      if {[llength $through] > 0 && [get_property [lindex $through 0] slack] >= 0.08} {
        incr downsized
        set original ""
        break
      }
    }
    if {$original ne ""} {
      replace_cell $inst $original
    }
  }
  puts "eco: [dict size $delay_insts] delay cells on setup misses, $downsized made smaller"

  read_constraints shift
  hold_test_pins 0
  repair_timing -hold -hold_margin 0.03
  read_constraints func

  # sample band chain cells that the repair left far from their flops move beside them, and count as changed
  set moved [dict create]
  foreach inst [place_band_chains] {
    dict set moved [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]
        && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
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
        if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]
            || [dict exists $moved [$inst getName]]} {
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
