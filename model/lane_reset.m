-- Lane reset, as built

const
  LEN: 2;            -- payloads per stream
  DEPTH: 2;          -- ring-write FIFO, payloads
  RESETS: 2;         -- lane resets the station starts

  -- events of this run, set per scenario by the makefile
  ETH_RESET: true;
  SDRAM_RESET: true;

  -- timing margins of the RTL, each a constant so that a run can drop it
  MARGIN_COMMIT: true;
  MARGIN_CROSSING: true;
  MARGIN_ACK: true;
  MARGIN_SDRAM_ACK: true;
  MARGIN_INIT: true;

  -- the SDRAM side publishes whether the socket's state comes from a lane
  -- reset since the last SDRAM reset, and the lane treats a state that does
  -- not as a lost ring; false gives the design before that bit existed
  FIX_RING_VALID: true;

  -- the progress check costs most of the run time of the larger scenarios
  PROGRESS: true;

  -- planted faults, each set true only by make mutants
  VARIANT_NO_EPOCH_FILTER: false;
  VARIANT_FIRST_SNAPSHOT: false;
  VARIANT_KEEP_WRITE_OFFSET: false;
  VARIANT_ACK_HELD: false;
  VARIANT_NO_PUBLISHED_LIMIT: false;

type
  stream_t: 0..RESETS;
  mark_t: 0..RESETS+1;      -- a stream, or NONE
  offset_t: 0..LEN;
  index_t: 0..LEN-1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;

  control_t: enum { C_IDLE, C_REQUEST, C_RELEASE };
  drain_t: enum { D_IDLE, D_DRAIN, D_FLIP };

  payload_t: record
    stream: stream_t;
    epoch: boolean;
    offset: index_t;
    visible: boolean;       -- its commit pointer has reached sdram_clk
    early: boolean;         -- committed before the lane reset was written
  end;

  -- the SDRAM side's socket state, as a snapshot carries it
  state_t: record
    epoch: boolean;
    offset: offset_t;
    stream: mark_t;         -- the lane reset that set it, NONE after an SDRAM reset
  end;

  view_t: record
    active: boolean;
    epoch: boolean;
    tag: stream_t;
  end;

  -- cdc_snapshot: the held word and whether the receiver has yet to take
  -- it. The source captures again once the receiver's acknowledgement is
  -- back, which is no more than a delay here.
  crossing_t: record
    held: state_t;
    pending: boolean;
    gen: stream_t;          -- lane resets written before the capture
  end;

  view_crossing_t: record
    held: view_t;
    pending: boolean;
    gen: stream_t;
  end;

var
  -- station
  resets_started: 0..RESETS;
  eth_resets: 0..1;
  sdram_resets: 0..1;

  -- lane_reset_ctrl, core_clk
  control: control_t;
  request: boolean;
  core_epoch: boolean;
  core_tag: stream_t;
  sdram_ack_sync: boolean;
  eth_ack_sync: boolean;
  ack_stale: boolean;       -- core holds an eth acknowledgement from before an eth reset

  -- fetcher, core_clk
  seen: 0..2;
  lane_epoch: boolean;
  published: offset_t;
  published_stream: mark_t;
  lost: boolean;
  up_sync: boolean;
  consumed: offset_t;

  -- socket table and R4, eth_clk
  eth_request: boolean;
  valid: boolean;
  eth_epoch: boolean;
  eth_tag: stream_t;
  expected: offset_t;
  in_reset: boolean;
  reset_done: boolean;
  r4: record full: boolean; stream: stream_t; epoch: boolean; offset: index_t; end;
  eth_view: view_t;
  eth_view_gen: stream_t;
  eth_ring: state_t;
  eth_ring_gen: stream_t;
  fresh: 0..2;

  -- ring-write FIFO, committed payloads in order
  fifo: array [slot_t] of payload_t;
  count: count_t;

  -- ring arbiter and writer, sdram_clk
  sdram_request: boolean;
  sdram_ack: boolean;
  drain: drain_t;
  drain_left: count_t;
  sdram: state_t;
  sdram_up: boolean;
  ring: array [index_t] of mark_t;

  -- crossings
  to_core: crossing_t;
  to_eth: crossing_t;
  view: view_crossing_t;

