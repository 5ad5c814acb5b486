# Yosys synthesis of the correlator for sky130hd or the IHP SG13G2 reference
yosys -import

set kit $::env(KIT)
set top correlator
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $output] $reports

# Kit libraries
set pdk $::env(PDK_ROOT)
switch $kit {
  sky130 {
    set cell_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set macro_libs [glob $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_*_TT_1p8V_25C.lib]
    set tie_high {sky130_fd_sc_hd__conb_1 HI}
    set tie_low {sky130_fd_sc_hd__conb_1 LO}
    set buffer {sky130_fd_sc_hd__buf_2 A X}
    set adder_cells $::env(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
    # Enable flops cost 0.39 ns once they become scan flops; a plain flop and a mux costs 0.18 ns.
    set dont_use {
      sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
      sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    }
  }
  ihp {
    set cell_lib $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set macro_libs {}
    foreach name {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
      lappend macro_libs $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
    }
    set tie_high {sg13g2_tiehi L_HI}
    set tie_low {sg13g2_tielo L_LO}
    set buffer {sg13g2_buf_1 A X}
    # The kit has no full- or half-adder cell
    set adder_cells {}
    set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  }
  default { error "KIT must be sky130 or ihp, not '$kit'" }
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
set liberty_args {}
foreach lib [list $cell_lib {*}$macro_libs] { lappend liberty_args -liberty $lib }

# Design, with the cells and macros as black boxes, elaborated by a Yosys process of its own and
# read back here from its RTLIL. Elaborated in this process, two syntheses of one commit in one
# shell gave different netlists; read from RTLIL, they repeat there. The netlist still follows the
# environment and the checkout (see flow/flow.mk), and later passes break ties by it.
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
if {[info exists ::env(FFT_POINTS)] && $::env(FFT_POINTS) ne ""} {
  lappend slang_args -G FFT_POINTS=$::env(FFT_POINTS)
}
set elaborated [file rootname $output]_elaborated.il
set elaboration [list \
  "read_liberty -overwrite -setattr liberty_cell -lib $cell_lib [join $macro_libs]" \
  "read_slang [join $slang_args] [join $::env(RTL_FILES)]" \
  "hierarchy -check -top $top" \
  "write_rtlil $elaborated"]
file delete $elaborated
exec yosys -q -l $reports/elaborate.log -p [join $elaboration "; "] >@ stdout 2>@ stderr
read_rtlil $elaborated
hierarchy -check -top $top

# Coarse synthesis, every module kept so that lanes keep their own registers
synth -top $top -booth -run :fine

# Adders as Kogge-Stone prefix trees, left for the final mapping to size
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers named after their RTL signals for a quick equivalence proof
splitnets
yosys rename -wire t:*DFF*
opt_clean

# Full and half adders as kit cells where the kit has them. ABC's default mapping then
# builds the rest from larger cells than its area script, at less than half the cell count.
if {$adder_cells ne ""} {
  extract_fa
  techmap -map $adder_cells
  opt
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

if {$adder_cells ne ""} {
  abc -liberty $cell_lib {*}$dont_use_args -D $::env(SYNTH_PERIOD_PS)
} else {
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -D $::env(SYNTH_PERIOD_PS)
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer

# Reports
tee -o $reports/check.txt check -assert -mapped
tee -o $reports/stat.txt stat -top $top {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $output
