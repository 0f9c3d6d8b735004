# ---------------------------------------------------------------------------
# board_timing.tcl : board paths through the pads, one corner and mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================
# One corner a session, because with several loaded a clock's latency mixes
# the corners.
foreach lib $::env(LIB_FILES) {
  puts "board_timing: Liberty $lib"
  read_liberty $lib
}

if {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set layout [file tail $::env(DEF_FILE)]
} else {
  read_verilog $::env(NETLIST_FILE)
  link_design $::env(TOP)
  set layout [file tail $::env(NETLIST_FILE)]
}

# Sign-off's extraction when given, else wires estimated from placement
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
}
if {$spef eq "" && ![info exists ::env(DEF_FILE)]} {
  error "board_timing: a netlist without placement needs SPEF_FILE"
}

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# ===========================================================================
# Clock tree
# ===========================================================================
# Before the tree, one net carries a clock to hundreds of registers. After
# it, no leaf net takes more than the kit's fanout limit of 8.
set sinks_on_net {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict incr sinks_on_net [get_full_name $net]
  }
}
set widest_clock_net [tcl::mathfunc::max 0 {*}[dict values $sinks_on_net]]
set ::clock_tree_built [expr {$widest_clock_net <= 32}]

# ===========================================================================
# Constraints
# ===========================================================================
if {$spef ne ""} {
  read_parasitics $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The SDC is read from the project root, with the variables that sign-off
# gives it.
foreach {name value} [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER $::env(CORNER) SIGNOFF_ROLE $::env(ROLE)] {
  set ::$name $value
  set ::env($name) $value
}

proc source_constraints {files} {
  set here [pwd]
  cd $::env(PROJECT_DIR)
  foreach file $files {
    uplevel #0 [list source $file]
  }
  cd $here
}

source_constraints $::env(SDC_FILES)

if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads reach the timer only when the parasitics are read again,
# because its port delays have asked for arrivals already.
if {$spef ne ""} {
  read_parasitics $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}

# ===========================================================================
# Board paths
# ===========================================================================
proc ns {seconds} {
  set value [expr {$seconds * 1e9}]
  if {abs($value) < 0.0005} {
    set value 0.0
  }
  format %.3f $value
}

# Waveform time of a clock's rise or fall, in seconds
proc edge_time {clock mark} {
  set waveform [$clock waveform]
  expr {$mark eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}
}

# Constraints as the timer holds them, one command a line. The timer has
# no query for port delays, bounds or loads, so they are read back from
# write_sdc.
proc written_constraints {file} {
  write_sdc -no_timestamp -digits 6 $file
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  split $text "\n"
}

# Input delays by port, clock, edge and side, in seconds
proc input_delays {lines} {
  set delays {}
  foreach line $lines {
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
            $line -> value clock options ports]} {
      continue
    }
    set mark [expr {[string match "* -clock_fall*" $options] ? "v" : "^"}]
    set sides {max min}
    if {[regexp { -(max|min)( |$)} $options -> side]} {
      set sides [list $side]
    }
    foreach port $ports {
      foreach side $sides {
        dict set delays $port $clock $mark $side [expr {$value * 1e-9}]
      }
    }
  }
  return $delays
}

# The tightest set_max_delay that names each port, in ns
proc port_bounds {lines} {
  set bounds {}
  foreach line $lines {
    if {![regexp {^set_max_delay .* (\S+)$} $line -> value] || ![string is double -strict $value]} {
      continue
    }
    foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      if {![dict exists $bounds $port] || $value < [dict get $bounds $port]} {
        dict set bounds $port $value
      }
    }
  }
  return $bounds
}

# Least and largest load on the outputs, in pF
proc output_loads {lines} {
  set loads {}
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] 0.0
  }
  foreach line $lines {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
      dict set loads $port $value
    }
  }
  set values [lsort -real [dict values $loads]]
  format "%.3f:%.3f" [lindex $values 0] [lindex $values end]
}

# The worst end of each kind of check that starts or ends at the port, or
# only of the paths that end in one transition at an output
proc worst_ends {port direction side {transition ""}} {
  set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
  if {$transition ne ""} {
    set from_to "-${transition}_to"
  }
  set worst {}
  foreach end [sta::find_timing_paths $from_to $port -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_path_delay]} {
      set kind [expr {$side eq "max" ? "bound" : "least"}]
    } else {
      set kind [lindex [$end check_role] end]
    }
    if {$transition ne ""} {
      set kind ${kind}_$transition
    }
    if {![dict exists $worst $kind] || [$end slack] < [[dict get $worst $kind] slack]} {
      dict set worst $kind $end
    }
  }
  return $worst
}

