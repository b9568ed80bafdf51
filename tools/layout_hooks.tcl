# Settings of laypnr's own

# Repairs add no buffers against crosstalk, which no limit asks for. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0

# The trees are built for balance alone. With timing on, the builder clocked
# the SRAMs 0.35 to 0.45 ns ahead of their registers, outside the skew budget.
# The slew aim is at the slow corner and leaves the typical one under 150 ps.
set clock_tree_options {-no_timing -max_skew 0.15 -max_slew 0.18}
