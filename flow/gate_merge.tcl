# Merge the inferred clock gates of one enable
# Synthesis splits each enable's registers into gates of eight, the cells' fanout limit, so one enable
# drives up to 40 gates. Gates that share the enable, clock and test enable are joined here into gates
# of up to 64 registers, in synthesis's order, and the tree builder puts buffers behind each. Fewer gates
# clock fewer pins at the full rate, and each enable net reaches fewer cells.
proc merge_clock_gates {block gate_master max_registers} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master || ![string match *clockgate* [$inst getName]]} continue
    set key {}
    foreach pin {GATE CLK SCE} {
      set net [[$inst findITerm $pin] getNet]
      lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    regexp {^(.*clockgate\$_)([0-9]+)$} [$inst getName] -> stem number
    dict lappend groups $key [list $stem $number $inst]
  }
  set before 0
  set after 0
  foreach key [dict keys $groups] {
    set kept NULL
    set count 0
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $groups $key]]] {
      set inst [lindex $entry 2]
      set output [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      incr before
      if {$kept eq "NULL" || $count + [llength $loads] > $max_registers} {
        set kept $inst
        set kept_net $output
        set count [llength $loads]
        incr after
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $kept_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  return [list $before $after]
}
