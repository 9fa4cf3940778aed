const
  SLOTS: 8;                     -- ring words, bank is address bit 0
  WRAP: 2 * SLOTS;              -- sequence numbers and pointers wrap here
  MARGIN: 2;                    -- slots kept between the visible write pointer and the oldest unread word
  PACKER_IDLE_BLOCKS: false;    -- true blocks the packer's next bank even with nothing to write
  PACKER_RULE: true;            -- readout keeps off the packer's next bank
  MEET_CHECK: true;             -- false leaves the data check to show the newer word
  WRITER_QUEUE: 4;
  PACKER_QUEUE: 2;
  QUIET: 20;                    -- edges allowed for draining once the ports stop

type
  seq_t: 0..WRAP - 1;
  slot_t: 0..SLOTS - 1;
  bank_t: 0..1;
  wcount_t: 0..WRITER_QUEUE;
  pcount_t: 0..PACKER_QUEUE;
  quiet_t: 0..QUIET;

  read_t: record
    valid: boolean;
    seq: seq_t;
    after_skip: boolean;        -- first read after a skip, may jump ahead
  end;

var
  mem: array[slot_t] of seq_t;  -- sequence number of the word in each slot
  writer_head: seq_t;           -- word at the head of the writer queue
  writer_count: wcount_t;
  write_grant: read_t;          -- granted write, lands at the next edge
  landed: seq_t;                -- visible write pointer
  packer_bank: bank_t;          -- bank of the packer's head or next word
  packer_count: pcount_t;
  read_ptr: seq_t;              -- next word the readout has to read
  request: read_t;              -- E1 readout request
  grant: read_t;                -- E2 grant, the bank samples it at E3
  expect: seq_t;                -- next word in ring order
  skipped: boolean;             -- read pointer moved by a skip since the last read
  stopped: boolean;
  quiet: quiet_t;

-- POINTERS

function ahead(a: seq_t; b: seq_t): seq_t;
begin
  if a >= b then
    return a - b;
  else
    return a + WRAP - b;
  endif;
end;

function slot(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function bank(s: seq_t): bank_t;
begin
  return s % 2;
end;

function accepted(): seq_t;
begin
  return (writer_head + writer_count) % WRAP;
end;

-- The packer's head is granted at this edge whenever it exists, so its next
-- write uses the following bank. The bank is blocked only when the packer
-- will have a head in the next cycle, to avoid stalling the readout behind
-- an idle packer.
function packer_blocks(b: bank_t; offer: boolean): boolean;
begin
  if PACKER_IDLE_BLOCKS & packer_count = 0 then
    return b = packer_bank;
  endif;
  if packer_count > 0 then
    return (packer_count > 1 | offer) & b = 1 - packer_bank;
  else
    return offer & b = packer_bank;
  endif;
end;

function drained(): boolean;
begin
  return writer_count = 0 & !write_grant.valid & packer_count = 0
         & !request.valid & !grant.valid & read_ptr = landed;
end;

startstate
begin
  undefine mem;
  writer_head := 0;
  writer_count := 0;
  write_grant.valid := false;
  undefine write_grant.seq;
  write_grant.after_skip := false;
  landed := 0;
  packer_bank := 0;
  packer_count := 0;
  read_ptr := 0;
  request.valid := false;
  undefine request.seq;
  request.after_skip := false;
  grant.valid := false;
  undefine grant.seq;
  grant.after_skip := false;
  expect := 0;
  skipped := false;
  stopped := false;
  quiet := 0;
end;

ruleset write_offer: boolean; pack_offer: boolean; ready: boolean; stop: boolean do
rule "clock"
  (!stopped | (!drained() & !write_offer & !pack_offer & ready & !stop))
  & !(stopped & stop)
==>
var
  readout_bank: array[bank_t] of boolean;
  packer_wins: boolean;
  writer_wins: boolean;
  next_request: read_t;
  skip_to: seq_t;
  visible: seq_t;
begin
  visible := landed;

  -- BANK ARBITRATION
  for b: bank_t do
    readout_bank[b] := request.valid & bank(request.seq) = b;
  endfor;
  packer_wins := packer_count > 0 & !readout_bank[packer_bank];
  assert packer_count = 0 | packer_wins "packer loses a bank cycle";
  writer_wins := writer_count > 0 & !readout_bank[bank(writer_head)]
                 & !(packer_count > 0 & packer_bank = bank(writer_head));

  -- E3 read, checked against the word the ring order asks for
  if grant.valid then
    assert !(write_grant.valid & bank(write_grant.seq) = bank(grant.seq)) "read and write at one bank";
    assert mem[slot(grant.seq)] = grant.seq "read returns a word other than the one written to its slot";
    assert grant.after_skip | grant.seq = expect "read out of ring order";
    expect := (grant.seq + 1) % WRAP;
  endif;

  -- bank write of the previous grant
  if write_grant.valid then
    assert write_grant.seq = landed "write lands out of order";
    assert !MEET_CHECK | (!(request.valid & slot(request.seq) = slot(write_grant.seq))
         & !(grant.valid & slot(grant.seq) = slot(write_grant.seq))) "write meets a read in flight";
    mem[slot(write_grant.seq)] := write_grant.seq;
    landed := (landed + 1) % WRAP;
  endif;

  -- readout: skip under the margin, then issue unless the packer's bank is next
  next_request.valid := false;
  undefine next_request.seq;
  next_request.after_skip := false;
  if ahead(visible, read_ptr) > SLOTS - MARGIN then
    skip_to := (visible + WRAP - (SLOTS - MARGIN)) % WRAP;
    if skip_to != read_ptr then skipped := true; endif;
    read_ptr := skip_to;
  endif;
  if ready & read_ptr != visible
     & !(PACKER_RULE & packer_blocks(bank(read_ptr), pack_offer)) then
    next_request.valid := true;
    next_request.seq := read_ptr;
    next_request.after_skip := skipped;
    skipped := false;
    read_ptr := (read_ptr + 1) % WRAP;
  endif;
  grant := request;
  request := next_request;

  -- writer queue: grant at the head, then accept
  if writer_wins then
    write_grant.valid := true;
    write_grant.seq := writer_head;
    writer_head := (writer_head + 1) % WRAP;
    writer_count := writer_count - 1;
  else
    write_grant.valid := false;
    undefine write_grant.seq;
  endif;
  if write_offer & (writer_count < WRITER_QUEUE | writer_wins) then
    writer_count := writer_count + 1;
  endif;

  -- packer queue
  if packer_wins then
    packer_bank := 1 - packer_bank;
    packer_count := packer_count - 1;
  endif;
  if pack_offer & (packer_count < PACKER_QUEUE | packer_wins) then
    packer_count := packer_count + 1;
  endif;

  if stop then stopped := true; endif;
  if stopped & quiet < QUIET then quiet := quiet + 1; endif;
end;
end;

-- PROPERTIES

invariant "visible pointer never passes the writer"
  ahead(accepted(), landed) <= WRITER_QUEUE + 1;

invariant "no deadlock"
  quiet < QUIET | drained();
