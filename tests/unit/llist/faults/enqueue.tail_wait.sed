# Let the second cell write a link memory that the first cell writes
s/candidates != 4'd0 \&\& !conflict;/candidates != 4'd0;/
