# Repair buffers by stage and reason

source flow/settings.tcl
set_thread_count $thread_count

proc fail {message} {
  puts "repair buffers: FAIL $message"
  exit 1
}

foreach name {BUFFERS_SYNTH BUFFERS_STAGES BUFFERS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set synth_netlist $::env(BUFFERS_SYNTH)
set stages $::env(BUFFERS_STAGES)
set out_file $::env(BUFFERS_OUT)
if {[llength $stages] == 0} {
  fail "no stage given"
}

# Check every input before the long reads
set platform_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set inputs [list $synth_netlist $platform_rc $slow_lib {*}$memory_slow_libs $tech_lef $cell_lef {*}$memory_lefs]
foreach entry $stages {
  lassign [split $entry =] stage def
  lappend inputs $def
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# Match each stage to the lines that its own script prints
set stage_tags {place {place:} cts {cts:} route {route:} eco {eco:} fix {eco fix:} final {final:}}

proc plain {name} {
  string map {\\ {}} $name
}

# Read the instances of the synthesized netlist
set synth_cells [dict create]
set channel [open $synth_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+(\S+)\s*\($} $line - master name]} {
    dict set synth_cells [plain $name] $master
  }
}
close $channel
if {[dict size $synth_cells] == 0} {
  fail "no cell instances found in $synth_netlist"
}
puts "repair buffers: [dict size $synth_cells] cells in the synthesized netlist"

# Read pin capacitance and drive limits from the slow Liberty files
set pin_capacitance [dict create]
set max_capacitance [dict create]
foreach lib [concat [list $slow_lib] $memory_slow_libs] {
  set channel [open $lib]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line - cell]} {
      set pin ""
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)} $line - pin]} {
    } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line - value]} {
      dict set pin_capacitance $cell/$pin $value
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line - value]} {
      dict set max_capacitance $cell/$pin $value
    }
  }
  close $channel
}
if {[dict size $max_capacitance] == 0} {
  fail "no max_capacitance found in $slow_lib"
}

# Read the driving cell of the input ports
set port_driver ""
set constraints constraints/func.sdc
if {![file readable $constraints]} {
  fail "missing input $constraints"
}
set channel [open $constraints]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s} $line - cell pin]} {
    set port_driver $cell/$pin
  }
}
close $channel

# Read the wire capacitance per micron of the placement estimate
set wire_capacitance ""
set channel [open $platform_rc]
while {[gets $channel line] >= 0} {
  regexp {^\s*set_wire_rc\s+-signal\s.*-capacitance\s+([0-9.eE+-]+)} $line - wire_capacitance
}
close $channel
if {$wire_capacitance eq ""} {
  fail "no signal wire capacitance in $platform_rc"
}

# Sort a cell into a kind by its master
proc kind_of {master} {
  switch -glob $master {
    sg13g2_buf_* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_dlygate* { return delay }
    sg13g2_tie* { return tie }
    sg13g2_antenna* { return diode }
    sg13g2_fill_* -
    sg13g2_decap_* { return filler }
    sg13g2_*lgcp_* { return clock_gate }
    sg13g2_*df* { return register }
    RM_IHPSG13_* { return sram }
    default { return logic }
  }
}

proc is_repeater {kind} {
  expr {$kind in {buffer inverter delay}}
}

# Give the reason of a cell by the name that the adding command uses
proc reason_by_name {name master} {
  set leaf [lindex [split $name .] end]
  if {[regexp {^spare_\d+_} $leaf]} {
    return spare
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  switch -regexp -- $leaf {
    {^(input|output)\d+$} { return port }
    {^port_\S+$} { return port }
    {^(clkbuf|clk_tree|clk_trunk|clk_feed|axi_tree|axi_trunk)} { return tree }
    {^clock_(delay|lead)\d*$} { return tree }
    {^fanout\d+$} { return fanout }
    {^max_cap\d+$} { return capacitance }
    {^wire\d+$} { return long_wire }
    {^load_slew\d+$} { return slew_or_capacitance }
    {^(rebuffer|split|remap|clone)\d+$} { return setup }
    {^hold\d+$} { return hold }
    {^(sram_diode_|ANTENNA_)\d+$} { return antenna }
    {^FILLER_} { return fill }
  }
  return unknown
}

# Mark clock nets by their type or their clock pins
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walk up through added repeaters to the driver that synthesis gave the net
proc tree_root {inst} {
  global added_repeaters
  for {set depth 0} {$depth < 1000} {incr depth} {
    set input [input_iterm $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      return NULL
    }
    set upper [$driver getInst]
    if {![dict exists $added_repeaters [$upper getName]]} {
      return $driver
    }
    set inst $upper
  }
  return NULL
}

# Collect the loads below a net through added repeaters, and the repeaters passed
proc tree_loads {net} {
  global added_repeaters
  set loads {}
  set repeaters {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $added_repeaters [$inst getName]]} {
        lappend repeaters $inst
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  list $loads $repeaters
}

proc object_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [plain [$object getName]]
  }
  return [plain "[[$object getInst] getName]/[[$object getMTerm] getName]"]
}

