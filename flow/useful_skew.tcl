# Useful skew on the routed database: delay the clock of registers whose
# data input misses setup at the slow corner, where the paths they launch
# and the hold check at their data input can give up the delay.
#
# Each round finds the registers with setup slack at their data input under
# the target, keeps those whose launched paths have at least the step's delay
# plus the target to spare and whose hold slack at the data input (every
# corner loaded) has the step's delay plus the hold margin to spare, and
# hangs each leaf net's share of them on a new clock buffer placed at their
# centre. The buffers are named useful_skew_<round>_<n>; the checks take a
# register behind such a buffer as a scheduled offset. Setup and hold are
# read in the functional mode; the scan inputs' hold in shift mode is left to
# the hold repair that follows.
#
# Settings: useful_skew_target (ps), useful_skew_step (ps, the delay that a
# buffer is assumed to add), useful_skew_hold_margin (ps), useful_skew_rounds,
# useful_skew_buffer (cell), useful_skew_exclude (instance name patterns of
# registers that keep their clock, such as those with a planned offset).

proc useful_skew_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc useful_skew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target $::useful_skew_target
  set step $::useful_skew_step
  set total 0
  for {set round 1} {$round <= $::useful_skew_rounds} {incr round} {
    # Registers whose data input misses the target, by clock net
    set groups [dict create]
    set missing 0
    set kept_launch 0
    set kept_hold 0
    foreach dpin [all_registers -data_pins] {
      if {[get_property $dpin lib_pin_name] ne "D"} {
        continue
      }
      set setup [useful_skew_value $dpin slack_max]
      if {$setup eq "" || $setup >= $target} {
        continue
      }
      incr missing
      set sta_inst [$dpin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set excluded 0
      foreach pattern $::useful_skew_exclude {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {$excluded} {
        continue
      }
      # The paths it launches must have the step to spare
      set launch ""
      set clock_pin ""
      foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin direction] eq "output"} {
          set slack [useful_skew_value $pin slack_max]
          if {$slack ne "" && ($launch eq "" || $slack < $launch)} {
            set launch $slack
          }
        } elseif {[get_property $pin is_register_clock]} {
          set clock_pin $pin
        }
      }
      if {$launch eq "" || $launch < $target + $step} {
        incr kept_launch
        continue
      }
      # So must the hold check at its data input
      set hold [useful_skew_value $dpin slack_min]
      if {$hold eq "" || $hold < $::useful_skew_hold_margin + $step} {
        incr kept_hold
        continue
      }
      if {$clock_pin eq ""} {
        continue
      }
      set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
      if {$clock_net eq "NULL"} {
        continue
      }
      dict lappend groups [$clock_net getName] [list $inst $clock_pin]
    }
    puts "flow: useful skew round $round: $missing data inputs under $target ps,\
      [llength [dict keys $groups]] clock nets to split, $kept_launch kept for their launched paths,\
      $kept_hold for hold"
    if {[dict size $groups] == 0} {
      break
    }

    # One buffer for each leaf net's share, at the centre of its registers
    set n 0
    dict for {net insts} $groups {
      set x 0
      set y 0
      set pins {}
      foreach entry $insts {
        lassign $entry inst clock_pin
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend pins $clock_pin
      }
      set x [expr {$x / [llength $insts] / $dbu}]
      set y [expr {$y / [llength $insts] / $dbu}]
      incr n
      insert_buffer -buffer_cell $::useful_skew_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name useful_skew_${round}_$n -net_name useful_skew_net_${round}_$n
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr total [llength $insts]
    }
    puts "flow: useful skew round $round: $n buffers"
    report_wns
    report_tns
  }
  puts "flow: useful skew delayed the clock of $total register stages"
}
