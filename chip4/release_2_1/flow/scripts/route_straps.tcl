# ---------------------------------------------------------------------------
# route_straps.tcl : Metal2 straps over both version tie outputs
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] version_straps.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set metal [$tech findLayer Metal2]
set half  [expr {[$metal getWidth] / 2}]
set dbu   [$block getDbUnitsPerMicron]
set straps [version_straps $block]

proc inside_box {x y box} {
  lassign $box llx lly urx ury
  expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}
}

# ===========================================================================
# Keep-outs
# ===========================================================================
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal} {
    lappend keepouts [list $obstruction [$box xMin] [$box xMax]]
  }
}
foreach strap $straps {
  lassign $strap bit net track
  set found {}
  foreach keepout $keepouts {
    lassign $keepout obstruction llx urx
    if {$llx == $track - $half && $urx == $track + $half} {
      lappend found $obstruction
    }
  }
  if {[llength $found] != 1} {
    error "version bit $bit: [llength $found] Metal2 keep-outs on its strap column, expected 1"
  }
  odb::dbObstruction_destroy [lindex $found 0]
}

# ===========================================================================
# Straps
# ===========================================================================
# The strap runs on the track from the far edge of the tie's output, past
# the router's Via1 there, to the far edge of the partner's output, without
# a via on the partner. It covers both pins whole, so a version change moves
# that one Via1 from one pin to anywhere on the other.
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach strap $straps {
  lassign $strap bit net track tie_pin partner_pin
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "version bit $bit: [$net getName] is not routed"
  }

  # Via1 cuts on the two output pins
  set on_tie {}
  set on_partner {}
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set item [$path_shape cget -shape]
      if {![$item isVia]} {
        continue
      }
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      lassign [$item getViaXY] x y
      if {[inside_box $x $y $tie_pin]} {
        lappend on_tie [list $x $y]
      }
      if {[inside_box $x $y $partner_pin]} {
        lappend on_partner [list $x $y]
      }
    }
  }
  if {[llength $on_tie] != 1 || [llength $on_partner] != 0} {
    error "version bit $bit: [llength $on_tie] Via1 on the tie's output and [llength $on_partner] on the partner's, expected 1 and 0"
  }
  lassign [lindex $on_tie 0] via_x via_y
  if {$via_x != $track} {
    error [format "version bit %d: Via1 on the tie's output at x %.3f, off the strap track at %.3f" \
      $bit [expr {double($via_x) / $dbu}] [expr {double($track) / $dbu}]]
  }

  if {[lindex $partner_pin 1] > [lindex $tie_pin 1]} {
    set start_y [expr {min($via_y, [lindex $tie_pin 1])}]
    set end_y   [lindex $partner_pin 3]
  } else {
    set start_y [expr {max($via_y, [lindex $tie_pin 3])}]
    set end_y   [lindex $partner_pin 1]
  }

  # The strap is encoded as a wire of a scratch net and appended, which
  # keeps the router's wire of the bit as it is.
  set scratch [odb::dbNet_create $block "version_strap_$bit"]
  set scratch_wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $scratch_wire
  $encoder newPath $metal ROUTED
  $encoder addPoint $track $start_y
  $encoder addPoint $track $end_y
  $encoder end
  $wire append $scratch_wire
  odb::dbWire_destroy $scratch_wire
  odb::dbNet_destroy $scratch

  puts [format "Version bit %d: Metal2 strap of %s at x %.2f from %.2f to %.2f" $bit \
    [string map {\\ {}} [$net getName]] [expr {double($track) / $dbu}] \
    [expr {double($start_y) / $dbu}] [expr {double($end_y) / $dbu}]]
}

# ===========================================================================
# Design rules
# ===========================================================================
set drc_report $::env(REPORTS_DIR)/5_route_straps_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "version straps: no design rule report"
}
if {[file size $drc_report] > 0} {
  error "version straps: design rule violations after the straps were added, see $drc_report"
}
puts "Version straps: no design rule violation"
