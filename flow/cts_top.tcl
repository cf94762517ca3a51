source flow/stage.tcl
read_placement_views $::env(OUT)/5_place.odb
set block [ord::get_db_block]

# clock wires are estimated with the per-um figures of the routed trunks,
# whose horizontal runs lie on M6. M5's figures make the top's own tree
# 32 ps slower than extracted (R20).
set_wire_rc -clock -resistance $::env(CTS_CLOCK_WIRE_RES) -capacitance $::env(CTS_CLOCK_WIRE_CAP)

# the tree builder gets only the nets below the clock muxes and the clock
# gates. given the root as well, it balances the muxes' branches against
# the slices' insertion delay with chains of delay buffers, which puts the
# top's flops about 1 ns after the clock pin. the root nets are buffered as
# wires.
set tree_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "u_test_clock.u_*_clk_mux.u_mux" $name]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  } elseif {[string match "ICG*" $master] && ![string match "u_test_clock.u_ph*" $name]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# the lockup gates stand in the controller at the west edge and their
# latches at the column boundaries, 180 to 550 um east, too far to leave
# unbuffered (153 ps of slew, R18). the divider's own registers hang on
# test_clk, which gets a tree of its own.
lappend tree_nets [[[$block findBTerm test_clk] getNet] getName]
puts "nets given to the tree builder: [llength $tree_nets]"

# the list is read as one string of names, so escaped names keep their backslashes
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# the top's own flops on a clock, by their clock pins
proc top_flop_clock {pin clock} {
  set cell [get_property [get_cells [get_full_name [$pin instance]]] ref_name]
  if {![string match SDFH* $cell] && ![string match DFF* $cell]} {
    return 0
  }
  foreach pin_clock [get_property $pin clocks] {
    if {[get_name $pin_clock] eq $clock} {
      return 1
    }
  }
  return 0
}

# the flops and the clock gates that a leaf net drives
proc sink_clock_pins {net clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells [get_full_name [$pin instance]]] ref_name]
    if {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} {
          lappend pins $pin
          break
        }
      }
    } elseif {[top_flop_clock $pin $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_clock_pins {net clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[top_flop_clock $pin $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the nets that drive the top's registers on a clock
proc leaf_nets {clock} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[top_flop_clock $pin $clock]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

# the tree builder clusters the spine's sparse flops over up to 270 um,
# which is too wide for their clock pins' slew. a leaf net whose registers
# spread wider than a cluster is split by place, each further group behind
# a buffer of its own at its centre. clock gates count among the leaf's
# sinks, since a leaf can hold gates as far apart as its flops.
set span_limit $::env(CTS_LEAF_SPAN_UM)
set splits 0
foreach clock {clk ring_clk} {
  set names {}
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set names [get_full_name $net] 1
    }
  }
  foreach name [dict keys $names] {
    set net [get_nets $name]
    set places {}
    foreach pin [sink_clock_pins $net $clock] {
      lappend places [list {*}[pin_place $pin] $pin]
    }
    set groups {}
    set group {}
    foreach place [lsort -real -index 0 $places] {
      lassign $place x y
      if {[llength $group]} {
        set xs [lmap member $group {lindex $member 0}]
        set ys [concat [lmap member $group {lindex $member 1}] $y]
        if {$x - [tcl::mathfunc::min {*}$xs] > $span_limit ||
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $place
    }
    if {[llength $group]} {
      lappend groups $group
    }
    if {[llength $groups] < 2} {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [pin_place $driver] driver_x driver_y
    set nearest -1
    set nearest_distance 1e12
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach member [lindex $groups $index] {
        set distance [expr {abs([lindex $member 0] - $driver_x) + abs([lindex $member 1] - $driver_y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set group [lindex $groups $index]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      incr splits
      insert_buffer -net $net -load_pins [lmap member $group {lindex $member 2}] -buffer_cell $::env(CTS_LEAF_BUFFER) \
        -location [list $centre_x $centre_y] -buffer_name leaf_split_$splits -net_name leaf_split_net_$splits
    }
  }
}
puts "leaf groups split off: $splits"

# long wires are buffered only once the leaves are split, because a
# register far from its leaf buffer would otherwise sit alone behind wire
# buffers, where the split cannot see it
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# the port budgets count from the registers' mean clock arrival with a
# minimum of zero, so an input register clocked at the mean needs four or
# five delay cells a bit (R09), and an output register little less.
# registers behind the data ports are clocked ahead of the mean (inputs) or
# after it (outputs) by CTS_PORT_LEAD_PS at the slow corner. the lead is
# taken from the mean of all registers, not from the leaf nets' target,
# because the specification holds port registers within 55.6 ps of that
# mean.
proc port_registers {direction} {
  set names {}
  foreach port [get_ports $::env(CTS_PORT_PATTERNS)] {
    if {[get_property $port direction] ne $direction} {
      continue
    }
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

set port_inputs [port_registers input]
set port_outputs [port_registers output]
puts "registers behind data ports: [dict size $port_inputs] inputs, [dict size $port_outputs] outputs"

# the share of a leaf's registers behind input ports less that behind outputs
proc port_side {pins} {
  set side 0
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::port_inputs $name]} {
      incr side -1
    } elseif {[dict exists $::port_outputs $name]} {
      incr side
    }
  }
  return [expr {double($side) / [llength $pins]}]
}

proc leaf_offset {pins} {
  set side [port_side $pins]
  if {$side < -0.5} {
    return -$::env(CTS_PORT_LEAD_PS)
  } elseif {$side > 0.5} {
    return $::env(CTS_PORT_LEAD_PS)
  }
  return 0
}

# mean latency of the top's own flops on a clock, late at the slow corner
# or early at the fast one
proc mean_flop_latency {clock property} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![top_flop_clock $pin $clock]} {
      continue
    }
    set arrival [get_property $pin $property]
    if {abs($arrival) < 1e6} {
      lappend latencies $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Gated branches reach their flops later than the free ones, by the clock
# gate and a subtree, so the port registers spread over 190 ps. Each leaf
# net's registers are brought up to a common arrival, the given quantile of
# the leaf nets' means, by delay buffers in series ahead of them. Sign-off
# holds the port registers to the mean of all registers, not to that
# quantile, so a leaf of port registers is brought to the mean of the top's
# flops moved by the port lead instead, to the nearest buffer, and the mean
# is taken again each round.
set balance_master $::env(CTS_COLUMN_DELAY_BUFFER)
set balanced 0
foreach clock {clk ring_clk} {
  set leaves {}
  foreach name [leaf_nets $clock] {
    set pins [register_clock_pins [get_nets $name] $clock]
    lappend leaves [list [mean_arrival $pins] $pins [leaf_offset $pins]]
  }
  set leaves [lsort -real -index 0 $leaves]
  set quantile_index [expr {min([llength $leaves] - 1, int($::env(CTS_BALANCE_QUANTILE) * [llength $leaves]))}]
  set target [lindex $leaves $quantile_index 0]
  puts [format "%s: %d leaf nets, means %.1f to %.1f ps, target %.1f ps, %d leaves ahead and %d after it at the ports" \
    $clock [llength $leaves] [lindex $leaves 0 0] [lindex $leaves end 0] $target \
    [llength [lsearch -all -index 2 -real $leaves -$::env(CTS_PORT_LEAD_PS)]] \
    [llength [lsearch -all -index 2 -real $leaves $::env(CTS_PORT_LEAD_PS)]]]

  # Three rounds, the first at the expected step and the later ones at the
  # step measured so far. A leaf's registers get a driver of their own, and
  # the delay buffers go in series ahead of it.
  set step $::env(CTS_BALANCE_STEP_PS)
  set own_driver {}
  for {set round 0} {$round < 3} {incr round} {
    set flop_mean [mean_flop_latency $clock arrival_max_rise]
    set added_count 0
    foreach leaf $leaves {
      lassign $leaf mean pins offset
      if {$offset == 0} {
        if {$mean >= $target - $::env(CTS_BALANCE_TOLERANCE_PS)} {
          continue
        }
        set count [expr {int(($target - $mean) / $step)}]
      } elseif {$offset > 0} {
        set count [expr {int(round(($flop_mean + $offset - $mean) / $step))}]
      } else {
        # an input leaf's first link is its own driver, about half a step
        # longer than a delay buffer
        set room [expr {($flop_mean + $offset - $mean) / $step}]
        set count [expr {int(round([dict exists $own_driver [get_full_name [lindex $pins 0]]] ? $room : $room - 0.5))}]
      }
      if {$count < 1} {
        continue
      }
      set location [list [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_place $pin] 0}]] / [llength $pins]}] \
        [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_place $pin] 1}]] / [llength $pins]}]]
      set first [get_full_name [lindex $pins 0]]
      set links $count
      if {![dict exists $own_driver $first]} {
        incr balanced
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $::env(CTS_LEAF_BUFFER) \
          -location $location -buffer_name leaf_delay_$balanced -net_name leaf_delay_net_$balanced
        dict set own_driver $first 1
        incr links -1
      }
      set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"] 0]
      set driver_input [get_pins [get_full_name [$driver instance]]/A]
      for {set link 0} {$link < $links} {incr link} {
        incr balanced
        insert_buffer -net [get_nets -of_objects $driver_input] -load_pins [list $driver_input] -buffer_cell $balance_master \
          -location $location -buffer_name leaf_delay_$balanced -net_name leaf_delay_net_$balanced
      }
      incr added_count $count
    }
    estimate_parasitics -placement
    set moved 0.0
    set updated {}
    foreach leaf $leaves {
      lassign $leaf mean pins offset
      set now [mean_arrival $pins]
      set moved [expr {$moved + $now - $mean}]
      lappend updated [list $now $pins $offset]
    }
    if {$added_count > 0 && $moved > 0} {
      set step [expr {$moved / $added_count}]
    }
    set leaves [lsort -real -index 0 $updated]
    puts [format "  round %d: %d delay buffers, %.1f ps a buffer, means now %.1f to %.1f ps, flops' mean %.1f ps" $round \
      $added_count $step [lindex $leaves 0 0] [lindex $leaves end 0] [mean_flop_latency $clock arrival_max_rise]]
  }
}

