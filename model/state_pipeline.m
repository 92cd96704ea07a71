-- ===========================================================================
-- state_pipeline.m : state and counter pipeline, cycle by cycle
-- ===========================================================================
-- Left out: offset and counter values. A copy of a connection's state or
-- counters is only current or stale here, and stream_order.m checks the
-- offsets. Also left out are the offset base, saturation and the clear
-- sweep. The state and counter halves share only the input, so each is run
-- with the other idle. The counter half takes one-beat segments only,
-- because a longer segment differs for it only by idle cycles before its
-- last beat. Its full run uses a short update latency and a reduced queue,
-- and the STRESS run takes the real queue and latency with the traffic that
-- empties the queue slowest.

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------

const
  CONNS             : 3;     -- 0 and 1 share bank 0, 2 is in bank 1
  MAX_BEATS         : 3;
  VERSIONS          : 8;     -- state versions kept apart per connection

  -- state half
  CHECK_STATE       : true;
  INIT_IN_S2        : true;  -- false: init queue as first written
  INIT_DEPTH        : 4;
  VERDICTS          : 2;     -- first segments awaiting a chunk-0 verdict
  INIT_WAIT         : 2;     -- earliest init request after S2

  -- counter half
  CHECK_COUNTERS    : false;
  PER_BANK          : true;  -- false: one register, throttle as first written
  QUEUE_DEPTH       : 6;     -- 16 in the STRESS run
  THROTTLE_ON       : 3;     -- 14 in the STRESS run
  THROTTLE_OFF      : 2;     -- first written only
  THROTTLE_LAG      : 3;     -- beats taken after the throttle count is reached
  UPDATE_DELAY      : 2;     -- cycles from last beat to update queue
  AXI_PATIENCE      : 4;     -- first written only
  STRESS            : false; -- DR-6 traffic on connections 0, 1, 0, ...

type
  conn_t    : 0..CONNS-1;
  bank_t    : 0..1;
  beats_t   : 0..MAX_BEATS;
  input_t   : 0..CONNS*MAX_BEATS+1;   -- idle, next beat, or start
  axi_t     : 0..CONNS;               -- CONNS means no request
  verdict_t : 0..VERDICTS+1;
  init_t    : 0..INIT_DEPTH;
  queue_t   : 0..QUEUE_DEPTH;
  delay_t   : 0..UPDATE_DELAY-1;
  lag_t     : 0..THROTTLE_LAG;
  version_t : 0..VERSIONS-1;

  copy_t : record
    seen    : boolean;
    version : version_t;
  end;

  segment_t : record
    valid        : boolean;
    conn         : conn_t;
    age          : 0..2;
    done         : boolean;
    stale        : boolean;
    init_pending : boolean;
    data         : copy_t;
    first        : boolean;
    good         : boolean;
    next_version : version_t;
  end;

  request_t : record
    conn         : conn_t;
    next_version : version_t;
    wait         : 0..INIT_WAIT;
  end;

  -- a copy of one connection's counters
  word_t : record
    fresh : boolean;
    okay  : boolean;   -- holds every update made before the AXI request
  end;

  register_t : record
    valid : boolean;
    conn  : conn_t;
    word  : word_t;
  end;

  slot_t      : enum { EMPTY, NO_UPDATE, UPDATE };
  updater_t   : enum { U_IDLE, U_WRITE, U_READ, U_WAIT, U_LOAD };
  engine_t    : enum { E_IDLE, E_WRITE, E_LOAD };
  axi_phase_t : enum { A_IDLE, A_WAIT, A_ISSUED, A_DATA };

