# Reset bound repair options

# Change only the cells of paths that miss. Without -few_cells laypnr sizes
# every cell together for slack and area before detailed routing, and at
# the shift constraints' 10 ns period that takes slack from the functional
# paths.
set reset_repair_options {-few_cells}
