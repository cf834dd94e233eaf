# Appended to a mode's constraints, this clock-path limit lies below any buffer's output slew, so
# the clock report must list every pin of the tree as over it.
set_max_transition 5 -clock_path [get_clocks clk]