var
  -- input
  current_conn  : conn_t;
  beats_left    : beats_t;
  current_reads : boolean;
  accept        : boolean;   -- a beat can be in the input register
  throttled     : boolean;
  throttle_past : array [lag_t] of boolean;
  stress_conn   : 0..1;

  -- state bank, S2, write-back, init queue
  bank          : array [conn_t] of copy_t;
  latest        : array [conn_t] of version_t;
  marker_current: array [conn_t] of boolean;
  seg           : segment_t;
  wb_valid      : boolean;
  wb_pending    : boolean;
  wb_conn       : conn_t;
  wb_version    : version_t;
  verdict       : array [0..VERDICTS] of request_t;
  verdicts      : verdict_t;
  init_queue    : array [0..INIT_DEPTH-1] of request_t;
  inits         : init_t;

  -- counter bank, update queue
  word          : array [conn_t] of word_t;
  pipe          : array [delay_t] of slot_t;
  pipe_conn     : array [delay_t] of conn_t;
  queue         : array [0..QUEUE_DEPTH-1] of conn_t;
  queued        : queue_t;

  -- one write-back register and its updater, as first written
  cwb           : register_t;
  cwb_dirty     : boolean;
  updater       : updater_t;

  -- a write-back register, updater and read data register per bank
  register      : array [bank_t] of register_t;
  engine        : array [bank_t] of engine_t;
  engine_conn   : array [bank_t] of conn_t;
  fetched       : array [bank_t] of register_t;
  sram_out      : array [bank_t] of register_t;
  read_data     : array [bank_t] of register_t;

  -- AXI counter read
  axi_phase     : axi_phase_t;
  axi_conn      : conn_t;
  axi_wait      : 0..AXI_PATIENCE;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function bank_of(c : conn_t) : bank_t;
begin
  if c = 2 then
    return 1;
  end;
  return 0;
end;

-- A copy is current when it holds the state that the sequential rules give
-- after every earlier segment. After an init is dropped that state is the
-- not-seen marker.
function current(c : conn_t; copy : copy_t) : boolean;
begin
  if marker_current[c] then
    return !copy.seen;
  end;
  return copy.version = latest[c];
end;

procedure produce(c : conn_t);
begin
  marker_current[c] := false;
  latest[c] := (latest[c] + 1) % VERSIONS;
end;

function request_in_flight(c : conn_t) : boolean;
begin
  if seg.valid & seg.conn = c & seg.age = 2 & seg.first & seg.good then
    return true;
  end;
  for i : 0..VERDICTS do
    if i < verdicts & verdict[i].conn = c then
      return true;
    end;
  end;
  for i : 0..INIT_DEPTH-1 do
    if i < inits & init_queue[i].conn = c then
      return true;
    end;
  end;
  return false;
end;

function reserved() : 0..QUEUE_DEPTH+UPDATE_DELAY;
var
  count : 0..QUEUE_DEPTH+UPDATE_DELAY;
begin
  count := queued;
  if PER_BANK then
    for i : delay_t do
      if pipe[i] != EMPTY then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- the counters of c, where a register read would find them, are current
function readable_current(c : conn_t) : boolean;
begin
  if PER_BANK & register[bank_of(c)].valid & register[bank_of(c)].conn = c then
    return register[bank_of(c)].word.fresh;
  end;
  if !PER_BANK & cwb.valid & cwb.conn = c then
    return cwb.word.fresh;
  end;
  return word[c].fresh;
end;

procedure pop_init();
begin
  for i : 0..INIT_DEPTH-2 do
    init_queue[i] := init_queue[i + 1];
  end;
  undefine init_queue[INIT_DEPTH - 1];
  inits := inits - 1;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queued := queued - 1;
end;

-- an update lands in the register that now holds c
procedure updated(c : conn_t);
begin
  word[c].fresh := false;
  for b : bank_t do
    if fetched[b].valid & fetched[b].conn = c then
      fetched[b].word.fresh := false;
    end;
    if sram_out[b].valid & sram_out[b].conn = c then
      sram_out[b].word.fresh := false;
    end;
    if read_data[b].valid & read_data[b].conn = c then
      read_data[b].word.fresh := false;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

ruleset input : input_t; good : boolean; errors : boolean;
        verdict_ready : boolean; axi : axi_t do
