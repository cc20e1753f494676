# the core made 3% wider and 3% lower, so the aspect falls to about 1.32 with the area unchanged,
# which design_figures must refuse
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {round([$core dx] * 1.03)}]
set height [expr {round([$core dy] / 1.03)}]
$core init [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]
$block setCoreArea $core
write_db $::env(CASE_DB)
