-- message model of the context banks: the restore, the write-back buffer and
-- the clear sweep send requests to two single-port banks and wait for answers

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

  word_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
  end;

  table_t: array[bank_t] of array[row_t] of word_t;

  owner_t: enum { FREE, RESTORE, BUFFER, SWEEP };
  request_t: enum { NO_REQUEST, READ_ROW, WRITE_ROW, CLEAR_ROW };
  answer_t: enum { NO_ANSWER, READ_DATA, WRITE_DONE, CLEAR_DONE };
  restore_t: enum { RESTORE_IDLE, RESTORE_WAIT, RESTORE_READ };
  buffer_t: enum { BUFFER_EMPTY, BUFFER_HELD, BUFFER_WRITE };

  request_slot_t: record
    kind: request_t;
    row: row_t;
    word: word_t;
  end;

  answer_slot_t: record
    kind: answer_t;
    word: word_t;
  end;

var
  mem: table_t;
  owner: array[bank_t] of owner_t;
  request: array[bank_t] of request_slot_t;
  answer: array[bank_t] of answer_slot_t;

  slot_aid: aid_t;

  restore: restore_t;
  restore_aid: aid_t;
  restore_buf_hit: boolean;
  restore_buf_evict: boolean;
  restore_buf_data: data_t;

  buffer: buffer_t;
  buf_aid: aid_t;
  buf_data: data_t;

  sweep_on: boolean;
  sweep_row: row_t;
  clear_pending: array[bank_t] of boolean;
  restarted: boolean;

  ref: table_t;
  exp_hit: boolean;
  exp_data: data_t;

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

function aid_list(i: 0..3): aid_t;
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

procedure send(b: bank_t; who: owner_t; kind: request_t; row: row_t);
begin
  assert owner[b] = who "request from a unit that does not own the bank";
  assert request[b].kind = NO_REQUEST "request while the bank is busy";
  request[b].kind := kind;
  request[b].row := row;
end;

procedure restore_done(hit: boolean; data: data_t);
begin
  assert hit = exp_hit "restore hit differs from reference";
  if hit then
    assert data = exp_data "restore data differs from reference";
  end;
  restore := RESTORE_IDLE;
  undefine restore_aid;
  undefine restore_buf_hit;
  undefine restore_buf_evict;
  undefine restore_buf_data;
  undefine exp_hit;
  undefine exp_data;
end;

procedure reset_engine();
begin
  for b: bank_t do
    owner[b] := FREE;
    request[b].kind := NO_REQUEST;
    undefine request[b].row;
    undefine request[b].word;
    answer[b].kind := NO_ANSWER;
    undefine answer[b].word;
    clear_pending[b] := false;
  end;
  slot_aid := 0;
  restore := RESTORE_IDLE;
  undefine restore_aid;
  undefine restore_buf_hit;
  undefine restore_buf_evict;
  undefine restore_buf_data;
  buffer := BUFFER_EMPTY;
  undefine buf_aid;
  undefine buf_data;
  sweep_on := true;
  sweep_row := 0;
  restarted := false;
  clear_table(ref);
  undefine exp_hit;
  undefine exp_data;
end;

ruleset t00: tag_t; t01: tag_t; t10: tag_t; t11: tag_t do
  startstate "power-up"
    mem[0][0].valid := true; mem[0][0].tag := t00; mem[0][0].data := GARBAGE;
    mem[0][1].valid := true; mem[0][1].tag := t01; mem[0][1].data := GARBAGE;
    mem[1][0].valid := true; mem[1][0].tag := t10; mem[1][0].data := GARBAGE;
    mem[1][1].valid := true; mem[1][1].tag := t11; mem[1][1].data := GARBAGE;
    reset_engine();
  end;
end;

-- MAC and combiner messages

ruleset i: 0..3 do
  rule "aid change"
    true
  ==>
    slot_aid := aid_list(i);
  end;
end;

-- a restore takes 5 cycles and detections are 14 apart, so one restore at a time
rule "detect"
  restore = RESTORE_IDLE
==>
  restore_aid := slot_aid;
  if sweep_on then
    exp_hit := false;
    undefine exp_data;
    restore_buf_hit := false;
    restore_buf_evict := false;
    restore_done(false, 0);
  else
    exp_hit := ref[bank_of(slot_aid)][row_of(slot_aid)].valid
               & ref[bank_of(slot_aid)][row_of(slot_aid)].tag = tag_of(slot_aid);
    if exp_hit then
      exp_data := ref[bank_of(slot_aid)][row_of(slot_aid)].data;
    end;
    restore_buf_hit := buffer != BUFFER_EMPTY & buf_aid = slot_aid;
    restore_buf_evict := buffer != BUFFER_EMPTY & buf_aid != slot_aid
                         & bank_of(buf_aid) = bank_of(slot_aid) & row_of(buf_aid) = row_of(slot_aid);
    if restore_buf_hit then
      restore_buf_data := buf_data;
    end;
    restore := RESTORE_WAIT;
  end;
end;

ruleset i: 0..3; d: 1..2 do
  rule "accept"
    true
  ==>
    if sweep_on | buffer != BUFFER_EMPTY then
      -- dropped and counted
    else
      buffer := BUFFER_HELD;
      buf_aid := aid_list(i);
      buf_data := d;
      ref[bank_of(buf_aid)][row_of(buf_aid)].valid := true;
      ref[bank_of(buf_aid)][row_of(buf_aid)].tag := tag_of(buf_aid);
      ref[bank_of(buf_aid)][row_of(buf_aid)].data := d;
    end;
  end;
