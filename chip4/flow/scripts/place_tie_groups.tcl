# ---------------------------------------------------------------------------
# place_tie_groups.tcl : SRAM tie cells joined to the regions at their pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tie cells that repair sets at the SRAMs' test and delay inputs join
# the region at their SRAM's pins: a lane SRAM's read strip, the history
# read strip or, for the Hilbert SRAM, the shifter. Left out of every
# region, the Hilbert SRAM's 155 ties stood up to 700 um from its pins
# (run Q7). Repair after the clock tree and at global routing builds some
# of them anew, outside every group, so those stages join them again (runs
# Q8 and Q9).
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.} $name -> lane half]} {
    set group [$block findGroup lane${lane}_read_$half]
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set group [$block findGroup history_read]
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set group [$block findGroup shifter]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]
          && [$driver getGroup] eq "NULL"} {
        $group addInst $driver
        incr tied
      }
    }
  }
}
puts "Tie cells joined to the regions at their SRAM's pins: $tied"

