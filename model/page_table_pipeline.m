-- ============================================================================
-- page_table_pipeline.m   Page-table pipeline, one rule per clock cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LPA_COUNT     : 2;
  UNIT_COUNT    : 2;
  DIE_COUNT     : 2;
  WORDS         : 2;
  IDLE_TIMEOUT  : 2;
  PAGE_BUDGET   : 4;
  NOTICE_BUDGET : 2;

  -- A one-page unit whose other bank holds the reservation closes only in
  -- window cycles, and the port takes no descriptor in the cycle after one.
  CLOSE_WINDOW  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lpa_t   : 0..LPA_COUNT-1;
  unit_t  : 0..UNIT_COUNT-1;
  plane_t : 0..1;
  die_t   : 0..DIE_COUNT-1;
  word_t  : 0..WORDS-1;

  -- avoid: a re-sent page that must not go to die 0
  page_r : record
    lpa   : lpa_t;
    avoid : boolean;
    stale : boolean;
    age   : 0..1;
  end;

  beat_t : enum { K_DESC, K_DATA };

  pin_r : record
    valid : boolean;
    kind  : beat_t;
    page  : page_r;
  end;

  fill_r : record
    valid : boolean;
    page  : page_r;
    drop  : boolean;
    unit  : unit_t;
    plane : plane_t;
    words : 0..WORDS;
  end;

  bank_state_t : enum { B_FREE, B_RESERVED, B_TARGETED, B_FULL };

  bank_r : record
    state : bank_state_t;
    valid : boolean;
    page  : page_r;
    match : boolean;
  end;

  unit_state_t : enum { U_FREE, U_OPEN, U_QUEUED, U_GRANTED };

  unit_r : record
    state : unit_state_t;
    bank  : array [plane_t] of bank_r;
    die   : die_t;
    mask  : array [plane_t] of boolean;
    plane : plane_t;
    word  : word_t;
  end;

  die_state_t : enum { D_IDLE, D_TRANSFER, D_PROGRAM };

  reservation_r : record
    valid : boolean;
    unit  : unit_t;
    plane : plane_t;
  end;

  notice_r : record
    valid : boolean;
    lpa   : lpa_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ready        : boolean;
  frame        : 0..WORDS;
  pin          : pin_r;
  fill         : fill_r;
  reservation  : reservation_r;
  idle_count   : 0..IDLE_TIMEOUT;
  idle_expired : boolean;
  window       : boolean;
  unit         : array [unit_t] of unit_r;
  queue        : array [die_t] of unit_t;
  die          : array [die_t] of die_state_t;
  notice_pin   : notice_r;
  pages_left   : 0..PAGE_BUDGET;
  notices_left : 0..NOTICE_BUDGET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_bank(var entry : bank_r);
begin
  undefine entry;
  entry.state := B_FREE;
  entry.match := false;
end;

procedure clear_unit(u : unit_t);
begin
  undefine unit[u];
  unit[u].state := U_FREE;
  for p : plane_t do clear_bank(unit[u].bank[p]); end;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.valid := false;
end;

function unit_idle(u : unit_t) : boolean;
begin
  return unit[u].bank[0].state = B_FREE & unit[u].bank[1].state = B_FREE;
end;

function held_page(b : bank_r) : boolean;
begin
  return b.state = B_FULL & b.valid;
end;

