source flow/stage.tcl
read_placement_views $::env(OUT)/5_place.odb
set block [ord::get_db_block]

# The macros' clock pins leave the tree builder's sight, so that they are
# not balanced with the flops, and are hung on the finished tree at a point
# CTS_MACRO_LEAD_PS ahead of the flops: the way SRAMs need 50 ps of hold on
# every input, and the read cycle gains the same time.
set macro_clock_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $::env(CTS_MACROS)} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set net [$pin net]
    if {$net ne "NULL" && [get_full_name $net] eq $::env(CTS_MACRO_CLOCK_NET)} {
      lappend macro_clock_pins $pin
    }
  }
}
set parked [odb::dbNet_create $block macro_clock_parked]
foreach pin $macro_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $parked
}
puts "macro clock pins parked: [llength $macro_clock_pins]"

# tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean latency of the flops of the macros' clock, at the slow corner
report_worst_slack -max
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  if {[string match "SDFH*" [get_property [get_cells [get_full_name $inst]] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    # flops whose clock this mode stops have no arrival
    if {abs($arrival) < 1e6} {
      lappend latencies $arrival
    }
  }
}
set spread [lsort -real $latencies]
puts [format "flop clock latency: min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" [lindex $spread 0] \
  [lindex $spread [expr {[llength $spread] / 20}]] [lindex $spread [expr {[llength $spread] / 2}]] \
  [lindex $spread [expr {[llength $spread] * 19 / 20}]] [lindex $spread end]]
set flop_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$flop_latency - $::env(CTS_MACRO_LEAD_PS)}]
puts [format "flop clock latency %.1f ps over %d flops, macro target %.1f ps" $flop_latency [llength $latencies] $target]

# Each macro gets a buffer of its own at its clock pins, fed from the tree
# net whose arrival is nearest the target. The choice is measured and made
# again with the error taken off, because the buffer and its wire add a
# delay that only the timer knows.
# the port net at the root of a tree buffer
proc tree_root {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
      return ""
    }
  }
}

set tree_outputs {}
foreach inst [$block getInsts] {
  if {![string match "BUF*" [[$inst getMaster] getName]] || ![string match "clk*" [$inst getName]]} {
    continue
  }
  if {[tree_root $inst] ne $::env(CTS_MACRO_CLOCK_NET)} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    lappend tree_outputs [list $inst $arrival]
  }
}

# a macro's buffer switches every cycle into a large pin. placed at the
# pin, it lands at the end of a row cut short by the macro's halo, and its
# current runs along some um of M1 and M2 rail to the nearest strap. it is
# placed under the nearest pair of M5 straps that crosses a row beside the
# pin instead.
proc strap_centers {name} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
        lappend centers [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

# the middle of each VDD strap and the VSS strap nearest to it
set strap_pairs {}
set ground [strap_centers VSS]
foreach power [strap_centers VDD] {
  set pair [lindex $ground 0]
  foreach center $ground {
    if {abs($center - $power) < abs($pair - $power)} {
      set pair $center
    }
  }
  lappend strap_pairs [expr {($power + $pair) / 2}]
}

proc strap_site {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > 2000} {
      continue
    }
    foreach center $::strap_pairs {
      if {$center - $width >= [$box xMin] && $center + $width <= [$box xMax]} {
        set cost [expr {abs($center - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost [expr {$center - $width / 2}] [$box yMin]]
        }
      }
    }
  }
  return [lrange $best 1 2]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macros [lsort -unique [lmap pin $macro_clock_pins {sta::sta_to_db_inst [$pin instance]}]]
foreach macro $macros {
  set name "[$macro getName]_clock_buffer"
  set buffer [odb::dbInst_create $block $buffer_master [string map {\\ "" [ _ ] _ . _} $name]]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm Y] connect $net
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $parked} {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      $iterm connect $net
    }
  }
  lassign [strap_site $x $y [$buffer_master getWidth]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s at (%.2f, %.2f) um" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set macro_buffer($macro) $buffer
  set fixed($macro) 25.0
}
odb::dbNet_destroy $parked

