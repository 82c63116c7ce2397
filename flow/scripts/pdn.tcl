# Rule slice power grid

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M5 and M6 straps are the block's supply pins. The M6 straps repeat every 5.94 um (22 rows)
# with VDD and VSS half a pitch apart, the first centred 1.08 um above the die's south edge,
# so the pattern maps onto itself under MX (210.06 - 2 x 1.08 = 35 x 5.94). Both rows of the
# top then show their M6 straps at one phase for the M8 straps above.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset]
set m6_width 0.288
set m6_pitch 5.94
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [expr {1.08 - $core_y}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The M4 pins run across each macro, and M5 straps over them reach the M6 straps. The 1 um
# offset keeps every strap clear of the macro's edges, where it would only graze the pins.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(LEVEL_DIR)/3_pdn.odb

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.rpt
}
