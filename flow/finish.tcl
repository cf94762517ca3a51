set ::env(ECO_MODE) procs
if {$::env(FINISH_MODE) eq "port_clocks"} {
  set ::env(CORNERS) slow
} elseif {[regexp {^timing_(func|shift|capture)_(slow|fast)$} $::env(FINISH_MODE) -> timing_mode corner]} {
  set ::env(CORNERS) $corner
}
source flow/eco.tcl
set finish $::env(OUT)/finish
file mkdir $finish

# output pin of a clock tree cell, or NULL for a leaf
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|ICG)} $master]} {
    return [$inst getFirstOutput]
  }
  return NULL
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# the cells that a clock tree cell drives, through buffers and gates
proc clock_leaves {inst} {
  set leaves {}
  set net [[clock_output $inst] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[clock_output $load] ne "NULL"} {
      lappend leaves {*}[clock_leaves $load]
    } else {
      lappend leaves [$load getName]
    }
  }
  return $leaves
}

# registers on the data ports
proc port_registers {} {
  set inputs [get_ports -quiet $::env(CTS_PORT_PATTERNS) -filter "direction == input"]
  set outputs [get_ports -quiet $::env(CTS_PORT_PATTERNS) -filter "direction == output"]
  set cells [concat \
    [lmap cell [sta::get_fanout -from $inputs -flat -endpoints_only -only_cells] {get_full_name $cell}] \
    [lmap cell [sta::get_fanin -to $outputs -flat -startpoints_only -only_cells] {get_full_name $cell}]]
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name [$pin instance]] in $cells} {
      lappend registers $pin
    }
  }
  return $registers
}

# Distances are taken as sign-off takes them, with the helper that the
# constraints source: each register's latency midway between its early and
# late arrival, against the mean of every register but the hardened
# blocks'. A pin without a latency counts as at the mean.
proc mean_register_latency {} {
  set means [lindex [::clock_arrival::measure clk] 2]
  return [expr {1e12 * [lindex $means 1]}]
}

proc port_skews {registers mean} {
  sta::worst_slack_cmd max
  return [lmap pin $registers {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if {[dict exists $found clk]} {
      expr {abs(1e12 * [lindex [dict get $found clk] 1] - $mean)}
    } else {
      expr 0.0
    }
  }]
}

# The port registers beyond FINISH_PORT_SKEW_PS from the mean register take
# other threshold voltages on the buffers above them that clock nothing
# else, as the ECO sets the columns, the swap that helps the worst
# register most in each pass, while the session's setup and hold slack
# stay as they were or positive.
proc trim_port_clocks {} {
  set limit $::env(FINISH_PORT_SKEW_PS)
  set registers [port_registers]
  set mean [mean_register_latency]
  set skews [port_skews $registers $mean]
  set over {}
  foreach pin $registers skew $skews {
    if {$skew > $limit} {
      lappend over $pin
    }
  }
  step [format "%d port registers, %.1f ps the largest distance from the mean register at %.1f ps, %d over %s ps" \
    [llength $registers] [tcl::mathfunc::max {*}$skews] $mean [llength $over] $::env(FINISH_PORT_SKEW_PS)]
  if {[llength $over] == 0} {
    return 0
  }
  set names [lmap pin $over {get_full_name [$pin instance]}]
  set cells {}
  foreach pin $over {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [clock_output [$driver getInst]] eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set others 0
      foreach name [clock_leaves $inst] {
        if {$name ni $names} {
          incr others
        }
      }
      if {$others} {
        break
      }
      if {![string match ICG* [[$inst getMaster] getName]] && $inst ni $cells} {
        lappend cells $inst
      }
      set iterm [clock_input $inst]
    }
  }
  step "clock cells above them alone: [join [lmap cell $cells {$cell getName}]]"

  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
  set worst [list apply {{over mean} {tcl::mathfunc::max {*}[port_skews $over $mean]}} $over $mean]
  set swaps 0
  for {set pass 0} {$pass < 12 && [{*}$worst] > $limit} {incr pass} {
    set best [list [{*}$worst] NULL ""]
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      foreach variant [threshold_variants $cell] {
        if {$variant eq $master} {
          continue
        }
        set_master $cell $variant
        set now [{*}$worst]
        if {$now < [lindex $best 0] - 0.2 && [sta::worst_slack_cmd max] >= $setup_floor
            && [sta::worst_slack_cmd min] >= $hold_floor} {
          set best [list $now $cell $variant]
        }
        set_master $cell $master
      }
    }
    if {[lindex $best 1] eq "NULL"} {
      break
    }
    set_master [lindex $best 1] [lindex $best 2]
    step [format "  %s takes %s, worst of them %.1f ps" [[lindex $best 1] getName] [lindex $best 2] [lindex $best 0]]
    incr swaps
  }
  set mean [mean_register_latency]
  set skews [port_skews $registers $mean]
  step [format "port registers: %.1f ps the largest distance from the mean register at %.1f ps after %d swaps" \
    [tcl::mathfunc::max {*}$skews] $mean $swaps]
  return $swaps
}

if {$::env(FINISH_MODE) eq "port_clocks"} {
  read_routed_layout
  trim_port_clocks
  report_slacks "port registers' clock cells set"
  remove_fillers
  write_db $finish/clocked.odb
} elseif {[info exists timing_mode]} {
  # each mode and corner is timed on the finished clocks for the log, the
  # routed wires unchanged. a failure here does not stop the stage, because
  # this session's shift hold at the fast corner disagrees with sign-off's
  # (-9.5 ps on a slice that passes sign-off, R34).
  read_layout $finish/clocked.odb
  estimate_parasitics -placement
  read_spef -corner $corner $eco/routed.spef
  read_constraints constraints/$::env(LEVEL).$timing_mode.sdc
  if {$timing_mode eq "shift"} {
    free_gate_enables
  }
  report_slacks "$timing_mode at the $corner corner, port registers' clocks set"
} else {
  error "FINISH_MODE is port_clocks or timing_MODE_CORNER, not $::env(FINISH_MODE)"
}