# The input registers behind a clock gate come late by the gate and its
# subtree, which delay buffers cannot take back. Such a gate, if its
# registers come after the mean, has its clock pin moved up the tree, one
# buffer at a time, until they are ahead of the mean by the port lead, and
# delay buffers then take up any excess short of the lead.
proc gate_registers {gate} {
  set pins {}
  set nets [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_property [$pin instance] ref_name]
      if {[string match BUF* $cell]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      } elseif {[string match SDFH* $cell] || [string match DFF* $cell]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# a clock pin moved up the tree, one buffer at a time, while its registers
# come after the limit
proc move_up {iterm pins limit} {
  set steps 0
  while {[mean_arrival $pins] > $limit} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    incr steps
  }
  return $steps
}

set moved_gates 0
set gate_drivers 0
set flop_mean [mean_flop_latency clk arrival_max_rise]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  if {[string match "u_test_clock.*" $name]} {
    continue
  }
  set pins [gate_registers $gate]
  if {![llength $pins] || [port_side $pins] > -0.9} {
    continue
  }
  set goal [expr {$flop_mean - $::env(CTS_PORT_LEAD_PS)}]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set iterm [sta::sta_to_db_pin $clock_pin]
  set before [mean_arrival $pins]
  # a gate whose registers are already ahead of the mean stays where it is
  set steps [move_up $iterm $pins [expr {$goal + $::env(CTS_PORT_LEAD_PS)}]]

  # a gate moved onto a trunk net can stand far from its driver, so it gets
  # a driver of its own beside it, which moves up in its place
  set driver [[$iterm getNet] getFirstOutput]
  if {$steps && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    if {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / 1000.0 > $span_limit} {
      incr gate_drivers
      set buffer [insert_buffer -load_pins [list $clock_pin] -buffer_cell $::env(CTS_LEAF_BUFFER) \
        -location [pin_place $clock_pin] -buffer_name gate_driver_$gate_drivers -net_name gate_driver_net_$gate_drivers]
      estimate_parasitics -placement
      incr steps [move_up [[sta::sta_to_db_inst $buffer] findITerm A] $pins [expr {$goal + $::env(CTS_PORT_LEAD_PS)}]]
    }
  }
  set delays 0
  set count [expr {int(floor(($goal - [mean_arrival $pins]) / $::env(CTS_BALANCE_STEP_PS)))}]
  lassign [pin_place $clock_pin] x y
  for {set link 0} {$link < $count} {incr link} {
    incr balanced
    insert_buffer -load_pins [list $clock_pin] -buffer_cell $balance_master -location [list $x $y] \
      -buffer_name leaf_delay_$balanced -net_name leaf_delay_net_$balanced
    incr delays
  }
  if {$delays} {
    estimate_parasitics -placement
  }
  incr moved_gates
  puts [format "  gate %s: %d registers, %.1f ps, moved up %d buffers, %d delay buffers, now %.1f ps (goal %.1f)" \
    $name [llength $pins] $before $steps $delays [mean_arrival $pins] $goal]
}
puts "clock gates of input registers moved up: $moved_gates, $gate_drivers with a driver of their own"

