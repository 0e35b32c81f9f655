# Place enqueued cells as if no transfer left in the same cycle
s/assign base = commit_hit ? remaining : count\[c\];/assign base = count[c];/