proc object_master {object} {
  if {[string match *dbBTerm* $object]} {
    return port
  }
  return [[[$object getInst] getMaster] getName]
}

# Name the unit of a pin by the first two levels of its instance path
proc unit_of {object} {
  if {[string match *dbBTerm* $object]} {
    return port
  }
  set path [split [plain [[$object getInst] getName]] .]
  if {[llength $path] < 2} {
    return top
  }
  set levels [lrange $path 0 end-1]
  if {[lindex $levels 1] eq "u_unit"} {
    set levels [lreplace $levels 1 1]
  }
  join [lrange $levels 0 1] .
}

proc distance {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

proc percentile {sorted fraction} {
  if {[llength $sorted] == 0} {
    return 0.0
  }
  lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
}

# Parse the repair and tree commands' summaries and the flow's own lines
# A needed line that misses its pattern fails the run, since a changed message would otherwise drop a count.
set log_patterns {
  RSZ-0027 {{Inserted (\d+) (?:\S+ )?input buffers\.} port_input}
  RSZ-0028 {{Inserted (\d+) (?:\S+ )?output buffers\.} port_output}
  RSZ-0034 {{Found (\d+) slew violations\.} slew_nets}
  RSZ-0035 {{Found (\d+) fanout violations\.} fanout_nets}
  RSZ-0036 {{Found (\d+) capacitance violations\.} capacitance_nets}
  RSZ-0037 {{Found (\d+) long wires\.} long_wire_nets}
  RSZ-0038 {{Inserted (\d+) buffers in \d+ nets\.} design_buffers}
  RSZ-0040 {{Inserted (\d+) buffers\.} setup_buffers}
  RSZ-0032 {{Inserted (\d+) hold buffers\.} hold_buffers}
  RSZ-0059 {{Removed (\d+) buffers\.} setup_removed}
  RSZ-0026 {{Removed (\d+) buffers\.} removed_buffers}
  CTS-0018 {{Created (\d+) clock buffers\.} tree_buffers}
  GRT-0015 {{Inserted (\d+) diodes\.} router_diodes}
}
set flow_patterns {
  {^clock trunk: (\d+) buffers in both trunks} trunk_buffers
  {^cts: (\d+) delay buffers,} delay_buffers
  {^clock lead: .* (\d+) buffers$} lead_buffers
  {^route: (\d+) antenna diodes at the SRAM edges} sram_diodes_present
  {^eco: (\d+) cells added,} eco_added
  {^eco fix: (\d+) cells added,} fix_added
}

proc read_logs {stage def} {
  global stage_tags log_patterns flow_patterns
  set folder [file dirname $def]
  set logs [lsort [concat [glob -nocomplain $folder/*.log] [glob -nocomplain $folder/pass*/*.log]]]
  set tag [dict get $stage_tags $stage]
  set counts [dict create]
  set tagged 0
  foreach log $logs {
    set channel [open $log]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string first "$tag " $line] == 0} {
        incr tagged
      }
      if {[regexp {^\[(?:INFO|WARNING) ([A-Z]+-\d+)\]\s*(.*)$} $line - id text] && [dict exists $log_patterns $id]} {
        lassign [dict get $log_patterns $id] pattern key
        if {![regexp "^$pattern" $text - value]} {
          fail "$stage: unparsed line $number of $log: $line"
        }
        dict incr counts $key $value
        continue
      }
      foreach {pattern key} $flow_patterns {
        set head [lindex [split [string range $pattern 1 end] :] 0]
        if {[string first "$head:" $line] != 0} continue
        if {[regexp $pattern $line - value]} {
          dict incr counts $key $value
        } elseif {$key in {eco_added fix_added} && [string match "*cells added*" $line]} {
          fail "$stage: unparsed line $number of $log: $line"
        } elseif {$key eq "trunk_buffers" && [string match "*both trunks*" $line]} {
          fail "$stage: unparsed line $number of $log: $line"
        }
      }
    }
    close $channel
  }
  if {$tagged == 0} {
    fail "$stage: no log beside $def has the stage's own '$tag' lines"
  }
  list $logs $counts
}

