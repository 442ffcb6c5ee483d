# Scan chains stitched by location

source flow/trace.tcl

# Order flops up the west half of a strip and back down its east half, so a chain ends near the south edge
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Sort the scan flops by domain, with their places
set core_flops {}
set axi_flops {}
# Spare flops sit on no chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    s_axi_aclk { lappend axi_flops $entry }
    default {
      puts "scan stitch: FAIL [$inst getName] has a clock from no known port"
      exit 1
    }
  }
}

# Chains 0 to 6 hold the core domain in strips from west to east, chain 7 the AXI domain
set core_chains [expr {$scan_chain_count - 1}]
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $axi_flops]

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set count [llength $flops]
  if {$count < 2} {
    puts "scan stitch: FAIL chain $chain holds $count flops"
    exit 1
  }
  if {[synchronizer_first [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL" || $input_net eq ""} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }
  set previous $input_net
  foreach inst $flops {
    set chain_input [$inst findITerm SCD]
    $chain_input disconnect
    $chain_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Move scan_out off its tie and onto the last flop, and drop a tie that has nothing left to drive
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old_net ne "NULL" && $old_net ne "" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set tie ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      if {$tie ne ""} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set domain [expr {$chain == $scan_chain_count - 1 ? "s_axi_aclk" : "clk"}]
  puts "scan stitch: chain $chain on $domain, $count flops"
}
