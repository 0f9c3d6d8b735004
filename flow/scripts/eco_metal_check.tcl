# ---------------------------------------------------------------------------
# eco_metal_check.tcl : design rules around the rerouted nets
# ---------------------------------------------------------------------------
# The scratch session sees held wiring as special shapes, against which the
# router checks less than the sign-off check does. The spliced layout is
# checked here with every net in its own form, in a box around each
# rerouted net, and each violation that names one of them is written out
# as an area for the next routing round to keep clear.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

set touched [dict create]
foreach line [split [string trim [read [open $::env(TOUCHED_NETS)]]] "\n"] {
  dict set touched [string trim $line] 1
}

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set found 0
set out [open $::env(BLOCKAGES) a]
set checked 0
foreach net [$block getNets] {
  if {![dict exists $touched [string map {\\ {}} [$net getName]]]} {
    continue
  }
  incr checked
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set report $::env(REPORTS_DIR)/6m_2_check.rpt
  drt::check_drc -output_file $report -box $area
  set sources {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    set ours 0
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> net] && [dict exists $touched [string map {\\ {}} $net]]} {
        set ours 1
      }
    }
    if {$ours} {
      set dbu [$block getDbUnitsPerMicron]
      puts $out [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                             [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      puts "metal ECO check: $layer ($x1 $y1) ($x2 $y2): [string trim $sources]"
      incr found
    }
  }
}
close $out
if {$checked != [dict size $touched]} {
  error "metal ECO check: $checked of [dict size $touched] rerouted nets found"
}
puts "metal ECO check: $found violations name a rerouted net"
