# Scan chain trace

source [file join [file dirname [info script]] .. flow settings.tcl]
set chain_count $scan_chain_count
set buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}
set inverter_pattern sg13g2_inv_*

proc fail {message} {
  puts "scan chains: FAIL $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: tclsh tb/scan_chains.tcl NETLIST INCLUDE \[LISTING\]"
}
lassign $argv netlist include listing
if {![file readable $netlist]} {
  fail "netlist $netlist is missing"
}

# Read the netlist
puts "scan chains: reading $netlist"
set handle [open $netlist r]
set text [read $handle]
close $handle

# Keep the drivers that a chain link may pass through
array set driver {}
array set alias {}
set flops {}
set module_count 0
foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
  set statement [string trim $statement]
  if {[string match "module *" $statement]} {
    incr module_count
    continue
  }
  if {[string match "assign *" $statement]} {
    if {![regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> target source]} {
      fail "unparsed assignment: [string range $statement 0 120]"
    }
    set alias($target) $source
    continue
  }
  set cell [lindex [split $statement " "] 0]
  if {$cell eq $scan_flop} {
    set kind flop
  } elseif {[string match $inverter_pattern $cell]} {
    set kind inverter
  } else {
    set kind ""
    foreach pattern $buffer_patterns {
      if {[string match $pattern $cell]} {
        set kind buffer
      }
    }
    if {$kind eq ""} continue
  }
  if {![regexp {^\S+\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> name body]} {
    fail "unparsed $cell instance: [string range $statement 0 120]"
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*((?:\\\S+)|[^\s()]+)?\s*\)} $body] {
    dict set pins $pin $net
  }
  switch $kind {
    flop {
      foreach pin {SCD Q} {
        if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} {
          fail "scan flop $name has no $pin connection"
        }
      }
      lappend flops $name
      set scan_input($name) [dict get $pins SCD]
      set driver([dict get $pins Q]) [list flop $name 0]
      if {[dict exists $pins Q_N] && [dict get $pins Q_N] ne ""} {
        set driver([dict get $pins Q_N]) [list flop $name 1]
      }
    }
    buffer -
    inverter {
      set output [expr {[dict exists $pins X] ? "X" : "Y"}]
      if {![dict exists $pins $output] || ![dict exists $pins A]} {
        fail "unparsed $cell instance $name"
      }
      set driver([dict get $pins $output]) [list $kind $name [dict get $pins A]]
    }
  }
}
unset text
if {$module_count != 1} {
  fail "expected one flat module, found $module_count"
}
set flop_count [llength $flops]
puts "scan chains: $flop_count scan flops"
if {$flop_count == 0} {
  fail "no scan flop in $netlist"
}

# Follow a net back through buffers, inverters and assignments to a scan flop or a port
proc trace_back {net} {
  global driver alias
  set inverted 0
  set cells 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> index]} {
      return [list port $index $inverted $cells]
    }
    if {[info exists alias($net)]} {
      set net $alias($net)
      continue
    }
    if {![info exists driver($net)]} {
      return [list none $net $inverted $cells]
    }
    lassign $driver($net) kind name next
    switch $kind {
      flop {
        return [list flop $name [expr {$inverted ^ $next}] $cells]
      }
      inverter {
        set inverted [expr {!$inverted}]
      }
    }
    incr cells
    set net $next
  }
  return [list none $net $inverted $cells]
}

# Walk each chain from its output to its input
array set chain_of {}
set lengths {}
set inversions {}
set sources {}
set listing_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_back "scan_out\[$chain\]"] kind name inverted cells
  set buffered [expr {$cells > 0}]
  set order {}
  while {$kind eq "flop"} {
    if {[info exists chain_of($name)]} {
      fail "chain $chain reaches $name a second time, which chain $chain_of($name) already holds"
    }
    set chain_of($name) $chain
    lappend order $name
    lassign [trace_back $scan_input($name)] kind next link_inverted cells
    set inverted [expr {$inverted ^ $link_inverted}]
    incr buffered [expr {$cells > 0}]
    set last $name
    set name $next
  }
  if {$kind ne "port"} {
    if {[llength $order] == 0} {
      fail "scan_out\[$chain\] is driven by neither a scan flop nor a scan input (net $name)"
    }
    fail "chain $chain is broken at $last, whose scan input net $name comes from no scan flop or scan input"
  }
  set count [llength $order]
  lappend lengths $count
  lappend inversions $inverted
  lappend sources $name
  set polarity [expr {$inverted ? "inverted" : "not inverted"}]
  puts "scan chains: chain $chain has $count scan flops from scan_in\[$name\] to scan_out\[$chain\], $polarity, $buffered links buffered"
  set position 0
  foreach flop [lreverse $order] {
    lappend listing_lines "$chain $position $flop"
    incr position
  }
}

# Check that every scan flop sits on a chain
set outside [expr {$flop_count - [array size chain_of]}]
if {$outside > 0} {
  set example ""
  foreach flop $flops {
    if {![info exists chain_of($flop)]} {
      set example $flop
      break
    }
  }
  fail "$outside scan flops lie on no chain, $example among them"
}

# Write the parameters for the testbench
set handle [open $include w]
puts $handle "// Scan chains traced from $netlist"
puts $handle "localparam int ChainCount = $chain_count;"
puts $handle "localparam int ChainLength \[ChainCount\] = '{[join $lengths {, }]};"
puts $handle "localparam bit ChainInverted \[ChainCount\] = '{[join $inversions {, }]};"
puts $handle "localparam int ChainSource \[ChainCount\] = '{[join $sources {, }]};"
puts $handle "localparam int ChainLongest = [tcl::mathfunc::max {*}$lengths];"
close $handle
if {$listing ne ""} {
  set handle [open $listing w]
  puts $handle [join $listing_lines "\n"]
  close $handle
}
puts "scan chains: $flop_count scan flops on $chain_count chains, parameters in $include"
