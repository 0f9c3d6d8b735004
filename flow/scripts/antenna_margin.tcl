# ---------------------------------------------------------------------------
# antenna_margin.tcl : antenna repair with a margin after global route
# ---------------------------------------------------------------------------

# The stage's own repair stops at the kit's ratio of 200. Sign-off also
# counts the metal inside the SRAM pins (their ANTENNAPARTIALMETALAREA) and
# found single nets at SRAM address pins at ratios of 201 and 208, so a
# second round diodes every net that comes within 10% of the limit.
repair_antennas -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
