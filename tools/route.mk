# Layout tool options for the clock tree and routing stages

# Bound the clock tree's skew
# The tree builder spends skew on data paths unless it has a bound. The flow expands the skew target of
# flow/config.mk (ps) when it builds CTS_ARGS.
ILKRX_CTS_ARGS = -max_skew $$(ILKRX_CLOCK_SKEW)

# Add only hold buffers in the repair on the routed database
# Cells that the routed wires reach are neither made smaller nor moved, so that functional paths and the routing
# around them stay as they are, and only the ends that miss the margin get buffers.
ILKRX_ECO_HOLD_ARGS = -hold_missed_only -skip_size_down -skip_cell_moves