# Budget, chip's share and slack of one path end, in ns. The budget is the
# window between the edges less the board's delay and the uncertainty; for
# hold it is the least share. The share is counted from the clock at its
# pin, so it holds the clock pad and tree once clocks are propagated. The
# timer may move the launch by whole periods (offset), which cancels out.
proc board_figures {end direction side} {
  # The launching clock edge is read from the path's tag, as the timer has
  # no other query for it. An unclocked start has none.
  set tag [[$end path] tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> launch_name launch_mark]} {
    return {}
  }
  set launch_clock [sta::find_clock $launch_name]
  set capture_clock [$end target_clk]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    return {}
  }

  set launch [edge_time $launch_clock $launch_mark]
  set period [$capture_clock period]
  set next_edge [[$end target_clk_edge] time]
  while {$next_edge <= $launch + 1e-15} {
    set next_edge [expr {$next_edge + $period}]
  }
  set window [expr {$next_edge - $launch - ($side eq "min" ? $period : 0.0)}]

  set arrival  [$end data_arrival_time]
  set required [$end data_required_time]
  set margin   [$end margin]
  set latency  [$end target_clk_delay]
  set offset   [expr {$arrival - [[$end path] arrival]}]
  set capture  [expr {$launch + $offset + $window}]

  if {$direction eq "in"} {
    set start [[[$end path] start_path] arrival]
    set port [get_full_name [[[$end path] start_path] pin]]
    set board [dict get $::input_delays $port $launch_name $launch_mark $side]
    set reference [expr {$start - $launch - $board}]
    set chip [expr {$arrival - $offset - $start - $latency + ($side eq "max" ? $margin : -$margin)}]
  } else {
    set reference $latency
    set board [expr {$side eq "max" ? $margin : -$margin}]
    set chip [expr {$arrival - $offset - $launch}]
  }

  if {$side eq "max"} {
    set uncertainty [expr {$capture + $latency - $margin - $required}]
    set budget [expr {$window - $board - $uncertainty}]
    set pin_slack [expr {$budget - $chip}]
  } else {
    set uncertainty [expr {$required - $capture - $latency - $margin}]
    set budget [expr {$window - $board + $uncertainty}]
    set pin_slack [expr {$chip - $budget}]
  }

  set edges [format "%s:%s>%s" $launch_name \
    [expr {$launch_mark eq "^" ? "rise" : "fall"}] \
    [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]]
  list $edges [ns $budget] [ns $chip] [ns $arrival] [ns $required] \
    [ns [$end slack]] [ns $pin_slack] [ns $reference]
}

# Figures of a path that only a maximum delay bounds. The bound counts from
# the pad, or from the launching clock edge without its latency, and the
# end's setup or recovery time comes off it.
proc bound_figures {end port} {
  set edges none
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch_name launch_mark]} {
    set edges [format "%s:%s>none" $launch_name [expr {$launch_mark eq "^" ? "rise" : "fall"}]]
  }
  set slack [ns [$end slack]]
  if {![dict exists $::port_bounds $port]} {
    return [list $edges - - [ns [$end data_arrival_time]] [ns [$end data_required_time]] $slack $slack -]
  }
  set bound [format %.3f [dict get $::port_bounds $port]]
  list $edges $bound [format %.3f [expr {$bound - $slack}]] [ns [$end data_arrival_time]] \
    [ns [$end data_required_time]] $slack $slack -
}

# ===========================================================================
# Report
# ===========================================================================
# Each listed port gets one line for the worst end of each kind of check, or
# a line that says it is absent or untimed.
proc report_ports {report ports} {
  set lines 0
  foreach {interface name} $ports {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      puts $report [format "%s %s - absent - - - - - - - - %s" $interface $name $::env(CORNER)]
      incr lines
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]

    # An output in EDGE_PORTS gets its rise and fall at the pad bounded
    # apart, for a pin whose active edge the design can change.
    set queries [list max {} min {}]
    if {$direction eq "out" && [lsearch -exact $::env(EDGE_PORTS) $name] >= 0} {
      set queries [list max rise max fall min {}]
    }

    set found 0
    foreach {side transition} $queries {
      dict for {kind end} [worst_ends $port $direction $side $transition] {
        if {[$end is_path_delay]} {
          set figures [bound_figures $end $name]
        } else {
          set figures [board_figures $end $direction $side]
        }
        if {![llength $figures]} {
          set figures [list - - - [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
                         [ns [$end slack]] - -]
        }
        puts $report [join [list $interface $name $direction $kind {*}$figures $::env(CORNER)] " "]
        incr lines
        incr found
      }
    }
    if {!$found} {
      puts $report [format "%s %s %s untimed - - - - - - - - %s" $interface $name $direction $::env(CORNER)]
      incr lines
    }
  }
  return $lines
}

set written [written_constraints $::env(REPORT_FILE).sdc]
set port_bounds [port_bounds $written]
set input_delays [input_delays $written]
set loads [output_loads $written]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_name $clock]:[get_full_name [lindex [get_property $clock sources] 0]]
}

set report [open $::env(REPORT_FILE) w]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts $report [format "board_timing begin corner=%s mode=%s layout=%s clocks=%s parasitics=%s widest_clock_net=%d output_load_pf=%s clock_ports=%s" \
  $::env(CORNER) $::env(MODE) $layout $clocks $parasitics $widest_clock_net $loads [join $clock_ports ,]]
puts $report "# interface port direction check edges budget used arrival required slack pin_slack reference corner"

# The asynchronous pins are bounded by the mode's own constraints, which
# the overlays may replace for a pin, so they are reported first.
set lines [report_ports $report $::env(BOUND_PORTS)]

if {[llength $::env(OVERLAY_FILES)]} {
  source_constraints $::env(OVERLAY_FILES)
  set input_delays [input_delays [written_constraints $::env(REPORT_FILE).sdc]]
}
incr lines [report_ports $report $::env(PORTS)]

puts $report "board_timing end lines=$lines"
close $report
