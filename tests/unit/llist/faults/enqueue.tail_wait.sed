# Let the second cell write a link memory that the first cell writes
s/(!found || conflict)/!found/
s/second_if\[d\].store = want \&\& found \&\& !conflict;/second_if[d].store = want \&\& found;/
