# ---------------------------------------------------------------------------
# place_spares.tcl : spare clusters and version tie partners of release 2.1
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow scripts place_spares.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Version tie cells
# ===========================================================================
set version_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_csr\.g_version\\?\[(\d+)\\?\]\.} [$inst getName] -> bit]} {
    dict set version_ties $bit $inst
  }
}
if {[dict size $version_ties] != 4} {
  error "found [dict size $version_ties] version tie cells, expected 4"
}

set partner_of {sg13g2_tielo sg13g2_tiehi sg13g2_tiehi sg13g2_tielo}

# ===========================================================================
# Free slots
# ===========================================================================
# Boxes as {llx lly urx ury} in database units
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_free {llx lly urx ury boxes} {
  foreach box $boxes {
    lassign $box box_llx box_lly box_urx box_ury
    if {$llx < $box_urx && $box_llx < $urx && $lly < $box_ury && $box_lly < $ury} {
      return 0
    }
  }
  return 1
}

proc box_inside {llx lly urx ury boxes} {
  foreach box $boxes {
    lassign $box box_llx box_lly box_urx box_ury
    if {$llx >= $box_llx && $urx <= $box_urx && $lly >= $box_lly && $ury <= $box_ury} {
      return 1
    }
  }
  return 0
}

# Hard obstacles of the legalizer: fixed cells, SRAMs, pads and hard
# blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend obstacles [box_of [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [box_of [$blockage getBBox]]
  }
}

# Power vias down to Metal1 under the TopMetal1 stripes, which a strap on
# Metal2 must clear
set power_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend power_vias [box_of $sbox]
      }
    }
  }
}

# Rows nearest a height first
proc rows_near {block y count} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list [expr {abs($row_y - $y)}] $row]
  }
  lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]
}

# Rows by height, with their spans
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend rows_at $row_y $row
}

proc row_at {rows_at y llx urx} {
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$llx >= [$box xMin] && $urx <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# ===========================================================================
# Partners
# ===========================================================================
# The partner stands in the row directly above or below its version tie at
# the same x. Both cells take their own row's orientation (N or FS), which
# mirrors in y only, so the two output pins share one Metal2 column and the
# bit's strap can run over both. Both are set FIRM before the legalizer
# runs, so that it fits the other cells round them and no later
# legalization, sizing, repair or fill moves them.
set reserved {}
dict for {bit tie} [lsort -stride 2 -integer -index 0 $version_ties] {
  set tie_master [$tie getMaster]
  set master_name [string map $partner_of [$tie_master getName]]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set width  [$tie_master getWidth]
  set height [$tie_master getHeight]
  if {[$master getWidth] != $width} {
    error "the kit's tie cells differ in width"
  }

  set group [$tie getGroup]
  set regions {}
  if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend regions [box_of $box]
    }
  }

  lassign [$tie getLocation] tie_x tie_y
  set reach [expr {250 * $dbu}]
  set near_vias {}
  foreach box $power_vias {
    lassign $box box_llx box_lly
    if {abs($box_llx - $tie_x) < $reach && abs($box_lly - $tie_y) < $reach} {
      lappend near_vias $box
    }
  }

  set slot {}
  foreach entry [rows_near $block $tie_y 40] {
    set row [lindex $entry 1]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {[$row getSiteCount] - $width / $pitch}]
    set start [expr {max(0, min($sites, round(double($tie_x - $row_x) / $pitch)))}]
    for {set step 0} {$step <= 200 && $slot eq ""} {incr step} {
      foreach site [list [expr {$start + $step}] [expr {$start - $step}]] {
        if {$site < 0 || $site > $sites} {
          continue
        }
        set llx [expr {$row_x + $site * $pitch}]
        set urx [expr {$llx + $width}]
        foreach partner_y [list [expr {$row_y - $height}] [expr {$row_y + $height}]] {
          set partner_row [row_at $rows_at $partner_y $llx $urx]
          if {$partner_row eq ""} {
            continue
          }
          set lly [expr {min($row_y, $partner_y)}]
          set ury [expr {max($row_y, $partner_y) + $height}]
          if {$regions ne "" && ![box_inside $llx $lly $urx $ury $regions]} {
            continue
          }
          if {[box_free $llx $lly $urx $ury $obstacles] && [box_free $llx $lly $urx $ury $reserved]
              && [box_free $llx $lly $urx $ury $near_vias]} {
            set slot [list $llx $row_y [$row getOrient] $partner_y [$partner_row getOrient]]
            break
          }
        }
        if {$slot ne ""} {
          break
        }
      }
    }
    if {$slot ne ""} {
      break
    }
  }
  if {$slot eq ""} {
    error "no free slot for version bit $bit and its partner"
  }
  lassign $slot x y orient partner_y partner_orient

  set name [regsub {u_tie\..*$} [$tie getName] u_partner]
  set partner [odb::dbInst_create $block $master $name]
  if {$partner eq "NULL"} {
    error "instance $name exists already"
  }
  if {$group ne "NULL"} {
    $group addInst $partner
  }

  $tie setOrient $orient
  $tie setLocation $x $y
  $partner setOrient $partner_orient
  $partner setLocation $x $partner_y
  foreach inst [list $tie $partner] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  lappend reserved [list $x [expr {min($y, $partner_y)}] [expr {$x + $width}] \
    [expr {max($y, $partner_y) + $height}]]

  puts [format "Version bit %d: %s %s at %.2f %.2f %s, partner %s at %.2f %.2f %s" $bit \
    [$tie_master getName] [string map {\\ {}} [$tie getName]] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient $master_name [expr {double($x) / $dbu}] \
    [expr {double($partner_y) / $dbu}] $partner_orient]
}

global_connect
