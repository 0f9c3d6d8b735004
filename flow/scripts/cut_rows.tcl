# ---------------------------------------------------------------------------
# cut_rows.tcl : rows cut back from the SRAMs by their halos
# ---------------------------------------------------------------------------

# The kit needs no well taps. Rows end a halo away from every macro, so that
# no cell stands within it.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
