# Clock branch balance

# Collect the clock sinks below a net, through the tree's buffers and the design's clock gates
proc branch_sinks {net} {
  global clock_gate_cell
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq $clock_gate_cell} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [get_pins [$iterm getName]]
    }
  }
  return $sinks
}

proc branch_output {branch} {
  [sta::sta_to_db_inst $branch] findITerm X
}

proc mean_of {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Late arrival of every sink of each branch, by branch name
proc branch_arrivals {branches} {
  global branch_pins
  set result {}
  foreach branch $branches {
    set name [get_full_name $branch]
    if {![info exists branch_pins($name)]} {
      set branch_pins($name) [branch_sinks [[branch_output $branch] getNet]]
    }
    set arrivals {}
    foreach pin $branch_pins($name) {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    dict set result $name $arrivals
  }
  return $result
}

# Delay the early branches up to the latest
# Each round times the tree again and learns each branch's delay per buffer, since that depends on what the
# buffer drives and where it stands. Counts are rounded down and the aim stays at the latest branch of the
# first round, so no branch passes it.
proc balance_branches {branches delay_cell step rounds} {
  global clock_cells
  set added 0
  set last_means {}
  set last_counts {}
  set steps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals $branches]
    set means {}
    dict for {name values} $arrivals {
      dict set means $name [mean_of $values]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
      set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
      puts [format "clock balance: aim at %.3f ns, the mean of %s" $target $latest]
    }
    set inserted 0
    foreach branch $branches {
      set name [get_full_name $branch]
      set mean [dict get $means $name]
      if {$round == 1} {
        puts [format "clock balance: branch %-34s mean %.3f ns" $name $mean]
      }
      if {[dict exists $last_counts $name] && [dict get $last_counts $name] > 0} {
        dict set steps $name [expr {max(0.03, ($mean - [dict get $last_means $name]) / [dict get $last_counts $name])}]
      }
      set branch_step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $step}]
      set count [expr {min(6, int(floor(($target - $mean) / $branch_step)))}]
      dict set last_means $name $mean
      dict set last_counts $name [expr {max(0, $count)}]
      if {$count <= 0} continue
      set box [[sta::sta_to_db_inst $branch] getBBox]
      set place [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      set input [get_pins -of_objects $branch -filter "direction==input"]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location $place \
          -buffer_name clock_delay -net_name clock_delay_net]
        lappend clock_cells $buffer
        set input [get_pins -of_objects $buffer -filter "direction==input"]
        incr inserted
      }
    }
    set early [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "clock balance: round %d, branch means %.3f to %.3f ns, %d delay buffers added" $round $early \
      [tcl::mathfunc::max {*}[dict values $means]] $inserted]
    incr added $inserted
    if {$inserted == 0} break
  }
  return $added
}

# Move each SRAM clock pin up its tree to run ahead of the SRAM's capture registers
# The read data goes straight into these registers, so the SRAM is clocked up to the longest lead earlier
# to give the read its setup time. The pin moves to the first buffer output above it that gives the lead, and
# buffers ahead of the pin then take back what the move gave beyond the longest lead.
proc lead_sram_clocks {lead longest_lead delay_cell} {
  global clock_cells
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set captures {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set clock_load [[$load getInst] findITerm CLK]
        if {$clock_load ne "NULL" && ![$load isOutputSignal]} {
          lappend captures [get_property [get_pins [$clock_load getName]] arrival_max_rise]
        }
      }
    }
    set capture_mean [mean_of $captures]
    set old_arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    set net [$clock_pin getNet]
    set arrival $old_arrival
    while {$capture_mean - $arrival < $lead} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set upper [[[$driver findITerm A] getNet] getFirstOutput]
      if {$upper eq "NULL"} break
      set net [[$driver findITerm A] getNet]
      set arrival [get_property [get_pins [$upper getName]] arrival_max_rise]
    }
    if {$net ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    set box [$clock_pin getBBox]
    set place [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set input [get_pins [$clock_pin getName]]
    for {set count 0} {$count < 6} {incr count} {
      estimate_parasitics -placement
      if {$capture_mean - [get_property [get_pins [$clock_pin getName]] arrival_max_rise] <= $longest_lead} break
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location $place \
        -buffer_name clock_lead -net_name clock_lead_net]
      lappend clock_cells $buffer
      set input [get_pins -of_objects $buffer -filter "direction==input"]
    }
    set new_arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    puts [format "clock lead: %-50s capture registers %.3f ns, clock pin %.3f ns, was %.3f ns, %d buffers" \
      [$inst getName] $capture_mean $new_arrival $old_arrival $count]
  }
}

# Collect the buffers of a clock tree below a net
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [get_cells [$inst getName]]
      lappend buffers {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}

# Delay the leaves of ungated flops up to the gated flops of their branch
# A gated flop is clocked through its gate and the gate's own tree, so it arrives later than an ungated
# neighbour, and every path from an ungated register into a gated one needs hold cells. Each leaf buffer that
# clocks only ungated flops gets delay buffers at its input until its flops reach the mean of the branch's
# gated flops, rounded down so that no leaf passes it. The SRAMs keep their own lead and are left out.
proc balance_gated_leaves {branches delay_cell step rounds} {
  global clock_cells clock_gate_cell
  set block [ord::get_db_block]
  set gated {}
  foreach gate [get_cells -filter "ref_name == $clock_gate_cell" *] {
    foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only] {
      dict set gated [get_full_name $pin] 1
    }
  }

  # Leaves of each branch: buffers that drive flop clock pins alone, with no gate among them
  set leaves {}
  foreach branch $branches {
    set gated_pins {}
    set stack [list [[branch_output $branch] getNet]]
    set branch_leaves {}
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set flops {}
      set other 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq $clock_gate_cell} {
          set other 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend stack [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isBlock]} {
          set other 1
        } else {
          set name [$iterm getName]
          if {[dict exists $gated $name]} {
            lappend gated_pins [get_pins $name]
          } else {
            lappend flops [get_pins $name]
          }
        }
      }
      set driver [$net getFirstOutput]
      if {!$other && [llength $flops] > 0 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend branch_leaves [list [$driver getInst] $flops]
      }
    }
    if {[llength $gated_pins] > 0 && [llength $branch_leaves] > 0} {
      lappend leaves [list [get_full_name $branch] $gated_pins $branch_leaves]
    }
  }

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    set early 0
    foreach entry $leaves {
      lassign $entry name gated_pins branch_leaves
      set target [mean_of [lmap pin $gated_pins { get_property $pin arrival_max_rise }]]
      foreach leaf $branch_leaves {
        lassign $leaf inst flops
        set mean [mean_of [lmap pin $flops { get_property $pin arrival_max_rise }]]
        set count [expr {min(4, int(floor(($target - $mean) / $step)))}]
        if {$count <= 0} continue
        incr early
        set box [$inst getBBox]
        set place [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input -location $place \
            -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net]
          lappend clock_cells $buffer
          set input [get_pins -of_objects $buffer -filter "direction==input"]
          incr inserted
        }
      }
      if {$round == 1} {
        puts [format "clock leaves: branch %-34s gated flops at %.3f ns, %d leaves of ungated flops" $name $target \
          [llength $branch_leaves]]
      }
    }
    puts "clock leaves: round $round, $early leaves early, $inserted delay buffers added"
    incr added $inserted
    if {$inserted == 0} break
  }
  return $added
}
