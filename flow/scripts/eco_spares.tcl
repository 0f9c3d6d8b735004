# ---------------------------------------------------------------------------
# eco_spares.tcl : spare cell clusters for metal-only fixes
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ===========================================================================
# Cluster contents
# ===========================================================================
# The kit's fanout limit of 8 binds tie cells too. The 18 inputs need three
# tie cells, and the flip-flop has a tie-low cell of its own, so that a fix
# that clocks it leaves the other spares' ties alone.
set spare_cells {
  flop   sg13g2_sdfrbp_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  buf4   sg13g2_buf_4
  buf2   sg13g2_buf_2
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  inv2   sg13g2_inv_2
  inv1   sg13g2_inv_1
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
# Fillers
# ===========================================================================
# The routed design is filled. Fillers are removed so that their sites are
# free for the spares, and the flow inserts them again after legalization.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}
puts "Spares: $fillers filler cells removed"

# ===========================================================================
# Units
# ===========================================================================
# One cluster for each unit with logic of its own: every lane, and the
# control and forward path units. The history control is served by the CSR
# cluster beside it. A cluster whose unit is held to a region joins it,
# because the legalizer keeps every other cell out of a region.
set units {
  u_csr         csr       {}
  u_sequencer   sequencer {}
  u_step_unit   step      {}
  u_howl_detect howl      {}
  u_tdm_if      tdm       tdm_if
  u_spi_if      spi       spi_if
  u_notch_bank  notch     {}
  u_shifter     shifter   {}
}

set cluster_of [dict create]
foreach {unit cluster region} $units {
  dict set cluster_of $unit $cluster
}

# Placed cells of each unit, and every placed cell by row
set members [dict create]
set ::spare_occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]

  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.g_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend members lane$lane $inst
  } elseif {[regexp {^u_core\.(u_[a-z_]+)\.} $name -> unit]
             && [dict exists $cluster_of $unit]} {
    dict lappend members [dict get $cluster_of $unit] $inst
  }
}

set clusters {}
foreach {unit cluster region} $units {
  if {![dict exists $members $cluster]} {
    error "no placed cell of u_core.$unit"
  }
  lappend clusters $cluster $region
}
set lanes [lsort [lsearch -all -inline -glob [dict keys $members] lane*]]
if {![llength $lanes]} {
  error "no placed cell of a lane"
}
foreach lane $lanes {
  lappend clusters $lane {}
}

# ===========================================================================
# Free sites
# ===========================================================================
set ::spare_row_list {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [[$row getSite] getWidth] [$row getOrient]]
}

