name,figure,value
ilkrx,bench_backlog_cells_per_kcycle,1317
ilkrx,bench_cells_per_kcycle,1011
ilkrx,cell_area_um2,18782.6
ilkrx,core_area_um2,48466.6
ilkrx,die_area_um2,50395.6
ilkrx,excepted_endpoints,558
ilkrx,exceptions,8
ilkrx,hold_slack_ns,0.018806
ilkrx,max_delays_ns,0.6
ilkrx,period_ns,0.67796
ilkrx,power_mw,201.723
ilkrx,setup_slack_ns,0.028556
ilkrx,synth_cells,98866
ilkrx,timed_endpoints,121508
ilkrx,wire_length_um,986210
