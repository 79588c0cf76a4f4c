# Sector error tap on the collector

# Status beat's bit 27 register and the registers and gates that give its causes
set eco3_register {u_collector.gen_data[27]$_DFFE_PP_}
set eco3_zero_register {u_collector.word_zero$_DFFE_PP_}
set eco3_framing_register {u_collector.word_framing$_DFFE_PP_}
set eco3_crc_register {u_collector.gen_data[25]$_DFFE_PP_}
set eco3_load_register {u_collector.gen_data[24]$_DFFE_PP_}
set eco3_group_prefix spare_collect

# Spare kinds in the order that they are wired
set eco3_kinds {
  nor NOR2x1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
}

proc eco3_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco3: no instance $name"
  }
  return $inst
}

proc eco3_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco3: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco3_pin_net {inst pin} {
  set net [[eco3_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco3: [$inst getName]/$pin is open"
  }
  return $net
}

# Return the cell that drives a net, checked against a master pattern
proc eco3_driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match $pattern $master]} {
        error "eco3: [$net getName] is driven by a $master, not a $pattern"
      }
      return $inst
    }
  }
  error "eco3: [$net getName] has no driver"
}

# Find the tap's nets. The zero and framing flags come inverted from their registers' QN.
# The CRC compare reaches bit 25's load gate as crc_error OR NOT status_load, which equals
# crc_error whenever the status beat loads. The status load comes from bit 24's gate.
proc eco3_find_tap {} {
  set register [eco3_inst $::eco3_register]
  set tap [dict create]
  dict set tap data [eco3_pin_net $register D]
  dict set tap zero_n [eco3_pin_net [eco3_inst $::eco3_zero_register] QN]
  dict set tap framing_n [eco3_pin_net [eco3_inst $::eco3_framing_register] QN]

  set crc_gate [eco3_driver [eco3_pin_net [eco3_inst $::eco3_crc_register] D] AO32x*]
  set crc [eco3_pin_net $crc_gate A3]
  eco3_driver $crc OR4x*
  dict set tap crc $crc

  set load_inverter [eco3_driver [eco3_pin_net [eco3_inst $::eco3_load_register] D] INVx*]
  set load_gate [eco3_driver [eco3_pin_net $load_inverter A] OA331x*]
  set load [eco3_pin_net $load_gate B3]
  eco3_driver $load BUFx*
  dict set tap load $load

  eco3_driver [dict get $tap data] AO32x*
  dict for {role net} $tap {
    puts "eco3: tap $role is net [$net getName]"
  }
  return $tap
}

# Pick the collector spare group nearest the tapped register, and in it the first cell of each
# kind whose inputs are all still on the group's gate tie net
proc eco3_find_spares {} {
  set origin [[eco3_inst $::eco3_register] getBBox]
  set x [expr {([$origin xMin] + [$origin xMax]) / 2}]
  set y [expr {([$origin yMin] + [$origin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {![regexp "^${::eco3_group_prefix}(\\d+)_low0\$" $name -> index]} {
      continue
    }
    set tie [[block] findInst ${::eco3_group_prefix}${index}_tie0]
    if {$tie eq "NULL"} {
      error "eco3: group $index has no tie cell"
    }
    set box [$tie getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco3: no ${::eco3_group_prefix} spare group"
  }
  set group ${::eco3_group_prefix}$best
  set tie_net [[block] findNet ${group}_low0]
  puts "eco3: spare group $group, [to_um $best_distance] um from the register"

  set cells [dict create]
  foreach {kind master} $::eco3_kinds {
    set found ""
    for {set index 0} {$index < 8} {incr index} {
      set inst [[block] findInst ${group}_$kind$index]
      if {$inst eq "NULL"} {
        break
      }
      if {[[$inst getMaster] getName] ne $master} {
        error "eco3: [$inst getName] is a [[$inst getMaster] getName], not a $master"
      }
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
          set free 0
        }
      }
      if {$free} {
        set found $inst
        break
      }
    }
    if {$found eq ""} {
      error "eco3: group $group has no free $master"
    }
    dict set cells $kind $found
    puts "eco3: $kind is [$found getName]"
  }
  return [list $group $tie_net $cells]
}

# Move a pin to a net, with dont_touch lifted from its cell for the edit
proc eco3_move {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [eco3_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc eco3_new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco3: net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# Wire the sector error into bit 27's load and return the changed nets: the new D is
# old D OR (status load AND (NOT zero OR crc_error OR framing))
proc eco3_connect {tap spares} {
  lassign $spares group tie_net cells
  set nor [dict get $cells nor]
  set nand [dict get $cells nand]
  set aoi [dict get $cells aoi]
  set inv [dict get $cells inv]
  set register [eco3_inst $::eco3_register]

  set nets [dict values $tap]
  set held {}
  foreach net [concat $nets [list $tie_net]] {
    lappend held $net [$net isDoNotTouch]
    $net setDoNotTouch 0
  }

  # Zero syndrome and CRC clean
  set clean [eco3_new_net eco3_zero_crc_clean]
  eco3_move $nor A [dict get $tap zero_n]
  eco3_move $nor B [dict get $tap crc]
  eco3_move $nor Y $clean

  # Sector error
  set error_net [eco3_new_net eco3_sector_error]
  eco3_move $nand A $clean
  eco3_move $nand B [dict get $tap framing_n]
  eco3_move $nand Y $error_net

  # Bit 27's next state, inverted and then restored
  set data_n [eco3_new_net eco3_status_data27_n]
  eco3_move $aoi A1 [dict get $tap load]
  eco3_move $aoi A2 $error_net
  eco3_move $aoi B [dict get $tap data]
  eco3_move $aoi Y $data_n

  set data [eco3_new_net eco3_status_data27]
  eco3_move $inv A $data_n
  eco3_move $inv Y $data
  eco3_move $register D $data

  foreach {net state} $held {
    $net setDoNotTouch $state
  }
  set changed [concat $nets [list $tie_net $clean $error_net $data_n $data]]
  puts "eco3: [llength $changed] nets changed: [lmap net $changed {$net getName}]"
  return $changed
}
