# ---------------------------------------------------------------------------
# cts_repair.tcl : timing repair against the built clock tree
# ---------------------------------------------------------------------------

# Repair after the tree sees both modes with propagated clocks, so the
# constraints of both are read again here.
source [file join [file dirname [info script]] timing_modes.tcl]

# The tree builder left some of its smallest inverters and buffers driving
# nets of 500 um and more: three such stages put the SRAM read strip of lane
# 0 1.69 ns after the mean of the registers, against the 1.2 ns that the
# port skew allows in shift (run N7). Each clock cell of size 1 or 2 whose
# net spans over 150 um is sized up to 8.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set larger {sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8
            sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8}
set sized  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![dict exists $larger $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [[$iterm getNet] getITerms] {
      set box [$pin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 150} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr sized
    }
  }
}
puts "Clock cells sized up: $sized"

estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
