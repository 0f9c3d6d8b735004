# ---------------------------------------------------------------------------
# scan_swap.tcl : every flip-flop replaced by its scan twin
# ---------------------------------------------------------------------------

# The swap runs on the database, before the power grid is built. Each scan
# flip-flop takes the enable from the scan_en pad and, until the chains are
# stitched by location, its own output as scan data.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ===========================================================================
# Scan enable
# ===========================================================================
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match u_pad_scan_en.* [$inst getName]]
      && [[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "no net leaves the scan_en pad"
}

# ===========================================================================
# Swap
# ===========================================================================
# The masters differ in pin count, so each flip-flop is built anew under its
# own name and takes over the connections of the old one.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}.unswapped"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  set data [[$twin findITerm Q] getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "${name}.scan_data"]
    [$twin findITerm Q] connect $data
  }
  [$twin findITerm SCD] connect $data
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops replaced by scan flip-flops"

# ===========================================================================
# Clock gates
# ===========================================================================
# Synthesis ties the test enable of the gates that it infers low. Each gate
# takes scan_en instead, and a tie cell left without a load goes.
set joined   0
set released {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie ne "NULL"} {
    lappend released $tie
  }
  incr joined
}

foreach net [lsort -unique $released] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set driver [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $joined clock gates take scan_en as test enable"

# Exceptions that named pins of the old cells went with them, so the
# constraints of the stage are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
