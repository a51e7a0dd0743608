# Cell mix and utilization

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN)
read_database cells

set slvt_limit [env_or SLVT_LIMIT 0.25]
set hold_pattern [env_or HOLD_BUFFER_PATTERN {hold[0-9]*}]
set dbu [$block getDbUnitsPerMicron]

# Sort instances by kind. Taps, fillers and decaps are physical only and
# stay out of the cell count.
set kinds {partition macro tap filler flop clock_gate clock_buffer hold_buffer buffer inverter tie logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock] && ![string match fakeram* $name]} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(CORE_WELLTAP|ENDCAP)} $type]} {
    set kind tap
  } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind filler
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set kind flop
  } elseif {[string match $hold_pattern [$inst getName]]} {
    set kind hold_buffer
  } elseif {[regexp {^(BUF|HB|INV)} $name] && [regexp {^(clkbuf|clkload|clkinv|delaybuf)} [$inst getName]]} {
    set kind clock_buffer
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
  if {$kind in {partition macro tap filler}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  stop cells "no standard cells in the database"
}

# Report the kinds
puts [format "cells: %-14s %8s %12s" kind count "area (um2)"]
foreach kind $kinds {
  puts [format "cells: %-14s %8d %12.1f" $kind $count($kind) $area($kind)]
}

# SLVT share of the cells
set share [expr {double($slvt) / $cells}]
verdict "SLVT share" [expr {$share <= $slvt_limit}] \
  [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Utilization: standard cells, macros and partitions over the core, reported only
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $area(macro) + $area(partition)) / $core_area}]
verdict "utilization measured" [expr {$utilization > 0 && $utilization <= 1}] \
  [format "%.1f%% of %.1f um2 core, cells %.1f um2, macros %.1f um2, partitions %.1f um2" \
    [expr {100 * $utilization}] $core_area $cell_area $area(macro) $area(partition)]

finish cells
