-- ZONE PROTOCOL: LANES, SLOTS, FLUSH LINK, BANKS AND FRAME SEQUENCER

const
  PARTS: 1;
  ZONES: 4;                -- zones per quadrant
  BANKS: 2;                -- zone z lives in bank z mod BANKS
  LIMIT: 1;                -- photons a slot may hold before a copy, stands for 2,047
  LANE_PHOTONS: 1;         -- most photons one lane sends in one zone
  RECORD_MAX: 3;

  -- Known faults, all false for the real protocol
  SKIP_ZONE: false;        -- a lane may skip a zone in which it has no photon
  EARLY_DRAIN: false;      -- drain and clear start before a flush's write lands

type
  part_t: 0..PARTS-1;
  lane_t: 0..1;
  zone_t: 0..ZONES-1;
  slot_t: 0..1;
  bank_t: 0..BANKS-1;
  count_t: 0..LIMIT;
  record_count_t: 0..RECORD_MAX;
  photons_t: 0..LANE_PHOTONS;
  parity_t: 0..1;

  word_kind_t: enum { PHOTON, PHOTON_LAST, MARKER_LAST };

  tdc_t: record            -- sender side of one lane
    zone: zone_t;
    frame: parity_t;
    photons: photons_t;    -- photons sent in this zone
    offer: boolean;        -- ev_valid
    kind: word_kind_t;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSED };

  slot_rec_t: record
    state: slot_state_t;
    zone: zone_t;
    count: count_t;
    ended: array [lane_t] of boolean;
    foreign: boolean;      -- holds a photon of another zone or frame
  end;

  staging_state_t: enum { EMPTY, REQUEST, GRANTED };

  staging_rec_t: record
    state: staging_state_t;
    zone: zone_t;
    count: count_t;
    foreign: boolean;
    final: boolean;
  end;

  partition_t: record
    position: array [lane_t] of zone_t;
    slot: array [slot_t] of slot_rec_t;
    staging: staging_rec_t;
    armed: array [zone_t] of boolean;
  end;

  bank_rec_t: record
    owner: part_t;         -- granted flush, undefined when none
    writing: boolean;      -- a transferred flush whose writes have not landed
    write_part: part_t;
    write_zone: zone_t;
    write_count: count_t;
    write_foreign: boolean;
    draining: boolean;
    clear_pending: boolean;
    clear_zone: zone_t;
  end;

  stored_t: record
    count: record_count_t;
    foreign: boolean;
  end;

  sequencer_phase_t: enum { BOOT_CLEAR, ARMING, RUN };

var
  tdc: array [part_t] of array [lane_t] of tdc_t;
  quad: array [part_t] of partition_t;
  bank: array [bank_t] of bank_rec_t;
  sram: array [part_t] of array [zone_t] of stored_t;
  closed: array [part_t] of array [zone_t] of boolean;
  release: array [part_t] of array [zone_t] of boolean;
  phase: sequencer_phase_t;
  arm_next: zone_t;
  drain_zone: zone_t;
  drain_part: part_t;      -- next record of the zone in drain, undefined when idle
  enable: boolean;
  readout_held: boolean;
  resets_left: 0..1;

  -- Reference counts
  sent: array [part_t] of array [zone_t] of record_count_t;
  zone_frame: array [zone_t] of parity_t;

-- HELPERS

function add_saturated(a: record_count_t; b: record_count_t): record_count_t;
begin
  if a + b > RECORD_MAX then
    return RECORD_MAX;
  end;
  return a + b;
end;

function next_zone(z: zone_t): zone_t;
begin
  return (z + 1) % ZONES;
end;

function drain_requested(b: bank_t): boolean;
begin
  return isundefined(drain_part)
       & drain_zone % BANKS = b
       & forall p: part_t do closed[p][drain_zone] end;
end;

function bank_write_idle(b: bank_t): boolean;
begin
  return EARLY_DRAIN | !bank[b].writing;
end;

procedure free_slot(var s: slot_rec_t);
begin
  s.state := FREE;
  undefine s.zone;
  undefine s.count;
  undefine s.ended;
  undefine s.foreign;
end;

procedure empty_staging(var g: staging_rec_t);
begin
  g.state := EMPTY;
  undefine g.zone;
  undefine g.count;
  undefine g.foreign;
  undefine g.final;
end;

procedure stage(var g: staging_rec_t; var s: slot_rec_t; final: boolean);
begin
  g.state := REQUEST;
  g.zone := s.zone;
  g.count := s.count;
  g.foreign := s.foreign;
  g.final := final;
end;