# Read the component count of the DEF header
proc def_component_count {def} {
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line - count]} {
      close $channel
      return $count
    }
  }
  close $channel
  fail "no COMPONENTS section in $def"
}

# Read one stage's DEF into a database of its own
proc read_stage {def} {
  global tech_lef cell_lef memory_lefs
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  odb::read_lef $db $cell_lef
  foreach lef $memory_lefs {
    odb::read_lef $db $lef
  }
  if {[catch {odb::read_def [$db getTech] $def} result] || [$db getChip] eq "NULL"} {
    fail "cannot read $def"
  }
  return $db
}

# Find the driver, loads, span and repeaters of each net that repair split
proc split_trees {block reasons} {
  global added_repeaters
  set trees [dict create]
  dict for {name reason} $reasons {
    set inst [$block findInst $name]
    set root [tree_root $inst]
    if {$root eq "NULL"} continue
    set key [object_name $root]
    if {[dict exists $trees $key]} continue
    lassign [tree_loads [$root getNet]] loads repeaters
    if {[llength $loads] == 0} continue
    set origin [pin_centre $root]
    set far 0.0
    set far_load NULL
    set xs [list [lindex $origin 0]]
    set ys [list [lindex $origin 1]]
    foreach load $loads {
      set place [pin_centre $load]
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
      set length [distance $origin $place]
      if {$length >= $far} {
        set far $length
        set far_load $load
      }
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set names {}
    foreach repeater $repeaters {
      lappend names [$repeater getName]
    }
    dict set trees $key [list $root $far $far_load $hpwl $loads $names]
  }
  return $trees
}

# Compare the estimated load of a net as synthesis left it with its driver's limit
proc capacitance_verdict {tree} {
  global pin_capacitance max_capacitance wire_capacitance
  lassign $tree root far far_load hpwl loads repeaters
  set driver ""
  if {[string match *dbBTerm* $root]} {
    # A port drives its tree through the port buffer, which is the driver that the repair saw, or else
    # through the driving cell of the constraints
    set driver $::port_driver
    foreach iterm [[$root getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match {input[0-9]*} [$inst getName]]} {
        set driver [[$inst getMaster] getName]/[[[output_iterm $inst] getMTerm] getName]
      }
    }
  } else {
    set driver [object_master $root]/[[$root getMTerm] getName]
  }
  if {![dict exists $max_capacitance $driver]} {
    return unknown
  }
  set load [expr {$hpwl * $wire_capacitance}]
  foreach pin $loads {
    if {[string match *dbBTerm* $pin]} continue
    set key [object_master $pin]/[regsub {\[\d+\]$} [[$pin getMTerm] getName] {}]
    if {[dict exists $pin_capacitance $key]} {
      set load [expr {$load + [dict get $pin_capacitance $key]}]
    }
  }
  expr {$load > [dict get $max_capacitance $driver] ? "capacitance" : "slew"}
}

set report [list]
proc say {line} {
  global report
  lappend report $line
}

