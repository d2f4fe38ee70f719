# =====================================================================
# rte_part_func.sdc
# Functional-mode cut of the scan chain inputs
# =====================================================================

# Sign-off reads this after rte_part.sdc in functional mode only.
#
# Proof: in functional mode rte_part.sdc holds scan_en at 0 by case
# analysis. Each scan_in port drives, through its input buffer, only the
# SI pin of its chain's first scan flop, and the SE pins of the scan
# flops follow scan_en. A scan flop with SE at 0 loads D, so no value on
# scan_in reaches a register's state. The library's setup and hold arcs
# on SI carry no SE condition, so they time these paths all the same.
set_false_path -from [get_ports {scan_in[*]}]
