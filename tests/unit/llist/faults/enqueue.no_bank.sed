# Let a cell whose free cells all lie in its tail's bank wait instead of dropping it
s/first_no_bank = (bank_stocked \& ~first_forbid) == 4'd0;/first_no_bank = 1'b0;/