rule "cycle"
  -- inputs that the half being checked ignores are held at one value
  (CHECK_STATE | (good & !verdict_ready)) &
  (CHECK_COUNTERS | (!errors & axi = CONNS)) &
  (CHECK_STATE | input = 0 | (input >= 2 & (input - 2) % MAX_BEATS = 0)) &
  (input >= 2 | good) &
  (!errors | (input = 1 & beats_left = 1) |
   (input >= 2 & (input - 2) % MAX_BEATS = 0)) &
  (!STRESS | (axi = CONNS & (input = 0) = !accept &
   (input = 0 | ((input - 2) % MAX_BEATS = 0 & errors &
                 (input - 2) / MAX_BEATS = stress_conn)))) &
  (input = 0 | accept) &
  (input != 1 | beats_left > 0) &
  (input < 2 | beats_left = 0) &
  (!verdict_ready | (!INIT_IN_S2 & verdicts > 0 & verdict[0].wait = INIT_WAIT)) &
  (axi = CONNS | axi_phase = A_IDLE)
==>
var
  beat          : boolean;
  start         : boolean;
  last          : boolean;
  conn          : conn_t;
  length        : beats_t;
  read          : boolean;
  read_bank     : bank_t;
  wb_lands      : boolean;
  init_lands    : boolean;
  head          : request_t;
  bank_word     : copy_t;
  produces      : boolean;
  want_port     : boolean;
  want_bank     : bank_t;
  axi_reads     : boolean;
  granted       : boolean;
  head_bank     : bank_t;
  hit           : boolean;
  miss          : boolean;
  port_busy     : array [bank_t] of boolean;
  slot          : slot_t;
  slot_conn     : conn_t;