# Compare each stage with the one before
set previous $synth_cells
set previous_name synthesis
set synth_logic 0
dict for {name master} $synth_cells {
  if {[kind_of $master] ni {filler sram}} {
    incr synth_logic
  }
}
set totals [list [list synthesis [dict size $synth_cells] - - - $synth_logic]]
set table {}
set log_table {}
set decided [dict create]
set cell_reason [dict create]
set unloaded [dict create]
set unloaded_names [dict create]
set placed_trees ""
set final_trees ""
foreach entry $stages {
  lassign [split $entry =] stage def
  if {![dict exists $stage_tags $stage]} {
    fail "unknown stage $stage"
  }

  # Read the logs beside the DEF
  lassign [read_logs $stage $def] logs counts
  puts "repair buffers: $stage, [llength $logs] logs read"
  lappend log_table [list $stage $counts]

  # Find the cells added and removed since the previous stage
  set header_count [def_component_count $def]
  set db [read_stage $def]
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set current [dict create]
  foreach inst [$block getInsts] {
    dict set current [plain [$inst getName]] [list $inst [[$inst getMaster] getName]]
  }
  if {[dict size $current] != $header_count} {
    fail "$stage: $def lists $header_count components in its header, [dict size $current] were read"
  }
  set added [dict create]
  dict for {name value} $current {
    if {![dict exists $previous $name]} {
      dict set added $name $value
    }
  }
  set removed 0
  dict for {name value} $previous {
    if {![dict exists $current $name]} {
      incr removed
    }
  }
  puts "repair buffers: $stage, [dict size $current] cells, [dict size $added] added, $removed removed since $previous_name"

  # Note every repeater added since synthesis, so that trees are followed through earlier stages' buffers too
  # The spare buffers and inverters drive nothing and are no repeaters.
  set added_repeaters [dict create]
  set reasons [dict create]
  dict for {name value} $current {
    lassign $value inst master
    if {[dict exists $synth_cells $name] || [reason_by_name $name $master] eq "spare"} continue
    if {[is_repeater [kind_of $master]]} {
      dict set added_repeaters [$inst getName] 1
    }
  }

  # Give each added cell its reason, by name first, then by the netlist where the name leaves it open
  set rows [dict create]
  set trees ""
  dict for {name value} $added {
    lassign $value inst master
    set kind [kind_of $master]
    set reason [reason_by_name $name $master]
    if {[is_repeater $kind] && $reason ni {tree port spare}} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [is_clock_net [$output getNet]]} {
        dict incr decided "$stage $reason -> tree"
        set reason tree
      }
    }
    if {$kind eq "delay" && $reason ni {hold tree}} {
      dict incr decided "$stage $reason -> hold"
      set reason hold
    }
    if {$reason eq "slew_or_capacitance"} {
      if {$trees eq ""} {
        set slew_candidates [dict create]
        dict for {other other_value} $added {
          if {[reason_by_name $other [lindex $other_value 1]] eq "slew_or_capacitance"} {
            dict set slew_candidates [[lindex $other_value 0] getName] 1
          }
        }
        set trees [split_trees $block $slew_candidates]
        set tree_of [dict create]
        dict for {key tree} $trees {
          foreach repeater [lindex $tree 5] {
            dict set tree_of $repeater $key
          }
        }
      }
      set verdict unknown
      if {[dict exists $tree_of [$inst getName]]} {
        set verdict [capacitance_verdict [dict get $trees [dict get $tree_of [$inst getName]]]]
      }
      dict incr decided "$stage slew_or_capacitance -> $verdict"
      set reason $verdict
    }
    dict incr rows "$kind $reason"
    dict set cell_reason $name $reason
    set output [output_iterm $inst]
    if {$kind ni {filler diode} && $reason ne "spare" && ($output eq "NULL" || [$output getNet] eq "NULL" || \
        [[$output getNet] getITermCount] + [[$output getNet] getBTermCount] < 2)} {
      dict incr unloaded "$stage $kind $reason"
      if {[dict get $unloaded "$stage $kind $reason"] <= 3} {
        dict lappend unloaded_names "$stage $kind $reason" $name
      }
    }
  }

  # Check that the rows hold every added cell and make up the stage's total
  set row_sum 0
  dict for {key count} $rows {
    incr row_sum $count
    lappend table [list $stage {*}$key $count]
  }
  set kept [expr {[dict size $previous] - $removed}]
  if {$row_sum != [dict size $added] || $kept + $row_sum != [dict size $current]} {
    fail "$stage: $kept kept and $row_sum added by reason do not make the total of [dict size $current]"
  }
  set placed 0
  dict for {name value} $current {
    if {[kind_of [lindex $value 1]] ni {filler sram}} {
      incr placed
    }
  }
  lappend totals [list $stage [dict size $current] $kept [dict size $added] $removed $placed]

  # Measure the split nets of the placed design and of the last stage
  if {$stage eq "place" || $entry eq [lindex $stages end]} {
    set all_repair [dict create]
    dict for {name value} $current {
      lassign $value inst master
      if {[dict exists $synth_cells $name] || ![is_repeater [kind_of $master]]} continue
      set reason [reason_by_name $name $master]
      if {$reason in {tree spare}} continue
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [is_clock_net [$output getNet]]} continue
      dict set all_repair [$inst getName] $reason
    }
    set split [split_trees $block $all_repair]
    set net_rows {}
    dict for {key tree} $split {
      lassign $tree root far far_load hpwl loads names
      set counted {}
      foreach repeater $names {
        set leaf [plain $repeater]
        if {[dict exists $cell_reason $leaf]} {
          lappend counted [dict get $cell_reason $leaf]
        } else {
          lappend counted [reason_by_name $leaf [lindex [dict get $current $leaf] 1]]
        }
      }
      lappend net_rows [list $key $far [object_name $far_load] [unit_of $root] [unit_of $far_load] [llength $loads] $counted $hpwl]
    }

    # Measure the span of the nets that repair left alone, for the threshold
    set plain_spans {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
      set driver NULL
      set repaired 0
      set places {}
      foreach iterm [$net getITerms] {
        if {[dict exists $added_repeaters [[$iterm getInst] getName]] || \
            ![dict exists $synth_cells [plain [[$iterm getInst] getName]]]} {
          set repaired 1
          break
        }
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend places [pin_centre $iterm]
        }
      }
      if {$repaired || $driver eq "NULL" || [llength $places] == 0} continue
      set origin [pin_centre $driver]
      set far 0.0
      foreach place $places {
        set far [expr {max($far, [distance $origin $place])}]
      }
      lappend plain_spans $far
    }

    # Measure register-to-SRAM and SRAM-to-register distances
    set sram_writes {}
    set sram_reads {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} {
          set driver NULL
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver $other
            }
          }
          if {$driver eq "NULL"} continue
          if {[dict exists $added_repeaters [[$driver getInst] getName]]} {
            set driver [tree_root [$driver getInst]]
          }
          if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
          if {[kind_of [object_master $driver]] ne "register"} continue
          lappend sram_writes [list [distance [pin_centre $driver] [pin_centre $iterm]] [object_name $driver] [object_name $iterm]]
        } elseif {[$iterm isOutputSignal]} {
          foreach load [lindex [tree_loads $net] 0] {
            if {[string match *dbBTerm* $load]} continue
            set load_kind [kind_of [object_master $load]]
            if {$load_kind eq "diode"} continue
            lappend sram_reads [list [distance [pin_centre $iterm] [pin_centre $load]] [object_name $iterm] [object_name $load] $load_kind]
          }
        }
      }
    }
    set result [list $net_rows [lsort -real $plain_spans] $sram_writes $sram_reads]

    # Write every split net, for lookups
    file mkdir [file dirname $out_file]
    set table_file [file join [file dirname $out_file] split_nets_$stage.tsv]
    set channel [open $table_file w]
    puts $channel "# Written by flow/repair_buffers.tcl from $def"
    puts $channel [join {span_um loads repeaters driver driver_unit farthest_load load_unit reasons} \t]
    foreach row [lsort -real -index 1 -decreasing $net_rows] {
      lassign $row key far far_load driver_unit load_unit loads counted
      puts $channel [join [list [format %.1f $far] $loads [llength $counted] $key $driver_unit $far_load $load_unit \
        [join [lsort $counted] ,]] \t]
    }
    close $channel
    if {$stage eq "place"} {
      set placed_trees $result
    }
    if {$entry eq [lindex $stages end]} {
      set final_trees [list $stage {*}$result]
    }
  }

  odb::dbDatabase_destroy $db
  set previous [dict map {name value} $current {lindex $value 1}]
  set previous_name $stage
}

