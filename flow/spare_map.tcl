# Spare map

# Check the groups first, so that no map is written from a layout that fails
source flow/check_spares.tcl
set map views/spurrite_cfa_spares.txt
if {[info exists ::env(SPARE_MAP)]} {
  set map $::env(SPARE_MAP)
}

# Write one row per group
file mkdir [file dirname $map]
set channel [open $map w]
puts $channel "# Spare cell groups of spurrite_cfa, written by flow/spare_map.tcl from $def"
puts $channel "# The place is the mean of the centres of the group's cells. The leaf is the clock buffer nearest to it"
puts $channel "# with at most $leaf_room sinks, one under no clock gate where there is one within $leaf_reach_um um. Its distance is"
puts $channel "# taken from the place to the centre of the buffer, along x plus along y."
puts $channel [join {group x_um y_um leaf distance_um sinks clock gate cells} \t]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $group_centre $group] x y
  lassign [dict get $group_leaf $group] leaf length sinks clock gate
  set cells {}
  foreach role [lsort [dict keys [dict get $groups $group]]] {
    set inst [dict get $groups $group $role]
    lappend cells [$inst getName]:[[$inst getMaster] getName]
  }
  puts $channel [join [list $group [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] $leaf \
    [format %.2f $length] $sinks $clock [expr {$gate eq "" ? "-" : $gate}] [join $cells " "]] \t]
}
close $channel
puts "spare map: wrote [dict size $groups] groups to $map"
