# ---------------------------------------------------------------------------
# read_back_liberty.tcl : the die's timing model as a cell
# ---------------------------------------------------------------------------

read_liberty $::env(LIBERTY_FILE)
set cell [get_lib_cells -quiet afc_chip_$::env(CORNER)/afc_chip]
if {[llength $cell] != 1} {
  error "views: no cell afc_chip in library afc_chip_$::env(CORNER)"
}

# ===========================================================================
# Pins and arcs
# ===========================================================================
set scalars {}
set bits 0
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    continue
  }
  incr bits
  if {![string match {*\[*} [get_name $pin]]} {
    lappend scalars [get_name $pin]
  }
}

set arc_sets [$cell timing_arc_sets]
set checks 0
set related {}
foreach arc_set $arc_sets {
  set role [$arc_set role]
  if {[sta::timing_role_is_check $role]} {
    incr checks
  }
  if {[$arc_set to] ne "NULL"} {
    dict set related [get_name [$arc_set to]] 1
  }
}
puts [format "views liberty %s: pins %d arcs %d checks %d pins_with_arcs %d" $::env(CORNER) \
  $bits [llength $arc_sets] $checks [dict size $related]]

# ===========================================================================
# Arcs against flat timing
# ===========================================================================
# The model stands alone in a wrapper, with the clocks, loads and derates
# of its constraints and no other constraint, because those name cells
# inside the die. The model's delays carry no derate, and its clock tree
# counts only for a propagated clock.
set wrapper [file join $::env(WORK_DIR) model_wrapper_$::env(CORNER).v]
set stream [open $wrapper w]
puts $stream "module model_wrapper ([join $scalars {, }]);"
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {$name in $scalars} {
    puts $stream "  [expr {[get_property $pin direction] eq "output" ? "output" : "input"}] $name;"
  }
}
puts $stream "  afc_chip u_die ([join [lmap name $scalars {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design model_wrapper

set stream [open $::env(SDC_FILE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(create_clock|set_load|set_timing_derate) } $line]} {
    eval $line
  }
}
close $stream
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

foreach port $::env(ARRIVAL_PORTS) {
  set end [find_timing_paths -to [get_ports $port] -path_delay max -unconstrained]
  if {[llength $end] != 1} {
    error "views: the model has no arc to $port"
  }
  puts [format "views arrival model %s: %s %.4f" $::env(CORNER) $port [expr {[$end data_arrival_time] * 1e9}]]
  report_checks -to [get_ports $port] -path_delay max -unconstrained -digits 3
}
