source $::env(PLATFORM_TCL)

set flow_corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
foreach lib $::env([string toupper $flow_corner]_LIB_FILES) {
  read_liberty $lib
}

proc read_checked_sdc {path} {
  # A name that matches nothing is only a warning in OpenSTA, and the
  # constraint is then dropped. Stop the stage on it instead.
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*not found.*$} $log]
  if {[llength $misses] > 0} {
    error "$path names objects that do not exist:\n[join $misses \n]"
  }
}

proc set_flow_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock wires take M5, where the tree is routed, in place of the
  # platform's estimate of 51 ohm/um.
  set_wire_rc -clock -layer M5
  if {[info exists ::env(LAYER_RC_TCL)]} {
    source $::env(LAYER_RC_TCL)
  }
}

proc set_flow_dont_use {} {
  # Scan flops stay usable, so that the resizer can size them once swapped.
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
}
