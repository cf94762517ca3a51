source flow/stage.tcl
set ::clock_tree_built 1
set eco $::env(OUT)/eco
file mkdir $eco

# A test-mode session of a level with divided clocks loads one corner
# (hold_shift_fast and so on), because a generated clock's latency mixes the
# corners when both are loaded.
if {[regexp {^hold_(shift|capture)(?:_(slow|fast))?$} $::env(ECO_MODE) -> hold_mode corner] && $corner ne ""} {
  set ::env(CORNERS) $corner
}
set loaded_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set start_time [clock seconds]

proc step {text} {
  puts "eco [format %5d [expr {[clock seconds] - $::start_time}]] s: $text"
}

proc report_slacks {label} {
  step $label
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

proc write_list {file items} {
  set channel [open $file w]
  puts -nonewline $channel [join $items "\n"]
  close $channel
}

proc read_layout {db} {
  source flow/libraries.tcl
  read_db $db
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(PLACE_CLOCK_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
  set_dont_use $::env(SYNTH_DONT_USE)
}

# A level whose clock pins carry clk and the test phase on one tree (the
# slice) repairs hold in the functional session with the test ports free
# (ECO_FREE_TEST_PORTS) as well. Held at 1, the clock gates' SE pins leave
# the timer only their falling-edge arcs.
proc free_test_ports {free} {
  if {[info exists ::env(ECO_FREE_TEST_PORTS)]} {
    if {$free} {
      unset_case_analysis [get_ports $::env(ECO_FREE_TEST_PORTS)]
    } else {
      set_case_analysis 0 [get_ports $::env(ECO_FREE_TEST_PORTS)]
    }
  }
}

proc worst_hold_all_modes {} {
  set hold [sta::worst_slack_cmd min]
  free_test_ports 1
  set hold [expr {min($hold, [sta::worst_slack_cmd min])}]
  free_test_ports 0
  return $hold
}

# In shift the kit's clock gate, its SE held at 1, passes no rising edge in
# the timer, which leaves the flops behind it untimed, though sign-off times
# them. The gates' SE pins are freed, as in the repair before routing.
proc free_gate_enables {} {
  if {[info exists ::env(REPAIR_SHIFT_ENABLE_PORT)]} {
    unset_case_analysis [get_ports $::env(REPAIR_SHIFT_ENABLE_PORT)]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  } else {
    unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ ICG* && full_name !~ u_test_clock*"] \
      -filter "lib_pin_name == SE"]
  }
}

# the layout before the edits, which the later sessions read back
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terms]
}

proc record_layout {} {
  set ::before_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::before_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::before_nets [$net getName] [net_terms $net]
    }
  }
}

set rerouted {}
proc save_state {} {
  set channel [open $::eco/state.tcl w]
  foreach name {before_insts before_nets edited rerouted} {
    puts $channel [list set ::$name [set ::$name]]
  }
  close $channel
}

proc changed_cells {} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_insts $name]
        || [dict get $::before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# new nets, nets with other pins, and nets on a changed cell
proc touched_nets {changed} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set hit [expr {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_terms $net]}]
    foreach iterm [$net getITerms] {
      if {$hit} {
        break
      }
      set hit [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$hit} {
      lappend touched $net
    }
  }
  return $touched
}

# A SPEF read drops the parasitics of every net that it lacks, so the
# estimates of the touched nets are written as SPEF and read in one file
# with the extracted nets that stand. Nets with global routes of their own
# (routed_terms, while their pins stay as routed) take the routes' estimates,
# the others placement estimates.
set routed_terms [dict create]
set base_spef $eco/extracted.spef

proc read_with_estimates {placed routed} {
  set sources {}
  foreach {source names} [list global_routing $routed placement $placed] {
    if {[llength $names]} {
      write_list $::eco/estimated_$source.txt [lsort -unique $names]
      estimate_parasitics -$source -spef_file $::eco/estimate_$source.spef
      lappend sources $source
    }
  }
  estimate_parasitics -placement
  foreach corner $::loaded_corners {
    set merged $::base_spef
    foreach source $sources {
      # with one corner loaded the estimate has no corner in its name
      set estimate [expr {[llength $::loaded_corners] > 1 ? "$::eco/estimate_${source}_$corner.spef" : "$::eco/estimate_$source.spef"}]
      exec python3 flow/spef_merge.py $merged $::eco/estimated_$source.txt $estimate $::eco/merged_$source.spef
      set merged $::eco/merged_$source.spef
    }
    read_spef -corner $corner $merged
  }
  foreach source $sources {
    file delete $::eco/merged_$source.spef {*}[glob -nocomplain $::eco/estimate_$source*.spef]
  }
}

proc read_touched_estimates {} {
  set names [concat [lmap net [touched_nets [changed_cells]] {$net getName}] $::edited [dict keys $::routed_terms]]
  set placed {}
  set routed {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [dict exists $::routed_terms $name] && [dict get $::routed_terms $name] eq [net_terms $net]} {
      lappend routed $name
    } else {
      lappend placed $name
    }
  }
  read_with_estimates $placed $routed
}

# port buffers are kept from the resizer, which would remove them in a
# setup repair. hold repair stops with RSZ-3009 at a port whose only load is
# a kept buffer, so they are freed while hold is repaired.
proc keep_port_buffers {keep} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
      $inst setDoNotTouch $keep
    }
  }
}

proc repair_hold {} {
  unset_dont_use $::env(REPAIR_HOLD_DELAY_CELLS)
  keep_port_buffers 0
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -max_buffer_percent $::env(REPAIR_HOLD_BUFFER_PCT)
  keep_port_buffers 1
  set_dont_use $::env(REPAIR_HOLD_DELAY_CELLS)
}

