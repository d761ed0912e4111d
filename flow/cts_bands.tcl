# A band has no met4, so a trunk cell inside one cannot reach its met3-met4
# net. Such cells are moved beside the band, spread over up to 60 um in their
# old order, and the caller legalizes.
proc clock_cells_out_of_bands {{lock 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set gap [expr {10 * [$site getWidth]}]
  set strip [expr {60 * $dbu}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met4"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $bands]} {
    utl::error FLW 13 "no met4 band obstructions found"
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set core [$block getCoreArea]
  set moved 0
  set seen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock]
          || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL"))} {
        set trunk 0
        break
      }
      lappend cells $inst
    }
    if {!$trunk} continue
    foreach inst $cells {
      if {[dict exists $seen $inst] || [$inst isFixed]} continue
      dict set seen $inst 1
      if {$lock} {
        $inst setPlacementStatus FIRM
        continue
      }
      set box [$inst getBBox]
      foreach band $bands {
        lassign $band left right
        # The free width beside the band at this height, up to the next band,
        # macro or core edge, decides the side.
        set west_end [$core xMin]
        set east_end [$core xMax]
        foreach other [concat $bands [lmap macro $macros {
            if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} continue
            list [$macro xMin] [$macro xMax]}]] {
          lassign $other x0 x1
          if {$x1 <= $left} { set west_end [expr {max($west_end, $x1)}] }
          if {$x0 >= $right} { set east_end [expr {min($east_end, $x0)}] }
        }
        # A narrow channel between the band and a macro counts as part of the
        # band when the far side is wide: a trunk net from the channel to the
        # far side would cross the band with a vertical step, and global
        # route puts such steps on met4 inside the band.
        set narrow [expr {80 * $dbu}]
        set zone_left $left
        set zone_right $right
        if {$left - $west_end < $narrow && $east_end - $right >= $narrow} { set zone_left $west_end }
        if {$east_end - $right < $narrow && $left - $west_end >= $narrow} { set zone_right $east_end }
        if {[$box xMax] <= $zone_left || [$box xMin] >= $zone_right} continue
        set width [$box getDX]
        set depth [expr {max(0.0, min(1.0, double([$box xMin] - $left) / ($right - $left)))}]
        if {$east_end - $right > $left - $west_end} {
          set room [expr {min($strip, $east_end - $right - 2 * $gap - $width)}]
          set x [expr {$right + $gap + int((1.0 - $depth) * max($room, 0))}]
        } else {
          set room [expr {min($strip, $left - $west_end - 2 * $gap - $width)}]
          set x [expr {$left - $gap - $width - int($depth * max($room, 0))}]
        }
        $inst setLocation $x [$box yMin]
        incr moved
        break
      }
    }
  }
  puts "$moved clock trunk cells moved out of the met4 bands"
  return $moved
}

# The legalizer pushes some moved cells back over a band edge, so the move is
# repeated until none is left, and the trunk cells are then held FIRM so that
# later legalization leaves them in place.
proc keep_clock_cells_out_of_bands {} {
  for {set round 0} {$round < 5} {incr round} {
    if {![clock_cells_out_of_bands]} break
    detailed_placement
  }
  if {$round == 5} {
    utl::warn FLW 14 "clock trunk cells still inside the met4 bands after five rounds"
  }
  clock_cells_out_of_bands 1
}
