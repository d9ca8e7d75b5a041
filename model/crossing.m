-- Four-phase crossing with a held bundle, one direction

const
  -- Waits after a side's own reset, counted in edges of the other side's
  -- clock. Three is the least that passes for either side.
  SENDER_WAIT: 3;
  RECEIVER_WAIT: 3;

  -- The receiver holds off its capture for its own wait as well. Without
  -- this, a short receiver reset lets the sender drop req, see ack low and
  -- reload while the receiver still holds the old req in its synchronizer,
  -- and the capture at its next edge takes a mixed bundle.
  RECEIVER_WAITS: true;

  -- bundle half never written since power-up
  UNWRITTEN: 2;

type
  version_t: 0..2;
  count_t: 0..3;

var
  -- sender
  req: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  bundle_low: version_t;
  bundle_high: version_t;
  settling: boolean;
  settle_edges: 0..1;
  sender_waiting: boolean;
  sender_seen: count_t;

  -- receiver
  ack: boolean;
  req_meta: boolean;
  req_sync: boolean;
  receiver_waiting: boolean;
  receiver_seen: count_t;

  -- checker state
  version: version_t;
  delivered: boolean;
  disturbed: boolean;
  resets_enabled: boolean;

function next_version(v: version_t): version_t;
begin
  if v = 0 then
    return 1;
  endif;
  return 0;
end;

procedure reset_sender();
begin
  req := false;
  ack_meta := false;
  ack_sync := false;
  sender_waiting := true;
  sender_seen := 0;
  disturbed := true;
end;

procedure reset_receiver();
begin
  ack := false;
  req_meta := false;
  req_sync := false;
  receiver_waiting := RECEIVER_WAITS;
  if RECEIVER_WAITS then
    receiver_seen := 0;
  else
    undefine receiver_seen;
  endif;
  disturbed := true;
end;

-- Once every level and synchronizer is low, nothing from before a reset
-- is still in flight.
procedure settle_check();
begin
  if !req & !ack & !ack_meta & !ack_sync & !req_meta & !req_sync & !settling then
    disturbed := false;
  endif;
end;

-- sender clock edge
procedure sender_edge(end_wait: boolean);
var
  load: boolean;
  release: boolean;
begin
  load := !sender_waiting & !req & !ack_sync;
  release := req & ack_sync;

  ack_sync := ack_meta;
  ack_meta := ack;

  if load then
    version := next_version(version);
    bundle_low := version;
    settling := true;
    settle_edges := 0;
    delivered := false;
    req := true;
  endif;

  if release then
    assert disturbed | delivered "acknowledge of a request whose bundle was never captured";
    req := false;
  endif;

  if end_wait then
    sender_waiting := false;
    undefine sender_seen;
  endif;

  if receiver_waiting & receiver_seen < RECEIVER_WAIT then
    receiver_seen := receiver_seen + 1;
  endif;
end;

-- receiver clock edge
procedure receiver_edge(end_wait: boolean);
var
  capture: boolean;
  release: boolean;
begin
  capture := !receiver_waiting & !ack & req_sync;
  release := ack & !req_sync;

  req_sync := req_meta;
  req_meta := req;

  if capture then
    assert bundle_low != UNWRITTEN & bundle_high != UNWRITTEN "capture of an unwritten bundle";
    assert bundle_low = bundle_high "capture of a mixed bundle";
    assert disturbed | (req & bundle_low = version) "request the sender did not make";
    if bundle_low = version & bundle_high = version then
      delivered := true;
    endif;
    ack := true;
  endif;

  if release then
    ack := false;
  endif;

  if settling then
    settle_edges := 1;
  endif;

  if end_wait then
    receiver_waiting := false;
    undefine receiver_seen;
  endif;

  if sender_waiting & sender_seen < SENDER_WAIT then
    sender_seen := sender_seen + 1;
  endif;
end;

-- Configuration (fabric to core) and snapshot (core to fabric) are two
-- instances of this crossing, so either clock can be the sender's. Each
-- rule firing is one edge of one clock, and the interleaving gives every
-- ratio of the two clocks. A level that changes at an edge is seen at that
-- edge or the next, which covers the first synchronizer flop resolving
-- either way.
startstate "power-up, both sides in reset"
begin
  bundle_low := UNWRITTEN;
  bundle_high := UNWRITTEN;
  settling := false;
  undefine settle_edges;
  version := UNWRITTEN;
  delivered := false;
  resets_enabled := true;
  reset_sender();
  reset_receiver();
end;

ruleset end_wait: boolean do
  rule "sender clock edge"
    !settling &
    (end_wait -> (sender_waiting & sender_seen >= SENDER_WAIT))
  ==>
  begin
    sender_edge(end_wait);
    settle_check();
  end;

  rule "receiver clock edge"
    !(settling & settle_edges = 1) &
    (end_wait -> (receiver_waiting & receiver_seen >= RECEIVER_WAIT))
  ==>
  begin
    receiver_edge(end_wait);
    settle_check();
  end;
end;

-- A load writes the low half of the bundle at the sender's edge and the
-- high half here, before the receiver's second edge after the load
-- (bundle paths are held to one receiver period). A capture at the
-- receiver's first edge after a load can therefore see a mix.
rule "high half of the bundle settles"
  settling
==>
begin
  bundle_high := bundle_low;
  settling := false;
  undefine settle_edges;
  settle_check();
end;

rule "sender reset"
  resets_enabled
==>
begin
  reset_sender();
end;

rule "receiver reset"
  resets_enabled
==>
begin
  reset_receiver();
end;

-- Resets stop for good, so a stuck state cannot be left through a reset.
rule "no more resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

liveness "a complete bundle of the current version is captured"
  delivered;
