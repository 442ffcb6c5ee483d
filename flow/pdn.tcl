# Power grid

# Supply nets, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid: Metal1 rails, Metal5 stripes and TopMetal1 stripes that are the supply pins
# Metal1 and Metal5 both run east-west, so the rails reach the grid through stacks up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 stripes every 20 um across the Metal4 supply pins, since VDD! covers only a third of the height
# Stripes every 10 um left the wires that cross an SRAM on TopMetal1 too few Metal5 tracks to jog, and the
# router left a spacing marker over a harmonic memory.
define_pdn_grid -name memory -macro -cells $memory_masters -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 20.16 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
