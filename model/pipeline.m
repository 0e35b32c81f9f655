-- Enqueue, virtual-FIFO and dequeue pipeline

const
  CHANNELS : 2;
  BANKS : 3;
  CELLS : 4;

  -- Rule switches. Both true is the specified pipeline.
  TAIL_WAIT : true;
  MERGE : true;

type
  channel_t : 0..CHANNELS-1;
  pick_t : 0..CHANNELS;
  bank_t : 0..BANKS-1;
  cell_t : 0..CELLS-1;
  count_t : 0..CELLS;
  slot_t : 0..1;

  entry_t : record
    next : cell_t;
    eop : boolean;
  end;

  row_t : record
    count : count_t;
    head : cell_t;
    head_eop : boolean;
    second : cell_t;
    tail : cell_t;
    tail_eop : boolean;
  end;

  offer_t : record
    valid : boolean;
    chan : channel_t;
    eop : boolean;
  end;

var
  table : array [channel_t] of row_t;
  link : array [cell_t] of entry_t;
  free : array [cell_t] of boolean;
  offer : array [slot_t] of offer_t;
  dropping : array [channel_t] of boolean;
  pending : boolean;
  pending_chan : channel_t;
  pending_cell : cell_t;

  -- written contents, for the checks only
  owner : array [cell_t] of channel_t;
  position : array [cell_t] of count_t;
  cell_eop : array [cell_t] of boolean;

-- Cells 0 and 1 share bank 0, so that two tails can meet in one link
-- memory while two other banks take the new cells.
function bank(x : cell_t) : bank_t;
begin
  if x < CELLS - BANKS then
    return 0;
  end;
  return x - (CELLS - BANKS);
end;

-- Readiness

function head_eop(c : channel_t) : boolean;
begin
  if table[c].count = 1 then
    return table[c].tail_eop;
  end;
  return table[c].head_eop;
end;

function ready(c : channel_t) : boolean;
begin
  if table[c].count = 0 | (pending & pending_chan = c) then
    return false;
  end;
  return table[c].count >= 3 | head_eop(c)
         | (table[c].count = 2 & table[c].tail_eop);
end;

function transfer_size(c : channel_t) : count_t;
begin
  if table[c].count >= 2 & !head_eop(c) then
    return 2;
  end;
  return 1;
end;

-- Free list

function free_cell(b : bank_t; taken : cell_t; use_taken : boolean) : count_t;
begin
  for x : cell_t do
    if bank(x) = b & free[x] & !(use_taken & x = taken) then
      return x;
    end;
  end;
  return CELLS;
end;

procedure release(x : cell_t);
begin
  free[x] := true;
  undefine link[x];
  undefine owner[x];
  undefine position[x];
  undefine cell_eop[x];
end;

procedure clear_row(c : channel_t);
begin
  table[c].count := 0;
  undefine table[c].head;
  undefine table[c].head_eop;
  undefine table[c].second;
  undefine table[c].tail;
  undefine table[c].tail_eop;
end;

procedure append(c : channel_t; x : cell_t; eop : boolean);
begin
  free[x] := false;
  owner[x] := c;
  position[x] := table[c].count;
  cell_eop[x] := eop;
  if table[c].count = 0 then
    table[c].head := x;
  elsif table[c].count = 1 & !(pending & pending_chan = c) then
    table[c].second := x;
    table[c].head_eop := table[c].tail_eop;
  end;
  table[c].tail := x;
  table[c].tail_eop := eop;
  table[c].count := table[c].count + 1;
end;

procedure take_offer();
begin
  offer[0] := offer[1];
  offer[1].valid := false;
  undefine offer[1].chan;
  undefine offer[1].eop;
end;

-- Cutter

ruleset c : channel_t; eop : boolean do
  rule "offer cell"
    !offer[1].valid
  ==>
  begin
    if offer[0].valid then
      offer[1].valid := true;
      offer[1].chan := c;
      offer[1].eop := eop;
    else
      offer[0].valid := true;
      offer[0].chan := c;
      offer[0].eop := eop;
    end;
  end;
end;

-- Core cycle

