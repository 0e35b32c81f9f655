# Tie off the clear of the rx mux interlock
s/\.clear_b  (interlock_clear_c)/.clear_b  (1'b0)/
