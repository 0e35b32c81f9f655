# Keep a cell out of its tail's bank, and drop it when no other bank has a free cell
s/first_no_bank = bank_stocked == 4'd0;/first_no_bank = (bank_stocked \& ~first_forbid) == 4'd0;/
s/first_candidates = available \& ~(first_forbid \& tail_bank_barred);/first_candidates = available \& ~first_forbid;/
