# Stop counting a cell for admission once it leaves the table, before its release
s/assign released = {release_two\[c\], release_one\[c\]};/assign released = {removed == 2'd2, removed == 2'd1};/
