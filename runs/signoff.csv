name,figure,value
kariba_bf,bench_bist_from_ns,271084
kariba_bf,bench_bist_to_ns,315942
kariba_bf,bench_symbol_io_cycles,6144
kariba_bf,bench_virus_from_ns,251576
kariba_bf,bench_virus_to_ns,751575
kariba_bf,cell_area_um2,1.70111e+06
kariba_bf,core_area_um2,5.46521e+06
kariba_bf,die_area_um2,9.27202e+06
kariba_bf,excepted_endpoints,1684
kariba_bf,exceptions,27
kariba_bf,hold_slack_ns,0.043051
kariba_bf,max_delays_ns,28.51
kariba_bf,period_ns,8.51
kariba_bf,power_mw,151.169
kariba_bf,setup_slack_ns,0.07463
kariba_bf,synth_cells,189186
kariba_bf,timed_endpoints,79956
kariba_bf,wire_length_um,8.48319e+06
kariba_bf_rev1p1,bench_symbol_io_cycles,6144
kariba_bf_rev1p1,bench_virus_from_ns,251576
kariba_bf_rev1p1,bench_virus_to_ns,751575
kariba_bf_rev1p1,cell_area_um2,1.66193e+06
kariba_bf_rev1p1,core_area_um2,5.46521e+06
kariba_bf_rev1p1,die_area_um2,9.27202e+06
kariba_bf_rev1p1,excepted_endpoints,1669
kariba_bf_rev1p1,exceptions,27
kariba_bf_rev1p1,hold_slack_ns,0.085621
kariba_bf_rev1p1,max_delays_ns,28.51
kariba_bf_rev1p1,period_ns,8.51
kariba_bf_rev1p1,power_mw,148.283
kariba_bf_rev1p1,setup_slack_ns,0.358686
kariba_bf_rev1p1,synth_cells,182729
kariba_bf_rev1p1,timed_endpoints,79631
kariba_bf_rev1p1,wire_length_um,8.15805e+06
kariba_bf_rev1p2,bench_symbol_io_cycles,6144
kariba_bf_rev1p2,bench_virus_from_ns,251576
kariba_bf_rev1p2,bench_virus_to_ns,751575
kariba_bf_rev1p2,cell_area_um2,1.66197e+06
kariba_bf_rev1p2,core_area_um2,5.46521e+06
kariba_bf_rev1p2,die_area_um2,9.27202e+06
kariba_bf_rev1p2,excepted_endpoints,1669
kariba_bf_rev1p2,exceptions,27
kariba_bf_rev1p2,hold_slack_ns,0.082193
kariba_bf_rev1p2,max_delays_ns,28.51
kariba_bf_rev1p2,period_ns,8.51
kariba_bf_rev1p2,power_mw,148.283
kariba_bf_rev1p2,setup_slack_ns,0.342461
kariba_bf_rev1p2,synth_cells,182715
kariba_bf_rev1p2,timed_endpoints,79631
kariba_bf_rev1p2,wire_length_um,8.15743e+06
