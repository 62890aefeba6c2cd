name,figure,value
poteau_qkv,bench_lanes,64
poteau_qkv,bench_layer_cycles,98792
poteau_qkv,cell_area_um2,9885.55
poteau_qkv,core_area_um2,31942.4
poteau_qkv,die_area_um2,32741
poteau_qkv,excepted_endpoints,0
poteau_qkv,exceptions,2
poteau_qkv,hold_slack_ns,0.006348
poteau_qkv,layer_cycles_at_64_lanes,98792
poteau_qkv,period_ns,0.709
poteau_qkv,power_mw,119.158
poteau_qkv,setup_slack_ns,0.026146
poteau_qkv,synth_cells,54092
poteau_qkv,timed_endpoints,54540
poteau_qkv,wire_length_um,402393
poteau_qkv_1p5ghz,bench_lanes,64
poteau_qkv_1p5ghz,bench_layer_cycles,98792
poteau_qkv_1p5ghz,cell_area_um2,10188
poteau_qkv_1p5ghz,core_area_um2,31942.4
poteau_qkv_1p5ghz,die_area_um2,32741
poteau_qkv_1p5ghz,excepted_endpoints,0
poteau_qkv_1p5ghz,exceptions,2
poteau_qkv_1p5ghz,hold_slack_ns,0.004461
poteau_qkv_1p5ghz,layer_cycles_at_64_lanes,98792
poteau_qkv_1p5ghz,period_ns,0.666
poteau_qkv_1p5ghz,power_mw,127.348
poteau_qkv_1p5ghz,setup_slack_ns,0.018922
poteau_qkv_1p5ghz,synth_cells,57312
poteau_qkv_1p5ghz,timed_endpoints,54588
poteau_qkv_1p5ghz,wire_length_um,409849
poteau_qkv_corereset,bench_lanes,64
poteau_qkv_corereset,bench_layer_cycles,98792
poteau_qkv_corereset,cell_area_um2,10113.5
poteau_qkv_corereset,core_area_um2,31942.4
poteau_qkv_corereset,die_area_um2,32741
poteau_qkv_corereset,excepted_endpoints,0
poteau_qkv_corereset,exceptions,2
poteau_qkv_corereset,hold_slack_ns,0.005718
poteau_qkv_corereset,layer_cycles_at_64_lanes,98792
poteau_qkv_corereset,period_ns,0.709
poteau_qkv_corereset,power_mw,61.9208
poteau_qkv_corereset,setup_slack_ns,0.052326
poteau_qkv_corereset,synth_cells,54461
poteau_qkv_corereset,timed_endpoints,54878
poteau_qkv_corereset,wire_length_um,399767
poteau_qkv_eco1,bench_lanes,64
poteau_qkv_eco1,bench_layer_cycles,98792
poteau_qkv_eco1,cell_area_um2,9914.59
poteau_qkv_eco1,core_area_um2,31942.4
poteau_qkv_eco1,die_area_um2,32741
poteau_qkv_eco1,excepted_endpoints,0
poteau_qkv_eco1,exceptions,2
poteau_qkv_eco1,hold_slack_ns,0.006348
poteau_qkv_eco1,layer_cycles_at_64_lanes,98792
poteau_qkv_eco1,period_ns,0.709
poteau_qkv_eco1,power_mw,119.173
poteau_qkv_eco1,setup_slack_ns,0.024429
poteau_qkv_eco1,synth_cells,53915
poteau_qkv_eco1,timed_endpoints,54588
poteau_qkv_eco1,wire_length_um,405578
poteau_qkv_eco2,bench_lanes,64
poteau_qkv_eco2,bench_layer_cycles,98792
poteau_qkv_eco2,cell_area_um2,10039.6
poteau_qkv_eco2,core_area_um2,31942.4
poteau_qkv_eco2,die_area_um2,32741
poteau_qkv_eco2,excepted_endpoints,0
poteau_qkv_eco2,exceptions,2
poteau_qkv_eco2,hold_slack_ns,0.006717
poteau_qkv_eco2,layer_cycles_at_64_lanes,98792
poteau_qkv_eco2,period_ns,0.709
poteau_qkv_eco2,power_mw,119.765
poteau_qkv_eco2,setup_slack_ns,0.022975
poteau_qkv_eco2,synth_cells,53885
poteau_qkv_eco2,timed_endpoints,54830
poteau_qkv_eco2,wire_length_um,396690
poteau_qkv_lowpower,bench_lanes,64
poteau_qkv_lowpower,bench_layer_cycles,98792
poteau_qkv_lowpower,cell_area_um2,9877.41
poteau_qkv_lowpower,core_area_um2,31942.4
poteau_qkv_lowpower,die_area_um2,32741
poteau_qkv_lowpower,excepted_endpoints,0
poteau_qkv_lowpower,exceptions,2
poteau_qkv_lowpower,hold_slack_ns,0.007035
poteau_qkv_lowpower,layer_cycles_at_64_lanes,98792
poteau_qkv_lowpower,period_ns,0.709
poteau_qkv_lowpower,power_mw,60.6755
poteau_qkv_lowpower,setup_slack_ns,0.027459
poteau_qkv_lowpower,synth_cells,53795
poteau_qkv_lowpower,timed_endpoints,54868
poteau_qkv_lowpower,wire_length_um,395976
poteau_qkv_spares,bench_lanes,64
poteau_qkv_spares,bench_layer_cycles,98792
poteau_qkv_spares,cell_area_um2,10039.6
poteau_qkv_spares,core_area_um2,31942.4
poteau_qkv_spares,die_area_um2,32741
poteau_qkv_spares,excepted_endpoints,0
poteau_qkv_spares,exceptions,2
poteau_qkv_spares,hold_slack_ns,0.006717
poteau_qkv_spares,layer_cycles_at_64_lanes,98792
poteau_qkv_spares,period_ns,0.709
poteau_qkv_spares,power_mw,119.779
poteau_qkv_spares,setup_slack_ns,0.022975
poteau_qkv_spares,synth_cells,54131
poteau_qkv_spares,timed_endpoints,54828
poteau_qkv_spares,wire_length_um,396398
