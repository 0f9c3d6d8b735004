# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains and scan_en tree by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_count 4
set and_master  [$db findMaster sg13g2_and2_1]

proc pad_pin_net {wrapper pin} {
  set inst [[ord::get_db_block] findInst u_pad_${wrapper}.u_cell]
  if {$inst eq "NULL"} {
    error "no pad cell u_pad_${wrapper}.u_cell"
  }
  return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ===========================================================================
# Clock of each flip-flop
# ===========================================================================
# The clock pin is traced back to its pad through buffers, inverters, clock
# gates and the test clock multiplexers. In shift mode the multiplexers pass
# the core clock (A1), so the count of inverters on that path gives the
# shift edge, and the functional input (A0) gives the domain.
proc clock_trace {net select} {
  set inverted 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        return [list [string map {u_pad_ "" .u_cell ""} [$inst getName]] $inverted]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set input A
      }
      sg13g2_buf_* {
        set input A
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set input CLK
      }
      sg13g2_mux2_* {
        set input $select
      }
      default {
        error "clock of [$inst getName] passes $master, which the trace does not know"
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
}

set flops {}
set edge_of   [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_trace $clock_net A1] shift_source inverted
  lassign [clock_trace $clock_net A0] domain
  if {$shift_source ne "clk"} {
    error "[$inst getName] does not shift on clk but on $shift_source"
  }
  dict set edge_of   $inst [expr {$inverted ? "fall" : "rise"}]
  dict set domain_of $inst $domain
  lappend flops $inst
}

set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flip-flops"
}

# ===========================================================================
# Chains by location
# ===========================================================================
# The scan pads stand on the east side, chain 0 southmost. Each chain takes
# a band of the core clock flip-flops by height. The TDM and SPI domains each
# head a chain of their own, the one whose band holds most of their
# flip-flops, so that a chain leaves its head domain for clk once and the
# functional constraints bound just these two links. Within a head domain
# the falling-edge flip-flops come first, because a falling edge at the
# scan-out end would copy its rising-edge neighbour in the same cycle.
set members [dict create]
foreach inst $flops {
  dict lappend members [dict get $domain_of $inst] [list $inst {*}[centre $inst]]
}
set core_clock [lsort -integer -index 2 [dict get $members clk]]
foreach item $core_clock {
  if {[dict get $edge_of [lindex $item 0]] eq "fall"} {
    error "[[lindex $item 0] getName] shifts on the falling edge of clk"
  }
}

# Lengths differ by one at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Band edges of the whole population give each head domain its chain
set by_height [lsort -integer [lmap inst $flops {lindex [centre $inst] 1}]]
set edges {}
set count 0
foreach length [lrange $lengths 0 end-1] {
  incr count $length
  lappend edges [lindex $by_height $count]
}
set head_of [dict create]
foreach domain [lsort [dict keys $members]] {
  if {$domain eq "clk"} {
    continue
  }
  set votes [lrepeat $chain_count 0]
  foreach item [dict get $members $domain] {
    set band 0
    foreach edge $edges {
      if {[lindex $item 2] >= $edge} {
        incr band
      }
    }
    lset votes $band [expr {[lindex $votes $band] + 1}]
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap chain [lsearch -all $votes *] {list $chain [lindex $votes $chain]}]]
  foreach pick $ranked {
    set chain [lindex $pick 0]
    if {$chain ni [dict values $head_of]} {
      dict set head_of $domain $chain
      break
    }
  }
}

# A chain that no domain heads starts with one falling-edge flip-flop of the
# TDM domain, the one nearest its scan input pad. The scan input is then
# captured half a cycle after the tester launches it and needs no hold delay
# on its pad net, which the functional bound of 9.7 ns on scan_in would not
# leave room for.
set borrowed [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain in [dict values $head_of]} {
    continue
  }
  lassign [centre [$block findInst u_pad_scan_in_${chain}.u_cell]] pad_x pad_y
  set best {}
  set best_distance inf
  foreach item [dict get $members tdm_bclk] {
    if {[dict get $edge_of [lindex $item 0]] ne "fall"} {
      continue
    }
    set distance [expr {abs([lindex $item 1] - $pad_x) + abs([lindex $item 2] - $pad_y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no falling-edge flip-flop of the TDM domain is left to head chain $chain"
  }
  dict set borrowed $chain [lindex $best 0]
  dict set members tdm_bclk [lsearch -all -inline -not -exact [dict get $members tdm_bclk] $best]
}

# Column snake over a list of {inst x y}, west to east or east to west,
# with columns about two flip-flop pitches wide
proc snake {items westward} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1, int(2 * sqrt(double($width) * $height / [llength $items])))}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach item $items {
    set index [expr {([lindex $item 1] - $x0) / $column}]
    set along [lindex $item 2]
    if {$index % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list [expr {$westward ? -$index : $index}] $along [lindex $item 0]]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Nearest-neighbour walk from a point over a list of {inst x y}
proc walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] inst x y
    lappend order $inst
    set items [lreplace $items $best $best]
  }
  return $order
}

