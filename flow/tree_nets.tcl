# Signal trees found by query: the source net of each, and the cells and loads behind it

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_passes {inst} {
  regexp $::env(SIGNAL_TREE_PASS_CELLS) [[$inst getMaster] getName]
}

# Source net of a tree and where its timing starts. A port's tree starts on the port's
# net. A reset synchronizer's tree starts at the output of the one gate that its flops
# feed, the test_mode bypass, and its timing at the clock pin of the flop that feeds it.
proc tree_source {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    if {[$port getNet] eq "NULL"} {
      error "trees: port $name has no net"
    }
    return [list [$port getNet] $port]
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match "$name.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [dict get [tree_walk $output] sinks] {
      set gate [$load getInst]
      if {![[$gate getMaster] isSequential]} {
        dict set gates $gate $inst
      }
    }
  }
  if {[dict size $gates] != 1} {
    error "trees: the flops of $name feed [dict size $gates] gates, where the bypass should be the only one"
  }
  lassign $gates gate flop
  set net [tree_output $gate]
  if {$net eq "NULL"} {
    error "trees: the bypass gate of $name drives no net"
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm isClocked]} {
      return [list $net $iterm]
    }
  }
  error "trees: [$flop getName] has no clock pin"
}

# Buffers and inverters from a net to its first other loads
# Returns a dict: cells, nets, sinks (load pins), depth (cells on the longest way to a
# sink), fanout (most loads on one net) and inverted (sinks behind an odd count of
# inverters).
proc tree_walk {net} {
  set cells {}
  set seen [dict create]
  set nets {}
  set sinks {}
  set depth 0
  set fanout 0
  set inverted 0
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level inverting
    lappend nets $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[tree_passes $inst]} {
        if {[dict exists $seen $inst]} {
          error "trees: [$inst getName] is reached twice from [$net getName]"
        }
        dict set seen $inst 1
        lappend cells $inst
        set next [tree_output $inst]
        if {$next eq "NULL"} {
          error "trees: [$inst getName] drives no net"
        }
        set flips [regexp $::env(SIGNAL_TREE_INVERTERS) [[$inst getMaster] getName]]
        lappend pending [list $next [expr {$level + 1}] [expr {$inverting ^ $flips}]]
      } else {
        lappend sinks $iterm
        set depth [expr {max($depth, $level)}]
        incr inverted $inverting
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  dict create cells $cells nets $nets sinks $sinks depth $depth fanout $fanout inverted $inverted
}
