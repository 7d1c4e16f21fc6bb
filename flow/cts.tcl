read_db $::env(IN)
set reports $::env(REPORTS)
file mkdir $reports
set start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/timing.tcl

proc count_masters {} {
  set counts [dict create]
  foreach inst [$::block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}
set placed_cells [count_masters]

# a net may not share its driver's name, or the written netlist declares the name twice
proc add_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc buffer_loads {loads name master x y} {
  set net [add_buffer $name $master [[lindex $loads 0] getNet] $x $y]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [[$::block findInst $name] findITerm A]
}

# sram clock pins, kept off the register tree
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1"]] {
  if {![get_property $pin is_clock] || [get_property $pin clocks] eq ""} {
    continue
  }
  set clock [get_full_name [get_property $pin clocks]]
  if {$clock ne "core_clk"} {
    error "[get_full_name $pin] is clocked by $clock, expected core_clk"
  }
  lappend sram_pins $pin
}
if {[llength $sram_pins] == 0} {
  error "no clocked sram pins found"
}
foreach pin $sram_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# port registers
# the ungated core_clk registers on port paths, outside the sample band, are collected for a branch of
# their own below. left to the register tree, stream registers beside the clock pin were clocked up to
# 1.0 ns after the mean, and the limit for registers on port paths is 0.5 ns. the scan chains' first and
# last flops count too: the sign-off timing finds a path from scan_in to the first flop's SCD in the
# functional mode, and in run routed-3 such a flop on the register tree was 0.632 ns from the mean.
set root_net [[$block findBTerm core_clk] getNet]
set port_flops [dict create]
proc port_flop {inst} {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq $::root_net && ![string match {u_sample_pipe.*} [$inst getName]]} {
    dict set ::port_flops [$inst getName] $clock
  }
}
set visited [dict create]
set front {}
set back {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {scan_en test_mode core_clk reg_clk}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend front [$bterm getNet]
  } else {
    lappend back [$bterm getNet]
  }
}
while {[llength $front] > 0} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $visited f$inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set visited f$inst 1
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] in {D SCD}} {
        port_flop $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
while {[llength $back] > 0} {
  set net [lindex $back end]
  set back [lrange $back 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $visited b$inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set visited b$inst 1
    if {[$inst findITerm CLK] ne "NULL"} {
      port_flop $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend back [$input getNet]
      }
    }
  }
}
puts "ungated core_clk port registers: [dict size $port_flops]"

