# Flow settings

# Kit views: the flow platform's copy where it has one, as sign-off reads them, else the kit's own
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memory_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set memory_lefs {}
set memory_slow_libs {}
foreach master $memory_masters {
  if {[file exists $platform/lef/$master.lef]} {
    lappend memory_lefs $platform/lef/$master.lef
    lappend memory_slow_libs $platform/lib/${master}_slow_1p08V_125C.lib
  } else {
    lappend memory_lefs $kit/sg13g2_sram/lef/$master.lef
    lappend memory_slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}
set site CoreSite
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# Floorplan
set target_utilization 0.63
set aspect_ratio 1.5
set core_margin 10.08
set keepout_size 250.0
set macro_halo 40.0
set macro_channel 80.0
set dispatch_channel 200.0
set max_region_density 0.85

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set pin_depth 2.0

# Scan
set scan_chain_count 8
set scan_flop sg13g2_sdfrbp_1
set plain_flop sg13g2_dfrbp_1
set clock_gate_cell sg13g2_slgcp_1

# Placement
set place_density 0.70
# Flops stay sg13g2_sdfrbp_1, so repairs may not resize them
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
  sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_*}