# The delay from the feed to the macro pins is taken as a fixed part plus
# CTS_MACRO_PS_PER_UM for each um between the feed and the buffer. The fixed
# part is measured each round, and the best round is kept.
for {set round 1} {$round <= 4} {incr round} {
  foreach macro $macros {
    set buffer $macro_buffer($macro)
    lassign [$buffer getLocation] x y
    set best {}
    set best_cost 1e9
    foreach entry $tree_outputs {
      lassign $entry candidate arrival
      lassign [$candidate getLocation] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
      set predicted [expr {$arrival + $fixed($macro) + $::env(CTS_MACRO_PS_PER_UM) * $distance}]
      set cost [expr {abs($predicted - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $candidate $arrival $distance]
      }
    }
    lassign $best candidate arrival distance
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$candidate findITerm Y] getNet]
    set feed($macro) [list $candidate $distance]
  }
  estimate_parasitics -placement
  foreach macro $macros {
    lassign $feed($macro) candidate distance
    set latest -1e9
    foreach pin $macro_clock_pins {
      if {[sta::sta_to_db_inst [$pin instance]] eq $macro} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    set feed_arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
    set fixed($macro) [expr {$latest - $feed_arrival - $::env(CTS_MACRO_PS_PER_UM) * $distance}]
    set error [expr {abs($latest - $target)}]
    if {![info exists kept($macro)] || $error < [lindex $kept($macro) 1]} {
      set kept($macro) [list $candidate $error]
    }
    puts [format "round %d: %s from %s at %.1f ps, %.1f ps ahead of the flops" $round [$macro getName] [$candidate getName] $latest [expr {$flop_latency - $latest}]]
  }
}
proc feed_macro {buffer source} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$source findITerm Y] getNet]
}

proc macro_lead {macro} {
  global macro_clock_pins flop_latency
  estimate_parasitics -placement
  set latest -1e9
  foreach pin $macro_clock_pins {
    if {[sta::sta_to_db_inst [$pin instance]] eq $macro} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return [expr {$flop_latency - $latest}]
}

foreach macro $macros {
  feed_macro $macro_buffer($macro) [lindex $kept($macro) 0]
}

# Feeds shared by two macros move each other, so a macro still outside the
# window tries the next few feeds by prediction, measured one at a time.
set lead_min $::env(CTS_MACRO_LEAD_MIN_PS)
set lead_max $::env(CTS_MACRO_LEAD_MAX_PS)
foreach macro $macros {
  set lead [macro_lead $macro]
  if {$lead >= $lead_min && $lead <= $lead_max} {
    continue
  }
  lassign [$macro_buffer($macro) getLocation] x y
  set ranked {}
  foreach entry $tree_outputs {
    lassign $entry candidate arrival
    lassign [$candidate getLocation] sx sy
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
    set predicted [expr {$arrival + $fixed($macro) + $::env(CTS_MACRO_PS_PER_UM) * $distance}]
    lappend ranked [list [expr {abs($predicted - $target)}] $candidate]
  }
  set best [list [expr {abs($lead - $::env(CTS_MACRO_LEAD_PS))}] [lindex $kept($macro) 0]]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
    set candidate [lindex $entry 1]
    feed_macro $macro_buffer($macro) $candidate
    set lead [macro_lead $macro]
    puts [format "  %s tried from %s: %.1f ps ahead" [$macro getName] [$candidate getName] $lead]
    if {abs($lead - $::env(CTS_MACRO_LEAD_PS)) < [lindex $best 0]} {
      set best [list [expr {abs($lead - $::env(CTS_MACRO_LEAD_PS))}] $candidate]
    }
  }
  feed_macro $macro_buffer($macro) [lindex $best 1]
}
estimate_parasitics -placement
foreach pin $macro_clock_pins {
  puts [format "%s at %.1f ps, %.1f ps ahead of the flops" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$flop_latency - [get_property $pin arrival_max_rise]}]]
}

# The tree builder balances each clock gate's subtree against the flops with
# a chain of delay buffers ahead of the gate. A chain of 14 buffers put the
# flops behind its gate 320 ps after the rest in the test modes, so each
# chain that ends only on clock gates is taken out, and every gate of the
# core clock is fed instead from the tree net whose arrival, with the gate
# and its own subtree, brings its flops to the mean.
set chain_starts {}
foreach inst [$block getInsts] {
  if {[string match "delaybuf_*" [$inst getName]]} {
    lappend chain_starts $inst
  }
}
set removed 0
foreach inst $chain_starts {
  if {[$block findInst [$inst getName]] eq "NULL"} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set fed_by_chain 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match "delaybuf_*" [[$iterm getInst] getName]]} {
      set fed_by_chain 1
    }
  }
  if {$fed_by_chain} {
    continue
  }
  set chain [list $inst]
  set net [[$inst findITerm Y] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match "delaybuf_*" [[[lindex $loads 0] getInst] getName]]} {
      set next [[lindex $loads 0] getInst]
      lappend chain $next
      set net [[$next findITerm Y] getNet]
      continue
    }
    break
  }
  set gates_only [llength $loads]
  foreach iterm $loads {
    if {![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      set gates_only 0
    }
  }
  if {!$gates_only} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "delay buffers ahead of clock gates taken out: $removed"

# the flops' clock pins below a clock gate, through its subtree
foreach pin [get_pins -hierarchical */CLK] {
  set timer_pin([sta::sta_to_db_pin $pin]) $pin
}
proc gated_clock_pins {gate} {
  global timer_pin
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [info exists timer_pin($iterm)]} {
        lappend pins $timer_pin($iterm)
      }
    }
  }
  return $pins
}

