# Spare sites between held wires

# Sizes in dbu: half an M2 wire, half an access via's M2 and the M2 pitch
set site_half_wire 9
set site_half_via 14
set site_pitch 36

# Clearances in dbu, a little over the kit's M2 end-of-line rules: M2 on the track around an
# access via, M3 above and below a via up from M2, M2 on the track beside a cell's own M2,
# and M2 on the next tracks around a line end
set site_via_clearance 50
set site_exit_clearance 54
set site_metal_clearance 36
set site_end_clearance 45

proc site_list {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

# Return 1 if a box {x1 y1 x2 y2} overlaps any box of the list
proc site_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

proc site_shift {boxes dx dy} {
  return [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
  }]
}

# Index the rows, the spans that placed cells take (fillers aside), the M2 tracks inside a
# row, the M3 tracks, and the M2 and M3 shapes of every net by row
proc site_index {} {
  set tech [ord::get_db_tech]
  set ::site_row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set ::site_rows [dict create]
  set ::site_taken [dict create]
  set ::site_m2 [dict create]
  set ::site_m3 [dict create]
  set ::site_masters [dict create]

  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend ::site_rows [expr {[$box yMin] / $::site_row_height}] [list [$box xMin] [$box xMax] \
      [$box yMin] [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}] [[$row getSite] getWidth]]
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $::site_row_height}]} {$row * $::site_row_height < [$box yMax]} {incr row} {
      dict lappend ::site_taken $row [list [$box xMin] [$box xMax]]
    }
  }

  set ::site_tracks {}
  foreach track [[[block] findTrackGrid [$tech findLayer M2]] getGridY] {
    set offset [expr {$track % $::site_row_height}]
    if {$offset > $::site_half_wire && $offset < $::site_row_height - $::site_half_wire && $offset ni $::site_tracks} {
      lappend ::site_tracks $offset
    }
  }
  set m3_tracks [[[block] findTrackGrid [$tech findLayer M3]] getGridX]
  set ::site_m3_origin [lindex $m3_tracks 0]
  set ::site_m3_pitch [expr {[lindex $m3_tracks 1] - [lindex $m3_tracks 0]}]

  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        lappend boxes $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        lappend boxes $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach {layers box} $boxes {
      lassign $box x1 y1 x2 y2
      if {"M2" in $layers} {
        dict lappend ::site_m2 [expr {($y1 + $y2) / 2 / $::site_row_height}] $box
      }
      if {"M3" in $layers} {
        for {set row [expr {$y1 / $::site_row_height}]} {$row <= $y2 / $::site_row_height} {incr row} {
          dict lappend ::site_m3 $row $box
        }
      }
    }
  }
}

# Return a master's shapes in one orientation at the origin: all of its M2, and for each
# pin its M1, its M2 and the cell's other M2
proc site_master {master orient} {
  set key "[$master getName] $orient"
  if {[dict exists $::site_masters $key]} {
    return [dict get $::site_masters $key]
  }
  set height [$master getHeight]
  set owners [list {} [$master getObstructions]]
  foreach mterm [$master getMTerms] {
    set geometries {}
    foreach mpin [$mterm getMPins] {
      lappend geometries {*}[$mpin getGeometry]
    }
    lappend owners [$mterm getName] $geometries
  }

  set shapes [dict create]
  foreach {owner geometries} $owners {
    foreach geometry $geometries {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
        continue
      }
      set y1 [$geometry yMin]
      set y2 [$geometry yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      dict lappend shapes [list $owner [$layer getName]] [list [$geometry xMin] $y1 [$geometry xMax] $y2]
    }
  }

  set all_m2 {}
  set pins [dict create]
  dict for {key boxes} $shapes {
    if {[lindex $key 1] eq "M2"} {
      lappend all_m2 {*}$boxes
    }
  }
  foreach {owner geometries} $owners {
    if {$owner eq ""} {
      continue
    }
    set others {}
    dict for {key boxes} $shapes {
      if {[lindex $key 1] eq "M2" && [lindex $key 0] ne $owner} {
        lappend others {*}$boxes
      }
    }
    dict set pins $owner [list [site_list $shapes [list $owner M1]] [site_list $shapes [list $owner M2]] $others]
  }
  set result [list $all_m2 $pins]
  dict set ::site_masters $key $result
  return $result
}

# Return 1 if some M3 track between x1 and x2 is free around track_y, for a via up from M2
proc site_m3_free {x1 x2 track_y m3} {
  set x [expr {$::site_m3_origin + int(ceil(double($x1 - $::site_m3_origin) / $::site_m3_pitch)) * $::site_m3_pitch}]
  for {} {$x <= $x2} {incr x $::site_m3_pitch} {
    set way [list [expr {$x - $::site_m3_pitch / 2}] [expr {$track_y - $::site_exit_clearance}] \
      [expr {$x + $::site_m3_pitch / 2}] [expr {$track_y + $::site_exit_clearance}]]
    if {![site_overlaps $way $m3]} {
      return 1
    }
  }
  return 0
}

