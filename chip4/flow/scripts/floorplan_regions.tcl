# ---------------------------------------------------------------------------
# floorplan_regions.tcl : placement regions of the four-lane die
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set core  [$block getCoreArea]

# Placed SRAMs: the coefficient SRAMs by lane and half, history and Hilbert
set coef [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.u_macro$} $name -> lane half]} {
    dict set coef $lane $half [$inst getBBox]
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set history [$inst getBBox]
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set hilbert [$inst getBBox]
  }
}
set spine_llx [expr {[[dict get $coef 0 a] xMax] + $halo}]
set spine_urx [expr {[[dict get $coef 2 a] xMin] - $halo}]

# Instances other than macros whose names match any of the patterns
proc members_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# An inclusive region: its members must stand inside, others may join them
proc hold_to_region {name members llx lly urx ury} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $llx $lly $urx $ury
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %s: %d cells in %.0f x %.0f um at %.0f %.0f" $name [llength $members] \
    [expr {double($urx - $llx) / $dbu}] [expr {double($ury - $lly) / $dbu}] \
    [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}]]
}

# Cell area of a list of instances in dbu squared
proc cell_area {members} {
  set area 0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
  return $area
}

# Centre of the pad cells of some signal pads, along one axis
proc pad_centre {patterns axis} {
  set pads [members_of $patterns]
  if {![llength $pads]} {
    error "no pad cell matches $patterns"
  }
  set values {}
  foreach pad $pads {
    set box [$pad getBBox]
    lappend values [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  }
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# ===========================================================================
# History read registers
# ===========================================================================
# Every pin of the history SRAM is on its north edge. The registers that
# drive it (address, controls and the newest sample) and those that take its
# read word, with the broadcast pair, stand in a strip right above its halo,
# so that no net runs round a corner of the SRAM.
set members [members_of {u_core.u_history.read_word* u_core.u_history.sample_*
                         u_core.u_history.ram_* u_core.u_history.newest*}]
if {![llength $members]} {
  error "no register at the pins of the history SRAM in the netlist"
}
set strip_lly [expr {[$history yMax] + $halo}]
hold_to_region history_read $members [$history xMin] $strip_lly [$history xMax] \
  [expr {$strip_lly + round(40 * $dbu)}]

# ===========================================================================
# Lane registers at the SRAM pins
# ===========================================================================
# The read words stand in strips at the pins of their SRAM (A's pins face
# down and B's face up), and the entry registers, which take the broadcast
# and address the SRAMs, in a band across the middle of the channel. The
# rest of the channel is left free for the lane's logic, the clock tree and
# repair, because the legalizer keeps every other cell out of a region.
set strip [expr {round(40 * $dbu)}]
set band  [expr {round(30 * $dbu)}]
dict for {lane halves} $coef {
  set prefix "u_core.g_lane\\\[$lane\\\].u_lane"
  set read_a [members_of [list "$prefix.read_word_a*"]]
  set read_b [members_of [list "$prefix.read_word_b*"]]
  set entry  [members_of [list "$prefix.entry_*" "$prefix.memory_clear*"]]
  if {![llength $read_a] || ![llength $read_b] || ![llength $entry]} {
    error "no register at the SRAM pins of lane $lane in the netlist"
  }
  set a [dict get $halves a]
  set b [dict get $halves b]
  set channel_lly [expr {[$b yMax] + $halo}]
  set channel_ury [expr {[$a yMin] - $halo}]
  set middle [expr {($channel_lly + $channel_ury) / 2}]
  hold_to_region lane${lane}_read_a $read_a [$a xMin] [expr {$channel_ury - $strip}] [$a xMax] $channel_ury
  hold_to_region lane${lane}_read_b $read_b [$a xMin] $channel_lly [$a xMax] [expr {$channel_lly + $strip}]
  hold_to_region lane${lane}_entry $entry [$a xMin] [expr {$middle - $band / 2}] \
    [$a xMax] [expr {$middle + $band / 2}]
}

# ===========================================================================
# TDM interface and shifter
# ===========================================================================
# The band between the halos of the Hilbert and history SRAMs holds the TDM
# interface and its clock multiplexer on its west side and the shifter
# beside it, above the Hilbert SRAM's pins, each at half density. The east
# end of the band stays free for their clock and repair buffers, which the
# legalizer keeps out of both regions: with the whole band in regions
# (run Q5), it set them in the corridors beside the history SRAM.
proc band_region {name members llx lly ury} {
  set width [expr {round([cell_area $members] / 0.5 / ($ury - $lly))}]
  hold_to_region $name $members $llx $lly [expr {$llx + $width}] $ury
  return [expr {$llx + $width}]
}

set lly [expr {[$hilbert yMax] + $halo}]
set ury [expr {[$history yMin] - $halo}]

set members [members_of {u_core.u_tdm_if.* u_core.u_bclk_mux.*}]
if {![llength $members]} {
  error "no cell of u_core.u_tdm_if in the netlist"
}
set tdm_urx [band_region tdm_if $members $spine_llx $lly $ury]

set members [members_of {u_core.u_shifter.*}]
if {![llength $members]} {
  error "no cell of u_core.u_shifter in the netlist"
}
set shifter_urx [band_region shifter $members $tdm_urx $lly $ury]
if {$shifter_urx > $spine_urx} {
  error "the TDM interface and the shifter do not fit the band below the history SRAM"
}
puts [format "Band left free: %.0f um" [expr {double($spine_urx - $shifter_urx) / $dbu}]]

# ===========================================================================
# Corridor beside the history SRAM
# ===========================================================================
# The TDM words and the exchange of lane 1 with the north pass the history
# SRAM on its west side, where lane 1's A SRAM corner leaves about 186 um.
# The rows there get a soft blockage, so that global placement keeps logic
# out of the corridor while legalization may still set buffers in it. With
# logic in those rows, 8 gcell edges at the corner stayed over the adjusted
# capacity (run Q6).
set corridor_llx $spine_llx
set corridor_urx [expr {[$history xMin] - $halo}]
if {$corridor_urx > $corridor_llx} {
  set blockage [odb::dbBlockage_create $block $corridor_llx [expr {[$history yMin] - $halo}] \
    $corridor_urx [expr {[$history yMax] + $halo}]]
  $blockage setSoft
  puts [format "Soft blockage beside the history SRAM: %.0f x %.0f um" \
    [expr {double($corridor_urx - $corridor_llx) / $dbu}] \
    [expr {double([$history yMax] - [$history yMin] + 2 * $halo) / $dbu}]]
}

# ===========================================================================
# SPI interface and register file
# ===========================================================================
# The SPI interface and its clock multiplexer stand at the north core edge
# in the spine, centred on the SPI pads, so that the SPI clock tree and the
# shifter's clear stay short. The register file's registers stand in a band
# across the spine right below it, at half density.
set members [members_of {u_core.u_spi_if.* u_core.u_sclk_mux.*}]
if {![llength $members]} {
  error "no cell of u_core.u_spi_if in the netlist"
}
set side [expr {round(sqrt([cell_area $members] / 0.5))}]
set llx  [expr {max($spine_llx, [pad_centre {u_pad_spi_*.u_cell} x] - $side / 2)}]
set llx  [expr {min($llx, $spine_urx - $side)}]
set spi_lly [expr {[$core yMax] - $side}]
hold_to_region spi_if $members $llx $spi_lly [expr {$llx + $side}] [$core yMax]

set members [members_of {u_core.u_csr.*}]
if {![llength $members]} {
  error "no register of u_core.u_csr in the netlist"
}
set height [expr {round([cell_area $members] / 0.5 / ($spine_urx - $spine_llx))}]
hold_to_region csr $members $spine_llx [expr {$spi_lly - $height}] $spine_urx $spi_lly
