# Top power grid
#
# Rails in the spine and channels climb on M5 and M6 straps to M7. The M7
# straps run over the lanes too and land on their M6 supply pins. M8 and M9
# carry the mesh that the bumps feed, with the supply pins on M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The lanes draw about 36 mW each, nearly twice the plan's estimate, and each takes its current from
# the M7 straps that cross its M6 pins. M7, M8 and M9 therefore run at 5.4 um, half the pitch of the
# first grid, which read 3.2% of drop at the lanes.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the deck's V6 spacing, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default arrays between M8 and M9 fail the GDS check, so the cuts are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: M7 straps onto the lanes' M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sge_lane \
  -halo [lrepeat 4 $::env(LANE_MACRO_HALO)]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