procedure reset_block();
begin
  for p: part_t do
    for l: lane_t do
      tdc[p][l].zone := 0;
      tdc[p][l].frame := 0;
      tdc[p][l].photons := 0;
      tdc[p][l].offer := false;
      undefine tdc[p][l].kind;
      quad[p].position[l] := 0;
    end;
    for s: slot_t do
      free_slot(quad[p].slot[s]);
    end;
    empty_staging(quad[p].staging);
    for z: zone_t do
      quad[p].armed[z] := false;
      closed[p][z] := false;
      release[p][z] := false;
      sent[p][z] := 0;
    end;
  end;
  for b: bank_t do
    undefine bank[b].owner;
    bank[b].writing := false;
    undefine bank[b].write_part;
    undefine bank[b].write_zone;
    undefine bank[b].write_count;
    undefine bank[b].write_foreign;
    bank[b].draining := false;
    bank[b].clear_pending := false;
    undefine bank[b].clear_zone;
  end;
  for z: zone_t do
    zone_frame[z] := 0;
  end;
  phase := BOOT_CLEAR;
  arm_next := 0;
  drain_zone := 0;
  undefine drain_part;
  enable := false;
end;

-- START

startstate "power on"
begin
  reset_block();
  for p: part_t do
    for z: zone_t do
      sram[p][z].count := 0;
      sram[p][z].foreign := false;
    end;
  end;
  readout_held := false;
  resets_left := 1;
end;

-- TDC LANES

ruleset p: part_t; l: lane_t; kind: word_kind_t do
  rule "lane offers a word"
    !tdc[p][l].offer
    & (kind != PHOTON | tdc[p][l].photons + 1 < LANE_PHOTONS)
    & (kind != PHOTON_LAST | tdc[p][l].photons < LANE_PHOTONS)
    & (kind != MARKER_LAST | tdc[p][l].photons = 0)
  ==>
  begin
    tdc[p][l].offer := true;
    tdc[p][l].kind := kind;
  end;
end;

ruleset p: part_t; l: lane_t do
  rule "lane skips a zone without photons"
    SKIP_ZONE
    & !tdc[p][l].offer
    & tdc[p][l].photons = 0
    & tdc[p][l].zone < ZONES - 1
  ==>
  begin
    tdc[p][l].zone := tdc[p][l].zone + 1;
  end;
end;

-- PARTITION ISSUE

ruleset p: part_t; l: lane_t do
  rule "partition takes a lane word"
    tdc[p][l].offer
  ==>
  var
    z: zone_t;
    photon: boolean;
    last: boolean;
    take: boolean;
  begin
    z := quad[p].position[l];
    photon := tdc[p][l].kind != MARKER_LAST;
    last := tdc[p][l].kind != PHOTON;
    alias s: quad[p].slot[z % 2]; g: quad[p].staging; t: tdc[p][l] do

      -- Open, wait or take
      take := false;
      if s.state = FREE then
        if quad[p].armed[z] then
          s.state := OPEN;
          s.zone := z;
          s.count := 0;
          s.ended[0] := false;
          s.ended[1] := false;
          s.foreign := false;
          take := true;
        end;
      elsif s.state = OPEN & s.zone = z then
        take := true;
      end;

      -- Photon limit copy
      if take & photon & s.count = LIMIT then
        if g.state = EMPTY then
          stage(g, s, false);
          s.count := 0;
          s.foreign := false;
        else
          take := false;
        end;
      end;

      if take then
        assert !s.ended[l] "word counted into a zone that its lane has ended";
        if photon then
          s.count := s.count + 1;
          if t.zone != z | t.frame != zone_frame[z] then
            s.foreign := true;
          end;
          sent[p][t.zone] := add_saturated(sent[p][t.zone], 1);
        end;

        t.offer := false;
        undefine t.kind;
        if last then
          s.ended[l] := true;
          quad[p].position[l] := next_zone(z);
          t.photons := 0;
          if t.zone = ZONES - 1 then
            t.frame := 1 - t.frame;
          end;
          t.zone := next_zone(t.zone);
        else
          t.photons := t.photons + 1;
        end;

        -- Close for the frame
        if s.ended[0] & s.ended[1] then
          quad[p].armed[z] := false;
          if g.state = EMPTY then
            stage(g, s, true);
            free_slot(s);
          else
            s.state := CLOSED;
          end;
        end;
      end;
    end;
  end;
end;

ruleset p: part_t; i: slot_t do
  rule "closed slot moves to the staging register"
    quad[p].slot[i].state = CLOSED & quad[p].staging.state = EMPTY
  ==>
  begin
    stage(quad[p].staging, quad[p].slot[i], true);
    free_slot(quad[p].slot[i]);
  end;
end;

-- BANK ARBITER AND FLUSH LINK

ruleset p: part_t; b: bank_t do
  rule "bank grants a flush"
    quad[p].staging.state = REQUEST
    & quad[p].staging.zone % BANKS = b
    & isundefined(bank[b].owner)
    & !bank[b].writing
    & !bank[b].draining
    & !bank[b].clear_pending
    & !drain_requested(b)
  ==>
  begin
    bank[b].owner := p;
    quad[p].staging.state := GRANTED;
  end;
end;

