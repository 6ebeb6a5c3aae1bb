# Power grid: rails, core straps, the M8/M9 mesh and the SRAM macro grid

source flow/setup.tcl
read_db $::env(OUT_DIR)/2_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run horizontally, so M7 straps join them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
# The bump mesh: straps at the deck's widest (2 um) every 6.48 um a rail, so
# that each 16 um bump covers two or three straps of its rail and the far
# end of a leg lies behind enough M9. At 1.6 um every 12.96 um, the top of the
# northwest leg, 47 um from the nearest row of bumps, dropped 3.7%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.62

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default cut arrays here break the V6 and V8 spacing rules of the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro join its M4 rails to the core M6 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $::env(SRAM_HALO_X) $::env(SRAM_HALO_Y) $::env(SRAM_HALO_X) $::env(SRAM_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

write_db $::env(OUT_DIR)/2_4_pdn.odb
