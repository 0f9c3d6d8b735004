# ---------------------------------------------------------------------------
# report_paths.tcl : worst paths and clock arrivals of the routed die
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set label "$::env(MODE) $::env(CORNER)"

# ===========================================================================
# Worst endpoints
# ===========================================================================
# One line a path: slack, start and end, and the clock arrivals at both
# ends, so that a path limited by skew stands out from one limited by logic.
proc path_lines {kind count} {
  set lines {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [list [get_property $path slack] [get_property $path arrival] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
    lassign $line slack arrival start end
    puts [format "%s %s slack %.3f arrival %.3f from %s to %s" $::label $kind $slack $arrival $start $end]
  }
}

path_lines max $::env(SETUP_COUNT)
path_lines min $::env(HOLD_COUNT)

# Endpoints that a change touched, each with its worst setup and hold path
if {[info exists ::env(ENDPOINT_FILE)] && $::env(ENDPOINT_FILE) ne ""} {
  set file [open $::env(ENDPOINT_FILE)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      error "no cell $name"
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    if {![llength $pin]} {
      error "no data pin on $name"
    }
    foreach kind {max min} {
      set path [find_timing_paths -path_delay $kind -to $pin]
      if {![llength $path]} {
        puts [format "%s %s endpoint %s: unconstrained" $::label $kind [get_full_name $pin]]
        continue
      }
      puts [format "%s %s endpoint slack %.3f from %s to %s" $::label $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
    }
  }
}

# ===========================================================================
# Clock arrivals
# ===========================================================================
# Latest arrival of the active edge at every clock pin of the core clock,
# with the rising-edge flip-flops, the falling-edge ones and the SRAMs apart.
# A pin that the TDM or SPI clock also reaches, through the test clock
# multiplexers, belongs to that domain in func and is left out.
set groups {flops {} falling {} srams {}}
proc core_clock_only {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [expr {$names eq "clk"}]
}

foreach pin [all_registers -rise_clock clk -clock_pins] {
  if {![core_clock_only $pin]} {
    continue
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set group [expr {[string match RM_* $ref] ? "srams" : "flops"}]
  dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach pin [all_registers -fall_clock clk -clock_pins] {
  if {![core_clock_only $pin]} {
    continue
  }
  dict lappend groups falling [list [get_property $pin arrival_max_fall] [get_full_name $pin]]
}

proc spread {name items} {
  if {![llength $items]} {
    puts "$::label clock $name: none"
    return
  }
  set items [lsort -real -index 0 $items]
  set sum 0.0
  foreach item $items {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set first [lindex $items 0]
  set last  [lindex $items end]
  puts [format "%s clock %s: %d pins, latency %.3f to %.3f, mean %.3f, spread %.3f, earliest %s, latest %s" \
    $::label $name [llength $items] [lindex $first 0] [lindex $last 0] \
    [expr {$sum / [llength $items]}] [expr {[lindex $last 0] - [lindex $first 0]}] \
    [lindex $first 1] [lindex $last 1]]
}

dict for {name items} $groups {
  spread $name $items
}
