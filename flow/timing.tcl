set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# liberty by corner
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# wires
# capacitance per layer fitted to the sign-off extraction of a routed trial (run calibration), about twice
# the technology LEF's, which leaves out coupling. resistance as the LEF's, with 20 ohm a cut. units are
# kohm and pf per um.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {corner scale} {slow 1.0 fast 0.785} {
  foreach {layer capacitance} {Metal2 1.74e-4 Metal3 1.87e-4 Metal4 2.16e-4 Metal5 1.82e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance 5.2e-4 -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-2
  }
  set_wire_rc -corner $corner -signal -resistance 7.0e-4 -capacitance [expr {1.9e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 6.0e-4 -capacitance [expr {2.0e-4 * $scale}]
}

# constraints of one mode, where any warning means a name that matched nothing
proc read_constraints {mode} {
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/$mode.sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed || [regexp {WARNING|ERROR} $messages]} {
    error "constraints/$mode.sdc does not read cleanly: $result"
  }

  # every endpoint constrained, no loops, every register clocked
  sta::redirect_string_begin
  check_setup -verbose
  set problems [sta::redirect_string_end]
  if {$problems ne ""} {
    puts $problems
    error "check_setup in mode $mode is not clean"
  }

  foreach name {test_mode scan_en} {
    set ::test_pin_value($name) [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $name]]]
  }
}

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
read_constraints $mode

# test pins under case analysis
# repair_design leaves nets under case analysis alone, and hold repair must see the shift paths, so both
# lift the test pins. setup is repaired with them held, since the functional budgets would otherwise apply
# to scan_en and to the reset pins' bypass.
proc hold_test_pins {held} {
  foreach name {test_mode scan_en} {
    set port [get_ports $name]
    if {$held} {
      set_case_analysis $::test_pin_value($name) $port
    } else {
      unset_case_analysis $port
    }
  }
}

# fences for repair cells
# repair and hold buffers join no group, so the legalizer puts them outside the fence of the flops they
# serve, up to 300 um away across the sample band's neighbours. a cell whose loads all lie in one fence
# joins it, and chains of such cells join one after another.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set groups {}
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set outside 1
        }
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst} {
            continue
          }
          set group [[$load getInst] getGroup]
          if {$group eq "NULL"} {
            set outside 1
          } else {
            lappend groups $group
          }
        }
      }
      set groups [lsort -unique $groups]
      if {!$outside && [llength $groups] == 1} {
        [lindex $groups 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "cells joining a fence: $joined"
}
