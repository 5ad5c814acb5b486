# Correlator power grid: met1 rails, met4 straps over the logic, met5 straps over everything
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads
read_db $build_dir/2_1_floorplan.odb

# Supply connections
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Block grid, with the met5 straps as the supply pins
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid block -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM supply rings join the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

require_power_grid 2_2_pdn -floorplanning
write_stage $build_dir/2_2_pdn.odb
