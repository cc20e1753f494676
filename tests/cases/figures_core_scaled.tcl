# the core grown by 3% in both directions, so the starting utilization falls to about 49% with the
# aspect unchanged, which design_figures must refuse
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {round([$core dx] * 1.03)}]
set height [expr {round([$core dy] * 1.03)}]
$core init [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]
$block setCoreArea $core
write_db $::env(CASE_DB)
