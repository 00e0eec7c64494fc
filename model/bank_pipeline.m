-- =============================================================================
-- bank_pipeline.m : hub, bank ports and return path, cycle by cycle
-- =============================================================================

const
  REQS:       3;    -- lanes 0 and 1 read or write, the reader is 2
  LANES:      2;
  BANKS:      2;    -- one word each, so every request to a bank hits the same word
  READER:     2;
  WAIT_LIMIT: 3;
  WAIT_MAX:   4;

type
  req_t:    0..REQS-1;
  lane_t:   0..LANES-1;
  bank_t:   0..BANKS-1;
  bit_t:    0..1;
  tag_t:    0..1;
  wait_t:   0..WAIT_MAX;
  choice_t: enum { IDLE, READ0, READ1, WRITE0, WRITE1 };

  request_r: record
    valid:   boolean;
    write:   boolean;
    bank:    bank_t;
    wdata:   bit_t;
    tag:     tag_t;
    granted: boolean;
  end;

  access_r: record
    valid:  boolean;
    write:  boolean;
    owner:  req_t;
    wdata:  bit_t;
    tag:    tag_t;
    expect: bit_t;
  end;

var
  -- Requester flops (E0) and the hub's grant flops
  request:     array [req_t] of request_r;
  grant:       array [req_t] of boolean;

  -- Hub round robin among lanes, per bank: lane that won last
  last_lane:   array [bank_t] of lane_t;

  -- Bank command register (E1), SRAM output stage (E2), read register (E3)
  command:     array [bank_t] of access_r;
  sram_out:    array [bank_t] of access_r;
  read_reg:    array [bank_t] of access_r;
  memory:      array [bank_t] of bit_t;

  -- Ghost
  grant_memory: array [bank_t] of bit_t;
  next_tag:     array [req_t] of tag_t;
  expect_tag:   array [req_t] of tag_t;
  waiting:      array [req_t] of wait_t;

procedure clear_access(var a: access_r);
begin
  a.valid := false;
  undefine a.write;
  undefine a.owner;
  undefine a.wdata;
  undefine a.tag;
  undefine a.expect;
end;

procedure clear_request(r: req_t);
begin
  request[r].valid := false;
  undefine request[r].write;
  undefine request[r].bank;
  undefine request[r].wdata;
  undefine request[r].tag;
  undefine request[r].granted;
end;

function allowed(r: req_t; choice: choice_t): boolean;
begin
  return r != READER | choice = IDLE | choice = READ0 | choice = READ1;
end;

-- Hub arbitration for one bank: lanes round robin, then the reader. A
-- requester granted at the previous edge is ignored (its request is the old one).
function winner(b: bank_t): req_t;
var first: lane_t;
    second: lane_t;
begin
  first := (last_lane[b] + 1) % LANES;
  second := last_lane[b];
  if request[first].valid & request[first].bank = b & !grant[first] then
    return first;
  end;
  if request[second].valid & request[second].bank = b & !grant[second] then
    return second;
  end;
  return READER;
end;

function eligible(r: req_t; b: bank_t): boolean;
begin
  return request[r].valid & request[r].bank = b & !grant[r];
end;

startstate
begin
  for r: req_t do
    clear_request(r);
    grant[r] := false;
    next_tag[r] := 0;
    expect_tag[r] := 0;
    waiting[r] := 0;
  end;
  for b: bank_t do
    last_lane[b] := 0;
    clear_access(command[b]);
    clear_access(sram_out[b]);
    clear_access(read_reg[b]);
    memory[b] := 0;
    grant_memory[b] := 0;
  end;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

