# ---------------------------------------------------------------------------
# eco_patch.tcl : functional patch, spares and repair on the routed die
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6e_0_base.odb 6e_0_base.sdc
source [file join [file dirname [info script]] timing_modes.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Start state
# ===========================================================================
# Every cell of the start layout stays where it is, and a net is routed
# again only when its pins change.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}
puts "ECO start: [dict size $start_cells] cells, [dict size $start_pins] signal nets"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ===========================================================================
# Patch
# ===========================================================================
source $::env(ECO_EDITS)

# A new cell starts at the mean of the placed cells that share its nets,
# leaving out the long nets of clock, reset and scan enable. Cells joined
# only to new cells are placed in a later pass.
set unplaced {}
foreach name $eco_new_cells {
  lappend unplaced [$block findInst $name]
}
for {set pass 0} {$pass < 6 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# Only cells that the start layout lacks may move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set_placement_padding -global -left 0 -right 0
legalize

# ===========================================================================
# Spares
# ===========================================================================
source [file join [file dirname [info script]] eco_spares.tcl]
legalize

# ===========================================================================
# Timing
# ===========================================================================
# Repair sizes and buffers the new logic only: every cell of the start
# layout is held as it is.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# Nets whose pins the patch left alone are held too, because the placement
# estimate finds slew and fanout misses on routed nets that they do not have
# (39 buffered nets of release 1.0 in run W8).
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $start_pins $name]
      && [dict get $start_pins $name] eq [net_pins $net]} {
    lappend held_nets $name
  }
}
set_dont_touch [get_nets $held_nets]
puts "ECO: [llength $held] cells and [llength $held_nets] nets of the start layout held for repair"

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
# The start layout already sits at 0.087 ns of hold at the fast corner, under
# the flow's margin of 0.1 ns, so a margin of that size would buffer
# unchanged paths. The new paths take 0.05 ns, and none of them ends at an
# SRAM, which is what the larger margin is for.
repair_timing -hold -hold_margin 0.05
unset_dont_touch [get_cells $held]
unset_dont_touch [get_nets $held_nets]
legalize
check_placement -verbose

# ===========================================================================
# Moved or removed cells, and nets to route again
# ===========================================================================
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  if {[dict get $start_cells $name] ne [$inst getPlacementStatus]} {
    incr moved
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
if {$moved || $resized} {
  error "ECO: $moved cells of the start layout changed status and $resized changed size"
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
set removed 0
dict for {name status} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO figures: cells_added $added cells_removed $removed nets_rerouted [llength $rerouted]"

set out [open $::env(RESULTS_DIR)/6e_1_patch.nets w]
puts $out [join $rerouted "\n"]
close $out

write_db $::env(RESULTS_DIR)/6e_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6e_1_patch.sdc

# ===========================================================================
# Detailed route
# ===========================================================================
# In the same session, because the incremental global route of the patched
# nets lives only here. Each round of antenna repair is routed again.
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/6e_2_route_drc.rpt \
                     -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                     -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6e_2_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6e_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6e_2_route.sdc