-------------------------------------------------------------------------------
-- helpers

function none(): mark_t;
begin
  return RESETS + 1;
end;

function lane_running(): boolean;
begin
  return control = C_IDLE;
end;

function live(): boolean;
begin
  return lane_running() & seen = 2 & !lost;
end;

function lane_view(): view_t;
var v: view_t;
begin
  v.active := control = C_IDLE;
  v.epoch := core_epoch;
  v.tag := core_tag;
  return v;
end;

-- After the one eth reset has been reloaded from, the eth crossings carry
-- nothing that is read again.
function eth_crossings_used(): boolean;
begin
  return ETH_RESET & (eth_resets = 0 | !valid);
end;

function visible_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < count then
      if fifo[i].visible then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function hidden_count(): count_t;
begin
  return count - visible_count();
end;

function head_visible(): boolean;
begin
  if count = 0 then return false; endif;
  return fifo[0].visible;
end;

function early_hidden(): boolean;
begin
  for i: slot_t do
    if i < count then
      if fifo[i].early & !fifo[i].visible then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_fifo();
begin
  for i: slot_t do undefine fifo[i]; endfor;
  count := 0;
end;

procedure pop_fifo();
begin
  for i: slot_t do
    if i + 1 < count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  undefine fifo[count - 1];
  count := count - 1;
end;

procedure clear_r4();
begin
  undefine r4;
  r4.full := false;
end;

-- Adopt a published state, as the fetcher's core side does
procedure adopt(s: state_t);
var first: 0..2;
begin
  if VARIANT_FIRST_SNAPSHOT then first := 1; else first := 2; endif;
  if seen < first then
    seen := seen + 1;
    if seen = first then seen := 2; endif;
    lane_epoch := s.epoch;
    published := s.offset;
    published_stream := s.stream;
  elsif s.epoch != lane_epoch then
    lost := true;
  elsif !lost then
    published := s.offset;
    published_stream := s.stream;
  endif;

  if FIX_RING_VALID & seen = 2 & s.stream = none() then
    lost := true;
  endif;
end;

-------------------------------------------------------------------------------
-- start: stream 0 running with epoch 0

startstate
begin
  resets_started := 0;
  eth_resets := 0;
  sdram_resets := 0;

  control := C_IDLE;
  request := false;
  core_epoch := false;
  core_tag := 0;
  sdram_ack_sync := false;
  eth_ack_sync := false;
  ack_stale := false;

  seen := 2;
  lane_epoch := false;
  published := 0;
  published_stream := 0;
  lost := false;
  up_sync := true;
  consumed := 0;

  eth_request := false;
  valid := true;
  eth_epoch := false;
  eth_tag := 0;
  expected := 0;
  in_reset := false;
  reset_done := false;
  clear_r4();
  undefine eth_view;
  eth_view_gen := 0;
  undefine eth_ring;
  eth_ring_gen := 0;
  fresh := 2;

  clear_fifo();

  sdram_request := false;
  sdram_ack := false;
  drain := D_IDLE;
  drain_left := 0;
  sdram.epoch := false;
  sdram.offset := 0;
  sdram.stream := 0;
  sdram_up := true;
  for i: index_t do ring[i] := none(); endfor;

  to_core.held := sdram;
  to_core.pending := false;
  to_core.gen := 0;
  undefine to_eth;
  to_eth.pending := false;
  undefine view;
  view.pending := false;
end;

-------------------------------------------------------------------------------
-- station

-- The lane reset register is written by a REG_REQ, which the receive
-- pipeline executes only after the R4 of every earlier frame.
-- Every crossing cycles in well under a microsecond while both of its
-- domains run, and a REG_REQ needs eth_clk running, so a word in flight
-- when one lane reset is written has been replaced before the next one.
function crossings_settled(): boolean;
begin
  if to_core.pending & to_core.gen != resets_started then return false; endif;
  if eth_crossings_used() then
    if to_eth.pending & to_eth.gen != resets_started then return false; endif;
    if view.pending & view.gen != resets_started then return false; endif;
    if eth_view_gen != resets_started | eth_ring_gen != resets_started then return false; endif;
  endif;
  return true;
