# Layout tool options for the clock tree and routing stages

# Bound the clock tree's skew
# The tree builder spends skew on data paths unless it has a bound. The flow expands the skew target of
# flow/config.mk (ps) when it builds CTS_ARGS.
ILKRX_CTS_ARGS = -max_skew $$(ILKRX_CLOCK_SKEW)
