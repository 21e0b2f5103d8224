-- cycle model of the context engine: restore pipeline, write-back buffer,
-- clear sweep and the two banks, one rule firing per core_clk cycle

-- AID bit 0 is the bank, bit 1 the row and bit 2 the tag
const
  ROWS: 2;
  AID_A: 0;
  AID_B: 4;
  AID_C: 1;
  AID_D: 2;
  GARBAGE: 3;

type
  aid_t: 0..7;
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  tag_t: 0..1;
  data_t: 0..3;
  wait_t: 0..3;

  word_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
  end;

  table_t: array[bank_t] of array[row_t] of word_t;

var
  -- banks and the read data path
  mem: table_t;
  dout_fresh: array[bank_t] of boolean;
  dout: array[bank_t] of word_t;
  rdata_fresh: array[bank_t] of boolean;
  rdata: array[bank_t] of word_t;

  -- slot AID, sweep and write-back buffer
  slot_aid: aid_t;
  sweep_active: boolean;
  sweep_row: row_t;
  buf_valid: boolean;
  buf_aid: aid_t;
  buf_data: data_t;

  -- restore pipeline, fields captured in cycle 0
  cap_read: boolean;
  cap_bank: bank_t;
  cap_tag: tag_t;
  cap_buf_hit: boolean;
  cap_buf_evict: boolean;
  cap_buf_data: data_t;
  stage1: boolean;
  stage2: boolean;
  stage3: boolean;
  stage4: boolean;
  res_hit: boolean;
  res_data: data_t;
  out_hit: boolean;
  out_data: data_t;

  -- reference: every accepted write-back applied in its accept cycle
  ref: table_t;
  exp_hit: boolean;
  exp_data: data_t;
  buf_wait: wait_t;

function bank_of(a: aid_t): bank_t;
begin
  return a % 2;
end;

function row_of(a: aid_t): row_t;
begin
  return (a / 2) % 2;
end;

function tag_of(a: aid_t): tag_t;
begin
  return a / 4;
end;

function aid_list(i: 0..4): aid_t;
begin
  if i = 1 then return AID_B; end;
  if i = 2 then return AID_C; end;
  if i = 3 then return AID_D; end;
  return AID_A;
end;

procedure clear_table(var t: table_t);
begin
  for b: bank_t do
    for r: row_t do
      t[b][r].valid := false;
      t[b][r].tag := 0;
      t[b][r].data := 0;
    end;
  end;
end;

procedure idle_restore();
begin
  undefine cap_read;
  undefine cap_bank;
  undefine cap_tag;
  undefine cap_buf_hit;
  undefine cap_buf_evict;
  undefine cap_buf_data;
end;

procedure reset_flops();
begin
  for b: bank_t do
    dout_fresh[b] := false;
    undefine dout[b];
    rdata_fresh[b] := false;
    undefine rdata[b];
  end;
  slot_aid := 0;
  sweep_active := true;
  sweep_row := 0;
  buf_valid := false;
  undefine buf_aid;
  undefine buf_data;
  idle_restore();
  stage1 := false;
  stage2 := false;
  stage3 := false;
  stage4 := false;
  undefine res_hit;
  undefine res_data;
  undefine out_hit;
  undefine out_data;
  clear_table(ref);
  undefine exp_hit;
  undefine exp_data;
  buf_wait := 0;
end;

procedure cycle(detect: boolean; aid_load: boolean; aid_in: aid_t;
                accept: boolean; accept_aid: aid_t; accept_data: data_t;
                flush: boolean);
var
  sweeping: boolean;
  read: boolean;
  read_bank: bank_t;
  read_row: row_t;
  drain: boolean;
  taken: boolean;
  users: 0..3;
  word: word_t;
  row_hit: boolean;
  next_hit: boolean;
  next_data: data_t;
  old_dout_fresh: array[bank_t] of boolean;
  old_dout: array[bank_t] of word_t;
