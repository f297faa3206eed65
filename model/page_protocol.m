-- ============================================================================
-- page_protocol.m   Page messages between cache, scheduler and channels
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LPA_COUNT       : 2;
  TAG_COUNT       : 3;
  UNIT_COUNT      : 2;
  DIE_COUNT       : 2;
  WRITE_BUDGET    : 1;
  WBN_COUNT       : 4;
  PAGES_PER_BLOCK : 2;
  BLOCK_COUNT     : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lpa_t   : scalarset(LPA_COUNT);
  tag_t   : scalarset(TAG_COUNT);
  unit_t  : scalarset(UNIT_COUNT);
  die_t   : scalarset(DIE_COUNT);
  plane_t : 0..1;
  wbn_t   : 0..WBN_COUNT-1;
  ver_t   : 0..WRITE_BUDGET;
  block_t : 0..BLOCK_COUNT-1;
  page_t  : 0..PAGES_PER_BLOCK-1;
  cmdid_t : 0..1;

  where_t  : enum { T_FREE, T_INGRESS, T_STAGED, T_GRANTED, T_ANSWER };
  answer_t : enum { A_COMMIT, A_CANCEL, A_AVOID };

  -- one tag of the descriptor table
  tag_r : record
    where     : where_t;
    lpa       : lpa_t;
    wbn       : wbn_t;
    ver       : ver_t;
    avoid     : boolean;
    avoid_die : die_t;
    unit      : unit_t;
    plane     : plane_t;
    drop      : boolean;
    answer    : answer_t;
    die       : die_t;
    noticed   : boolean;
  end;

  unit_state_t : enum { U_FREE, U_OPEN, U_QUEUED, U_XFER };

  unit_r : record
    state : unit_state_t;
    bank  : array [plane_t] of tag_t;
    die   : die_t;
  end;

  die_r : record
    retired : boolean;
    block   : block_t;
    page    : page_t;
    busy    : boolean;
    id      : cmdid_t;
    queue   : unit_t;
  end;

  command_r : record
    valid : boolean;
    mask  : array [plane_t] of boolean;
    block : block_t;
    page  : page_t;
    id    : cmdid_t;
  end;

  status_r : record
    valid : boolean;
    fail  : boolean;
    id    : cmdid_t;
  end;

  sequencer_state_t : enum { S_IDLE, S_PROGRAM };

  sequencer_r : record
    state : sequencer_state_t;
    block : block_t;
    page  : page_t;
    id    : cmdid_t;
  end;

  nand_block_r : record
    bad     : boolean;
    written : array [page_t] of boolean;
  end;

  copy_r : record
    ver       : ver_t;
    resend    : boolean;
    avoid_die : die_t;
  end;

  line_r : record
    ver      : ver_t;
    dirty    : boolean;
    next_wbn : 0..WBN_COUNT;
    copy     : array [wbn_t] of copy_r;
    notice   : boolean;
    map_wbn  : wbn_t;
    map_ver  : ver_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tag         : array [tag_t] of tag_r;
  unit        : array [unit_t] of unit_r;
  die         : array [die_t] of die_r;
  command     : array [die_t] of command_r;
  status      : array [die_t] of status_r;
  sequencer   : array [die_t] of sequencer_r;
  nand        : array [die_t] of array [block_t] of nand_block_r;
  line        : array [lpa_t] of line_r;
  writes_left : 0..WRITE_BUDGET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure free_tag(t : tag_t);
begin
  undefine tag[t];
  tag[t].where := T_FREE;
end;

procedure free_unit(u : unit_t);
begin
  undefine unit[u];
  unit[u].state := U_FREE;
end;

function bank_empty(u : unit_t; p : plane_t) : boolean;
begin
  return isundefined(unit[u].bank[p]);
end;

function copy_held(x : lpa_t; w : wbn_t) : boolean;
begin
  return !isundefined(line[x].copy[w].ver);
end;

function ingress_busy() : boolean;
begin
  return exists t : tag_t do tag[t].where = T_INGRESS end;
end;

function ingress_count() : 0..TAG_COUNT;
var n : 0..TAG_COUNT;
begin
  n := 0;
  for t : tag_t do
    if tag[t].where = T_INGRESS then n := n + 1; endif;
  end;
  return n;
end;

