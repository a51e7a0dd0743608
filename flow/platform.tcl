# Platform views and shared settings

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read one corner's Liberty, RVT first
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set lib_dir $::env(LIB_DIR)
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list _CORNER_ $corner] $lib]
  }
}

# Read the constraints of the mode in force, keeping slow, narrow and
# unscannable cells out of repair. SDFH stays usable, so that repair can size
# the swapped scan flops.
proc read_constraints {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DC_ASAP7*}
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  puts "flow: reading $::env(SDC_FILE) in mode $::env(SIGNOFF_MODE)"
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}