# A pin's clock latency at a corner as sign-off takes it, midway between
# its early and late arrival, in ps.
proc corner_latency {pin clock corner} {
  # the path iterator does not bring the arrivals up to date by itself
  get_property $pin arrival_min_rise
  get_property $pin arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# The test phases reach the clock muxes on nets of their own, which
# placement left unbuffered. Each is built as a twin of clk's root, buffer
# for buffer at the same places and of the same cells, so that a phase
# reaches each column's mux as much after clk as it reaches the top's.
# Phase 0 stands in at the column muxes of clk, through the column's phase
# select where there is one, and phase k at the select of column k.
proc root_muxes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[root_muxes [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "A1"} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc twin_root {clk_net phase_net stand_ins} {
  foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach mux [root_muxes [[$inst findITerm Y] getNet]] {
      if {[dict exists $stand_ins $mux]} {
        lappend pins {*}[dict get $stand_ins $mux]
      }
    }
    if {![llength $pins]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr ::phase_buffers
    set buffer [insert_buffer -net $phase_net -load_pins [get_pins $pins] -buffer_cell [[$inst getMaster] getName] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - $::env(CTS_PHASE_ROW_OFFSET_UM)}]] \
      -buffer_name phase_trunk_$::phase_buffers -net_name phase_trunk_net_$::phase_buffers]
    twin_root [[$inst findITerm Y] getNet] [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] $stand_ins
  }
}

