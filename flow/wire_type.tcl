# WIRE TYPE
# The detailed router holds a net fixed when the first path of its wire is
# FIXED: it neither rips that wire up nor writes it back. set_wire_type lays
# a net's wire again op by op with every path of the given type, and compares
# the raw op streams, so that only the type bits of the path ops may differ.
namespace eval wire_type {
  variable opcode_mask 0x1F
  variable rect_op 0x0E
  # path, short, junction and virtual wire ops carry the wire type
  variable path_ops {0 1 2 13}
}

proc wire_type::raw {wire} {
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend ops [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $ops
}

# Equal but for the wire type bits of path ops.
proc wire_type::same_stream {before after} {
  variable opcode_mask
  variable path_ops
  if {[llength $before] != [llength $after]} {
    return 0
  }
  foreach old $before new $after {
    lassign $old old_op old_data
    lassign $new new_op new_data
    set code [expr {$old_op & $opcode_mask}]
    if {$old_data != $new_data || $code != ($new_op & $opcode_mask)
        || ($code ni $path_ops && $old_op != $new_op)} {
      return 0
    }
  }
  return 1
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set before [wire_type::raw $wire]
  # The decoder gives no rectangle to a script, so rectangles are read from
  # the raw stream in their order.
  set rects {}
  set index 0
  foreach op $before {
    if {([lindex $op 0] & $wire_type::opcode_mask) == $wire_type::rect_op} {
      lappend rects [lmap offset {0 1 2 3} {lindex $before [expr {$index + $offset}] 1}]
    }
    incr index
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  # A path that starts at a junction begins with the junction's point, which
  # the decoder gives as a point and newPath lays by itself.
  set junction ""
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$junction ne "" && $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend items [list start [$decoder getJunctionId] $junction]
      set junction ""
      continue
    }
    set junction ""
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend items [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION {
        set junction [$decoder getJunctionValue]
        lappend items [list junction $junction]
      } \
      $odb::dbWireDecoder_SHORT {
        set junction [$decoder getJunctionValue]
        lappend items [list short $junction [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_VWIRE {
        set junction [$decoder getJunctionValue]
        lappend items [list vwire $junction [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_POINT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
      $odb::dbWireDecoder_VIA { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] } \
      $odb::dbWireDecoder_RECT {
        lappend items [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } \
      $odb::dbWireDecoder_ITERM { lappend items [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend items [list bterm [$decoder getBTerm]] } \
      default { utl::error FLW 120 "[$net getName]: wire op $op is not handled" }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach item $items {
    set args [lrange $item 1 end]
    switch -- [lindex $item 0] {
      path { $encoder newPath [lindex $args 0] $type }
      junction { $encoder newPath [dict get $ids [lindex $args 0]] $type }
      short { $encoder newPathShort [dict get $ids [lindex $args 0]] [lindex $args 1] $type }
      vwire { $encoder newPathVirtualWire [dict get $ids [lindex $args 0]] [lindex $args 1] $type }
      point { dict set ids [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      start { dict set ids [lindex $args 0] [dict get $ids [lindex $args 1]] }
      tech_via { dict set ids [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      via { dict set ids [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end

  if {![wire_type::same_stream $before [wire_type::raw [$net getWire]]]} {
    utl::error FLW 121 "[$net getName]: wire laid again as $type differs from the routed one"
  }
  return 1
}

proc wire_type {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [$decoder getWireType]
}

proc set_wire_types {ids type} {
  set block [ord::get_db_block]
  set count 0
  foreach id $ids {
    incr count [set_wire_type [odb::dbNet_getNet $block $id] $type]
  }
  return $count
}

# The router reads the design once a session, and a later route in the same
# session still takes a net that was FIXED at the first one for fixed. So a
# FIXED net must keep its wire through repair_antennas, which takes the wire
# off each net that it gives a diode or a jumper: in a trial with FIXED
# trunks 50 of them so treated had no wire after the next route. FIXED nets
# are therefore made special around the repair, which then neither checks
# nor repairs them; they get their diodes when they are routed
# (flow/route_trunks.py).
proc fixed_net_ids {} {
  set ids {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [wire_type $net] eq "FIXED"} {
      lappend ids [$net getId]
    }
  }
  return $ids
}

# The repair reads the nets' guides into the global router, which takes no
# special net and crashed on the guides of one (GlobalRouter::mergeSegments,
# in an ECO trunk route trial with routed nets held FIXED), so the guides of
# the nets made special are set aside around it.
proc repair_antennas_beside_fixed {args} {
  set block [ord::get_db_block]
  set ids [fixed_net_ids]
  set guides {}
  foreach id $ids {
    set net [odb::dbNet_getNet $block $id]
    dict set guides $id [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]
    }]
    $net clearGuides
    $net setSpecial
  }
  set failed [catch {repair_antennas {*}$args} message]
  foreach id $ids {
    set net [odb::dbNet_getNet $block $id]
    $net clearSpecial
    foreach entry [dict get $guides $id] {
      lassign $entry layer via box congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  if {$failed} {
    error $message
  }
  puts "antennas: [llength $ids] FIXED nets left out of the repair"
}

# PIN ACCESS
# A routed database keeps the router's pin access: a pattern index on each
# instance and access points on the masters and the block. An ECO leaves its
# new and resized cells without one, and with FIXED nets in the design such
# a mixed set crashed the router's write-back (dbITerm::setAccessPoint, r19's
# first ECO round and a trunk route trial on its repaired database). The
# whole set is cleared, so that the router works out pin access for every
# instance as on a placed database; no shape changes.
proc reset_pin_access {} {
  set block [ord::get_db_block]
  set patterns {}
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    set master [$inst getMaster]
    if {$index >= 0 && (![dict exists $patterns $master] || [dict get $patterns $master] < $index)} {
      dict set patterns $master $index
    }
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master last} $patterns {
    for {set index 0} {$index <= $last} {incr index} {
      $master clearPinAccess $index
    }
  }
  set points [$block getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  puts "pin access: patterns of [dict size $patterns] masters and [llength $points] block access points cleared"
}
