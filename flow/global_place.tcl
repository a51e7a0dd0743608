# Global placement and scan stitching

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
read_db $build_dir/pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Block the channel between the partition rows on the sides that the
# settings name. Only M1 to M5 run there under the partitions' M6 and M7,
# and top runs 11 to 14 put refill lane 3's logic in the east one, where
# every global route overflowed.
if {[info exists row_channel_blocked]} {
  set block [ord::get_db_block]
  set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set row_centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach side $row_channel_blocked {
    set x0 inf
    set x1 -inf
    set y0 -inf
    set y1 inf
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "port_sched"} {
        continue
      }
      set box [$inst getBBox]
      set east [expr {[$box xMin] > $die_centre}]
      if {$east != ($side eq "east")} {
        continue
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      if {[$box yMax] < $row_centre} {
        set y0 [expr {max($y0, [$box yMax])}]
      } else {
        set y1 [expr {min($y1, [$box yMin])}]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    lappend channel_blockages [create_blockage -region $region]
    puts "global place: $side row channel blocked, [format {%.3f %.3f %.3f %.3f} {*}$region]"
  }
}

# Drop the synthesis buffers, which were chosen without placement, and place
# timing driven
remove_buffers
global_placement -timing_driven -density $place_density -overflow $place_overflow

# Open the blocked channels again for the legaliser and the repair buffers
# of later stages. Kept, they left 30 cells that the detailed placer could
# not place within its reach (DPL-0036, top run 15).
if {[info exists channel_blockages]} {
  foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch chains by placement
source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $build_dir/global_place.odb

# Report timing before repair
estimate_parasitics -placement
report_design_area
report_wns
report_tns
