# A timing model that counts the clock latency twice on the arcs to scan_out[0]: every delay in the pin's
# cell_rise and cell_fall tables gains add ps (run with awk -v add=PS)
/pin\("/ { inpin = ($0 ~ /pin\("scan_out\[0\]"\)/) }
inpin && /cell_(rise|fall)\(/ { table = 1 }
table && /^ *}/ { table = 0 }
table && /"/ {
  line = ""
  rest = $0
  while (match(rest, /[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + add)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
