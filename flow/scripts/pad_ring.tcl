# ---------------------------------------------------------------------------
# pad_ring.tcl : pad ring of 48 pads, 12 a side
# ---------------------------------------------------------------------------

# ===========================================================================
# Pad order
# ===========================================================================
# Wrapper instances in placement order: west and east from south to north,
# north and south from west to east.
set pad_order {
  IO_WEST  {iovss_w0 tdm_dac_out tdm_mic_out tdm_bclk tdm_fsync iovdd_w0
            tdm_mic_in tdm_feed_in vdd_w0 vss_w0 iovss_w1 iovdd_w1}
  IO_NORTH {iovss_n0 vdd_n0 vss_n0 irq spi_sclk spi_cs_n
            spi_mosi spi_miso bypass vdd_n1 vss_n1 iovdd_n0}
  IO_EAST  {iovss_e0 scan_out_0 scan_in_0 scan_out_1 scan_in_1 vdd_e0
            vss_e0 scan_out_2 scan_in_2 scan_out_3 scan_in_3 iovdd_e0}
  IO_SOUTH {iovss_s0 vdd_s0 iovdd_s0 rst_n vss_s0 clk
            vdd_s1 scan_en test_mode vss_s1 iovdd_s1 iovss_s1}
}

# The pad cell inside a wrapper, found by its master and the wrapper's path
proc pad_cell {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_pad_${wrapper}.*" [$inst getName]]
        && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "pad wrapper u_pad_$wrapper holds [llength $found] pad cells"
  }
  return [lindex $found 0]
}

# ===========================================================================
# Rows and pads
# ===========================================================================
# Bond pads stand outside the pad cells and the seal ring outside them, as
# the platform places them.
set bondpad_size   70
set sealring_width 70
set pad_length     180

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$bondpad_size + $sealring_width}]

set pads {}
foreach {row wrappers} $pad_order {
  set cells [lmap wrapper $wrappers {pad_cell $wrapper}]
  place_pads -row $row $cells
  lappend pads {*}$cells
}

place_corners sg13g2_Corner

# Fillers close every gap, so no two supply pads abut.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
