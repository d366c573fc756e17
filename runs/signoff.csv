name,figure,value
pf_slice,bench_bank_ops_per_kcycle,999
pf_slice,cell_area_um2,12049.3
pf_slice,core_area_um2,77309.6
pf_slice,die_area_um2,78515.4
pf_slice,excepted_endpoints,0
pf_slice,exceptions,2
pf_slice,hold_slack_ns,0.010489
pf_slice,period_ns,0.952
pf_slice,power_mw,161.36
pf_slice,setup_slack_ns,0.012811
pf_slice,synth_cells,62034
pf_slice,timed_endpoints,66400
pf_slice,wire_length_um,1.51799e+06
