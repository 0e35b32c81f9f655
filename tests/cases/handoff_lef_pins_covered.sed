# Cover the whole block again with the M7 obstruction, supply pins included
/^    LAYER M7 ;$/a\
     RECT  0 0 245.916 204.93 ;