begin
  -- requests in this cycle
  sweeping := sweep_active | flush;
  read := detect & !sweeping;
  read_bank := bank_of(slot_aid);
  read_row := row_of(slot_aid);
  drain := buf_valid & !sweep_active & !(read & read_bank = bank_of(buf_aid));
  taken := accept & !sweeping & (!buf_valid | drain);

  -- one user per bank and cycle
  for b: bank_t do
    users := 0;
    if sweep_active then users := users + 1; end;
    if read & read_bank = b then users := users + 1; end;
    if drain & bank_of(buf_aid) = b then users := users + 1; end;
    assert users <= 1 "bank used twice in one cycle";
  end;

  -- cycle 2: bank select and tag compare
  if stage2 then
    row_hit := false;
    if cap_read then
      assert rdata_fresh[cap_bank] "restore uses stale read data";
      word := rdata[cap_bank];
      row_hit := !cap_buf_evict & word.valid & word.tag = cap_tag;
    end;
    next_hit := cap_buf_hit | row_hit;
    if cap_buf_hit then
      next_data := cap_buf_data;
    elsif row_hit then
      next_data := word.data;
    else
      undefine next_data;
    end;
  end;

  -- read data path
  for b: bank_t do
    old_dout_fresh[b] := dout_fresh[b];
    if dout_fresh[b] then old_dout[b] := dout[b]; else undefine old_dout[b]; end;
  end;
  for b: bank_t do
    if read & read_bank = b then
      dout_fresh[b] := true;
      dout[b] := mem[b][read_row];
    else
      dout_fresh[b] := false;
      undefine dout[b];
    end;
    rdata_fresh[b] := old_dout_fresh[b];
    if old_dout_fresh[b] then rdata[b] := old_dout[b]; else undefine rdata[b]; end;
  end;

  -- bank writes
  if sweep_active then
    for b: bank_t do
      mem[b][sweep_row].valid := false;
      mem[b][sweep_row].tag := 0;
      mem[b][sweep_row].data := 0;
    end;
  end;
  if drain then
    mem[bank_of(buf_aid)][row_of(buf_aid)].valid := true;
    mem[bank_of(buf_aid)][row_of(buf_aid)].tag := tag_of(buf_aid);
    mem[bank_of(buf_aid)][row_of(buf_aid)].data := buf_data;
  end;

  -- restore pipeline
  stage4 := stage3;
  if stage3 then
    out_hit := res_hit;
    if res_hit then out_data := res_data; else undefine out_data; end;
  else
    undefine out_hit;
    undefine out_data;
  end;
  stage3 := stage2;
  if stage2 then
    res_hit := next_hit;
    if next_hit then res_data := next_data; else undefine res_data; end;
    idle_restore();
  else
    undefine res_hit;
    undefine res_data;
  end;
  stage2 := stage1;
  stage1 := detect;
  if detect then
    cap_read := read;
    cap_bank := read_bank;
    cap_tag := tag_of(slot_aid);
    cap_buf_hit := !sweeping & buf_valid & buf_aid = slot_aid;
    cap_buf_evict := !sweeping & buf_valid & buf_aid != slot_aid
                     & bank_of(buf_aid) = read_bank & row_of(buf_aid) = read_row;
    if cap_buf_hit then cap_buf_data := buf_data; else undefine cap_buf_data; end;
    if sweeping then
      exp_hit := false;
      undefine exp_data;
    else
      exp_hit := ref[read_bank][read_row].valid & ref[read_bank][read_row].tag = tag_of(slot_aid);
      if exp_hit then exp_data := ref[read_bank][read_row].data; else undefine exp_data; end;
    end;
  end;

  if !(stage1 | stage2 | stage3 | stage4) then
    undefine exp_hit;
    undefine exp_data;
  end;

  -- reference follows every accept taken and every flush
  if flush then
    clear_table(ref);
  end;
  if taken then
    ref[bank_of(accept_aid)][row_of(accept_aid)].valid := true;
    ref[bank_of(accept_aid)][row_of(accept_aid)].tag := tag_of(accept_aid);
    ref[bank_of(accept_aid)][row_of(accept_aid)].data := accept_data;
  end;

  -- write-back buffer
  if buf_valid & !drain then
    buf_wait := buf_wait + 1;
    assert buf_wait <= 1 "write-back waits more than one cycle";
  else
    buf_wait := 0;
  end;
  -- a flush cycle never reads, so the buffer always drains in it
  if taken then
    buf_valid := true;
    buf_aid := accept_aid;
    buf_data := accept_data;
  elsif drain then
    buf_valid := false;
    undefine buf_aid;
    undefine buf_data;
  end;

  -- clear sweep
  if flush then
    sweep_active := true;
    sweep_row := 0;
  elsif sweep_active then
    if sweep_row = ROWS - 1 then
      sweep_active := false;
      undefine sweep_row;
    else
      sweep_row := sweep_row + 1;
    end;
  end;

  -- slot AID register
  if aid_load then
    slot_aid := aid_in;
  end;
end;

-- power-up contents: every row holds a valid word of unknown tag
ruleset t00: tag_t; t01: tag_t; t10: tag_t; t11: tag_t do
  startstate "power-up"
    mem[0][0].valid := true; mem[0][0].tag := t00; mem[0][0].data := GARBAGE;
    mem[0][1].valid := true; mem[0][1].tag := t01; mem[0][1].data := GARBAGE;
    mem[1][0].valid := true; mem[1][0].tag := t10; mem[1][0].data := GARBAGE;
    mem[1][1].valid := true; mem[1][1].tag := t11; mem[1][1].data := GARBAGE;
    reset_flops();
  end;
end;

-- inputs of one cycle; the choices beyond the AID list mean no strobe
-- detections are at least 14 cycles apart, so restores never overlap
ruleset detect: boolean; aid_sel: 0..4; accept_sel: 0..4; accept_data: 1..2;
        flush: boolean do
  rule "cycle"
    (!detect | !(stage1 | stage2 | stage3 | stage4))
    & (accept_sel < 4 | accept_data = 1)
  ==>
    cycle(detect, aid_sel < 4, aid_list(aid_sel), accept_sel < 4, aid_list(accept_sel),
          accept_data, flush);
  end;
end;

rule "core reset"
  true
==>
  reset_flops();
end;

-- every accepted context is in its row or in the buffer once the sweep is over
invariant "tables agree with reference"
  sweep_active | forall b: bank_t do forall r: row_t do
    (buf_valid & bank_of(buf_aid) = b & row_of(buf_aid) = r)
      ? (ref[b][r].valid & ref[b][r].tag = tag_of(buf_aid) & ref[b][r].data = buf_data)
      : (mem[b][r].valid = ref[b][r].valid
         & (!mem[b][r].valid | (mem[b][r].tag = ref[b][r].tag & mem[b][r].data = ref[b][r].data)))
  end end;

-- cycle 4: the result against the reference
invariant "restore returns the reference"
  stage4 -> (out_hit = exp_hit & (!out_hit | out_data = exp_data));

liveness "buffer drains" !buf_valid;
liveness "sweep ends" !sweep_active;

cover "hit from buffer" stage2 & cap_buf_hit;
cover "hit from bank" stage4 & out_hit;
cover "miss by eviction in buffer" stage2 & cap_buf_evict;
cover "buffer waits for restore" buf_wait = 1;
