name,figure,value
tarsier_tsi,hold_slack_ns,-0.186405
tarsier_tsi,period_ns,0.853333
tarsier_tsi,power_mw,99.9633
tarsier_tsi,setup_slack_ns,-0.083093
tarsier_tsi,synth_cells,109667
