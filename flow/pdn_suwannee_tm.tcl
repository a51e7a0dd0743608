# Top power grid

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/suwannee_tm_settings.tcl
read_db $build_dir/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in every row, channels included, M5 straps in the channels and over
# the head banks, M6 and M7 across everything, M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_x

# Add two M6 pairs and an M8 pair along the middle of each partition row's
# supply pins. IR analysis draws a partition's whole current at the middle
# of each M5 supply pin, where the nearest regular M6 straps lie 2.4 and
# 8.4 um away, and in run 11 the 0.12 um pins carried most of the drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_sched"} {
    set pins [[$inst findITerm VDD] getBBox]
    lappend pin_rows [expr {([$pins yMin] + [$pins yMax]) / 2.0 / $dbu}]
  }
}
set m6_pair [expr {$centre_m6_width + $centre_m6_spacing}]
set m8_pair [expr {$centre_m8_width + $centre_m8_spacing}]
set m8_centres [dict create]
foreach middle [lsort -unique -real $pin_rows] {
  add_pdn_stripe -grid core -layer M6 -width $centre_m6_width -spacing $centre_m6_spacing \
    -pitch [expr {2 * $m6_pair}] -offset [expr {$middle - $core_y - 1.5 * $m6_pair}] -number_of_straps 2

  # Centre the M8 pair in the gap of the mesh that holds the pin middle. In
  # the north row a pair centred on the middle lay 1.1 to 1.5 um from a mesh
  # strap, and pdngen dropped its lower strap without a message.
  set gap [expr {$core_y + $mesh_offset_y + ($mesh_pitch + $mesh_width + $mesh_spacing) / 2.0}]
  set gap [expr {$gap + $mesh_pitch * round(($middle - $gap) / $mesh_pitch)}]
  puts [format "pdn: partition pin row at y = %.3f um, M8 pair at %.3f um" $middle $gap]
  dict set m8_centres [format %.3f $middle] $gap
  add_pdn_stripe -grid core -layer M8 -width $centre_m8_width -spacing $centre_m8_spacing \
    -pitch [expr {2 * $m8_pair}] -offset [expr {$gap - $core_y - 0.5 * $m8_pair}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the upper vias apart, since the default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Head banks: M4 supply pins to the M5 straps above them
define_pdn_grid -name heads -voltage_domains CORE -macro -cells fakeram7_2048x39 \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid heads -layers {M4 M5}

# Partitions: their M5 supply pins to the M6 straps across them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells port_sched \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# Check every supply net and block pin
check_power_grid -net VDD
check_power_grid -net VSS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins unconnected"
}
puts "pdn: every supply pin is on VDD or VSS"

# Check the centre straps over every partition, since pdngen drops a strap
# that it finds too close to another without a message
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "port_sched"} {
    continue
  }
  set pins [[$inst findITerm VDD] getBBox]
  set middle [expr {([$pins yMin] + [$pins yMax]) / 2.0}]
  set m8_middle [expr {[dict get $m8_centres [format %.3f [expr {$middle / $dbu}]]] * $dbu}]
  set x [expr {([$pins xMin] + [$pins xMax]) / 2}]
  foreach net {VDD VSS} {
    set found [dict create M6 0 M8 0]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMin] > $x || [$box xMax] < $x} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M6"} {
          set centre $middle
          set reach [expr {1.5 * $m6_pair}]
        } elseif {$layer eq "M8"} {
          set centre $m8_middle
          set reach [expr {0.5 * $m8_pair}]
        } else {
          continue
        }
        if {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre) <= $reach * $dbu + 1} {
          dict incr found $layer
        }
      }
    }
    if {[dict get $found M6] != 2 || [dict get $found M8] != 1} {
      puts "pdn: [$inst getName] $net has [dict get $found M6] of 2 centre M6 straps and [dict get $found M8] of 1 centre M8 strap"
      incr missing
    }
  }
}
if {$missing > 0} {
  error "pdn: $missing partition rails lack centre straps"
}
puts "pdn: every partition has its centre straps on both rails"

write_db $build_dir/pdn.odb
