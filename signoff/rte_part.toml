# =====================================================================
# rte_part.toml
# Sign-off configuration of the rte_part partition
# =====================================================================

include = "signoff/rte_part.limits.toml"
design  = "designs/rte_part.json"

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

[files]
synth = "build/part/results/asap7/rte_part/base/1_2_yosys.v"
odb   = "build/part/results/asap7/rte_part/base/6_final.odb"
gds   = "build/part/results/asap7/rte_part/base/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

# The SDC sets scan_en and the clock period from SIGNOFF_MODE; functional
# mode also cuts the chain inputs, whose SI pins capture nothing there
[[mode]]
name = "func"
sdc  = ["flow/part/rte_part.sdc", "flow/part/rte_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/part/rte_part.sdc"]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# The partition's own budgets, as derived in its SDC: outside delays from
# the mean clock arrival at the registers, first match binding
[[timing.port]]
name     = ["node_data*", "node_valid"]
input_ns = [0.0, 0.7]

[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The sensor sits beside the partition in the top's bench, as its model
[[macro]]
name  = "rte_sensor"
model = ["tb/sensor_stim_pkg.sv", "tb/rte_sensor_model.sv"]

# ---------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------

# The top's bench again, for two runs beyond the design file's twelve:
# full list banks with a different ray set on every list, and visit
# completion after the last list write
[[extra_bench]]
top       = "rte_top_tb"
timescale = "1ns/1ps"
plusargs  = ["+test=banks", "+test=completion"]
files     = [
  "rtl/top/cfg_regs.sv",
  "rtl/top/leaf_arb.sv",
  "rtl/top/leaf_column.sv",
  "rtl/top/leaf_final.sv",
  "rtl/top/leaf_port.sv",
  "rtl/top/leaf_records.sv",
  "rtl/top/level_sched.sv",
  "rtl/top/node_bcast.sv",
  "rtl/top/node_copy.sv",
  "rtl/top/node_fetch.sv",
  "rtl/top/ray_column.sv",
  "rtl/top/ray_intake.sv",
  "rtl/top/rte_sensor.sv",
  "rtl/top/rte_top.sv",
  "rtl/top/sensor_if.sv",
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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched in the layout"
