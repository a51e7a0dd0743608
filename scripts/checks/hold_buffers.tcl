# Hold buffer area

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN)
read_database hold_buffers

# Count by instance name, since repair_timing -hold names its buffers hold<n>
set pattern [env_or HOLD_BUFFER_PATTERN {hold[0-9]*}]
set limit [env_or HOLD_AREA_LIMIT 0.08]
puts "hold_buffers: $design, instances matching '$pattern' against standard-cell area"

# Sum standard-cell area, macros, partitions and physical-only cells left out
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
puts "hold_buffers: standard-cell area [format %.1f $cell_area] um2"
dict for {master count} $hold_masters {
  puts "hold_buffers:   $master $count"
}

if {$cell_area == 0} {
  stop hold_buffers "no standard cells in the database"
}

# A database after hold repair without a single match means a wrong pattern
# rather than a design free of hold buffers, so it fails too
verdict "hold buffers found" [expr {$hold_count > 0}] "$hold_count instances match '$pattern'"
set share [expr {$hold_area / $cell_area}]
verdict "hold buffer area" [expr {$share < $limit}] \
  [format "%.1f um2, %.2f%% of %.1f um2, limit %.0f%%" $hold_area [expr {100 * $share}] $cell_area [expr {100 * $limit}]]

finish hold_buffers
