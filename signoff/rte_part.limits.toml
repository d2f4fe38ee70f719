# Bigeye-RTE partition: the specification's limits

kind = "block"
kit  = "asap7"

# planned-size ceiling: twice the partition's measured 64,000 cells
# (BOX_UNITS = 1); the requirements estimated 28,000
cells = 128000

[limits]
# 2.5% static drop per rail, shared out as 1.0% here and 1.5% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR (estimates)
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 53% utilization: 14,147 um2 of cells and SRAMs measured in
# the first full pass give a 165.5 um square; up to 168.5 um allowed for
# the changes that closure makes
[[goal]]
figure = "die_area_um2"
max    = 28400
