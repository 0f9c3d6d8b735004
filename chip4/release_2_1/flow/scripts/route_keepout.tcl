# ---------------------------------------------------------------------------
# route_keepout.tcl : version strap columns kept clear for routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] version_straps.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set metal [$tech findLayer Metal2]
set half  [expr {[$metal getWidth] / 2}]
set dbu   [$block getDbUnitsPerMicron]

# The strap column is blocked from the tie's pin to the far edge of the
# partner's pin. The tie's own pin stays open, so the bit's net still lands
# its Via1 there, and no other net can take the column that the strap needs
# after routing.
foreach strap [version_straps $block] {
  lassign $strap bit net track tie_pin partner_pin
  if {[lindex $partner_pin 1] > [lindex $tie_pin 1]} {
    set lly [lindex $tie_pin 3]
    set ury [expr {[lindex $partner_pin 3] + $half}]
  } else {
    set lly [expr {[lindex $partner_pin 1] - $half}]
    set ury [lindex $tie_pin 1]
  }
  odb::dbObstruction_create $block $metal [expr {$track - $half}] $lly [expr {$track + $half}] $ury
  puts [format "Version bit %d: Metal2 kept clear at x %.2f from %.2f to %.2f" $bit \
    [expr {double($track) / $dbu}] [expr {double($lly) / $dbu}] [expr {double($ury) / $dbu}]]
}
