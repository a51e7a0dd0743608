# Partition floorplan

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/port_sched_settings.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell, scan and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_cell_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $scan_cell_area - $area}]
  }
}

# Take the outline from the settings; the specification derives it
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

# Check room for the two stacks and the bucket macro above the west stack
set bank_master [$db findMaster fakeram_256x64]
set bucket_master [$db findMaster fakeram7_256x32]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bucket_height [expr {[$bucket_master getHeight] / double($dbu)}]
if {$core_width < 2 * $bank_width + 20.0 || $core_height < 2 * $bank_height + $bucket_height + 2 * $stack_gap + 20.0} {
  error "floorplan: the core is too small for the macros"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.1f um2, scan allowance %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master, descriptor banks in bank order
set banks {}
set bucket ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x64"} {
    regexp {u_desc(\d)} [$inst getName] -> index
    lappend banks [list $index [$inst getName]]
  } elseif {$master_name eq "fakeram7_256x32"} {
    set bucket [$inst getName]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4 || $bucket eq ""} {
  error "floorplan: expected four descriptor banks and one bucket macro, found [llength $banks] and '$bucket'"
}

# Stack banks 0 and 1 on the west edge and 2 and 3 on the east edge, from
# the south edge up. Pins are on the macro's left edge, so the west stack is
# mirrored to face the core.
set upper_y [expr {$core_y0 + 2.16 * ceil(($bank_height + $stack_gap) / 2.16)}]
set east_x [expr {$core_x0 + 0.054 * floor(($core_width - $bank_width) / 0.054)}]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east_x $core_y0] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east_x $upper_y] -orientation R0

# Put the bucket macro on the west edge above the west stack, pins facing
# east. In the spine it blocked every horizontal route between the stacks
# along its height, since M2 and M4 cannot pass over a macro and M5 runs
# vertically, and global routes across it took detours of twice their length.
set stack_top [expr {$upper_y + $bank_height}]
set bucket_x $core_x0
set bucket_y [expr {$core_y0 + 2.16 * ceil(($stack_top - $core_y0 + $stack_gap) / 2.16)}]
place_macro -macro_name $bucket -location [list $bucket_x $bucket_y] -orientation MY

# Cut rows around macros and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Reserve room for hold buffers along each macro's pin edge. The strip is a
# soft blockage, so global placement leaves it empty while legalization and
# repair may still use it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set height [expr {$y1 - $y0}]
  set fill [expr {$hold_strip_fill / 100.0}]
  set strip [expr {0.054 * ceil($hold_buffers_per_pin * $inputs * $buffer_area / ($height * $fill) / 0.054)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $strip}] $y1]
  } else {
    set region [list [expr {$x0 - $macro_halo - $strip}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $region -soft
  puts [format "floorplan: %s at (%.3f %.3f) %s, %d inputs, hold strip %.3f um wide" \
    [$inst getName] $x0 $y0 [$inst getOrient] $inputs $strip]
}

# Place pins by side
set stack_clear [expr {$stack_top + $macro_halo}]
set sides {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {side patterns} $pin_sides {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      dict lappend sides $side $name
      break
    }
  }
}
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
set_io_pin_constraint -pin_names [dict get $sides south] \
  -region bottom:[expr {$core_x1 - 12.0}]-[expr {$core_x1 - 4.0}]
set_io_pin_constraint -pin_names [dict get $sides east] \
  -region right:$stack_clear-[expr {$core_y1 - 2.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
foreach side {north south east} {
  puts "floorplan: [llength [dict get $sides $side]] pins on the $side edge"
}

# Swap flops for scan twins
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build_dir/floorplan.odb
report_design_area
