name,figure,value
evt_tile,bench_head_to_issue,6
evt_tile,bench_ipc,1.8824
evt_tile,bench_lanes,2
evt_tile,bench_virus_ipc_per_lane,0.9583
evt_tile,cell_area_um2,11743.8
evt_tile,core_area_um2,32245.3
evt_tile,die_area_um2,33638.4
evt_tile,excepted_endpoints,276
evt_tile,exceptions,14
evt_tile,hold_slack_ns,0.005212
evt_tile,ipc_per_lane,0.9412
evt_tile,max_delays_ns,1.111
evt_tile,period_ns,1.111
evt_tile,power_mw,107.838
evt_tile,setup_slack_ns,0.04398
evt_tile,synth_cells,75359
evt_tile,timed_endpoints,86071
evt_tile,wire_length_um,638566
