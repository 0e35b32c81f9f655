# Allow a new cell in its predecessor's bank
s/first_forbid = first_has_tail ? 4'(1) << look_tail\[0\]\[9:8\] : 4'd0;/first_forbid = 4'd0;/
