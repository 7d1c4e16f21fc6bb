# alone: env IN=6_final.odb PARASITICS=folder of the sign-off SPEF files CORNER=slow_1p08V_125C \
#   openroad -no_init -exit scripts/crossing_slack.tcl
# a report, not a check: worst setup and hold slack of the register paths between core_clk and reg_clk at
# one corner, in the functional mode, and the skew between the two clock pins that they allow. it fails
# only when it cannot read its inputs or finds no such path.
foreach variable {IN PARASITICS CORNER} {
  if {![info exists ::env($variable)]} {
    error "crossing_slack: $variable is not set"
  }
}
set corner $::env(CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
set spef $::env(PARASITICS)/$corner.spef
foreach file [concat [list $::env(IN) $spef] $libraries] {
  if {![file readable $file]} {
    error "crossing_slack: $file is not readable"
  }
}

# one corner in this session
read_db $::env(IN)
define_corners $corner
foreach library $libraries {
  read_liberty $library
}
read_spef $spef
sta::redirect_string_begin
set failed [catch {read_sdc constraints/func.sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [regexp {WARNING|ERROR} $messages]} {
  puts -nonewline $messages
  error "crossing_slack: constraints/func.sdc does not read cleanly: $result"
}

# worst slack over register paths from one clock's registers to the other's
proc crossing {from to min_max} {
  set ends [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to -data_pins] \
    -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "crossing_slack: no $min_max path from $from to $to"
  }
  set worst {}
  set endpoint {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  return [list [llength $ends] $worst $endpoint]
}

foreach {from to} {reg_clk core_clk core_clk reg_clk} {
  foreach {min_max check} {max setup min hold} {
    lassign [crossing $from $to $min_max] count slack endpoint
    set slacks($from,$check) $slack
    puts [format "crossing %s %s to %s %s: %d endpoints, worst %+.3f ns at %s" \
      $corner $from $to $check $count $slack $endpoint]
  }
}

# a late reg_clk pin delays the launch of reg_clk paths and the capture of core_clk to reg_clk paths
set late [expr {min($slacks(reg_clk,setup), $slacks(core_clk,hold))}]
set early [expr {min($slacks(core_clk,setup), $slacks(reg_clk,hold))}]
puts [format "skew %s: reg_clk may arrive up to %.3f ns after core_clk, or up to %.3f ns before it" \
  $corner $late $early]
