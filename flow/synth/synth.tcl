yosys -import

set top fpr_engine
set lanes 16
if {[info exists ::env(LANES)]} {
  set lanes $::env(LANES)
}

# kit cells and macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
  lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}
setattr -mod -set keep 1 =RM_IHPSG13_*

# no fill, decap, antenna, bus hold, hold delay, tri-state, scan or clock
# gate cells in mapped logic, nor the platform's dont_use cells
set dont_use {}
foreach cell {
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
  sg13g2_ebufn_* sg13g2_einvn_*
} {
  lappend dont_use -dont_use $cell
}

# elaborate
read_slang --ignore-assertions --top $top -G LANES=$lanes {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $top

# coarse, with booth multipliers and kogge-stone carry chains
synth -top $top -flatten -booth -nofsm -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names follow their output nets
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# clock gates for the enable banks on the root clocks
select -set root_flops w:core_clk w:hclk %u %co:+\[C\] t:\$_*DFF*E_* %i

# registers behind an rtl gate keep their enable as a mux, so that no
# register gets a second gating level
dffunmap -ce-only t:\$_*DFF*E_* @root_flops %d

clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# flops and logic at the slow corner
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# the delay target leaves 2.5 ns of the period for the flops, uncertainty,
# derates and wires
abc -liberty $cell_lib {*}$dont_use -D 7500 -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# netlist
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

set out_dir build/fpr_engine
if {[info exists ::env(SYNTH_DIR)]} {
  set out_dir $::env(SYNTH_DIR)
}
file mkdir $out_dir
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

set liberty_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty_args

# cell counts
proc count {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}

set total [count $top/c:* $top/t:RM_IHPSG13_* %d]
set buffers [count $top/t:sg13g2_buf_*]
set ties [count $top/t:sg13g2_tiehi $top/t:sg13g2_tielo %u]
set flops [count $top/t:sg13g2_dfrbp* $top/t:sg13g2_sdfrbp* %u]
set gates [count $top/t:sg13g2_slgcp_1 $top/t:sg13g2_lgcp_1 %u]
set gated [count $top/t:sg13g2_slgcp_1 %co:+\[GCLK\] $top/w:* %i %co:+\[CLK\] $top/t:sg13g2_dfrbp* %i]
set macros [count $top/t:RM_IHPSG13_*]

set report [open $out_dir/synth_cells.txt w]
puts $report "lanes         $lanes"
puts $report "macros        $macros"
puts $report "cells         $total"
puts $report "logic cells   [expr {$total - $buffers - $ties}]"
puts $report "buffers       $buffers"
puts $report "ties          $ties"
puts $report "flops         $flops"
puts $report "clock gates   $gates"
puts $report "gated flops   $gated"
puts $report [format "gated share   %.1f%%" [expr {$flops ? 100.0 * $gated / $flops : 0}]]
close $report
