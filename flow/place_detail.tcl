read_db $::env(IN)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ties of at most eight loads each, placed among their loads and inside their fence. a tie serves one strip
# of ten rows only, so that none spans two macro edges
set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {master_name port kind} {sg13g2_tiehi L_HI high sg13g2_tielo L_LO low} {
  set master [[ord::get_db] findMaster $master_name]
  set loads [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict lappend loads [list NULL [expr {[$box yMin] / $strip}]] [list [expr {[$box yMin] / $strip}] [$box xMin] [$box yMin] $bterm]
        $bterm disconnect
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend loads [list [[$iterm getInst] getGroup] [expr {$y / $strip}]] [list [expr {$y / $strip}] $x $y $iterm]
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  set count 0
  set total 0
  dict for {key members} $loads {
    set group [lindex $key 0]
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set chunk [lrange $members $first [expr {$first + 7}]]
      set tie [odb::dbInst_create $block $master tie_${kind}_$count]
      set net [odb::dbNet_create $block tie_${kind}_net_$count]
      [$tie findITerm $port] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load band x y term
        $term connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $tie setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $tie
      }
      incr count
    }
    incr total [llength $members]
  }
  puts "tie $kind: $total loads on $count cells"
}

source flow/timing.tcl

# port buffers, each inside the fence of the flop it serves
buffer_ports
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} {
    continue
  }
  foreach pin [$buffer getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach far [$net getITerms] {
      set group [[$far getInst] getGroup]
      if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
      }
    }
  }
}

# output ports that buffer_ports passed over, such as scan_out behind its gate under case analysis
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  # the port keeps its net, whose name the netlist writer gives to the port, and the driver moves to a new one
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] output_port_buffer_$port_buffers]
  set new_net [odb::dbNet_create $block output_port_buffer_${port_buffers}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 10 * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "output port buffers added: $port_buffers"

# sram pin buffers
# an sram pin on a net that also reaches more than 100 um away gets a buffer of its own beside the macro's
# pin edge. placement estimates run such nets straight over the macro column, while on a global route they
# detour around it, and about 250 table inputs then broke their 0.6 ns slew limit, which repair_design did
# not see.
set reach [expr {100 * $dbu}]
set buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set edge_y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - 10 * $dbu : [$box yMax] + 10 * $dbu}]
  set nets [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend nets $net $iterm
  }
  dict for {net pins} $nets {
    set others {}
    set driven [[lindex $pins 0] isOutputSignal]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $macro} {
        lappend others $iterm
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {[llength $others] == 0 || $tied} {
      continue
    }
    set sum_x 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
    }
    set x [expr {$sum_x / [llength $pins]}]
    set far 0
    foreach iterm $others {
      lassign [[$iterm getInst] getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $edge_y) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_pin_buffer_$buffers]
    set new_net [odb::dbNet_create $block sram_pin_buffer_${buffers}_net]
    if {$driven} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $new_net
      }
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    $buffer setLocation $x $edge_y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "sram pin buffers: $buffers"

# electrical repair
# the margins allow for global routes that run longer than the placement estimates
hold_test_pins 0
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
hold_test_pins 1

# setup on placement estimates, so that the tree stage starts with margin for its global route
repair_timing -setup -setup_margin 0.3

# legal placement
place_band_chains
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set faults {}

# macros fixed, inside the core, on the manufacturing grid, R0 or MX, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name reaches outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 12} {
  lappend faults "[llength $macros] macros placed, 12 expected"
}

# every supply pin on its net, and the grid reaching every cell
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "power grid $supply: $message"
  }
}

# placement reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/place_setup_end.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 49] \n]
  error "[llength $faults] placement faults"
}
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# congestion from a short global route, with the routing stage's layer adjustments
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/place_setup_end_grt.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup_grt.rpt
