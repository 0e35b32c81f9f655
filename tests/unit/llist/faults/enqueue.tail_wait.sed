# Let the second cell write a link memory that the first cell writes
s/second_if\[d\].store = second_if\[d\].want \&\& found \&\& !conflict;/second_if[d].store = second_if[d].want \&\& found;/
