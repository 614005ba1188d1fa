proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and files
set design fpr_engine
set build_dir [env_or BUILD_DIR build/$design]
set report_dir $build_dir/reports
set netlist [env_or NETLIST $build_dir/1_synth.v]
set sdc_file [env_or SDC flow/constraints/fpr_engine_func.sdc]
set thread_count [env_or THREADS 4]

# Cells come from the platform's views of the kit, which sign-off reads.
# The memories come from the kit itself: the platform's copies of their
# Liberty give A_DOUT a max_capacitance of 6.4e-14 pF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_file $platform_dir/setRC.tcl

set band_master RM_IHPSG13_1P_256x48_c2_bm_bist
set cal_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set table_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set sram_masters [list $band_master $cal_master $table_master]

set corners {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
# The outline is frozen at 54% starting utilization and 1.6:1, as the
# specification derives it, so a changed netlist no longer moves it.
set die_box {0 0 2150.88 1353.24}
set core_box {10.08 11.34 2140.80 1341.90}
set target_utilization 0.54
set utilization_tolerance 0.02
set core_aspect 1.6
set aspect_tolerance 0.03
set macro_halo 20.0
set ingress_channel 100.0
set cal_lower_channel 140.0
set cal_upper_channel 100.0

# the channels take capture and address registers and hold buffers only
set channel_max_density 35

# layers and tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_min_layer Metal2
set signal_max_layer Metal5
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set chip_layers {TopMetal2}

# power grid
# A rail fed from both ends at strap pitch P drops i r P^2 / 8, with
# r = 0.135 / 0.44 ohm/um, so the TopMetal1 pitch sets the drop. The
# vectorless analysis at placement (inputs toggling at 0.1, 71.5 mW at the
# slow corner) found 36 mV on a VSS rail between straps 100.8 um apart,
# under a cluster of xor cells drawing a few mA. At 50.4 um the worst rail
# drops 17.5 mV on VDD and 12.4 mV on VSS, 1.6% and 1.2% of 1.08 V.
# Narrow straps keep the rail stacks, which cut Metal2 to Metal5 under
# every strap, to 12% of those layers. A calibration macro read in every
# cycle draws 7.7 mA over the 15 straps that cross it, so 0.5 mA runs at
# most 25 um along a 2.2 um Metal5 strap, 0.6 mV. Metal5 over the macros
# has a VDD strap every 30 um, because VDD! covers only the 38.8 um of the
# macro next to its pins.
set rail_width 0.44
set top_width 3.0
set top_pitch 50.4
set top_offset 12.6

# Core straps run midway between two rails: the rail to TopMetal1 stacks
# pass through Metal5, and a strap above a rail blocks them.
set strap_width 2.2
set strap_pitch [expr {22 * $row_height}]
set strap_offset [expr {9.5 * $row_height}]
set macro_strap_pitch 30.0
set macro_strap_offset 7.5

# scan
set scan_enable_port scan_en
set scan_chains {
  core_clk {0 1 2 3}
  hclk {4}
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1
set sync_first_stage {*.stage1*}

# placement
set place_density 0.60
set max_fanout 8
set pad_sites 1

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_gate_cluster_diameter 200
set cts_buffer_distance 300
set macro_clock_advance 0.5

# The trim of the tree above the gates keeps margin to the skew limit of
# 0.6 ns, since routing moves it, and to sign-off's clock pin slew of 150 ps
# at typical. The trim measures slew at the slow corner, where it was 1.29
# times the typical slew on the last routed layout, so 150 ps there is
# about 0.19 ns.
set cts_spread_target 0.5
set cts_slew_target 0.16
set hold_margin 0.06
set setup_margin 0.0

# routing
set route_thread_count 8
set route_adjustment {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set drv_margin 40
set macro_pin_buffer sg13g2_buf_4
set drive_buffer sg13g2_buf_8
set eco_rounds 3
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction: the kit's rule set is nominal, and its max and min sets lie
# about 12% either side of it in capacitance
set rcx_rules $platform_dir/rcx_patterns.rules
set rcx_cap_scale(slow) 1.12
set rcx_cap_scale(fast) 0.88
set rcx_cap_scale(typ) 1.0

# reports
set product_registers {*u_lane.product*_reg}
set accumulate_registers {*u_lane.acc*_reg}

proc read_libraries {} {
  global corners cell_lib sram_dir sram_masters sram_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
}

proc read_lefs {} {
  global tech_lef cell_lef sram_dir sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc load_stage {odb_file} {
  global thread_count sdc_file rc_file signal_min_layer signal_max_layer dont_use_cells
  set_thread_count $thread_count
  read_libraries
  read_db $odb_file
  read_sdc $sdc_file
  source $rc_file
  set_routing_layers -signal $signal_min_layer-$signal_max_layer
  set_dont_use $dont_use_cells
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A release with an outline of its own reads its settings over these.
set release_settings [env_or RELEASE_SETTINGS ""]
if {$release_settings ne ""} {
  source $release_settings
}