ruleset choice0: choice_t; choice1: choice_t; choice2: choice_t do

  rule "clock edge"
    allowed(0, choice0) & allowed(1, choice1) & allowed(2, choice2) &
    (request[0].valid & !grant[0] -> choice0 = IDLE) &
    (request[1].valid & !grant[1] -> choice1 = IDLE) &
    (request[2].valid & !grant[2] -> choice2 = IDLE)
  ==>
  var next_request: array [req_t] of request_r;
      next_grant:   array [req_t] of boolean;
      next_command: array [bank_t] of access_r;
      next_sram:    array [bank_t] of access_r;
      returned:     array [req_t] of boolean;
      choice:       choice_t;
      w:            req_t;
  begin
    -- E4: read data through the return crossbar into the requester
    for r: req_t do
      returned[r] := false;
    end;
    for b: bank_t do
      if read_reg[b].valid then
        w := read_reg[b].owner;
        assert !returned[w] "two reads return to one requester in one cycle";
        returned[w] := true;
        assert read_reg[b].tag = expect_tag[w] "read returned out of issue order";
        assert read_reg[b].wdata = read_reg[b].expect "read misses an earlier granted write";
        expect_tag[w] := (expect_tag[w] + 1) % 2;
      end;
    end;

    -- E3: read register
    for b: bank_t do
      read_reg[b] := sram_out[b];
    end;

    -- E2: SRAM access from the command register; wdata carries the read value
    for b: bank_t do
      clear_access(next_sram[b]);
      if command[b].valid then
        if command[b].write then
          memory[b] := command[b].wdata;
        else
          next_sram[b] := command[b];
          next_sram[b].wdata := memory[b];
        end;
      end;
    end;
    for b: bank_t do
      sram_out[b] := next_sram[b];
    end;

    -- E1: arbitration per bank into the command register and grant flops
    for r: req_t do
      next_grant[r] := false;
    end;
    for b: bank_t do
      clear_access(next_command[b]);
      if exists r: req_t do eligible(r, b) end then
        w := winner(b);
        assert eligible(w, b) "grant to a requester without a request";
        assert !request[w].granted "request granted twice";
        request[w].granted := true;
        next_grant[w] := true;
        next_command[b].valid := true;
        next_command[b].write := request[w].write;
        next_command[b].owner := w;
        if request[w].write then
          next_command[b].wdata := request[w].wdata;
          grant_memory[b] := request[w].wdata;
        else
          next_command[b].tag := request[w].tag;
          next_command[b].expect := grant_memory[b];
        end;
        if w < LANES then
          last_lane[b] := w;
        end;
      end;
    end;

    -- Waiting time of held lane requests
    for r: lane_t do
      if request[r].valid & !next_grant[r] & !request[r].granted then
        if waiting[r] < WAIT_MAX then
          waiting[r] := waiting[r] + 1;
        end;
      else
        waiting[r] := 0;
      end;
    end;

    -- E0: a requester holds its request until it sees the grant, then may load the next
    for r: req_t do
      next_request[r] := request[r];
      if !request[r].valid | grant[r] then
        if r = 0 then choice := choice0;
        elsif r = 1 then choice := choice1;
        else choice := choice2;
        end;
        next_request[r].valid := choice != IDLE;
        if choice = IDLE then
          undefine next_request[r];
          next_request[r].valid := false;
        else
          next_request[r].write := choice = WRITE0 | choice = WRITE1;
          if choice = READ0 | choice = WRITE0 then
            next_request[r].bank := 0;
          else
            next_request[r].bank := 1;
          end;
          next_request[r].granted := false;
          -- A write of one bit always inverts the word, so a read that
          -- misses a write returns the wrong value
          if next_request[r].write then
            next_request[r].wdata := 1 - grant_memory[next_request[r].bank];
            undefine next_request[r].tag;
          else
            undefine next_request[r].wdata;
            next_request[r].tag := next_tag[r];
            next_tag[r] := (next_tag[r] + 1) % 2;
          end;
        end;
      end;
    end;

    for r: req_t do
      request[r] := next_request[r];
      grant[r] := next_grant[r];
    end;
    for b: bank_t do
      command[b] := next_command[b];
    end;
  end;

end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "a lane waits at most WAIT_LIMIT edges"
  forall l: lane_t do
    waiting[l] <= WAIT_LIMIT
  end;

invariant "grant only for a held request"
  forall r: req_t do
    grant[r] -> request[r].valid & request[r].granted
  end;

invariant "one command per bank owner"
  forall b: bank_t do
    command[b].valid -> command[b].owner < REQS
  end;
