# Power grid: met1 rails, met4 straps upright, met5 straps across as the block's supply pins.

source flow/common.tcl
open_stage 3_tap

# supplies of cells, taps and SRAMs
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# standard-cell grid
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 rings meet the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -default -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 4_pdn
