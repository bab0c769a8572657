# options of the router's repair for the zero-fill stage: setup repair changes only the cells of failing paths
# and moves no cell, so that the patch stays within its limits of added and moved cells
ECO_REPAIR_OPTIONS := -few_cells -skip_cell_moves -skip_last_gasp
export ECO_REPAIR_OPTIONS
