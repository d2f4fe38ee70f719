# Bigeye-RTE top level: the specification's limits

kind = "block"
kit  = "asap7"

# planned-size ceiling for the top's own cells: twice the measured 31,000
# (the requirements estimated 16,000)
cells = 62000

[limits]
# 2.5% static drop per rail, shared out as 1.5% here and 1.0% in each partition
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# droop and thermal sensor: 2 mA at the typical corner's 0.7 V
macro_mw.rte_sensor = 1.4

# clock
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

# ray input from the dispatcher across the cluster
[[timing.port]]
name      = "ray_in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# node request to the adjacent node cache
[[timing.port]]
name      = "node_req_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# node response from the adjacent node cache
[[timing.port]]
name      = "node_rsp_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# leaf output to the intersection units across the cluster
[[timing.port]]
name      = "leaf_out_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# scan access
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# reset and any other port
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# throughput: 90% of the peak of 2,000 ray-node tests per 1,000 cycles per box-test unit
[[goal]]
figure = "node_test_rate_per_unit"
value  = "bench_node_tests_per_kcycle / bench_box_units"
min    = 1800

# bounding box of the L: the inside corner clears the mouths of channels
# H2 and V2 by the sensor, its halo and one channel width, on partitions
# of at most 168.5 um and a south strip of at most 20 um
[[goal]]
figure = "die_area_um2"
max    = 465000
