# SLVT logic in a core of half the height

# Swap every RVT logic cell for its SLVT twin, leaving fill, decap and tap cells
/^COMPONENTS/,/^END COMPONENTS/{
  / \(FILLER\|DECAP\|TAPCELL\)[^ ]* /!s/^\( *- [^ ]* [^ ]*_ASAP7_75t\)_R /\1_SL /
}

# Drop the rows from y = 100 um up, which leaves the cells and macros half the core
/^ROW [^ ]* [^ ]* [0-9]* [1-9][0-9]\{5\} /d