# Head of each chain, then its share of the core clock flip-flops by height,
# the north half westward and the south half eastward
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [centre [$block findInst u_pad_scan_in_${chain}.u_cell]] pad_x pad_y
  set order {}
  if {[dict exists $borrowed $chain]} {
    lappend order [dict get $borrowed $chain]
  }
  dict for {domain head} $head_of {
    if {$head != $chain} {
      continue
    }
    foreach edge {fall rise} {
      set items [lmap item [dict get $members $domain] {
        expr {[dict get $edge_of [lindex $item 0]] eq $edge ? $item : [continue]}
      }]
      lappend order {*}[walk $items $pad_x $pad_y]
    }
  }

  set share [expr {[lindex $lengths $chain] - [llength $order]}]
  set band [lrange $core_clock $start [expr {$start + $share - 1}]]
  incr start $share
  set middle [lindex $band [expr {[llength $band] / 2}] 2]
  set north [lmap item $band {expr {[lindex $item 2] >= $middle ? $item : [continue]}}]
  set south [lmap item $band {expr {[lindex $item 2] <  $middle ? $item : [continue]}}]
  lappend order {*}[snake $north 1] {*}[snake $south 0]

  # The chain must not end on the first stage of a synchronizer, because the
  # scan output would then be a second load on a metastable node.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ([string match *.stage1_q* [[lindex $order $last] getName]]
                        || [dict get $edge_of [lindex $order $last]] ne "rise")} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no rising-edge flip-flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}
if {$start != [llength $core_clock]} {
  error "the chains hold $start of [llength $core_clock] core clock flip-flops"
}

# ===========================================================================
# Stitching
# ===========================================================================
# Each scan data pin leaves its own output, to which the swap tied it, and
# takes the output of the flip-flop ahead of it in the chain.
set test_mode [pad_pin_net test_mode p2c]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [pad_pin_net scan_in_$chain p2c]
  foreach inst [lindex $chains $chain] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties the scan output low, with a tie cell at the pad. It is
  # replaced by an AND of the chain's last output with test_mode, so that the
  # pad stays low in functional mode.
  set pad_input [[$block findInst u_pad_scan_out_${chain}.u_cell] findITerm c2p]
  set tie_net [$pad_input getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $pad_input disconnect
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  $pad_input connect $gated
  lassign [centre [$pad_input getInst]] pad_x pad_y
  $gate setLocation [expr {[$core xMax] - 20 * $dbu}] $pad_y
  $gate setPlacementStatus PLACED
}

# ===========================================================================
# Scan enable tree
# ===========================================================================
# Placement buffers the scan enable for timing as a deep chain. It is
# replaced by a tree of buffers built by recursive bisection, at most eight
# loads a net, so that every scan enable pin sees the pad within a few
# stages and the same polarity.
set scan_enable [pad_pin_net scan_en p2c]
set sinks {}
set old_cells {}
set pending [list $scan_enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend old_cells $inst
      lappend pending [[$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend sinks $iterm
    } else {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && $net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
}

# Groups of at most eight by halving along the longer side
proc bisect {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}

# Each item is {pin x y}; a level drives its groups from new buffers at the
# groups' centres until eight or fewer remain for the pad.
set level 0
set items [lmap iterm $sinks {list $iterm {*}[centre [$iterm getInst]]}]
set buffers 0
while {[llength $items] > 8} {
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next {}
  foreach group [bisect $items] {
    set name scan_en_tree_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      [lindex $item 0] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
global_connect
puts "Scan enable: [llength $old_cells] placement buffers replaced by $buffers buffers in $level levels for [llength $sinks] pins"

# ===========================================================================
# Report and chain file
# ===========================================================================
# One line a chain, from scan_in to scan_out: each flip-flop by its name in
# the netlist, with the clock edge on which it shifts.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set changes 0
  set falling 0
  set previous ""
  foreach inst $order {
    set clock "[dict get $domain_of $inst]/[dict get $edge_of $inst]"
    if {$previous ne "" && $clock ne $previous} {
      incr changes
    }
    if {[dict get $edge_of $inst] eq "fall"} {
      incr falling
    }
    set previous $clock
  }
  puts $handle [join [concat "scan_in\[$chain\]" \
    [lmap inst $order {format "%s:%s" [string map {\\ {}} [$inst getName]] [dict get $edge_of $inst]}] \
    "scan_out\[$chain\]"]]
  puts [format "Scan chain %d: %d flip-flops, %d falling-edge at the scan-in end, %d clock changes, ends on %s" \
    $chain [llength $order] $falling $changes [[lindex $order end] getName]]
}
close $handle
puts "Scan chains written to $chain_file"
