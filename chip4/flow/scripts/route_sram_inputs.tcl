# ---------------------------------------------------------------------------
# route_sram_inputs.tcl : last slew repair and SRAM input buffers
# ---------------------------------------------------------------------------

global_route -start_incremental

# ===========================================================================
# Slew after hold repair
# ===========================================================================
# Hold repair comes last in the stage, and its delay cells drive weakly: one
# drove an SRAM data pin across the lane channel at 1.3 ns against 0.595 ns
# (run N6). The design rules are repaired once more after it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ===========================================================================
# Buffers at the SRAM inputs
# ===========================================================================
# Every SRAM input that a cell drives gets a buffer of its own at the pin.
# The lane logic stands in the spine, up to 1 mm from the pins, and two
# limits broke on those long nets after extraction: the SRAM pins' slew
# limit of 0.595 ns (0.74 ns at a data pin in run N8), and the antenna
# ratio, since each SRAM pin carries up to 13 um2 of Metal2 of its own that
# the router's antenna repair leaves out (ratios of 201 to 247, runs N2 to
# N6). The address and data inputs have about 5 ns of setup to spare.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set count  0

# The strip at an SRAM's pins holds its buffers too, since the legalizer
# keeps cells out of regions that they are not members of. The Hilbert
# SRAM's pins face the shifter's region, which takes its buffers.
proc strip_of {inst} {
  set block [ord::get_db_block]
  set name  [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.} $name -> lane half]} {
    return [$block findGroup lane${lane}_read_$half]
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    return [$block findGroup history_read]
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    return [$block findGroup shifter]
  }
  return NULL
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group [strip_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]
        || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }

    # Only nets that a logic cell drives; tie cells sit at the pin already
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]
          && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      continue
    }

    set cell  [odb::dbInst_create $block $buffer sram_input_buffer_$count]
    set local [odb::dbNet_create $block sram_input_$count]
    [$cell findITerm A] connect $net
    $iterm disconnect
    $iterm connect $local
    [$cell findITerm X] connect $local
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $cell
    }
    incr count
  }
}
puts "SRAM input buffers: $count"

# Ties that the stage's repairs built anew join their region again.
source [file join [file dirname [info script]] place_tie_groups.tcl]

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
