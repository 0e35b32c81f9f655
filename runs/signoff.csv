name,figure,value
ilkrx,bench_backlog_cells_per_kcycle,1325
ilkrx,bench_cells_per_kcycle,1011
ilkrx,cell_area_um2,18500.5
ilkrx,core_area_um2,48466.6
ilkrx,die_area_um2,50395.6
ilkrx,excepted_endpoints,546
ilkrx,exceptions,8
ilkrx,hold_slack_ns,0.019334
ilkrx,max_delays_ns,0.6
ilkrx,period_ns,0.67796
ilkrx,power_mw,199.95
ilkrx,setup_slack_ns,0.014896
ilkrx,synth_cells,100301
ilkrx,timed_endpoints,120788
ilkrx,wire_length_um,980989