ruleset pick : pick_t do
  rule "core cycle"
    true
  ==>
  var
    stage2_read : boolean;
    stage2_lands : boolean;
    stage2_bank : bank_t;
    go : boolean;
    c : channel_t;
    k : count_t;
    first : cell_t;
    second : cell_t;
    rest : count_t;
    link_read : boolean;
    read_bank : bank_t;
    busy : array [bank_t] of boolean;
    writes : array [bank_t] of boolean;
    placed : count_t;
    ca : channel_t;
    cb : channel_t;
    pred_a : count_t;
    pred_b : count_t;
    new_a : count_t;
    new_b : count_t;
    flags_b : boolean;
    found : count_t;
    blocked : boolean;
    next_head : cell_t;
  begin
    for b : bank_t do
      busy[b] := false;
      writes[b] := false;
    end;

    -- Stage two of a two-cell transfer
    stage2_read := false;
    if pending & table[pending_chan].tail != pending_cell then
      stage2_read := true;
      stage2_bank := bank(pending_cell);
    end;

    -- Pick and bank reads
    go := pick < CHANNELS;
    if go then
      c := pick;
      go := ready(c);
    end;
    if go then
      k := transfer_size(c);
      first := table[c].head;
      if k = 2 then
        second := table[c].second;
      end;
      rest := table[c].count - k;
      link_read := rest >= 1 & table[c].count >= 3;
      if link_read then
        read_bank := bank(table[c].second);
        -- The stage-two read of the previous pick keeps the link memory.
        if stage2_read & read_bank = stage2_bank then
          go := false;
        end;
      end;
    end;
    if go then
      busy[bank(first)] := true;
      if k = 2 then
        assert bank(second) != bank(first) "two dequeue reads in one bank";
        busy[bank(second)] := true;
      end;
    end;

    -- Enqueue of the first offered cell
    placed := 0;
    pred_a := CELLS;
    pred_b := CELLS;
    new_a := CELLS;
    new_b := CELLS;
    if offer[0].valid then
      ca := offer[0].chan;
      if dropping[ca] then
        dropping[ca] := !offer[0].eop;
        take_offer();
      else
        if table[ca].count > 0 then
          pred_a := table[ca].tail;
        end;
        found := CELLS;
        blocked := false;
        for b : bank_t do
          if found = CELLS & (pred_a = CELLS | b != bank(pred_a)) then
            if free_cell(b, 0, false) != CELLS then
              if busy[b] then
                blocked := true;
              else
                found := free_cell(b, 0, false);
              end;
            end;
          end;
        end;
        if found != CELLS then
          new_a := found;
          placed := 1;
        elsif !blocked then
          -- Drop the cell and end the stored packet with eop and err, because
          -- no bank outside the tail's bank has room.
          if table[ca].count > 0 & !table[ca].tail_eop then
            table[ca].tail_eop := true;
            cell_eop[table[ca].tail] := true;
          end;
          dropping[ca] := !offer[0].eop;
          take_offer();
          pred_a := CELLS;
        else
          pred_a := CELLS;
        end;
      end;
    end;

    -- Enqueue of the second offered cell
    if placed = 1 & offer[1].valid then
      cb := offer[1].chan;
      if !dropping[cb] then
        if cb = ca then
          pred_b := new_a;
          flags_b := offer[0].eop;
        elsif table[cb].count > 0 then
          pred_b := table[cb].tail;
          flags_b := table[cb].tail_eop;
        end;
        found := CELLS;
        for b : bank_t do
          if found = CELLS & !busy[b] & b != bank(new_a)
             & (pred_b = CELLS | b != bank(pred_b)) then
            found := free_cell(b, new_a, true);
          end;
        end;
        -- Hold the second cell a cycle when both tails share a link memory.
        if TAIL_WAIT & pred_a != CELLS & pred_b != CELLS & cb != ca
           & bank(pred_a) = bank(pred_b) then
          found := CELLS;
        end;
        if found != CELLS then
          new_b := found;
          placed := 2;
        else
          pred_b := CELLS;
        end;
      end;
    end;

    -- Link writes of the previous tails
    if pred_a != CELLS then
      writes[bank(pred_a)] := true;
    end;
    if pred_b != CELLS then
      assert !writes[bank(pred_b)] "two link writes in one link memory";
      writes[bank(pred_b)] := true;
    end;
    if new_a != CELLS then
      assert !busy[bank(new_a)] "enqueue write in a bank that dequeue reads";
    end;
    if new_b != CELLS then
      assert !busy[bank(new_b)] & bank(new_b) != bank(new_a) "two bank writes in one bank";
    end;

    -- Enqueue link write wins over a dequeue link read
    stage2_lands := pending;
    if stage2_read & writes[stage2_bank] then
      stage2_lands := false;
    end;
    if go & link_read then
      if writes[read_bank] then
        go := false;
      end;
    end;

    if pred_a != CELLS then
      link[pred_a].next := new_a;
      link[pred_a].eop := table[ca].tail_eop;
    end;
    if pred_b != CELLS then
      link[pred_b].next := new_b;
      link[pred_b].eop := flags_b;
    end;

    -- Stage two lands
    if stage2_lands then
      if table[pending_chan].tail != pending_cell then
        table[pending_chan].head_eop := link[pending_cell].eop;
        table[pending_chan].second := link[pending_cell].next;
      end;
      pending := false;
      undefine pending_chan;
      undefine pending_cell;
    end;

    -- Dequeue transfer and its table update
    if go then
      assert owner[first] = c & position[first] = 0 "head cell is not the channel's oldest";
      assert cell_eop[first] = head_eop(c) "head flags differ from the written ones";
      if k = 2 then
        assert owner[second] = c & position[second] = 1 "second cell is not the next one";
        assert !cell_eop[first] "transfer crosses a packet boundary";
      end;
      if rest = 0 then
        assert cell_eop[table[c].tail] "last cell of an open packet sent";
      end;

      if rest = 0 then
        clear_row(c);
      elsif k = 1 then
        table[c].head := table[c].second;
        if rest = 1 then
          undefine table[c].head_eop;
          undefine table[c].second;
        else
          table[c].head_eop := link[table[c].second].eop;
          table[c].second := link[table[c].second].next;
        end;
        table[c].count := rest;
      else
        next_head := link[second].next;
        table[c].head := next_head;
        undefine table[c].second;
        undefine table[c].head_eop;
        if rest > 1 then
          pending := true;
          pending_chan := c;
          pending_cell := next_head;
        end;
        table[c].count := rest;
      end;

      release(first);
      if k = 2 then
        release(second);
      end;
      for x : cell_t do
        if !free[x] & owner[x] = c then
          position[x] := position[x] - k;
        end;
      end;
    end;

    -- Enqueue table update, merged with the dequeue above
    if new_a != CELLS then
      append(ca, new_a, offer[0].eop);
    end;
    if new_b != CELLS then
      append(cb, new_b, offer[1].eop);
    end;
    if !MERGE & go & rest = 0 & ((new_a != CELLS & ca = c) | (new_b != CELLS & cb = c)) then
      clear_row(c);
    end;
    if placed = 2 then
      take_offer();
      take_offer();
    elsif placed = 1 then
      take_offer();
    end;
  end;