end;

ruleset choice: boolean do
  rule "station writes the lane reset register"
    control = C_IDLE & resets_started < RESETS & !r4.full
    & (!MARGIN_CROSSING | crossings_settled())
  ==>
  begin
    resets_started := resets_started + 1;
    control := C_REQUEST;
    request := true;
    core_epoch := !core_epoch;
    core_tag := resets_started;

    -- the fetcher's core side and its snapshot receiver go into reset
    seen := 0;
    lane_epoch := false;
    published := 0;
    published_stream := none();
    lost := false;
    up_sync := false;
    consumed := 0;
    to_core.pending := choice & !isundefined(to_core.held.epoch);
    if !to_core.pending then undefine to_core.held; undefine to_core.gen; endif;

    for i: slot_t do
      if i < count then fifo[i].early := true; endif;
    endfor;
  end;
end;

-- DATA of any stream started so far, at any offset, may arrive
ruleset k: stream_t; o: index_t do
  rule "transport accepts DATA"
    k <= resets_started & valid & !in_reset & k = eth_tag & o = expected
    & !r4.full & count < DEPTH
  ==>
  begin
    r4.full := true;
    r4.stream := k;
    r4.epoch := eth_epoch;
    r4.offset := o;
    expected := o + 1;
  end;
end;

-------------------------------------------------------------------------------
-- lane_reset_ctrl

rule "core samples the SDRAM acknowledgement"
  sdram_ack_sync != sdram_ack
==>
begin
  sdram_ack_sync := sdram_ack;
end;

rule "core samples the eth acknowledgement"
  eth_ack_sync != reset_done
==>
begin
  eth_ack_sync := reset_done;
  ack_stale := false;
end;

rule "core drops the request"
  control = C_REQUEST & sdram_ack_sync & eth_ack_sync
==>
begin
  control := C_RELEASE;
  request := false;
end;

rule "lane reset ends"
  control = C_RELEASE & !sdram_ack_sync & !eth_ack_sync
==>
begin
  control := C_IDLE;
end;

-------------------------------------------------------------------------------
-- socket table and R4

rule "eth samples the request"
  eth_request != request
==>
begin
  eth_request := request;
end;

rule "socket table starts the lane reset"
  eth_request & !reset_done
==>
begin
  valid := true;
  eth_epoch := core_epoch;
  eth_tag := core_tag;
  expected := 0;
  in_reset := true;
  reset_done := true;
end;

rule "socket table ends the lane reset"
  !eth_request & reset_done
==>
begin
  in_reset := false;
  reset_done := false;
end;

rule "socket table reloads"
  !valid & !eth_request & eth_view.active & fresh = 2 & eth_ring.epoch = eth_view.epoch
==>
begin
  valid := true;
  eth_epoch := eth_view.epoch;
  eth_tag := eth_view.tag;
  expected := eth_ring.offset;
  in_reset := false;

  undefine eth_view;
  undefine eth_ring;
  undefine to_eth;
  to_eth.pending := false;
  undefine view;
  view.pending := false;
end;

rule "R4 commits the payload"
  r4.full
==>
begin
  fifo[count].stream := r4.stream;
  fifo[count].epoch := r4.epoch;
  fifo[count].offset := r4.offset;
  fifo[count].visible := false;
  fifo[count].early := false;
  count := count + 1;
  clear_r4();
end;

rule "commit pointer reaches sdram_clk"
  hidden_count() > 0
==>
var done: boolean;
begin
  done := false;
  for i: slot_t do
    if !done & i < count then
      if !fifo[i].visible then
        fifo[i].visible := true;
        done := true;
      endif;
    endif;
  endfor;
end;

-------------------------------------------------------------------------------
-- ring arbiter and writer

rule "SDRAM side samples the request"
  sdram_request != request
==>
begin
  sdram_request := request;
end;

-- The drain counts the words visible at the request. A payload that the
-- transport committed before the register write is visible by then, because
-- the commit crossing takes a few cycles and the write's path through the
-- register bus, board control and the request synchronizer takes longer.
rule "SDRAM side starts the drain"
  drain = D_IDLE & sdram_request & !sdram_ack & (!MARGIN_COMMIT | !early_hidden())
