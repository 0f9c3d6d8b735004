# ---------------------------------------------------------------------------
# write_views.tcl : abstract, netlists and parasitics of the die
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ===========================================================================
# Abstract
# ===========================================================================
# Every layer in use is blocked over the whole die. flow/write_lef.py then
# opens the bond pads on their own layer.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)

# ===========================================================================
# Netlists
# ===========================================================================
# Fill, pad fillers, corners and bond pads carry no logic. The supply pads
# have only supply pins but stay, because they belong to the pad ring.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[string match COVER* $type] || [string match *SPACER $type]
        || (!$signals && ![string match PAD* $type])} {
      lappend physical [$master getName]
    }
  }
}
puts "views: left out of the netlists: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_NETLIST_FILE)

# ===========================================================================
# Parasitics
# ===========================================================================
# The bond pads are taken out of this session's copy before extraction, so
# that the parasitics name only instances of the netlist. Their pins add no
# capacitance.
set bond_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    odb::dbInst_destroy $inst
    incr bond_pads
  }
}
puts "views: $bond_pads bond pads left out of the extraction"

# The kit's rules hold one process corner, so every corner gets the same
# nominal extraction. Rules with more models would need a corner each.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel [0-9]+} [read $rules]]
close $rules
if {$models != 1} {
  error "views: $models models in $::env(RCX_RULES), one expected"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  write_spef [file join $::env(VIEWS_DIR) afc_chip_$corner.spef]
}
