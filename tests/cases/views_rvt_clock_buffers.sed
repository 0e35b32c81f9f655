# Clock trees built from RVT buffers

# Swap every LVT clock buffer for its RVT twin, the tree that first missed the core insertion limit
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- clkbuf_[^ ]*\) BUFx\([0-9]*\)_ASAP7_75t_L /\1 BUFx\2_ASAP7_75t_R /
