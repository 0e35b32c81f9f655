# Move the first VDD pin shape on M7 of an abstract 3 um north, off its landing site
/^ *PIN VDD *$/ { in_vdd = 1 }
/^ *END VDD *$/ { in_vdd = 0 }
in_vdd && /LAYER M7 / { on_m7 = 1 }
in_vdd && on_m7 && !moved && /^ *RECT / {
  $3 += 3; $5 += 3; moved = 1
  print "        " $0; next
}
{ print }
END { if (!moved) { print "abstract_vdd_site_moved: no VDD shape on M7" > "/dev/stderr"; exit 1 } }
