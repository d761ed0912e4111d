# Left alone, the router leaves the 0.38 um met4 pins on the SRAM's long sides
# along the macro edge in met4, which shorts the next pin or comes too close to
# the macro's obstruction. A met4 blockage outside each long side, open around
# every connected pin, leaves a via3 in the pin as the only way in. The
# blockages stand for no metal and are removed before the database is written.
proc edge_fences {} {
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer met4]
  set dbu [$block getDbUnitsPerMicron]
  set fence_width [expr {round($::env(EDGE_FENCE_WIDTH) * $dbu)}]
  set fence_gap [expr {round($::env(EDGE_FENCE_GAP) * $dbu)}]
  set fences {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      set pins 0
      set gaps {}
      foreach iterm [$inst getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {[$layer getName] ne "met4" || [$rect dx] <= [$rect dy]} continue
          if {[$rect xMin] != $edge && [$rect xMax] != $edge} continue
          incr pins
          if {[$iterm getNet] eq "NULL"} continue
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          lappend gaps [list [expr {$centre - $fence_gap}] [expr {$centre + $fence_gap}]]
        }
      }
      if {!$pins} continue
      if {$edge == [$box xMin]} {
        set x0 [expr {$edge - $fence_width}]
        set x1 $edge
      } else {
        set x0 $edge
        set x1 [expr {$edge + $fence_width}]
      }
      set y [$box yMin]
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low > $y} {
          lappend fences [odb::dbObstruction_create $block $met4 $x0 $y $x1 $low]
        }
        set y [expr {max($y, $high)}]
      }
      if {$y < [$box yMax]} {
        lappend fences [odb::dbObstruction_create $block $met4 $x0 $y $x1 [$box yMax]]
      }
    }
  }
  puts "[llength $fences] met4 fences along the macro edges"
  return $fences
}
