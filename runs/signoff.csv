name,figure,value
cheddar_mac,bench_ack_turnaround_cycles,5
cheddar_mac,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac,bench_rx_cycles_per_subframe,33.98
cheddar_mac,bench_tx_cycles_per_subframe,34
cheddar_mac,bench_tx_latency_cycles,4
cheddar_mac,cell_area_um2,434066
cheddar_mac,core_area_um2,2.94354e+06
cheddar_mac,die_area_um2,3.11525e+06
cheddar_mac,die_aspect_ratio,1.60124
cheddar_mac,excepted_endpoints,0
cheddar_mac,exceptions,4
cheddar_mac,hold_slack_ns,0.039684
cheddar_mac,period_ns,8.7
cheddar_mac,power_mw,31.3816
cheddar_mac,setup_slack_ns,0.374843
cheddar_mac,synth_cells,19430
cheddar_mac,timed_endpoints,14954
cheddar_mac,wire_length_um,1.85662e+06
cheddar_mac_2_0,bench_ack_turnaround_cycles,5
cheddar_mac_2_0,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_2_0,bench_rx_cycles_per_subframe,33.98
cheddar_mac_2_0,bench_tx_cycles_per_subframe,34
cheddar_mac_2_0,bench_tx_latency_cycles,4
cheddar_mac_2_0,cell_area_um2,448282
cheddar_mac_2_0,core_area_um2,2.94354e+06
cheddar_mac_2_0,die_area_um2,3.11525e+06
cheddar_mac_2_0,die_aspect_ratio,1.60124
cheddar_mac_2_0,excepted_endpoints,0
cheddar_mac_2_0,exceptions,6
cheddar_mac_2_0,hold_slack_ns,0.011774
cheddar_mac_2_0,period_ns,8
cheddar_mac_2_0,power_mw,34.885
cheddar_mac_2_0,setup_slack_ns,0.477507
cheddar_mac_2_0,synth_cells,19900
cheddar_mac_2_0,timed_endpoints,23030
cheddar_mac_2_0,wire_length_um,1.86988e+06
cheddar_mac_2_1,bench_ack_turnaround_cycles,5
cheddar_mac_2_1,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_2_1,bench_rx_cycles_per_subframe,33.98
cheddar_mac_2_1,bench_tx_cycles_per_subframe,34
cheddar_mac_2_1,bench_tx_latency_cycles,4
cheddar_mac_2_1,cell_area_um2,449079
cheddar_mac_2_1,core_area_um2,2.94354e+06
cheddar_mac_2_1,die_area_um2,3.11525e+06
cheddar_mac_2_1,die_aspect_ratio,1.60124
cheddar_mac_2_1,excepted_endpoints,0
cheddar_mac_2_1,exceptions,6
cheddar_mac_2_1,hold_slack_ns,0.01631
cheddar_mac_2_1,period_ns,8
cheddar_mac_2_1,power_mw,34.8287
cheddar_mac_2_1,setup_slack_ns,0.399901
cheddar_mac_2_1,synth_cells,19965
cheddar_mac_2_1,timed_endpoints,23072
cheddar_mac_2_1,wire_length_um,1.9021e+06
cheddar_mac_2_2,bench_ack_turnaround_cycles,5
cheddar_mac_2_2,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_2_2,bench_rx_cycles_per_subframe,33.98
cheddar_mac_2_2,bench_tx_cycles_per_subframe,34
cheddar_mac_2_2,bench_tx_latency_cycles,4
cheddar_mac_2_2,cell_area_um2,459402
cheddar_mac_2_2,core_area_um2,2.94354e+06
cheddar_mac_2_2,die_area_um2,3.11525e+06
cheddar_mac_2_2,die_aspect_ratio,1.60124
cheddar_mac_2_2,excepted_endpoints,0
cheddar_mac_2_2,exceptions,6
cheddar_mac_2_2,hold_slack_ns,0.047084
cheddar_mac_2_2,period_ns,8
cheddar_mac_2_2,power_mw,35.0494
cheddar_mac_2_2,setup_slack_ns,0.297966
cheddar_mac_2_2,synth_cells,20610
cheddar_mac_2_2,timed_endpoints,23198
cheddar_mac_2_2,wire_length_um,1.92151e+06
cheddar_mac_eco,bench_ack_turnaround_cycles,5
cheddar_mac_eco,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_eco,bench_rx_cycles_per_subframe,33.98
cheddar_mac_eco,bench_tx_cycles_per_subframe,34
cheddar_mac_eco,bench_tx_latency_cycles,4
cheddar_mac_eco,cell_area_um2,439669
cheddar_mac_eco,core_area_um2,2.94354e+06
cheddar_mac_eco,die_area_um2,3.11525e+06
cheddar_mac_eco,die_aspect_ratio,1.60124
cheddar_mac_eco,excepted_endpoints,0
cheddar_mac_eco,exceptions,4
cheddar_mac_eco,hold_slack_ns,0.054124
cheddar_mac_eco,period_ns,8.7
cheddar_mac_eco,power_mw,31.4114
cheddar_mac_eco,setup_slack_ns,0.246862
cheddar_mac_eco,synth_cells,19264
cheddar_mac_eco,timed_endpoints,15092
cheddar_mac_eco,wire_length_um,1.94339e+06
cheddar_mac_eco_1_2,bench_ack_turnaround_cycles,5
cheddar_mac_eco_1_2,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_eco_1_2,bench_rx_cycles_per_subframe,33.98
cheddar_mac_eco_1_2,bench_tx_cycles_per_subframe,34
cheddar_mac_eco_1_2,bench_tx_latency_cycles,4
cheddar_mac_eco_1_2,cell_area_um2,441554
cheddar_mac_eco_1_2,core_area_um2,2.94354e+06
cheddar_mac_eco_1_2,die_area_um2,3.11525e+06
cheddar_mac_eco_1_2,die_aspect_ratio,1.60124
cheddar_mac_eco_1_2,excepted_endpoints,0
cheddar_mac_eco_1_2,exceptions,4
cheddar_mac_eco_1_2,hold_slack_ns,0.055143
cheddar_mac_eco_1_2,period_ns,8.7
cheddar_mac_eco_1_2,power_mw,31.4143
cheddar_mac_eco_1_2,setup_slack_ns,0.218718
cheddar_mac_eco_1_2,synth_cells,19352
cheddar_mac_eco_1_2,timed_endpoints,15092
cheddar_mac_eco_1_2,wire_length_um,1.95985e+06
cheddar_mac_eco_1_3,bench_ack_turnaround_cycles,5
cheddar_mac_eco_1_3,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_eco_1_3,bench_rx_cycles_per_subframe,33.98
cheddar_mac_eco_1_3,bench_tx_cycles_per_subframe,34
cheddar_mac_eco_1_3,bench_tx_latency_cycles,4
cheddar_mac_eco_1_3,cell_area_um2,446584
cheddar_mac_eco_1_3,core_area_um2,2.94354e+06
cheddar_mac_eco_1_3,die_area_um2,3.11525e+06
cheddar_mac_eco_1_3,die_aspect_ratio,1.60124
cheddar_mac_eco_1_3,excepted_endpoints,0
cheddar_mac_eco_1_3,exceptions,6
cheddar_mac_eco_1_3,hold_slack_ns,0.055276
cheddar_mac_eco_1_3,period_ns,8.7
cheddar_mac_eco_1_3,power_mw,31.4784
cheddar_mac_eco_1_3,setup_slack_ns,0.214961
cheddar_mac_eco_1_3,synth_cells,19352
cheddar_mac_eco_1_3,timed_endpoints,22946
cheddar_mac_eco_1_3,wire_length_um,1.97122e+06
cheddar_mac_eco_1_4,bench_ack_turnaround_cycles,5
cheddar_mac_eco_1_4,bench_aggregate_turnaround_cycles,1111.5
cheddar_mac_eco_1_4,bench_rx_cycles_per_subframe,33.98
cheddar_mac_eco_1_4,bench_tx_cycles_per_subframe,34
cheddar_mac_eco_1_4,bench_tx_latency_cycles,4
cheddar_mac_eco_1_4,cell_area_um2,446584
cheddar_mac_eco_1_4,core_area_um2,2.94354e+06
cheddar_mac_eco_1_4,die_area_um2,3.11525e+06
cheddar_mac_eco_1_4,die_aspect_ratio,1.60124
cheddar_mac_eco_1_4,excepted_endpoints,0
cheddar_mac_eco_1_4,exceptions,6
cheddar_mac_eco_1_4,hold_slack_ns,0.055085
cheddar_mac_eco_1_4,period_ns,8.7
cheddar_mac_eco_1_4,power_mw,31.4924
cheddar_mac_eco_1_4,setup_slack_ns,0.210362
cheddar_mac_eco_1_4,synth_cells,19449
cheddar_mac_eco_1_4,timed_endpoints,22958
cheddar_mac_eco_1_4,wire_length_um,1.97729e+06
