# ---------------------------------------------------------------------------
# place_spares.tcl : buffers and ties grouped, spare clusters by unit
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow scripts group_buffers.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

source [file join [file dirname [info script]] place_tie_groups.tcl]

# ===========================================================================
# Cluster contents
# ===========================================================================
# The kit's fanout limit of 8 binds tie cells too. The 18 inputs need three
# tie cells, and the flip-flop has a tie-low cell of its own, so that a fix
# that clocks it leaves the other spares' ties alone.
set spare_cells {
  flop          sg13g2_sdfrbp_1
  mux2          sg13g2_mux2_1
  xor2          sg13g2_xor2_1
  buf4          sg13g2_buf_4
  buf2          sg13g2_buf_2
  nand2         sg13g2_nand2_1
  nor2          sg13g2_nor2_1
  inv2          sg13g2_inv_2
  inv1          sg13g2_inv_1
  tie_high      sg13g2_tiehi
  tie_low       sg13g2_tielo
  tie_low_flop  sg13g2_tielo
}

# Inputs on each tie net; the flip-flop's reset is held inactive
set tie_loads {
  tie_high      {flop RESET_B nand2 A nand2 B inv1 A inv2 A buf2 A buf4 A}
  tie_low       {nor2 A nor2 B mux2 A0 mux2 A1 mux2 S xor2 A xor2 B}
  tie_low_flop  {flop CLK flop D flop SCD flop SCE}
}
set tie_output {tie_high L_HI tie_low L_LO tie_low_flop L_LO}

# ===========================================================================
# Clusters
# ===========================================================================
# One cluster for each unit with logic of its own, each lane in its channel,
# and two more beside the SPI read word and the register file's port
# registers, where a later fix of the register map would land. A unit is
# found by the cells that keep its path, which are all cells of the kept
# modules and the registers of the others. Brackets of the lane index are
# written as parentheses, as the names are matched with them so mapped.
set clusters {
  csr         {u_core.u_csr.*}
  sequencer   {u_core.u_sequencer.*}
  step        {u_core.u_step_unit.*}
  howl        {u_core.u_howl_detect.*}
  notch       {u_core.u_notch_bank.*}
  shifter     {u_core.u_shifter.*}
  history     {u_core.u_history.*}
  tdm         {u_core.u_tdm_if.*}
  spi         {u_core.u_spi_if.*}
  spi_read    {u_core.u_spi_if.reply_q*}
  csr_port    {u_core.u_spi_if.access_addr_q* u_core.u_spi_if.write_data_q*
               u_core.u_spi_if.write_valid_q* u_core.u_spi_if.read_valid_q*}
  lane0       {u_core.g_lane(0).*}
  lane1       {u_core.g_lane(1).*}
  lane2       {u_core.g_lane(2).*}
  lane3       {u_core.g_lane(3).*}
}

# Placed core cells by cluster
set members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set name [string map {\\ {} [ ( ] )} [$inst getName]]
  foreach {cluster patterns} $clusters {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend members $cluster $inst
        break
      }
    }
  }
}

# Placed cell nearest the centroid of a list of cells, and its group
proc cluster_site {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centroid_x [expr {$sum_x / [llength $cells]}]
  set centroid_y [expr {$sum_y / [llength $cells]}]
  set best_distance Inf
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  lassign [$best getLocation] x y
  list $x $y [$best getGroup]
}

set total_cells 0
set total_area  0
foreach {cluster patterns} $clusters {
  if {![dict exists $members $cluster]} {
    error "no placed cell for the $cluster spares"
  }
  lassign [cluster_site [dict get $members $cluster]] x y group

  # The cells stand side by side from the chosen cell on, and the detailed
  # placement that follows legalizes them. A cluster at a cell held to a
  # region joins that region, because the legalizer keeps every other cell
  # out of it. Cell names carry an index, because a tie cell named like its
  # net (spare_csr_port_tie_high) stopped the netlist reader of sign-off's
  # IR check (run Q11).
  set created [dict create]
  set area 0
  set index 0
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name in the libraries"
    }
    set name spare_${cluster}_${index}_${kind}
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "instance $name exists already"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + [$master getArea]}]
    dict set created $kind $inst
    incr index
  }

  dict for {tie loads} $tie_loads {
    set net [odb::dbNet_create $block spare_${cluster}_${tie}]
    [[dict get $created $tie] findITerm [dict get $tie_output $tie]] connect $net
    foreach {kind pin} $loads {
      [[dict get $created $kind] findITerm $pin] connect $net
    }
  }

  # Every spare but the flip-flop is kept from resizing and removal. A
  # dont_touch flip-flop stops the clock tree builder.
  dict for {kind inst} $created {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  lassign [[dict get $created flop] getLocation] fx fy
  puts [format "Spares %-10s %2d cells %6.1f um2 at %7.1f %7.1f um%s" $cluster [dict size $created] \
    [expr {double($area) / $dbu / $dbu}] [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] \
    [expr {$group ne "NULL" ? " in region [$group getName]" : ""}]]
  incr total_cells [dict size $created]
  set total_area [expr {$total_area + $area}]
}

global_connect

set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Spares total: %d clusters, %d cells, %.1f um2, %.3f%% of the core area" \
  [expr {[llength $clusters] / 2}] $total_cells [expr {double($total_area) / $dbu / $dbu}] \
  [expr {100.0 * $total_area / $core_area}]]
