# Let the second cell write a link memory that the first cell writes
s/second_candidates != 4'd0 \&\& !link_conflict;/second_candidates != 4'd0;/