function full_count(u : unit_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for p : plane_t do
    if held_page(unit[u].bank[p]) then n := n + 1; endif;
  end;
  return n;
end;

function other_reserved(u : unit_t) : boolean;
begin
  return exists p : plane_t do unit[u].bank[p].state = B_RESERVED end;
end;

function other_free(u : unit_t) : boolean;
begin
  return exists p : plane_t do unit[u].bank[p].state = B_FREE end;
end;

function close_ready(u : unit_t) : boolean;
begin
  if unit[u].state != U_OPEN then return false; endif;
  if full_count(u) = 2 then return true; endif;
  if full_count(u) != 1 | !idle_expired then return false; endif;
  return other_free(u) | (other_reserved(u) & (window | !CLOSE_WINDOW));
end;

-- The reservation is at risk when the idle close may take it back.
function reservation_at_risk() : boolean;
begin
  return reservation.valid & full_count(reservation.unit) = 1;
end;

function closing_unit_exists() : boolean;
begin
  return exists u : unit_t do close_ready(u) end;
end;

function closing_unit() : unit_t;
begin
  for u : unit_t do
    if close_ready(u) then return u; endif;
  end;
  error "no unit may close";
end;

function excluded(u : unit_t; d : die_t) : boolean;
begin
  return d = 0 & exists p : plane_t do
                   held_page(unit[u].bank[p]) & unit[u].bank[p].page.avoid
                 end;
end;

function engine_busy(d : die_t) : boolean;
begin
  return exists u : unit_t do unit[u].state = U_GRANTED & unit[u].die = d end;
end;

function unit_matched(u : unit_t) : boolean;
begin
  return exists p : plane_t do unit[u].bank[p].match end;
end;

function grant_ready(d : die_t) : boolean;
begin
  return !isundefined(queue[d]) & die[d] = D_IDLE & !engine_busy(d);
end;

function reservable(u : unit_t; p : plane_t) : boolean;
begin
  if unit[u].bank[p].state != B_FREE then return false; endif;
  if unit[u].state = U_OPEN then return true; endif;
  if unit[u].state != U_FREE | p != 0 then return false; endif;
  return !exists v : unit_t do exists q : plane_t do
           unit[v].state = U_OPEN & unit[v].bank[q].state = B_FREE
         end end;
end;

function all_drained() : boolean;
begin
  return !pin.valid & !fill.valid & frame = 0 & !notice_pin.valid &
         (forall u : unit_t do
            unit[u].state = U_FREE |
            (unit[u].state = U_OPEN & full_count(u) = 0 &
             forall p : plane_t do unit[u].bank[p].state != B_TARGETED end)
          end) &
         (forall d : die_t do die[d] = D_IDLE end);
end;

function in_stage(u : unit_t) : boolean;
begin
  return unit[u].state = U_OPEN | unit[u].state = U_QUEUED;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(send : boolean; lpa : lpa_t; avoid : boolean;
                notice : boolean; notice_lpa : lpa_t;
                status : array [die_t] of boolean; pick : die_t);
var
  granted       : array [die_t] of boolean;
  grant_unit    : array [die_t] of unit_t;
  was_granted   : array [unit_t] of boolean;
  read          : array [unit_t] of array [plane_t] of boolean;
  closing       : boolean;
  close_unit    : unit_t;
  revoked       : boolean;
  fire          : boolean;
  claim         : boolean;
  start         : boolean;
  pop_data      : boolean;
  fill_done     : boolean;
  reserve       : boolean;
  reserve_unit  : unit_t;
  reserve_plane : plane_t;
  at_risk       : boolean;
  idle_reached  : boolean;
  had_reserve   : boolean;
  compare       : boolean;
  pin_match     : boolean;
  fill_match    : boolean;
  bank_match    : array [unit_t] of array [plane_t] of boolean;
  u             : unit_t;
  p             : plane_t;
begin

  -- ---- decisions on the registers of this cycle ----

  for v : unit_t do was_granted[v] := unit[v].state = U_GRANTED; end;

  for d : die_t do
    granted[d] := false;
    if grant_ready(d) then
      if !unit_matched(queue[d]) then
        granted[d]    := true;
        grant_unit[d] := queue[d];
      endif;
    endif;
  end;

  closing := false;
  if closing_unit_exists() then
    close_unit := closing_unit();
    if isundefined(queue[pick]) & !excluded(close_unit, pick) then
      closing := true;
    endif;
  endif;
  revoked := false;
  if closing & reservation.valid then
    revoked := reservation.unit = close_unit;
  endif;

  fire  := send & ready;
  claim := fire & frame = 0;
  start := pin.valid & pin.kind = K_DESC;
  pop_data  := pin.valid & pin.kind = K_DATA;
  fill_done := false;
  if pop_data then
    if !fill.valid then error "a data beat arrives with no page filling"; endif;
    fill_done := fill.words = WORDS - 1;
  endif;

  at_risk      := reservation_at_risk();
  idle_reached := idle_count + 1 >= IDLE_TIMEOUT;
  had_reserve  := reservation.valid;

  reserve := false;
  if !reservation.valid then
    for v : unit_t do
      for q : plane_t do
        if !reserve & reservable(v, q) then
          if !(closing & close_unit = v) then
            reserve       := true;
            reserve_unit  := v;
            reserve_plane := q;
          endif;
        endif;
      end;
    end;
  endif;

  -- compare of the notice in the pin register with every page held and not
  -- granted; a match on a page that moves at this edge moves with it
  compare    := notice_pin.valid;
  pin_match  := false;
  fill_match := false;
  for v : unit_t do for q : plane_t do bank_match[v][q] := false; end; end;
  if compare then
    if start then pin_match := pin.page.lpa = notice_pin.lpa; endif;
    if fill.valid then fill_match := fill.page.lpa = notice_pin.lpa; endif;
    for v : unit_t do
      if in_stage(v) then
        for q : plane_t do
          if held_page(unit[v].bank[q]) then
            bank_match[v][q] := unit[v].bank[q].page.lpa = notice_pin.lpa;
          endif;
        end;
      endif;
    end;
  endif;

  -- ---- ghost: the pages that a notice must cancel ----

  for v : unit_t do
    for q : plane_t do
      alias b : unit[v].bank[q] do
        if held_page(b) & in_stage(v) then
          if b.page.stale then b.page.age := 1; endif;
        endif;
      end;
    end;
  end;
  if fill.valid then
    if fill.page.stale then fill.page.age := 1; endif;
  endif;
  if start then
    if pin.page.stale then pin.page.age := 1; endif;
  endif;

  -- every page held at the start of the cycle and not granted in it
  if compare then
    for v : unit_t do
      for q : plane_t do
        alias b : unit[v].bank[q] do
          if held_page(b) & in_stage(v) then
            if b.page.lpa = notice_pin.lpa & !b.page.stale &
               !exists d : die_t do granted[d] & grant_unit[d] = v end then
              b.page.stale := true;
              b.page.age   := 0;
            endif;
          endif;
        end;
      end;
    end;
    if fill.valid then
      if fill.page.lpa = notice_pin.lpa & !fill.page.stale then
        fill.page.stale := true;
        fill.page.age   := 0;
      endif;
    endif;
    if start then
      if pin.page.lpa = notice_pin.lpa & !pin.page.stale then
        pin.page.stale := true;
        pin.page.age   := 0;
      endif;
    endif;
  endif;

  -- ---- grant and reads ----

  for v : unit_t do for q : plane_t do read[v][q] := false; end; end;

  for d : die_t do
    if granted[d] then
      u := grant_unit[d];
      undefine queue[d];
      for q : plane_t do
        if unit[u].bank[q].state = B_RESERVED | unit[u].bank[q].state = B_TARGETED then
          error "a unit is granted while a page is bound for its bank";
        endif;
        unit[u].mask[q] := held_page(unit[u].bank[q]);
        if unit[u].mask[q] then
          alias g : unit[u].bank[q].page do
            if g.stale then error "a stale page starts transfer"; endif;
            if g.avoid & d = 0 then error "a re-sent page starts transfer on the die it avoids"; endif;
          end;
        endif;
      end;
      if !unit[u].mask[0] & !unit[u].mask[1] then
        clear_unit(u);
      else
        unit[u].state := U_GRANTED;
        unit[u].plane := unit[u].mask[0] ? 0 : 1;
        unit[u].word  := 0;
        die[d] := D_TRANSFER;
      endif;
    endif;
  end;

  -- the first read is in the cycle of the grant, and the last read of a bank
  -- frees it
  for v : unit_t do
    if unit[v].state = U_GRANTED then
      p := unit[v].plane;
      read[v][p] := true;
      if unit[v].word < WORDS - 1 then
        unit[v].word := unit[v].word + 1;
      else
        clear_bank(unit[v].bank[p]);
        if p = 0 & unit[v].mask[1] then
          unit[v].plane := 1;
          unit[v].word  := 0;
        else
          die[unit[v].die] := D_PROGRAM;
          clear_unit(v);
        endif;
      endif;
    endif;
  end;

  -- ---- clear by the registered match ----

  for v : unit_t do
    for q : plane_t do
      if unit[v].bank[q].match then
        unit[v].bank[q].match := false;
        -- a clear never acts on a page granted before this cycle
        if held_page(unit[v].bank[q]) & !was_granted[v] then
          if unit[v].state = U_GRANTED then
            error "cancel and grant act on one page";
          endif;
          if unit[v].state = U_OPEN then
            clear_bank(unit[v].bank[q]);
          else
            unit[v].bank[q].valid := false;
          endif;
        endif;
      endif;
    end;
  end;

  for v : unit_t do
    for q : plane_t do
      if bank_match[v][q] then unit[v].bank[q].match := true; endif;
    end;
  end;

  -- ---- page fill ----

  if pop_data then
    alias b : unit[fill.unit].bank[fill.plane] do
      if b.state != B_TARGETED | unit[fill.unit].state != U_OPEN then
        error "a beat is written into a bank that is not its page's";
      endif;
      if read[fill.unit][fill.plane] then error "a bank is read and written in one cycle"; endif;
      if fill_done then
        if fill.drop | fill_match then
          clear_bank(b);
        else
          b.state := B_FULL;
          b.valid := true;
          b.page  := fill.page;
          b.match := false;
        endif;
        clear_fill();
      else
        fill.words := fill.words + 1;
        if fill_match then fill.drop := true; endif;
      endif;
    end;
  elsif fill.valid then
    if fill_match then fill.drop := true; endif;
  endif;

  -- a page canceled in the ingress frees its bank at its end, and an open
  -- unit left with no page is free again
  for v : unit_t do
    if unit[v].state = U_OPEN & unit_idle(v) then clear_unit(v); endif;
  end;

  -- a descriptor leaves the pin register in the cycle after the pin and
  -- takes the reservation
  if start then
    if !had_reserve then error "a descriptor starts with no reservation"; endif;
    if revoked then error "a descriptor takes a reservation that a close revokes"; endif;
    if fill.valid then error "a descriptor starts while a page fills"; endif;
    fill.valid := true;
    fill.page  := pin.page;
    fill.drop  := pin_match;
    fill.unit  := reservation.unit;
    fill.plane := reservation.plane;
    fill.words := 0;
    unit[reservation.unit].bank[reservation.plane].state := B_TARGETED;
    undefine reservation;
    reservation.valid := false;
  endif;

  -- ---- write-back pin ----

  if fire then
    pin.valid := true;
    if frame = 0 then
      pin.kind        := K_DESC;
      pin.page.lpa    := lpa;
      pin.page.avoid  := avoid;
      pin.page.stale  := false;
      undefine pin.page.age;
      pages_left := pages_left - 1;
      frame := WORDS;
    else
      pin.kind := K_DATA;
      undefine pin.page;
      frame := frame - 1;
    endif;
  else
    undefine pin;
    pin.valid := false;
  endif;

  -- ready is a register: data beats of a page are always taken, and a
  -- descriptor only with a reservation that outlasts this cycle, because a
  -- descriptor taken in the next cycle starts one cycle later
  ready := frame != 0 |
           (had_reserve & !claim & !revoked &
            !(CLOSE_WINDOW & idle_reached & at_risk & !window));

  idle_expired := !fire & idle_reached;
  idle_count   := fire ? 0 : (idle_reached ? IDLE_TIMEOUT : idle_count + 1);
  window       := !window;

  -- ---- unit close and die pick ----

  if closing then
    unit[close_unit].state := U_QUEUED;
    unit[close_unit].die   := pick;
    queue[pick] := close_unit;
    if revoked then
      if unit[close_unit].bank[reservation.plane].state = B_RESERVED then
        clear_bank(unit[close_unit].bank[reservation.plane]);
      endif;
      undefine reservation;
      reservation.valid := false;
    endif;
  endif;

  if reserve then
    if unit[reserve_unit].state = U_FREE then unit[reserve_unit].state := U_OPEN; endif;
    unit[reserve_unit].bank[reserve_plane].state := B_RESERVED;
    reservation.valid := true;
    reservation.unit  := reserve_unit;
    reservation.plane := reserve_plane;
  endif;

  -- ---- program status ----

  for d : die_t do
    if status[d] then die[d] := D_IDLE; endif;
  end;

  -- ---- notice pin register ----

  if notice then
    notice_pin.valid := true;
    notice_pin.lpa   := notice_lpa;
    notices_left     := notices_left - 1;
  else
    undefine notice_pin;
    notice_pin.valid := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  ready := false;
  frame := 0;
  undefine pin;
  pin.valid := false;
  clear_fill();
  undefine reservation;
  reservation.valid := false;
  idle_count   := 0;
  idle_expired := false;
  window       := false;
  for u : unit_t do clear_unit(u); end;
  undefine queue;
  for d : die_t do die[d] := D_IDLE; end;
  undefine notice_pin;
  notice_pin.valid := false;
  pages_left   := PAGE_BUDGET;
  notices_left := NOTICE_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Inputs of a cycle
-- ----------------------------------------------------------------------------

-- Only LPA 1 is ever a re-sent page, which keeps the inputs few.
ruleset send : boolean; lpa : lpa_t; avoid : boolean;
        notice : boolean; notice_lpa : lpa_t;
        status0 : boolean; status1 : boolean; pick : die_t do
  rule "clock"
    (send | (lpa = 0 & !avoid)) &
    (!send | frame = 0 | (lpa = 0 & !avoid)) &
    (!avoid | lpa = 1) &
    (!send | frame > 0 | pages_left > 0) &
    (notice | notice_lpa = 0) &
    (!notice | notices_left > 0) &
    (!status0 | die[0] = D_PROGRAM) &
    (!status1 | die[1] = D_PROGRAM) &
    (pick = 0 | closing_unit_exists())
  ==>
  var status : array [die_t] of boolean;
  begin
    status[0] := status0;
    status[1] := status1;
    cycle(send, lpa, avoid, notice, notice_lpa, status, pick);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a notice cancels its pages within 4 cycles of the pin"
  (forall u : unit_t do forall p : plane_t do
     !held_page(unit[u].bank[p]) | unit[u].state = U_GRANTED |
     !unit[u].bank[p].page.stale | unit[u].bank[p].page.age = 0
   end end) &
  (!fill.valid | fill.drop | !fill.page.stale | fill.page.age = 0);

invariant "the reservation is a bank of an open unit"
  !reservation.valid |
  (unit[reservation.unit].state = U_OPEN &
   unit[reservation.unit].bank[reservation.plane].state = B_RESERVED);

invariant "the page being filled targets a bank of an open unit"
  !fill.valid |
  (unit[fill.unit].state = U_OPEN & unit[fill.unit].bank[fill.plane].state = B_TARGETED);

invariant "every targeted bank has its page filling"
  forall u : unit_t do forall p : plane_t do
    unit[u].bank[p].state != B_TARGETED |
    (fill.valid & fill.unit = u & fill.plane = p)
  end end;

invariant "a queued unit is in its die's queue"
  forall u : unit_t do
    unit[u].state != U_QUEUED | (!isundefined(queue[unit[u].die]) & queue[unit[u].die] = u)
  end;

liveness "every page is granted or canceled"
  all_drained();

-- ----------------------------------------------------------------------------
-- Cases reached
-- ----------------------------------------------------------------------------

cover "a grant is blocked by a registered match"
  exists d : die_t do grant_ready(d) & unit_matched(queue[d]) end;

cover "a one-page unit may close with a reservation on its other bank"
  exists u : unit_t do
    close_ready(u) & full_count(u) = 1 & reservation.valid & reservation.unit = u
  end;

cover "a notice is compared with a descriptor in the pin register"
  notice_pin.valid & pin.valid & pin.kind = K_DESC & pin.page.lpa = notice_pin.lpa;

cover "a notice is compared with the page being filled"
  notice_pin.valid & fill.valid & fill.page.lpa = notice_pin.lpa;

cover "a notice is compared with a queued page"
  notice_pin.valid & exists u : unit_t do exists p : plane_t do
    unit[u].state = U_QUEUED & held_page(unit[u].bank[p]) &
    unit[u].bank[p].page.lpa = notice_pin.lpa
  end end;

cover "a canceled bank of an open unit is filled again"
  exists u : unit_t do
    unit[u].state = U_OPEN & full_count(u) = 1 &
    exists p : plane_t do unit[u].bank[p].state = B_TARGETED end
  end;

cover "a page is dropped in the ingress"
  fill.valid & fill.drop;

cover "both dies transfer"
  die[0] = D_TRANSFER & die[1] = D_TRANSFER;
