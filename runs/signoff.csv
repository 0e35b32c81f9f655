name,figure,value
ilkrx,bench_backlog_cells_per_kcycle,1380
ilkrx,bench_cells_per_kcycle,1011
ilkrx,cell_area_um2,17476
ilkrx,core_area_um2,48206.5
ilkrx,die_area_um2,50130.3
ilkrx,excepted_endpoints,546
ilkrx,exceptions,8
ilkrx,hold_slack_ns,0.004277
ilkrx,max_delays_ns,0.6
ilkrx,period_ns,0.67796
ilkrx,power_mw,199.942
ilkrx,setup_slack_ns,0.029292
ilkrx,synth_cells,98160
ilkrx,timed_endpoints,120788
ilkrx,wire_length_um,958688
