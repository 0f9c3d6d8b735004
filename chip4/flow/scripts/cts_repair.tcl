# ---------------------------------------------------------------------------
# cts_repair.tcl : tree buffers into regions, repair, SRAM ties regrouped
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# ===========================================================================
# Tree buffers at their sinks
# ===========================================================================
# The legalizer keeps the tree's buffers out of the regions, so a branch
# whose sinks all stand in one region was driven from its edge. Behind the
# shifter's clock gates the buffers stood up to 390 um away, and the gated
# registers' clock came 1.34 ns after the mean in shift, against the 1.2 ns
# that port skew allows (run Q11). Each buffer whose sinks stand mostly in
# one region joins it at their centroid, leaves first, and is legalized
# there.
set moved 0
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set votes [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set other [$sink getInst]
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
        if {[$other getGroup] ne "NULL"} {
          dict incr votes [[$other getGroup] getName]
        }
      }
    }
    if {!$sinks || ![dict size $votes]} {
      continue
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] name count
    if {2 * $count <= $sinks} {
      continue
    }
    [$block findGroup $name] addInst $inst
    $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    incr moved
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts "Tree buffers moved into the regions of their sinks: $moved"

source [file join [file dirname [info script]] place_tie_groups.tcl]
detailed_placement
check_placement -verbose

# ===========================================================================
# Repair
# ===========================================================================
source [file join [file dirname [info script]] .. .. .. flow scripts cts_repair.tcl]

# Ties that repair built anew join their region again, and a second
# legalization sets them back at their SRAM's pins.
source [file join [file dirname [info script]] place_tie_groups.tcl]
if {$tied} {
  detailed_placement
  check_placement -verbose
}
