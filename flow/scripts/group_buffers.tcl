# ---------------------------------------------------------------------------
# group_buffers.tcl : repair buffers joined to the region they serve
# ---------------------------------------------------------------------------

# Buffers and inverters that repair adds join no group, and legalization
# would move them out of the regions, far from the cells they drive. Each
# joins the group that holds most of the cells on its nets, if it stands
# within reach of that group's region.
set block [ord::get_db_block]
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
    continue
  }
  set master [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {![dict size $votes]} {
    continue
  }
  set group [$block findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$inst getLocation] x y
  if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach
      && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
    $group addInst $inst
    incr joined
  }
}
puts "Repair buffers joined to regions: $joined"
