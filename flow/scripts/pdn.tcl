# ---------------------------------------------------------------------------
# pdn.tcl : core ring, cell grid and SRAM grids
# ---------------------------------------------------------------------------

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core ring and cell grid
# ===========================================================================
# The ring on TopMetal1 and TopMetal2 is fed from the twelve core supply
# pads. Metal1 rails meet TopMetal1 straps directly, and TopMetal2 straps
# cross them. The two 10 um rings run side by side along each core edge,
# so the kit's recommended rule TM2.bR asks for 5 um between them.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $::env(CORE_RING_SPACING) \
  -core_offsets 5.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ===========================================================================
# SRAM grids
# ===========================================================================
# Each SRAM has its supplies (VDD!, VDDARRAY!, VSS!) as upright Metal4
# stripes. Metal5 straps cross them and reach the TopMetal1 straps above.
# VDD! covers only the 47 um at the pin edge, so the strap pitch puts two
# VDD straps over it in either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo 40.0 -cells {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -spacing 10.0 -offset 6.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