# slew and load, setup, then hold with the test ports free, and the edits
# timed again on their legal places
proc repair_all {setup_margin args} {
  est::set_parasitics_src placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$args
  free_test_ports 1
  repair_hold
  free_test_ports 0
  legalize
  read_touched_estimates
}

# a net over its slew or load limit has the farther half of its loads, by
# distance from the driver, moved behind a buffer (ECO_SPLIT_BUFFER) at
# their centre. clock nets are left to the tree, because a split would put
# clock pins (a lockup latch column's, for one) behind a data buffer.
proc split_slew_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [exact_pin $name]
      if {[llength $pin] == 1 && ![sta::is_clock $pin]} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set number 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    foreach load $far {
      incr sx [lindex $load 2]
      incr sy [lindex $load 3]
    }

    # a net of fewer than four loads (such as a scan hop) has every load
    # put behind one buffer halfway along, which halves the wire that the
    # driver sees
    if {[llength $loads] < 4} {
      set far $loads
      set sx 0
      set sy 0
      foreach load $far {
        incr sx [expr {($dx + [lindex $load 2]) / 2}]
        incr sy [expr {($dy + [lindex $load 3]) / 2}]
      }
    }
    while {[$block findInst split_buffer_$number] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)] split_buffer_$number]
    set output [odb::dbNet_create $block split_buffer_net_$number]
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    foreach load $far {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::edited $name
    step "[llength $far] of [llength $loads] loads of $name behind [$buffer getName]"
  }
}

# a clock gate whose enable misses setup takes the SLVT cell of its size,
# which has the same footprint and pins. the resizer leaves clock gates
# alone, and at the slow corner the kit's ICGx1 needs 68 to 77 ps of setup
# on an enable with 84 ps of slew (R17), launched from a flop clocked about
# 150 ps after the gate.
proc speed_gate_enables {margin} {
  set swapped 0
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max [expr {$margin * 1e-12}]] {
    set pin [[$end path] pin]
    if {[get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast
    if {$fast ne $name && [[ord::get_db] findMaster $fast] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster $fast]
      incr swapped
    }
  }
  step "clock gates given the SLVT cell: $swapped"
}

# only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] && [lindex [dict get $::before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A buffer taken out: its loads go back on its input net.
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  lappend ::edited [$input getName] [$output getName]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# A cell put ahead of one load pin, by odb: insert_buffer after a resized
# cell stops with EST-0104 once the SPEF is read. The cell stands at the pin
# until legalization, and its net gets its estimate with the touched nets.
proc insert_cell {master load name} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  lassign [$load getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $load disconnect
  $load connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  return $cell
}

# a buffer (ECO_PORT_BUFFER) goes at each signal port whose net reaches an
# input pin of anything but a buffer (an input port's logic or an output
# port's internal loads), and at each output driven by logic other than a
# register (ring_out_valid, for one). the ports are found on the netlist as
# it stands, because repair can remove a port's buffer or split its loads.
# clock ports are left to the tree. the buffer is made by odb for the
# reason that insert_cell gives and kept from the resizer. the port stays on
# its net and the cells move to the new net, because an output moved to a
# new net leaves its name on the old one, and the written netlist then
# drives the port twice through a loop.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set buffer [expr {[string match BUF* $master] || [string match HB* $master]}]
      if {[$iterm isInputSignal]} {
        set direct [expr {$direct || !$buffer}]
      } elseif {[$bterm getIoType] eq "OUTPUT" && !$buffer} {
        set direct [expr {$direct || ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]}]
      }
    }
    if {!$direct} {
      continue
    }
    set name [$bterm getName]
    set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] port_buffer_$suffix]
    set inner [odb::dbNet_create $block port_buffer_net_$suffix]
    set bbox [$bterm getBBox]
    $buffer setLocation [$bbox xCenter] [$bbox yCenter]
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lappend ::edited [$net getName] [$inner getName]
    lappend buffered $name
  }

  # global_connect skips a cell marked do-not-touch (ODB-0383), so the
  # supply pins are connected first
  global_connect
  foreach name $buffered {
    [$block findInst port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]] setDoNotTouch 1
  }
  step "port buffers: [llength $buffered] ([join $buffered { }])"
}

