# The second cell waits whenever both channels have a tail, whatever their link
# memories, so the store stays whole but two tails never meet in one link memory
# and hazard R3 is never reached.
s/(!found || conflict);/(!found || (assumed_store \&\& first_has_tail \&\& !same_channel \&\& look_has_tail[1]));/
s/conflict = assumed_store && first_has_tail && !same_channel$/conflict = 1'b0 \&\& assumed_store \&\& first_has_tail \&\& !same_channel/
