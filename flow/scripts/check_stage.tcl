# ---------------------------------------------------------------------------
# check_stage.tcl : supplies and constraints of a placed stage
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set block    [ord::get_db_block]
set failures 0

# ===========================================================================
# Supplies
# ===========================================================================
# Cells are not on their rows before legalization, so the grid is checked as
# at the floorplan, and every supply pin by its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    puts "FAIL: supply net $net is not in one piece: $message"
    incr failures
  }
}

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts "FAIL: [llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
  incr failures
}

# ===========================================================================
# Constraints
# ===========================================================================
# An endpoint or port without a clocked check still counts as constrained
# when a set_max_delay bounds it, as at the asynchronous inputs and the
# crossings. An input that reaches no endpoint yet, such as a scan input
# before the chains are stitched, is only listed.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORT_FILE)
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -no_clock -multiple_clock -loops -generated_clocks > $report

# Worst late slack at a pin or port, INF where no check bounds it
proc worst_slack_at {name} {
  if {[string first / $name] >= 0} {
    return [get_property [get_pins $name] slack_max]
  }
  return [get_property [get_ports $name] slack_max]
}

# An input drives nothing while its fanout, through the arcs that case
# analysis leaves enabled, reaches no output port and no input of a
# register or SRAM.
proc drives_nothing {name} {
  foreach object [get_fanout -from [get_ports $name] -endpoints_only -trace_arcs enabled] {
    if {[get_property $object direction] eq "output"} {
      if {[sta::object_type $object] eq "Port"} {
        return 0
      }
      continue
    }
    set cell [get_cells -quiet -of_objects $object]
    if {[llength $cell] && [llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
      return 0
    }
  }
  return 1
}

set heading  ""
set bounded  {}
set idle     {}
set findings [dict create]
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set object [string trim $line]
  if {$object eq "" || $heading eq ""} {
    continue
  }
  set gap [regexp {unconstrained|missing set_(input|output)_delay} $heading]
  if {$gap && [string match "*input port*" $heading] && [drives_nothing $object]} {
    lappend idle $object
  } elseif {$gap && [worst_slack_at $object] ne "INF"} {
    lappend bounded $object
  } else {
    dict lappend findings $heading $object
  }
}
close $handle

if {[llength $bounded]} {
  puts "Bounded by set_max_delay alone: [llength $bounded], such as [lrange $bounded 0 5]"
}
if {[llength $idle]} {
  puts "Inputs that reach no endpoint yet: [llength $idle], such as [lrange $idle 0 5]"
}
dict for {heading objects} $findings {
  if {[regexp {unconstrained|missing set_(input|output)_delay} $heading]} {
    set heading "neither timed nor bounded: [llength $objects] of '$heading'"
  }
  puts "FAIL: $heading, such as [lrange $objects 0 3]"
  incr failures
}

puts "stage check of $::env(MODE): [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
if {$failures} {
  exit 1
}
