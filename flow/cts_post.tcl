# SRAM clock branch, constraints after the tree, and timing repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set buffer_out $::env(SRAM_CLOCK_BUFFER_OUT)
set pins_net [$block findNet $::env(SRAM_CLOCK_NET)]

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Early tap
# The branch starts at the output of the register tree's root buffer, the single load of
# the clock port's net.
set port_net [[$block findBTerm $::env(SRAM_CLOCK_PORT)] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "cts_post: the net of port $::env(SRAM_CLOCK_PORT) has [llength $port_loads] loads, not a single root buffer"
}
set root [[lindex $port_loads 0] getInst]
set source [$root findITerm $buffer_out]
set source_net [$source getNet]

proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $::env(SRAM_CLOCK_BUFFER_OUT)] connect $net
  place_cell $inst $x $y
  return $inst
}

proc drive {inst loads} {
  set net [[$inst findITerm $::env(SRAM_CLOCK_BUFFER_OUT)] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_of {inst} {
  $inst findITerm $::env(SRAM_CLOCK_BUFFER_IN)
}

# Leaves
# One buffer under each macro's two clock pins, in the open strip of the channel below it.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group [lmap pin $::env(SRAM_CLOCK_PINS) {$inst findITerm $pin}]
  lassign [centre $group] x y
  set leaf [new_buffer sram_clock_leaf_[llength $leaves] $x [expr {[[$inst getBBox] yMin] - 5 * $dbu}]]
  drive $leaf $group
  lappend leaves [list [[$inst getBBox] yMin] [input_of $leaf]]
}
if {[llength [$pins_net getITerms]] != 0} {
  error "cts_post: SRAM clock pins left on [$pins_net getName]"
}
odb::dbNet_destroy $pins_net
set leaves [lmap pair [lsort -integer -index 0 $leaves] {lindex $pair 1}]

# Middle level
# The leaves, south to north, in equal groups of at most SRAM_CLOCK_FANOUT.
set fanout $::env(SRAM_CLOCK_FANOUT)
set count [expr {int(ceil([llength $leaves] / double($fanout)))}]
set size [expr {int(ceil([llength $leaves] / double($count)))}]
set middles {}
for {set first 0} {$first < [llength $leaves]} {incr first $size} {
  set group [lrange $leaves $first [expr {$first + $size - 1}]]
  set middle [new_buffer sram_clock_middle_[llength $middles] {*}[centre $group]]
  drive $middle $group
  lappend middles [input_of $middle]
}

# Trunk
# One buffer at the centre of the middle level, with repeaters on the way from the root
# buffer every SRAM_CLOCK_REPEAT microns.
lassign [centre $middles] trunk_x trunk_y
set trunk [new_buffer sram_clock_trunk $trunk_x $trunk_y]
drive $trunk $middles
lassign [centre [list $source]] source_x source_y
set length [expr {(abs($source_x - $trunk_x) + abs($source_y - $trunk_y)) / $dbu}]
set repeaters [expr {int(ceil($length / $::env(SRAM_CLOCK_REPEAT))) - 1}]
set previous [input_of $trunk]
for {set step $repeaters} {$step >= 1} {incr step -1} {
  set share [expr {double($step) / ($repeaters + 1)}]
  set repeater [new_buffer sram_clock_repeat_$step [expr {$trunk_x + $share * ($source_x - $trunk_x)}] \
    [expr {$trunk_y + $share * ($source_y - $trunk_y)}]]
  drive $repeater [list $previous]
  set previous [input_of $repeater]
}
$previous connect $source_net
puts "cts_post: SRAM clock branch of [llength $leaves] leaves, [llength $middles] middle buffers, a trunk and $repeaters repeaters, [format %.0f $length] um from the root buffer"

# Constraints after the tree
# SDC_FILE is unset in this step, so the flow passes the constraints under a name of its own.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_ctl against clk
# The clk_ctl tree is far smaller than that of clk, and paths between them are timed as
# synchronous, so buffers go between the clk_ctl port and its tree until the mean register
# arrivals, averaged over the slow and fast corners, lie within CLOCK_BALANCE_TOLERANCE.
# The estimates read both corners with nominal wires, and the average keeps both inside
# the 0.1 ns target where one corner reads worse on extraction (0.09 ns at the slow corner
# with buf_2 leaves in run 024). This is judged on the
# estimates from the extraction rules, as in cts_pre.tcl, because the layer values read clk,
# which crosses more long trunks, far later against clk_ctl than extraction does. The
# layer values come back after it for repair.
source $::env(ESTIMATE_RULES_HOOK)
estimate_parasitics -placement
proc balance_gap {} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + [mean_clock_arrival $::env(CLOCK_BALANCE_REFERENCE) $corner] - [mean_clock_arrival $::env(CLOCK_BALANCE_CLOCK) $corner]}]
  }
  expr {$gap / 2.0}
}
set port_net [[$block findBTerm $::env(CLOCK_BALANCE_PORT)] getNet]
lassign [centre [$port_net getITerms]] balance_x balance_y
set master [$db findMaster $::env(CLOCK_BALANCE_BUFFER)]
set added 0
while 1 {
  set gap [balance_gap]
  if {$gap < $::env(CLOCK_BALANCE_TOLERANCE) || $added >= $::env(CLOCK_BALANCE_MAX)} {
    break
  }
  set inst [odb::dbInst_create $block $master clock_balance_$added]
  set net [odb::dbNet_create $block clock_balance_net_$added]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm $::env(SRAM_CLOCK_BUFFER_OUT)] connect $net
  [$inst findITerm $::env(SRAM_CLOCK_BUFFER_IN)] connect $port_net
  place_cell $inst $balance_x $balance_y
  incr added
  estimate_parasitics -placement
}
puts [format "cts_post: %d buffers ahead of the %s tree, which now arrives %.3f ns before %s on the mean of the corners (%.3f ns at the slow one, %.3f ns at the fast one)" \
  $added $::env(CLOCK_BALANCE_CLOCK) $gap $::env(CLOCK_BALANCE_REFERENCE) \
  [expr {[mean_clock_arrival $::env(CLOCK_BALANCE_REFERENCE) slow] - [mean_clock_arrival $::env(CLOCK_BALANCE_CLOCK) slow]}] \
  [expr {[mean_clock_arrival $::env(CLOCK_BALANCE_REFERENCE) fast] - [mean_clock_arrival $::env(CLOCK_BALANCE_CLOCK) fast]}]]
