# ---------------------------------------------------------------------------
# check_scan_enable.tcl : scan enables traced back to the scan_en pad
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set source_inst $::env(SOURCE_INST)
set source_pin  $::env(SOURCE_PIN)

# ===========================================================================
# Trace
# ===========================================================================
# From a scan enable pin, follow the driver of each net back through
# buffers, the hold repair's delay cells and inverters. The trace must end on
# the pad's core-side output through an even number of inverters, because
# timing repair may rebuffer the scan enable tree with inverter pairs.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc traced {iterm} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $::source_inst && [[$driver getMTerm] getName] eq $::source_pin} {
      if {$inversions % 2} {
        return "reaches the pad through $inversions inverters"
      }
      return ""
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return "driven by [$inst getName] ($master)"
    }
    set iterm [$inst findITerm A]
  }
  return "over 64 buffers and inverters"
}

# ===========================================================================
# Scan flip-flops
# ===========================================================================
# A spare flip-flop has its scan enable and scan data on tie cells, so its
# scan data pin is never selected and carries no path.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  return [[[$driver getInst] getMaster] getName]
}

set checked 0
set held 0
set faults {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} {
    continue
  }
  incr checked
  if {[tied $enable] eq "sg13g2_tielo" && [string match sg13g2_tie* [tied $data]]} {
    incr held
    continue
  }
  set fault [traced $enable]
  if {$fault ne ""} {
    lappend faults "[$inst getName]/SCE: $fault"
  }
}

foreach fault [lrange $faults 0 9] {
  puts "FAIL: $fault"
}
if {$checked == 0} {
  puts "FAIL: no scan flip-flop in $::env(DEF_FILE)"
  lappend faults "none"
}
puts [format "scan enable check: %s (%d scan flip-flops, %d spares with both scan pins tied, %d not driven from %s/%s through buffers and inverter pairs)" \
  [expr {[llength $faults] ? "FAIL" : "PASS"}] $checked $held [llength $faults] $source_inst $source_pin]
