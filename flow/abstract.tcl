# One corner a session: with several loaded, the fast view would get the
# slow corner's clock-to-output and hide hold misses at the top. The early
# views come from the slice after its clock tree, with placement
# parasitics, so that the top can start before the slice is routed.
source flow/libraries.tcl
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)
set folder [expr {$stage eq "early" ? "$::env(OUT)/early" : $::env(OUT)}]
file mkdir $folder
read_db [expr {$stage eq "early" ? "$::env(OUT)/6_cts.odb" : "$::env(OUT)/final.odb"}]

set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
if {$stage eq "early"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # The timer gets no wires from the extraction until its SPEF is read back.
  # A view written before that leaves out every wire in the block.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $folder/$::env(LEVEL)_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

set view $folder/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $view

# checks with on-chip variation
# write_timing_model sets the derates aside while it times the block, and the
# top's own derates reach the view's delay arcs but not its checks. Each
# input's setup and hold values are timed again here with the derates, in the
# way the model times them, and the larger value is kept.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set margins {}
# the clocks have no common period, which every search would report
suppress_message STA 1010
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      if {$clock eq "NULL"} {
        continue
      }
      set check [expr {[$end min_max] eq "min" ? "hold" : "setup"}]
      set latency [$end target_clk_delay]
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set margin [expr {(($check eq "hold") ? $latency - $data : $data - $latency) + [$end margin]}]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      set key [list $name [get_full_name [lindex [get_property $clock sources] 0]] ${check}_$edge $rf]
      if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
        dict set margins $key $margin
      }
    }
  }
}
unsuppress_message STA 1010

# The view is written in ps, one check value a line. A check that the
# constraints leave untimed keeps the model's value.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 20] "\n"]]} {
  error "$view is not written in ps"
}
set pin ""
set related ""
set type ""
set raised 0
set kept 0
set found {}
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && [regexp {^(setup|hold)_} $type]} {
    set key [list $pin $related $type $rf]
    if {[dict exists $margins $key]} {
      dict set found $key 1
      set derated [expr {[dict get $margins $key] * 1e12}]
      if {$derated > $value} {
        lset lines $index [format "%s%.5f%s" $head $derated $tail]
        incr raised
      }
    } else {
      incr kept
    }
  }
  incr index
}
if {[dict size $found] != [dict size $margins]} {
  error "[expr {[dict size $margins] - [dict size $found]}] checks timed here are missing from $view"
}
set file [open $view.new w]
puts -nonewline $file [join $lines "\n"]
close $file
file rename -force $view.new $view
puts "checks with on-chip variation: $raised raised, [expr {[dict size $found] - $raised}] unchanged, $kept untimed kept"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(LEVEL).lef
}
