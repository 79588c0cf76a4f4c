# Scan insertion by odb

set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}

proc scan_master_of {master_name} {
  if {![regexp $::scan_flop_pattern $master_name -> drive flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$master eq "NULL" || $master eq ""} {
    error "flow: no scan twin for $master_name"
  }
  return $master
}

proc plain_flops {} {
  set result {}
  foreach inst [[block] getInsts] {
    if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc scan_flops {} {
  set result {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Area that the scan swap will add
proc scan_swap_growth {} {
  set growth 0.0
  foreach inst [plain_flops] {
    set master [$inst getMaster]
    set growth [expr {$growth + [master_area [scan_master_of [$master getName]]] - [master_area $master]}]
  }
  return $growth
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap each plain flop for its scan twin; SI loops back to QN until stitching
proc swap_scan_flops {scan_enable} {
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [plain_flops] {
    set master [scan_master_of [[$inst getMaster] getName]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $master $name]
    foreach pin {CLK D QN} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }
  puts "flow: $count flops swapped for scan flops"
  return $count
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

# Order flops from the north edge down the west half of their area and back up the east half
proc chain_order {flops {bin 5.4}} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [inst_center $inst] 0]
  }
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {int(floor($y / $bin))}]
    set key [expr {($row % 2) ? -$x : $x}]
    if {$x < $middle} {
      lappend down [list $inst [expr {-$row}] $key]
    } else {
      lappend up [list $inst $row [expr {-$key}]]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $down]] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $up]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Drop cells that drive nothing once a port leaves their net
proc remove_dangling_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set used 0
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {[$other isOutputSignal] && $other_net ne "NULL" &&
          ([llength [$other_net getITerms]] > 1 || [llength [$other_net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getBTerms]] == 0} {
          remove_dangling_drivers $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch one chain: scan_in port, flops in order, scan_out port
proc stitch_chain {scan_in scan_out flops} {
  set previous [port_net $scan_in]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [iterm_net $inst QN]
  }
  set bterm [[block] findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    remove_dangling_drivers $old
  }
  puts "flow: chain $scan_in -> $scan_out, [llength $flops] flops"
}

# Split flops into vertical strips of equal count, one chain each
proc stitch_by_location {flops chains in_format out_format} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [inst_center $inst] 0]]
  }
  set sorted {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set total [llength $sorted]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [chain_order [lrange $sorted $first $last]]
    stitch_chain [format $in_format $chain] [format $out_format $chain] $members
  }
}

# Keep a synchronizer's first stage off the end of a chain
proc end_off_synchronizer {flops {pattern *sync.meta*}} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $flops $index] getName]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "flow: every flop of the chain is a synchronizer stage"
}
