name,figure,value
pimc,cell_area_um2,17081.4
pimc,core_area_um2,32769.1
pimc,die_area_um2,34375.3
pimc,hold_slack_ns,-0.003543
pimc,period_ns,0.941176
pimc,power_mw,65.3323
pimc,setup_slack_ns,-0.025131
pimc,synth_cells,118933
pimc,wire_length_um,711947