end;

startstate
begin
  for c : channel_t do
    clear_row(c);
    dropping[c] := false;
  end;
  for x : cell_t do
    release(x);
  end;
  for s : slot_t do
    offer[s].valid := false;
    undefine offer[s].chan;
    undefine offer[s].eop;
  end;
  pending := false;
  undefine pending_chan;
  undefine pending_cell;
end;

-- Properties

function listed(x : cell_t) : count_t;
var
  hits : count_t;
  y : cell_t;
begin
  hits := 0;
  for c : channel_t do
    if table[c].count > 0 then
      y := table[c].head;
      for i : 0..CELLS-1 do
        if i < table[c].count then
          if y = x then
            hits := hits + 1;
          end;
          if i + 1 < table[c].count then
            if isundefined(link[y].next) then
              return CELLS;
            end;
            y := link[y].next;
          end;
        end;
      end;
      if y != table[c].tail then
        return CELLS;
      end;
    end;
  end;
  return hits;
end;

invariant "every cell is free or in exactly one list"
  forall x : cell_t do
    free[x] ? listed(x) = 0 : listed(x) = 1
  end;

invariant "second pointer follows the head"
  forall c : channel_t do
    (table[c].count >= 2 & !(pending & pending_chan = c))
      -> (table[c].second = link[table[c].head].next
          & table[c].head_eop = cell_eop[table[c].head])
  end;

invariant "tail flags match the written ones"
  forall c : channel_t do
    table[c].count > 0 -> table[c].tail_eop = cell_eop[table[c].tail]
  end;

liveness "stored cells can always drain"
  forall x : cell_t do free[x] end;