end;

rule "flush"
  true
==>
  restarted := clear_pending[0] | clear_pending[1];
  sweep_on := true;
  sweep_row := 0;
  clear_table(ref);
end;

rule "core reset"
  true
==>
  reset_engine();
end;

-- grants: sweep first, then the restore, then the buffer

rule "restore reads"
  restore = RESTORE_WAIT & owner[bank_of(restore_aid)] = FREE
==>
  owner[bank_of(restore_aid)] := RESTORE;
  send(bank_of(restore_aid), RESTORE, READ_ROW, row_of(restore_aid));
  restore := RESTORE_READ;
end;

rule "buffer writes"
  buffer = BUFFER_HELD & owner[bank_of(buf_aid)] = FREE
  & !(restore = RESTORE_WAIT & bank_of(restore_aid) = bank_of(buf_aid))
==>
  owner[bank_of(buf_aid)] := BUFFER;
  send(bank_of(buf_aid), BUFFER, WRITE_ROW, row_of(buf_aid));
  request[bank_of(buf_aid)].word.valid := true;
  request[bank_of(buf_aid)].word.tag := tag_of(buf_aid);
  request[bank_of(buf_aid)].word.data := buf_data;
  buffer := BUFFER_WRITE;
end;

-- the sweep clears a row of both banks once the buffer is empty and no restore waits
rule "sweep clears a row"
  sweep_on & buffer = BUFFER_EMPTY & restore != RESTORE_WAIT
  & owner[0] = FREE & owner[1] = FREE
  & !clear_pending[0] & !clear_pending[1]
==>
  for b: bank_t do
    owner[b] := SWEEP;
    send(b, SWEEP, CLEAR_ROW, sweep_row);
    request[b].word.valid := false;
    request[b].word.tag := 0;
    request[b].word.data := 0;
    clear_pending[b] := true;
  end;
end;

-- banks

ruleset b: bank_t do
  rule "bank serves"
    request[b].kind != NO_REQUEST
  ==>
    assert answer[b].kind = NO_ANSWER "bank answers over an answer";
    switch request[b].kind
    case READ_ROW:
      answer[b].kind := READ_DATA;
      answer[b].word := mem[b][request[b].row];
    case WRITE_ROW:
      mem[b][request[b].row] := request[b].word;
      answer[b].kind := WRITE_DONE;
      undefine answer[b].word;
    case CLEAR_ROW:
      mem[b][request[b].row] := request[b].word;
      answer[b].kind := CLEAR_DONE;
      undefine answer[b].word;
    end;
    request[b].kind := NO_REQUEST;
    undefine request[b].row;
    undefine request[b].word;
  end;
end;

-- answers, each checked against the state of the unit that receives it

ruleset b: bank_t do
  rule "answer arrives"
    answer[b].kind != NO_ANSWER
  ==>
    switch answer[b].kind
    case READ_DATA:
      assert restore = RESTORE_READ & bank_of(restore_aid) = b "read data that no restore expects";
      assert owner[b] = RESTORE "read data on a bank that the restore does not own";
      owner[b] := FREE;
      if restore_buf_hit then
        restore_done(true, restore_buf_data);
      elsif !restore_buf_evict & answer[b].word.valid & answer[b].word.tag = tag_of(restore_aid) then
        restore_done(true, answer[b].word.data);
      else
        restore_done(false, 0);
      end;
    case WRITE_DONE:
      assert buffer = BUFFER_WRITE & bank_of(buf_aid) = b "write done that no buffer expects";
      assert owner[b] = BUFFER "write done on a bank that the buffer does not own";
      owner[b] := FREE;
      buffer := BUFFER_EMPTY;
      undefine buf_aid;
      undefine buf_data;
    case CLEAR_DONE:
      assert clear_pending[b] "clear done that no sweep expects";
      assert owner[b] = SWEEP "clear done on a bank that the sweep does not own";
      owner[b] := FREE;
      clear_pending[b] := false;
      if !clear_pending[0] & !clear_pending[1] then
        if restarted then
          restarted := false;
        elsif sweep_row = ROWS - 1 then
          sweep_on := false;
          undefine sweep_row;
        else
          sweep_row := sweep_row + 1;
        end;
      end;
    end;
    answer[b].kind := NO_ANSWER;
    undefine answer[b].word;
  end;
end;

-- every accepted context is in its row or in the buffer once the sweep is over
invariant "tables agree with reference"
  sweep_on | forall b: bank_t do forall r: row_t do
    (buffer != BUFFER_EMPTY & bank_of(buf_aid) = b & row_of(buf_aid) = r)
      ? (ref[b][r].valid & ref[b][r].tag = tag_of(buf_aid) & ref[b][r].data = buf_data)
      : (mem[b][r].valid = ref[b][r].valid
         & (!mem[b][r].valid | (mem[b][r].tag = ref[b][r].tag & mem[b][r].data = ref[b][r].data)))
  end end;

invariant "a free bank has no request"
  forall b: bank_t do
    owner[b] = FREE -> (request[b].kind = NO_REQUEST & answer[b].kind = NO_ANSWER)
  end;

liveness "restore completes" restore = RESTORE_IDLE;
liveness "buffer drains" buffer = BUFFER_EMPTY;
liveness "sweep ends" !sweep_on;

cover "restore hits from buffer" restore = RESTORE_READ & restore_buf_hit;
cover "restore waits for a write" restore = RESTORE_WAIT & owner[bank_of(restore_aid)] = BUFFER;
cover "flush while clearing" sweep_on & restarted;