# Derive the far threshold from the spans of the nets that repair left alone
# A split net that spans more than 99 % of the unsplit nets stands out from what the placer gives a net,
# so its buffers follow from where its cells were placed. The threshold is that span rounded up to 50 um.
if {$placed_trees eq ""} {
  fail "no place stage was given"
}
lassign $placed_trees placed_rows plain_spans placed_writes placed_reads
set plain_99 [percentile $plain_spans 0.99]
set threshold [expr {50.0 * ceil($plain_99 / 50.0)}]
if {[info exists ::env(BUFFERS_FAR)]} {
  set threshold $::env(BUFFERS_FAR)
}

# Write the report
say "Repair buffers of spurrite_cfa by stage and reason"
say "Written by flow/repair_buffers.tcl from $synth_netlist and [join [lmap entry $stages { lindex [split $entry =] 1 }] {, }]"
say ""
say "Stage totals"
say [format "%-10s %8s %8s %8s %8s %12s" stage cells kept added removed "no fill/SRAM"]
foreach row $totals {
  say [format "%-10s %8s %8s %8s %8s %12s" {*}$row]
}
say ""
say "Cells added since the previous stage, by kind and reason"
say [format "%-10s %-10s %-20s %8s" stage kind reason cells]
foreach row [lsort -index 0 -command {apply {{a b} {
    set order {place cts route eco fix final}
    expr {[lsearch $order $a] - [lsearch $order $b]}
  }}} [lsort -index 3 -integer -decreasing $table]] {
  say [format "%-10s %-10s %-20s %8d" {*}$row]
}
say ""
say "Unknown reasons"
set unknown 0
foreach row $table {
  if {[lindex $row 2] eq "unknown"} {
    incr unknown [lindex $row 3]
  }
}
say "$unknown added cells have no known reason"
say ""
say "Added cells whose output drives nothing"
dict for {key count} $unloaded {
  say [format "%-48s %8d  such as %s" $key $count [join [dict get $unloaded_names $key] {, }]]
}
if {[dict size $unloaded] == 0} {
  say "none"
}
say ""
say "Reasons decided from the netlist"
dict for {key count} $decided {
  say [format "%-48s %8d" $key $count]
}
say ""
say "Counts from the logs (each stage's commands, including cells that a later command of the same stage removed)"
foreach entry $log_table {
  lassign $entry stage counts
  set line [format "%-10s" $stage]
  dict for {key value} $counts {
    append line " $key=$value"
  }
  say $line
}
say ""

