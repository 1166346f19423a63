# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps of the standard-cell grid, then M7 straps over the whole die
# and an M8 and M9 mesh for the supply, with the supply pins on M9.
# Each slice draws its current through its M6 pins, so the M7 straps that cross them come every
# 2.72 um and the M8 and M9 straps every 10.8 um. The M9 straps under the bumps keep their
# centres (VDD at 4.8 um and VSS at 8.0 um past each 21.6 um step from the core's west edge).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 2.72 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Via arrays above M6 get a cut pitch of their own, because the default array breaks the
# cut spacing of V6, V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slice supply pins are M6 straps, joined to the M7 straps that cross them.
define_pdn_grid -macro -name slices -cells pacer_slice -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# FLOW TABLE
# The SRAM supply pins run east to west on M4. M5 straps over each macro pick them up and
# reach the core M6 straps.
define_pdn_grid -macro -name flow_table -cells fakeram7_2048x39 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid flow_table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid flow_table -layers {M4 M5}
add_pdn_connect -grid flow_table -layers {M5 M6}
