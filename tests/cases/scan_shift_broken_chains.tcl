read_db $::env(IN)
set block [ord::get_db_block]

# chain lists use instance names without escapes
foreach inst [$block getInsts] {
  set instance([string map {\\ {}} [$inst getName]]) $inst
}
set listing [open $::env(CHAINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set chain($index) {}
  } elseif {$line ne ""} {
    lappend chain($index) $instance($line)
  }
}
close $listing

proc scan_data {index position} {
  global chain
  return [[lindex $chain($index) $position] findITerm SCD]
}

proc flop_name {pin} {
  return [string map {\\ {}} [[$pin getInst] getName]]
}

proc reconnect {pin net} {
  $pin disconnect
  $pin connect $net
}

# swap the flops at positions 100 and 300 of chain 2
# each takes the other's scan input and feeds the other's successor, so the chain keeps its length
set first [scan_data 2 100]
set second [scan_data 2 300]
set after_first [scan_data 2 101]
set after_second [scan_data 2 301]
set nets [list [$first getNet] [$second getNet] [$after_first getNet] [$after_second getNet]]
reconnect $first [lindex $nets 1]
reconnect $second [lindex $nets 0]
reconnect $after_first [lindex $nets 3]
reconnect $after_second [lindex $nets 2]
puts "chain 2: [flop_name $first] and [flop_name $second] swapped"

# leave out the flop at position 200 of chain 5
set skipped [scan_data 5 200]
reconnect [scan_data 5 201] [$skipped getNet]
puts "chain 5: [flop_name $skipped] left out"

write_db $::env(OUT)
