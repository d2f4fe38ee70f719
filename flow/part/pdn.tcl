# =====================================================================
# pdn.tcl
# Partition power grid, M1 rails to M6 straps
# =====================================================================

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------

# M6 is the partition's top supply layer: its straps become the block pins
# that the top's stacked vias land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# M2 followpins double the rails' conductance, and the M1-M2 vias sit
# inside the M2 rail, whose end-cap keeps them out of the V1
# corner-to-corner rule (V1.S.3). Partition sign-off 1, with M1 rails
# tied straight to M5, had 71 V1.S.3 markers at the M5 straps and a static
# drop of 1.20%.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------

# The fakerams carry VDD and VSS as M4 bars across their width, so the M5
# straps that cross them are tied down with M4-M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
