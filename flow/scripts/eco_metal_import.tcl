# ---------------------------------------------------------------------------
# eco_metal_import.tcl : spliced DEF of the metal-only ECO as a database
# ---------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "metal ECO: [llength $unrouted] nets without wiring, such as [lrange $unrouted 0 4]"
}
puts "metal ECO: [llength [$block getInsts]] cells and [llength [$block getNets]] nets read back"

write_db $::env(RESULTS_DIR)/6m_2_route.odb
file copy -force $::env(RESULTS_DIR)/6m_1_patch.sdc $::env(RESULTS_DIR)/6m_2_route.sdc
