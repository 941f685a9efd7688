# Outline: cells and SRAMs at the target utilization, on a square core

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
