# Flat timing across the hierarchy

source [file dirname [info script]]/common.tcl
sta::set_thread_count [env_or NUM_THREADS 4]
set mode [env_or SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set top_netlist [env_or TOP_NETLIST build/suwannee_tm/final.v]
set partition_netlist [env_or PARTITION_NETLIST build/port_sched/final.v]
set top_spef [env_or TOP_SPEF ""]
set partition_spef [env_or PARTITION_SPEF ""]
set sdc_file [env_or SDC_FILE flow/sdc/suwannee_tm.sdc]
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
foreach file [list $top_netlist $partition_netlist $sdc_file {*}$top_spef {*}$partition_spef] {
  if {![file exists $file]} {
    stop flat_timing "no file '$file'"
  }
}

# Read one corner, SS for setup and hold or FF for hold
set corner [env_or CORNER SS]
puts "flat_timing: reading the $corner Liberty"
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with the partition netlist in every copy
puts "flat_timing: reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design suwannee_tm
set fault [env_or CHECK_FAULT ""]
if {$fault ne ""} {
  puts "flat_timing: applying fault case $fault"
  source $fault
}

# Read the parasitics of each level, one SPEF per partition copy
set parasitics {}
if {$top_spef ne ""} {
  puts "flat_timing: reading $top_spef"
  read_spef $top_spef
  lappend parasitics "top SPEF"
}
if {$partition_spef ne ""} {
  foreach partition $partitions {
    puts "flat_timing: reading $partition_spef into $partition"
    read_spef -path $partition $partition_spef
  }
  lappend parasitics "partition SPEF"
}
if {$top_spef eq "" || $partition_spef eq ""} {
  lappend parasitics "zero wire delay elsewhere"
  puts "flat_timing: development run, a level without SPEF counts every wire as zero delay, so no figure below is final"
}
set parasitics [join $parasitics ", "]

# Keep clock reconvergence pessimism removal on, as sign-off has it. A
# development netlist without a tree at the top can need it off, because its
# path tags then outgrow the memory. The analysis is then pessimistic.
set crpr [env_or FLAT_CRPR 1]
set sta_crpr_enabled $crpr
if {!$crpr} {
  puts "flat_timing: clock reconvergence pessimism removal is off, so every slack and skew below is pessimistic"
}

# Read the top constraints with the tree in place
set ::clock_tree_built 1
puts "flat_timing: reading $sdc_file in mode $mode"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Bound the partitions' own crossings between core_clk and each port clock, as
# the partition constraints do, because the top constraints see the
# partitions as blocks and give no exception for them
set crossing_bound [expr {$mode eq "func" ? 1250 : 10000}]
for {set port 0} {$port < 8} {incr port} {
  foreach {from to} [list core_clk port_clk$port port_clk$port core_clk] {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
puts "flat_timing: suwannee_tm flat, corner $corner, mode $mode, propagated clocks, CRPR [expr {$crpr ? "on" : "off"}], $parasitics"

# Group the timing endpoints of the registers and macros by partition copy
set endpoints [dict create]
foreach partition $partitions {
  dict set endpoints $partition {}
}
foreach pin [all_registers -data_pins] {
  set partition [partition_of $pin $partitions]
  if {$partition ne ""} {
    dict lappend endpoints $partition $pin
  }
}

# Worst slack over a list of endpoints, as {slack pin misses constrained}
proc worst_endpoint {pins side} {
  set worst ""
  set worst_pin ""
  set misses 0
  set constrained 0
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    incr constrained
    if {$slack < 0} {
      incr misses
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin $misses $constrained]
}

# Report the worst slack per capture clock, then the worst endpoint inside
# each partition copy, since a miss there can sit behind a worse endpoint of
# the same clock at the top
set analyses [dict get {SS {max setup min hold} FF {min hold}} $corner]
foreach {side check} $analyses {
  puts "flat_timing: timing $check at $corner"
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $clock_name] || $slack < [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {[dict size $worst] == 0} {
    verdict "$check at $corner" 0 "no constrained path found"
  }
  foreach clock_name [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock_name] slack endpoint
    verdict "$check WNS $clock_name $corner $mode" [expr {$slack >= 0}] [format "%.1f ps at %s" $slack $endpoint]
  }

  foreach partition $partitions {
    lassign [worst_endpoint [dict get $endpoints $partition] $side] slack pin misses constrained
    if {$constrained == 0} {
      verdict "$check $partition $corner $mode" 0 "no constrained endpoint"
      continue
    }
    set clock_name unclocked
    foreach path_end [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
      if {abs([get_property $path_end slack] - $slack) < 1e-3} {
        set clock [get_property $path_end endpoint_clock]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
      }
    }
    verdict "$check $partition $corner $mode" [expr {$slack >= 0}] \
      [format "worst %.1f ps at %s on %s, %d of %d endpoints below zero" $slack [get_full_name $pin] $clock_name $misses $constrained]
  }
}

# Write the scheduled offsets of every partition copy and of the top, each
# against its own flops
set offset_table [env_or FLAT_OFFSET_TABLE ""]
if {$offset_table ne ""} {
  set rows {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend rows {*}[scheduled_rows $clock_name [sink_arrivals $clock_name {port_sched suwannee_tm} mid] $partitions]
  }
  set memories [llength [lsearch -all -index 1 $rows memory]]
  puts "flat_timing: [llength $rows] scheduled offsets, $memories at SRAM clock pins"
  if {$memories == 0} {
    stop flat_timing "no SRAM clock pin found for the offset table"
  }
  write_offset_table $offset_table "suwannee_tm flat" $corner $mode $parasitics $rows \
    [env_or OFFSET_PLAN_PS -40] [env_or OFFSET_PLAN_CORNER SS]
  puts "flat_timing: wrote $offset_table"
}

# Measure insertion delay and skew over the whole die, at SS only since the
# limits are SS figures
if {$corner ne "SS"} {
  puts "flat_timing: clock figures are judged at SS only"
  finish flat_timing
}
set insertion_limit [env_or INSERTION_LIMIT_PS 600]
set skew_limit [env_or SKEW_LIMIT_PS 100]
set port_spread_limit [env_or PORT_SPREAD_LIMIT_PS 30]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts "flat_timing: measuring $clock_name across the hierarchy"
  set sinks [sink_arrivals $clock_name {port_sched suwannee_tm}]
  verdict_reached $clock_name $sinks
  set all_sinks [arrival_stats $sinks {flop memory loop skew}]
  set flops [arrival_stats $sinks flop]
  if {$all_sinks eq "" || $flops eq ""} {
    verdict "$clock_name sinks found" 0 "no register clock pin has an arrival"
    continue
  }
  lassign [dict get $all_sinks late] pin latest
  verdict "$clock_name flat insertion delay" [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %d ps, %d pins" $latest $pin $insertion_limit [dict get $all_sinks count]]
  lassign [dict get $flops early] early_pin earliest
  lassign [dict get $flops late] late_pin latest
  set skew [expr {$latest - $earliest}]
  verdict "$clock_name flat skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s, limit %d ps, %d flops" \
      $skew $earliest $early_pin $latest $late_pin $skew_limit [dict get $flops count]]
  if {[string match port_clk* $clock_name]} {
    set mean [dict get $flops mean]
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    verdict "$clock_name registers near their mean" [expr {$spread <= $port_spread_limit}] \
      [format "%.1f ps from the mean of %.1f ps, limit %d ps" $spread $mean $port_spread_limit]
  }
}

finish flat_timing
