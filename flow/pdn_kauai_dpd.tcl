set_thread_count $::env(THREADS)
read_db $::env(OUT_DIR)/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Own rails and M5/M6 straps where top cells sit, M7 across everything to reach the lanes' M6 pins,
# and the M8/M9 mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $::env(PDN_M9_SPACING) -pitch $::env(PDN_M9_PITCH) \
  -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants wider V6 and V8 cut spacing than pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_MASTER) -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Their M4 supply rails run across the 8.4 um macros, so the top's 5.4 um M5 pitch met each rail
# once or twice, and run 11's drop map put the worst drop of both nets on those crossings. Straps
# of their own at a fifth of the pitch take every SRAM's current up to M6 at six or seven points
# a rail.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo "$::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO)"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# The top has no supply pins: sign-off feeds it at the bump positions that bumps.py writes.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
write_db $::env(OUT_DIR)/2_floorplan.odb
