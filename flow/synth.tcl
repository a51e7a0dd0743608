# Logic synthesis

yosys -import
package require json

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Collect the design's files
set handle [open $::env(DESIGN_JSON)]
set config [json::json2dict [read $handle]]
close $handle
set files {}
set missing {}
foreach file [dict get $config files] {
  if {[file exists $file]} {
    lappend files $file
  } else {
    lappend missing $file
    puts "synth: listed file $file does not exist yet, left out"
  }
}

# Add unlisted sources from the same folders, since the list can lag the RTL
set added {}
foreach folder [lsort -unique [lmap file [dict get $config files] {file dirname $file}]] {
  foreach file [lsort [glob -nocomplain $folder/*.sv]] {
    if {$file ni $files} {
      lappend files $file
      lappend added $file
      puts "synth: $file is not listed, read from its folder"
    }
  }
}

# Read the SS libraries, RVT first so that flops and tie cells are RVT
set std_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend std_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib
  }
}
# Read the kit's SRAM views; hardened blocks stay black boxes
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set macro_libs {}
foreach macro [dict get $config macros] {
  if {$macro in $blackboxes} {
    continue
  }
  if {![file exists $platform/lib/NLDM/$macro.lib]} {
    error "synth: macro $macro has no view in the kit and is not a black box"
  }
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs

# Keep slow, narrow and unscannable cells out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Elaborate, with hardened blocks left as black boxes. Arrays stay flops,
# since every memory is a macro and a flop array inferred as memory with one
# write port per entry stalls the memory passes.
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $design

# Map generic logic without the adder map, carry chains as Kogge-Stone
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Map logic for delay. One round of choice mapping and sizing, because the
# kit flow's five rounds take fifteen minutes on the partition for little gain.
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc_speed.script -D $::env(CLOCK_PERIOD_PS) -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean up nets and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Drop parameters from black box instances, since the block's views have
# none and the netlist reader in OpenROAD rejects them
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $text] {set name}]] {
    setparam -unset $name t:$module
    puts "synth: parameter $name dropped from $module instances"
  }
}

# Write netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args

# Count cells by kind
set handle [open $out_dir/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set counts [dict get $stat modules \\$design num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
set slvt 0
foreach {type count} $counts {
  incr total $count
  if {[string match {BUF*} $type] || [string match {HB*} $type]} { incr buffers $count }
  if {[string match {TIE*} $type]} { incr ties $count }
  if {[regexp {^(DFF|SDF|ASYNC)} $type]} { incr flops $count }
  if {[string match {fakeram*} $type] || $type in $blackboxes} { incr macros $count }
  if {[string match {*_SL} $type]} { incr slvt $count }
}
set cells [expr {$total - $macros}]
set logic [expr {$cells - $buffers - $ties}]
set report [open $out_dir/synth_counts.txt w]
puts $report "design         $design"
puts $report "files missing  [expr {[llength $missing] ? $missing : {none}}]"
puts $report "files added    [expr {[llength $added] ? $added : {none}}]"
puts $report "cells          $cells"
puts $report "logic cells    $logic (without buffers and ties)"
puts $report "flops          $flops"
puts $report "buffers        $buffers"
puts $report "ties           $ties"
puts $report "macros, blocks $macros"
if {[dict exists $stat modules \\$design area]} {
  puts $report "area           [dict get $stat modules \\$design area] um2 with macros and blocks"
}
puts $report "SLVT cells     $slvt ([format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]%)"
close $report
puts [exec cat $out_dir/synth_counts.txt]