==>
begin
  drain := D_DRAIN;
  drain_left := visible_count();
end;

rule "drain ends"
  drain = D_DRAIN & drain_left = 0
==>
begin
  drain := D_FLIP;
end;

rule "SDRAM side flips the epoch"
  drain = D_FLIP
==>
begin
  sdram.epoch := core_epoch;
  if !VARIANT_KEEP_WRITE_OFFSET then sdram.offset := 0; endif;
  sdram.stream := core_tag;
  sdram_ack := true;
  drain := D_IDLE;
end;

rule "SDRAM side drops the acknowledgement"
  sdram_ack & !sdram_request & !VARIANT_ACK_HELD
==>
begin
  sdram_ack := false;
end;

rule "writer takes the FIFO head"
  head_visible() & drain != D_FLIP
==>
var head: payload_t; match: boolean;
begin
  head := fifo[0];
  match := (head.epoch = sdram.epoch | VARIANT_NO_EPOCH_FILTER) & head.offset = sdram.offset;

  if sdram.stream = head.stream then
    assert match "a payload of the current stream was dropped";
  endif;

  if match then
    assert sdram.stream = head.stream | sdram.stream = none()
      "a payload of another stream was written to the ring";
    ring[head.offset] := head.stream;
    sdram.offset := sdram.offset + 1;
  endif;

  if drain = D_DRAIN & drain_left > 0 then
    drain_left := drain_left - 1;
  endif;
  pop_fifo();
end;

-------------------------------------------------------------------------------
-- crossings

-- A delivered word is kept only while a receiver reset can still take it
-- again.

-- A capture that repeats the word last taken changes nothing unless a
-- receiver still counts its snapshots.
function core_capture_new(): boolean;
begin
  if isundefined(to_core.held.epoch) then return true; endif;
  return to_core.held != sdram | to_core.gen != resets_started | seen < 2;
end;

function eth_capture_new(): boolean;
begin
  if isundefined(to_eth.held.epoch) then return true; endif;
  return to_eth.held != sdram | to_eth.gen != resets_started | fresh < 2;
end;

function view_capture_new(): boolean;
begin
  if isundefined(view.held.epoch) then return true; endif;
  return view.held != lane_view() | view.gen != resets_started;
end;

rule "SDRAM state captured for core_clk"
  !to_core.pending & core_capture_new()
==>
begin
  to_core.held := sdram;
  to_core.pending := true;
  to_core.gen := resets_started;
end;

rule "SDRAM state reaches the fetcher"
  to_core.pending & lane_running()
==>
begin
  to_core.pending := false;
  if up_sync then adopt(to_core.held); endif;
  if resets_started = RESETS then
    undefine to_core.held;
    undefine to_core.gen;
  endif;
end;

-- The core sees an eth reset take the acknowledgement away within three
-- core_clk cycles. The eth side is held in reset and then takes one state
-- before it asks for the next, which puts that capture about 50 ns later.
rule "SDRAM state captured for eth_clk"
  eth_crossings_used() & !to_eth.pending & eth_capture_new() & !(MARGIN_ACK & ack_stale)
==>
begin
  to_eth.held := sdram;
  to_eth.pending := true;
  to_eth.gen := resets_started;
end;

rule "SDRAM state reaches eth_clk"
  eth_crossings_used() & to_eth.pending
==>
begin
  to_eth.pending := false;
  eth_ring := to_eth.held;
  eth_ring_gen := to_eth.gen;
  if fresh < 2 then fresh := fresh + 1; endif;
  if eth_resets = 1 then
    undefine to_eth.held;
    undefine to_eth.gen;
  endif;
end;

rule "lane view captured"
  eth_crossings_used() & !view.pending & view_capture_new()
==>
begin
  view.held := lane_view();
  view.pending := true;
  view.gen := resets_started;
end;

rule "lane view reaches eth_clk"
  eth_crossings_used() & view.pending
==>
begin
  view.pending := false;
  eth_view := view.held;
  eth_view_gen := view.gen;
  if eth_resets = 1 then
    undefine view.held;
    undefine view.gen;
  endif;
