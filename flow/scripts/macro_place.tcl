# ---------------------------------------------------------------------------
# macro_place.tcl : SRAMs placed by lane columns and south band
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

if {[dict size $coef] != 2 || [llength $history] != 1 || [llength $hilbert] != 1} {
  error "expected 2 lanes, 1 history and 1 Hilbert SRAM, found [dict size $coef], [llength $history], [llength $hilbert]"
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
# Lanes
# ===========================================================================
# Lane 0 stands in the west column and lane 1 in the east column, both flush
# with the north core edge and their own side edge. SRAM A (R0) stands above
# the logic channel with its pins facing down and SRAM B (MX) below it with
# its pins facing up.
set channel     350.0
set lane_width  [macro_width [dict get $coef 0 a]]
set lane_height [macro_height [dict get $coef 0 a]]
set east_x      [snap_down [expr {$core_urx - $lane_width}] $site_width]
set y_a         [snap_down [expr {$core_ury - $lane_height}] $row_height]
set y_b         [snap_down [expr {$y_a - $channel - $lane_height}] $row_height]

foreach lane {0 1} x [list $core_llx $east_x] {
  place [dict get $coef $lane a] $x $y_a R0
  place [dict get $coef $lane b] $x $y_b MX
}

# ===========================================================================
# South band
# ===========================================================================
# The history SRAM stands centred under the spine with its pins facing
# north, toward the lanes. Between its top and the lanes' B SRAMs lie the
# two halos and a strip of 80 um for its read registers and the broadcast.
# The Hilbert SRAM stands below it, pins facing up, clear of the core edge
# so that the south pad nets can pass under it.
set spine_mid   [expr {($core_llx + $lane_width + $east_x) / 2}]
set read_strip  80.0
set south_clear 120.0

set x [snap_down [expr {$spine_mid - [macro_width $history] / 2}] $site_width]
set y [snap_down [expr {$y_b - 2 * $halo - $read_strip - [macro_height $history]}] $row_height]
place $history $x $y MX

set x [snap_down [expr {$spine_mid - [macro_width $hilbert] / 2}] $site_width]
set y [snap_up [expr {$core_lly + $south_clear}] $row_height]
place $hilbert $x $y MX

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

foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
        && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}
