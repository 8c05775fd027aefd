# Clock path transition limit below any unbuffered tree

# Read after the functional constraints. The clock pins of a placed
# database, which has no tree, slew far beyond 60 ps.
set_max_transition 60 -clock_path [get_clocks clk]