# sample band stages and port registers
# each stage of the sample band, and the port registers, hang on a buffer of their own, which the tree
# builder gives a subtree. left to the register tree, both ends of the band were reached from the middle
# of the die and clocked up to 0.2 ns after the mean.
set band_roots [dict create]
foreach stage {first_stage sample_out ports} {
  set iterms {}
  set pins {}
  set sum_x 0
  set sum_y 0
  if {$stage eq "ports"} {
    set members {}
    dict for {name clock} $port_flops {
      lappend members [sta::find_pin [$clock getName]]
    }
  } else {
    set members [get_pins u_sample_pipe.$stage*/CLK]
  }
  foreach pin $members {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend iterms $iterm
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "no flops for the branch $stage found"
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  dict set band_roots [buffer_loads $iterms sample_clock_$stage sg13g2_buf_8 $x $y] [list $stage $pins]
  odb::dbBoolProperty_create [$block findInst sample_clock_$stage] clock_branch 1
}

# register trees
# a buffer at every branching point keeps each net within the library's fanout of 8, and the tree
# builder's dummy loads are left out because it finds no layout for them in this kit (CTS-0118). with
# branches routed over and around the macro columns, stream port registers were clocked 1.0 ns after the
# mean, so the builder avoids the macros and balances the levels behind the clock gates.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -branching_point_buffers_distance 20 -dont_use_dummy_load \
  -obstruction_aware -balance_levels

# roots at the clock pins
# each register tree gets a root buffer of its own beside its clock pin, as the place for any delay in
# front of it
set roots [dict create]
set y [expr {[[$block getCoreArea] yMax] - 10 * $dbu}]
foreach clock {core_clk reg_clk} {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  dict set roots $clock [buffer_loads [[$port getNet] getITerms] ${clock}_root sg13g2_buf_8 [$box xMin] $y]
}
set core_root [dict get $roots core_clk]
set reg_root [dict get $roots reg_clk]

# branch for the srams and the band
# the srams and both band stages hang on a branch of their own from beside the core_clk pin, ahead of
# the register tree, so that each can be delayed to its own arrival. the tree builder fails when it is
# run a second time in one session (CTS-0065), so this branch is built by hand: a root, a buffer for
# each macro column and one beside each sram. the column buffers stand beside their column's west edge,
# so that their nets run down the gap and reach each sram from its channel, not across the macros.
lassign [[$core_root getInst] getLocation] x y
set branch_net [add_buffer clock_branch_root sg13g2_buf_16 [$core_root getNet] $x $y]
dict for {load band} $band_roots {
  $load disconnect
  $load connect $branch_net
}
# buffers that the tree builder put in front of the band stages, now without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

set srams [dict create]
foreach pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend srams [$iterm getInst] $iterm
}
set columns [dict create]
dict for {inst iterms} $srams {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  dict lappend columns [[$inst getBBox] xMin] [list $y $x $iterms]
}
if {[dict size $columns] + [dict size $band_roots] > 8} {
  error "[dict size $columns] sram columns and [dict size $band_roots] band stages, more than the branch root's fanout of 8"
}

set branches [dict create]
set column 0
set local 0
dict for {key members} $columns {
  if {[llength $members] > 8} {
    error "sram column $column holds [llength $members] macros, more than a fanout of 8"
  }
  set members [lsort -integer -decreasing -index 0 $members]
  set y [lindex $members 0 0]
  set column_net [add_buffer sram_clock_column_$column sg13g2_buf_8 $branch_net [expr {$key - 10 * $dbu}] $y]
  foreach member $members {
    lassign $member y x iterms
    set net [add_buffer sram_clock_$local sg13g2_buf_8 $column_net $x $y]
    set pins {}
    foreach iterm $iterms {
      $iterm connect $net
      lappend pins [sta::find_pin [$iterm getName]]
    }
    dict set branches [[$block findInst sram_clock_$local] findITerm A] [list sram core_clk $pins]
    incr local
  }
  incr column
}
dict for {load band} $band_roots {
  lassign $band stage pins
  dict set branches $load [list $stage core_clk $pins]
}

# repeaters on the long nets of the branch and between the pins and the tree roots. a limit of 300 um
# also split the tree builder's own nets and made the register tree 1.2 ns slower.
repair_clock_nets -max_wire_length 800
detailed_placement
set_propagated_clock [all_clocks]

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict set branches $reg_root [list reg_clk reg_clk [dict keys [dict get $registers reg_clk]]]

# slew isolation
# a delay cell's delay follows its input slew closely: in run routed-4 the column net in front of the
# poly table's delay chain had 0.42 pF on the sign-off extraction against 0.18 pF on the global route,
# its slew rose from 0.085 to 0.143 ns, and the first delay cell took 0.909 ns instead of 0.709. each
# branch gets a buffer in front of the point where its delay cells go, so that they see that buffer's
# slew and not the long net's.
set isolated 0
foreach load [dict keys $branches] {
  lassign [[$load getInst] getLocation] x y
  buffer_loads [list $load] clock_isolation_$isolated sg13g2_buf_4 $x $y
  incr isolated
}

