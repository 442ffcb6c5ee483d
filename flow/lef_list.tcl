# LEF files of the cells and memories, on one line
source flow/settings.tcl
puts [concat $cell_lef $memory_lefs]