begin
  -- ---- input register ----
  beat  := input != 0;
  start := input >= 2;
  if start then
    conn   := (input - 2) / MAX_BEATS;
    if STRESS then
      stress_conn := 1 - stress_conn;
    end;
    length := (input - 2) % MAX_BEATS + 1;
    current_conn  := conn;
    current_reads := length >= 2;
    beats_left    := length - 1;
  elsif beat then
    beats_left := beats_left - 1;
  end;
  last := beat & beats_left = 0;
  read := start & current_reads;
  if read then
    read_bank := bank_of(conn);
  end;

  if CHECK_STATE then
    -- ---- state bank port: read, then write-back, then init ----
    wb_lands := wb_pending & !(read & read_bank = bank_of(wb_conn));
    init_lands := inits > 0 &
                  !(read & read_bank = bank_of(init_queue[0].conn)) &
                  !(wb_pending & bank_of(wb_conn) = bank_of(init_queue[0].conn));

    if read then
      bank_word := bank[conn];
    end;

    if wb_lands then
      assert !(bank[wb_conn].seen & current(wb_conn, bank[wb_conn]) &
               wb_version != latest[wb_conn])
             "write-back overwrote a newer state";
      bank[wb_conn].seen    := true;
      bank[wb_conn].version := wb_version;
      wb_pending := false;
    end;

    if init_lands then
      head := init_queue[0];
      pop_init();
      assert !(bank[head.conn].seen & current(head.conn, bank[head.conn]) &
               head.next_version != latest[head.conn])
             "init overwrote a newer state";
      bank[head.conn].seen    := true;
      bank[head.conn].version := head.next_version;
    end;

    -- ---- state register, two cycles after the read ----
    if seg.valid & seg.age < 2 then
      seg.age := seg.age + 1;
      if seg.age = 2 then
        if seg.stale & wb_valid & wb_conn = seg.conn then
          seg.data.seen    := true;
          seg.data.version := wb_version;
        end;
        seg.first := !seg.data.seen;
        if !seg.first then
          assert current(seg.conn, seg.data) "classified against a stale state";
        else
          assert current(seg.conn, seg.data) | (!INIT_IN_S2 & seg.init_pending)
                 "first segment missed a written state";
          if !INIT_IN_S2 & seg.good then
            produce(seg.conn);
            seg.next_version := latest[seg.conn];
          end;
        end;
      end;
    end;

    -- ---- S2 in the cycle after the last beat ----
    if seg.valid & seg.age = 2 & seg.done then
      produces := !seg.first | (INIT_IN_S2 & seg.good);
      if produces then
        assert current(seg.conn, seg.data) "S2 used a stale state";
        assert !wb_pending "write-back register overrun";
        produce(seg.conn);
        wb_valid   := true;
        wb_pending := true;
        wb_conn    := seg.conn;
        wb_version := latest[seg.conn];
      elsif !INIT_IN_S2 & seg.good then
        verdict[verdicts].conn         := seg.conn;
        verdict[verdicts].next_version := seg.next_version;
        verdict[verdicts].wait         := 0;
        verdicts := verdicts + 1;
      end;
      undefine seg;
      seg.valid := false;
    end;

    -- ---- new read ----
    if read then
      assert !seg.valid "two segments hold the state register";
      seg.valid        := true;
      seg.conn         := conn;
      seg.age          := 0;
      seg.done         := false;
      seg.stale        := wb_valid & wb_pending & wb_conn = conn;
      seg.data         := bank_word;
      seg.init_pending := request_in_flight(conn);
      seg.first        := false;
      seg.good         := good;
    end;
    if last & !start & seg.valid then
      seg.done := true;
    end;

    -- ---- chunk-0 verdicts, as first written ----
    for i : 0..VERDICTS do
      if i < verdicts & verdict[i].wait < INIT_WAIT then
        verdict[i].wait := verdict[i].wait + 1;
      end;
    end;
    if verdict_ready then
      head := verdict[0];
      for i : 0..VERDICTS-1 do
        verdict[i] := verdict[i + 1];
      end;
      undefine verdict[VERDICTS];
      verdicts := verdicts - 1;
      if inits < INIT_DEPTH then
        init_queue[inits] := head;
        inits := inits + 1;
      elsif head.next_version = latest[head.conn] then
        marker_current[head.conn] := true;
      end;
    end;
  end;

  if CHECK_COUNTERS & !PER_BANK then
    -- ---- one updater: hit, or write back, read, wait, load ----
    want_port := false;
    if updater = U_IDLE & queued > 0 then
      if cwb.valid & cwb.conn = queue[0] then
        cwb.word.fresh := true;
        cwb.word.okay  := true;
        cwb_dirty := true;
        updated(queue[0]);
        pop_queue();
      elsif cwb.valid & cwb_dirty then
        updater := U_WRITE;
      else
        updater := U_READ;
      end;
    end;
    if updater = U_WRITE then
      want_port := true;
      want_bank := bank_of(cwb.conn);
    elsif updater = U_READ then
      want_port := true;
      want_bank := bank_of(queue[0]);
    end;

    axi_reads := false;
    if axi_phase = A_WAIT then
      if !want_port | want_bank != bank_of(axi_conn) | axi_wait = AXI_PATIENCE then
        axi_reads := true;
      else
        axi_wait := axi_wait + 1;
      end;
    end;
    granted := want_port & !(axi_reads & want_bank = bank_of(axi_conn));
    assert !want_port | granted "updater held off the port";

    if axi_phase = A_DATA then
      axi_phase := A_IDLE;
      undefine axi_conn;
      undefine axi_wait;
    end;
    if axi_reads then
      assert word[axi_conn].okay "read below the count at its request";
      axi_phase := A_DATA;
    end;

    if updater = U_LOAD then
      cwb.valid      := true;
      cwb.conn       := queue[0];
      cwb.word.fresh := true;
      cwb.word.okay  := true;
      cwb_dirty      := true;
      updated(queue[0]);
      pop_queue();
      updater := U_IDLE;
    elsif updater = U_WAIT then
      updater := U_LOAD;
    elsif updater = U_READ & granted then
      assert word[queue[0]].fresh "updater read a stale word";
      updater := U_WAIT;
    elsif updater = U_WRITE & granted then
      assert cwb.word.fresh "stale counter write-back";
      word[cwb.conn] := cwb.word;
      cwb_dirty := false;
      updater := U_READ;
    end;
  end;

  if CHECK_COUNTERS & PER_BANK then
    -- ---- port use in this cycle ----
    hit := false;
    miss := false;
    if queued > 0 then
      head_bank := bank_of(queue[0]);
      if engine[head_bank] = E_IDLE then
        hit  := register[head_bank].valid & register[head_bank].conn = queue[0];
        miss := !hit;
      end;
    end;
    for b : bank_t do
      port_busy[b] := (miss & head_bank = b) |
                      (engine[b] = E_WRITE & register[b].valid);
    end;

    -- ---- read data is registered two cycles after the port read ----
    for b : bank_t do
      read_data[b] := sram_out[b];
      sram_out[b]  := fetched[b];
      undefine fetched[b];
      fetched[b].valid := false;
    end;

    -- ---- register read: the write-back register, or the first free cycle ----
    if axi_phase = A_DATA then
      assert read_data[bank_of(axi_conn)].valid &
             read_data[bank_of(axi_conn)].conn = axi_conn &
             read_data[bank_of(axi_conn)].word.okay
             "read below the count at its request";
      axi_phase := A_IDLE;
    elsif axi_phase = A_ISSUED then
      axi_phase := A_DATA;
    elsif axi_phase = A_WAIT then
      if register[bank_of(axi_conn)].valid &
         register[bank_of(axi_conn)].conn = axi_conn then
        assert register[bank_of(axi_conn)].word.okay
               "read below the count at its request";
        axi_phase := A_IDLE;
      elsif !port_busy[bank_of(axi_conn)] then
        fetched[bank_of(axi_conn)].valid := true;
        fetched[bank_of(axi_conn)].conn  := axi_conn;
        fetched[bank_of(axi_conn)].word  := word[axi_conn];
        axi_phase := A_ISSUED;
      else
        axi_wait := axi_wait + 1;
      end;
    end;
    if axi_phase = A_IDLE then
      undefine axi_conn;
      undefine axi_wait;
    end;

    -- ---- updater of each bank: read, write back, add ----
    for b : bank_t do
      if engine[b] = E_LOAD then
        assert read_data[b].valid & read_data[b].conn = engine_conn[b] &
               read_data[b].word.fresh "updater loaded a stale word";
        register[b].valid      := true;
        register[b].conn       := engine_conn[b];
        register[b].word.fresh := true;
        register[b].word.okay  := true;
        updated(engine_conn[b]);
        engine[b] := E_IDLE;
        undefine engine_conn[b];
      elsif engine[b] = E_WRITE then
        if register[b].valid then
          assert register[b].word.fresh "stale counter write-back";
          word[register[b].conn] := register[b].word;
        end;
        engine[b] := E_LOAD;
      end;
    end;

    -- the read data register is used only in the cycle it is loaded
    for b : bank_t do
      undefine read_data[b];
      read_data[b].valid := false;
    end;

    if hit then
      register[head_bank].word.fresh := true;
      register[head_bank].word.okay  := true;
      updated(queue[0]);
      pop_queue();
    elsif miss then
      assert word[queue[0]].fresh "updater read a stale word";
      fetched[head_bank].valid := true;
      fetched[head_bank].conn  := queue[0];
      fetched[head_bank].word  := word[queue[0]];
      engine[head_bank]        := E_WRITE;
      engine_conn[head_bank]   := queue[0];
      pop_queue();
    end;
  end;

  if CHECK_COUNTERS then
    -- ---- update queue ----
    slot := pipe[0];
    if slot = UPDATE then
      slot_conn := pipe_conn[0];
    end;
    for i : 0..UPDATE_DELAY-2 do
      pipe[i] := pipe[i + 1];
      if pipe[i] = UPDATE then
        pipe_conn[i] := pipe_conn[i + 1];
      else
        undefine pipe_conn[i];
      end;
    end;
    pipe[UPDATE_DELAY - 1] := EMPTY;
    undefine pipe_conn[UPDATE_DELAY - 1];
    if last then
      if errors then
        pipe[UPDATE_DELAY - 1] := UPDATE;
        pipe_conn[UPDATE_DELAY - 1] := current_conn;
      else
        pipe[UPDATE_DELAY - 1] := NO_UPDATE;
      end;
    end;
    if slot = UPDATE then
      if queued = QUEUE_DEPTH then
        error "counter update queue overflow";
      end;
      queue[queued] := slot_conn;
      queued := queued + 1;
    end;

    -- ---- new AXI read ----
    if axi != CONNS then
      for c : conn_t do
        word[c].okay := word[c].fresh;
      end;
      for b : bank_t do
        if register[b].valid then
          register[b].word.okay := register[b].word.fresh;
        end;
        if fetched[b].valid then
          fetched[b].word.okay := fetched[b].word.fresh;
        end;
        if sram_out[b].valid then
          sram_out[b].word.okay := sram_out[b].word.fresh;
        end;
        if read_data[b].valid then
          read_data[b].word.okay := read_data[b].word.fresh;
        end;
      end;
      if cwb.valid then
        cwb.word.okay := cwb.word.fresh;
      end;
      if !PER_BANK & cwb.valid & cwb.conn = axi then
        assert cwb.word.fresh "read from a stale counter register";
      else
        axi_phase := A_WAIT;
        axi_conn  := axi;
        axi_wait  := 0;
      end;
    end;

    -- the marks only matter while a read is open
    if axi_phase = A_IDLE then
      for c : conn_t do
        undefine word[c].okay;
      end;
      for b : bank_t do
        undefine register[b].word.okay;
        undefine fetched[b].word.okay;
        undefine sram_out[b].word.okay;
        undefine read_data[b].word.okay;
      end;
      undefine cwb.word.okay;
    end;

    -- ---- throttle ----
    if PER_BANK then
      throttled := reserved() >= THROTTLE_ON;
    elsif reserved() >= THROTTLE_ON then
      throttled := true;
    elsif reserved() <= THROTTLE_OFF then
      throttled := false;
    end;
  end;

  if beats_left = 0 then
    undefine current_conn;
    undefine current_reads;
  end;

  -- ---- s_axis_tready, some cycles behind the throttle ----
  for i : lag_t do
    if THROTTLE_LAG - i > 0 then
      throttle_past[THROTTLE_LAG - i] := throttle_past[THROTTLE_LAG - i - 1];
    end;
  end;
  throttle_past[0] := throttled;
  accept := !throttle_past[THROTTLE_LAG];
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start after a clear
-- ---------------------------------------------------------------------------