ruleset b: bank_t do
  rule "flush beats transfer"
    !isundefined(bank[b].owner)
  ==>
  var
    p: part_t;
    z: zone_t;
  begin
    p := bank[b].owner;
    alias g: quad[p].staging do
      z := g.zone;
      assert g.state = GRANTED "transfer without a granted flush";
      assert !closed[p][z] "flush of a zone after its final flush";
      assert !(bank[b].draining & drain_zone = z) "flush of a zone in drain";
      assert !(bank[b].clear_pending & bank[b].clear_zone = z) "flush of a zone waiting for its clear";

      bank[b].writing := true;
      bank[b].write_part := p;
      bank[b].write_zone := z;
      bank[b].write_count := g.count;
      bank[b].write_foreign := g.foreign;
      if g.final then
        closed[p][z] := true;
      end;
      empty_staging(g);
    end;
    undefine bank[b].owner;
  end;
end;

ruleset b: bank_t do
  rule "flush writes land"
    bank[b].writing
  ==>
  begin
    alias r: sram[bank[b].write_part][bank[b].write_zone] do
      r.count := add_saturated(r.count, bank[b].write_count);
      r.foreign := r.foreign | bank[b].write_foreign;
    end;
    bank[b].writing := false;
    undefine bank[b].write_part;
    undefine bank[b].write_zone;
    undefine bank[b].write_count;
    undefine bank[b].write_foreign;
  end;
end;

-- FRAME SEQUENCER

rule "bank clear after reset"
  phase = BOOT_CLEAR
==>
begin
  for p: part_t do
    for z: zone_t do
      sram[p][z].count := 0;
      sram[p][z].foreign := false;
    end;
  end;
  phase := ARMING;
end;

rule "sequencer arms the next zone"
  phase = ARMING & enable
==>
begin
  for p: part_t do
    assert !quad[p].armed[arm_next] "arming an armed zone";
    quad[p].armed[arm_next] := true;
  end;
  if arm_next = ZONES - 1 then
    phase := RUN;
    undefine arm_next;
  else
    arm_next := arm_next + 1;
  end;
end;

ruleset b: bank_t do
  rule "drain starts"
    drain_requested(b)
    & isundefined(bank[b].owner)
    & bank_write_idle(b)
    & !bank[b].clear_pending
  ==>
  begin
    bank[b].draining := true;
    drain_part := 0;
  end;
end;

rule "drain reads a record"
  !isundefined(drain_part) & !readout_held
==>
var
  z: zone_t;
  b: bank_t;
begin
  z := drain_zone;
  b := z % BANKS;
  alias r: sram[drain_part][z] do
    assert bank[b].draining "drain without its bank";
    assert closed[drain_part][z] "drain of a zone that is still open";
    assert !r.foreign "readout holds a photon of another zone or frame";
    assert r.count = sent[drain_part][z] "readout count differs from the photons sent";
  end;
  sent[drain_part][z] := 0;

  if drain_part = PARTS - 1 then
    for p: part_t do
      closed[p][z] := false;
    end;
    zone_frame[z] := 1 - zone_frame[z];
    bank[b].draining := false;
    bank[b].clear_pending := true;
    bank[b].clear_zone := z;
    drain_zone := next_zone(z);
    undefine drain_part;
  else
    drain_part := drain_part + 1;
  end;
end;

ruleset b: bank_t do
  rule "bank clears a drained zone"
    bank[b].clear_pending
    & isundefined(bank[b].owner)
    & bank_write_idle(b)
    & !bank[b].draining
  ==>
  var
    z: zone_t;
  begin
    z := bank[b].clear_zone;
    for p: part_t do
      sram[p][z].count := 0;
      sram[p][z].foreign := false;
      release[p][z] := true;
    end;
    bank[b].clear_pending := false;
    undefine bank[b].clear_zone;
  end;
end;

ruleset p: part_t; z: zone_t do
  rule "release arms the zone"
    release[p][z] & enable
  ==>
  begin
    assert !quad[p].armed[z] "release of an armed zone";
    quad[p].armed[z] := true;
    release[p][z] := false;
  end;
end;

-- REGISTER PORT, READOUT AND RESET

rule "enable set"
  !enable
==>
begin
  enable := true;
end;

rule "enable cleared"
  enable
==>
begin
  enable := false;
end;

-- A hold only matters while a drain issues, so it is set only then.
rule "readout held"
  !readout_held & !isundefined(drain_part)
==>
begin
  readout_held := true;
end;

rule "readout resumes"
  readout_held
==>
begin
  readout_held := false;
end;

rule "reset in mid-traffic"
  resets_left > 0
==>
begin
  reset_block();
  resets_left := resets_left - 1;
end;

-- PROPERTIES

invariant "the two slots of a partition hold adjacent zones"
  forall p: part_t do
    quad[p].slot[0].state = FREE
    | quad[p].slot[1].state = FREE
    | quad[p].slot[0].zone = next_zone(quad[p].slot[1].zone)
    | quad[p].slot[1].zone = next_zone(quad[p].slot[0].zone)
  end;

invariant "an open slot waits for a lane at or before its zone"
  forall p: part_t do
    forall i: slot_t do
      quad[p].slot[i].state != OPEN
      | exists l: lane_t do
          !quad[p].slot[i].ended[l]
          & (quad[p].position[l] = quad[p].slot[i].zone
             | next_zone(quad[p].position[l]) = quad[p].slot[i].zone)
        end
    end
  end;

liveness "the sequencer keeps draining"
  !isundefined(drain_part);
