# Verilog netlist of a saved layout, and the length of each scan chain
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# LAYOUT_EDIT sources a file of edits into the layout first (tests/cases), in memory only.
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  puts "Netlist: applying the edits of $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Chain lengths only where a file is named for them
if {![info exists ::env(SCAN_CHAIN_FILE)] || $::env(SCAN_CHAIN_FILE) eq ""} {
  exit
}

# Scan chains
# Each chain is followed from its scan_in port, through the buffers, inverters and delay
# cells that repair may have put on it, to the next scan data pin, lockup latch or
# scan_out port. A chain that forks, loops or stops, or a scan flop on no chain, fails.
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set data_pin $::env(SCAN_DATA_PIN)
set latch_master $::env(SCAN_LOCKUP_MASTER)
set latch_data_pin $::env(SCAN_LOCKUP_DATA_PIN)
set latch_out_pin $::env(SCAN_LOCKUP_OUT_PIN)
set out_port $::env(SCAN_OUT_PORT)
set failures 0

proc chain_fail {text} {
  incr ::failures
  puts "Netlist: FAIL $text"
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

# Chain pins a net reaches through repeaters
proc next_stages {net} {
  global scan_masters data_pin latch_master latch_data_pin out_port
  set stages {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match "$out_port\\\[*" [$bterm getName]]} {
        lappend stages [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $scan_masters && $pin eq $data_pin} {
        lappend stages [list flop $inst $inverted]
      } elseif {$master eq $latch_master && $pin eq $latch_data_pin} {
        lappend stages [list latch $inst $inverted]
      } elseif {[repeater $inst]} {
        set flip [string match "sg13g2_inv_*" $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted ^ $flip}]
          }
        }
      }
    }
  }
  return $stages
}

set on_chain [dict create]
set lines {}
set chain 0
while {[set in_bterm [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]] ne "NULL"} {
  set net [$in_bterm getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an open net"
      break
    }
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set end "[llength $stages] next stages after [$net getName]"
      break
    }
    lassign [lindex $stages 0] kind item inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $item
      break
    }
    set name [$item getName]
    if {[dict exists $on_chain $name]} {
      set end "a second visit of $name"
      break
    }
    dict set on_chain $name $chain
    if {$kind eq "flop"} {
      incr flops
      set net [[$item findITerm Q] getNet]
    } else {
      incr latches
      set net [[$item findITerm $latch_out_pin] getNet]
    }
  }
  if {$end ne "$out_port\[$chain\]"} {
    chain_fail "chain $chain stops at $end, after $flops flops"
  }
  puts "Netlist: chain $chain holds $flops flops and $latches lockup latches,\
    $inversions inverting stages, and ends at $end"
  lappend lines "$chain $flops $latches"
  incr chain
}

# Every scan flop on a chain
set total 0
set missing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr total
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  chain_fail "scan flops on no chain: [llength $missing], such as [lrange $missing 0 2]"
}
set lengths [lsort -integer [lmap line $lines {lindex $line 1}]]
puts "Netlist: $total scan flops in $chain chains, lengths [lindex $lengths 0] to [lindex $lengths end]"
if {$chain == 0} {
  chain_fail "no scan_in port"
}

set channel [open $::env(SCAN_CHAIN_FILE) w]
foreach line $lines {
  puts $channel $line
}
close $channel
if {$failures > 0} {
  error "scan chains: $failures faults"
}
