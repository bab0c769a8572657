# height from the plan, width from the cells (flops counted as their scan twins) and macros at the starting utilization
set height [set $height_from_plan]
set width [expr {0.432 * ceil(($cell_area + $macro_area) / $utilization / $height / 0.432)}]
