# Quick flat synthesis of fft alone for sky130hd at the slow corner
yosys -import

set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rtl $::env(RTL_DIR)
set points $::env(FFT_POINTS)
set dont_use {
  -dont_use sky130_fd_sc_hd__edfxtp_1 -dont_use sky130_fd_sc_hd__edfxbp_1
  -dont_use sky130_fd_sc_hd__probe_p_8 -dont_use sky130_fd_sc_hd__probec_p_8
  -dont_use sky130_fd_sc_hd__lpflow_*
}

read_liberty -overwrite -setattr liberty_cell -lib $lib
read_slang -D SYNTHESIS --ignore-assertions --top fft -G FFT_POINTS=$points \
  $rtl/correlator_pkg.sv $rtl/fft_carry_save_tree.sv $rtl/fft_twiddle_rom.sv \
  $rtl/fft_twiddle_multiplier.sv $rtl/fft_butterfly.sv $rtl/fft.sv \
  $::env(KIT_DIR)/clock_gate.sv
hierarchy -check -top fft

# RECIPE=project maps adders as Kogge-Stone trees and uses the flow's ABC area
# script, as the correlator synthesis does; plain abc turns adders into ripple chains.
set recipe [expr {[info exists ::env(RECIPE)] ? $::env(RECIPE) : "plain"}]
if {$recipe eq "project"} {
  synth -top fft -flatten -run :fine
  synth -top fft -flatten -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  opt -purge
  dfflibmap -liberty $lib {*}$dont_use
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib -D 12500 {*}$dont_use
} else {
  synth -top fft -flatten
  dfflibmap -liberty $lib {*}$dont_use
  abc -liberty $lib -D 12500 {*}$dont_use
}
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

tee -o check.txt check -assert -mapped
tee -o stat.txt stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec fft_netlist.v
