# Clock tree targets

source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/common.tcl
read_database clock_tree
time_database clock_tree
puts "clock_tree: $design, corner $corner, mode $::env(SIGNOFF_MODE), propagated clocks, $parasitics"

# Limits in ps. Skew across the top's own flops takes the hierarchy limit,
# since the top has no partition of its own to hold to 80 ps.
set insertion_limit [env_or INSERTION_LIMIT_PS 600]
set skew_limit [env_or SKEW_LIMIT_PS [dict get {port_sched 80 suwannee_tm 100} $design]]
set port_spread_limit [env_or PORT_SPREAD_LIMIT_PS 30]
set partition_match_limit [env_or PARTITION_MATCH_PS 20]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0} {
  stop clock_tree "no clocks defined"
}

foreach clock $clocks {
  puts "clock_tree: measuring $clock"
  set sinks [sink_arrivals $clock $design]
  set counts {}
  foreach sink $sinks {
    dict incr counts [lindex $sink 1]
  }
  puts "clock_tree: $clock sinks by kind: $counts"
  verdict_reached $clock $sinks

  # Insertion delay to every flop and macro clock pin
  set all_sinks [arrival_stats $sinks [list flop {*}$::scheduled_kinds]]
  if {$all_sinks eq ""} {
    verdict "$clock sinks found" 0 "no register or macro clock pin has an arrival"
    continue
  }
  lassign [dict get $all_sinks late] pin latest
  verdict "$clock insertion delay" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %d ps, %d pins" $latest $pin $insertion_limit [dict get $all_sinks count]]

  # Skew over the flops, scheduled offsets left out
  set flops [arrival_stats $sinks flop]
  if {$flops eq ""} {
    verdict "$clock flops found" 0 "no flop without a scheduled offset"
    continue
  }
  lassign [dict get $flops early] early_pin earliest
  lassign [dict get $flops late] late_pin latest
  set skew [expr {$latest - $earliest}]
  verdict "$clock skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s, limit %d ps" \
      $skew $earliest $early_pin $latest $late_pin $skew_limit]

  # Hold port registers near their mean
  if {[string match port_clk* $clock]} {
    set mean [dict get $flops mean]
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    verdict "$clock registers near their mean" [expr {$spread <= $port_spread_limit}] \
      [format "%.1f ps from the mean of %.1f ps, limit %d ps" $spread $mean $port_spread_limit]
  }

  # Match the arrival at the partition clock pins
  set blocks [arrival_stats $sinks block]
  if {$blocks ne "" && $clock eq "core_clk"} {
    set match [expr {[lindex [dict get $blocks late] 1] - [lindex [dict get $blocks early] 1]}]
    verdict "$clock arrival match at the partition pins" [expr {$match <= $partition_match_limit}] \
      [format "%.1f ps over %d pins, limit %d ps" $match [dict get $blocks count] $partition_match_limit]
  }
}

finish clock_tree
