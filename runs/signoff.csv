name,figure,value
snaefell_iqc,bench_gtones_per_s,1.0627
snaefell_iqc,bench_latency_cycles,15
snaefell_iqc,cell_area_um2,9865.02
snaefell_iqc,core_area_um2,62326.8
snaefell_iqc,die_area_um2,64564.4
snaefell_iqc,excepted_endpoints,4384
snaefell_iqc,exceptions,4
snaefell_iqc,hold_slack_ns,0.007185
snaefell_iqc,period_ns,0.941
snaefell_iqc,power_mw,66.176
snaefell_iqc,setup_slack_ns,0.00774
snaefell_iqc,synth_cells,53721
snaefell_iqc,timed_endpoints,44008
snaefell_iqc,wire_length_um,708078