# a pin by its full name, whose brackets get_pins would read as a pattern
proc exact_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# a hold cell on a setup-failing path, between the endpoint and the gate
# where the short path comes in, delays both paths. such cells move ahead of
# that gate's input on the short path, the same cells in the same order.
proc move_hold_cells {} {
  # a path end lives only until the next search, so names are kept
  set endpoints [lmap end [sta::find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                             -unique_paths_to_endpoint -slack_max 0] {get_full_name [[$end path] pin]}]
  set moved 0
  foreach name $endpoints {
    set endpoint [exact_pin $name]
    if {$endpoint eq ""} {
      continue
    }
    set long_end [lindex [sta::find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
    set long [lmap pin [[$long_end path] pins] {get_full_name $pin}]
    set short_end [lindex [sta::find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
    if {$short_end eq ""} {
      continue
    }
    set short [lmap pin [[$short_end path] pins] {get_full_name $pin}]
    set index 0
    while {$index < [llength $long] && $index < [llength $short] && [lindex $long $index] eq [lindex $short $index]} {
      incr index
    }
    # a path that is its own hold path has no other input to take the hold
    # cells, so they are taken out and hold is mended after the moves
    if {$index >= [llength $long] || $index >= [llength $short]} {
      foreach pin_name $long {
        set pin [exact_pin $pin_name]
        if {$pin eq ""} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [regexp {^hold\d+$} [[$iterm getInst] getName]]
            && [llength [[$iterm getNet] getBTerms]] == 0} {
          set cell_name [[$iterm getInst] getName]
          remove_buffer [$iterm getInst]
          incr moved
          step "hold cell $cell_name of $name taken out"
        }
      }
      continue
    }
    set entry [sta::sta_to_db_pin [exact_pin [lindex $short $index]]]
    set other [sta::sta_to_db_pin [exact_pin [lindex $long $index]]]
    if {$entry eq "NULL" || $other eq "NULL" || [$entry getInst] ne [$other getInst]} {
      continue
    }
    set cells {}
    foreach pin_name [lrange $long 0 [expr {$index - 1}]] {
      set iterm [sta::sta_to_db_pin [exact_pin $pin_name]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
          set cells [linsert $cells 0 $inst]
        }
      }
    }
    if {![llength $cells]} {
      continue
    }
    foreach cell $cells {
      insert_cell [[$cell getMaster] getName] $entry [next_hold_name]
    }
    foreach cell $cells {
      remove_buffer $cell
    }
    incr moved [llength $cells]
    step "[llength $cells] hold cells of $name moved ahead of [[$entry getInst] getName]/[[$entry getMTerm] getName]"
  }
  return $moved
}

# fill, then the routed layout, its DEF and its netlist; cells kept from the
# resizer are freed for the global connection (ODB-0383)
proc write_routed {{folder ""}} {
  if {$folder eq ""} {
    set folder $::eco
  }
  filler_placement $::env(ROUTE_FILL_CELLS)
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  check_placement -verbose
  write_db $folder/final.odb
  write_def $folder/final.def
  write_verilog -remove_cells $::env(ROUTE_FILL_CELLS) $folder/final.v
}

# hold buffers are numbered on from the resizer's
proc next_hold_name {} {
  if {![info exists ::hold_number]} {
    set ::hold_number 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number > $::hold_number} {
        set ::hold_number $number
      }
    }
  }
  incr ::hold_number
  return hold$::hold_number
}

