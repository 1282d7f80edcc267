# Lane register names

# Hide the other names of each comp_lane register's output
# The front end drives an alias through a buffer cell, so the buffers are folded first.
# Flattening names a register after the alphabetically first public alias of its output
# (ab for e1_word_c3), and the slice placement finds lane registers by their own e<N>_ names.
# Ports keep their names.
opt_expr {comp_lane$*}
opt_clean {comp_lane$*}
select -set lane_outputs {comp_lane$*/t:*dff*} {%x:+[Q]} {comp_lane$*/w:*} %i
yosys rename -hide @lane_outputs %a @lane_outputs %d
select -clear
