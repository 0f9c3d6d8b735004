# ---------------------------------------------------------------------------
# read_back_lef.tcl : the die's abstract read as a macro
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster afc_chip]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "views: no macro afc_chip in $::env(LEF_FILE)"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# ===========================================================================
# Pins
# ===========================================================================
set signals 0
set ports 0
set supplies {}
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    incr ports
    foreach box [$mpin getGeometry] {
      puts [format "views lef port: %s %s %s %.3f %.3f" [$mterm getName] $use [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    }
  }
  if {$use in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    incr signals
  }
}

# ===========================================================================
# Blockages
# ===========================================================================
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $microns / $microns}]
  dict set blocked $layer [expr {([dict exists $blocked $layer] ? [dict get $blocked $layer] : 0.0) + $area}]
}
dict for {layer area} $blocked {
  puts [format "views lef blocked: %s %.1f" $layer $area]
}

puts [format "views lef: size %.3f %.3f pins %d signal %d supply %d ports %d" \
  [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
  [llength [$master getMTerms]] $signals [llength $supplies] $ports]
