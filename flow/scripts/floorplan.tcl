source flow/scripts/settings.tcl
set_thread_count $thread_count

read_libraries
read_lefs
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]

# frozen outline
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# macros
proc snap_x {x direction} {
  global core_lx site_width
  return [expr "$core_lx + $site_width * ${direction}(($x - $core_lx) / $site_width)"]
}

proc snap_y {y direction} {
  global core_ly row_height
  return [expr "$core_ly + $row_height * ${direction}(($y - $core_ly) / $row_height)"]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
}

set band_rams [insts_of_master $band_master]
set cal_rams [insts_of_master $cal_master]
set table_rams [insts_of_master $table_master]
if {[llength $band_rams] != 2 || [llength $cal_rams] != 3 || [llength $table_rams] != 1} {
  utl::error FLW 1 "expected 2, 3 and 1 macros of $band_master, $cal_master and $table_master"
}

# band buffers on the west edge, pins facing the ingress channel
lassign [macro_size [lindex $band_rams 0]] band_width band_height
set band_upper_y [snap_y [expr {($core_ly + $core_uy + $ingress_channel) / 2.0}] ceil]
set band_lower_y [snap_y [expr {$band_upper_y - $ingress_channel - $band_height}] floor]
put_macro [lindex $band_rams 0] $core_lx $band_upper_y R0
put_macro [lindex $band_rams 1] $core_lx $band_lower_y MX
set ingress_lo [expr {$band_lower_y + $band_height}]
set ingress_hi $band_upper_y

# code table at north centre, pins down
lassign [macro_size [lindex $table_rams 0]] table_width table_height
set table_x [snap_x [expr {($core_lx + $core_ux - $table_width) / 2.0}] round]
set table_y [snap_y [expr {$core_uy - $table_height}] floor]
put_macro [lindex $table_rams 0] $table_x $table_y R0

# calibration column on the east edge: the lower pair faces a shared
# channel, the top macro faces down into the second one
lassign [macro_size [lindex $cal_rams 0]] cal_width cal_height
set cal_x [snap_x [expr {$core_ux - $cal_width}] floor]
set cal_y0 $core_ly
set cal_y1 [snap_y [expr {$cal_y0 + $cal_height + $cal_lower_channel}] ceil]
set cal_y2 [snap_y [expr {$cal_y1 + $cal_height + $cal_upper_channel}] ceil]
if {$cal_y2 + $cal_height > $core_uy} {
  utl::error FLW 2 [format "calibration column needs %.1f um, core is %.1f um high" \
    [expr {$cal_y2 + $cal_height - $core_ly}] $core_height]
}
put_macro [lindex $cal_rams 0] $cal_x $cal_y0 MX
put_macro [lindex $cal_rams 1] $cal_x $cal_y1 R0
put_macro [lindex $cal_rams 2] $cal_x $cal_y2 R0
set cal_lower_lo [expr {$cal_y0 + $cal_height}]
set cal_lower_hi $cal_y1
set cal_upper_lo [expr {$cal_y1 + $cal_height}]
set cal_upper_hi $cal_y2

# halos: no rows within the keep-out of any macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Partial blockages over the channels: a hard or soft blockage would push the
# capture registers and hold buffers away from the macro pins, so the channels
# only cap the density and leave room for those cells.
set band_channel_ux [expr {$core_lx + $band_width}]
set cal_channel_lx $cal_x
create_blockage -max_density $channel_max_density \
  -region [list $core_lx $ingress_lo $band_channel_ux $ingress_hi]
create_blockage -max_density $channel_max_density \
  -region [list $cal_channel_lx $cal_lower_lo $core_ux $cal_lower_hi]
create_blockage -max_density $channel_max_density \
  -region [list $cal_channel_lx $cal_upper_lo $core_ux $cal_upper_hi]

# pins by edge
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

set afe_in_pins [port_names afe_in_*]
set afe_out_pins [concat [port_names afe_row_*] [port_names afe_col_*]]
set pix_pins [port_names pix_*]
set ahb_pins [port_names ahb_*]
set control_pins [concat core_clk hclk core_rst_n hresetn [port_names scan_*]]

# A release with its own outline can keep the pin order of an earlier
# abstract (pin_order_view in its settings), which gives each pin's place
# along its edge.
if {![info exists pin_order_view]} {
  set pin_order_view ""
}

proc pin_order {names} {
  global pin_order_view
  if {$pin_order_view eq ""} {
    return [list -pin_names $names]
  }
  set places {}
  foreach name $names {
    lappend places [list $name [dict get $::view_pins $name]]
  }
  return [list -pin_names [lmap place [lsort -real -index 1 $places] {lindex $place 0}] -group -order]
}

if {$pin_order_view ne ""} {
  set view_pins {}
  set view [open $pin_order_view]
  foreach line [split [read $view] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set pin_name $pin
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] && ![dict exists $view_pins $pin_name]} {
      set along [expr {$x2 - $x1 < $y2 - $y1 ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
      dict set view_pins $pin_name $along
    }
  }
  close $view
}

set_io_pin_constraint {*}[pin_order $afe_in_pins] -region [pin_region left $ingress_lo $ingress_hi]
set_io_pin_constraint {*}[pin_order $afe_out_pins] \
  -region [pin_region left [expr {$core_ly + $macro_halo}] [expr {$band_lower_y - $macro_halo}]]
set_io_pin_constraint {*}[pin_order $pix_pins] -region [pin_region right $cal_lower_lo $cal_lower_hi]
set_io_pin_constraint {*}[pin_order $ahb_pins] \
  -region [pin_region top [expr {$table_x - 440.0}] [expr {$table_x - 40.0}]]
set_io_pin_constraint {*}[pin_order $control_pins] \
  -region [pin_region top [expr {$table_x + $table_width + 40.0}] [expr {$table_x + $table_width + 240.0}]]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

file mkdir $report_dir
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "ingress_channel_um %.2f" [expr {$ingress_hi - $ingress_lo}]]
puts $report [format "cal_lower_channel_um %.2f" [expr {$cal_lower_hi - $cal_lower_lo}]]
puts $report [format "cal_upper_channel_um %.2f" [expr {$cal_upper_hi - $cal_upper_lo}]]
close $report

write_db $build_dir/2_floorplan.odb
