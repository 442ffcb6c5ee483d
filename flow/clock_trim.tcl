# Take back clock delay buffers that routing made too many
# The tree stage balances each branch against the latest one on wire estimates from placement. On the routed
# wires of release 1.3's layout the solver's gate tree, nine levels over the whole solver band, came out 0.35 ns
# later than the rest, yet it carried the two delay buffers (0.43 ns) that the tree stage had given it, and it
# set the insertion (3.154 ns against 3.0 ns) and the skew over all pins (0.719 ns against 0.6 ns). Here each
# chain of delay buffers loses those of its first buffers that keep its branch's mean arrival no earlier than
# the mean of every other flop, on the extracted wires of the slow corner. The nets that this joins are routed
# again with the repair's changes.

source flow/clock_balance.tcl

proc clock_trim_arrival {iterm} {
  set value [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc trim_clock_delays {} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set ::changes_extra_nets {}
  # Every flop's clock arrival, spares and SRAMs apart
  set arrival_of {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrival_of $name $arrival
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $arrival_of]]
  set count [dict size $arrival_of]
  # Chains of delay buffers, from their first buffer down
  set removed 0
  set chains 0
  set report {}
  foreach inst [$block getInsts] {
    if {![string match clock_delay* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_delay* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set tail $inst
    while {1} {
      set loads {}
      foreach iterm [[[$tail findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match clock_delay* [[lindex $loads 0] getName]]} break
      set tail [lindex $loads 0]
      lappend chain $tail
    }
    incr chains
    set branch_name [[[$tail findITerm X] getNet] getName]
    set sinks {}
    foreach pin [branch_sinks [[$tail findITerm X] getNet]] {
      set name [get_full_name $pin]
      if {[dict exists $arrival_of $name]} {
        lappend sinks [dict get $arrival_of $name]
      }
    }
    if {[llength $sinks] == 0 || [llength $sinks] >= $count} continue
    set branch_sum [tcl::mathop::+ 0.0 {*}$sinks]
    set branch_mean [expr {$branch_sum / [llength $sinks]}]
    set aim [expr {($total - $branch_sum) / ($count - [llength $sinks])}]
    set taken 0
    set gained 0.0
    foreach buffer $chain {
      set delay [expr {[clock_trim_arrival [$buffer findITerm X]] - [clock_trim_arrival [$buffer findITerm A]]}]
      if {$branch_mean - $gained - $delay < $aim} break
      set gained [expr {$gained + $delay}]
      # Join the buffer's loads to its input net and take the buffer out
      set upper [[$buffer findITerm A] getNet]
      set lower [[$buffer findITerm X] getNet]
      set moved {}
      foreach iterm [$lower getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend moved $iterm
        }
      }
      set upper_held [$upper isDoNotTouch]
      $upper setDoNotTouch 0
      $lower setDoNotTouch 0
      $buffer setDoNotTouch 0
      foreach iterm $moved {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upper
        $load setDoNotTouch $held
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      $upper setDoNotTouch $upper_held
      dict set ::changes_extra_nets [$upper getName] 1
      incr taken
      incr removed
    }
    if {$taken > 0} {
      lappend report [format "%s %.3f ns over %d flops, %d of %d delay buffers taken out (%.3f ns), others' mean %.3f ns" \
        $branch_name $branch_mean [llength $sinks] $taken [llength $chain] $gained $aim]
    }
  }
  foreach line $report {
    puts "clock trim: $line"
  }
  return "$removed delay buffers taken out of $chains chains"
}