# Report split nets, their spans and the buffers on the far ones
# A net over the kit's fanout limit of 8 needs a tree at any span, so far nets are counted in two rows.
proc net_section {title rows spans threshold} {
  say $title
  set sorted_spans [lsort -real [lmap row $rows { lindex $row 1 }]]
  say [format "%d nets split by repair buffers, driver to farthest load: median %.0f um, 90%% %.0f um, 99%% %.0f um, longest %.0f um" \
    [llength $rows] [percentile $sorted_spans 0.5] [percentile $sorted_spans 0.9] [percentile $sorted_spans 0.99] \
    [percentile $sorted_spans 1.0]]
  say [format "%d nets left alone: median %.0f um, 90%% %.0f um, 99%% %.0f um, 99.9%% %.0f um, longest %.0f um" \
    [llength $spans] [percentile $spans 0.5] [percentile $spans 0.9] [percentile $spans 0.99] [percentile $spans 0.999] \
    [percentile $spans 1.0]]
  set bins [dict create]
  foreach span $sorted_spans {
    dict incr bins [expr {min(1000, 100 * int($span / 100))}]
  }
  set line "Split nets by span:"
  foreach bin [lsort -integer [dict keys $bins]] {
    append line [format " %s=%d" [expr {$bin == 1000 ? "1000+" : "$bin-[expr {$bin + 100}]"}] [dict get $bins $bin]]
  }
  say "$line um"

  # Count the buffers on the far nets by reason, within and over the fanout limit
  set far_nets [dict create narrow 0 wide 0]
  set buffers [dict create narrow 0 wide 0]
  set by_reason [dict create]
  foreach row $rows {
    lassign $row key far far_load driver_unit load_unit loads counted
    if {$far <= $threshold} continue
    set width [expr {$loads <= 8 ? "narrow" : "wide"}]
    dict incr far_nets $width
    foreach reason $counted {
      dict incr buffers $width
      dict incr by_reason "$width $reason"
    }
  }
  say [format "Nets over %.0f um with at most 8 loads: %d nets, %d repair buffers and inverters (placement cause)" \
    $threshold [dict get $far_nets narrow] [dict get $buffers narrow]]
  say [format "Nets over %.0f um with more than 8 loads: %d nets, %d repair buffers and inverters (placement and fanout)" \
    $threshold [dict get $far_nets wide] [dict get $buffers wide]]
  foreach key [lsort [dict keys $by_reason]] {
    say [format "  %-28s %8d" $key [dict get $by_reason $key]]
  }
  set pairs [dict create]
  foreach row $rows {
    lassign $row key far far_load driver_unit load_unit loads counted
    if {$far <= $threshold || $loads > 8} continue
    dict incr pairs "$driver_unit -> $load_unit" [llength $counted]
  }
  say "Units of the far nets with at most 8 loads, by buffers (first 12)"
  foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 23] {
    say [format "  %-56s %6d" $pair $count]
  }
  set line "Buffers on split nets with at most 8 loads, by span limit:"
  foreach limit {200 300 400 500 700 1000} {
    set count 0
    foreach row $rows {
      if {[lindex $row 1] > $limit && [lindex $row 5] <= 8} {
        incr count [llength [lindex $row 6]]
      }
    }
    append line " >$limit=$count"
  }
  say $line

  say "Longest 20 split nets"
  say [format "%8s %6s %5s  %-52s %-22s %-22s" span_um loads bufs driver driver_unit load_unit]
  foreach row [lrange [lsort -real -index 1 -decreasing $rows] 0 19] {
    lassign $row key far far_load driver_unit load_unit loads counted
    say [format "%8.0f %6d %5d  %-52s %-22s %-22s" $far $loads [llength $counted] $key $driver_unit $load_unit]
    say "           farthest load $far_load"
  }
  say "Longest 20 split nets with at most 8 loads"
  say [format "%8s %6s %5s  %-52s %-22s %-22s" span_um loads bufs driver driver_unit load_unit]
  set shown 0
  foreach row [lsort -real -index 1 -decreasing $rows] {
    lassign $row key far far_load driver_unit load_unit loads counted
    if {$loads > 8} continue
    say [format "%8.0f %6d %5d  %-52s %-22s %-22s" $far $loads [llength $counted] $key $driver_unit $load_unit]
    say "           farthest load $far_load"
    if {[incr shown] == 20} break
  }
  say ""
}

