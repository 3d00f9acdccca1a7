run,rtl,stage_reached,clk_core_wns_ps,clk_cfg_wns_ps,clk_tx_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc,utilization_pct,note
synth-d8,3dd87e0,synthesis,-250,-287,,,,,,,"estimate of the synthesis; 90,463 cells, 19,896 um2 with macros"
place-fenced,3dd87e0,detailed placement,-350.0,-278.5,587.1,-164743.0,30.6,"44% of the die over capacity",,62.5,"every unit fenced; column guides overlapped the north guide"
place-free,3dd87e0,detailed placement,18.6,-170.4,334.3,-508.3,30.2,not recorded,,,"only the channels and the egress strip fenced"
place-west,3dd87e0,detailed placement,-48.8,-253.5,707.7,-1714.0,27.8,not recorded,,,"AXI4-Lite slave and clock entry fenced at the west edge"
place-routable,3dd87e0,detailed placement,-34.9,-251.9,603.2,-1449.3,29.8,0 (7586 tracks at first),check_placement clean,62.1,"routability-driven global placement"
place-r2,3dd87e0 and later scoreboard,detailed placement,-4.95,-200.8,601.5,-607.4,16.6,0 (9613 tracks at first),check_placement clean,61.7,"same flow on the updated scoreboard RTL"
