// Free cell list

module free_list (
  input  logic            clk,
  input  logic            reset,

  // free cell offered in each bank, and the banks whose offer is taken
  output logic [3:0]      prefetch_valid,
  output logic [3:0][7:0] prefetch_index,
  input  logic [3:0]      alloc_take,

  // banks with a free cell, prefetched or not
  output logic [3:0]      bank_stocked,

  // cells returned by dequeue
  input  logic [1:0]      release_valid,
  input  logic [1:0][9:0] release_addr
);

  // A set bit marks a cell that is free and not held in a prefetch register
  logic [3:0][255:0] free_map;
  logic [3:0][255:0] free_map_next;
  logic [3:0][255:0] release_map;
  logic [3:0]        found;
  logic [3:0][7:0]   found_index;
  logic [3:0]        refill;

  // Two prefetched cells a bank; refill is decided from registers so that a late take
  // only shifts the pair
  logic [3:0][1:0]   held;
  logic [3:0]        held_valid;
  logic [3:0]        held_two;
  logic [3:0][7:0]   held_index;
  logic [3:0][7:0]   spare_index;

  // The take is registered and applied a cycle late, which keeps the admission decision
  // of enqueue off the prefetch registers. In that cycle a bank offers its spare cell.
  logic [3:0]        taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
    end else begin
      taken <= alloc_take;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_offer
    assign prefetch_valid[bank] = taken[bank] ? held_two[bank] : held_valid[bank];
    assign prefetch_index[bank] = taken[bank] ? spare_index[bank] : held_index[bank];
  end

  // Find the lowest free index of a bank in two levels of sixteen
  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [15:0]      group_any;
    logic [15:0][3:0] group_first;
    logic [3:0]       group;
    logic             loaded;
    logic [255:0]     taken_map;
    logic [255:0]     search_map;
    logic [7:0]       take_index;
    logic [7:0]       hold_index;
    logic [7:0]       take_spare;
    logic [7:0]       hold_spare;
    logic [1:0]       take_held;
    logic [1:0]       hold_held;

    // The search result is registered, so the bit loaded now is left out of the next search
    assign refill[bank] = held[bank] != 2'd2;
    assign loaded = refill[bank] && found[bank];
    assign taken_map = loaded ? 256'(1) << found_index[bank] : '0;
    assign search_map = free_map[bank] & ~taken_map;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_any[g] = |search_map[16*g +: 16];
      assign group_first[g] = first_of_sixteen(search_map[16*g +: 16]);
    end

    assign group = first_of_sixteen(group_any);

    // Mark released cells free
    logic [1:0] release_here;

    for (genvar r = 0; r < 2; r++) begin : g_release_here
      assign release_here[r] = release_valid[r] && release_addr[r][9:8] == 2'(bank);
    end

    always_comb begin
      release_map[bank] = '0;
      for (int r = 0; r < 2; r++) begin
        if (release_valid[r] && release_addr[r][9:8] == 2'(bank)) begin
          release_map[bank][release_addr[r][7:0]] = 1'b1;
        end
      end
    end

    assign free_map_next[bank] = (free_map[bank] | release_map[bank]) & ~taken_map;

    // Form every next prefetch value from registers, so that the late take only selects
    assign take_index = (held[bank] == 2'd1) ? found_index[bank] : spare_index[bank];
    assign hold_index = (held[bank] == 2'd0) ? found_index[bank] : held_index[bank];
    assign take_spare = (held[bank] == 2'd2) ? found_index[bank] : spare_index[bank];
    assign hold_spare = (held[bank] == 2'd1) ? found_index[bank] : spare_index[bank];
    assign take_held = held[bank] - 2'd1 + 2'(loaded);
    assign hold_held = held[bank] + 2'(loaded);

    always_ff @(posedge clk) begin
      // After reset the whole map is free, and cell 0 is the first found
      if (reset) begin
        free_map[bank] <= '1;
        bank_stocked[bank] <= 1'b1;
        held_two[bank] <= 1'b0;
        held[bank] <= '0;
        held_valid[bank] <= 1'b0;
        found[bank] <= 1'b1;
        found_index[bank] <= '0;
        held_index[bank] <= '0;
        spare_index[bank] <= '0;
      end else begin
        free_map[bank] <= free_map_next[bank];
        // A bank is stocked while it holds a prefetched cell or its map a free one. The
        // map holds one when this search finds a cell beyond the one it loads, or when a
        // cell comes back, so no wide reduction of the map is needed.
        bank_stocked[bank] <= (taken[bank] ? take_held != 2'd0 : hold_held != 2'd0)
                           || group_any != '0 || release_here != 2'b00;
        held[bank] <= taken[bank] ? take_held : hold_held;
        held_valid[bank] <= taken[bank] ? take_held != 2'd0 : hold_held != 2'd0;
        held_two[bank] <= (taken[bank] ? take_held : hold_held) == 2'd2;
        found[bank] <= group_any != '0;
        found_index[bank] <= {group, group_first[group]};
        held_index[bank] <= taken[bank] ? take_index : hold_index;
        spare_index[bank] <= taken[bank] ? take_spare : hold_spare;
      end
    end
  end

  // Invariants
  held_valid_matches : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    held_valid == {held[3] != 2'd0, held[2] != 2'd0, held[1] != 2'd0, held[0] != 2'd0});

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    take_of_offer : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      alloc_take[bank] |-> prefetch_valid[bank]);
    offered_cell_in_use : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      alloc_take[bank] |-> !free_map[bank][prefetch_index[bank]]);
    taken_cell_held : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      taken[bank] |-> held_valid[bank]);
    stocked_matches : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      bank_stocked[bank] == (free_map[bank] != '0 || held[bank] != 2'd0));
    held_two_matches : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      held_two[bank] == (held[bank] == 2'd2));
  end

  for (genvar r = 0; r < 2; r++) begin : g_release_check
    release_of_used_cell : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      release_valid[r] |-> !free_map[release_addr[r][9:8]][release_addr[r][7:0]]
        && !(held[release_addr[r][9:8]] != 2'd0
             && held_index[release_addr[r][9:8]] == release_addr[r][7:0])
        && !(held[release_addr[r][9:8]] == 2'd2
             && spare_index[release_addr[r][9:8]] == release_addr[r][7:0]));
  end

  distinct_releases : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    &release_valid |-> release_addr[0] != release_addr[1]);

endmodule
