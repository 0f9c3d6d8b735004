# ---------------------------------------------------------------------------
# version_straps.tcl : Metal2 strap geometry of the version bits
# ---------------------------------------------------------------------------

# Returns one entry per version bit: bit, net, strap column, tie output
# pin box and partner output pin box, all in database units. The column is
# the Metal2 track that crosses both output pins.
proc version_straps {block} {
  set tech  [[ord::get_db] getTech]
  set metal [$tech findLayer Metal2]
  set grid  [$block findTrackGrid $metal]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "version straps: no single Metal2 track pattern"
  }
  lassign [$grid getGridPatternX 0] track_origin track_count track_pitch

  set ties_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_csr\.g_version\\?\[(\d+)\\?\]\.u_tie\.} [$inst getName] -> bit]} {
      dict lappend ties_of $bit $inst
    }
  }

  set straps {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set ties [expr {[dict exists $ties_of $bit] ? [dict get $ties_of $bit] : {}}]
    set partner [$block findInst "u_core.u_csr.g_version\\\[$bit\\\].u_partner"]
    if {[llength $ties] != 1 || $partner eq "NULL"} {
      error "version straps: bit $bit has [llength $ties] tie cells and [expr {$partner eq "NULL" ? "no" : "a"}] partner"
    }

    set pins {}
    set nets {}
    foreach inst [list [lindex $ties 0] $partner] {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq ""} {
        error "version straps: [$inst getName] has no output pin"
      }
      set box [$output getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend nets [$output getNet]
    }
    lassign $pins tie_pin partner_pin
    lassign $nets net partner_net
    if {$net eq "NULL" || $partner_net ne "NULL"} {
      error "version straps: bit $bit needs a driven tie output and an open partner output"
    }

    # Track inside both pins, clear of their edges by half a wire
    set half [expr {[$metal getWidth] / 2}]
    set left  [expr {max([lindex $tie_pin 0], [lindex $partner_pin 0]) + $half}]
    set right [expr {min([lindex $tie_pin 2], [lindex $partner_pin 2]) - $half}]
    set track [expr {$track_origin + int(ceil(double($left - $track_origin) / $track_pitch)) * $track_pitch}]
    if {$track > $right} {
      error "version straps: the output pins of bit $bit share no Metal2 track"
    }
    lappend straps [list $bit $net $track $tie_pin $partner_pin]
  }
  return $straps
}
