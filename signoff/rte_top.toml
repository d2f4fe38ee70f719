# =====================================================================
# rte_top.toml
# Sign-off configuration of the rte_top level
# =====================================================================

include = "signoff/rte_top.limits.toml"
design  = "designs/rte_top.json"

# The partition's hand-off views and the top's own results; -D
# part=FOLDER or -D top=FOLDER judges another set
[vars]
part = "build/part/results/asap7/rte_part/base"
top  = "build/top/results/asap7/rte_top/base"

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final_merged.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

# The SDC sets the period and the scan case analysis from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["flow/top/rte_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/rte_top.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# Hardened partition, simulated as its RTL from the design's file list
[[macro]]
name = "rte_part"
lef  = "$part/rte_part.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$part/rte_part_slow.lib", typical = "$part/rte_part_typ.lib", fast = "$part/rte_part_fast.lib" }

# SRAMs inside the partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Droop and thermal sensor, a black box with the bench's model
[[macro]]
name  = "rte_sensor"
lef   = "views/sensor/rte_sensor.lef"
lib   = { slow = "views/sensor/rte_sensor_ss.lib", typical = "views/sensor/rte_sensor_tt.lib", fast = "views/sensor/rte_sensor_ff.lib" }
model = ["tb/sensor_stim_pkg.sv", "tb/rte_sensor_model.sv"]

# ---------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------

# The top's bench again, for three runs beyond the design file's twelve:
# a queue link written in the cycle that dequeues its entry, bursts of
# the engine's own records while leaf_out_ready is low, and the leaf
# record rate of one partition, one column and all eight
[[extra_bench]]
top       = "rte_top_tb"
timescale = "1ns/1ps"
plusargs  = ["+test=links", "+test=records", "+test=leafrate"]
files     = [
  "model/rte_model_pkg.sv",
  "tb/sensor_stim_pkg.sv",
  "tb/rte_scene_pkg.sv",
  "tb/rte_check_pkg.sv",
  "tb/rte_node_cache.sv",
  "tb/rte_top_tb.sv",
]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

