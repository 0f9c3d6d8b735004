# ---------------------------------------------------------------------------
# keepouts.tcl : placement blockages and register regions
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set core  [$block getCoreArea]

# Placed SRAMs: coefficient SRAMs by lane and half, and the history SRAM
set coef [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.u_macro$} $name -> lane half]} {
    dict set coef $lane $half [$inst getBBox]
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set history [$inst getBBox]
  }
}
set lanes      [dict size $coef]
set per_column [expr {$lanes / 2}]

# Extent of the west lane column
set west_llx [$core xMax]
set west_urx [$core xMin]
for {set lane 0} {$lane < $per_column} {incr lane} {
  foreach half {a b} {
    set box [dict get $coef $lane $half]
    set west_llx [expr {min($west_llx, [$box xMin])}]
    set west_urx [expr {max($west_urx, [$box xMax])}]
  }
}

# ===========================================================================
# Routing-only areas
# ===========================================================================
# The west pad nets reach the spine past the west lanes. Any strip of core
# left between the core edge and the west lanes, and the gap between two
# lanes of the west column, carry only those nets: no cell may stand there.
# The gap between two lanes of the east column takes only repair buffers, so
# that no logic is stranded between two lanes.
if {$west_llx > [$core xMin]} {
  odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_llx [$core yMax]
  puts [format "West edge strip: %.1f um, routes only" [expr {double($west_llx - [$core xMin]) / $dbu}]]
} else {
  puts "West edge strip: none, the west lanes stand on the core edge"
}

if {$per_column == 2} {
  foreach {north south soft} {0 1 0 2 3 1} {
    set top    [dict get $coef $north b]
    set bottom [dict get $coef $south a]
    set blockage [odb::dbBlockage_create $block \
      [$bottom xMin] [$bottom yMax] [$bottom xMax] [$top yMin]]
    if {$soft} {
      $blockage setSoft
    }
  }
}

# ===========================================================================
# History read registers
# ===========================================================================
# Every pin of the history SRAM is on its south edge. The registers that
# drive it (address, controls and the newest sample) and those that take its
# read word, with the broadcast pair, stand in a strip right below its halo.
# Placed by their other ends they went to the sides and the north of the
# SRAM, and their wires crossed round its corners, where the lane channels
# meet the spine and global routing ran out of tracks.
set strip [expr {round(40 * $dbu)}]
set history_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {read_word* sample_* ram_* newest*} {
    if {[string match u_core.u_history.$pattern $name]} {
      lappend history_members $inst
      break
    }
  }
}
if {![llength $history_members]} {
  error "no register at the pins of the history SRAM in the netlist"
}
set history_ury [expr {[$history yMin] - $halo}]
set region [odb::dbRegion_create $block history_read]
odb::dbBox_create $region [$history xMin] [expr {$history_ury - $strip}] [$history xMax] $history_ury
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region history_read]
foreach inst $history_members {
  $group addInst $inst
}
puts [format "History read region: %d registers in a strip of %.0f um" [llength $history_members] \
  [expr {double($strip) / $dbu}]]

# ===========================================================================
# TDM interface
# ===========================================================================
# The interface stands in the spine south of the history read strip, on its
# west side, in a square that holds its cells at half density. The region is
# inclusive: its cells must stand inside, and others may join them.
set members {}
set area 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_tdm_if.* [$inst getName]]} {
    lappend members $inst
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
}
if {![llength $members]} {
  error "no cell of u_core.u_tdm_if in the netlist"
}

set side [expr {round(sqrt($area / 0.5))}]
set llx  [expr {$west_urx + $halo}]
set ury  [expr {$history_ury - $strip}]

set region [odb::dbRegion_create $block tdm_if]
odb::dbBox_create $region $llx [expr {$ury - $side}] [expr {$llx + $side}] $ury
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region tdm_if]
foreach inst $members {
  $group addInst $inst
}
puts [format "TDM region: %d cells in a square of %.0f um" [llength $members] [expr {double($side) / $dbu}]]
