# Late clk leaves on the global routes
# The tree stage prices its trunks as straight wires, but trunks that cross the SRAM
# columns go round them. On the spare base two leaves under the write-data capture gate
# came 0.14 ns after the clk mean on extraction and took the skew to 0.253 ns, where the
# tree stage read no leaf more than 0.056 ns late (run 032). Here the leaves are judged on
# the global routes with the extraction rules, and a leaf whose latest register arrives
# more than CLOCK_LEAF_LATE after the mean at the slow corner is sized up a step, for at
# most CLOCK_LEAF_ROUNDS rounds.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ESTIMATE_RULES_HOOK)
estimate_parasitics -global_routing

proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "grt_post: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set clock $::env(CLOCK_LEAF_CLOCK)
set sizes $::env(CLOCK_LEAF_SIZES)
set leaves [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] in $sizes} {
    dict lappend leaves [$inst getName] $pin
  }
}

set resized 0
for {set round 1} {$round <= $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
  set arrivals [dict create]
  set sum 0.0
  set count 0
  dict for {name pins} $leaves {
    set values [lmap pin $pins {clock_arrival $pin $clock}]
    dict set arrivals $name $values
    set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
    incr count [llength $values]
  }
  set mean [expr {$sum / $count}]
  set late {}
  set worst {none 0.0}
  dict for {name values} $arrivals {
    set latest [tcl::mathfunc::max {*}$values]
    set excess [expr {$latest - $mean}]
    if {$excess > $::env(CLOCK_LEAF_LATE)} {
      lappend late $name $excess
    }
    if {$excess > [lindex $worst 1]} {
      set worst [list $name $excess]
    }
  }
  puts [format "grt_post: round %d, latest leaf %s %.3f ns after the %s mean of %.3f ns" $round {*}$worst $clock $mean]
  if {![llength $late]} {
    break
  }
  global_route -start_incremental
  # A leaf at the largest size passes the step to the nearest tree buffer above it that
  # has a larger size left, once a round, since a clock gate's subtree can lie far from
  # its gate (u_return.g_queue[0] on the RTL with the line queue).
  set sized {}
  foreach {name excess} $late {
    set inst [$block findInst $name]
    while {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1 >= [llength $sizes]} {
      set driver [[[$inst findITerm $::env(CLOCK_LEAF_INPUT)] getNet] getFirstOutput]
      if {$driver eq "NULL" || [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]] < 0} {
        set inst NULL
        break
      }
      set inst [$driver getInst]
    }
    if {$inst eq "NULL" || [$inst getName] in $sized} {
      continue
    }
    lappend sized [$inst getName]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    set master [lindex $sizes [expr {$index + 1}]]
    puts [format "grt_post: leaf %s %.3f ns late, %s %s -> %s" $name $excess [$inst getName] [[$inst getMaster] getName] $master]
    $inst swapMaster [$db findMaster $master]
    incr resized
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "grt_post: $resized buffers above late leaves of $clock sized up"

# Guides again, since the flow wrote them before this step
if {$resized} {
  write_guides $::env(RESULTS_DIR)/route.guide
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