# The RTL ties each partition's scan_in to 0; the layout's chains drive
# them through lockup latches. With scan_en at 0 a partition's function
# does not depend on its scan_in: the partition's own equivalence check
# compares it with its RTL, which has no scan_in, at scan_en = 0. So the
# partitions' scan_in pins are held at the RTL's 0 here.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "rte_part/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched in the layout"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# Bump sites, printed by flow/top/bump_sources.tcl from the placed top
# (the floorplan and supply mesh of top drop analysis 3)
[power]
# 107 VDD and 107 VSS bump sites on a 40 um lattice
sources.VDD = [
    ["M9", 36.203, 77.212], ["M9", 36.203, 83.212], ["M9", 36.203, 89.212],
    ["M9", 44.203, 77.212], ["M9", 44.203, 83.212], ["M9", 44.203, 89.212],
    ["M9", 36.203, 157.212], ["M9", 36.203, 163.212], ["M9", 36.203, 169.212],
    ["M9", 44.203, 157.212], ["M9", 44.203, 163.212], ["M9", 44.203, 169.212],
    ["M9", 36.203, 237.212], ["M9", 36.203, 243.212], ["M9", 36.203, 249.212],
    ["M9", 44.203, 237.212], ["M9", 44.203, 243.212], ["M9", 44.203, 249.212],
    ["M9", 36.203, 317.212], ["M9", 36.203, 323.212], ["M9", 36.203, 329.212],
    ["M9", 44.203, 317.212], ["M9", 44.203, 323.212], ["M9", 44.203, 329.212],
    ["M9", 36.203, 397.212], ["M9", 36.203, 403.212], ["M9", 36.203, 409.212],
    ["M9", 44.203, 397.212], ["M9", 44.203, 403.212], ["M9", 44.203, 409.212],
    ["M9", 36.203, 477.212], ["M9", 36.203, 483.212], ["M9", 36.203, 489.212],
    ["M9", 44.203, 477.212], ["M9", 44.203, 483.212], ["M9", 44.203, 489.212],
    ["M9", 36.203, 557.212], ["M9", 36.203, 563.212], ["M9", 36.203, 569.212],
    ["M9", 44.203, 557.212], ["M9", 44.203, 563.212], ["M9", 44.203, 569.212],
    ["M9", 36.203, 637.212], ["M9", 36.203, 643.212], ["M9", 36.203, 649.212],
    ["M9", 44.203, 637.212], ["M9", 44.203, 643.212], ["M9", 44.203, 649.212],
    ["M9", 76.203, 37.212], ["M9", 76.203, 43.212], ["M9", 76.203, 49.212],
    ["M9", 84.203, 37.212], ["M9", 84.203, 43.212], ["M9", 84.203, 49.212],
    ["M9", 76.203, 117.212], ["M9", 76.203, 123.212], ["M9", 76.203, 129.212],
    ["M9", 84.203, 117.212], ["M9", 84.203, 123.212], ["M9", 84.203, 129.212],
    ["M9", 76.203, 197.212], ["M9", 76.203, 203.212], ["M9", 76.203, 209.212],
    ["M9", 84.203, 197.212], ["M9", 84.203, 203.212], ["M9", 84.203, 209.212],
    ["M9", 76.203, 277.212], ["M9", 76.203, 283.212], ["M9", 76.203, 289.212],
    ["M9", 84.203, 277.212], ["M9", 84.203, 283.212], ["M9", 84.203, 289.212],
    ["M9", 76.203, 357.212], ["M9", 76.203, 363.212], ["M9", 76.203, 369.212],
    ["M9", 84.203, 357.212], ["M9", 84.203, 363.212], ["M9", 84.203, 369.212],
    ["M9", 76.203, 437.212], ["M9", 76.203, 443.212], ["M9", 76.203, 449.212],
    ["M9", 84.203, 437.212], ["M9", 84.203, 443.212], ["M9", 84.203, 449.212],
    ["M9", 76.203, 517.212], ["M9", 76.203, 523.212], ["M9", 76.203, 529.212],
    ["M9", 84.203, 517.212], ["M9", 84.203, 523.212], ["M9", 84.203, 529.212],
    ["M9", 76.203, 597.212], ["M9", 76.203, 603.212], ["M9", 76.203, 609.212],
    ["M9", 84.203, 597.212], ["M9", 84.203, 603.212], ["M9", 84.203, 609.212],
    ["M9", 116.203, 77.212], ["M9", 116.203, 83.212], ["M9", 116.203, 89.212],
    ["M9", 124.203, 77.212], ["M9", 124.203, 83.212], ["M9", 124.203, 89.212],
    ["M9", 116.203, 157.212], ["M9", 116.203, 163.212], ["M9", 116.203, 169.212],
    ["M9", 124.203, 157.212], ["M9", 124.203, 163.212], ["M9", 124.203, 169.212],
    ["M9", 116.203, 237.212], ["M9", 116.203, 243.212], ["M9", 116.203, 249.212],
    ["M9", 124.203, 237.212], ["M9", 124.203, 243.212], ["M9", 124.203, 249.212],
    ["M9", 116.203, 317.212], ["M9", 116.203, 323.212], ["M9", 116.203, 329.212],
    ["M9", 124.203, 317.212], ["M9", 124.203, 323.212], ["M9", 124.203, 329.212],
    ["M9", 116.203, 397.212], ["M9", 116.203, 403.212], ["M9", 116.203, 409.212],
    ["M9", 124.203, 397.212], ["M9", 124.203, 403.212], ["M9", 124.203, 409.212],
    ["M9", 116.203, 477.212], ["M9", 116.203, 483.212], ["M9", 116.203, 489.212],
    ["M9", 124.203, 477.212], ["M9", 124.203, 483.212], ["M9", 124.203, 489.212],
    ["M9", 116.203, 557.212], ["M9", 116.203, 563.212], ["M9", 116.203, 569.212],
    ["M9", 124.203, 557.212], ["M9", 124.203, 563.212], ["M9", 124.203, 569.212],
    ["M9", 116.203, 637.212], ["M9", 116.203, 643.212], ["M9", 116.203, 649.212],
    ["M9", 124.203, 637.212], ["M9", 124.203, 643.212], ["M9", 124.203, 649.212],
    ["M9", 156.203, 37.212], ["M9", 156.203, 43.212], ["M9", 156.203, 49.212],
    ["M9", 164.203, 37.212], ["M9", 164.203, 43.212], ["M9", 164.203, 49.212],
    ["M9", 156.203, 117.212], ["M9", 156.203, 123.212], ["M9", 156.203, 129.212],
    ["M9", 164.203, 117.212], ["M9", 164.203, 123.212], ["M9", 164.203, 129.212],
    ["M9", 156.203, 197.212], ["M9", 156.203, 203.212], ["M9", 156.203, 209.212],
    ["M9", 164.203, 197.212], ["M9", 164.203, 203.212], ["M9", 164.203, 209.212],
    ["M9", 156.203, 277.212], ["M9", 156.203, 283.212], ["M9", 156.203, 289.212],
    ["M9", 164.203, 277.212], ["M9", 164.203, 283.212], ["M9", 164.203, 289.212],
    ["M9", 156.203, 357.212], ["M9", 156.203, 363.212], ["M9", 156.203, 369.212],
    ["M9", 164.203, 357.212], ["M9", 164.203, 363.212], ["M9", 164.203, 369.212],
    ["M9", 156.203, 437.212], ["M9", 156.203, 443.212], ["M9", 156.203, 449.212],
    ["M9", 164.203, 437.212], ["M9", 164.203, 443.212], ["M9", 164.203, 449.212],
    ["M9", 156.203, 517.212], ["M9", 156.203, 523.212], ["M9", 156.203, 529.212],
    ["M9", 164.203, 517.212], ["M9", 164.203, 523.212], ["M9", 164.203, 529.212],
    ["M9", 156.203, 597.212], ["M9", 156.203, 603.212], ["M9", 156.203, 609.212],
    ["M9", 164.203, 597.212], ["M9", 164.203, 603.212], ["M9", 164.203, 609.212],
    ["M9", 196.203, 77.212], ["M9", 196.203, 83.212], ["M9", 196.203, 89.212],
    ["M9", 204.203, 77.212], ["M9", 204.203, 83.212], ["M9", 204.203, 89.212],
    ["M9", 196.203, 157.212], ["M9", 196.203, 163.212], ["M9", 196.203, 169.212],
    ["M9", 204.203, 157.212], ["M9", 204.203, 163.212], ["M9", 204.203, 169.212],
    ["M9", 196.203, 237.212], ["M9", 196.203, 243.212], ["M9", 196.203, 249.212],
    ["M9", 204.203, 237.212], ["M9", 204.203, 243.212], ["M9", 204.203, 249.212],
    ["M9", 196.203, 317.212], ["M9", 196.203, 323.212], ["M9", 196.203, 329.212],
    ["M9", 204.203, 317.212], ["M9", 204.203, 323.212], ["M9", 204.203, 329.212],
    ["M9", 196.203, 397.212], ["M9", 196.203, 403.212], ["M9", 196.203, 409.212],
    ["M9", 204.203, 397.212], ["M9", 204.203, 403.212], ["M9", 204.203, 409.212],
    ["M9", 196.203, 477.212], ["M9", 196.203, 483.212], ["M9", 196.203, 489.212],
    ["M9", 204.203, 477.212], ["M9", 204.203, 483.212], ["M9", 204.203, 489.212],
    ["M9", 196.203, 557.212], ["M9", 196.203, 563.212], ["M9", 196.203, 569.212],
    ["M9", 204.203, 557.212], ["M9", 204.203, 563.212], ["M9", 204.203, 569.212],
    ["M9", 196.203, 637.212], ["M9", 196.203, 643.212], ["M9", 196.203, 649.212],
    ["M9", 204.203, 637.212], ["M9", 204.203, 643.212], ["M9", 204.203, 649.212],
    ["M9", 236.203, 37.212], ["M9", 236.203, 43.212], ["M9", 236.203, 49.212],
    ["M9", 244.203, 37.212], ["M9", 244.203, 43.212], ["M9", 244.203, 49.212],
    ["M9", 236.203, 117.212], ["M9", 236.203, 123.212], ["M9", 236.203, 129.212],
    ["M9", 244.203, 117.212], ["M9", 244.203, 123.212], ["M9", 244.203, 129.212],
    ["M9", 236.203, 197.212], ["M9", 236.203, 203.212], ["M9", 236.203, 209.212],
    ["M9", 244.203, 197.212], ["M9", 244.203, 203.212], ["M9", 244.203, 209.212],
    ["M9", 236.203, 277.212], ["M9", 236.203, 283.212], ["M9", 236.203, 289.212],
    ["M9", 244.203, 277.212], ["M9", 244.203, 283.212], ["M9", 244.203, 289.212],
    ["M9", 236.203, 357.212], ["M9", 236.203, 363.212], ["M9", 236.203, 369.212],
    ["M9", 244.203, 357.212], ["M9", 244.203, 363.212], ["M9", 244.203, 369.212],
    ["M9", 236.203, 437.212], ["M9", 236.203, 443.212], ["M9", 236.203, 449.212],
    ["M9", 244.203, 437.212], ["M9", 244.203, 443.212], ["M9", 244.203, 449.212],
    ["M9", 236.203, 517.212], ["M9", 236.203, 523.212], ["M9", 236.203, 529.212],
    ["M9", 244.203, 517.212], ["M9", 244.203, 523.212], ["M9", 244.203, 529.212],
    ["M9", 236.203, 597.212], ["M9", 236.203, 603.212], ["M9", 236.203, 609.212],
    ["M9", 244.203, 597.212], ["M9", 244.203, 603.212], ["M9", 244.203, 609.212],
    ["M9", 276.203, 77.212], ["M9", 276.203, 83.212], ["M9", 276.203, 89.212],
    ["M9", 284.203, 77.212], ["M9", 284.203, 83.212], ["M9", 284.203, 89.212],
    ["M9", 276.203, 157.212], ["M9", 276.203, 163.212], ["M9", 276.203, 169.212],
    ["M9", 284.203, 157.212], ["M9", 284.203, 163.212], ["M9", 284.203, 169.212],
    ["M9", 276.203, 237.212], ["M9", 276.203, 243.212], ["M9", 276.203, 249.212],
    ["M9", 284.203, 237.212], ["M9", 284.203, 243.212], ["M9", 284.203, 249.212],
    ["M9", 276.203, 317.212], ["M9", 276.203, 323.212], ["M9", 276.203, 329.212],
    ["M9", 284.203, 317.212], ["M9", 284.203, 323.212], ["M9", 284.203, 329.212],
    ["M9", 276.203, 397.212], ["M9", 276.203, 403.212], ["M9", 276.203, 409.212],
    ["M9", 284.203, 397.212], ["M9", 284.203, 403.212], ["M9", 284.203, 409.212],
    ["M9", 276.203, 477.212], ["M9", 276.203, 483.212], ["M9", 276.203, 489.212],
    ["M9", 284.203, 477.212], ["M9", 284.203, 483.212], ["M9", 284.203, 489.212],
    ["M9", 276.203, 557.212], ["M9", 276.203, 563.212], ["M9", 276.203, 569.212],
    ["M9", 284.203, 557.212], ["M9", 284.203, 563.212], ["M9", 284.203, 569.212],
    ["M9", 276.203, 637.212], ["M9", 276.203, 643.212], ["M9", 276.203, 649.212],
    ["M9", 284.203, 637.212], ["M9", 284.203, 643.212], ["M9", 284.203, 649.212],
    ["M9", 316.203, 37.212], ["M9", 316.203, 43.212], ["M9", 316.203, 49.212],
    ["M9", 324.203, 37.212], ["M9", 324.203, 43.212], ["M9", 324.203, 49.212],
    ["M9", 316.203, 117.212], ["M9", 316.203, 123.212], ["M9", 316.203, 129.212],
    ["M9", 324.203, 117.212], ["M9", 324.203, 123.212], ["M9", 324.203, 129.212],
    ["M9", 316.203, 197.212], ["M9", 316.203, 203.212], ["M9", 316.203, 209.212],
    ["M9", 324.203, 197.212], ["M9", 324.203, 203.212], ["M9", 324.203, 209.212],
    ["M9", 316.203, 277.212], ["M9", 316.203, 283.212], ["M9", 316.203, 289.212],
    ["M9", 324.203, 277.212], ["M9", 324.203, 283.212], ["M9", 324.203, 289.212],
    ["M9", 316.203, 357.212], ["M9", 316.203, 363.212], ["M9", 316.203, 369.212],
    ["M9", 324.203, 357.212], ["M9", 324.203, 363.212], ["M9", 324.203, 369.212],
    ["M9", 316.203, 437.212], ["M9", 316.203, 443.212], ["M9", 316.203, 449.212],
    ["M9", 324.203, 437.212], ["M9", 324.203, 443.212], ["M9", 324.203, 449.212],
    ["M9", 316.203, 517.212], ["M9", 316.203, 523.212], ["M9", 316.203, 529.212],
    ["M9", 324.203, 517.212], ["M9", 324.203, 523.212], ["M9", 324.203, 529.212],
    ["M9", 316.203, 597.212], ["M9", 316.203, 603.212], ["M9", 316.203, 609.212],
    ["M9", 324.203, 597.212], ["M9", 324.203, 603.212], ["M9", 324.203, 609.212],
    ["M9", 356.203, 77.212], ["M9", 356.203, 83.212], ["M9", 356.203, 89.212],
    ["M9", 364.203, 77.212], ["M9", 364.203, 83.212], ["M9", 364.203, 89.212],
    ["M9", 356.203, 157.212], ["M9", 356.203, 163.212], ["M9", 356.203, 169.212],
    ["M9", 364.203, 157.212], ["M9", 364.203, 163.212], ["M9", 364.203, 169.212],
    ["M9", 356.203, 237.212], ["M9", 356.203, 243.212], ["M9", 356.203, 249.212],
    ["M9", 364.203, 237.212], ["M9", 364.203, 243.212], ["M9", 364.203, 249.212],
    ["M9", 356.203, 317.212], ["M9", 356.203, 323.212], ["M9", 356.203, 329.212],
    ["M9", 364.203, 317.212], ["M9", 364.203, 323.212], ["M9", 364.203, 329.212],
    ["M9", 356.203, 397.212], ["M9", 356.203, 403.212], ["M9", 356.203, 409.212],
    ["M9", 364.203, 397.212], ["M9", 364.203, 403.212], ["M9", 364.203, 409.212],
    ["M9", 356.203, 477.212], ["M9", 356.203, 483.212], ["M9", 356.203, 489.212],
    ["M9", 364.203, 477.212], ["M9", 364.203, 483.212], ["M9", 364.203, 489.212],
    ["M9", 356.203, 557.212], ["M9", 356.203, 563.212], ["M9", 356.203, 569.212],
    ["M9", 364.203, 557.212], ["M9", 364.203, 563.212], ["M9", 364.203, 569.212],
    ["M9", 356.203, 637.212], ["M9", 356.203, 643.212], ["M9", 356.203, 649.212],
    ["M9", 364.203, 637.212], ["M9", 364.203, 643.212], ["M9", 364.203, 649.212],
    ["M9", 396.203, 37.212], ["M9", 396.203, 43.212], ["M9", 396.203, 49.212],
    ["M9", 404.203, 37.212], ["M9", 404.203, 43.212], ["M9", 404.203, 49.212],
    ["M9", 396.203, 117.212], ["M9", 396.203, 123.212], ["M9", 396.203, 129.212],
    ["M9", 404.203, 117.212], ["M9", 404.203, 123.212], ["M9", 404.203, 129.212],
    ["M9", 396.203, 197.212], ["M9", 396.203, 203.212], ["M9", 396.203, 209.212],
    ["M9", 404.203, 197.212], ["M9", 404.203, 203.212], ["M9", 404.203, 209.212],
    ["M9", 396.203, 277.212], ["M9", 396.203, 283.212], ["M9", 396.203, 289.212],
    ["M9", 404.203, 277.212], ["M9", 404.203, 283.212], ["M9", 404.203, 289.212],
    ["M9", 396.203, 357.212], ["M9", 396.203, 363.212], ["M9", 396.203, 369.212],
    ["M9", 404.203, 357.212], ["M9", 404.203, 363.212], ["M9", 404.203, 369.212],
    ["M9", 396.203, 437.212], ["M9", 396.203, 443.212], ["M9", 396.203, 449.212],
    ["M9", 404.203, 437.212], ["M9", 404.203, 443.212], ["M9", 404.203, 449.212],
    ["M9", 396.203, 517.212], ["M9", 396.203, 523.212], ["M9", 396.203, 529.212],
    ["M9", 404.203, 517.212], ["M9", 404.203, 523.212], ["M9", 404.203, 529.212],
    ["M9", 396.203, 597.212], ["M9", 396.203, 603.212], ["M9", 396.203, 609.212],
    ["M9", 404.203, 597.212], ["M9", 404.203, 603.212], ["M9", 404.203, 609.212],
    ["M9", 436.203, 77.212], ["M9", 436.203, 83.212], ["M9", 436.203, 89.212],
    ["M9", 444.203, 77.212], ["M9", 444.203, 83.212], ["M9", 444.203, 89.212],
    ["M9", 436.203, 157.212], ["M9", 436.203, 163.212], ["M9", 436.203, 169.212],
    ["M9", 444.203, 157.212], ["M9", 444.203, 163.212], ["M9", 444.203, 169.212],
    ["M9", 436.203, 237.212], ["M9", 436.203, 243.212], ["M9", 436.203, 249.212],
    ["M9", 444.203, 237.212], ["M9", 444.203, 243.212], ["M9", 444.203, 249.212],
    ["M9", 436.203, 317.212], ["M9", 436.203, 323.212], ["M9", 436.203, 329.212],
    ["M9", 444.203, 317.212], ["M9", 444.203, 323.212], ["M9", 444.203, 329.212],
    ["M9", 476.203, 37.212], ["M9", 476.203, 43.212], ["M9", 476.203, 49.212],
    ["M9", 484.203, 37.212], ["M9", 484.203, 43.212], ["M9", 484.203, 49.212],
    ["M9", 476.203, 117.212], ["M9", 476.203, 123.212], ["M9", 476.203, 129.212],
    ["M9", 484.203, 117.212], ["M9", 484.203, 123.212], ["M9", 484.203, 129.212],
    ["M9", 476.203, 197.212], ["M9", 476.203, 203.212], ["M9", 476.203, 209.212],
    ["M9", 484.203, 197.212], ["M9", 484.203, 203.212], ["M9", 484.203, 209.212],
    ["M9", 476.203, 277.212], ["M9", 476.203, 283.212], ["M9", 476.203, 289.212],
    ["M9", 484.203, 277.212], ["M9", 484.203, 283.212], ["M9", 484.203, 289.212],
    ["M9", 476.203, 357.212], ["M9", 476.203, 363.212], ["M9", 476.203, 369.212],
    ["M9", 484.203, 357.212], ["M9", 484.203, 363.212], ["M9", 484.203, 369.212],
    ["M9", 516.203, 77.212], ["M9", 516.203, 83.212], ["M9", 516.203, 89.212],
    ["M9", 524.203, 77.212], ["M9", 524.203, 83.212], ["M9", 524.203, 89.212],
    ["M9", 516.203, 157.212], ["M9", 516.203, 163.212], ["M9", 516.203, 169.212],
    ["M9", 524.203, 157.212], ["M9", 524.203, 163.212], ["M9", 524.203, 169.212],
    ["M9", 516.203, 237.212], ["M9", 516.203, 243.212], ["M9", 516.203, 249.212],
    ["M9", 524.203, 237.212], ["M9", 524.203, 243.212], ["M9", 524.203, 249.212],
    ["M9", 516.203, 317.212], ["M9", 516.203, 323.212], ["M9", 516.203, 329.212],
    ["M9", 524.203, 317.212], ["M9", 524.203, 323.212], ["M9", 524.203, 329.212],
    ["M9", 556.203, 37.212], ["M9", 556.203, 43.212], ["M9", 556.203, 49.212],
    ["M9", 564.203, 37.212], ["M9", 564.203, 43.212], ["M9", 564.203, 49.212],
    ["M9", 556.203, 117.212], ["M9", 556.203, 123.212], ["M9", 556.203, 129.212],
    ["M9", 564.203, 117.212], ["M9", 564.203, 123.212], ["M9", 564.203, 129.212],
    ["M9", 556.203, 197.212], ["M9", 556.203, 203.212], ["M9", 556.203, 209.212],
    ["M9", 564.203, 197.212], ["M9", 564.203, 203.212], ["M9", 564.203, 209.212],
    ["M9", 556.203, 277.212], ["M9", 556.203, 283.212], ["M9", 556.203, 289.212],
    ["M9", 564.203, 277.212], ["M9", 564.203, 283.212], ["M9", 564.203, 289.212],
    ["M9", 556.203, 357.212], ["M9", 556.203, 363.212], ["M9", 556.203, 369.212],
    ["M9", 564.203, 357.212], ["M9", 564.203, 363.212], ["M9", 564.203, 369.212],
    ["M9", 596.203, 77.212], ["M9", 596.203, 83.212], ["M9", 596.203, 89.212],
    ["M9", 604.203, 77.212], ["M9", 604.203, 83.212], ["M9", 604.203, 89.212],
    ["M9", 596.203, 157.212], ["M9", 596.203, 163.212], ["M9", 596.203, 169.212],
    ["M9", 604.203, 157.212], ["M9", 604.203, 163.212], ["M9", 604.203, 169.212],
    ["M9", 596.203, 237.212], ["M9", 596.203, 243.212], ["M9", 596.203, 249.212],
    ["M9", 604.203, 237.212], ["M9", 604.203, 243.212], ["M9", 604.203, 249.212],
    ["M9", 596.203, 317.212], ["M9", 596.203, 323.212], ["M9", 596.203, 329.212],
    ["M9", 604.203, 317.212], ["M9", 604.203, 323.212], ["M9", 604.203, 329.212],
    ["M9", 636.203, 37.212], ["M9", 636.203, 43.212], ["M9", 636.203, 49.212],
    ["M9", 644.203, 37.212], ["M9", 644.203, 43.212], ["M9", 644.203, 49.212],
    ["M9", 636.203, 117.212], ["M9", 636.203, 123.212], ["M9", 636.203, 129.212],
    ["M9", 644.203, 117.212], ["M9", 644.203, 123.212], ["M9", 644.203, 129.212],
    ["M9", 636.203, 197.212], ["M9", 636.203, 203.212], ["M9", 636.203, 209.212],
    ["M9", 644.203, 197.212], ["M9", 644.203, 203.212], ["M9", 644.203, 209.212],
    ["M9", 636.203, 277.212], ["M9", 636.203, 283.212], ["M9", 636.203, 289.212],
    ["M9", 644.203, 277.212], ["M9", 644.203, 283.212], ["M9", 644.203, 289.212],
    ["M9", 636.203, 357.212], ["M9", 636.203, 363.212], ["M9", 636.203, 369.212],
    ["M9", 644.203, 357.212], ["M9", 644.203, 363.212], ["M9", 644.203, 369.212],
]
sources.VSS = [
    ["M9", 40.203, 37.212], ["M9", 40.203, 43.212], ["M9", 40.203, 49.212],
    ["M9", 32.203, 37.212], ["M9", 32.203, 43.212], ["M9", 32.203, 49.212],
    ["M9", 40.203, 117.212], ["M9", 40.203, 123.212], ["M9", 40.203, 129.212],
    ["M9", 32.203, 117.212], ["M9", 32.203, 123.212], ["M9", 32.203, 129.212],
    ["M9", 40.203, 197.212], ["M9", 40.203, 203.212], ["M9", 40.203, 209.212],
    ["M9", 32.203, 197.212], ["M9", 32.203, 203.212], ["M9", 32.203, 209.212],
    ["M9", 40.203, 277.212], ["M9", 40.203, 283.212], ["M9", 40.203, 289.212],
    ["M9", 32.203, 277.212], ["M9", 32.203, 283.212], ["M9", 32.203, 289.212],
    ["M9", 40.203, 357.212], ["M9", 40.203, 363.212], ["M9", 40.203, 369.212],
    ["M9", 32.203, 357.212], ["M9", 32.203, 363.212], ["M9", 32.203, 369.212],
    ["M9", 40.203, 437.212], ["M9", 40.203, 443.212], ["M9", 40.203, 449.212],
    ["M9", 32.203, 437.212], ["M9", 32.203, 443.212], ["M9", 32.203, 449.212],
    ["M9", 40.203, 517.212], ["M9", 40.203, 523.212], ["M9", 40.203, 529.212],
    ["M9", 32.203, 517.212], ["M9", 32.203, 523.212], ["M9", 32.203, 529.212],
    ["M9", 40.203, 597.212], ["M9", 40.203, 603.212], ["M9", 40.203, 609.212],
    ["M9", 32.203, 597.212], ["M9", 32.203, 603.212], ["M9", 32.203, 609.212],
    ["M9", 80.203, 77.212], ["M9", 80.203, 83.212], ["M9", 80.203, 89.212],
    ["M9", 72.203, 77.212], ["M9", 72.203, 83.212], ["M9", 72.203, 89.212],
    ["M9", 80.203, 157.212], ["M9", 80.203, 163.212], ["M9", 80.203, 169.212],
    ["M9", 72.203, 157.212], ["M9", 72.203, 163.212], ["M9", 72.203, 169.212],
    ["M9", 80.203, 237.212], ["M9", 80.203, 243.212], ["M9", 80.203, 249.212],
    ["M9", 72.203, 237.212], ["M9", 72.203, 243.212], ["M9", 72.203, 249.212],
    ["M9", 80.203, 317.212], ["M9", 80.203, 323.212], ["M9", 80.203, 329.212],
    ["M9", 72.203, 317.212], ["M9", 72.203, 323.212], ["M9", 72.203, 329.212],
    ["M9", 80.203, 397.212], ["M9", 80.203, 403.212], ["M9", 80.203, 409.212],
    ["M9", 72.203, 397.212], ["M9", 72.203, 403.212], ["M9", 72.203, 409.212],
    ["M9", 80.203, 477.212], ["M9", 80.203, 483.212], ["M9", 80.203, 489.212],
    ["M9", 72.203, 477.212], ["M9", 72.203, 483.212], ["M9", 72.203, 489.212],
    ["M9", 80.203, 557.212], ["M9", 80.203, 563.212], ["M9", 80.203, 569.212],
    ["M9", 72.203, 557.212], ["M9", 72.203, 563.212], ["M9", 72.203, 569.212],
    ["M9", 80.203, 637.212], ["M9", 80.203, 643.212], ["M9", 80.203, 649.212],
    ["M9", 72.203, 637.212], ["M9", 72.203, 643.212], ["M9", 72.203, 649.212],
    ["M9", 120.203, 37.212], ["M9", 120.203, 43.212], ["M9", 120.203, 49.212],
    ["M9", 112.203, 37.212], ["M9", 112.203, 43.212], ["M9", 112.203, 49.212],
    ["M9", 120.203, 117.212], ["M9", 120.203, 123.212], ["M9", 120.203, 129.212],
    ["M9", 112.203, 117.212], ["M9", 112.203, 123.212], ["M9", 112.203, 129.212],
    ["M9", 120.203, 197.212], ["M9", 120.203, 203.212], ["M9", 120.203, 209.212],
    ["M9", 112.203, 197.212], ["M9", 112.203, 203.212], ["M9", 112.203, 209.212],
    ["M9", 120.203, 277.212], ["M9", 120.203, 283.212], ["M9", 120.203, 289.212],
    ["M9", 112.203, 277.212], ["M9", 112.203, 283.212], ["M9", 112.203, 289.212],
    ["M9", 120.203, 357.212], ["M9", 120.203, 363.212], ["M9", 120.203, 369.212],
    ["M9", 112.203, 357.212], ["M9", 112.203, 363.212], ["M9", 112.203, 369.212],
    ["M9", 120.203, 437.212], ["M9", 120.203, 443.212], ["M9", 120.203, 449.212],
    ["M9", 112.203, 437.212], ["M9", 112.203, 443.212], ["M9", 112.203, 449.212],
    ["M9", 120.203, 517.212], ["M9", 120.203, 523.212], ["M9", 120.203, 529.212],
    ["M9", 112.203, 517.212], ["M9", 112.203, 523.212], ["M9", 112.203, 529.212],
    ["M9", 120.203, 597.212], ["M9", 120.203, 603.212], ["M9", 120.203, 609.212],
    ["M9", 112.203, 597.212], ["M9", 112.203, 603.212], ["M9", 112.203, 609.212],
    ["M9", 160.203, 77.212], ["M9", 160.203, 83.212], ["M9", 160.203, 89.212],
    ["M9", 152.203, 77.212], ["M9", 152.203, 83.212], ["M9", 152.203, 89.212],
    ["M9", 160.203, 157.212], ["M9", 160.203, 163.212], ["M9", 160.203, 169.212],
    ["M9", 152.203, 157.212], ["M9", 152.203, 163.212], ["M9", 152.203, 169.212],
    ["M9", 160.203, 237.212], ["M9", 160.203, 243.212], ["M9", 160.203, 249.212],
    ["M9", 152.203, 237.212], ["M9", 152.203, 243.212], ["M9", 152.203, 249.212],
    ["M9", 160.203, 317.212], ["M9", 160.203, 323.212], ["M9", 160.203, 329.212],
    ["M9", 152.203, 317.212], ["M9", 152.203, 323.212], ["M9", 152.203, 329.212],
    ["M9", 160.203, 397.212], ["M9", 160.203, 403.212], ["M9", 160.203, 409.212],
    ["M9", 152.203, 397.212], ["M9", 152.203, 403.212], ["M9", 152.203, 409.212],
    ["M9", 160.203, 477.212], ["M9", 160.203, 483.212], ["M9", 160.203, 489.212],
    ["M9", 152.203, 477.212], ["M9", 152.203, 483.212], ["M9", 152.203, 489.212],
    ["M9", 160.203, 557.212], ["M9", 160.203, 563.212], ["M9", 160.203, 569.212],
    ["M9", 152.203, 557.212], ["M9", 152.203, 563.212], ["M9", 152.203, 569.212],
    ["M9", 160.203, 637.212], ["M9", 160.203, 643.212], ["M9", 160.203, 649.212],
    ["M9", 152.203, 637.212], ["M9", 152.203, 643.212], ["M9", 152.203, 649.212],
    ["M9", 200.203, 37.212], ["M9", 200.203, 43.212], ["M9", 200.203, 49.212],
    ["M9", 192.203, 37.212], ["M9", 192.203, 43.212], ["M9", 192.203, 49.212],
    ["M9", 200.203, 117.212], ["M9", 200.203, 123.212], ["M9", 200.203, 129.212],
    ["M9", 192.203, 117.212], ["M9", 192.203, 123.212], ["M9", 192.203, 129.212],
    ["M9", 200.203, 197.212], ["M9", 200.203, 203.212], ["M9", 200.203, 209.212],
    ["M9", 192.203, 197.212], ["M9", 192.203, 203.212], ["M9", 192.203, 209.212],
    ["M9", 200.203, 277.212], ["M9", 200.203, 283.212], ["M9", 200.203, 289.212],
    ["M9", 192.203, 277.212], ["M9", 192.203, 283.212], ["M9", 192.203, 289.212],
    ["M9", 200.203, 357.212], ["M9", 200.203, 363.212], ["M9", 200.203, 369.212],
    ["M9", 192.203, 357.212], ["M9", 192.203, 363.212], ["M9", 192.203, 369.212],
    ["M9", 200.203, 437.212], ["M9", 200.203, 443.212], ["M9", 200.203, 449.212],
    ["M9", 192.203, 437.212], ["M9", 192.203, 443.212], ["M9", 192.203, 449.212],
    ["M9", 200.203, 517.212], ["M9", 200.203, 523.212], ["M9", 200.203, 529.212],
    ["M9", 192.203, 517.212], ["M9", 192.203, 523.212], ["M9", 192.203, 529.212],
    ["M9", 200.203, 597.212], ["M9", 200.203, 603.212], ["M9", 200.203, 609.212],
    ["M9", 192.203, 597.212], ["M9", 192.203, 603.212], ["M9", 192.203, 609.212],
    ["M9", 240.203, 77.212], ["M9", 240.203, 83.212], ["M9", 240.203, 89.212],
    ["M9", 232.203, 77.212], ["M9", 232.203, 83.212], ["M9", 232.203, 89.212],
    ["M9", 240.203, 157.212], ["M9", 240.203, 163.212], ["M9", 240.203, 169.212],
    ["M9", 232.203, 157.212], ["M9", 232.203, 163.212], ["M9", 232.203, 169.212],
    ["M9", 240.203, 237.212], ["M9", 240.203, 243.212], ["M9", 240.203, 249.212],
    ["M9", 232.203, 237.212], ["M9", 232.203, 243.212], ["M9", 232.203, 249.212],
    ["M9", 240.203, 317.212], ["M9", 240.203, 323.212], ["M9", 240.203, 329.212],
    ["M9", 232.203, 317.212], ["M9", 232.203, 323.212], ["M9", 232.203, 329.212],
    ["M9", 240.203, 397.212], ["M9", 240.203, 403.212], ["M9", 240.203, 409.212],
    ["M9", 232.203, 397.212], ["M9", 232.203, 403.212], ["M9", 232.203, 409.212],
    ["M9", 240.203, 477.212], ["M9", 240.203, 483.212], ["M9", 240.203, 489.212],
    ["M9", 232.203, 477.212], ["M9", 232.203, 483.212], ["M9", 232.203, 489.212],
    ["M9", 240.203, 557.212], ["M9", 240.203, 563.212], ["M9", 240.203, 569.212],
    ["M9", 232.203, 557.212], ["M9", 232.203, 563.212], ["M9", 232.203, 569.212],
    ["M9", 240.203, 637.212], ["M9", 240.203, 643.212], ["M9", 240.203, 649.212],
    ["M9", 232.203, 637.212], ["M9", 232.203, 643.212], ["M9", 232.203, 649.212],
    ["M9", 280.203, 37.212], ["M9", 280.203, 43.212], ["M9", 280.203, 49.212],
    ["M9", 272.203, 37.212], ["M9", 272.203, 43.212], ["M9", 272.203, 49.212],
    ["M9", 280.203, 117.212], ["M9", 280.203, 123.212], ["M9", 280.203, 129.212],
    ["M9", 272.203, 117.212], ["M9", 272.203, 123.212], ["M9", 272.203, 129.212],
    ["M9", 280.203, 197.212], ["M9", 280.203, 203.212], ["M9", 280.203, 209.212],
    ["M9", 272.203, 197.212], ["M9", 272.203, 203.212], ["M9", 272.203, 209.212],
    ["M9", 280.203, 277.212], ["M9", 280.203, 283.212], ["M9", 280.203, 289.212],
    ["M9", 272.203, 277.212], ["M9", 272.203, 283.212], ["M9", 272.203, 289.212],
    ["M9", 280.203, 357.212], ["M9", 280.203, 363.212], ["M9", 280.203, 369.212],
    ["M9", 272.203, 357.212], ["M9", 272.203, 363.212], ["M9", 272.203, 369.212],
    ["M9", 280.203, 437.212], ["M9", 280.203, 443.212], ["M9", 280.203, 449.212],
    ["M9", 272.203, 437.212], ["M9", 272.203, 443.212], ["M9", 272.203, 449.212],
    ["M9", 280.203, 517.212], ["M9", 280.203, 523.212], ["M9", 280.203, 529.212],
    ["M9", 272.203, 517.212], ["M9", 272.203, 523.212], ["M9", 272.203, 529.212],
    ["M9", 280.203, 597.212], ["M9", 280.203, 603.212], ["M9", 280.203, 609.212],
    ["M9", 272.203, 597.212], ["M9", 272.203, 603.212], ["M9", 272.203, 609.212],
    ["M9", 320.203, 77.212], ["M9", 320.203, 83.212], ["M9", 320.203, 89.212],
    ["M9", 312.203, 77.212], ["M9", 312.203, 83.212], ["M9", 312.203, 89.212],
    ["M9", 320.203, 157.212], ["M9", 320.203, 163.212], ["M9", 320.203, 169.212],
    ["M9", 312.203, 157.212], ["M9", 312.203, 163.212], ["M9", 312.203, 169.212],
    ["M9", 320.203, 237.212], ["M9", 320.203, 243.212], ["M9", 320.203, 249.212],
    ["M9", 312.203, 237.212], ["M9", 312.203, 243.212], ["M9", 312.203, 249.212],
    ["M9", 320.203, 317.212], ["M9", 320.203, 323.212], ["M9", 320.203, 329.212],
    ["M9", 312.203, 317.212], ["M9", 312.203, 323.212], ["M9", 312.203, 329.212],
    ["M9", 320.203, 397.212], ["M9", 320.203, 403.212], ["M9", 320.203, 409.212],
    ["M9", 312.203, 397.212], ["M9", 312.203, 403.212], ["M9", 312.203, 409.212],
    ["M9", 320.203, 477.212], ["M9", 320.203, 483.212], ["M9", 320.203, 489.212],
    ["M9", 312.203, 477.212], ["M9", 312.203, 483.212], ["M9", 312.203, 489.212],
    ["M9", 320.203, 557.212], ["M9", 320.203, 563.212], ["M9", 320.203, 569.212],
    ["M9", 312.203, 557.212], ["M9", 312.203, 563.212], ["M9", 312.203, 569.212],
    ["M9", 320.203, 637.212], ["M9", 320.203, 643.212], ["M9", 320.203, 649.212],
    ["M9", 312.203, 637.212], ["M9", 312.203, 643.212], ["M9", 312.203, 649.212],
    ["M9", 360.203, 37.212], ["M9", 360.203, 43.212], ["M9", 360.203, 49.212],
    ["M9", 352.203, 37.212], ["M9", 352.203, 43.212], ["M9", 352.203, 49.212],
    ["M9", 360.203, 117.212], ["M9", 360.203, 123.212], ["M9", 360.203, 129.212],
    ["M9", 352.203, 117.212], ["M9", 352.203, 123.212], ["M9", 352.203, 129.212],
    ["M9", 360.203, 197.212], ["M9", 360.203, 203.212], ["M9", 360.203, 209.212],
    ["M9", 352.203, 197.212], ["M9", 352.203, 203.212], ["M9", 352.203, 209.212],
    ["M9", 360.203, 277.212], ["M9", 360.203, 283.212], ["M9", 360.203, 289.212],
    ["M9", 352.203, 277.212], ["M9", 352.203, 283.212], ["M9", 352.203, 289.212],
    ["M9", 360.203, 357.212], ["M9", 360.203, 363.212], ["M9", 360.203, 369.212],
    ["M9", 352.203, 357.212], ["M9", 352.203, 363.212], ["M9", 352.203, 369.212],
    ["M9", 360.203, 437.212], ["M9", 360.203, 443.212], ["M9", 360.203, 449.212],
    ["M9", 352.203, 437.212], ["M9", 352.203, 443.212], ["M9", 352.203, 449.212],
    ["M9", 360.203, 517.212], ["M9", 360.203, 523.212], ["M9", 360.203, 529.212],
    ["M9", 352.203, 517.212], ["M9", 352.203, 523.212], ["M9", 352.203, 529.212],
    ["M9", 360.203, 597.212], ["M9", 360.203, 603.212], ["M9", 360.203, 609.212],
    ["M9", 352.203, 597.212], ["M9", 352.203, 603.212], ["M9", 352.203, 609.212],
    ["M9", 400.203, 77.212], ["M9", 400.203, 83.212], ["M9", 400.203, 89.212],
    ["M9", 392.203, 77.212], ["M9", 392.203, 83.212], ["M9", 392.203, 89.212],
    ["M9", 400.203, 157.212], ["M9", 400.203, 163.212], ["M9", 400.203, 169.212],
    ["M9", 392.203, 157.212], ["M9", 392.203, 163.212], ["M9", 392.203, 169.212],
    ["M9", 400.203, 237.212], ["M9", 400.203, 243.212], ["M9", 400.203, 249.212],
    ["M9", 392.203, 237.212], ["M9", 392.203, 243.212], ["M9", 392.203, 249.212],
    ["M9", 400.203, 317.212], ["M9", 400.203, 323.212], ["M9", 400.203, 329.212],
    ["M9", 392.203, 317.212], ["M9", 392.203, 323.212], ["M9", 392.203, 329.212],
    ["M9", 400.203, 397.212], ["M9", 400.203, 403.212], ["M9", 400.203, 409.212],
    ["M9", 392.203, 397.212], ["M9", 392.203, 403.212], ["M9", 392.203, 409.212],
    ["M9", 400.203, 477.212], ["M9", 400.203, 483.212], ["M9", 400.203, 489.212],
    ["M9", 392.203, 477.212], ["M9", 392.203, 483.212], ["M9", 392.203, 489.212],
    ["M9", 400.203, 557.212], ["M9", 400.203, 563.212], ["M9", 400.203, 569.212],
    ["M9", 392.203, 557.212], ["M9", 392.203, 563.212], ["M9", 392.203, 569.212],
    ["M9", 400.203, 637.212], ["M9", 400.203, 643.212], ["M9", 400.203, 649.212],
    ["M9", 392.203, 637.212], ["M9", 392.203, 643.212], ["M9", 392.203, 649.212],
    ["M9", 440.203, 37.212], ["M9", 440.203, 43.212], ["M9", 440.203, 49.212],
    ["M9", 432.203, 37.212], ["M9", 432.203, 43.212], ["M9", 432.203, 49.212],
    ["M9", 440.203, 117.212], ["M9", 440.203, 123.212], ["M9", 440.203, 129.212],
    ["M9", 432.203, 117.212], ["M9", 432.203, 123.212], ["M9", 432.203, 129.212],
    ["M9", 440.203, 197.212], ["M9", 440.203, 203.212], ["M9", 440.203, 209.212],
    ["M9", 432.203, 197.212], ["M9", 432.203, 203.212], ["M9", 432.203, 209.212],
    ["M9", 440.203, 277.212], ["M9", 440.203, 283.212], ["M9", 440.203, 289.212],
    ["M9", 432.203, 277.212], ["M9", 432.203, 283.212], ["M9", 432.203, 289.212],
    ["M9", 440.203, 357.212], ["M9", 440.203, 363.212], ["M9", 440.203, 369.212],
    ["M9", 432.203, 357.212], ["M9", 432.203, 363.212], ["M9", 432.203, 369.212],
    ["M9", 480.203, 77.212], ["M9", 480.203, 83.212], ["M9", 480.203, 89.212],
    ["M9", 472.203, 77.212], ["M9", 472.203, 83.212], ["M9", 472.203, 89.212],
    ["M9", 480.203, 157.212], ["M9", 480.203, 163.212], ["M9", 480.203, 169.212],
    ["M9", 472.203, 157.212], ["M9", 472.203, 163.212], ["M9", 472.203, 169.212],
    ["M9", 480.203, 237.212], ["M9", 480.203, 243.212], ["M9", 480.203, 249.212],
    ["M9", 472.203, 237.212], ["M9", 472.203, 243.212], ["M9", 472.203, 249.212],
    ["M9", 480.203, 317.212], ["M9", 480.203, 323.212], ["M9", 480.203, 329.212],
    ["M9", 472.203, 317.212], ["M9", 472.203, 323.212], ["M9", 472.203, 329.212],
    ["M9", 520.203, 37.212], ["M9", 520.203, 43.212], ["M9", 520.203, 49.212],
    ["M9", 512.203, 37.212], ["M9", 512.203, 43.212], ["M9", 512.203, 49.212],
    ["M9", 520.203, 117.212], ["M9", 520.203, 123.212], ["M9", 520.203, 129.212],
    ["M9", 512.203, 117.212], ["M9", 512.203, 123.212], ["M9", 512.203, 129.212],
    ["M9", 520.203, 197.212], ["M9", 520.203, 203.212], ["M9", 520.203, 209.212],
    ["M9", 512.203, 197.212], ["M9", 512.203, 203.212], ["M9", 512.203, 209.212],
    ["M9", 520.203, 277.212], ["M9", 520.203, 283.212], ["M9", 520.203, 289.212],
    ["M9", 512.203, 277.212], ["M9", 512.203, 283.212], ["M9", 512.203, 289.212],
    ["M9", 520.203, 357.212], ["M9", 520.203, 363.212], ["M9", 520.203, 369.212],
    ["M9", 512.203, 357.212], ["M9", 512.203, 363.212], ["M9", 512.203, 369.212],
    ["M9", 560.203, 77.212], ["M9", 560.203, 83.212], ["M9", 560.203, 89.212],
    ["M9", 552.203, 77.212], ["M9", 552.203, 83.212], ["M9", 552.203, 89.212],
    ["M9", 560.203, 157.212], ["M9", 560.203, 163.212], ["M9", 560.203, 169.212],
    ["M9", 552.203, 157.212], ["M9", 552.203, 163.212], ["M9", 552.203, 169.212],
    ["M9", 560.203, 237.212], ["M9", 560.203, 243.212], ["M9", 560.203, 249.212],
    ["M9", 552.203, 237.212], ["M9", 552.203, 243.212], ["M9", 552.203, 249.212],
    ["M9", 560.203, 317.212], ["M9", 560.203, 323.212], ["M9", 560.203, 329.212],
    ["M9", 552.203, 317.212], ["M9", 552.203, 323.212], ["M9", 552.203, 329.212],
    ["M9", 600.203, 37.212], ["M9", 600.203, 43.212], ["M9", 600.203, 49.212],
    ["M9", 592.203, 37.212], ["M9", 592.203, 43.212], ["M9", 592.203, 49.212],
    ["M9", 600.203, 117.212], ["M9", 600.203, 123.212], ["M9", 600.203, 129.212],
    ["M9", 592.203, 117.212], ["M9", 592.203, 123.212], ["M9", 592.203, 129.212],
    ["M9", 600.203, 197.212], ["M9", 600.203, 203.212], ["M9", 600.203, 209.212],
    ["M9", 592.203, 197.212], ["M9", 592.203, 203.212], ["M9", 592.203, 209.212],
    ["M9", 600.203, 277.212], ["M9", 600.203, 283.212], ["M9", 600.203, 289.212],
    ["M9", 592.203, 277.212], ["M9", 592.203, 283.212], ["M9", 592.203, 289.212],
    ["M9", 600.203, 357.212], ["M9", 600.203, 363.212], ["M9", 600.203, 369.212],
    ["M9", 592.203, 357.212], ["M9", 592.203, 363.212], ["M9", 592.203, 369.212],
    ["M9", 640.203, 77.212], ["M9", 640.203, 83.212], ["M9", 640.203, 89.212],
    ["M9", 632.203, 77.212], ["M9", 632.203, 83.212], ["M9", 632.203, 89.212],
    ["M9", 640.203, 157.212], ["M9", 640.203, 163.212], ["M9", 640.203, 169.212],
    ["M9", 632.203, 157.212], ["M9", 632.203, 163.212], ["M9", 632.203, 169.212],
    ["M9", 640.203, 237.212], ["M9", 640.203, 243.212], ["M9", 640.203, 249.212],
    ["M9", 632.203, 237.212], ["M9", 632.203, 243.212], ["M9", 632.203, 249.212],
    ["M9", 640.203, 317.212], ["M9", 640.203, 323.212], ["M9", 640.203, 329.212],
    ["M9", 632.203, 317.212], ["M9", 632.203, 323.212], ["M9", 632.203, 329.212],
]