end;

-------------------------------------------------------------------------------
-- fetcher

rule "fetcher sees the SDRAM side up"
  lane_running() & up_sync != sdram_up
==>
begin
  up_sync := sdram_up;
end;

rule "SDRAM reports its reset"
  !sdram_up
==>
begin
  sdram_up := true;
end;

-- A read is accepted only in the SDRAM side's epoch, and its return is
-- kept only if that epoch still holds. Both are one step here, because a
-- read returns within the controller's fixed latency.
rule "lane reads its next payload"
  live() & up_sync & (consumed < published | VARIANT_NO_PUBLISHED_LIMIT) & consumed < LEN
  & lane_epoch = sdram.epoch
==>
begin
  assert ring[consumed] = core_tag "the lane read a byte that is not its own stream's";
  consumed := consumed + 1;
end;

-------------------------------------------------------------------------------
-- resets of one domain

ruleset ring_pending: boolean; view_pending: boolean do
  rule "eth reset"
    ETH_RESET & eth_resets = 0
  ==>
  begin
    eth_resets := 1;
    ack_stale := eth_ack_sync;

    eth_request := false;
    valid := false;
    undefine eth_epoch;
    undefine eth_tag;
    undefine expected;
    in_reset := false;
    reset_done := false;
    clear_r4();

    -- the ring-write FIFO restarts at both ends, and a drain in progress ends
    clear_fifo();
    if drain = D_DRAIN then drain_left := 0; endif;

    -- both receivers restart, and each may take the word held before
    undefine eth_ring;
    eth_ring_gen := resets_started;
    fresh := 0;
    to_eth.pending := ring_pending & !isundefined(to_eth.held.epoch);
    if !to_eth.pending then
      undefine to_eth.held;
      undefine to_eth.gen;
    endif;
    undefine eth_view;
    eth_view.active := false;
    eth_view_gen := resets_started;
    view.pending := view_pending & !isundefined(view.held.epoch);
    if !view.pending then
      undefine view.held;
      undefine view.gen;
    endif;
  end;
end;

ruleset core_pending: boolean; eth_pending: boolean do
  rule "SDRAM reset"
    SDRAM_RESET & sdram_resets = 0
  ==>
  begin
    sdram_resets := 1;

    sdram_request := false;
    sdram_ack := false;
    drain := D_IDLE;
    drain_left := 0;
    sdram.epoch := false;
    sdram.offset := 0;
    sdram.stream := none();
    for i: index_t do ring[i] := none(); endfor;

    -- the FIFO restarts at both ends, which aborts a payload in R4
    clear_fifo();
    clear_r4();

    -- The controller initialises for 200 us before it returns a read, so a
    -- running fetcher sees sdram_up low first and reports the ring lost.
    -- The core sees the acknowledgement fall within three core_clk cycles.
    -- A request dropped on the stale one in that time ends either as a
    -- reset just after the drop, or in a repeated flip that the SDRAM side
    -- completes before the transport can commit a new payload.
    if MARGIN_SDRAM_ACK then sdram_ack_sync := false; endif;

    sdram_up := false;
    if lane_running() & MARGIN_INIT then
      up_sync := false;
      if seen = 2 then lost := true; endif;
    endif;

    -- a source reset holds a word of zeros, which is the state just set
    undefine to_core;
    to_core.pending := core_pending;
    if core_pending then
      to_core.held := sdram;
      to_core.gen := resets_started;
    endif;
    undefine to_eth;
    to_eth.pending := ETH_RESET & eth_pending;
    if to_eth.pending then
      to_eth.held := sdram;
      to_eth.gen := resets_started;
    endif;
  end;
end;

-------------------------------------------------------------------------------
-- properties

invariant "the lane never takes a published offset of an older stream"
  live() -> (published_stream = core_tag | published_stream = none());

invariant "a ring lost after the lane reset is reported"
  live() -> published_stream != none();

liveness "every lane reset ends and the last stream finishes or reports a lost ring"
  !PROGRESS | (resets_started = RESETS & control = C_IDLE & (consumed = LEN | lost));
