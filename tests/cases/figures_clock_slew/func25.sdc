source constraints/func25.sdc

# a clock path limit that no clock pin meets, which clock_tree_figures must refuse
set_max_transition -clock_path 5.0 [all_clocks]
