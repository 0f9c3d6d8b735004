# ---------------------------------------------------------------------------
# macro_place.tcl : SRAMs placed by lane columns and spine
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
# SRAM. The lane count follows from the coefficient SRAMs found.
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

set lanes [dict size $coef]
if {$lanes ni {2 4} || [llength $history] != 1 || [llength $hilbert] != 1} {
  error "expected 2 or 4 lanes, 1 history and 1 Hilbert SRAM, found $lanes, [llength $history], [llength $hilbert]"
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
# Spine
# ===========================================================================
# The spine runs between the lane columns. The history SRAM stands at
# mid-height with its pins facing south, toward its broadcast registers and
# the TDM interface. The Hilbert SRAM stands toward the south clock pad with
# its pins facing north, clear of the core edge so that the south pad nets
# can pass under it.
set lane_width  [macro_width [dict get $coef 0 a]]
set spine_llx   [expr {$core_llx + $lane_width}]
set spine_urx   [snap_down [expr {$core_urx - $lane_width}] $site_width]
set spine_mid   [expr {($spine_llx + $spine_urx) / 2}]
set south_clear 120.0

set x [snap_down [expr {$spine_mid - [macro_width $history] / 2}] $site_width]
set y [snap_down [expr {($core_lly + $core_ury) / 2 - [macro_height $history] / 2}] $row_height]
place $history $x $y R0
set history_mid [expr {$y + [macro_height $history] / 2}]

set x [snap_down [expr {$spine_mid - [macro_width $hilbert] / 2}] $site_width]
set y [snap_up [expr {$core_lly + $south_clear}] $row_height]
place $hilbert $x $y MX

# ===========================================================================
# Lanes
# ===========================================================================
# The first half of the lanes stands in the west column and the rest in the
# east column, both flush with the core edges. Within a lane SRAM A (R0)
# stands above the logic channel with its pins facing down and SRAM B (MX)
# below it with its pins facing up. A column of one lane is centred on the
# history SRAM, so that the broadcast enters both channels at its own height.
# A column of two lanes has the even lane flush with the north core edge and
# the odd one with the south edge, and the gap between them takes what is
# left of the core height.
set channel 350.0
set per_column [expr {$lanes / 2}]

dict for {lane halves} $coef {
  set a [dict get $halves a]
  set b [dict get $halves b]
  set width  [macro_width $a]
  set height [macro_height $a]

  if {$lane < $per_column} {
    set x $core_llx
  } else {
    set x [snap_down [expr {$core_urx - $width}] $site_width]
  }

  if {$per_column == 1} {
    set y_b [snap_down [expr {$history_mid - $height - $channel / 2}] $row_height]
    set y_a [snap_up [expr {$y_b + $height + $channel}] $row_height]
  } elseif {$lane % 2 == 0} {
    set y_a [snap_down [expr {$core_ury - $height}] $row_height]
    set y_b [snap_down [expr {$y_a - $channel - $height}] $row_height]
  } else {
    set y_b [snap_up $core_lly $row_height]
    set y_a [snap_up [expr {$y_b + $height + $channel}] $row_height]
  }

  place $a $x $y_a R0
  place $b $x $y_b MX
}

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
