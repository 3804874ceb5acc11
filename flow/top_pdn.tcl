# ==============================================================================
# top_pdn.tcl
# Power grid of the top, M1 to M9, and its bumps
# ==============================================================================
# The spine, channels and strips have rails and M5 and M6 straps, as a bank
# has. An M7 to M9 mesh covers the whole die, and its M7 straps meet the
# banks' M6 supply pins. Power enters at bumps on M9 (top_bumps.tcl).

# ==============================================================================
# Supplies
# ==============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Die grid
# ==============================================================================
# The banks block M1 to M6 over their area, which keeps the rails and the M5
# and M6 straps out of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts where the technology LEF allows 34,
# and M8 to M9 arrays at pdngen's own pitch break the deck too, so both
# connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grids
# ==============================================================================
# The banks' supply pins are their M6 straps, under the die grid's M7.
define_pdn_grid -name banks -macro -cells cfm_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# The MA macros' supply pins are M4 bars across their width, under the die
# grid's M5 straps.
define_pdn_grid -name ma_tables -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid ma_tables -layers {M4 M5}
