# Repeated clock wire delay per um

# Build a chain of twelve repeaters in a long empty core, space them evenly
# and time the middle six stages on each wire model. Run with LIB_DIR set to
# the unzipped Liberty folder of the flow (build/lib). CORNER (SS unless
# set), REPEATER, STEPS and MODELS pick the case.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Write the chain as a netlist
set repeater BUFx16f_ASAP7_75t_SL
if {[info exists ::env(REPEATER)]} {
  set repeater $::env(REPEATER)
}
set netlist [file join [pwd] trunk_wire_chain.v]
set handle [open $netlist w]
puts $handle "module chain(input a, output y);\n  wire \[12:0\] n;\n  assign n\[0\] = a;"
for {set index 0} {$index < 12} {incr index} {
  puts $handle "  $repeater r$index (.A(n\[$index\]), .Y(n\[[expr {$index + 1}]\]));"
}
puts $handle "  assign y = n\[12\];\nendmodule"
close $handle
read_verilog $netlist
link_design chain

# Size the core to the longest step
set steps {80 120 160 200 240}
if {[info exists ::env(STEPS)]} {
  set steps $::env(STEPS)
}
set length [expr {max(2990, 20 + 12 * [tcl::mathfunc::max {*}$steps])}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$length + 10}] 20] -core_area [list 0 2.16 $length 18]
create_clock -name clock -period 1.25 [get_ports a]
set_propagated_clock [all_clocks]
set_input_transition 30 [get_ports a]
set_load 2.0 [get_ports y]
set block [ord::get_db_block]

set master [[ord::get_db] findMaster $repeater]
set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]

# Wire models: platform figures per layer, M6 and M7 at 0.16 um width with
# the resistance scaled by width and the capacitance estimated, and the
# clock stage's own trunk estimate (trunk_wire_resistance and
# trunk_wire_capacitance in the route settings)
set models {
  M5 0.0193005 0.171593
  M7 0.0125311 0.147030
  M6_0.16um 0.00237 0.25
  M7_0.16um 0.0025 0.22
  trunk_rule 0.0025 0.25
}
if {[info exists ::env(MODELS)]} {
  set chosen {}
  foreach name $::env(MODELS) {
    set index [lsearch -exact $models $name]
    if {$index < 0 || $index % 3} {
      error "trunk wire: no wire model $name"
    }
    lappend chosen {*}[lrange $models $index [expr {$index + 2}]]
  }
  set models $chosen
}
puts "trunk wire: $repeater at $corner, [format %.4f $area] um2 per repeater"
foreach {model resistance capacitance} $models {
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  foreach step $steps {
    for {set index 0} {$index < 12} {incr index} {
      set inst [$block findInst r$index]
      $inst setLocation [expr {int((10 + $index * $step) * 1000)}] 2160
      $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    foreach edge {rise fall} {
      set start [get_property [get_pins r4/A] arrival_max_$edge]
      set end [get_property [get_pins r10/A] arrival_max_$edge]
      set per_stage($edge) [expr {($end - $start) / 6.0}]
    }

    # Take the worst input slew of either edge over the timed stages
    set slew 0.0
    for {set index 4} {$index <= 10} {incr index} {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [get_property [get_pins r$index/A] slew_max_$edge])}]
      }
    }
    puts [format "trunk wire: %s %-10s step %3d um  %5.1f ps per stage  %.3f ps/um  fall %.3f ps/um  slew %5.1f ps  %.2f um2/mm" \
      $repeater $model $step $per_stage(rise) [expr {$per_stage(rise) / $step}] [expr {$per_stage(fall) / $step}] $slew \
      [expr {$area * 1000.0 / $step}]]
  }
}