# Return 1 if an M1 pin can take a via to a free stretch of an M2 track, with no held line
# end beside it and a free way up to M3
proc site_m1_pin_reachable {pin_boxes m2 held_m2 m3 y} {
  foreach track $::site_tracks {
    set track_y [expr {$y + $track}]
    foreach box $pin_boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 > $track_y - $::site_half_wire || $y2 < $track_y + $::site_half_wire} {
        continue
      }
      set x [expr {($x1 + $x2) / 2}]
      set via [list [expr {$x - $::site_via_clearance}] [expr {$track_y - $::site_half_wire + 1}] \
        [expr {$x + $::site_via_clearance}] [expr {$track_y + $::site_half_wire - 1}]]
      set beside [list [expr {$x - $::site_half_via - $::site_end_clearance}] [expr {$track_y - $::site_pitch - $::site_half_wire}] \
        [expr {$x + $::site_half_via + $::site_end_clearance}] [expr {$track_y + $::site_pitch + $::site_half_wire}]]
      if {![site_overlaps $via $m2] && ![site_overlaps $beside $held_m2] &&
          [site_m3_free [expr {$x - $::site_via_clearance}] [expr {$x + $::site_via_clearance}] $track_y $m3]} {
        return 1
      }
    }
  }
  return 0
}

# Return 1 if an M2 pin has a free way up to M3 somewhere along it
proc site_m2_pin_reachable {pin_boxes m3} {
  foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    if {[site_m3_free $x1 $x2 [expr {($y1 + $y2) / 2}] $m3]} {
      return 1
    }
  }
  return 0
}

# Return 1 if inst fits at x in a row between the held wires: its own M2 clear of theirs on
# the track and at its line ends, and every connected pin reachable
proc site_fits {inst pins x row y orient} {
  lassign [site_master [$inst getMaster] $orient] all_m2 pin_shapes
  set m2 [site_list $::site_m2 $row]
  set m3 [site_list $::site_m3 $row]
  foreach box [site_shift $all_m2 $x $y] {
    lassign $box x1 y1 x2 y2
    if {[site_overlaps [list [expr {$x1 - $::site_metal_clearance}] $y1 [expr {$x2 + $::site_metal_clearance}] $y2] $m2]} {
      return 0
    }
    foreach end [list $x1 $x2] {
      if {[site_overlaps [list [expr {$end - $::site_end_clearance}] [expr {$y1 - $::site_pitch}] \
            [expr {$end + $::site_end_clearance}] [expr {$y2 + $::site_pitch}]] $m2]} {
        return 0
      }
    }
  }
  foreach pin $pins {
    lassign [dict get $pin_shapes $pin] pin_m1 pin_m2 other_m2
    if {[llength $pin_m2] > 0} {
      if {![site_m2_pin_reachable [site_shift $pin_m2 $x $y] $m3]} {
        return 0
      }
    } elseif {![site_m1_pin_reachable [site_shift $pin_m1 $x $y] [concat $m2 [site_shift $other_m2 $x $y]] \
                 $m2 $m3 $y]} {
      return 0
    }
  }
  return 1
}

# Place inst at the free site nearest {x y} in dbu where it fits between the held wires,
# within reach dbu, and count its M2 as held from then on; returns the distance in dbu, or
# -1 if no site fits
proc site_place {inst target_x target_y reach} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }

  # Search rows outward from the target's, and each row outward from the target's x
  set best_distance [expr {double($reach)}]
  set best {}
  set center_row [expr {$target_y / $::site_row_height}]
  for {set step 0} {$step * $::site_row_height <= $reach} {incr step} {
    foreach row [lsort -unique -integer [list [expr {$center_row - $step}] [expr {$center_row + $step}]]] {
      if {![dict exists $::site_rows $row]} {
        continue
      }
      set dy [expr {abs($row * $::site_row_height + $height / 2 - $target_y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set taken [lmap span [site_list $::site_taken $row] {list [lindex $span 0] 0 [lindex $span 1] 1}]
      foreach segment [dict get $::site_rows $row] {
        lassign $segment row_x1 row_x2 y orient site
        set origin [expr {$row_x1 + round(double($target_x - $width / 2 - $row_x1) / $site) * $site}]
        for {set offset 0} {$offset * $site < $best_distance} {incr offset} {
          foreach x [lsort -unique -integer [list [expr {$origin - $offset * $site}] [expr {$origin + $offset * $site}]]] {
            set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
            if {$distance >= $best_distance || $x < $row_x1 || $x + $width > $row_x2} {
              continue
            }
            if {![site_overlaps [list $x 0 [expr {$x + $width}] 1] $taken] && [site_fits $inst $pins $x $row $y $orient]} {
              set best_distance $distance
              set best [list $x $y $orient $row]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return -1
  }

  lassign $best x y orient row
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::site_taken $row [list $x [expr {$x + $width}]]
  foreach box [site_shift [lindex [site_master [$inst getMaster] $orient] 0] $x $y] {
    dict lappend ::site_m2 $row $box
  }
  return $best_distance
}