set ::spare_region_boxes [dict create]
foreach region [$block getRegions] {
  dict set ::spare_region_boxes [$region getName] [lmap box [$region getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# Free stretches of a row from xlo to xhi, clear of cells and of every
# region but the one that the cluster joins
proc free_stretches {row_y xlo xhi ytop joined} {
  set taken [expr {[dict exists $::spare_occupied $row_y] ? [dict get $::spare_occupied $row_y] : {}}]
  dict for {name boxes} $::spare_region_boxes {
    if {$name eq $joined} {
      continue
    }
    foreach box $boxes {
      lassign $box rx0 ry0 rx1 ry1
      if {$ry0 < $ytop && $ry1 > $row_y} {
        lappend taken [list $rx0 $rx1]
      }
    }
  }
  set stretches {}
  set x $xlo
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x1 <= $x} {
      continue
    }
    if {$x0 >= $xhi} {
      break
    }
    if {$x0 > $x} {
      lappend stretches [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $xhi} {
    lappend stretches [list $x $xhi]
  }
  return $stretches
}

# Nearest legal spot for a cell of the given width to a target point,
# searched in rows within reach of it. A gap of exactly one site is never
# left beside the cell.
proc nearest_spot {width target_x target_y reach joined} {
  set best {}
  set best_cost Inf
  foreach row $::spare_row_list {
    lassign $row row_x0 row_y row_x1 row_ytop site orient
    set centre_y [expr {($row_y + $row_ytop) / 2}]
    if {abs($centre_y - $target_y) > $reach || $row_x1 - $row_x0 < $width} {
      continue
    }
    foreach stretch [free_stretches $row_y $row_x0 $row_x1 $row_ytop $joined] {
      lassign $stretch lo hi
      set lo [expr {$row_x0 + (($lo - $row_x0 + $site - 1) / $site) * $site}]
      set hi [expr {$row_x0 + (($hi - $row_x0) / $site) * $site}]
      if {$hi - $lo < $width || $hi - $lo == $width + $site} {
        continue
      }
      set x [expr {$row_x0 + round(double($target_x - $width / 2 - $row_x0) / $site) * $site}]
      set x [expr {min(max($x, $lo), $hi - $width)}]
      if {$x - $lo == $site} {
        set x $lo
      }
      if {$hi - $x - $width == $site} {
        set x [expr {$hi - $width}]
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $row_y $orient]
      }
    }
  }
  return $best
}

# Placed cell of a unit nearest to the centroid of all its cells
proc unit_centre {cells} {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centroid_x [expr {$sum_x / [llength $cells]}]
  set centroid_y [expr {$sum_y / [llength $cells]}]
  set best_distance Inf
  foreach inst $cells {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centroid_x)
                        + abs(([$box yMin] + [$box yMax]) / 2.0 - $centroid_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centre
}

# ===========================================================================
# Clusters
# ===========================================================================
set ::eco_new_instances {}
set total_cells 0
set total_area  0

foreach {cluster joined} $clusters {
  if {$joined ne "" && ![dict exists $::spare_region_boxes $joined]} {
    error "no region $joined for the $cluster spares"
  }
  lassign [unit_centre [dict get $members $cluster]] unit_x unit_y
  set target_x $unit_x
  set target_y $unit_y

  # Cells, largest first, at the nearest free sites. The rest gather round
  # the flip-flop, so that a region band across the unit centre does not
  # split the cluster.
  set created [dict create]
  set index 0
  set area 0
  set bounds [list Inf Inf -Inf -Inf]
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name in the libraries"
    }
    set spot {}
    for {set reach [expr {20 * $row_height}]} {$reach <= 320 * $row_height} {set reach [expr {$reach * 2}]} {
      set spot [nearest_spot [$master getWidth] $target_x $target_y $reach $joined]
      if {[llength $spot]} {
        break
      }
    }
    if {![llength $spot]} {
      error "no free site for spare $kind of $cluster"
    }
    lassign $spot x y orient

    set name spare_${cluster}_${index}_${kind}
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "instance $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$joined ne ""} {
      [$block findGroup $joined] addInst $inst
    }
    dict lappend ::spare_occupied $y [list $x [expr {$x + [$master getWidth]}]]
    dict set created $kind $inst
    lappend ::eco_new_instances $name

    set box [$inst getBBox]
    if {$index == 0} {
      set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set bounds [list [expr {min([lindex $bounds 0], [$box xMin])}] [expr {min([lindex $bounds 1], [$box yMin])}] \
                     [expr {max([lindex $bounds 2], [$box xMax])}] [expr {max([lindex $bounds 3], [$box yMax])}]]
    set area [expr {$area + [$master getArea]}]
    incr index
  }

  # Tie nets
  dict for {tie loads} $tie_loads {
    set net [odb::dbNet_create $block spare_${cluster}_${tie}]
    [[dict get $created $tie] findITerm [dict get $tie_output $tie]] connect $net
    foreach {kind pin} $loads {
      [[dict get $created $kind] findITerm $pin] connect $net
    }
  }

  # Wired spares are kept from resizing and removal. The flip-flop is not,
  # because a dont_touch flip-flop stops the clock tree builder.
  set kept {}
  dict for {kind inst} $created {
    if {$kind ne "flop"} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch $kept

  lassign $bounds x0 y0 x1 y1
  puts [format "Spares %-9s %2d cells  %6.1f um2  at %7.1f %7.1f um  spread %5.1f x %5.1f um  unit centre %7.1f %7.1f um" \
    $cluster [dict size $created] [expr {double($area) / $dbu / $dbu}] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($unit_x) / $dbu}] [expr {double($unit_y) / $dbu}]]
  incr total_cells [dict size $created]
  set total_area [expr {$total_area + $area}]
}

global_connect

set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Spares total: %d clusters, %d cells, %.1f um2, %.3f%% of the core area" \
  [expr {[llength $clusters] / 2}] $total_cells [expr {double($total_area) / $dbu / $dbu}] \
  [expr {100.0 * $total_area / $core_area}]]
