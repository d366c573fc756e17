name,figure,value
pf_slice,bench_bank_ops_per_kcycle,999
pf_slice,cell_area_um2,12480.7
pf_slice,core_area_um2,77309.6
pf_slice,die_area_um2,78515.4
pf_slice,excepted_endpoints,0
pf_slice,exceptions,2
pf_slice,hold_slack_ns,0.006716
pf_slice,period_ns,0.952
pf_slice,power_mw,164.893
pf_slice,setup_slack_ns,0.01719
pf_slice,synth_cells,61977
pf_slice,timed_endpoints,66732
pf_slice,wire_length_um,1.44913e+06
pf_slice-eco1,bench_bank_ops_per_kcycle,999
pf_slice-eco1,cell_area_um2,12049.2
pf_slice-eco1,core_area_um2,77309.6
pf_slice-eco1,die_area_um2,78515.4
pf_slice-eco1,excepted_endpoints,0
pf_slice-eco1,exceptions,2
pf_slice-eco1,hold_slack_ns,0.010489
pf_slice-eco1,period_ns,0.952
pf_slice-eco1,power_mw,161.364
pf_slice-eco1,setup_slack_ns,0.012797
pf_slice-eco1,synth_cells,61144
pf_slice-eco1,timed_endpoints,66400
pf_slice-eco1,wire_length_um,1.51805e+06
pf_top,bench_bank_ops_per_kcycle,999
pf_top,cell_area_um2,4713.16
pf_top,core_area_um2,430566
pf_top,die_area_um2,433410
pf_top,excepted_endpoints,12
pf_top,exceptions,7
pf_top,hold_slack_ns,0.010717
pf_top,max_delays_ns,0.952
pf_top,period_ns,0.952
pf_top,power_mw,793.04
pf_top,setup_slack_ns,0.008526
pf_top,synth_cells,23393
pf_top,timed_endpoints,28642
pf_top,wire_length_um,602929
pf_top-eco1,bench_bank_ops_per_kcycle,999
pf_top-eco1,cell_area_um2,4726.75
pf_top-eco1,core_area_um2,430566
pf_top-eco1,die_area_um2,433410
pf_top-eco1,excepted_endpoints,12
pf_top-eco1,exceptions,7
pf_top-eco1,hold_slack_ns,0.00949
pf_top-eco1,max_delays_ns,0.952
pf_top-eco1,period_ns,0.952
pf_top-eco1,power_mw,777.804
pf_top-eco1,setup_slack_ns,0.01922
pf_top-eco1,synth_cells,23585
pf_top-eco1,timed_endpoints,28642
pf_top-eco1,wire_length_um,607204
