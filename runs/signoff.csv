name,figure,value
kinneret_eft,bench_cycles,19038
kinneret_eft,bench_events_per_kcycle,1000
kinneret_eft,bench_lane_updates_per_kcycle,500
kinneret_eft,cell_area_um2,17597.3
kinneret_eft,core_area_um2,47719.5
kinneret_eft,die_area_um2,49643.7
kinneret_eft,excepted_endpoints,1764
kinneret_eft,exceptions,25
kinneret_eft,hold_slack_ns,0.003868
kinneret_eft,max_delays_ns,11.466
kinneret_eft,period_ns,0.833
kinneret_eft,power_mw,128.839
kinneret_eft,setup_slack_ns,0.020941
kinneret_eft,synth_cells,92711
kinneret_eft,timed_endpoints,133869
kinneret_eft,wire_length_um,736584
kinneret_eft_close_hold,bench_cycles,19046
kinneret_eft_close_hold,bench_events_per_kcycle,1000
kinneret_eft_close_hold,bench_lane_updates_per_kcycle,500
kinneret_eft_close_hold,cell_area_um2,17447.8
kinneret_eft_close_hold,core_area_um2,47719.5
kinneret_eft_close_hold,die_area_um2,49643.7
kinneret_eft_close_hold,excepted_endpoints,1746
kinneret_eft_close_hold,exceptions,25
kinneret_eft_close_hold,hold_slack_ns,0.005402
kinneret_eft_close_hold,max_delays_ns,11.466
kinneret_eft_close_hold,period_ns,0.833
kinneret_eft_close_hold,power_mw,128.58
kinneret_eft_close_hold,setup_slack_ns,0.032768
kinneret_eft_close_hold,synth_cells,92228
kinneret_eft_close_hold,timed_endpoints,133826
kinneret_eft_close_hold,wire_length_um,732021