proc sram_section {title writes reads} {
  say "Worst 10 register-to-SRAM distances in the $title design"
  foreach row [lrange [lsort -real -index 0 -decreasing $writes] 0 9] {
    say [format "%8.0f um  %s -> %s" {*}$row]
  }
  say ""
  say "Worst 10 SRAM-to-register distances in the $title design"
  set registers [lsearch -all -inline -index 3 -exact $reads register]
  foreach row [lrange [lsort -real -index 0 -decreasing $registers] 0 9] {
    say [format "%8.0f um  %s -> %s" {*}[lrange $row 0 2]]
  }
  say "Farthest register on each SRAM, writing and reading"
  set worst [dict create]
  foreach row $writes {
    set memory [lindex [split [lindex $row 2] /] 0]
    if {![dict exists $worst "$memory write"] || [lindex $row 0] > [lindex [dict get $worst "$memory write"] 0]} {
      dict set worst "$memory write" $row
    }
  }
  foreach row $registers {
    set memory [lindex [split [lindex $row 1] /] 0]
    if {![dict exists $worst "$memory read"] || [lindex $row 0] > [lindex [dict get $worst "$memory read"] 0]} {
      dict set worst "$memory read" $row
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] length from to
    say [format "  %-62s %6.0f um  %s -> %s" $key $length $from $to]
  }
  set others [lsearch -all -inline -index 3 -exact -not $reads register]
  say "[llength $others] SRAM read pins drive other loads than registers, the farthest:"
  foreach row [lrange [lsort -real -index 0 -decreasing $others] 0 4] {
    say [format "%8.0f um  %s -> %s (%s)" {*}$row]
  }
  say ""
}

say [format "Far threshold %.0f um: 99 %% of the nets that repair left alone in the placed design span %.0f um or less" \
  $threshold $plain_99]
say ""
net_section "Split nets in the placed design" $placed_rows $plain_spans $threshold
lassign $final_trees final_stage final_rows final_spans final_writes final_reads
net_section "Split nets in the $final_stage design, every repair stage included" $final_rows $final_spans $threshold
sram_section placed $placed_writes $placed_reads
sram_section $final_stage $final_writes $final_reads

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $report \n]
close $channel
puts "repair buffers: $unknown added cells of unknown reason"
puts "repair buffers: wrote $out_file"
