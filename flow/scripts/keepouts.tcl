# ---------------------------------------------------------------------------
# keepouts.tcl : placement regions by unit and SRAM
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set core  [$block getCoreArea]

# Placed SRAMs: the coefficient SRAMs by lane and half, the history SRAM
set coef [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.u_coef_(a|b)\.u_macro$} $name -> lane half]} {
    dict set coef $lane $half [$inst getBBox]
  } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set history [$inst getBBox]
  }
}
set lanes_bottom [expr {min([[dict get $coef 0 b] yMin], [[dict get $coef 1 b] yMin])}]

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
  puts [format "Region %s: %d cells in %.0f x %.0f um" $name [llength $members] \
    [expr {double($urx - $llx) / $dbu}] [expr {double($ury - $lly) / $dbu}]]
}

# Side of a square that holds the cells at half density
proc half_density_side {members} {
  set area 0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
  expr {round(sqrt($area / 0.5))}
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
# read word, with the broadcast pair, stand in a strip right above its halo.
# Placed by their other ends they went to the sides of the SRAM, and their
# wires crossed round its corners, where global routing ran out of tracks.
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
# and address the SRAMs, in a band across the middle of the channel. Left
# free, the placer drew the read words into the spine, and an SRAM output
# drove up to 220 fF against its limit of 64 fF. The legalizer keeps every
# other cell out of a region, so the rest of the channel is left free for
# the lane's logic, the clock tree and repair; with the whole channel in
# regions they all stood in the spine, and slews, clock slews and the shift
# port skew broke their limits (runs N3 to N9).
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
# TDM interface
# ===========================================================================
# The interface stands at the west core edge in the south band, as near its
# six pads as the lane above allows, in a square that holds its cells at
# half density.
set members [members_of {u_core.u_tdm_if.* u_core.u_bclk_mux.*}]
if {![llength $members]} {
  error "no cell of u_core.u_tdm_if in the netlist"
}
set side [half_density_side $members]
set lly  [expr {max([$core yMin], [pad_centre {u_pad_tdm_*.u_cell} y] - $side / 2)}]
set ury  [expr {min($lly + $side, $lanes_bottom - $halo)}]
hold_to_region tdm_if $members [$core xMin] [expr {$ury - $side}] [expr {[$core xMin] + $side}] $ury

# ===========================================================================
# SPI interface
# ===========================================================================
# The interface and its clock multiplexer stand at the north core edge in
# the spine, centred on the SPI pads, so that the SPI clock tree and the
# shifter's clear stay short.
set members [members_of {u_core.u_spi_if.* u_core.u_sclk_mux.*}]
if {![llength $members]} {
  error "no cell of u_core.u_spi_if in the netlist"
}
set side    [half_density_side $members]
set spine_llx [expr {[[dict get $coef 0 a] xMax] + $halo}]
set spine_urx [expr {[[dict get $coef 1 a] xMin] - $halo}]
set llx [expr {max($spine_llx, [pad_centre {u_pad_spi_*.u_cell} x] - $side / 2)}]
set llx [expr {min($llx, $spine_urx - $side)}]
hold_to_region spi_if $members $llx [expr {[$core yMax] - $side}] [expr {$llx + $side}] [$core yMax]
