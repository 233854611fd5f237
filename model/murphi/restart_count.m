-- Restart-frame count of a lane

const
  FLIGHT: 3;      -- frames on the link at once
  TOP: 4;         -- top of due, one above FLIGHT as 511 is above 263
  NARROW: 2;      -- top of a count too narrow for FLIGHT clears

  -- environment
  LOCKED_LOSS: true;      -- a frame with a CRC error is dropped while locked
  UNLOCKED_READS: true;   -- the reader reads frames while unlocked and not flushed

  -- rule switches, each true in the design
  COUNT_UNLOCKED_RULE: true;
  RESET_UNKNOWN_RULE: true;
  HOLD_RULE: true;
  WIDE_COUNT_RULE: true;
  EXPECTS_FRAME_RULE: true;     -- the limit takes the link down only while a frame is due

type
  due_t: 0..TOP;
  count_t: 0..FLIGHT;

  -- An open host may request global clears and may go quiet for good. A
  -- busy host has a global clear request pending at all times.
  host_t: enum { OPEN, QUIET, BUSY };

  frame_t: record
    restart: boolean;
    current: boolean;             -- sent since the chip's latest clear
  end;

var
  -- link
  frames: array [0..FLIGHT-1] of frame_t;
  frame_count: count_t;
  locked: boolean;

  -- reader
  waiting: boolean;
  due: due_t;
  exact: boolean;
  aged: boolean;                  -- age has reached the restart limit
  answered: boolean;

  -- core
  host: host_t;
  global_pending: boolean;
  relock_wanted: boolean;
  relock_pending: boolean;

  -- checks
  missed: boolean;                -- a restart frame lost while exact, no flush since
  postponed: boolean;             -- a clear restarted the age of a count that is not exact

-- Reader and core

function due_top(): due_t;
begin
  if WIDE_COUNT_RULE then
    return TOP;
  end;
  return NARROW;
end;

function restarts_sent(): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to FLIGHT-1 do
    if i < frame_count then
      if frames[i].restart then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function clear_hold(): boolean;
begin
  return HOLD_RULE & locked & !exact & due != 0;
end;

function restart_due(): boolean;
begin
  return !answered & !aged;
end;

function clear_wanted(): boolean;
begin
  return (global_pending & !clear_hold()) | relock_pending;
end;

-- Apply the per-cycle registers after every event
procedure settle();
begin
  if !locked then
    exact := false;
    relock_wanted := false;
  elsif due = 0 then
    exact := true;
  end;
  if !locked | exact then
    postponed := false;
  end;
  if locked & relock_wanted & !restart_due() then
    relock_wanted := false;
    relock_pending := true;
  end;
end;

procedure link_down();
begin
  locked := false;
  waiting := true;
  exact := false;
  missed := false;
  settle();
end;

procedure take_down();
begin
  if !missed then
    error "link taken down with no restart frame lost";
  end;
  link_down();
end;

-- Send at most one ordinary frame between restart frames, because more
-- of them change nothing in the reader
function last_ordinary(): boolean;
begin
  if frame_count = 0 then
    return false;
  end;
  return !frames[frame_count - 1].restart;
end;

procedure pop();
begin
  for i := 0 to FLIGHT-2 do
    if i + 1 < frame_count then
      frames[i] := frames[i+1];
    end;
  end;
  undefine frames[frame_count - 1];
  frame_count := frame_count - 1;
end;

procedure count_down();
begin
  if due > 0 then
    due := due - 1;
  end;
end;

-- Clear the chip and count its restart frame
procedure clear_chip();
begin
  -- chip
  for i := 0 to FLIGHT-1 do
    if i < frame_count then
      frames[i].current := false;
    end;
  end;
  frames[frame_count].restart := true;
  frames[frame_count].current := true;
  frame_count := frame_count + 1;

  -- reader
  if locked & !exact then
    if postponed then
      error "limit of a count that is not exact postponed twice";
    end;
    postponed := true;
  end;
  if locked & due = 0 then
    exact := true;
  end;
  if locked | COUNT_UNLOCKED_RULE then
    if due >= due_top() then
      due := due_top();
    else
      due := due + 1;
    end;
  end;
  waiting := true;
  aged := false;
  answered := false;
  settle();
end;

procedure reset_core();
begin
  if RESET_UNKNOWN_RULE then
    due := due_top();
  else
    due := 0;
  end;
  waiting := true;
  exact := false;
  aged := false;
  answered := false;
  locked := false;
  missed := false;
  postponed := false;
  global_pending := host = BUSY;
  relock_wanted := false;
  relock_pending := false;
  settle();
  clear_chip();
end;

-- Host

rule "host requests a global clear"
  host = OPEN & !global_pending
==>
begin
  global_pending := true;
end;

rule "host goes quiet"
  host = OPEN
==>
begin
  host := QUIET;
end;

-- Core

rule "core clears the chip"
  frame_count < FLIGHT & clear_wanted()
==>
begin
  if global_pending & !clear_hold() then
    global_pending := host = BUSY;
  else
    relock_pending := false;
  end;
  clear_chip();
end;

-- A core reset loses the reader's state and holds the link in reset, and
-- the time base issues a global clear right after it.
rule "core reset"
  frame_count < FLIGHT
==>
begin
  reset_core();
end;

-- The limit comes only once every restart frame has arrived or been lost.
-- It also waits for a clear that can go, because a clear leaves within a
-- few cycles and the limit is 3,150 cycles.
rule "restart limit"
  !aged & restarts_sent() = 0 & !clear_wanted()
==>
begin
  if waiting & exact & (due != 0 | !EXPECTS_FRAME_RULE) then
    take_down();
  end;
  due := 0;
  aged := true;
  settle();
end;

-- Chip and link

rule "chip sends a frame"
  frame_count < FLIGHT & !last_ordinary()
==>
begin
  frames[frame_count].restart := false;
  frames[frame_count].current := true;
  frame_count := frame_count + 1;
end;

rule "link goes down"
  locked
==>
begin
  link_down();
end;

rule "link locks"
  !locked
==>
begin
  locked := true;
  relock_wanted := true;
  settle();
end;

rule "frame lost while unlocked"
  !locked & frame_count > 0
==>
begin
  pop();
end;

rule "frame lost to a CRC error"
  LOCKED_LOSS & locked & frame_count > 0
==>
begin
  if frames[0].restart & exact then
    missed := true;
  end;
  pop();
end;

-- Reader

rule "reader reads a frame"
  frame_count > 0 & (locked | UNLOCKED_READS)
==>
var frame: frame_t;
begin
  frame := frames[0];
  pop();

  if frame.restart then
    if locked & !waiting then
      count_down();
      take_down();
    elsif locked & due <= 1 then
      if !frame.current then
        error "restart frame of an earlier clear ends the wait";
      end;
      count_down();
      waiting := false;
      answered := true;
      relock_wanted := false;
    else
      count_down();
    end;
  elsif locked & !waiting & !frame.current then
    error "frame of an earlier time base passed into the stream";
  end;
  settle();
end;

-- Progress

liveness "lane ends its wait with the host quiet or busy"
  host != OPEN & locked & !waiting;

liveness "global clear request served"
  host = BUSY | !global_pending;

ruleset busy: boolean do
  startstate "power-up"
  begin
    undefine frames;
    frame_count := 0;
    if busy then
      host := BUSY;
    else
      host := OPEN;
    end;
    reset_core();
  end;
end;