# A lockup latch stands at every crossing of a scan chain between the top
# and a partition, so that the receiving side samples over the high phase
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch stands at every crossing of a scan chain between the top and a partition"

# The node response's bits 511:448 are reserved and ignored (Bigeye-RTE
# interface, the node fields); the node fetch registers 447:0 only
[[allow]]
what   = "unread_input"
names  = [
    "node_rsp_data[448]", "node_rsp_data[449]", "node_rsp_data[450]", "node_rsp_data[451]",
    "node_rsp_data[452]", "node_rsp_data[453]", "node_rsp_data[454]", "node_rsp_data[455]",
    "node_rsp_data[456]", "node_rsp_data[457]", "node_rsp_data[458]", "node_rsp_data[459]",
    "node_rsp_data[460]", "node_rsp_data[461]", "node_rsp_data[462]", "node_rsp_data[463]",
    "node_rsp_data[464]", "node_rsp_data[465]", "node_rsp_data[466]", "node_rsp_data[467]",
    "node_rsp_data[468]", "node_rsp_data[469]", "node_rsp_data[470]", "node_rsp_data[471]",
    "node_rsp_data[472]", "node_rsp_data[473]", "node_rsp_data[474]", "node_rsp_data[475]",
    "node_rsp_data[476]", "node_rsp_data[477]", "node_rsp_data[478]", "node_rsp_data[479]",
    "node_rsp_data[480]", "node_rsp_data[481]", "node_rsp_data[482]", "node_rsp_data[483]",
    "node_rsp_data[484]", "node_rsp_data[485]", "node_rsp_data[486]", "node_rsp_data[487]",
    "node_rsp_data[488]", "node_rsp_data[489]", "node_rsp_data[490]", "node_rsp_data[491]",
    "node_rsp_data[492]", "node_rsp_data[493]", "node_rsp_data[494]", "node_rsp_data[495]",
    "node_rsp_data[496]", "node_rsp_data[497]", "node_rsp_data[498]", "node_rsp_data[499]",
    "node_rsp_data[500]", "node_rsp_data[501]", "node_rsp_data[502]", "node_rsp_data[503]",
    "node_rsp_data[504]", "node_rsp_data[505]", "node_rsp_data[506]", "node_rsp_data[507]",
    "node_rsp_data[508]", "node_rsp_data[509]", "node_rsp_data[510]", "node_rsp_data[511]",
]
reason = "bits 511:448 of the node response are reserved and ignored by the interface"
