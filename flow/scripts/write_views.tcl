# ---------------------------------------------------------------------------
# write_views.tcl : abstract and netlists of the die
# ---------------------------------------------------------------------------

read_db $::env(ODB_FILE)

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