if {abs($gap) >= $::env(CLOCK_BALANCE_TOLERANCE)} {
  error "cts_post: $::env(CLOCK_BALANCE_CLOCK) and $::env(CLOCK_BALANCE_REFERENCE) still $gap ns apart after $added buffers"
}

# SRAM clock lead
# The branch above is as short as the column allows, so its lead follows the register
# tree's insertion, and a later tree takes it past its window (0.918 ns at the slow corner
# on the RTL with the line queue, against 0.3 to 0.8). Buffers go between the root buffer
# and the branch until the SRAM clock pins lead the mean clk register by at most
# SRAM_CLOCK_LEAD_AIM at the slow corner, on the same estimates as the balance above.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts_post: no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2.0}
}
proc sram_lead {} {
  set pins [get_pins -hierarchical $::env(CHECK_SRAM_CLOCK_PINS)]
  if {![llength $pins]} {
    error "cts_post: no SRAM clock pins match $::env(CHECK_SRAM_CLOCK_PINS)"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $::env(SRAM_CLOCK_PORT) slow]}]
  }
  expr {[mean_clock_arrival $::env(SRAM_CLOCK_PORT) slow] - $sum / [llength $pins]}
}
set branch_head $previous
set delays 0
while {[set lead [sram_lead]] > $::env(SRAM_CLOCK_LEAD_AIM) && $delays < $::env(SRAM_CLOCK_LEAD_MAX)} {
  set delay [new_buffer sram_clock_delay_$delays $source_x $source_y]
  $branch_head disconnect
  $branch_head connect [[$delay findITerm $buffer_out] getNet]
  [input_of $delay] connect $source_net
  set branch_head [input_of $delay]
  incr delays
  estimate_parasitics -placement
}
puts [format "cts_post: %d buffers ahead of the SRAM clock branch, which now leads the clk registers by %.3f ns at the slow corner" $delays $lead]
if {$lead > $::env(SRAM_CLOCK_LEAD_AIM)} {
  error "cts_post: SRAM clock lead still $lead ns after $delays buffers"
}
source $::env(LAYER_PARASITICS_FILE)

# Legal sites for the new cells
detailed_placement
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match clock_balance_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]] || [string match clock_balance_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}

# Constraints again
# The port budgets follow the mean register arrivals, which the new cells moved.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port cells
# Repair may fold the inverter behind an input port into the gate that it drives, which
# leaves the port on logic with no buffer (s_axi_bready in one layout). The cell behind each
# input port and the driver of each output port of the interfaces are therefore kept.
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(PORT_KEEP_PATTERNS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts_post: $kept port cells kept from repair"

# Repair at both corners
source [file join [file dirname [info script]] spare_flops.tcl]
spare_flops_dont_touch 1
repair_timing_helper

detailed_placement
check_placement -verbose
spare_flops_dont_touch 0

source [file join [file dirname [info script]] clock_spacing.tcl]
