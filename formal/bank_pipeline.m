-- BANK PIPELINE: FLUSH READ-ADD-WRITE, DRAIN AND CLEAR, CYCLE BY CYCLE

const
  PARTS: 2;                -- fixed, the clock rule takes one input per partition
  ZONES: 2;                -- zones of this bank
  TAPS: 8;
  WORDS: TAPS / 2;         -- SRAM words per record
  BEATS: TAPS / 4;         -- flush beats, and drain beats per record
  VALUE_MAX: 3;            -- flushes applied to a word, saturating

  -- Known fault, false for the real protocol
  EARLY_DRAIN: false;      -- drain and clear may reach the SRAM right after a flush's last read

type
  part_t: 0..PARTS-1;
  zone_t: 0..ZONES-1;
  word_t: 0..WORDS-1;
  beat_t: 0..BEATS-1;
  half_t: 0..1;
  value_t: 0..VALUE_MAX;
  job_index_t: 0..PARTS*WORDS-1;
  choice_t: 0..ZONES*3;    -- 0 no new flush, else zone (c-1)/3 and kind (c-1)%3

  flush_kind_t: enum { NORMAL, FINAL, EMPTY };

  sender_t: record         -- partition fl_ output register
    valid: boolean;
    zone: zone_t;
    kind: flush_kind_t;
    beat: beat_t;
  end;

  beat_reg_t: record       -- link entry and bank request register
    valid: boolean;
    part: part_t;
    zone: zone_t;
    kind: flush_kind_t;
    beat: beat_t;
    half: half_t;
  end;

  word_op_t: record        -- one flush word between its read and its write
    valid: boolean;
    part: part_t;
    zone: zone_t;
    word: word_t;
    value: value_t;
  end;

  address_t: record        -- sequencer address and bank request of a drain or clear
    valid: boolean;
    zeroes: boolean;       -- a clear write rather than a drain read
    part: part_t;
    zone: zone_t;
    index: word_t;         -- word pair of a drain beat, word of a clear
  end;

  job_t: enum { IDLE, DRAINING, CLEARING };

var
  send: array [part_t] of sender_t;
  ready: array [part_t] of boolean;      -- fl_ready, the registered grant
  owner: part_t;                         -- granted flush, undefined when none
  pulses_left: 0..BEATS-1;
  busy: 0..WORDS-1;                      -- cycles the granted flush still holds the bank
  link: array [part_t] of beat_reg_t;
  request: beat_reg_t;
  read_stage: word_op_t;                 -- port 1 sampled, data on its way to the read register
  write_stage: word_op_t;                -- read data register, port 0 writes at the next edge
  sequencer: address_t;
  bank_request: address_t;
  job: job_t;
  job_index: job_index_t;
  drain_zone: zone_t;
  closed: array [part_t] of array [zone_t] of boolean;

  -- Reference state
  mem: array [part_t] of array [zone_t] of array [word_t] of value_t;
  flushes: array [part_t] of array [zone_t] of value_t;

-- HELPERS

procedure clear_beat(var r: beat_reg_t);
begin
  r.valid := false;
  undefine r.part;
  undefine r.zone;
  undefine r.kind;
  undefine r.beat;
  undefine r.half;
end;

procedure clear_op(var r: word_op_t);
begin
  r.valid := false;
  undefine r.part;
  undefine r.zone;
  undefine r.word;
  undefine r.value;
end;

procedure clear_address(var r: address_t);
begin
  r.valid := false;
  undefine r.zeroes;
  undefine r.part;
  undefine r.zone;
  undefine r.index;
end;

function choice_zone(c: choice_t): zone_t;
begin
  return (c - 1) / 3;
end;

function choice_kind(c: choice_t): flush_kind_t;
begin
  if (c - 1) % 3 = 0 then
    return NORMAL;
  elsif (c - 1) % 3 = 1 then
    return FINAL;
  end;
  return EMPTY;
end;

