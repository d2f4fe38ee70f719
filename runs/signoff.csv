name,figure,value
rte_part,bench_box_units,1
rte_part,bench_leaf_records_per_test,0.162
rte_part,bench_node_tests_per_kcycle,1720
rte_part,cell_area_um2,9823.99
rte_part,core_area_um2,25721.7
rte_part,die_area_um2,26419.3
rte_part,excepted_endpoints,0
rte_part,exceptions,2
rte_part,hold_slack_ns,0.010302
rte_part,period_ns,1
rte_part,power_mw,45.7231
rte_part,setup_slack_ns,0.005302
rte_part,synth_cells,63961
rte_part,timed_endpoints,33986
rte_part,wire_length_um,387584
