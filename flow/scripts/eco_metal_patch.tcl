# ---------------------------------------------------------------------------
# eco_metal_patch.tcl : spare cells wired into the routed die
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6m_0_base.odb 6m_0_base.sdc

set block [ord::get_db_block]

# ===========================================================================
# Start state
# ===========================================================================
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# ===========================================================================
# Pin edits
# ===========================================================================
# Spares are dont_touch, which also bars their pins from moving: the flag
# is lifted for the edits and set again on the same cells and nets.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
source $::env(METAL_EDITS)
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# No cell may be created, removed, moved, turned or resized
set cells_now [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set cells_now [$inst getName] \
    [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
if {$cells_now ne $start_cells} {
  error "metal ECO: the cells differ from the start layout"
}

# ===========================================================================
# Wires of the touched nets
# ===========================================================================
# Every touched net is routed again in the scratch session. The wiring of
# every other net stays as it is.
set destroyed 0
foreach name $metal_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal ECO: [llength $metal_touched_nets] nets touched, $destroyed of them had wires"

set out [open $::env(RESULTS_DIR)/6m_1_patch.nets w]
puts $out [join $metal_touched_nets "\n"]
close $out

write_db $::env(RESULTS_DIR)/6m_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6m_1_patch.sdc
write_def $::env(RESULTS_DIR)/6m_1_patch.def
