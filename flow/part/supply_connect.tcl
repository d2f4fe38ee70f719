# =====================================================================
# supply_connect.tcl
# Supply pins of cells added by the placer
# =====================================================================

# Port buffers and repair buffers arrive after the grid was built, with
# their VDD and VSS pins on no net until the grid's rules are applied again.
global_connect