proc gate_root {gate} {
  set net [[$gate findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      return [tree_root [$iterm getInst]]
    }
  }
  return ""
}

# flops whose clock this mode stops have no arrival
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc gate_clock_arrival {gate} {
  return [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
}

estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]
      && [gate_root $inst] eq $::env(CTS_MACRO_CLOCK_NET)} {
    set pins [gated_clock_pins $inst]
    if {[mean_arrival $pins] ne "" && abs([gate_clock_arrival $inst]) < 1e6} {
      lappend gates $inst
      set gate_pins($inst) $pins
      set gate_fixed($inst) 5.0
      set gate_best($inst) [list [[[$inst findITerm CLK] getNet] getName] [expr {abs([mean_arrival $pins] - $flop_latency)}]]
    }
  }
}

# the tree builder's own feed stands unless a round does better
for {set round 1} {$round <= 3} {incr round} {
  set worst 0.0
  foreach gate $gates {
    set below [expr {[mean_arrival $gate_pins($gate)] - [gate_clock_arrival $gate]}]
    set target_arrival [expr {$flop_latency - $below}]
    lassign [$gate getLocation] x y
    set best {}
    set best_cost 1e9
    foreach entry $tree_outputs {
      lassign $entry candidate arrival
      lassign [$candidate getLocation] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
      set predicted [expr {$arrival + $gate_fixed($gate) + $::env(CTS_MACRO_PS_PER_UM) * $distance}]
      set cost [expr {abs($predicted - $target_arrival)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $candidate $arrival $distance]
      }
    }
    lassign $best candidate arrival distance
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$candidate findITerm Y] getNet]
    set gate_feed($gate) [list $candidate $arrival $distance]
  }
  estimate_parasitics -placement
  foreach gate $gates {
    lassign $gate_feed($gate) candidate arrival distance
    set feed_arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
    set gate_fixed($gate) [expr {[gate_clock_arrival $gate] - $feed_arrival - $::env(CTS_MACRO_PS_PER_UM) * $distance}]
    set error [expr {[mean_arrival $gate_pins($gate)] - $flop_latency}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) < [lindex $gate_best($gate) 1]} {
      set gate_best($gate) [list [[[$candidate findITerm Y] getNet] getName] [expr {abs($error)}]]
    }
  }
  puts [format "round %d: clock gates within %.1f ps of the mean flop" $round $worst]
}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet [lindex $gate_best($gate) 0]]
}
estimate_parasitics -placement
set worst 0.0
foreach gate $gates {
  set error [expr {[mean_arrival $gate_pins($gate)] - $flop_latency}]
  set worst [expr {max($worst, abs($error))}]
  puts [format "%s (%d flops) from %s: %+.1f ps from the mean flop" [$gate getName] [llength $gate_pins($gate)] [lindex $gate_best($gate) 0] $error]
}
puts [format "clock gates within %.1f ps of the mean flop" $worst]

# the feeds come in steps of one tree buffer, and a gate left between two
# steps stays early, enough to take its port registers past the
# specification's 55.6 ps (63.6 ps, R22). such a gate gets delay buffers
# ahead of its clock pin, one at a time while each brings it nearer.
set trimmed 0
foreach gate $gates {
  set clock_pin [get_pins "[$gate getName]/CLK"]
  lassign [$gate getLocation] x y
  set error [expr {[mean_arrival $gate_pins($gate)] - $flop_latency}]
  set before $error
  set added 0
  while {$error < -$::env(CTS_GATE_TRIM_PS)} {
    incr trimmed
    set buffer [insert_buffer -load_pins [list $clock_pin] -buffer_cell $::env(CTS_GATE_TRIM_BUFFER) \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name gate_delay_$trimmed -net_name gate_delay_net_$trimmed]
    estimate_parasitics -placement
    set now [expr {[mean_arrival $gate_pins($gate)] - $flop_latency}]
    if {abs($now) >= abs($error)} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    set error $now
    incr added
  }
  if {$added} {
    puts [format "%s: %d delay buffers ahead of the gate, %+.1f ps to %+.1f ps from the mean flop" \
      [$gate getName] $added $before $error]
  }
}

repair_clock_nets
detailed_placement
check_placement -verbose
report_clock_skew -digits 1

# each scan flop's clock arrival, by which the chains are put in order
estimate_parasitics -placement
set channel [open $::env(OUT)/6_1_clock_arrivals.txt w]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    puts $channel [format "%s %.1f %.1f" [[$iterm getInst] getName] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}
close $channel

global_connect
write_db $::env(OUT)/6_1_tree.odb
