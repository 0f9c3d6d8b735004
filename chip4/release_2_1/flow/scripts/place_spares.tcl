# ---------------------------------------------------------------------------
# place_spares.tcl : spare clusters of release 2.1
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow scripts place_spares.tcl]
