# Setup repair on the routed database

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl

# Copy the routed database where the design has no ECO settings
if {![info exists eco_setup_sequence]} {
  puts "flow: no ECO settings for $design, eco.odb is a copy of route.odb"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  exit
}

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed layout and read the SPEF back at each corner. Loaded by
# extract_parasitics into a session with two corners, the slow corner is
# timed without wire loads (+133 ps of setup slack where OpenSTA reads -164).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/route.spef
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Measure hold in both modes, at both corners
set hold_before [worst_hold]

# Record each cell's master
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Clear the fill, whose threshold voltage follows its neighbours'
remove_fillers

# Start incremental global route before any cell changes: without it, the
# router's callback crashed on the first swap (GlobalRouter::addDirtyNet)
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Keep every cell of the hold repair out of the swaps, the delay cells and
# the plain buffers alike, found by the hold<n> names that repair_timing
# gives them. The swap sequence traded a delay cell for a plain buffer of the
# same footprint (HB4xp67 to BUFx4 on top run 11's routed database), and a
# faster BUFx2 takes away delay just the same; run 11 kept the delay cells
# out by master and left its 1,124 BUFx2 hold cells in.
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells]} {
  set_dont_touch $hold_cells
}
puts "flow: [llength $hold_cells] hold cells kept out of the swaps"

# Repair setup at the slow corner. Pin swaps and the last gasp are off, since
# they act outside the move sequence.
# The repair can spend its passes on one endpoint and end with others left
# (on partition run 11's routed database: 1,400 passes on one data input,
# then one endpoint left at -0.31 ps), so it runs again, in rounds, while the
# worst setup slack is negative and the last round raised it.
set eco_setup_rounds 4
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.0
}
set setup_round 1
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
while 1 {
  repair_timing -setup -sequence $eco_setup_sequence -repair_tns $eco_repair_tns \
    -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -skip_pin_swap -skip_last_gasp -verbose
  set last_worst $setup_worst
  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "flow: setup repair round $setup_round, worst setup slack [format %.2f $setup_worst] ps"
  if {$setup_worst >= $eco_setup_margin || $setup_worst <= $last_worst || $setup_round >= $eco_setup_rounds} {
    break
  }
  incr setup_round
}
if {[llength $hold_cells]} {
  unset_dont_touch $hold_cells
}
report_wns
report_tns
report_worst_slack -max

# Repair slew by threshold-voltage swaps of each violating net's driver,
# which keep its footprint and every wire (partition run 11: one AO21 left
# two pins of its net 11 and 20 ps over the limit)
set slew_report $build_dir/eco_slew.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  report_check_types -max_slew -violators > $slew_report
  set handle [open $slew_report]
  set drivers {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  close $handle
  set swaps 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    if {[regexp {^(.*)_(R|L)$} [get_property $cell ref_name] -> base vt]} {
      replace_cell $cell [expr {$vt eq "R" ? "${base}_L" : "${base}_SL"}]
      incr swaps
    }
  }
  puts "flow: slew pass $pass, [llength [lsort -unique $drivers]] drivers of violating pins, $swaps swapped"
  if {$swaps == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -violators

# Stop where the repair made hold worse in either mode: a new miss, or a
# deeper one than before
set hold_after [worst_hold]
check_hold_kept $hold_before $hold_after $eco_hold_loss

# Stop on any cell whose layout changed, since only threshold-voltage swaps
# keep every pin shape and wire of the routed database
set swapped 0
set slvt_cells 0
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "$name ($master) is a new cell"
  }
  set was [dict get $before $name]
  if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $was {}]} {
    error "$name changed from $was to $master, which is no threshold-voltage swap"
  }
  if {$master ne $was} {
    incr swapped
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts "flow: $swapped cells swapped, SLVT [format %.1f $slvt_share]% of $logic_cells cells"
if {$slvt_share >= $eco_slvt_percent} {
  error "SLVT share [format %.1f $slvt_share]% reaches the $eco_slvt_percent% limit"
}

# Fill the rows again, with fill of the threshold voltage of its neighbours
filler_placement $filler_cells
set fill_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    dict set fill_masters [$inst getLocation] $master
  }
}

# Apply the swaps to a fresh copy of the routed database. This session's
# database may not be written: extraction encodes its wires afresh without the
# router's patches, and global route leaves the swapped cells' nets without
# wires at the end of an incremental run.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/route.odb
set block [[$routed getChip] getBlock]
set fill_swaps 0
set fill_kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    # Keep fill whose place or size the new fill does not repeat
    set location [$inst getLocation]
    if {![dict exists $fill_masters $location] ||
        [regsub {_(R|L|SL)$} [dict get $fill_masters $location] {}] ne [regsub {_(R|L|SL)$} $master {}]} {
      incr fill_kept
      continue
    }
    set new [dict get $fill_masters $location]
    incr fill_swaps [expr {$new ne $master}]
  } else {
    set new [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $new {}]} {
      error "$name would change from $master to $new"
    }
  }
  if {$new ne $master} {
    $inst swapMaster [$routed findMaster $new]
  }
}
puts "flow: threshold voltage of $fill_swaps fill cells matched to their neighbours, $fill_kept kept"
odb::write_db $routed $build_dir/eco.odb
