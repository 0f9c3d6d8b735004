# ---------------------------------------------------------------------------
# report_broadcast.tcl : history broadcast into each lane's entry registers
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ===========================================================================
# Broadcast paths
# ===========================================================================
# The sample pair leaves the history read strip and enters each lane at its
# entry registers, a whole cycle later.
set sources [get_cells -quiet {u_core.u_history.sample_*}]
if {![llength $sources]} {
  error "no broadcast register u_core.u_history.sample_*"
}
foreach lane {0 1 2 3} {
  set sinks [get_cells -quiet "u_core.g_lane\\\[$lane\\\].u_lane.entry_*_sample*"]
  if {![llength $sinks]} {
    error "no entry register of lane $lane"
  }
  set path [lindex [find_timing_paths -from $sources -to $sinks -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_xy [[[ord::get_db_block] findInst [file dirname $start]] getLocation]
  set end_xy   [[[ord::get_db_block] findInst [file dirname $end]] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [expr {(abs([lindex $start_xy 0] - [lindex $end_xy 0])
                       + abs([lindex $start_xy 1] - [lindex $end_xy 1])) / double($dbu)}]
  puts [format "broadcast lane %d: slack %.3f ns, arrival %.3f ns, %.0f um apart, %s -> %s" $lane \
    [get_property $path slack] [get_property $path arrival] $distance $start $end]
}
report_checks -from $sources -to [get_cells {u_core.g_lane\[0\].u_lane.entry_*_sample*}] \
  -path_delay max -fields {slew cap fanout} -digits 3
