name,figure,value
tarsier_tsi,synth_cells,109667
