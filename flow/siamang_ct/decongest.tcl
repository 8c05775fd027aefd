# Move the cells at a routed top's last routing violations

# top-route-07 ended its detailed route with 43 violations, all at x 109.0
# to 112.3 um and y 94.5 to 108.9 um. There the rows between the return
# buffer fence (east edge x 107.6 um) and partition 0 (x 120 um) are 80 to
# 97% full (cell area in 1 um columns, y 90 to 112 um, read from the routed
# database), and the router worked that patch alone for its last ten
# passes without clearing it.
#
# The band is too full for padding alone to spread it: padding the 766
# logic cells of the patch by one site on each side moved them by 2.8 um on
# average and up to 13.6 um. So only the cells on the nets of the router's
# own violation report are padded, by one site on each side, and legalized
# again, which changes the pin positions the router was stuck on while
# leaving the rest of the band in place. Registers, clock gates and every
# cell on a clock net stay where they are, so no clock wire changes. The
# procedure returns the cells that it unlocked; the caller legalizes them
# with the other cells locked, removes the padding and reroutes their nets.
#
# Fixing the band's fill itself belongs to placement.

# The violations of a detailed router report: a list of {nets x1 y1 x2 y2}
# in um, with the supply nets left out
proc read_violations {report} {
  if {![file exists $report]} {
    error "decongest: violation report $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set violations {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
    lappend violations [list $nets $x1 $y1 $x2 $y2]
  }
  set expected [regexp -all {violation type:} $text]
  if {[llength $violations] != $expected} {
    error "decongest: [llength $violations] of $expected violations in $report parsed"
  }
  puts "decongest: $expected violations read from $report"
  return $violations
}

# Pad and unlock the logic cells on the violations' nets that lie within
# reach (um) of a violation
proc decongest_patch {violations reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set nets {}
  foreach violation $violations {
    lassign $violation names x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
    foreach name $names {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  set cells {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # The database keeps bus brackets in names escaped
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "decongest: net $name not found"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set cell [$master getName]
      if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ICG* $cell]} continue
      set ibox [$inst getBBox]
      set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
      set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      set near 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$cx >= $bx1 && $cx <= $bx2 && $cy >= $by1 && $cy <= $by2} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set on_clock 0
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "CLOCK"} {
          set on_clock 1
          break
        }
      }
      if {$on_clock} continue
      dpl::set_padding_inst $inst 1 1
      lappend cells $inst
    }
  }
  puts "decongest: [llength $nets] signal nets at the violations, [llength $cells] of their cells padded and unlocked"
  return $cells
}

proc decongest_unpad {cells} {
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
}
