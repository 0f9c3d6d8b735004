# ---------------------------------------------------------------------------
# eco_metal_route.tcl : routing of the touched nets over held wiring
# ---------------------------------------------------------------------------
# Runs in a scratch session read from the patched DEF. Every net but the
# touched ones is made special, with its wiring as special wires, so that
# the router sees it as fixed metal and can neither move nor reroute it.
# Only the wiring of the touched nets is taken from this session.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
source $::env(HELD_PATCHES)

# ===========================================================================
# Held nets as special wires
# ===========================================================================
set touched [dict create]
foreach line [split [string trim [read [open $::env(TOUCHED_NETS)]]] "\n"] {
  dict set touched [string trim $line] 1
}

set patches [dict create]
foreach patch $held_patches {
  lassign $patch net layer x1 y1 x2 y2
  dict lappend patches $net [list $layer $x1 $y1 $x2 $y2]
}

set tech [[ord::get_db] getTech]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set boxes 0
set held_wires {}
# The database keeps the brackets of flattened names escaped; the lists do
# not.
set touched_nets {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $touched $name]} {
    lappend touched_nets $net
  }
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
      }
    }
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[llength $touched_nets] != [dict size $touched]} {
  error "metal ECO: [llength $touched_nets] of [dict size $touched] touched nets found"
}
puts "metal ECO: $held nets held as special wiring ($boxes shapes), [dict size $touched] to route"

# Areas where an earlier round left a violation against held wiring
set kept_clear 0
if {[file exists $::env(BLOCKAGES)]} {
  set tech [[ord::get_db] getTech]
  set clearance [expr {[$block getDbUnitsPerMicron] / 2}]
  foreach area [split [string trim [read [open $::env(BLOCKAGES)]]] "\n"] {
    if {$area eq ""} {
      continue
    }
    lassign $area layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x1 - $clearance}] \
      [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]
    incr kept_clear
  }
}
puts "metal ECO: $kept_clear areas kept clear"

# ===========================================================================
# Routing
# ===========================================================================
# The lowest top layer that routes every touched net without a violation
# is kept, so that the higher masks stay as they are.
set clean 0
foreach top $::env(TOP_LAYERS) {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
  global_route -allow_congestion -verbose
  repair_antennas -jumper_only
  set drc_file $::env(REPORTS_DIR)/6m_2_route_drc_$top.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $top -or_seed 1 -verbose 1
  # A fault between held shapes alone means that the held wiring was not
  # copied whole (7,430 when the patches of nets with bracketed names were
  # missed), so the session stops on it.
  set violations 0
  set held_faults 0
  if {[file exists $drc_file]} {
    foreach line [split [read [open $drc_file]] "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      set ours 0
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name]
            && [dict exists $touched [string map {\\ {}} $name]]} {
          set ours 1
        }
      }
      if {$ours} {
        incr violations
      } else {
        incr held_faults
      }
    }
  }
  if {$held_faults} {
    error "metal ECO: $held_faults faults between held shapes alone, see $drc_file"
  }
  set antennas [check_antennas]
  puts "metal ECO: top layer $top: $violations routing violations, $antennas antenna violations"
  if {$violations == 0 && $antennas == 0} {
    set clean 1
    break
  }
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$clean} {
  error "metal ECO: the touched nets do not route clean up to [lindex $::env(TOP_LAYERS) end]"
}
puts "metal ECO: routed with top layer $top"
set out [open $::env(REPORTS_DIR)/6m_2_route_top_layer.txt w]
puts $out $top
close $out

# Only the touched nets are read from this DEF. The held shapes are taken
# off first, since some of them have no valid special wire form.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(ROUTED_DEF)
