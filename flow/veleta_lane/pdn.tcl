source $::env(PROJECT_ROOT)/flow/common.tcl

read_db $build/2_floorplan.odb

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The lane grid ends on M5, whose straps are the block pins that the top lands on.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, joined to the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
stage_done pdn