set controller u_test_clock
set clk_root [[$block findBTerm clk] getNet]
set root_master $::env(CTS_ROOT_BUFFER)
foreach iterm [$clk_root getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_master [[[$iterm getInst] getMaster] getName]
  }
}
set phase_buffers 0
for {set phase 0} {$phase < 4} {incr phase} {
  set gate [$block findInst $controller.u_ph${phase}_gate.u_gate]
  set net [[$gate findITerm GCLK] getNet]
  $net setDoNotTouch 0
  set stand_ins {}
  for {set column 0} {$column < 4} {incr column} {
    set mux $controller.u_col${column}_clk_mux.u_mux
    if {$column == 0 && $phase == 0} {
      dict set stand_ins $mux [list $mux/B1 $controller.u_col0_ring_clk_mux.u_mux/B1]
    } elseif {$column > 0 && $phase == 0} {
      dict set stand_ins $mux [list $controller.u_col${column}_select.u_mux/A1]
    } elseif {$column == $phase} {
      dict set stand_ins $mux [list $controller.u_col${column}_select.u_mux/B1]
    }
  }
  if {$phase == 0} {
    dict set stand_ins $controller.u_top_clk_mux.u_mux \
      [list $controller.u_top_clk_mux.u_mux/B1 $controller.u_top_ring_clk_mux.u_mux/B1]
  }
  lassign [$gate getLocation] x y
  incr phase_buffers
  set root [insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $root_master \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name phase_trunk_$phase_buffers \
    -net_name phase_trunk_net_$phase_buffers]
  twin_root $clk_root [get_nets -of_objects [get_pins [get_full_name $root]/Y]] $stand_ins
}
for {set column 1} {$column < 4} {incr column} {
  [[[$block findInst $controller.u_col${column}_select.u_mux] findITerm Y] getNet] setDoNotTouch 0
}
puts "test phase trunk buffers: $phase_buffers, of $root_master"

