name,figure,value
rte_part,bench_box_units,1
rte_part,bench_branching_tests_per_kcycle,1988
rte_part,bench_leaf_records_per_test,0.1621
rte_part,bench_node_tests_per_kcycle,1828
rte_part,cell_area_um2,10833.5
rte_part,core_area_um2,27662.3
rte_part,die_area_um2,28385.5
rte_part,excepted_endpoints,4
rte_part,exceptions,3
rte_part,hold_slack_ns,0.004934
rte_part,period_ns,1
rte_part,power_mw,46.264
rte_part,setup_slack_ns,0.0055
rte_part,synth_cells,69190
rte_part,timed_endpoints,39878
rte_part,wire_length_um,450796