-- One non-final flush at most, and a lone empty beat only for a zone without
-- flushes. A new flush may follow the last transfer of the one before at once.
function may_start(p: part_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  if send[p].valid then
    if !ready[p] | (send[p].kind != EMPTY & send[p].beat != BEATS - 1) then
      return false;
    end;
    if send[p].kind != NORMAL & send[p].zone = choice_zone(c) then
      return false;
    end;
  end;
  return !closed[p][choice_zone(c)]
       & (choice_kind(c) = FINAL | flushes[p][choice_zone(c)] = 0);
end;

function drain_requested(): boolean;
begin
  return job = IDLE & forall p: part_t do closed[p][drain_zone] end;
end;

function pending(o: word_op_t; p: part_t; z: zone_t; w: word_t): boolean;
begin
  return o.valid & o.part = p & o.zone = z & o.word = w;
end;

function write_pending(p: part_t; z: zone_t; w: word_t): boolean;
begin
  return pending(read_stage, p, z, w) | pending(write_stage, p, z, w);
end;

-- The flush ahead of a drain or clear must have left the bank. This is
-- evaluated on the registers loaded at this edge, two edges before the SRAM.
function bank_free_for_sequencer(): boolean;
begin
  if !isundefined(owner) | busy > 0 then
    return false;
  end;
  if exists p: part_t do link[p].valid end then
    return false;
  end;
  if EARLY_DRAIN then
    return !request.valid | request.kind = EMPTY | request.half = 1;
  end;
  return !request.valid & !read_stage.valid & !write_stage.valid;
end;

-- START

startstate "after the bank clear"
begin
  for p: part_t do
    send[p].valid := false;
    undefine send[p].zone;
    undefine send[p].kind;
    undefine send[p].beat;
    ready[p] := false;
    clear_beat(link[p]);
    for z: zone_t do
      closed[p][z] := false;
      flushes[p][z] := 0;
      for w: word_t do
        mem[p][z][w] := 0;
      end;
    end;
  end;
  undefine owner;
  undefine pulses_left;
  busy := 0;
  clear_beat(request);
  clear_op(read_stage);
  clear_op(write_stage);
  clear_address(sequencer);
  clear_address(bank_request);
  job := IDLE;
  undefine job_index;
  drain_zone := 0;
end;

-- CLOCK EDGE

ruleset c0: choice_t; c1: choice_t; pick: part_t; fifo_free: boolean do
  rule "clock edge"
    may_start(0, c0) & may_start(1, c1)
  ==>
  var
    port0: 0..3;
    port1: 0..3;
    transfer: array [part_t] of boolean;
    next_request: beat_reg_t;
    next_read: word_op_t;
    next_address: address_t;
    grant: boolean;
    winner: part_t;
    w: word_t;
  begin

    -- PORT USE AT THIS EDGE
    port0 := 0;
    port1 := 0;
    if request.valid & request.kind != EMPTY then
      port1 := port1 + 1;
      w := request.beat * 2 + request.half;
      assert !write_pending(request.part, request.zone, w) "flush reads a word with a write pending";
      assert !(bank_request.valid & bank_request.zeroes
               & bank_request.part = request.part & bank_request.zone = request.zone
               & bank_request.index = w) "flush reads a word that is cleared at this edge";
    end;
    if write_stage.valid then
      port0 := port0 + 1;
    end;
    if bank_request.valid then
      port0 := port0 + 1;
      alias b: bank_request do
        if b.zeroes then
          assert !write_pending(b.part, b.zone, b.index) "clear of a word with a flush write pending";
        else
          port1 := port1 + 1;
          for h: half_t do
            w := b.index * 2 + h;
            assert !write_pending(b.part, b.zone, w) "drain reads a word with a write pending";
            assert mem[b.part][b.zone][w] = flushes[b.part][b.zone] "drained word misses a flush or holds one twice";
          end;
        end;
      end;
    end;
    assert port0 <= 1 "port 0 used twice at one edge";
    assert port1 <= 1 "port 1 used twice at one edge";

    -- SRAM WRITES
    if write_stage.valid then
      alias o: write_stage do
        assert mem[o.part][o.zone][o.word] = o.value "word changed between its read and its write";
        if o.value < VALUE_MAX then
          mem[o.part][o.zone][o.word] := o.value + 1;
        end;
      end;
    end;
    if bank_request.valid & bank_request.zeroes then
      mem[bank_request.part][bank_request.zone][bank_request.index] := 0;
    end;

    -- FLUSH READ PIPELINE
    clear_op(next_read);
    if request.valid & request.kind != EMPTY then
      next_read.valid := true;
      next_read.part := request.part;
      next_read.zone := request.zone;
      next_read.word := request.beat * 2 + request.half;
      next_read.value := mem[request.part][request.zone][next_read.word];
    end;
    write_stage := read_stage;
    read_stage := next_read;

    -- BANK REQUEST REGISTER
    clear_beat(next_request);
    if request.valid & request.kind != EMPTY & request.half = 0 then
      next_request := request;
      next_request.half := 1;
    else
      for p: part_t do
        if link[p].valid then
          assert !next_request.valid "two link entries at one bank";
          next_request := link[p];
          next_request.half := 0;
        end;
      end;
    end;
    if !(request.valid & request.kind != EMPTY & request.half = 0) then
      for p: part_t do
        clear_beat(link[p]);
      end;
    else
      for p: part_t do
        assert !link[p].valid "link entry overrun";
      end;
    end;
    request := next_request;

    -- FLUSH LINK TRANSFERS
    for p: part_t do
      transfer[p] := send[p].valid & ready[p];
      assert !ready[p] | send[p].valid "grant to a partition without a flush";
      if transfer[p] then
        link[p].valid := true;
        link[p].part := p;
        link[p].zone := send[p].zone;
        link[p].kind := send[p].kind;
        link[p].beat := send[p].beat;
        undefine link[p].half;
        if send[p].kind = EMPTY | send[p].beat = BEATS - 1 then
          if send[p].kind != NORMAL then
            closed[p][send[p].zone] := true;
          end;
          send[p].valid := false;
          undefine send[p].zone;
          undefine send[p].kind;
          undefine send[p].beat;
        else
          send[p].beat := send[p].beat + 1;
        end;
      end;
    end;

    -- ARBITER
    grant := false;
    if isundefined(owner) & busy = 0 & job = IDLE & !drain_requested() then
      for p: part_t do
        if send[p].valid & !transfer[p] & (!grant | p = pick) then
          grant := true;
          winner := p;
        end;
      end;
    end;
    if !isundefined(owner) then
      if transfer[owner] then
        ready[owner] := false;
        if pulses_left = 0 then
          undefine owner;
          undefine pulses_left;
        end;
      elsif !ready[owner] then
        ready[owner] := true;
        pulses_left := pulses_left - 1;
      end;
    end;
    if busy > 0 then
      busy := busy - 1;
    end;
    if grant then
      owner := winner;
      ready[winner] := true;
      if send[winner].kind = EMPTY then
        pulses_left := 0;
        busy := 1;
      else
        pulses_left := BEATS - 1;
        busy := WORDS - 1;
      end;
    end;

    -- PARTITIONS RAISE NEW FLUSHES
    for p: part_t do
      if (p = 0 & c0 != 0) | (p = 1 & c1 != 0) then
        alias c: (p = 0 ? c0 : c1) do
          send[p].valid := true;
          send[p].zone := choice_zone(c);
          send[p].kind := choice_kind(c);
          send[p].beat := 0;
          if choice_kind(c) != EMPTY then
            flushes[p][choice_zone(c)] := flushes[p][choice_zone(c)] + 1;
          end;
        end;
      end;
    end;

    -- SEQUENCER: DRAIN, THEN CLEAR, THEN RELEASE
    bank_request := sequencer;
    clear_address(next_address);
    if job = IDLE then
      if drain_requested() & bank_free_for_sequencer() & fifo_free then
        next_address.valid := true;
        next_address.zeroes := false;
        next_address.part := 0;
        next_address.zone := drain_zone;
        next_address.index := 0;
        job := DRAINING;
        job_index := 1;
      end;
    elsif job = DRAINING then
      if fifo_free then
        next_address.valid := true;
        next_address.zeroes := false;
        next_address.part := job_index / BEATS;
        next_address.zone := drain_zone;
        next_address.index := job_index % BEATS;
        if job_index = PARTS * BEATS - 1 then
          job := CLEARING;
          job_index := 0;
        else
          job_index := job_index + 1;
        end;
      end;
    else
      next_address.valid := true;
      next_address.zeroes := true;
      next_address.part := job_index / WORDS;
      next_address.zone := drain_zone;
      next_address.index := job_index % WORDS;
      if job_index = PARTS * WORDS - 1 then
        for p: part_t do
          closed[p][drain_zone] := false;
          flushes[p][drain_zone] := 0;
        end;
        drain_zone := (drain_zone + 1) % ZONES;
        job := IDLE;
        undefine job_index;
      else
        job_index := job_index + 1;
      end;
    end;
    sequencer := next_address;
  end;
end;

-- PROPERTIES

invariant "no flush of a zone between its final flush and its release"
  forall p: part_t do
    !send[p].valid | !closed[p][send[p].zone]
  end;

liveness "the bank keeps draining"
  job = DRAINING;
