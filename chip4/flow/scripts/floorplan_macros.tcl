# ---------------------------------------------------------------------------
# floorplan_macros.tcl : SRAMs of the four-lane die by quadrant and spine
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Grid
# ===========================================================================
# Macros sit on the site width across and the row height upward, so that the
# rows beside them stay whole and their pins meet the tracks.
set site_width 0.48
set row_height 3.78
set halo       [lindex $::env(MACRO_PLACE_HALO) 0]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ===========================================================================
# Macros by query
# ===========================================================================
# Coefficient SRAMs by lane index and half, parsed from the instance path
# (u_core.g_lane[l].u_lane.u_coef_a.u_macro); one history and one Hilbert
# SRAM.
set coef_master    RM_IHPSG13_2P_1024x32_c2_bm_bist
set history_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set hilbert_master RM_IHPSG13_1P_64x64_c2_bm_bist

set coef    [dict create]
set history {}
set hilbert {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  if {$master eq $coef_master} {
    if {![regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.} $name -> lane half]} {
      error "coefficient SRAM $name has no lane index in its path"
    }
    dict set coef $lane $half $inst
  } elseif {$master eq $history_master} {
    lappend history $inst
  } elseif {$master eq $hilbert_master} {
    lappend hilbert $inst
  }
}

if {[lsort [dict keys $coef]] ne {0 1 2 3} || [llength $history] != 1 || [llength $hilbert] != 1} {
  error "expected lanes 0 to 3, 1 history and 1 Hilbert SRAM, found lanes [dict keys $coef],\
         [llength $history], [llength $hilbert]"
}
dict for {lane halves} $coef {
  if {[lsort [dict keys $halves]] ne {a b}} {
    error "lane $lane has not both coefficient SRAMs"
  }
}
set history [lindex $history 0]
set hilbert [lindex $hilbert 0]

proc macro_width  {inst} { expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc macro_height {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-48s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# ===========================================================================
# Lane quadrants
# ===========================================================================
# Lanes 0 and 1 stand in the west column and lanes 2 and 3 in the east
# column, each column flush with its side edge. Lanes 0 and 2 are flush with
# the north edge and lanes 1 and 3 with the south edge. In every lane SRAM A
# (R0) stands above the logic channel with its pins facing down and SRAM B
# (MX) below it with its pins facing up. The rows left between the lane
# pairs go to the two channels, and the pairs stand two halos apart, so the
# gap between them holds no rows and carries only routes.
set lane_width  [macro_width [dict get $coef 0 a]]
set lane_height [macro_height [dict get $coef 0 a]]
set east_x      [snap_down [expr {$core_urx - $lane_width}] $site_width]

set north_a_y [snap_down [expr {$core_ury - $lane_height}] $row_height]
set south_b_y [snap_up $core_lly $row_height]
set room      [expr {$north_a_y - $south_b_y - 3 * $lane_height}]
set channel   [snap_down [expr {($room - 2 * $halo) / 2}] $row_height]
set south_a_y [snap_up [expr {$south_b_y + $lane_height + $channel}] $row_height]
set north_b_y [snap_down [expr {$north_a_y - $channel - $lane_height}] $row_height]

set gap [expr {$north_b_y - $south_a_y - $lane_height}]
if {$channel < 350.0 || $gap < 2 * $halo - 1e-6} {
  error [format "lane channels of %.1f um and a gap of %.1f um do not fit the core" $channel $gap]
}
puts [format "Lane channels %.2f (north) and %.2f um (south), gap between lane pairs %.2f um" \
  [expr {$north_a_y - $north_b_y - $lane_height}] [expr {$south_a_y - $south_b_y - $lane_height}] $gap]

foreach {lane x a_y b_y} [list 0 $core_llx $north_a_y $north_b_y \
                              1 $core_llx $south_a_y $south_b_y \
                              2 $east_x   $north_a_y $north_b_y \
                              3 $east_x   $south_a_y $south_b_y] {
  place [dict get $coef $lane a] $x $a_y R0
  place [dict get $coef $lane b] $x $b_y MX
}

# ===========================================================================
# Spine
# ===========================================================================
# The history SRAM stands at the south end of the spine with its pins facing
# north, level with the south lanes' channels, so that the corridors beside
# it open into those channels. About 750 nets pass it between the south
# lanes and the band below it on one side and the spine on the other: the
# TDM words (240) and lane 1 (170) on the west, lane 3 and the shifter on
# the east. From run Q5 it stood two halos from the east lanes, which left
# 184 um to the west lanes. Centred, with 131 um on each side, global
# routing overflowed at the west corridor wherever the SRAM stood in
# height (runs Q1, Q3 and Q4). The east corridor keeps its two halos, and
# the 22 um that the outline of the RTL freeze added to the spine go to the
# west corridor. Its north mouth, where the TDM words enter it, was the only
# place over capacity in global routing with the east corridor at 102 and
# 91 um (runs U1 and U2), and with the west corridor at 206 um one edge
# was over by one track (run U3).
set south_channel_lly [expr {$south_b_y + $lane_height}]

set x [snap_down [expr {$east_x - 2 * $halo - [macro_width $history]}] $site_width]
set east_corridor [expr {$east_x - $x - [macro_width $history]}]
puts [format "History SRAM corridors %.2f (west) and %.2f um (east)" \
  [expr {$x - $core_llx - $lane_width}] $east_corridor]
set history_y [snap_up [expr {$south_channel_lly + ($south_a_y - $south_channel_lly - [macro_height $history]) / 2}] \
  $row_height]
if {$history_y < $south_channel_lly || $history_y + [macro_height $history] > $south_a_y} {
  error "the history SRAM is higher than the south lanes' channels"
}
place $history $x $history_y MX

# The Hilbert SRAM stands flush with the south core edge under the history
# SRAM, pins facing north toward the band between the two. That band holds
# the TDM interface on its west side and the shifter beside it. The south
# pad nets reach the core beside the SRAM or along the core ring. It is
# aligned with the history SRAM's west edge.
set hilbert_y [snap_up $core_lly $row_height]
place $hilbert $x $hilbert_y MX

set band [expr {$history_y - $hilbert_y - [macro_height $hilbert] - 2 * $halo}]
if {$band < 150.0} {
  error [format "the band below the history SRAM is %.1f um, too low for the TDM interface" $band]
}
puts [format "Band below the history SRAM %.1f um high, spine %.1f um wide" $band \
  [expr {$east_x - $core_llx - $lane_width}]]

# ===========================================================================
# Halos and checks
# ===========================================================================
set macros [concat {*}[lmap {lane halves} $coef {dict values $halves}] $history $hilbert]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set halo_dbu [expr {round($halo * $dbu)}]

foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
}

# SRAMs stand at least two halos apart
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] + 2 * $halo_dbu && [$two xMin] < [$one xMax] + 2 * $halo_dbu
        && [$one yMin] < [$two yMax] + 2 * $halo_dbu && [$two yMin] < [$one yMax] + 2 * $halo_dbu} {
      error "[$first getName] stands within two halos of [$second getName]"
    }
  }
}
