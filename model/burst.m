-- Burst and control-word sequence

const
  CHANNELS : 2;
  PACKETS : 2;
  WORDS : 3;
  FAULTS : 3;

  -- Rule switches. All three true is the specified parser, and the
  -- counterexample runs clear one at a time.
  CRC_ENDS_ALL : true;
  RESET_ENDS_ALL : true;
  DRAIN_CRC_BAD : true;

type
  channel_t : 0..CHANNELS-1;
  seq_t : 0..PACKETS-1;
  sent_t : 0..PACKETS;
  index_t : 0..WORDS-1;
  fault_t : 0..FAULTS;
  eop_t : enum { EOP_NONE, EOP_OK, EOP_ERR };
  kind_t : enum { BURST_WORD, IDLE_WORD, DATA_WORD };
  burst_t : enum { BURST_NONE, BURST_ACCEPT, BURST_DISCARD };
  state_t : enum { CH_IDLE, CH_OPEN, CH_RESYNC };

  word_t : record
    kind : kind_t;
    sop : boolean;
    chan : channel_t;
    eop : eop_t;
    crc_bad : boolean;
    flagged : boolean;
    src : channel_t;
    seq : seq_t;
    index : index_t;
    ending : eop_t;
    corrupt : boolean;
  end;

  stored_t : record
    used : boolean;
    intact : boolean;
    seq : seq_t;
    index : index_t;
    ending : eop_t;
  end;

var
  -- transmitter
  tx_seq : array [channel_t] of sent_t;
  tx_index : array [channel_t] of 0..WORDS;
  tx_open : boolean;
  tx_chan : channel_t;
  tx_data : boolean;
  tx_close : eop_t;

  -- link
  wire_full : boolean;
  wire : word_t;
  resetting : boolean;
  faults : fault_t;

  -- parser
  burst : burst_t;
  burst_chan : channel_t;
  chan_state : array [channel_t] of state_t;
  await_sop : boolean;
  damaged : boolean;
  drained : boolean;

  -- store and checker
  store : array [channel_t] of stored_t;
  next_good : array [channel_t] of sent_t;
  delivered : array [channel_t] of sent_t;

-- Store and deliver

procedure clear_store(c : channel_t);
begin
  store[c].used := false;
  store[c].intact := false;
  undefine store[c].seq;
  undefine store[c].index;
  undefine store[c].ending;
end;

procedure append(c : channel_t; w : word_t);
begin
  if store[c].used then
    store[c].intact := store[c].intact & !w.corrupt & w.src = c
                       & w.seq = store[c].seq & w.index = store[c].index + 1;
  else
    store[c].used := true;
    store[c].intact := !w.corrupt & w.src = c & w.index = 0;
  end;
  store[c].seq := w.seq;
  store[c].index := w.index;
  store[c].ending := w.ending;
end;

procedure end_packet(c : channel_t; err : boolean);
begin
  -- An open packet with no stored cell leaves nothing to mark, so it is dropped.
  if store[c].used then
    if !err then
      assert store[c].intact & store[c].ending = EOP_OK "good packet differs from the one sent";
      assert store[c].seq >= next_good[c] "good packets out of order";
      next_good[c] := store[c].seq + 1;
    end;
    if faults = 0 then
      assert store[c].intact & store[c].ending != EOP_NONE "packet cut without a fault";
      assert err = (store[c].ending = EOP_ERR) "error flag differs from the sender's";
      delivered[c] := delivered[c] + 1;
    end;
  end;
  clear_store(c);
  chan_state[c] := CH_IDLE;
end;

procedure resync_all();
begin
  for c : channel_t do
    if chan_state[c] = CH_OPEN then
      end_packet(c, true);
    end;
    chan_state[c] := CH_RESYNC;
  end;
  burst := BURST_DISCARD;
  undefine burst_chan;
end;

-- Parser

procedure open_burst(w : word_t);
var c : channel_t;
begin
  c := w.chan;
  if w.sop then
    if chan_state[c] = CH_OPEN then
      end_packet(c, true);
    end;
    chan_state[c] := CH_OPEN;
    burst := BURST_ACCEPT;
    burst_chan := c;
  elsif chan_state[c] = CH_OPEN then
    burst := BURST_ACCEPT;
    burst_chan := c;
  else
    burst := BURST_DISCARD;
    undefine burst_chan;
  end;
end;

procedure parse_control(w : word_t);
var crc_good : boolean;
begin
  crc_good := !w.crc_bad & !damaged;
  damaged := false;

  -- Skip the CRC24 of the first control word after a drain when the
  -- drain rule is relaxed, because that CRC spans words that were lost.
  if drained & !DRAIN_CRC_BAD then
    crc_good := true;
  end;
  drained := false;

  if !crc_good & CRC_ENDS_ALL then
    resync_all();
    return;
  end;

  -- Close the burst that ends
  if !crc_good then
    if burst = BURST_ACCEPT then
      end_packet(burst_chan, true);
    end;
  elsif burst = BURST_ACCEPT then
    assert chan_state[burst_chan] = CH_OPEN "accepted burst on a closed channel";
    if w.eop != EOP_NONE then
      end_packet(burst_chan, w.eop = EOP_ERR);
    end;
  elsif burst = BURST_NONE then
    assert w.eop = EOP_NONE "EOP_Format with no burst open";
  end;

  -- Open the next burst
  if w.kind = IDLE_WORD then
    burst := BURST_NONE;
    undefine burst_chan;
  elsif await_sop & !w.sop then
    burst := BURST_DISCARD;
    undefine burst_chan;
  else
    await_sop := false;
    open_burst(w);
  end;
