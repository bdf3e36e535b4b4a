# Scan chains, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set data_pin $::env(SCAN_DATA_PIN)
set clock_pin $::env(SCAN_CLOCK_PIN)
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

source [file join [file dirname [info script]] clock_root.tcl]

# Flops by clock and place
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [$inst findITerm $clock_pin]]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total scan flops for $chains chains"
}

# Bands of equal count, south to north
# One chain a band. Each chain runs along its band in strips, turning at each end.
set flops [lsort -integer -index 3 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend bands [lrange $flops $first $last]
}

# Order within a band by clock, strip and place along the strip
proc strip_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst root x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $root $row $along $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# A chain does not end on the first stage of a synchronizer, whose output must feed
# nothing but its second stage, nor on a flop without a reset, which would leave the scan
# output unknown after reset in functional mode.
proc has_reset {inst} {
  set iterm [$inst findITerm $::env(SCAN_END_RESET_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match $::env(SCAN_TIE_CELLS) [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc avoid_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index 0]
    set name [$inst getName]
    set avoided [expr {![has_reset $inst]}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      break
    }
  }
  if {$index < 0} {
    error "scan: no flop of a chain has a reset and is no synchronizer stage"
  }
  if {$index != $last} {
    set end [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $end
  }
  return $chain
}

# Nor does a clock's part of a chain end on a synchronizer stage where a lockup latch
# hands over to the next clock, since the latch would load that stage's output too.
# The last other flop of the part moves to its end.
proc avoid_hand_over {chain patterns} {
  set result {}
  set part {}
  foreach flop $chain {
    if {[llength $part] > 0 && [lindex $flop 1] ne [lindex $part end 1]} {
      lappend result {*}[avoid_part_end $part $patterns]
      set part {}
    }
    lappend part $flop
  }
  lappend result {*}$part
  return $result
}

proc avoid_part_end {part patterns} {
  for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $part $index 0] getName]
    set avoided 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of a clock's part of a chain is a synchronizer stage"
  }
  set end [lindex $part $index]
  return [concat [lreplace $part $index $index] [list $end]]
}

# Removal of a net that nothing reads, with the tie cells and buffers that drive it
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set upstream "NULL"
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {![regexp $::env(SCAN_REMOVABLE_DRIVERS) [$master getName]]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Stitch
# Within a chain the flops of one clock come first, and a lockup latch on the clock of
# the last flop before it hands over to the next clock.
set tie_master [$db findMaster $::env(SCAN_TIE_HIGH_MASTER)]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_MASTER)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [strip_order [lindex $bands $chain] $strip]
  set order [avoid_hand_over $order $::env(SCAN_END_AVOID)]
  set order [avoid_end $order $::env(SCAN_END_AVOID)]

  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set previous [$in_port getNet]
  set previous_root ""
  set previous_clock ""
  foreach flop $order {
    lassign $flop inst root x y
    if {$previous_root ne "" && $root ne $previous_root} {
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm $::env(SCAN_TIE_HIGH_PIN)] connect $tie_net
      [$latch findITerm $::env(SCAN_LOCKUP_RESET_PIN)] connect $tie_net
      [$latch findITerm $::env(SCAN_LOCKUP_DATA_PIN)] connect $previous
      [$latch findITerm $::env(SCAN_LOCKUP_CLOCK_PIN)] connect $previous_clock
      [$latch findITerm $::env(SCAN_LOCKUP_OUT_PIN)] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      incr latches
    }
    [$inst findITerm $data_pin] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
    set previous_root $root
    set previous_clock [[$inst findITerm $clock_pin] getNet]
  }

  # The RTL ties the scan output low: drive the port from the chain instead, through a
  # buffer of its own at the port, and take off the tie cell and any buffers that served
  # only the port. The last flop's output also feeds its own logic, which must not see the
  # port's load.
  set old [$out_port getNet]
  $out_port disconnect
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
  [$buffer findITerm $::env(SCAN_OUT_BUFFER_IN)] connect $previous
  [$buffer findITerm $::env(SCAN_OUT_BUFFER_OUT)] connect $port_net
  $out_port connect $port_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  remove_dead_driver $old
  puts "Scan: chain $chain holds [llength $order] flops, [[lindex $order end 0] getName] last"
}
puts "Scan: $total flops in $chains chains, $latches lockup latches"

# New cells on the supplies
global_connect
