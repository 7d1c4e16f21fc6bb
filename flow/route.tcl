read_db $::env(IN)
# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
source flow/timing.tcl
set reports $::env(REPORTS)
file mkdir $reports

# global route
# the placement's trial route overflowed only on the horizontal layers, at the mouths of the SRAM channels,
# so Metal3 and Metal5 keep more of their tracks than the vertical layers. with the fitted wire loads the
# repair buffers crowd the west lane beside bank 0, where 0.65 and 0.15 on Metal2 and Metal4 left 28
# vertical overflows.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
# without -allow_congestion any overflow stops the stage here, ahead of the long detailed route
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/route_congestion.rpt

# repair at global route
# the tree stage repaired on its own global route, so this round mends what the final routes change.
# hold is repaired with the test pins free, so that the shift paths keep their margin too.
# the port budgets take as reference pin the register nearest the mean arrival when the constraints are
# read, so they are read again once the parasitics are in; read before, they took a register 0.97 ns
# after the extracted mean in run routed-3, where the sign-off command took one 0.15 ns after it. the
# constraints set the port loads again, which are timed right only from fresh parasitics.
estimate_parasitics -global_routing
read_constraints $mode
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
global_route -start_incremental
hold_test_pins 0
repair_design -slew_margin 20 -cap_margin 20
hold_test_pins 1
repair_timing -setup -setup_margin 0.03
hold_test_pins 0
repair_timing -hold -hold_margin 0.05
hold_test_pins 1
place_band_chains
detailed_placement
global_route -end_incremental -congestion_iterations 50
check_placement -verbose
global_connect

# antennas from the guides
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/route_setup_end_grt.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/route_hold_end_grt.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical_grt.rpt

# detailed route
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas left by the router, each round costing another detailed route
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antenna.rpt

puts "antenna diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]"
puts "router violations [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
  error "the design is not fully routed"
}
report_design_area
write_db $::env(OUT)