# repair_timing -hold leaves an endpoint now and then (RSZ-0064), such as a
# scan input that feeds a chain's first flop. Such a pin gets a delay cell
# of its own, swapped for a slower one while it still fails. The cells are
# named as the resizer names its hold buffers.
proc mend_hold {} {
  set cells $::env(ECO_HOLD_CELLS)
  unset_dont_use $cells
  set mended [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set failing {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -slack_max 0] {
      set pin [[$end path] pin]
      if {[string match */* [get_full_name $pin]]} {
        lappend failing $pin
      }
    }
    if {[llength $failing] == 0} {
      break
    }
    foreach pin $failing {
      set name [get_full_name $pin]
      if {[dict exists $mended $name]} {
        set cell [dict get $mended $name]
        set next [lindex $cells [expr {[lsearch $cells [[$cell getMaster] getName]] + 1}]]
        if {$next ne ""} {
          $cell swapMaster [[ord::get_db] findMaster $next]
          continue
        }
      }
      dict set mended $name [insert_cell [lindex $cells 0] [sta::sta_to_db_pin $pin] [next_hold_name]]
    }
    legalize
    read_touched_estimates
    step [format "hold mending round %d: %d endpoints failed, hold now %.1f ps" $round [llength $failing] \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  set_dont_use $cells
}

# The way SRAMs are to be clocked ECO_LEAD_MIN_PS to ECO_LEAD_MAX_PS ahead
# of the mean flop. The tree stage aims at the middle with placement
# estimates, and a way drifts by up to 15 ps through repair and routing, so
# the lead is set again here on the extracted clock nets.
proc mean_flop_latency {{clock clk}} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      lappend latencies $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc way_clock_pin {way} {
  return [get_pins -of_objects $way -filter "name == clk"]
}

proc way_lead {way} {
  return [expr {[mean_flop_latency] - [get_property [way_clock_pin $way] arrival_max_rise]}]
}

# distance from the window's middle, with every lead outside the window
# scored worse than any lead inside it
proc lead_error {lead} {
  set outside [expr {max(0.0, $::env(ECO_LEAD_MIN_PS) - $lead, $lead - $::env(ECO_LEAD_MAX_PS))}]
  return [expr {1000.0 * $outside + abs($lead - ($::env(ECO_LEAD_MIN_PS) + $::env(ECO_LEAD_MAX_PS)) / 2.0)}]
}

# the best of a cell's masters for a way's lead, kept in place
proc try_masters {way cell masters} {
  set best [list [lead_error [way_lead $way]] [[$cell getMaster] getName]]
  foreach master $masters {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set lead [way_lead $way]
    if {[lead_error $lead] < [lindex $best 0]} {
      set best [list [lead_error $lead] $master]
    }
  }
  $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

# Each way's clock buffer first takes the size that suits best. A way
# still late then takes the buffer's feed from one level higher up the
# tree, and a way still early gets a second buffer at its clock pin. Weak
# buffers are left out, since a BUFx2 on the SRAM's clock pin gave 156 ps
# of slew. A move may overshoot, so the ways are judged again after each
# pass.
proc way_clock_buffer {way} {
  return [[[[sta::sta_to_db_pin [way_clock_pin $way]] getNet] getFirstOutput] getInst]
}

# a way's clock buffer and its feed clock that way alone. one threshold step
# of the way buffer can move a lead by more than the 10 ps window (13.5 ps,
# R25), so the feed and a buffer above the feeds of several ways, where it
# drives nothing else, are searched with it.
proc threshold_variants {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] {} size
  set variants {}
  foreach vt {L R SL} {
    if {[[ord::get_db] findMaster ${size}_ASAP7_75t_$vt] ne "NULL"} {
      lappend variants ${size}_ASAP7_75t_$vt
    }
  }
  return $variants
}

# the buffer that drives a cell's input, or NULL
proc feed_buffer {cell} {
  set driver [[[$cell findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc drives_only {cell loads} {
  set net [[$cell findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $loads [$iterm getInst]] < 0} {
      return 0
    }
  }
  return 1
}

# ways grouped by the buffer above their feeds that drives only those
# feeds, each way alone where there is none
proc way_clock_groups {} {
  set ways [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"]
  set feeds {}
  foreach way $ways {
    if {[way_feed $way] ne "NULL"} {
      lappend feeds [way_feed $way]
    }
  }
  set uppers {}
  set groups {}
  foreach way $ways {
    set upper NULL
    if {[way_feed $way] ne "NULL"} {
      set upper [feed_buffer [way_feed $way]]
      if {$upper ne "NULL" && ![drives_only $upper $feeds]} {
        set upper NULL
      }
    }
    set index [expr {$upper eq "NULL" ? -1 : [lsearch -exact $uppers $upper]}]
    if {$index < 0} {
      if {$upper ne "NULL"} {
        lappend uppers $upper
      }
      lappend groups [list $upper [list $way]]
    } else {
      set position [lsearch -exact -index 0 $groups $upper]
      lset groups $position 1 [concat [lindex $groups $position 1] [list $way]]
    }
  }
  return [concat {*}$groups]
}

proc set_master {cell master} {
  $cell swapMaster [[ord::get_db] findMaster $master]
}

# a way's feed where it drives the way's buffer alone, or NULL
proc way_feed {way} {
  set cell [way_clock_buffer $way]
  set feed [feed_buffer $cell]
  if {$feed ne "NULL" && ![drives_only $feed [list $cell]]} {
    return NULL
  }
  return $feed
}

# the way buffer and its feed over every pair of thresholds, set to the
# best; a cell left from its start master costs 0.01 ps, so that no change
# is made for nothing
proc best_pair {way start} {
  set cell [way_clock_buffer $way]
  set feed [way_feed $way]
  set best {}
  foreach cell_master [threshold_variants $cell] {
    set_master $cell $cell_master
    foreach feed_master [expr {$feed eq "NULL" ? [list {}] : [threshold_variants $feed]}] {
      set changes [expr {$cell_master ne [dict get $start [$cell getName]]}]
      if {$feed ne "NULL"} {
        set_master $feed $feed_master
        incr changes [expr {$feed_master ne [dict get $start [$feed getName]]}]
      }
      set score [expr {[lead_error [way_lead $way]] + 0.01 * $changes}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $cell_master $feed_master]
      }
    }
  }
  set_master $cell [lindex $best 1]
  if {$feed ne "NULL"} {
    set_master $feed [lindex $best 2]
  }
  return [lindex $best 0]
}

# every threshold of the shared buffer, under each way's best pair
proc set_group_thresholds {upper ways} {
  set cells [expr {$upper eq "NULL" ? {} : [list $upper]}]
  foreach way $ways {
    lappend cells [way_clock_buffer $way]
    if {[way_feed $way] ne "NULL"} {
      lappend cells [way_feed $way]
    }
  }
  set start [dict create]
  foreach cell $cells {
    dict set start [$cell getName] [[$cell getMaster] getName]
  }
  set best {}
  foreach upper_master [expr {$upper eq "NULL" ? [list {}] : [threshold_variants $upper]}] {
    set total 0.0
    if {$upper ne "NULL"} {
      set_master $upper $upper_master
      set total [expr {0.01 * ($upper_master ne [dict get $start [$upper getName]])}]
    }
    foreach way $ways {
      set total [expr {$total + [best_pair $way $start]}]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [lmap cell $cells {[$cell getMaster] getName}]]
    }
  }
  set swapped 0
  foreach cell $cells master [lindex $best 1] {
    set_master $cell $master
    if {$master ne [dict get $start [$cell getName]]} {
      incr swapped
    }
  }
  return $swapped
}

# detailed routing can still cost a path the margin it had on the global
# routes, and the resizer on the routed layout stops with signal 11 or
# EST-0104. the last session therefore speeds up failing paths by threshold
# voltage, which moves no wire. the worst path's cell whose faster variant
# gains most, with hold met over every mode, takes it, until setup has its
# margin.
proc faster_variants {cell} {
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$cell getMaster] getName] -> size vt
  set variants {}
  foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
    set master ${size}_ASAP7_75t_$faster
    set usable [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
    foreach pattern $::env(SYNTH_DONT_USE) {
      if {[string match $pattern $master]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend variants $master
    }
  }
  return $variants
}

proc speed_failing_paths {margin limit} {
  set swaps 0
  while {$swaps < $limit && [sta::worst_slack_cmd max] < $margin} {
    set before [sta::worst_slack_cmd max]
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set candidates {}
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port] || [$pin is_hierarchical]} {
        continue
      }
      set cell [sta::sta_to_db_inst [$pin instance]]
      set master [[$cell getMaster] getName]
      foreach variant [faster_variants $cell] {
        set_master $cell $variant
        set setup [sta::worst_slack_cmd max]
        if {$setup > $before} {
          lappend candidates [list $setup $cell $variant $master]
        }
        set_master $cell $master
      }
    }

    # hold over every mode is timed for the best candidates only, since
    # freeing the test ports times the whole block again
    set best {}
    foreach candidate [lsort -decreasing -real -index 0 $candidates] {
      lassign $candidate setup cell variant master
      set_master $cell $variant
      if {[worst_hold_all_modes] >= 0} {
        set best $candidate
        break
      }
      set_master $cell $master
    }
    if {$best eq ""} {
      break
    }
    lassign $best setup cell variant master
    incr swaps
    step [format "%s %s to %s, setup %.1f ps" [$cell getName] $master $variant [expr {$setup * 1e12}]]
  }
  return $swaps
}

proc report_way_leads {} {
  if {[info exists ::env(ECO_LEAD_MACRO)]} {
    foreach way [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"] {
      step [format "%s clocked %.1f ps ahead of the mean flop" [get_full_name $way] [way_lead $way]]
    }
  }
}

proc trim_way_leads {} {
  set ways [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"]
  set buffers $::env(ECO_LEAD_BUFFERS)
  set seconds [dict create]
  unset_dont_use $buffers
  for {set pass 1} {$pass <= 3} {incr pass} {
    set edits 0
    foreach way $ways {
      set name [get_full_name $way]
      set before [way_lead $way]
      try_masters $way [way_clock_buffer $way] $buffers
      set lead [way_lead $way]
      step [format "pass %d: %s %.1f ps ahead of the mean flop, %.1f ps with %s" $pass $name $before $lead \
        [[[way_clock_buffer $way] getMaster] getName]]
      if {$lead > $::env(ECO_LEAD_MAX_PS) && ![dict exists $seconds $name]} {
        set pin [sta::sta_to_db_pin [way_clock_pin $way]]
        set delay_name [string map {[ _ ] _ . _ \\ {}} $name]_clock_delay
        while {[[ord::get_db_block] findInst $delay_name] ne "NULL"} {
          append delay_name _next
        }
        set buffer [insert_cell [lindex $buffers 0] $pin $delay_name]
        dict set seconds $name [list $way $buffer $lead]
        incr edits
      } elseif {$lead < $::env(ECO_LEAD_MIN_PS) && ![dict exists $seconds $name]} {
        set clock_buffer [way_clock_buffer $way]
        set feed [[$clock_buffer findITerm A] getNet]
        set feed_driver [$feed getFirstOutput]
        if {$feed_driver eq "NULL" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
          step "  $name: the feed has no buffer above it"
          continue
        }
        set upper [[[$feed_driver getInst] findITerm A] getNet]
        [$clock_buffer findITerm A] disconnect
        [$clock_buffer findITerm A] connect $upper
        lappend ::edited [$feed getName] [$upper getName]
        step "  $name: clock buffer fed from [$upper getName]"

        # behind a second buffer the feed is the first buffer, which now
        # drives nothing. its one-pin net stops detailed routing (DRT-0222),
        # so a feed left without a load is taken out.
        if {[llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
          set unused [$feed_driver getInst]
          step "  $name: [$unused getName] drives nothing now and is taken out"
          odb::dbInst_destroy $unused
          odb::dbNet_destroy $feed
        }
        incr edits
      }
    }
    if {$edits == 0} {
      break
    }
    legalize
    read_touched_estimates

    # a second buffer stays only where it brings the way nearer
    foreach {way buffer without} [concat {*}[dict values $seconds]] {
      try_masters $way $buffer $buffers
      try_masters $way [way_clock_buffer $way] $buffers
      if {[lead_error $without] < [lead_error [way_lead $way]]} {
        step "  [get_full_name $way]: the second buffer is taken out again"
        remove_buffer $buffer
        incr edits
      }
    }
  }
  set_dont_use $buffers

  # Read before the estimates: a resized buffer keeps its extracted wires,
  # which placement estimates of a clock net miss by up to 20 ps.
  foreach way $ways {
    step [format "%s clocked %.1f ps ahead of the mean flop" [get_full_name $way] [way_lead $way]]
  }
  legalize
  read_touched_estimates
}

# each slice's flops less the mean register on the port
proc column_offsets {column port insertion} {
  set mean [mean_flop_latency $port]
  return [lmap slice [list $column [expr {$column + 4}]] {
    expr {[get_property [get_pins $::env(ECO_COLUMN_SLICE)$slice/$port] arrival_max_rise] + $insertion - $mean}
  }]
}

# the cells from the column's mux to its slices' clock pins, the mux included
proc column_cells {column port} {
  set mux [string map [list %c $column %p $port] $::env(ECO_COLUMN_MUX)]
  set cells {}
  foreach slice [list $column [expr {$column + 4}]] {
    set iterm [[[ord::get_db_block] findInst $::env(ECO_COLUMN_SLICE)$slice] findITerm $port]
    while {$iterm ne "NULL"} {
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      if {$inst ni $cells} {
        lappend cells $inst
      }
      if {[$inst getName] eq $mux} {
        break
      }
      set iterm [$inst findITerm A]
    }
  }
  return $cells
}

# Each cell of a column may take another threshold voltage of its size,
# the swap that helps the worse slice most in each pass, until both
# slices are within the tolerance. The offsets are a command prefix that
# gives one offset a slice.
proc trim_cells {cells offsets} {
  set miss [list apply {{offsets} {
    tcl::mathfunc::max {*}[lmap offset [{*}$offsets] {expr {abs($offset)}}]
  }} $offsets]
  set swaps 0
  for {set pass 0} {$pass < 12 && [{*}$miss] > $::env(ECO_COLUMN_TOLERANCE_PS)} {incr pass} {
    set best [list [{*}$miss] NULL ""]
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      regsub {_ASAP7_75t_[A-Z]+$} $master {} size
      foreach vt {L R SL} {
        set variant ${size}_ASAP7_75t_$vt
        if {$variant eq $master || [[ord::get_db] findMaster $variant] eq "NULL"} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $variant]
        set now [{*}$miss]
        if {$now < [lindex $best 0] - 0.2} {
          set best [list $now $cell $variant]
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {[lindex $best 1] eq "NULL"} {
      break
    }
    [lindex $best 1] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    step "  [[lindex $best 1] getName] takes [lindex $best 2]"
    incr swaps
  }
  return $swaps
}

proc trim_column {column port insertion} {
  set offsets [list column_offsets $column $port $insertion]
  set before [{*}$offsets]
  set swaps [trim_cells [column_cells $column $port] $offsets]
  step [format "%s column %d: slices %+.1f and %+.1f ps from the mean register, %+.1f and %+.1f ps after %d swaps" \
    $port $column {*}$before {*}[{*}$offsets] $swaps]
  return $swaps
}

# In the test modes a slice's two clock pins take one phase through two
# column muxes, and the slice is signed off with them arriving together.
# The offset is counted from a lag of the trimmed pin behind the other.
proc pin_offsets {column port reference lag} {
  return [lmap slice [list $column [expr {$column + 4}]] {
    set pin [get_property [get_pins $::env(ECO_COLUMN_SLICE)$slice/$port] arrival_max_rise]
    set other [get_property [get_pins $::env(ECO_COLUMN_SLICE)$slice/$reference] arrival_max_rise]
    expr {$pin - $other - $lag}
  }]
}

# The touched nets lose their wires and get global routes of their own.
# Incremental global routing started before the edits stops repair_timing
# with GRT-0703, so the nets are named to the router instead.
# A net whose guides the router changed loses its wires too. The names of
# both kinds are returned.
proc guide_boxes {net} {
  return [lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
}

proc route_globally {touched} {
  set block [ord::get_db_block]
  set before_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before_guides [$net getName] [guide_boxes $net]
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  set_global_routing_layer_adjustment $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::eco/congestion.rpt -verbose

  set names [lmap net $touched {$net getName}]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && $name ni $names
        && (![dict exists $before_guides $name] || [dict get $before_guides $name] ne [guide_boxes $net])} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
    }
  }
  return $names
}

# the router finds no access point (DRT-1231) on scan-enable pins of nets
# that keep their wires, each only once a worker rips the net up, and each
# stop costs a restart. a level with ECO_REROUTE_SCAN_ENABLE therefore
# routes every net on a scan-enable pin again from the start.
proc clear_scan_enable_nets {} {
  set scan_enable 0
  if {[info exists ::env(ECO_REROUTE_SCAN_ENABLE)] && $::env(ECO_REROUTE_SCAN_ENABLE)} {
    foreach net [[ord::get_db_block] getNets] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr scan_enable
          }
          break
        }
      }
    }
  }
  step "scan-enable nets routed again: $scan_enable"
}

# nets timed on their own global routes while their pins stay as routed
proc record_routed_terms {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set ::routed_terms $name [net_terms $net]
    }
  }
}

# violations of nets routed around standing wires, against supply straps
# and clock wires, do not move with more iterations. a route that ends with
# violations is run again with the wires of every signal and clock net named
# in them cleared.
proc clear_violating_nets {} {
  set block [ord::get_db_block]
  set report [open $::eco/route_drc.rpt]
  set text [read $report]
  close $report
  set cleared 0
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# a pin that still has no access point puts its net back in the queue
proc detailed_route_retrying {} {
  set block [ord::get_db_block]
  set arguments [list -output_drc $::eco/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed 1 -verbose 1]
  set mended 0
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      if {$mended == $::env(ECO_ROUTE_MENDS)} {
        return
      }
      set again [clear_violating_nets]
      if {$again == 0} {
        return
      }
      incr mended
      step "detailed_route left violations (attempt $attempt), $again nets in them routed again"
      continue
    }
    set again 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr again
      }
    }
    if {$again == 0} {
      error "detailed_route failed: $message"
    }
    step "detailed_route stopped (attempt $attempt), $again more nets routed again"
  }
  error "detailed_route failed after 8 attempts"
}

# the routed layout after the ECO on its own extraction; estimates stand
# under the SPEF for any net that a session adds
proc read_routed_layout {{mode func}} {
  read_layout $::eco/final.odb
  estimate_parasitics -placement
  foreach corner $::loaded_corners {
    read_spef -corner $corner $::eco/routed.spef
  }
  read_constraints constraints/$::env(LEVEL).$mode.sdc
  report_slacks "routed layout after the ECO, extracted parasitics"
}

# extraction runs in a session of its own, because a detailed route after
# it in the same session keeps none of the standing wires
if {$::env(ECO_MODE) eq "extract"} {
  read_layout $::env(OUT)/final.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco/extracted.spef
} elseif {$::env(ECO_MODE) eq "extract_routed"} {
  read_layout $eco/final.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco/routed.spef
} elseif {$::env(ECO_MODE) eq "repair"} {
  read_layout $::env(OUT)/final.odb

  # The constraints follow the parasitics, as sign-off reads them, so that
  # the port budgets take the extracted clock arrival. Estimates stand under
  # the SPEF for the nets that the edits make.
  estimate_parasitics -placement
  foreach corner $loaded_corners {
    read_spef -corner $corner $eco/extracted.spef
  }
  read_constraints constraints/$::env(LEVEL).func.sdc
  set block [ord::get_db_block]
  report_slacks "routed layout, extracted parasitics"

  remove_fillers
  record_layout

  # Hold buffers on failing setup paths are taken out, and hold repair below
  # puts delay back only where hold needs it and setup allows it.
  set on_failing {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 0] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[regexp {^hold\d+$} $name] && [$pin is_driver] && $name ni $on_failing} {
        lappend on_failing $name
      }
    }
  }
  set edited {}
  foreach name $on_failing {
    remove_buffer [$block findInst $name]
  }
  step "hold buffers on failing setup paths taken out: [llength $on_failing]"
  buffer_ports
  legalize
  read_touched_estimates
  report_slacks "hold buffers taken out"

  # repaired cells are timed again on their legal places, and another round
  # runs while setup or hold fails there. the margins cover the difference
  # between this extraction and sign-off's (8 ps of setup and 4% of slew,
  # R13).
  for {set round 1} {$round <= 3} {incr round} {
    repair_all $::env(ECO_SETUP_MARGIN_PS)
    set setup [sta::worst_slack_cmd max]
    set hold [worst_hold_all_modes]
    step [format "round %d: setup %.1f ps, hold %.1f ps over every mode" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    if {$setup >= $::env(ECO_SETUP_MARGIN_PS) * 1e-12 && $hold >= 0} {
      break
    }
  }
  free_test_ports 1
  mend_hold
  free_test_ports 0
  if {[info exists ::env(ECO_LEAD_MACRO)]} {
    trim_way_leads
  }
  report_slacks "functional repair done"
  save_state
  write_db $eco/repaired.odb
} elseif {[info exists hold_mode]} {
  # test-mode hold in a session of its own, since the port budgets follow
  # each mode's own mean arrival
  set mode $hold_mode
  read_layout $eco/repaired.odb
  source $eco/state.tcl
  read_touched_estimates
  read_constraints constraints/$::env(LEVEL).$mode.sdc
  if {$mode eq "shift"} {
    free_gate_enables
  }
  report_slacks "$mode, after the functional repair"
  repair_hold
  legalize
  read_touched_estimates
  mend_hold
  report_slacks "$mode, after its hold repair"
  save_state
  write_db $eco/repaired.odb
} elseif {$::env(ECO_MODE) in {reroute_repair reroute}} {
  read_layout $eco/repaired.odb
  source $eco/state.tcl
  set block [ord::get_db_block]
  read_touched_estimates
  read_constraints constraints/$::env(LEVEL).func.sdc
  report_slacks "every repair, edits on placement estimates"

  # Every net that an earlier session of this kind took the wires from is
  # routed again as well.
  set changed [changed_cells]
  set touched [touched_nets $changed]
  step "[dict size $changed] cells new, resized or moved, [llength $touched] nets touched"
  set rerouted [lsort -unique [concat [route_globally $touched] $rerouted]]
  step "nets to route again: [llength $rerouted]"
  record_routed_terms $rerouted
  read_touched_estimates
  report_slacks "rerouted nets on their global routes, the rest extracted"
  report_way_leads
  set setup [sta::worst_slack_cmd max]
  set hold [worst_hold_all_modes]
  set slew [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  step [format "setup %.1f ps, hold %.1f ps over every mode, %d slew or load violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew]

  # the touched nets are repaired again on their global routes, because
  # placement estimates miss the routes' detours by 10 to 35 ps (R15a,
  # R15b). buffers are kept, since the test modes' hold buffers are among
  # them. the resizer buffers a net on its own estimate, which is shorter
  # than the route, so a net over its slew or load limit on its route is
  # split first. global routing again in the same session, or incrementally
  # under the resizer, stops with signal 11, so the nets that this repair
  # touches are routed globally by the next session.
  if {$::env(ECO_MODE) eq "reroute_repair"} {
    # A way SRAM outside its lead window on the global routes is set again
    # first, so that the repair below times the clocks as they will stay.
    if {[info exists ::env(ECO_LEAD_MACRO)]} {
      set outside 0
      foreach way [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"] {
        set lead [way_lead $way]
        if {$lead < $::env(ECO_LEAD_MIN_PS) || $lead > $::env(ECO_LEAD_MAX_PS)} {
          incr outside
        }
      }
      if {$outside} {
        trim_way_leads
        set setup [sta::worst_slack_cmd max]
        set hold [worst_hold_all_modes]
        report_slacks "way leads set again"
      }
    }
    if {$setup < $::env(ECO_ROUTE_SETUP_MARGIN_PS) * 1e-12 || $hold < 0 || $slew > 0} {
      est::set_parasitics_src placement
      speed_gate_enables $::env(ECO_ROUTE_SETUP_MARGIN_PS)
      report_slacks "clock gates' enables"
      split_slew_nets
      legalize
      read_touched_estimates
      repair_all $::env(ECO_ROUTE_SETUP_MARGIN_PS) -skip_buffer_removal
      report_slacks "repaired on the global routes, new edits on placement estimates"
    }
    save_state
    write_db $eco/repaired.odb
  } else {
    write_list $eco/rerouted_nets.txt $rerouted
    report_check_types -max_slew -max_capacitance -violators > $eco/pre_route_slew.rpt
    report_design_area
    write_db $eco/pre_route.odb
  }
} elseif {$::env(ECO_MODE) eq "route"} {
  read_layout $eco/pre_route.odb
  set block [ord::get_db_block]

  clear_scan_enable_nets

  # a level with ECO_ROUTE_ALL routes every signal net again on its guides,
  # because in the top's spine the ECO's nets find no room between standing
  # wires (363 violations, R18). clock nets keep their wires, so that the
  # tree's skew stays as the repairs timed it.
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    step "signal nets routed again: $cleared"
  }

  detailed_route_retrying

  write_routed
} elseif {$::env(ECO_MODE) eq "routed_repair"} {
  # a full route can leave nets that no repair touched longer than their
  # global routes and over the slew limit. on the routed layout's extraction
  # hold cells are moved off failing setup paths, nets over their limits are
  # split or their drivers sized, and only the nets that this touches are
  # routed again, around the standing wires.
  set base_spef $eco/routed.spef
  read_routed_layout
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators

  remove_fillers
  record_layout
  set edited {}
  set routed_terms [dict create]

  # the route can move a way's lead further than its buffer's threshold
  # variants reach, so a way outside its window takes the buffer size that
  # suits it here, judged on the extracted wires, and the last session sets
  # the thresholds again. this comes ahead of the slew repair, because a
  # resize after it stops the session with signal 11 in the global router's
  # callback.
  if {[info exists ::env(ECO_LEAD_MACRO)]} {
    set outside 0
    foreach way [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"] {
      set lead [way_lead $way]
      if {$lead < $::env(ECO_LEAD_MIN_PS) || $lead > $::env(ECO_LEAD_MAX_PS)} {
        incr outside
      }
    }
    if {$outside} {
      trim_way_leads
      report_slacks "way leads set again"
    }
  }

  if {[move_hold_cells]} {
    legalize
    read_touched_estimates
    report_slacks "hold cells moved, edits on placement estimates"
  }
  split_slew_nets
  legalize
  read_touched_estimates
  est::set_parasitics_src placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
  legalize
  read_touched_estimates
  report_slacks "slew repaired, edits on placement estimates"

  if {[worst_hold_all_modes] < 0} {
    free_test_ports 1
    mend_hold
    free_test_ports 0
  }

  set changed [changed_cells]
  set touched [touched_nets $changed]
  step "[dict size $changed] cells new, resized or moved, [llength $touched] nets touched"
  if {[llength $touched]} {
    set rerouted [route_globally $touched]
    step "nets to route again: [llength $rerouted]"
    record_routed_terms $rerouted
    read_touched_estimates
    report_slacks "touched nets on their global routes, the rest extracted"
    report_check_types -max_slew -max_capacitance -violators
    clear_scan_enable_nets
    detailed_route_retrying
  }
  write_routed
} elseif {$::env(ECO_MODE) eq "leads"} {
  # detailed routing can move a way well outside the lead window set on the
  # global routes (13 to 14 ps, R17b). on the routed layout the buffers that
  # clock a way and nothing else take the threshold voltages of their sizes
  # that bring the leads nearest the window's middle. the kit's threshold
  # variants share their geometry, so no wire moves, and only the fill is
  # placed again, since it follows its neighbours' implant.
  read_routed_layout
  set before [dict create]
  foreach way [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"] {
    dict set before [get_full_name $way] [way_lead $way]
  }
  set swapped 0
  foreach {upper ways} [way_clock_groups] {
    incr swapped [set_group_thresholds $upper $ways]
  }
  foreach way [get_cells -filter "ref_name == $::env(ECO_LEAD_MACRO)"] {
    set feed [way_feed $way]
    step [format "%s %.1f ps ahead of the mean flop, %.1f ps with %s over %s" [get_full_name $way] \
      [dict get $before [get_full_name $way]] [way_lead $way] [[[way_clock_buffer $way] getMaster] getName] \
      [expr {$feed eq "NULL" ? "a shared feed" : [[$feed getMaster] getName]}]]
  }
  report_slacks "way clock buffers' thresholds set: $swapped"
  set speeds [speed_failing_paths [expr {$::env(ECO_ROUTE_SETUP_MARGIN_PS) * 1e-12}] 40]
  report_slacks "failing paths' thresholds set: $speeds"
  remove_fillers
  write_routed
} elseif {$::env(ECO_MODE) eq "ring_columns"} {
  # the columns session moves the clk columns alone, which can leave a
  # slice's ring_clk pins ahead of its clk pins in shift, and the ring node's
  # request into the core's synchronizer then misses hold. each ring_clk
  # column is brought to its slices' clk pins in the shift mode, on the same
  # extraction, again by threshold voltages alone. the ring_clk pins are set
  # a little after the clk pins, because with the pins together the derates
  # on the two columns' own 200 ps still leave that path 4.1 ps short (R28).
  read_routed_layout shift
  lassign $::env(ECO_PIN_COLUMN_PORTS) port reference
  set swapped 0
  for {set column 0} {$column < $::env(ECO_COLUMNS)} {incr column} {
    set offsets [list pin_offsets $column $port $reference $::env(ECO_PIN_COLUMN_LAG_PS)]
    set before [{*}$offsets]
    set swaps [trim_cells [column_cells $column $port] $offsets]
    step [format "%s column %d: slices %+.1f and %+.1f ps from %.0f ps after their %s pins in shift, %+.1f and %+.1f ps after %d swaps" \
      $port $column {*}$before $::env(ECO_PIN_COLUMN_LAG_PS) $reference {*}[{*}$offsets] $swaps]
    incr swapped $swaps
  }
  report_slacks "ring_clk column cells' thresholds set: $swapped"
  remove_fillers
  write_routed
} elseif {$::env(ECO_MODE) eq "columns"} {
  # the wire pairs of the column clocks run beside the spine's signal
  # wires, and on the routed layout their coupling makes the western slices
  # late (20 to 30 ps, R20), which neither placement nor global-route
  # estimates show. the columns are set on the extraction of the last
  # route, because the route session lays out every signal net again. as in
  # the leads session only threshold voltages change, so no wire moves.
  read_routed_layout
  set swapped 0
  foreach port $::env(ECO_COLUMN_PORTS) {
    set insertion [view_insertion [lsearch -inline $::env(PLACE_BLOCK_LIBS) *_slow.lib] $port]
    for {set column 0} {$column < $::env(ECO_COLUMNS)} {incr column} {
      incr swapped [trim_column $column $port $insertion]
    }
  }
  report_slacks "column cells' thresholds set: $swapped"
  remove_fillers
  write_routed
} elseif {$::env(ECO_MODE) ne "procs"} {
  error "ECO_MODE is procs (for a later stage), extract, repair, hold_<mode>, reroute_repair, reroute, route, extract_routed, routed_repair, leads, columns or ring_columns, not $::env(ECO_MODE)"
}