function free_tag_exists() : boolean;
begin
  return exists t : tag_t do tag[t].where = T_FREE end;
end;

-- A page goes to the free bank of an open unit first, else to plane 0 of a
-- free unit.
function open_bank_exists() : boolean;
begin
  return exists u : unit_t do
           exists p : plane_t do
             unit[u].state = U_OPEN & bank_empty(u, p)
           end
         end;
end;

function target_ok(u : unit_t; p : plane_t) : boolean;
begin
  if unit[u].state = U_OPEN then
    return bank_empty(u, p);
  elsif unit[u].state = U_FREE then
    return p = 0 & !open_bank_exists();
  else
    return false;
  endif;
end;

function excluded(u : unit_t; d : die_t) : boolean;
begin
  return exists p : plane_t do
           !bank_empty(u, p) &
           tag[unit[u].bank[p]].avoid &
           tag[unit[u].bank[p]].avoid_die = d
         end;
end;

function eligible(u : unit_t; d : die_t) : boolean;
begin
  return !die[d].retired & isundefined(die[d].queue) & !excluded(u, d);
end;

function no_die_left(u : unit_t) : boolean;
begin
  return forall d : die_t do die[d].retired | excluded(u, d) end;
end;

function staged_count(u : unit_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for p : plane_t do
    if !bank_empty(u, p) then
      if tag[unit[u].bank[p]].where = T_STAGED then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function close_ready(u : unit_t) : boolean;
begin
  if unit[u].state != U_OPEN then return false; endif;
  if staged_count(u) = 2 then return true; endif;
  return staged_count(u) = 1 &
         (bank_empty(u, 0) | bank_empty(u, 1)) &
         !ingress_busy();
end;

function engine_busy(d : die_t) : boolean;
begin
  return exists u : unit_t do unit[u].state = U_XFER & unit[u].die = d end;
end;

-- ----------------------------------------------------------------------------
-- Cancel by notice
-- ----------------------------------------------------------------------------

-- The pages that a notice must cancel: every page of the LPA that the block
-- holds and has not granted.
procedure mark_noticed(x : lpa_t);
begin
  for t : tag_t do
    if (tag[t].where = T_INGRESS | tag[t].where = T_STAGED) then
      if tag[t].lpa = x then tag[t].noticed := true; endif;
    endif;
  end;
end;

procedure cancel_matching(x : lpa_t);
var u : unit_t;
begin
  for t : tag_t do
    if tag[t].where = T_INGRESS then
      if tag[t].lpa = x then tag[t].drop := true; endif;
    elsif tag[t].where = T_STAGED then
      if tag[t].lpa = x then
        u := tag[t].unit;
        undefine unit[u].bank[tag[t].plane];
        if unit[u].state = U_OPEN & bank_empty(u, 0) & bank_empty(u, 1) then
          free_unit(u);
        endif;
        tag[t].where  := T_ANSWER;
        tag[t].answer := A_CANCEL;
        undefine tag[t].unit;
        undefine tag[t].plane;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Die retire
-- ----------------------------------------------------------------------------

procedure retire_die(d : die_t);
var u : unit_t;
begin
  die[d].retired := true;
  undefine die[d].block;
  undefine die[d].page;
  if !isundefined(die[d].queue) then
    u := die[d].queue;
    for p : plane_t do
      if !bank_empty(u, p) then
        alias t : tag[unit[u].bank[p]] do
          t.where  := T_ANSWER;
          t.answer := A_AVOID;
          t.die    := d;
          undefine t.unit;
          undefine t.plane;
        end;
      endif;
    end;
    free_unit(u);
    undefine die[d].queue;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "both LPAs dirty"
begin
  for t : tag_t do free_tag(t); end;
  for u : unit_t do free_unit(u); end;
  for d : die_t do
    undefine die[d];
    die[d].retired := false;
    die[d].block   := 0;
    die[d].page    := 0;
    die[d].busy    := false;
    die[d].id      := 1;
    undefine command[d];
    command[d].valid := false;
    undefine status[d];
    status[d].valid := false;
    undefine sequencer[d];
    sequencer[d].state := S_IDLE;
    for b : block_t do
      nand[d][b].bad := false;
      for g : page_t do nand[d][b].written[g] := false; end;
    end;
  end;
  for x : lpa_t do
    undefine line[x];
    line[x].ver      := 0;
    line[x].dirty    := true;
    line[x].next_wbn := 0;
    line[x].notice   := false;
  end;
  writes_left := WRITE_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Cache
-- ----------------------------------------------------------------------------

ruleset x : lpa_t do

  rule "cache writes a line"
    writes_left > 0 & line[x].ver < WRITE_BUDGET
  ==>
  begin
    line[x].ver   := line[x].ver + 1;
    line[x].dirty := true;
    if exists w : wbn_t do copy_held(x, w) end then
      line[x].notice := true;
    endif;
    writes_left := writes_left - 1;
  end;

  ruleset t : tag_t; u : unit_t; p : plane_t do

    rule "cache sends a write-back"
      line[x].dirty & line[x].next_wbn < WBN_COUNT &
      tag[t].where = T_FREE & target_ok(u, p) & ingress_count() < 2
    ==>
    var w : wbn_t;
    begin
      w := line[x].next_wbn;
      line[x].next_wbn    := line[x].next_wbn + 1;
      line[x].dirty       := false;
      line[x].copy[w].ver := line[x].ver;
      line[x].copy[w].resend := false;

      tag[t].where   := T_INGRESS;
      tag[t].lpa     := x;
      tag[t].wbn     := w;
      tag[t].ver     := line[x].ver;
      tag[t].avoid   := false;
      tag[t].unit    := u;
      tag[t].plane   := p;
      tag[t].drop    := false;
      tag[t].noticed := false;
      unit[u].state    := U_OPEN;
      unit[u].bank[p]  := t;
    end;

    ruleset w : wbn_t do
      rule "cache re-sends a refetched page"
        copy_held(x, w) & line[x].copy[w].resend &
        tag[t].where = T_FREE & target_ok(u, p) & ingress_count() < 2
      ==>
      begin
        line[x].copy[w].resend := false;

        tag[t].where     := T_INGRESS;
        tag[t].lpa       := x;
        tag[t].wbn       := w;
        tag[t].ver       := line[x].copy[w].ver;
        tag[t].avoid     := true;
        tag[t].avoid_die := line[x].copy[w].avoid_die;
        tag[t].unit      := u;
        tag[t].plane     := p;
        tag[t].drop      := false;
        tag[t].noticed   := false;
        unit[u].state    := U_OPEN;
        unit[u].bank[p]  := t;
      end;
    end;

  end;

  rule "notice is compared"
    line[x].notice
  ==>
  begin
    mark_noticed(x);
    cancel_matching(x);
    line[x].notice := false;
  end;

end;

ruleset t : tag_t do

  rule "cache takes a commit"
    tag[t].where = T_ANSWER & tag[t].answer = A_COMMIT
  ==>
  begin
    alias x : tag[t].lpa; w : tag[t].wbn do
      if !copy_held(x, w) then error "commit for a page the cache does not hold"; endif;
      if isundefined(line[x].map_wbn) then
        line[x].map_wbn := w;
        line[x].map_ver := tag[t].ver;
      elsif w > line[x].map_wbn then
        line[x].map_wbn := w;
        line[x].map_ver := tag[t].ver;
      endif;
      if line[x].copy[w].resend then error "commit for a page waiting to be re-sent"; endif;
      undefine line[x].copy[w];
    end;
    free_tag(t);
  end;

  rule "cache takes a refetch"
    tag[t].where = T_ANSWER & tag[t].answer != A_COMMIT
  ==>
  begin
    alias x : tag[t].lpa; w : tag[t].wbn do
      if !copy_held(x, w) then error "refetch for a page the cache does not hold"; endif;
      if line[x].copy[w].resend then error "second refetch for one write-back"; endif;
      if tag[t].answer = A_CANCEL then
        undefine line[x].copy[w];
        -- only the newest write-back number needs sending again
        if w = line[x].next_wbn - 1 then line[x].dirty := true; endif;
      else
        line[x].copy[w].resend    := true;
        line[x].copy[w].avoid_die := tag[t].die;
      endif;
    end;
    free_tag(t);
  end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

  rule "page ends in the ingress"
    tag[t].where = T_INGRESS
  ==>
  var u : unit_t;
  begin
    u := tag[t].unit;
    if tag[t].drop then
      undefine unit[u].bank[tag[t].plane];
      if bank_empty(u, 0) & bank_empty(u, 1) then free_unit(u); endif;
      tag[t].where  := T_ANSWER;
      tag[t].answer := A_CANCEL;
      undefine tag[t].unit;
      undefine tag[t].plane;
      undefine tag[t].drop;
    else
      tag[t].where := T_STAGED;
      undefine tag[t].drop;
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Unit close and die pick
-- ----------------------------------------------------------------------------

ruleset u : unit_t; d : die_t do

  rule "unit closes and takes a die"
    close_ready(u) & eligible(u, d)
  ==>
  begin
    unit[u].state := U_QUEUED;
    unit[u].die   := d;
    die[d].queue  := u;
  end;

end;

-- ----------------------------------------------------------------------------
-- Channel engine
-- ----------------------------------------------------------------------------

ruleset d : die_t do

  rule "engine reads the first word and the unit is granted"
    !isundefined(die[d].queue) & !die[d].busy & !engine_busy(d) & !command[d].valid
  ==>
  var u : unit_t;
      none : boolean;
  begin
    u := die[d].queue;
    undefine die[d].queue;
    none := bank_empty(u, 0) & bank_empty(u, 1);
    if none then
      free_unit(u);
    else
      unit[u].state := U_XFER;
      for p : plane_t do
        command[d].mask[p] := !bank_empty(u, p);
        if !bank_empty(u, p) then
          alias g : tag[unit[u].bank[p]] do
            if g.noticed then error "a page that a notice canceled is granted"; endif;
            if g.avoid then
              if g.avoid_die = d then error "a re-sent page is granted on the die it avoids"; endif;
            endif;
            g.where := T_GRANTED;
            g.die   := d;
            undefine g.unit;
            undefine g.plane;
          end;
        endif;
      end;
      command[d].valid := true;
      command[d].block := die[d].block;
      command[d].page  := die[d].page;
      die[d].id        := 1 - die[d].id;
      command[d].id    := die[d].id;
      die[d].busy      := true;
    endif;
  end;

-- ----------------------------------------------------------------------------
-- Channel sequencer and NAND
-- ----------------------------------------------------------------------------

  rule "sequencer takes a command"
    command[d].valid
  ==>
  begin
    if sequencer[d].state != S_IDLE then error "command for a die that is programming"; endif;
    alias c : command[d]; n : nand[d][command[d].block] do
      if n.bad then error "program into a retired block"; endif;
      for g : page_t do
        if g >= c.page & n.written[g] then error "page programmed twice or out of order"; endif;
      end;
      sequencer[d].state := S_PROGRAM;
      sequencer[d].block := c.block;
      sequencer[d].page  := c.page;
      sequencer[d].id    := c.id;
    end;
    undefine command[d];
    command[d].valid := false;

    -- the unit's data follows its command, and its banks are free after the last read
    for u : unit_t do
      if unit[u].state = U_XFER then
        if unit[u].die = d then free_unit(u); endif;
      endif;
    end;
  end;

  ruleset fail : boolean do
    rule "die returns program status"
      sequencer[d].state = S_PROGRAM & !status[d].valid
    ==>
    begin
      if fail then
        nand[d][sequencer[d].block].bad := true;
      else
        nand[d][sequencer[d].block].written[sequencer[d].page] := true;
      endif;
      status[d].valid := true;
      status[d].fail  := fail;
      status[d].id    := sequencer[d].id;
      undefine sequencer[d];
      sequencer[d].state := S_IDLE;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Status unit
-- ----------------------------------------------------------------------------

  rule "status unit takes program status"
    status[d].valid
  ==>
  var next_block : 0..BLOCK_COUNT;
  begin
    if !die[d].busy then error "status for a die with nothing outstanding"; endif;
    if status[d].id != die[d].id then error "status with a wrong command id"; endif;
    for t : tag_t do
      if tag[t].where = T_GRANTED then
        if tag[t].die = d then
          tag[t].where  := T_ANSWER;
          tag[t].answer := status[d].fail ? A_AVOID : A_COMMIT;
        endif;
      endif;
    end;
    die[d].busy := false;

    next_block := die[d].block;
    if status[d].fail then
      next_block := next_block + 1;
      die[d].page := 0;
    elsif die[d].page = PAGES_PER_BLOCK - 1 then
      next_block := next_block + 1;
      die[d].page := 0;
    else
      die[d].page := die[d].page + 1;
    endif;
    if next_block = BLOCK_COUNT then
      retire_die(d);
    else
      die[d].block := next_block;
    endif;

    undefine status[d];
    status[d].valid := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- End states
-- ----------------------------------------------------------------------------

function all_answered() : boolean;
begin
  return (forall t : tag_t do tag[t].where = T_FREE end) &
         (forall x : lpa_t do
            !line[x].dirty & !line[x].notice &
            forall w : wbn_t do !copy_held(x, w) end
          end);
end;

-- No die is left for a unit when its pages avoid every die that is not
-- retired. Such a unit waits for firmware, and the rest of the block drains.
function only_dieless_units_wait() : boolean;
begin
  return (forall t : tag_t do
            tag[t].where = T_FREE |
            (tag[t].where = T_STAGED &
             unit[tag[t].unit].state = U_OPEN & no_die_left(tag[t].unit))
          end) &
         (forall x : lpa_t do
            !line[x].notice &
            ((!line[x].dirty & forall w : wbn_t do
                                 !copy_held(x, w) | !line[x].copy[w].resend
                               end) |
             !free_tag_exists() |
             !exists u : unit_t do exists p : plane_t do target_ok(u, p) end end)
          end) &
         (forall d : die_t do !die[d].busy end);
end;

rule "block is drained"
  all_answered() | only_dieless_units_wait()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "the cache holds every page that the block holds"
  forall t : tag_t do
    tag[t].where = T_FREE | copy_held(tag[t].lpa, tag[t].wbn)
  end;

invariant "one tag for each write-back"
  forall t : tag_t do forall s : tag_t do
    t = s | tag[t].where = T_FREE | tag[s].where = T_FREE |
    tag[t].lpa != tag[s].lpa | tag[t].wbn != tag[s].wbn
  end end;

invariant "a re-sent copy is not also in the block"
  forall t : tag_t do
    tag[t].where = T_FREE | !line[tag[t].lpa].copy[tag[t].wbn].resend
  end;

invariant "the newest write-back wins by number"
  forall x : lpa_t do
    line[x].dirty | line[x].notice |
    (exists w : wbn_t do copy_held(x, w) end) |
    line[x].map_ver = line[x].ver
  end;

invariant "a unit in a queue is its die's"
  forall d : die_t do
    isundefined(die[d].queue) |
    (unit[die[d].queue].state = U_QUEUED & unit[die[d].queue].die = d)
  end;

invariant "a retired die has nothing queued"
  forall d : die_t do !die[d].retired | isundefined(die[d].queue) end;

liveness "every page is answered or waits for a die"
  all_answered() | only_dieless_units_wait();

-- ----------------------------------------------------------------------------
-- Cases reached
-- ----------------------------------------------------------------------------

cover "every tag is in use"
  forall t : tag_t do tag[t].where != T_FREE end;

cover "two write-backs of one LPA are in the block"
  exists t : tag_t do exists s : tag_t do
    t != s & tag[t].where != T_FREE & tag[s].where != T_FREE & tag[t].lpa = tag[s].lpa
  end end;

cover "a page is dropped in the ingress"
  exists t : tag_t do tag[t].where = T_INGRESS & tag[t].drop end;

cover "a notice meets a granted page"
  exists t : tag_t do tag[t].where = T_GRANTED & line[tag[t].lpa].notice end;

cover "a re-sent page is staged"
  exists t : tag_t do tag[t].where = T_STAGED & tag[t].avoid end;

cover "a one-page unit is queued"
  exists u : unit_t do
    unit[u].state = U_QUEUED & (bank_empty(u, 0) | bank_empty(u, 1))
  end;

cover "a queued unit has lost both pages"
  exists u : unit_t do unit[u].state = U_QUEUED & bank_empty(u, 0) & bank_empty(u, 1) end;

cover "a die is retired with a unit queued"
  exists d : die_t do
    sequencer[d].state = S_PROGRAM & die[d].block = BLOCK_COUNT - 1 & !isundefined(die[d].queue)
  end;

cover "a unit has no die left"
  exists u : unit_t do unit[u].state = U_OPEN & staged_count(u) > 0 & no_die_left(u) end;

cover "three refetches wait"
  forall t : tag_t do tag[t].where = T_ANSWER & tag[t].answer != A_COMMIT end;
