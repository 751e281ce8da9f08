name,figure,value
borax_adm,bench_record_cycles_per_tone,85.5
borax_adm,bench_workload_end_ns,497875
borax_adm,bench_workload_start_ns,361556
borax_adm,cell_area_um2,427092
borax_adm,core_area_um2,2.72641e+06
borax_adm,die_area_um2,2.80046e+06
borax_adm,excepted_endpoints,98
borax_adm,exceptions,9
borax_adm,hold_slack_ns,0.068517
borax_adm,max_delays_ns,12.5
borax_adm,period_ns,12.5
borax_adm,power_mw,60.1498
borax_adm,setup_slack_ns,0.363757
borax_adm,synth_cells,34362
borax_adm,timed_endpoints,27800
borax_adm,wire_length_um,2.25507e+06
