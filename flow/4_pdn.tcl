# ---------------------------------------------------------------------------
# 4_pdn.tcl  --  power grid on met1, met4 and met5
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 3_taps

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VPWR$}   -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}    -power
add_global_connection -net $power_net  -pin_pattern {^vccd1$}  -power
add_global_connection -net $ground_net -pin_pattern {^VGND$}   -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}    -ground
add_global_connection -net $ground_net -pin_pattern {^vssd1$}  -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# met5 straps become the block's supply pins. Together they cover at most
# a tenth of met5, since the rest of the layer belongs to the chip.
set met5_share [expr {2 * $met5_strap_width / $met5_strap_pitch}]
if {$met5_share > $met5_share_max} { error "pdn: met5 straps take [format %.3f $met5_share] of the layer" }

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAM rings carry their supplies on met4, joined from the met5 straps
# that pass over each macro.
define_pdn_grid -macro -name sram -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
check_supplies

save_checkpoint 4_pdn