startstate "cleared"
begin
  undefine current_conn;
  undefine current_reads;
  beats_left  := 0;
  stress_conn := 0;
  accept      := true;
  throttled  := false;
  for i : lag_t do
    throttle_past[i] := false;
  end;

  for c : conn_t do
    bank[c].seen      := false;
    bank[c].version   := 0;
    latest[c]         := 0;
    marker_current[c] := false;
    word[c].fresh     := true;
    undefine word[c].okay;
  end;
  undefine seg;
  seg.valid  := false;
  wb_valid   := false;
  wb_pending := false;
  undefine wb_conn;
  undefine wb_version;
  undefine verdict;
  verdicts   := 0;
  undefine init_queue;
  inits      := 0;

  for i : delay_t do
    pipe[i] := EMPTY;
  end;
  undefine pipe_conn;
  undefine queue;
  queued := 0;

  undefine cwb;
  cwb.valid := false;
  cwb_dirty := false;
  updater   := U_IDLE;

  for b : bank_t do
    undefine register[b];
    register[b].valid := false;
    engine[b] := E_IDLE;
    undefine fetched[b];
    fetched[b].valid := false;
    undefine sram_out[b];
    sram_out[b].valid := false;
    undefine read_data[b];
    read_data[b].valid := false;
  end;
  undefine engine_conn;

  axi_phase := A_IDLE;
  undefine axi_conn;
  undefine axi_wait;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

-- The init queue as first written lets any number of first segments queue
-- up. Traces with more than the model holds are not followed.
assume "verdict bound"
  verdicts <= VERDICTS;

invariant "state settles current"
  (CHECK_STATE & beats_left = 0 & !seg.valid & !wb_pending &
   verdicts = 0 & inits = 0)
  -> forall c : conn_t do current(c, bank[c]) end;

invariant "counters settle to their sums"
  (CHECK_COUNTERS & beats_left = 0 & queued = 0 & updater = U_IDLE &
   forall b : bank_t do engine[b] = E_IDLE end &
   forall i : delay_t do pipe[i] = EMPTY end)
  -> forall c : conn_t do readable_current(c) end;

invariant "AXI read waits at most two cycles"
  axi_phase = A_WAIT -> axi_wait <= 2;