# global route
# the clock is timed on a global route from here on. vertical tree segments detour around the table
# column, which placement estimates missed: on a global route the core_clk mean was 0.23 ns later and
# its skew 1.2 ns instead of 0.5 ns. these layer adjustments are the routing stage's from before it gave
# Metal2 and Metal4 more tracks (0.5 and 0.1) to clear the west lane. the tree was balanced and its SRAM
# advance set on them, and the late changes patch the base laid out so, so they stay. the clock check
# measures the advance on the routed extraction.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# clock tree cells: buffers and delay cells from the clock pins to the registers, through the clock gates
proc clock_tree_cells {} {
  set cells {}
  set seen [dict create]
  set front {}
  foreach clock {core_clk reg_clk} {
    lappend front [[$::block findBTerm $clock] getNet]
  }
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        dict set seen $inst 1
        lappend cells $inst
        lappend front [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set seen $inst 1
        lappend front [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

# long clock nets
# the tree builder hung leaf buffers and flops 400 to 670 um from their driver, across the table column:
# those clock pins had 0.39 ns of slew at slow on the global route, and 246.8 ps at typical on the
# sign-off extraction of run routed-3, against 150 ps. the register clock pins of a tree net that see
# more than 0.2 ns at slow move behind a buffer of their own, set down at their centroid, and a second
# round splits the new nets again where those registers lie apart. only register pins count: with the
# tree's own buffers among the loads, a trial put new buffers in series along the trunk and one subtree
# arrived 1.3 ns after the mean.
set far_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  foreach inst [clock_tree_cells] {
    set net [[$inst findITerm X] getNet]
    set far {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]
          && [get_property [sta::find_pin [$iterm getName]] slew_max] > 0.2} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    buffer_loads $far clock_far_$far_buffers sg13g2_buf_8 [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    incr far_buffers
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
puts "clock nets given a buffer for their far loads: $far_buffers"

# arrivals
# at the slow corner the sram clock pins arrive 1.0 ns ahead of the mean core_clk register arrival on the
# global route, for the macros' input hold times of up to 1.0 ns. the plan's offset is 0.90 ns; on the
# sign-off extraction of run routed-3 the pins trimmed to 0.90 here arrived 0.07 to 0.31 ns later
# against the mean, so the target here is 0.1 ns further ahead. the band's input stage arrives 0.3 ns
# ahead, because smp_in is held only to the mean and on the mean each of its bits needed a hold buffer in
# the crowded band. reg_clk and the band's output stage arrive at the mean.
# delay cells go first in front of the register tree, as far as a branch cannot be early enough, then
# in front of each branch. each round adds cells by their nominal delay with one buffer as the load,
# and takes out the last one again where it overshot.
# the port branch spreads from -0.28 to +0.68 ns about its own mean on the sign-off extraction (run
# routed-2), so its mean sits 0.2 ns early to keep every port register within 0.5 ns of the register mean
set offsets {sram -1.0 first_stage -0.3 sample_out 0.0 ports -0.2 reg_clk 0.0}
set tolerance 0.04
set delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_2 0.08}
set delays 0

proc arrival {clock pins} {
  set sum 0.0
  foreach pin $pins {
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
    set sum [expr {$sum + [sta::time_sta_ui $time]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc add_delay {load need first} {
  set added {}
  foreach {master delay} [lrange $::delay_cells [expr {2 * $first}] end] {
    while {$need > $::tolerance && $delay <= $need + $::tolerance} {
      lassign [[$load getInst] getLocation] x y
      buffer_loads [list $load] clock_delay_$::delays $master $x $y
      lappend added [$::block findInst clock_delay_$::delays]
      incr ::delays
      set need [expr {$need - $delay}]
    }
  }
  return $added
}

for {set round 1} {1} {incr round} {
  set core_mean [mean_clock_arrival core_clk slow]
  set need 0.0
  dict for {load branch} $branches {
    lassign $branch kind clock pins
    set need [expr {max($need, [arrival $clock $pins] - [dict get $offsets $kind] - $core_mean)}]
  }
  puts [format "core_clk round %d: register mean %.3f ns, %.3f ns short of the latest branch" $round $core_mean $need]
  if {$need <= $tolerance} {
    break
  }
  if {$round == 12} {
    error "core_clk not delayed enough after $round rounds"
  }
  global_route -start_incremental
  add_delay $core_root $need 0
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

set chains [dict create]
set limits [dict create]
for {set round 1} {1} {incr round} {
  set core_mean [mean_clock_arrival core_clk slow]
  set changed 0
  set worst 0.0
  global_route -start_incremental
  dict for {load branch} $branches {
    lassign $branch kind clock pins
    set need [expr {$core_mean + [dict get $offsets $kind] - [arrival $clock $pins]}]
    set worst [expr {max($worst, abs($need))}]
    set first [expr {[dict exists $limits $load] ? [dict get $limits $load] : 0}]
    if {$need < -$tolerance && [dict exists $chains $load] && [llength [dict get $chains $load]] > 0} {
      set inst [lindex [dict get $chains $load] end]
      dict set chains $load [lrange [dict get $chains $load] 0 end-1]
      dict set limits $load [expr {[lsearch $delay_cells [[$inst getMaster] getName]] / 2 + 1}]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      $load disconnect
      $load connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr changed
    } elseif {$need > $tolerance} {
      foreach inst [add_delay $load $need $first] {
        dict lappend chains $load $inst
        incr changed
      }
    }
  }
  puts [format "branch round %d: furthest %.3f ns from its target, %d changes" $round $worst $changed]
  detailed_placement
  global_route -end_incremental -allow_congestion
  if {$changed == 0} {
    break
  }
  if {$round == 12} {
    error "branch arrivals not trimmed after $round rounds"
  }
  estimate_parasitics -global_routing
}
if {$worst > 0.1} {
  error [format "a branch ends %.3f ns from its target" $worst]
}
set tree_cells [count_masters]

# constraints again, so that the port budgets take a reference pin at the mean arrival
set ::clock_tree_built 1
read_constraints $mode

# the output loads are set again by the constraints, and are timed right only from fresh parasitics.
# the estimate goes through placement first, because the incremental routes above leave nets marked
# that repair_timing otherwise refuses (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing

# timing repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
hold_test_pins 0
repair_design
hold_test_pins 1
repair_timing -setup -setup_margin 0.05
hold_test_pins 0
repair_timing -hold -hold_margin 0.05
hold_test_pins 1

# legal placement
global_route -start_incremental
place_band_chains
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# fanout of 8 on every net, the clock tree included
sta::redirect_string_begin
report_check_types -max_fanout -violators
set violations [sta::redirect_string_end]
if {[string trim $violations] ne ""} {
  puts $violations
  error "nets above the fanout limit after the tree"
}
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt

# reports
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/cts_setup_end.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/cts_hold_end.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_hold.rpt

set final_cells [count_masters]
set row "%-24s %8s %8s"
puts [format $row cell tree repair]
foreach master [lsort -unique [concat [dict keys $placed_cells] [dict keys $final_cells]]] {
  set placed [expr {[dict exists $placed_cells $master] ? [dict get $placed_cells $master] : 0}]
  set tree [expr {[dict exists $tree_cells $master] ? [dict get $tree_cells $master] : 0}]
  set final [expr {[dict exists $final_cells $master] ? [dict get $final_cells $master] : 0}]
  if {$tree != $placed || $final != $tree} {
    puts [format $row $master [expr {$tree - $placed}] [expr {$final - $tree}]]
  }
}

set clock_report_file $reports/cts_clock.txt
source scripts/clock_report.tcl

# the tree's cells stay where they are. in run routed-3 the legalizer of the routing stage moved a delay
# cell of the input stage's branch 30 um from its load among new hold buffers, and the branch arrived
# 0.47 ns later on the sign-off extraction than on this stage's estimate.
set firm 0
foreach inst [clock_tree_cells] {
  $inst setPlacementStatus FIRM
  incr firm
}
puts "clock tree cells fixed in place: $firm"

write_db $::env(OUT)
puts "cts: [expr {[clock seconds] - $start}] s"
