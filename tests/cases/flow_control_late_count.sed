# Seven more register stages between the cell counts and the calendar compare. At 16
# channels XOFF then reaches the calendar 9 cycles after the crossing cell's enqueue,
# one cycle more than allowed.
/^  \/\/ Pad the tables to whole calendar rows$/i\
  // Delay the counts\
  localparam int LATE_STAGES = 7;\
  logic [LATE_STAGES-1:0][NUM_CHAN-1:0][10:0] count_late;\
\
  always_ff @(posedge clk) begin\
    count_late[0] <= chan_count;\
    for (int k = 1; k < LATE_STAGES; k++) begin\
      count_late[k] <= count_late[k - 1];\
    end\
  end\

s/count_padded\[c\] = chan_count\[c\];/count_padded[c] = count_late[LATE_STAGES - 1][c];/