end;

procedure parse(w : word_t);
begin
  if w.flagged then
    if CRC_ENDS_ALL then
      resync_all();
    else
      if burst = BURST_ACCEPT then
        end_packet(burst_chan, true);
      end;
      burst := BURST_DISCARD;
      undefine burst_chan;
    end;
    damaged := true;
    drained := false;
  elsif w.kind = DATA_WORD then
    assert burst != BURST_NONE "data word outside a burst";
    if burst = BURST_ACCEPT then
      append(burst_chan, w);
    end;
    damaged := damaged | w.corrupt;
  else
    parse_control(w);
  end;
end;

procedure empty_wire();
begin
  wire_full := false;
  undefine wire;
end;

function quiet() : boolean;
begin
  for c : channel_t do
    if tx_seq[c] != PACKETS then
      return false;
    end;
  end;
  return !tx_open & !wire_full & !resetting;
end;

-- Transmitter

ruleset c : channel_t do
  rule "send burst control word"
    !wire_full & !tx_data & tx_seq[c] < PACKETS
  ==>
  begin
    wire_full := true;
    undefine wire;
    wire.kind := BURST_WORD;
    wire.sop := tx_index[c] = 0;
    wire.chan := c;
    wire.eop := tx_open ? tx_close : EOP_NONE;
    wire.crc_bad := false;
    wire.flagged := false;
    tx_open := true;
    tx_chan := c;
    tx_data := true;
    undefine tx_close;
  end;
end;

rule "send idle control word"
  !wire_full & !tx_data & tx_open
==>
begin
  wire_full := true;
  undefine wire;
  wire.kind := IDLE_WORD;
  wire.sop := false;
  wire.eop := tx_close;
  wire.crc_bad := false;
  wire.flagged := false;
  tx_open := false;
  undefine tx_chan;
  undefine tx_close;
end;

ruleset ending : eop_t do
  rule "send data word"
    !wire_full & tx_data
    & (ending != EOP_NONE | tx_index[tx_chan] < WORDS - 1)
  ==>
  var c : channel_t;
  begin
    c := tx_chan;
    wire_full := true;
    undefine wire;
    wire.kind := DATA_WORD;
    wire.flagged := false;
    wire.corrupt := false;
    wire.src := c;
    wire.seq := tx_seq[c];
    wire.index := tx_index[c];
    wire.ending := ending;
    tx_data := false;
    tx_close := ending;
    if ending = EOP_NONE then
      tx_index[c] := tx_index[c] + 1;
    else
      tx_index[c] := 0;
      tx_seq[c] := tx_seq[c] + 1;
    end;
  end;
end;

-- Link

rule "deliver word"
  wire_full
==>
begin
  if !resetting then
    parse(wire);
  end;
  empty_wire();
end;

rule "corrupt data word"
  wire_full & !resetting & faults < FAULTS & wire.kind = DATA_WORD
==>
begin
  faults := faults + 1;
  undefine delivered;
  wire.corrupt := true;
  parse(wire);
  empty_wire();
end;

ruleset kind : kind_t; sop : boolean; c : channel_t; eop : eop_t do
  rule "corrupt control word"
    wire_full & !resetting & faults < FAULTS & wire.kind != DATA_WORD
    & kind != DATA_WORD & (kind = BURST_WORD | (!sop & c = 0))
  ==>
  begin
    faults := faults + 1;
    undefine delivered;
    wire.kind := kind;
    wire.sop := sop;
    wire.chan := c;
    if kind = IDLE_WORD then
      undefine wire.chan;
    end;
    wire.eop := eop;
    wire.crc_bad := true;
    parse(wire);
    empty_wire();
  end;
end;

rule "flag word"
  wire_full & !resetting & faults < FAULTS
==>
begin
  faults := faults + 1;
  undefine delivered;
  wire.flagged := true;
  parse(wire);
  empty_wire();
end;

rule "rx reset"
  !resetting & faults < FAULTS
==>
begin
  faults := faults + 1;
  undefine delivered;
  resetting := true;
  damaged := true;
  drained := true;
  if RESET_ENDS_ALL then
    resync_all();
  else
    burst := BURST_DISCARD;
    undefine burst_chan;
    await_sop := true;
  end;
end;

rule "rx reset ends"
  resetting
==>
begin
  resetting := false;
end;

startstate
begin
  for c : channel_t do
    tx_seq[c] := 0;
    tx_index[c] := 0;
    chan_state[c] := CH_RESYNC;
    clear_store(c);
    next_good[c] := 0;
    delivered[c] := 0;
  end;
  tx_open := false;
  undefine tx_chan;
  tx_data := false;
  undefine tx_close;
  wire_full := false;
  undefine wire;
  resetting := false;
  faults := 0;
  burst := BURST_DISCARD;
  undefine burst_chan;
  await_sop := false;
  damaged := false;
  drained := false;
end;

-- Properties

invariant "open packets end once traffic stops"
  quiet() -> forall c : channel_t do chan_state[c] != CH_OPEN end;

invariant "every packet delivered without faults"
  (quiet() & faults = 0) -> forall c : channel_t do delivered[c] = PACKETS end;