# The phase nets are no clock nets in the functional constraints, and the
# wire estimate took them as signal wires, 50 ps slower to the top's mux
# than clk's trunk, until global routing marked them as clock nets. They
# are marked here.
proc mark_phase_nets {} {
  set block [ord::get_db_block]
  for {set phase 0} {$phase < 4} {incr phase} {
    [[[$block findInst u_test_clock.u_ph${phase}_gate.u_gate] findITerm GCLK] getNet] setSigType CLOCK
  }
  for {set column 1} {$column < 4} {incr column} {
    [[[$block findInst u_test_clock.u_col${column}_select.u_mux] findITerm Y] getNet] setSigType CLOCK
  }
  foreach net [$block getNets] {
    if {[string match phase_trunk_net_* [$net getName]] || [string match phase_trim_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}
mark_phase_nets

# Capture runs every column on phase 0, and its path to columns 1 to 3
# passes their phase selects as well. A probe clock at phase 0's gate gives
# each mux's test arrival less its functional one, and the muxes that the
# phase reaches early get delay buffers ahead of them until every column
# and the top's muxes stand alike at both corners. The probe is created
# before the wires are estimated, so that the trunks are taken as clock
# wires like clk's.
create_clock -name phase_probe -period 10000 [get_pins $controller.u_ph0_gate.u_gate/GCLK]
set_propagated_clock [get_clocks phase_probe]
estimate_parasitics -placement
set phase_groups {}
foreach group {top col0 col1 col2 col3} {
  set muxes [list [list $controller.u_${group}_clk_mux.u_mux clk] [list $controller.u_${group}_ring_clk_mux.u_mux ring_clk]]
  if {$group in {top col0}} {
    set pins [lmap mux $muxes {expr {"[lindex $mux 0]/B1"}}]
  } else {
    set pins [list $controller.u_${group}_select.u_mux/A1]
  }
  dict set phase_groups $group [list $muxes $pins]
}

# test arrival less functional arrival at a group's muxes, by corner
proc phase_lag {group} {
  lassign [dict get $::phase_groups $group] muxes pins
  set lag {}
  foreach corner {slow fast} {
    set total 0.0
    foreach mux $muxes {
      lassign $mux name clock
      set total [expr {$total + [corner_latency [get_pins $name/B1] phase_probe $corner] \
        - [corner_latency [get_pins $name/A1] $clock $corner]}]
    }
    lappend lag [expr {$total / [llength $muxes]}]
  }
  return $lag
}

set trim_master $::env(CTS_PHASE_TRIM_BUFFER)
set trim_step $::env(CTS_PHASE_TRIM_STEP_PS)
set trims 0
for {set pass 0} {$pass < 8} {incr pass} {
  set lags {}
  foreach group [dict keys $phase_groups] {
    dict set lags $group [tcl::mathop::+ {*}[phase_lag $group]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lags]]
  set added_now 0
  dict for {group lag} $lags {
    if {$latest - $lag < $trim_step} {
      continue
    }
    set pins [lindex [dict get $phase_groups $group] 1]
    lassign [pin_place [get_pins [lindex $pins 0]]] x y
    incr trims
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $trim_master -location [list $x [expr {$y - $::env(CTS_PHASE_ROW_OFFSET_UM)}]] \
      -buffer_name phase_trim_$trims -net_name phase_trim_net_$trims
    incr added_now
  }
  if {!$added_now} {
    break
  }
  mark_phase_nets
  estimate_parasitics -placement
}
set top_lag [phase_lag top]
foreach group [dict keys $phase_groups] {
  lassign [phase_lag $group] slow fast
  puts [format "  phase 0 at the %s muxes: %+.1f ps (slow) and %+.1f ps (fast) against the top's, after clk" $group \
    [expr {$slow - [lindex $top_lag 0]}] [expr {$fast - [lindex $top_lag 1]}]]
}
puts "test phase delay buffers: $trims, of $trim_master"
delete_clock [get_clocks phase_probe]
foreach net [$block getNets] {
  if {[string match phase_trunk_net_* [$net getName]] || [string match phase_trim_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Each column's delay runs from its mux to the slices' clock pins. The
# slice's insertion delay is nearly all cells, like the delay buffers, but
# the top's flops hang on a tree that is mostly wire and, for the columns
# west of the top's mux, on more of clk's root as well, so a chain of
# buffers alone meets the top's flops at one corner only. The delay is
# made of buffers beside the mux and of pairs of wire buffers that carry
# the clock out along the spine and back, whose delay is mostly wire and
# scales across the corners as the top's tree does. The buffer count and
# the pairs' span are solved from both corners' offsets, each taken as
# sign-off takes latency, and then corrected as measured.
proc column_offsets {column port top insertion} {
  set offsets {}
  foreach corner {slow fast} {
    set total 0.0
    foreach slice [list $column [expr {$column + 4}]] {
      set total [expr {$total + [corner_latency [get_pins u_slice_$slice/$port] $port $corner]}]
    }
    lappend offsets [expr {$total / 2 + [dict get $insertion $corner] - [dict get $top $corner]}]
  }
  return $offsets
}

# x a + y b = r, for pairs of corners
proc solve_corners {a b r} {
  lassign $a a_slow a_fast
  lassign $b b_slow b_fast
  lassign $r r_slow r_fast
  set determinant [expr {$a_slow * $b_fast - $a_fast * $b_slow}]
  if {abs($determinant) < 1e-6} {
    return {}
  }
  return [list [expr {($r_slow * $b_fast - $r_fast * $b_slow) / $determinant}] \
    [expr {($a_slow * $r_fast - $a_fast * $r_slow) / $determinant}]]
}

proc add_delay_cell {mux x y} {
  incr ::column_buffers
  set net [[$mux findITerm Y] getNet]
  set buffer [insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $::env(CTS_COLUMN_DELAY_BUFFER) \
    -location [list $x $y] -buffer_name column_delay_$::column_buffers -net_name column_delay_net_$::column_buffers]
  return [get_full_name $buffer]
}

# a pair after the column's first delay buffer, the far one at the span
proc add_wire_pair {first x y far_x} {
  set pair {}
  foreach place [list $x $far_x] {
    incr ::column_buffers
    set buffer [insert_buffer -net [get_nets -of_objects [get_pins $first/Y]] -buffer_cell $::env(CTS_COLUMN_WIRE_BUFFER) \
      -location [list $place $y] -buffer_name column_wire_$::column_buffers -net_name column_wire_net_$::column_buffers]
    lappend pair [get_full_name $buffer]
  }
  return $pair
}

proc set_span {pairs x y direction span} {
  set block [ord::get_db_block]
  foreach pair $pairs {
    set far [$block findInst [lindex $pair 1]]
    $far setLocation [expr {int(round(($x + $direction * $span) * 1000))}] [expr {int(round($y * 1000))}]
  }
}

# remove_buffers with no instance removes every buffer of the design
proc remove_named {names} {
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names] || ![llength $cells]} {
    error "buffers $names not found"
  }
  remove_buffers {*}$cells
}

proc remove_cells {cells count} {
  for {set index 0} {$index < $count && [llength $cells] > 1} {incr index} {
    remove_named [lindex $cells end]
    set cells [lrange $cells 0 end-1]
  }
  return $cells
}

# the slices' own insertion delay can exceed what the root leaves a
# column, as it does on views that carry the slice's wires. delay buffers
# after the top's clk mux then bring the top's flops later, until every
# column with one delay buffer is ahead of them at both corners, and the
# columns are solved against that.
set slow_lib [lsearch -inline $::env(PLACE_BLOCK_LIBS) *_slow.lib]
set fast_lib [lsearch -inline $::env(PLACE_BLOCK_LIBS) *_fast.lib]

proc top_flop_means {port} {
  set top {}
  dict for {corner mean} [lindex [::clock_arrival::measure $port] 2] {
    dict set top $corner [expr {$mean * 1e12}]
  }
  return $top
}

proc latest_column {port insertion} {
  set block [ord::get_db_block]
  set top [top_flop_means $port]
  set latest -1e9
  for {set column 0} {$column < 4} {incr column} {
    set mux [$block findInst "u_test_clock.u_col${column}_${port}_mux.u_mux"]
    lassign [$mux getLocation] x y
    set cell [add_delay_cell $mux [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max $latest {*}[column_offsets $column $port $top $insertion]]
    remove_named $cell
  }
  estimate_parasitics -placement
  return $latest
}

set top_mux [$block findInst u_test_clock.u_top_clk_mux.u_mux]
set clk_insertion [dict create slow [view_insertion $slow_lib clk] fast [view_insertion $fast_lib clk]]
set top_delays 0
set latest [latest_column clk $clk_insertion]
while {$latest > -$::env(CTS_COLUMN_TOLERANCE_PS) && $top_delays < 12} {
  lassign [$top_mux getLocation] x y
  set net [[$top_mux findITerm Y] getNet]
  insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $::env(CTS_COLUMN_DELAY_BUFFER) \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name top_delay -net_name top_delay_net
  incr top_delays
  set latest [latest_column clk $clk_insertion]
}
puts [format "clk delay buffers after the top's mux: %d; latest column with one delay buffer %+.1f ps" $top_delays $latest]

# in the test modes the phase reaches the top's clk and ring_clk muxes
# together. the top's ring registers hang on a far smaller tree than its
# clk registers, and each column's ring_clk delay is solved against them,
# which would put each slice's ring_clk pin well ahead of its clk pin in
# test. delay buffers after the top's ring_clk mux bring its registers as
# far below the mux as clk's are.
proc depth_below_mux {port} {
  set mux [get_pins u_test_clock.u_top_${port}_mux.u_mux/Y]
  set depth {}
  dict for {corner mean} [lindex [::clock_arrival::measure $port] 2] {
    dict set depth $corner [expr {$mean * 1e12 - [corner_latency $mux $port $corner]}]
  }
  return $depth
}

proc ring_shortfall {} {
  estimate_parasitics -placement
  return [expr {[dict get [depth_below_mux clk] slow] - [dict get [depth_below_mux ring_clk] slow]}]
}

set ring_mux [$block findInst u_test_clock.u_top_ring_clk_mux.u_mux]
set ring_delays {}
set shortfall [ring_shortfall]
puts [format "ring_clk registers %.1f ps less deep below their mux than clk's (slow)" $shortfall]
while {$shortfall > 0 && [llength $ring_delays] < 40} {
  lassign [$ring_mux getLocation] x y
  set net [[$ring_mux findITerm Y] getNet]
  set buffer [insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $::env(CTS_COLUMN_DELAY_BUFFER) \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ring_delay -net_name ring_delay_net]
  lappend ring_delays [get_full_name $buffer]
  set after [ring_shortfall]
  if {abs($after) >= abs($shortfall)} {
    remove_named [lindex $ring_delays end]
    set ring_delays [lrange $ring_delays 0 end-1]
    break
  }
  set shortfall $after
}

# the last step takes the buffer size that leaves the least, or none
lassign [$ring_mux getLocation] x y
set net [[$ring_mux findITerm Y] getNet]
set buffer [insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $::env(CTS_COLUMN_DELAY_BUFFER) \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ring_delay -net_name ring_delay_net]
set cell [sta::sta_to_db_inst $buffer]
set best [list [expr {abs($shortfall)}] none]
foreach master $::env(CTS_RING_TRIM_BUFFERS) {
  $cell swapMaster [[ord::get_db] findMaster $master]
  set after [ring_shortfall]
  if {abs($after) < [lindex $best 0]} {
    set best [list [expr {abs($after)}] $master]
  }
}
if {[lindex $best 1] eq "none"} {
  remove_named [get_full_name $buffer]
} else {
  $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  lappend ring_delays [get_full_name $buffer]
}
estimate_parasitics -placement
set clk_depth [depth_below_mux clk]
set ring_depth [depth_below_mux ring_clk]
puts [format "ring_clk delay buffers: %d; below the muxes clk %.1f and ring_clk %.1f ps (slow), %.1f and %.1f ps (fast)" \
  [llength $ring_delays] [dict get $clk_depth slow] [dict get $ring_depth slow] [dict get $clk_depth fast] [dict get $ring_depth fast]]

set span_longest $::env(CTS_COLUMN_WIRE_UM)
set span_shortest 5.0
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2000.0}]
set column_buffers 0
foreach port {clk ring_clk} {
  set top {}
  dict for {corner mean} [lindex [::clock_arrival::measure $port] 2] {
    dict set top $corner [expr {$mean * 1e12}]
  }
  set insertion [dict create slow [view_insertion $slow_lib $port] fast [view_insertion $fast_lib $port]]
  puts [format "%s: top flops at %.1f ps (slow) and %.1f ps (fast), slice insertion %.1f and %.1f ps" $port \
    [dict get $top slow] [dict get $top fast] [dict get $insertion slow] [dict get $insertion fast]]
  for {set column 0} {$column < 4} {incr column} {
    set mux [$block findInst "u_test_clock.u_col${column}_${port}_mux.u_mux"]
    lassign [$mux getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set direction [expr {$x < $centre ? 1 : -1}]
    # The first buffer unloads the mux and gives less than the others, so
    # the second one gives the step. One pair at the longest span gives the
    # pairs' step.
    set cells [list [add_delay_cell $mux $x $y]]
    estimate_parasitics -placement
    set one [column_offsets $column $port $top $insertion]
    lappend cells [add_delay_cell $mux $x $y]
    estimate_parasitics -placement
    set two [column_offsets $column $port $top $insertion]
    set cell_step [lmap after $two before $one {expr {$after - $before}}]
    set span $span_longest
    set pairs [list [add_wire_pair [lindex $cells 0] $x $y [expr {$x + $direction * $span}]]]
    estimate_parasitics -placement
    set offsets [column_offsets $column $port $top $insertion]
    set pair_step [lmap after $offsets before $two {expr {$after - $before}}]
    set counts [solve_corners $cell_step $pair_step [lmap offset $offsets {expr {-$offset}}]]
    set pair_count [expr {[llength $counts] ? 1 + [lindex $counts 1] : 1}]
    set pair_wanted [expr {max(1, int(ceil($pair_count - 0.25)))}]
    set span [expr {max($span_shortest, min($span_longest, $span_longest * $pair_count / $pair_wanted))}]
    while {[llength $pairs] < $pair_wanted} {
      lappend pairs [add_wire_pair [lindex $cells 0] $x $y [expr {$x + $direction * $span}]]
    }
    set_span $pairs $x $y $direction $span
    set wanted [expr {[llength $counts] ? max(1, int(round(2 + [lindex $counts 0] + ($pair_count - $pair_wanted) * [lindex $pair_step 0] / [lindex $cell_step 0]))) : 2}]
    for {set count [llength $cells]} {$count < $wanted} {incr count} {
      lappend cells [add_delay_cell $mux $x $y]
    }
    set cells [remove_cells $cells [expr {[llength $cells] - $wanted}]]
    estimate_parasitics -placement

    # The span sets the corners' offsets equal and opposite, by secant
    # steps. What is left differs by corner, and a buffer moves that
    # difference by what it adds at the slow corner beyond the fast one,
    # less what the span takes back to keep the balance. The best state
    # seen is kept.
    set sum_cells [expr {[lindex $cell_step 0] + [lindex $cell_step 1]}]
    set span_gain [expr {([lindex $pair_step 0] + [lindex $pair_step 1]) / $span_longest}]
    set gain_ratio [expr {([lindex $pair_step 0] - [lindex $pair_step 1]) / ([lindex $pair_step 0] + [lindex $pair_step 1])}]
    set cell_skew [expr {[lindex $cell_step 0] - [lindex $cell_step 1] - $sum_cells * $gain_ratio}]
    set best {}
    for {set pass 0} {$pass < 6} {incr pass} {
      for {set turn 0} {$turn < 5 && [llength $pairs]} {incr turn} {
        set offsets [column_offsets $column $port $top $insertion]
        set sum [expr {[lindex $offsets 0] + [lindex $offsets 1]}]
        if {abs($sum) < 1.0} {
          break
        }
        set new_span [expr {max($span_shortest, min($span_longest, $span - $sum / ($span_gain * [llength $pairs])))}]
        if {abs($new_span - $span) < 0.5} {
          break
        }
        set_span $pairs $x $y $direction $new_span
        estimate_parasitics -placement
        set moved [column_offsets $column $port $top $insertion]
        set gain [expr {([lindex $moved 0] + [lindex $moved 1] - $sum) / ($new_span - $span) / [llength $pairs]}]
        if {$gain > 0} {
          set span_gain $gain
        }
        set span $new_span
      }
      set offsets [column_offsets $column $port $top $insertion]
      set sum [expr {[lindex $offsets 0] + [lindex $offsets 1]}]
      set skew [expr {[lindex $offsets 0] - [lindex $offsets 1]}]
      set worst [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
      if {![llength $best] || $worst < [lindex $best 0]} {
        set best [list $worst [llength $cells] [llength $pairs] $span]
      }

      # a sum that the span cannot take up needs a buffer or a pair more or less
      if {[llength $pairs] && $span <= $span_shortest && $sum > $sum_cells / 2} {
        if {[llength $cells] > 1} {
          set cells [remove_cells $cells 1]
        } else {
          remove_named [lindex $pairs end]
          set pairs [lrange $pairs 0 end-1]
        }
      } elseif {[llength $pairs] && $span >= $span_longest && $sum < -$sum_cells / 2} {
        lappend pairs [add_wire_pair [lindex $cells 0] $x $y [expr {$x + $direction * $span}]]
      } elseif {![llength $pairs] && abs($sum) > $sum_cells / 2} {
        set more [expr {int(round(-$sum / $sum_cells))}]
        for {set count 0} {$count < $more} {incr count} {
          lappend cells [add_delay_cell $mux $x $y]
        }
        set cells [remove_cells $cells [expr {-$more}]]
      } else {
        if {$worst <= $::env(CTS_COLUMN_TOLERANCE_PS) || ![llength $pairs] || $cell_skew <= 0} {
          break
        }
        set more [expr {max(-3, min(3, int(round(-$skew / $cell_skew))))}]
        set more [expr {max($more, 1 - [llength $cells])}]
        if {$more == 0} {
          break
        }
        for {set count 0} {$count < $more} {incr count} {
          lappend cells [add_delay_cell $mux $x $y]
        }
        set cells [remove_cells $cells [expr {-$more}]]
      }
      estimate_parasitics -placement
    }

    # back to the best state if the last pass left a worse one
    set offsets [column_offsets $column $port $top $insertion]
    if {max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) > [lindex $best 0] + 0.5 && [lindex $best 2] == [llength $pairs]} {
      lassign $best worst cell_count pair_count span
      for {set count [llength $cells]} {$count < $cell_count} {incr count} {
        lappend cells [add_delay_cell $mux $x $y]
      }
      set cells [remove_cells $cells [expr {[llength $cells] - $cell_count}]]
      if {[llength $pairs]} {
        set_span $pairs $x $y $direction $span
      }
      estimate_parasitics -placement
    }
    set offsets [column_offsets $column $port $top $insertion]
    puts [format "  column %d: %d delay buffers, %d wire pairs over %.1f um, slices' flops %+.1f ps from the top's (slow), %+.1f ps (fast)" \
      $column [llength $cells] [llength $pairs] [expr {[llength $pairs] ? $span : 0}] {*}$offsets]
    dict set column_cells $port $column $cells
  }
}

# in the test modes one phase reaches both muxes of a column, and the
# slice is timed with it at both clock pins together. a ring_clk column
# carries more delay buffers after its mux than the clk column, which puts
# its slices' ring_clk pins after their clk pins in test. delay buffers of a
# ring_clk column move from after its mux to its functional input, which
# keeps the functional arrival, until the paths below the two muxes match.
proc below_mux {column port} {
  set mux [get_pins u_test_clock.u_col${column}_${port}_mux.u_mux/Y]
  set total 0.0
  foreach slice [list $column [expr {$column + 4}]] {
    set total [expr {$total + [corner_latency [get_pins u_slice_$slice/$port] $port slow]}]
  }
  return [expr {$total / 2 - [corner_latency $mux $port slow]}]
}

set feeds 0
for {set column 0} {$column < 4} {incr column} {
  set cells [dict get $column_cells ring_clk $column]
  set mux [$block findInst "u_test_clock.u_col${column}_ring_clk_mux.u_mux"]
  lassign [$mux getLocation] x y
  estimate_parasitics -placement
  set gap [expr {[below_mux $column ring_clk] - [below_mux $column clk]}]
  set before $gap
  set moved 0
  while {$gap > 0 && [llength $cells] > 0} {
    remove_named [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    incr feeds
    set feed [insert_buffer -load_pins [get_pins u_test_clock.u_col${column}_ring_clk_mux.u_mux/A1] \
      -buffer_cell $::env(CTS_COLUMN_DELAY_BUFFER) -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name column_feed_$feeds -net_name column_feed_net_$feeds]
    estimate_parasitics -placement
    set after [expr {[below_mux $column ring_clk] - [below_mux $column clk]}]
    if {abs($after) >= abs($gap)} {
      remove_named [get_full_name $feed]
      lappend cells [add_delay_cell $mux [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      estimate_parasitics -placement
      break
    }
    set gap $after
    incr moved
  }
  puts [format "  column %d: %d ring_clk delay buffers moved ahead of the mux, ring_clk pins %+.1f ps from the clk pins below the muxes (slow), %+.1f before" \
    $column $moved $gap $before]
}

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
