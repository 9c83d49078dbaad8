package voq_ref_model_pkg;

  // SIZES AND FIXED TIMES
  localparam int DESTS = voq_pkg::DESTS;
  localparam int CLASSES = 4;
  localparam int QUEUES = DESTS * CLASSES;
  localparam int PORTS = 4;
  localparam int SEQ_MOD = 4096;
  localparam int GRANT_TO_FLIT = 5;
  localparam int READY_TO_GRANT = 1;
  localparam int MAC_INFLIGHT = 7;
  localparam int LINK_EFFECT = 10;                 // core cycles from a taken update to its effect
  localparam int STAT_LATENCY = 24;
  localparam int STAT_SWEEP = 128;
  localparam int BUFFER_ENTRIES = 512;
  localparam int BUFFER_SHARE_RESET = 128;
  localparam int BUFFER_RESERVE = 384 / DESTS;    // entries kept for each destination
  localparam int BUFFER_POOL = BUFFER_ENTRIES - DESTS * BUFFER_RESERVE;
  localparam int LINK_SYNC_EDGES = 3;             // core edges from a link reset's fall to the credit table
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // HEADER AND UPDATE FIELDS
  localparam int KIND_DATA = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_STAT = 2;
  localparam int KIND_RESERVED = 3;
  localparam int TARGET_TOP = 4;

  // REGISTER ADDRESSES
  localparam int ADDR_CREDIT_LIMIT = 'h000;
  localparam int ADDR_WINDOW_SIZE = 'h080;
  localparam int ADDR_DEST_ENABLE = 'h0A0;
  localparam int ADDR_BUFFER_SHARE = 'h0C0;
  localparam int ADDR_PLANE_ENABLE = 'h000;
  localparam int ADDR_STALL_BOUND = 'h001;
  localparam int STAT_DECODE = 'h200;
  localparam int STAT_STALL = 'h201;
  localparam int STAT_FLUSH = 'h202;
  localparam int STAT_CAP = 'h203;
  localparam int STAT_CLAMP = 'h204;
  localparam int STAT_ACK = 'h205;

  // DISCARD REASONS
  localparam int CAN_DECODE = 1;
  localparam int CAN_STALL = 2;
  localparam int CAN_CAP = 4;
  localparam int CAN_FLUSH = 8;
  localparam int CAN_RESET = 16;

  // COUNTER NUMBERS within a port
  localparam int CNT_DECODE = 0;
  localparam int CNT_STALL = 1;
  localparam int CNT_FLUSH = 2;
  localparam int CNT_CAP = 3;
  localparam int CNT_CLAMP = 4;
  localparam int CNT_ACK = 5;
  localparam int COUNTERS = 6;

  typedef enum int {NO = 0, MAYBE = 1, YES = 2} tristate_t;

  // admission of a flit at its partition
  localparam int ADMIT = 0;
  localparam int ADMIT_MAYBE = 1;
  localparam int CAP_DISCARD = 2;

  function automatic logic [511:0] payload_of(int unsigned id);
    logic [31:0] word;
    logic [511:0] data;
    word = id;
    data[31:0] = id;
    for (int k = 1; k < 16; k++) begin
      word = word * 32'h9E37_79B1 + k;
      word = word ^ (word >> 15);
      data[32*k +: 32] = word;
    end
    return data;
  endfunction

  function automatic int plane_of(int dest, logic [3:0] enables);
    int list[4];
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (enables[p]) begin
        list[count] = p;
        count++;
      end
    end
    if (count == 0) return -1;
    return list[dest % count];
  endfunction

  function automatic logic [63:0] data_header(int dest, int cls, bit last, logic [15:0] tag);
    logic [63:0] header;
    header = '0;
    header[4:0] = dest[4:0];
    header[6:5] = cls[1:0];
    header[7] = last;
    header[31:16] = tag;
    return header;
  endfunction

  function automatic logic [63:0] config_header(int target, int addr, logic [31:0] value);
    logic [63:0] header;
    header = '0;
    header[63:62] = 2'b01;
    header[58:56] = target[2:0];
    header[41:32] = addr[9:0];
    header[31:0] = value;
    return header;
  endfunction

  function automatic logic [63:0] stat_header(int port, int addr, logic [15:0] tag);
    logic [63:0] header;
    header = '0;
    header[63:62] = 2'b10;
    header[57:56] = port[1:0];
    header[41:32] = addr[9:0];
    header[15:0] = tag;
    return header;
  endfunction

  function automatic logic [63:0] credit_update(int dest, int cls, int count);
    logic [63:0] data;
    data = '0;
    data[63:62] = 2'b01;
    data[4:0] = dest[4:0];
    data[6:5] = cls[1:0];
    data[15:8] = count[7:0];
    return data;
  endfunction

  function automatic logic [63:0] ack_update(int dest, int seq);
    logic [63:0] data;
    data = '0;
    data[63:62] = 2'b10;
    data[4:0] = dest[4:0];
    data[27:16] = seq[11:0];
    return data;
  endfunction

  // XORSHIFT RANDOM, the same stream in every simulator
  class voq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

  // Arrays of queues are kept as arrays of these, and changed only through their own methods: the
  // simulator that runs the checks in CI loses entries pushed onto an array element's queue directly.
  class voq_list;
    longint items[$];

    function void push(longint value);
      items.push_back(value);
    endfunction

    function int size();
      return items.size();
    endfunction

    function longint get(int index);
      return items[index];
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void remove(longint value);
      foreach (items[i]) begin
        if (items[i] == value) begin
          items.delete(i);
          return;
        end
      end
    endfunction

    function void keep_last(int count);
      while (items.size() > count) void'(items.pop_front());
    endfunction
  endclass

  // FLIT RECORD
  class voq_flit;
    int id;
    int channel;
    int dest;
    int cls;
    bit last;
    logic [15:0] tag;
    longint send_edge;
    logic [3:0] planes;
    bit can_deliver;
    int reasons;
    bit seen;
    bit resolved;
    int seen_port;
    longint seen_edge;
    int epoch;
    int event_index[PORTS][4];
    int admission[PORTS];
    bit by_wait[PORTS];                 // admitted only by a wait at the pool

    function new();
      seen = 0;
      resolved = 0;
      seen_port = -1;
      seen_edge = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 4; c++) event_index[p][c] = -1;
        admission[p] = ADMIT;
        by_wait[p] = 0;
      end
    endfunction
  endclass

  // COUNTER EVENTS
  // An event may be certain or only possible, and lies somewhere in [first, latest].
  typedef struct {
    longint first;
    longint latest;
    bit certain;
    bit alive;
  } counter_event_t;

  class voq_counter;
    counter_event_t events[$];
    longint answered_value;
    bit answered;

    function int add(longint first, longint latest, bit certain);
      counter_event_t entry;
      entry.first = first;
      entry.latest = latest;
      entry.certain = certain;
      entry.alive = 1;
      events.push_back(entry);
      return events.size() - 1;
    endfunction

    function void clear();
      events.delete();
      answered = 0;
    endfunction

    function void bounds(longint taken, longint answer, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (!events[i].alive) continue;
        if (events[i].certain && events[i].latest < taken) low++;
        if (events[i].first <= answer) high++;
      end
    endfunction
  endclass

  typedef struct {
    longint cycle;
    longint certain;         // edge from which the write has surely acted
    int value;
  } enable_write_t;

  // Writes of one top register, to find the values it may have had at some edge.
  class voq_history;
    enable_write_t writes[$];

    function void restart(int value);
      writes.delete();
      writes.push_back('{cycle: -1000, certain: -1000, value: value});
    endfunction

    function void add(longint cycle, longint certain, int value);
      writes.push_back('{cycle: cycle, certain: certain, value: value});
    endfunction

    function int last();
      return writes[writes.size() - 1].value;
    endfunction

    function void open_held(longint certain);
      foreach (writes[i]) begin
        if (writes[i].certain == NEVER) writes[i].certain = certain;
      end
    endfunction

    function void possible(longint first, longint latest, output int values[$]);
      int start;
      values.delete();
      start = 0;
      foreach (writes[i]) begin
        if (writes[i].certain <= first) start = i;
      end
      for (int i = start; i < writes.size(); i++) begin
        if (writes[i].cycle <= latest) values.push_back(writes[i].value);
      end
    endfunction
  endclass

  typedef struct {
    int kind;                // 0 config write, 1 link update
    int port;
    int addr;
    longint value;
    longint stamp;
  } model_event_t;

  typedef struct {
    int channel;
    int port;
    int addr;
    logic [15:0] tag;
    longint taken;
    bit answered;
  } stat_read_t;


  // PARTITION STATE
  class voq_port_state;
    int credit[QUEUES];
    int limit[QUEUES];
    bit limit_set[QUEUES];
    longint limit_edge[QUEUES];
    int pending_delta[QUEUES];
    longint pending_until[QUEUES];
    int window[DESTS];
    bit window_set[DESTS];
    longint window_edge[DESTS];
    int old_window[DESTS];
    longint window_until[DESTS];
    int sent[DESTS];
    int acked[DESTS];
    bit enable[DESTS];
    bit old_enable[DESTS];
    longint enable_until[DESTS];
    int share;
    int old_share;
    longint share_until;
    longint last_grant[QUEUES];
    longint last_return[QUEUES];
    longint last_ack[DESTS];
    int last_dest;
    bit last_dest_valid;
    voq_list held[QUEUES];
    voq_list sent_edges[QUEUES];
    logic [63:0] word_base[QUEUES];     // preloaded queue word less the flits counted before it
    voq_counter counters[COUNTERS];
    bit maybe_limit[QUEUES];
    int maybe_limit_value[QUEUES];
    bit maybe_window[DESTS];
    int maybe_window_value[DESTS];
    bit settled;
    longint settle_edge;
    longint flit_edge;
    bit ready_hist[64];
    int inflight;
    longint link_clear_edge;
    bit link_clear_pending;
    voq_list undated_caps[4];           // certain cap discards of each channel, by flit id, not yet dated
    voq_list waiters;                   // flits that may wait at the pool, by flit id
    longint data_edge[4];               // last flit of each channel toward this port
    int seen_from[4];                   // last flit of each channel seen here; those before it are past allocation

    function new();
      for (int c = 0; c < COUNTERS; c++) counters[c] = new();
      for (int c = 0; c < 4; c++) undated_caps[c] = new();
      waiters = new();
      for (int q = 0; q < QUEUES; q++) begin
        held[q] = new();
        sent_edges[q] = new();
      end
      reset_core();
    endfunction

    function void reset_link_state();
      for (int q = 0; q < QUEUES; q++) begin
        credit[q] = 0;
        limit[q] = 0;
        limit_set[q] = 0;
        limit_edge[q] = NEVER;
        pending_delta[q] = 0;
        pending_until[q] = -1;
        last_return[q] = -100;
        maybe_limit[q] = 0;
      end
      for (int d = 0; d < DESTS; d++) begin
        window[d] = 0;
        window_set[d] = 0;
        window_edge[d] = NEVER;
        old_window[d] = 0;
        window_until[d] = -1;
        sent[d] = 0;
        acked[d] = 0;
        last_ack[d] = -100;
        maybe_window[d] = 0;
      end
      last_dest_valid = 0;
      link_clear_pending = 0;
    endfunction

    function void reset_core();
      reset_link_state();
      settle_edge = 0;
      last_dest = 0;
      for (int q = 0; q < QUEUES; q++) begin
        last_grant[q] = -100;
        held[q].clear();
        sent_edges[q].clear();
        word_base[q] = '0;
      end
      for (int d = 0; d < DESTS; d++) begin
        enable[d] = 0;
        old_enable[d] = 0;
        enable_until[d] = -1;
      end
      share = 128;
      old_share = 128;
      share_until = -1;
      for (int c = 0; c < COUNTERS; c++) counters[c].clear();
      for (int c = 0; c < 4; c++) begin
        undated_caps[c].clear();
        data_edge[c] = -1000;
        seen_from[c] = 0;
      end
      waiters.clear();
      settled = 0;
      flit_edge = -1;
      inflight = 0;
      for (int i = 0; i < 64; i++) ready_hist[i] = 0;
    endfunction
  endclass

  // REFERENCE MODEL
  class voq_ref_model;
    // check settings; spec values unless noted
    int link_first_edge = 5;     // first taken clk_link edge after both resets are high
    int cfg_settle = 32;         // bench bound on a configuration write's effect
    int decode_window = 4;       // edges from the NoC handshake to the plane choice
    int reeligible_maybe = 6;    // a queue granted 4 or 5 edges ago may or may not be eligible
    // The credit table sees a link reset LINK_SYNC_EDGES edges after the edge before its fall, and one edge
    // later with a metastable first stage, so grants up to that edge may still use the old state.
    int link_reset_slack = LINK_SYNC_EDGES + 1;
    int overtake_window = 32;    // edges in which a flit of another channel may pass one toward the same port
    int overtake_margin = 12;    // flits that may pass it: two channel entries of three channels, twice

    int unsigned errors;
    int unsigned reported;
    int unsigned max_reported = 40;
    longint now;
    int epoch;

    voq_flit flits[int];
    int next_id;
    voq_port_state ports[PORTS];
    model_event_t queue_events[$];
    model_event_t held_writes[$];
    stat_read_t reads[$];

    // top registers as possibly seen at decode
    voq_history plane_writes;
    voq_history dest_writes[DESTS];
    longint stall_bound;
    bit stall_possible[PORTS];
    // The bench holds macI_ready of the port low until it clears this, so that no queue of an enabled
    // destination there can leave.
    bit mac_held[PORTS];
    // writes for one port taken from their channels and not yet applied, as scan_writes finds them
    bit written_queue[QUEUES];
    bit written_dest[DESTS];
    int written_share_low;
    int written_share_high;

    // link side
    bit link_in_reset;
    bit core_in_reset;
    int link_edges_open;
    bit link_held;               // partitions hold configuration writes (cfg_ready low)
    longint link_reset_edge;

    voq_list recent_packets[4];
    model_event_t recent_writes[$];

    // order per channel and queue
    int last_seen_id[4][QUEUES][PORTS];

    // figures
    longint flits_per_port[PORTS];
    int unsigned updates_taken;
    int unsigned updates_dropped;
    longint reserved_sent;
    int max_stat_latency;

    function new();
      errors = 0;
      reported = 0;
      now = 0;
      link_in_reset = 0;
      core_in_reset = 0;
      link_edges_open = 0;
      link_held = 0;
      updates_taken = 0;
      updates_dropped = 0;
      reserved_sent = 0;
      max_stat_latency = 0;
      for (int p = 0; p < PORTS; p++) flits_per_port[p] = 0;
      for (int p = 0; p < PORTS; p++) ports[p] = new();
      for (int c = 0; c < 4; c++) recent_packets[c] = new();
      next_id = 1;
      epoch = 0;
      reset_top(0);
    endfunction

    // REPORTING
    function void fail(string text);
      errors++;
      if (reported < max_reported) begin
        reported++;
        $display("ERROR model: edge %0d: %s", now, text);
      end
    endfunction

    function void reset_top(longint cycle);
      if (plane_writes == null) plane_writes = new();
      plane_writes.restart('hF);
      for (int d = 0; d < DESTS; d++) begin
        if (dest_writes[d] == null) dest_writes[d] = new();
        dest_writes[d].restart(0);
      end
      for (int c = 0; c < 4; c++) recent_packets[c].clear();
      recent_writes.delete();
      stall_bound = 1024;
      for (int p = 0; p < PORTS; p++) begin
        stall_possible[p] = 0;
        mac_held[p] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < QUEUES; q++) begin
          for (int p = 0; p < PORTS; p++) last_seen_id[c][q][p] = 0;
        end
      end
      queue_events.delete();
      held_writes.delete();
      reads.delete();
    endfunction


    function int current_plane_enable();
      return plane_writes.last();
    endfunction

    function bit top_dest_enabled(int dest);
      if (dest >= DESTS) return 0;
      return dest_writes[dest].last() != 0;
    endfunction

    // RESETS
    function void core_reset(longint cycle);
      now = cycle;
      epoch++;
      foreach (flits[id]) begin
        if (!flits[id].seen && !flits[id].resolved && flits[id].can_deliver) begin
          flits[id].reasons |= CAN_RESET;
          flits[id].can_deliver = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) ports[p].reset_core();
      reset_top(cycle);
      reserved_sent = 0;
      core_in_reset = 1;
      link_edges_open = 0;
    endfunction

    function void core_release(longint cycle);
      core_in_reset = 0;
    endfunction

    // Grants up to a few edges after the assertion may still use the old credit state.
    function void link_reset(longint cycle);
      now = cycle;
      link_in_reset = 1;
      link_held = 1;
      link_reset_edge = cycle;
      link_edges_open = 0;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].link_clear_pending = 1;
        ports[p].link_clear_edge = cycle + link_reset_slack;
        ports[p].settled = 0;
        reopen_admission(p, -1, 0, 0);
      end
      // An update taken on the link side at this edge or later is still in the FIFO that the reset clears.
      for (int i = queue_events.size() - 1; i >= 0; i--) begin
        if (queue_events[i].kind == 1 && queue_events[i].stamp >= cycle) queue_events.delete(i);
      end
      // A limit or window write taken shortly before the reset may have been held over it instead.
      foreach (recent_writes[i]) mark_maybe(recent_writes[i], cycle);
      foreach (queue_events[i]) begin
        if (queue_events[i].kind == 0) mark_maybe(queue_events[i], cycle);
      end
    endfunction

    function void mark_maybe(model_event_t entry, longint cycle);
      voq_port_state port = ports[entry.port];
      if (entry.stamp + cfg_settle < cycle) return;
      if (entry.addr < ADDR_CREDIT_LIMIT + QUEUES) begin
        port.maybe_limit[entry.addr] = 1;
        port.maybe_limit_value[entry.addr] = int'(entry.value[7:0]);
      end else if (entry.addr >= ADDR_WINDOW_SIZE && entry.addr < ADDR_WINDOW_SIZE + DESTS) begin
        port.maybe_window[entry.addr - ADDR_WINDOW_SIZE] = 1;
        port.maybe_window_value[entry.addr - ADDR_WINDOW_SIZE] = int'(entry.value[11:0]);
      end
    endfunction

    function void link_release(longint cycle);
      link_in_reset = 0;
    endfunction

    // cfg_ready rises some core edges after the release; held writes act from then on.
    function void link_cfg_open(longint cycle);
      link_held = 0;
      for (int d = 0; d < DESTS; d++) dest_writes[d].open_held(cycle + cfg_settle);
      // A write taken from its channel within two edges of the fall can reach the partition while cfg_ready is
      // still high and be cleared by the reset, so its limit or window may or may not hold after the release.
      foreach (held_writes[i]) begin
        if (held_writes[i].stamp <= link_reset_edge + link_reset_slack - 1 &&
            (held_writes[i].addr < ADDR_CREDIT_LIMIT + QUEUES ||
             (held_writes[i].addr >= ADDR_WINDOW_SIZE && held_writes[i].addr < ADDR_WINDOW_SIZE + DESTS))) begin
          mark_maybe(held_writes[i], held_writes[i].stamp);
          continue;
        end
        held_writes[i].stamp = cycle;
        queue_events.push_back(held_writes[i]);
      end
      held_writes.delete();
    endfunction

    // The maybe flags are set at the assertion and outlive the clear that follows.
    function void apply_link_clear(int p);
      voq_port_state port = ports[p];
      bit maybe_limit[QUEUES];
      bit maybe_window[DESTS];
      maybe_limit = port.maybe_limit;
      maybe_window = port.maybe_window;
      port.link_clear_pending = 0;
      port.reset_link_state();
      port.maybe_limit = maybe_limit;
      port.maybe_window = maybe_window;
    endfunction

    // Called at every clk_link edge; returns whether an update offered there is taken.
    function bit link_edge(bit both_high);
      if (!both_high) begin
        link_edges_open = 0;
        return 0;
      end
      link_edges_open++;
      return link_edges_open >= link_first_edge;
    endfunction

    // NOC SIDE
    function int new_flit_id();
      next_id++;
      return next_id - 1;
    endfunction

    function void send_data(int id, int channel, int dest, int cls, bit last, logic [15:0] tag, longint cycle);
      voq_flit flit = new();
      int planes_seen[$];
      int enables_seen[$];
      bit may_enable;
      bit may_disable;
      now = cycle;
      flit.id = id;
      flit.channel = channel;
      flit.dest = dest;
      flit.cls = cls;
      flit.last = last;
      flit.tag = tag;
      flit.send_edge = cycle;
      flit.epoch = epoch;
      flit.planes = 0;
      flit.reasons = 0;
      flit.can_deliver = 0;

      plane_writes.possible(cycle, cycle + decode_window, planes_seen);
      if (dest < DESTS) dest_writes[dest].possible(cycle, cycle + decode_window, enables_seen);
      else enables_seen.push_back(0);
      may_enable = 0;
      may_disable = 0;
      foreach (enables_seen[i]) begin
        if (enables_seen[i] != 0) may_enable = 1;
        else may_disable = 1;
      end
      foreach (planes_seen[i]) begin
        int plane;
        plane = plane_of(dest, planes_seen[i][3:0]);
        if (plane < 0) may_disable = 1;
        else flit.planes[plane] = 1;
      end
      if (dest >= DESTS) may_enable = 0;
      flit.can_deliver = may_enable && flit.planes != 0;
      if (!flit.can_deliver) flit.planes = 0;
      if (may_disable || !flit.can_deliver) begin
        flit.reasons |= CAN_DECODE;
        flit.event_index[channel][0] = ports[channel].counters[CNT_DECODE].add(cycle, cycle + decode_window,
                                                                            !flit.can_deliver);
      end
      // a flit between decode and its partition may meet the flush of a recent disable
      if (may_enable && enables_seen.size() > 1) flit.reasons |= CAN_FLUSH;

      if (flit.can_deliver) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!flit.planes[p]) continue;
          if (dest >= DESTS) continue;
          ports[p].settled = 0;
          if (stall_possible[p]) begin
            flit.reasons |= CAN_STALL;
            flit.event_index[p][1] = ports[p].counters[CNT_STALL].add(cycle, NEVER, 0);
          end
          admit(flit, p, cycle);
          if (flit.reasons & CAN_FLUSH) begin
            flit.event_index[p][2] = ports[p].counters[CNT_FLUSH].add(cycle, NEVER, 0);
          end
        end
      end
      flits[id] = flit;
      note_packet(channel, id);
    endfunction

    function void note_packet(int channel, int id);
      recent_packets[channel].push(id);
      recent_packets[channel].keep_last(2);
    endfunction

    // A flit still in its channel's entry is decoded again from the current enables in every cycle, so the
    // last two packets of each channel may take the enables written now.
    function void redecode_entries(longint cycle);
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < recent_packets[c].size(); i++) begin
          voq_flit flit;
          int id;
          int plane;
          id = int'(recent_packets[c].get(i));
          if (id <= 0 || !flits.exists(id)) continue;
          flit = flits[id];
          if (flit.seen || flit.resolved || (flit.reasons & CAN_RESET)) continue;
          plane = plane_of(flit.dest, 4'(current_plane_enable()));
          if (!top_dest_enabled(flit.dest) || plane < 0) begin
            if (flit.event_index[c][0] < 0) begin
              flit.event_index[c][0] = ports[c].counters[CNT_DECODE].add(cycle, NEVER, 0);
            end
            flit.reasons |= CAN_DECODE;
          end else if (!flit.planes[plane] || !flit.can_deliver) begin
            flit.planes[plane] = 1;
            flit.can_deliver = 1;
            ports[plane].settled = 0;
            admit(flit, plane, cycle);
          end
        end
      end
    endfunction

    // BUFFER ADMISSION
    // The entries that a destination holds at a flit's allocation lie between two counts. The upper one is
    // every flit of the destination sent toward the port and not yet seen. The lower one takes only flits
    // that are surely queued ahead of it and cannot leave: admitted for sure, from the same channel (so in
    // order through the crossbar and the ingress buffer), in a queue that can get no grant (no credit or
    // window written, or a MAC that the bench holds off while no flit ahead may wait at the pool). The flit
    // is admitted or discarded for sure when both counts give the same answer.
    function int held_high(int p, int dest);
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) count += ports[p].held[dest * CLASSES + c].size();
      return count;
    endfunction

    function void note_write(model_event_t entry, int p);
      int addr;
      if (entry.kind != 0 || entry.port != p) return;
      addr = entry.addr;
      if (addr < ADDR_CREDIT_LIMIT + QUEUES) begin
        written_queue[addr] = 1;
      end else if (addr >= ADDR_WINDOW_SIZE && addr < ADDR_WINDOW_SIZE + DESTS) begin
        written_dest[addr - ADDR_WINDOW_SIZE] = 1;
      end else if (addr >= ADDR_DEST_ENABLE && addr < ADDR_DEST_ENABLE + DESTS) begin
        written_dest[addr - ADDR_DEST_ENABLE] = 1;
      end else if (addr == ADDR_BUFFER_SHARE) begin
        if (int'(entry.value[9:0]) < written_share_low) written_share_low = int'(entry.value[9:0]);
        if (int'(entry.value[9:0]) > written_share_high) written_share_high = int'(entry.value[9:0]);
      end
    endfunction

    function void scan_writes(int p, int share_low, int share_high);
      for (int q = 0; q < QUEUES; q++) written_queue[q] = 0;
      for (int d = 0; d < DESTS; d++) written_dest[d] = 0;
      written_share_low = share_low;
      written_share_high = share_high;
      foreach (queue_events[i]) note_write(queue_events[i], p);
      foreach (held_writes[i]) note_write(held_writes[i], p);
    endfunction

    // The ready history must show the hold, so that grants made before it have left their entries.
    function bit mac_stopped(int p);
      if (!mac_held[p] || now < 8) return 0;
      for (int k = 0; k < 8; k++) begin
        if (ports[p].ready_hist[(now - k) % 64]) return 0;
      end
      return 1;
    endfunction

    // Whether a queue can send at the allocation of a flit that arrives now: credit above 0 and window room
    // written, or its destination disabled. The partition registers the flags one edge before they are used,
    // and the allocation edge is not known, so the credit and the room must last past every flit of the
    // queue or destination that may be granted first, and no write, return or acknowledgement may be on its
    // way to them.
    function tristate_t send_state(int p, int q, int overtake);
      voq_port_state port = ports[p];
      int d;
      int outstanding;
      tristate_t enabled;
      tristate_t credit;
      tristate_t window;
      d = q / CLASSES;
      if (port.link_clear_pending || link_held || written_queue[q] || written_dest[d]) return MAYBE;
      enabled = enable_state(port, d, now + 1);
      if (enabled == NO) return YES;
      if ((!port.limit_set[q] && port.maybe_limit[q]) || (!port.window_set[d] && port.maybe_window[d])) return MAYBE;
      if (!port.limit_set[q] || !port.window_set[d]) return enabled == YES ? NO : MAYBE;
      if (now <= port.pending_until[q]) begin
        credit = MAYBE;
      end else if (port.limit[q] == 0) begin
        credit = NO;
      end else if (port.credit[q] - port.held[q].size() - overtake > 0 &&
                   now + 1 - port.last_return[q] > LINK_EFFECT + 1) begin
        credit = YES;
      end else begin
        credit = MAYBE;
      end
      outstanding = (port.sent[d] - port.acked[d] + SEQ_MOD) % SEQ_MOD;
      if (now <= port.window_until[d]) begin
        window = MAYBE;
      end else if (port.window[d] == 0) begin
        window = NO;
      end else if (port.window[d] - outstanding - held_high(p, d) - overtake > 0 &&
                   now + 1 - port.last_ack[d] > LINK_EFFECT + 1) begin
        window = YES;
      end else begin
        window = MAYBE;
      end
      if (enabled == YES) return both(credit, window);
      return both(credit, window) == YES ? YES : MAYBE;
    endfunction

    // A flit that may still wait at the pool ahead of one that arrives now: neither seen nor passed by a
    // later flit of its channel on this port.
    function bit may_wait(int p, int id);
      voq_flit flit;
      if (!flits.exists(id)) return 0;
      flit = flits[id];
      if (flit.seen || flit.resolved || flit.epoch != epoch || flit.admission[p] == CAP_DISCARD) return 0;
      return id > ports[p].seen_from[flit.channel];
    endfunction

    function void prune_waiters(int p);
      voq_list waiters = ports[p].waiters;
      for (int i = waiters.size() - 1; i >= 0; i--) begin
        if (!may_wait(p, int'(waiters.get(i)))) waiters.remove(waiters.get(i));
      end
    endfunction

    // A flit that may reach the partition after one of the waiters: later in the same channel, or in another
    // channel within the overtaking window.
    function bit behind_waiter(int p, voq_flit other);
      voq_list waiters = ports[p].waiters;
      for (int i = 0; i < waiters.size(); i++) begin
        voq_flit waiter = flits[int'(waiters.get(i))];
        if (other.channel == waiter.channel ? other.id >= waiter.id :
            other.send_edge >= waiter.send_edge - overtake_window) return 1;
      end
      return 0;
    endfunction

    // While the MAC is held, a flit waiting at the pool keeps the flits behind it out of the buffer until
    // the MAC is let go, and by then flits of queues that can send may have left.
    function bit held_by_mac(int p);
      if (!mac_stopped(p)) return 0;
      prune_waiters(p);
      return ports[p].waiters.size() == 0;
    endfunction

    // A queue whose flits stay in the buffer at least until a flit that arrives now is allocated.
    function bit queue_stuck(int p, int q);
      voq_port_state port = ports[p];
      int d;
      d = q / CLASSES;
      if (port.link_clear_pending || written_queue[q] || written_dest[d]) return 0;
      if (!port.enable[d] || now <= port.enable_until[d]) return 0;
      if (held_by_mac(p)) return 1;
      return send_state(p, q, 0) == NO;
    endfunction

    function int held_low(int p, int dest, int channel);
      voq_port_state port = ports[p];
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        int q;
        q = dest * CLASSES + c;
        if (!queue_stuck(p, q)) continue;
        for (int i = 0; i < port.held[q].size(); i++) begin
          voq_flit other = flits[int'(port.held[q].get(i))];
          if (other.channel == channel && other.reasons == 0 && other.planes == (4'b1 << p) &&
              other.admission[p] == ADMIT && other.epoch == epoch) count++;
        end
      end
      return count;
    endfunction

    // Whether a queue of the flit's destination can send and holds flits in the flags that its allocation
    // reads, and for YES also until an entry is freed for it, so that a wait at the pool ends in admission.
    // YES counts the flits of the destination that are surely queued ahead of every possible waiter, in
    // queues that surely keep their credit and window past them, while the MAC is held. Each entry that
    // their grants free after the MAC is let go goes to the flit or to one of the flits that may reach the
    // partition between the first waiter and it, so two more than those must be queued. The flags lag the
    // enqueue by one edge, so the flit just ahead does not count.
    function tristate_t drain_state(voq_flit flit, int p, int overtake);
      voq_port_state port = ports[p];
      bit possible;
      int ahead;
      int staying;
      possible = 0;
      for (int c = 0; c < CLASSES; c++) begin
        int q;
        q = flit.dest * CLASSES + c;
        if (send_state(p, q, overtake) != NO && (port.held[q].size() > 0 || overtake > 0)) possible = 1;
      end
      if (!possible) return NO;
      if (!mac_stopped(p) || enable_state(port, flit.dest, now + 1) != YES) return MAYBE;
      prune_waiters(p);
      ahead = 0;
      if (port.waiters.size() > 0) begin
        ahead = overtake;
        for (int q = 0; q < QUEUES; q++) begin
          for (int i = 0; i < port.held[q].size(); i++) begin
            if (behind_waiter(p, flits[int'(port.held[q].get(i))])) ahead++;
          end
        end
      end
      staying = 0;
      for (int c = 0; c < CLASSES; c++) begin
        int q;
        q = flit.dest * CLASSES + c;
        if (send_state(p, q, overtake) != YES) continue;
        for (int i = 0; i < port.held[q].size(); i++) begin
          voq_flit other = flits[int'(port.held[q].get(i))];
          if (other.channel == flit.channel && other.reasons == 0 && other.planes == (4'b1 << p) &&
              other.admission[p] == ADMIT && other.epoch == epoch && !behind_waiter(p, other)) staying++;
        end
      end
      return staying >= ahead + 2 ? YES : MAYBE;
    endfunction

    // A flit takes an entry below its reserve or while the pool has room. Otherwise it waits while its queue
    // can send and its destination drains, and is discarded at the cap if either fails, before or during the
    // wait. The occupancy and the pool only fall during a wait, so the upper counts decide an admission and
    // the lower counts a discard; a wait ends in admission for sure only where both flags surely hold.
    function void admit(voq_flit flit, int p, longint cycle);
      voq_port_state port = ports[p];
      int high;
      int low;
      int pool_high;
      int pool_low;
      int share_low;
      int share_high;
      int overtake;
      bit over_pool;                    // possibly, by the upper counts
      tristate_t send;
      tristate_t drain;
      share_low = port.share;
      share_high = port.share;
      if (port.share_until >= now) begin
        if (port.old_share < share_low) share_low = port.old_share;
        if (port.old_share > share_high) share_high = port.old_share;
      end
      scan_writes(p, share_low, share_high);
      share_low = written_share_low;
      share_high = written_share_high;
      // Flits of other channels sent later may still reach the partition first.
      overtake = 0;
      for (int c = 0; c < 4; c++) begin
        if (c != flit.channel && cycle - port.data_edge[c] <= overtake_window) overtake = overtake_margin;
      end
      port.data_edge[flit.channel] = cycle;
      high = held_high(p, flit.dest) + overtake;
      pool_high = overtake;
      for (int d = 0; d < DESTS; d++) pool_high += held_high(p, d) > BUFFER_RESERVE ? held_high(p, d) - BUFFER_RESERVE : 0;
      over_pool = high >= BUFFER_RESERVE && pool_high >= BUFFER_POOL;
      send = send_state(p, flit.dest * CLASSES + flit.cls, overtake);
      drain = over_pool && send != NO ? drain_state(flit, p, overtake) : NO;
      flit.admission[p] = ADMIT_MAYBE;
      flit.by_wait[p] = 0;
      if (high < share_low && (!over_pool || (send == YES && drain == YES))) begin
        flit.admission[p] = ADMIT;
        flit.by_wait[p] = over_pool;
      end else if ($countones(flit.planes) == 1) begin
        low = held_low(p, flit.dest, flit.channel);
        pool_low = 0;
        for (int d = 0; d < DESTS; d++) begin
          int count;
          count = d == flit.dest ? low : held_low(p, d, flit.channel);
          pool_low += count > BUFFER_RESERVE ? count - BUFFER_RESERVE : 0;
        end
        if (low >= share_high ||
            (low >= BUFFER_RESERVE && pool_low >= BUFFER_POOL && (send == NO || drain == NO))) begin
          flit.admission[p] = CAP_DISCARD;
        end
      end
      if (over_pool && send != NO && drain != NO && flit.admission[p] != CAP_DISCARD) begin
        prune_waiters(p);
        port.waiters.push(flit.id);
      end
      if (flit.admission[p] == ADMIT) begin
        port.held[flit.dest * CLASSES + flit.cls].push(flit.id);
        return;
      end
      flit.reasons |= CAN_CAP;
      if (flit.admission[p] == ADMIT_MAYBE) begin
        port.held[flit.dest * CLASSES + flit.cls].push(flit.id);
        flit.event_index[p][3] = port.counters[CNT_CAP].add(cycle, NEVER, 0);
      end else begin
        // dated when a later flit of the same channel leaves this port
        flit.can_deliver = 0;
        flit.event_index[p][3] = port.counters[CNT_CAP].add(cycle, NEVER, 1);
        port.undated_caps[flit.channel].push(flit.id);
      end
    endfunction

    // A write or a link reset taken now can change what a flit not yet allocated finds there. Its sure
    // cap discards are taken back to possible, and may now wait at the pool, and so are admissions that rest
    // on a wait, which needs the queues of the flit's destination able to send (every admission, for a
    // BUFFER_SHARE write). A flit is past its allocation once a later flit of its channel has left the same
    // port.
    function void reopen_admission(int p, int dest, bit caps, bit all_admits);
      voq_port_state port = ports[p];
      if (caps) begin
        for (int c = 0; c < 4; c++) begin
          voq_list undated = port.undated_caps[c];
          for (int i = 0; i < undated.size(); i++) begin
            voq_flit flit = flits[int'(undated.get(i))];
            int index;
            if (flit.resolved) continue;
            flit.admission[p] = ADMIT_MAYBE;
            flit.can_deliver = 1;
            index = flit.event_index[p][3];
            if (index >= 0) begin
              port.counters[CNT_CAP].events[index].certain = 0;
              port.counters[CNT_CAP].events[index].latest = NEVER;
            end
            port.held[flit.dest * CLASSES + flit.cls].push(flit.id);
            port.waiters.push(flit.id);
          end
          undated.clear();
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (dest >= 0 && q / CLASSES != dest) continue;
        for (int i = 0; i < port.held[q].size(); i++) begin
          voq_flit flit = flits[int'(port.held[q].get(i))];
          if (flit.admission[p] != ADMIT || flit.epoch != epoch || flit.seen || flit.resolved) continue;
          if (!flit.by_wait[p] && !all_admits) continue;
          if (flit.id < port.seen_from[flit.channel]) continue;
          flit.admission[p] = ADMIT_MAYBE;
          flit.by_wait[p] = 0;
          flit.reasons |= CAN_CAP;
          flit.event_index[p][3] = port.counters[CNT_CAP].add(flit.send_edge, NEVER, 0);
        end
      end
    endfunction

    function void send_reserved(int channel, longint cycle);
      now = cycle;
      note_packet(channel, 0);
      reserved_sent++;
      void'(ports[channel].counters[CNT_DECODE].add(cycle, cycle + decode_window, 1));
    endfunction

    function void send_config(int channel, int target, int addr, logic [31:0] value, longint cycle);
      model_event_t entry;
      now = cycle;
      note_packet(channel, 0);
      if (target == TARGET_TOP) begin
        if (addr == ADDR_PLANE_ENABLE) begin
          plane_writes.add(cycle, cycle + cfg_settle, int'(value[3:0]));
          redecode_entries(cycle);
        end else if (addr == ADDR_STALL_BOUND) begin
          stall_bound = value[15:0];
        end else if (addr >= ADDR_DEST_ENABLE && addr < ADDR_DEST_ENABLE + DESTS) begin
          int dest;
          dest = addr - ADDR_DEST_ENABLE;
          // a DEST_ENABLE write waits in its channel while any partition holds its writes
          dest_writes[dest].add(cycle, link_held ? NEVER : cycle + cfg_settle, int'(value[0]));
          if (!value[0]) flush_marks(dest, cycle);
          redecode_entries(cycle);
          for (int p = 0; p < PORTS; p++) begin
            entry = '{kind: 0, port: p, addr: addr, value: value[0], stamp: cycle};
            partition_write(entry);
            reopen_admission(p, dest, 1, 0);
          end
        end
        return;
      end
      if (target >= PORTS) return;
      entry = '{kind: 0, port: target, addr: addr, value: value, stamp: cycle};
      partition_write(entry);
      if (addr < ADDR_CREDIT_LIMIT + QUEUES) begin
        reopen_admission(target, addr / CLASSES, 1, 0);
      end else if (addr >= ADDR_WINDOW_SIZE && addr < ADDR_WINDOW_SIZE + DESTS) begin
        reopen_admission(target, addr - ADDR_WINDOW_SIZE, 1, 0);
      end else if (addr >= ADDR_DEST_ENABLE && addr < ADDR_DEST_ENABLE + DESTS) begin
        reopen_admission(target, addr - ADDR_DEST_ENABLE, 1, 0);
      end else if (addr == ADDR_BUFFER_SHARE) begin
        reopen_admission(target, -1, 1, 1);
      end
    endfunction

    function void partition_write(model_event_t entry);
      if (link_held) begin
        held_writes.push_back(entry);
      end else begin
        queue_events.push_back(entry);
      end
    endfunction

    // Every unseen flit of the destination may be flushed by a disable.
    function void flush_marks(int dest, longint cycle);
      foreach (flits[id]) begin
        voq_flit flit = flits[id];
        if (flit.dest != dest || flit.seen || flit.resolved || !flit.can_deliver) continue;
        flit.reasons |= CAN_FLUSH;
        for (int p = 0; p < PORTS; p++) begin
          if (flit.planes[p] && flit.event_index[p][2] < 0) begin
            flit.event_index[p][2] = ports[p].counters[CNT_FLUSH].add(cycle, NEVER, 0);
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        ports[p].last_dest_valid = 0;
        ports[p].settled = 0;
      end
    endfunction

    function void send_stat(int channel, int port, int addr, logic [15:0] tag, longint cycle);
      stat_read_t entry;
      note_packet(channel, 0);
      entry.channel = channel;
      entry.port = port;
      entry.addr = addr;
      entry.tag = tag;
      entry.taken = cycle;
      entry.answered = 0;
      reads.push_back(entry);
    endfunction

    // LINK SIDE
    function void link_update(int p, logic [63:0] data, longint stamp);
      model_event_t entry;
      if (data[63:62] != 2'b01 && data[63:62] != 2'b10) return;
      updates_taken++;
      entry = '{kind: 1, port: p, addr: 0, value: data, stamp: stamp};
      queue_events.push_back(entry);
    endfunction

    // EVENT ORDER
    // Events stamped before a grant edge are applied before that grant is checked.
    function void advance(longint grant);
      while (queue_events.size() > 0 && queue_events[0].stamp < grant) begin
        model_event_t entry;
        entry = queue_events.pop_front();
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p].link_clear_pending && ports[p].link_clear_edge <= entry.stamp) apply_link_clear(p);
        end
        if (entry.kind == 0) apply_config(entry);
        else apply_update(entry);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].link_clear_pending && ports[p].link_clear_edge < grant) apply_link_clear(p);
      end
    endfunction

    function void apply_config(model_event_t entry);
      voq_port_state port = ports[entry.port];
      int addr = entry.addr;
      recent_writes.push_back(entry);
      while (recent_writes.size() > 0 && recent_writes[0].stamp + cfg_settle < entry.stamp) begin
        void'(recent_writes.pop_front());
      end
      if (addr < ADDR_CREDIT_LIMIT + QUEUES) begin
        int q;
        int value;
        q = addr;
        value = int'(entry.value[7:0]);
        port.pending_delta[q] = value - port.limit[q];
        port.pending_until[q] = entry.stamp + cfg_settle;
        port.credit[q] += value - port.limit[q];
        port.limit[q] = value;
        if (!port.limit_set[q]) port.limit_edge[q] = entry.stamp;
        port.limit_set[q] = 1;
      end else if (addr >= ADDR_WINDOW_SIZE && addr < ADDR_WINDOW_SIZE + DESTS) begin
        int d;
        d = addr - ADDR_WINDOW_SIZE;
        port.old_window[d] = port.window_set[d] ? port.window[d] : 0;
        port.window_until[d] = entry.stamp + cfg_settle;
        port.window[d] = int'(entry.value[11:0]);
        if (!port.window_set[d]) port.window_edge[d] = entry.stamp;
        port.window_set[d] = 1;
      end else if (addr >= ADDR_DEST_ENABLE && addr < ADDR_DEST_ENABLE + DESTS) begin
        int d;
        d = addr - ADDR_DEST_ENABLE;
        port.old_enable[d] = port.enable[d];
        port.enable_until[d] = entry.stamp + cfg_settle;
        port.enable[d] = entry.value[0];
      end else if (addr == ADDR_BUFFER_SHARE) begin
        port.old_share = port.share;
        port.share_until = entry.stamp + cfg_settle;
        port.share = int'(entry.value[9:0]);
      end
    endfunction

    function void apply_update(model_event_t entry);
      voq_port_state port = ports[entry.port];
      logic [63:0] data = entry.value;
      if (data[63:62] == 2'b01) begin
        int q;
        int sum;
        q = int'(data[4:0]) * CLASSES + int'(data[6:5]);
        if (data[4:0] >= DESTS) return;
        sum = port.credit[q] + int'(data[15:8]);
        if (sum > port.limit[q]) begin
          sum = port.limit[q];
          void'(port.counters[CNT_CLAMP].add(entry.stamp, entry.stamp + LINK_EFFECT + 1, 1));
        end
        port.credit[q] = sum;
        port.last_return[q] = entry.stamp;
      end else begin
        int d;
        int a;
        int step;
        int outstanding;
        d = int'(data[4:0]);
        if (d >= DESTS) return;
        a = int'(data[27:16]);
        step = (a - port.acked[d] + SEQ_MOD) % SEQ_MOD;
        outstanding = (port.sent[d] - port.acked[d] + SEQ_MOD) % SEQ_MOD;
        if (step >= 1 && step <= outstanding) begin
          port.acked[d] = a;
          port.last_ack[d] = entry.stamp;
        end else begin
          void'(port.counters[CNT_ACK].add(entry.stamp, entry.stamp + LINK_EFFECT + 1, 1));
        end
      end
    endfunction

    // MAC SIDE
    function void mac_ready(int p, longint cycle, bit value);
      voq_port_state port = ports[p];
      if (mac_held[p] && value) fail($sformatf("port %0d: macI_ready high while the bench holds it low", p));
      port.ready_hist[cycle % 64] = value;
      if (value) port.inflight = 0;
    endfunction

    function tristate_t credit_state(voq_port_state port, int q, longint grant);
      int credit;
      credit = port.credit[q];
      if (credit <= 0) begin
        if (grant <= port.pending_until[q] && credit - port.pending_delta[q] > 0) return MAYBE;
        return NO;
      end
      if (grant <= port.pending_until[q] && credit - port.pending_delta[q] <= 0) return MAYBE;
      if (grant - port.last_return[q] <= LINK_EFFECT + 1) return MAYBE;
      return YES;
    endfunction

    function tristate_t window_state(voq_port_state port, int d, longint grant);
      int outstanding;
      bit now_open;
      bit old_open;
      outstanding = (port.sent[d] - port.acked[d] + SEQ_MOD) % SEQ_MOD;
      now_open = outstanding < port.window[d];
      old_open = outstanding < port.old_window[d];
      if (grant <= port.window_until[d] && now_open != old_open) return MAYBE;
      if (now_open && grant - port.last_ack[d] <= LINK_EFFECT + 1) return MAYBE;
      return now_open ? YES : NO;
    endfunction

    function tristate_t enable_state(voq_port_state port, int d, longint grant);
      if (grant <= port.enable_until[d] && port.enable[d] != port.old_enable[d]) return MAYBE;
      return port.enable[d] ? YES : NO;
    endfunction

    function tristate_t both(tristate_t a, tristate_t b);
      if (a == NO || b == NO) return NO;
      if (a == MAYBE || b == MAYBE) return MAYBE;
      return YES;
    endfunction

    // Eligibility of a queue at a grant edge, for the settled arbitration checks.
    function tristate_t eligible(int p, int q, longint grant);
      voq_port_state port = ports[p];
      int d;
      int certain;
      tristate_t state;
      d = q / CLASSES;
      certain = 0;
      for (int i = 0; i < port.held[q].size(); i++) begin
        voq_flit flit = flits[int'(port.held[q].get(i))];
        if (flit.reasons == 0 && flit.planes == (4'b1 << p)) certain++;
      end
      if (port.held[q].size() == 0) return NO;
      if (!port.ready_hist[(grant - 1) % 64]) return NO;
      if (!port.limit_set[q] || !port.window_set[d]) begin
        return (port.maybe_limit[q] || port.maybe_window[d]) ? MAYBE : NO;
      end
      if (grant - port.last_grant[q] < 4) return NO;
      state = certain > 0 ? YES : MAYBE;
      if (grant - port.last_grant[q] < reeligible_maybe) state = both(state, MAYBE);
      state = both(state, credit_state(port, q, grant));
      state = both(state, window_state(port, d, grant));
      state = both(state, enable_state(port, d, grant));
      return state;
    endfunction

    function bit stat_skip_possible(int p, longint grant);
      foreach (reads[i]) begin
        if (reads[i].port == p && reads[i].taken <= grant && reads[i].taken + STAT_LATENCY + 8 >= grant) return 1;
      end
      return 0;
    endfunction

    // A queue that was unconfigured may have taken a write held across a link reset.
    function void commit_maybe(voq_port_state port, int q, longint grant);
      int d;
      d = q / CLASSES;
      if (!port.limit_set[q] && port.maybe_limit[q]) begin
        port.credit[q] += port.maybe_limit_value[q];
        port.limit[q] = port.maybe_limit_value[q];
        port.limit_set[q] = 1;
        port.limit_edge[q] = grant - 1;
        port.maybe_limit[q] = 0;
      end
      if (!port.window_set[d] && port.maybe_window[d]) begin
        port.window[d] = port.maybe_window_value[d];
        port.window_set[d] = 1;
        port.window_edge[d] = grant - 1;
        port.maybe_window[d] = 0;
      end
    endfunction

    function void mac_flit(int p, longint cycle, int dest, int cls, bit last, logic [15:0] tag, int seq,
                           logic [511:0] data, bit ready_now);
      voq_port_state port = ports[p];
      longint grant;
      int id;
      int q;
      voq_flit flit;
      int outstanding;
      bit credit_ok;
      bit window_ok;
      now = cycle;
      grant = cycle - GRANT_TO_FLIT;
      port.flit_edge = cycle;
      flits_per_port[p]++;

      // ready and in-flight bound
      if (!ready_now) begin
        port.inflight++;
        if (port.inflight > MAC_INFLIGHT) begin
          fail($sformatf("port %0d: flit %0d after macI_ready fell, more than %0d", p, port.inflight, MAC_INFLIGHT));
        end
      end
      if (!port.ready_hist[(grant - READY_TO_GRANT) % 64]) begin
        fail($sformatf("port %0d: flit at edge %0d but macI_ready was low at edge %0d", p, cycle,
                       grant - READY_TO_GRANT));
      end

      advance(grant);

      // identity
      id = int'(data[31:0]);
      if (!flits.exists(id)) begin
        fail($sformatf("port %0d: flit with unknown payload id %0d (dest %0d class %0d)", p, id, dest, cls));
        return;
      end
      flit = flits[id];
      if (data !== payload_of(id)) fail($sformatf("port %0d: flit %0d payload corrupted", p, id));
      if (flit.seen) begin
        fail($sformatf("port %0d: flit %0d duplicated (first at port %0d edge %0d)", p, id, flit.seen_port,
                       flit.seen_edge));
        return;
      end
      q = dest * CLASSES + cls;
      if (port.settled && grant >= port.settle_edge && flit.dest == dest && flit.cls == cls && dest < DESTS) begin
        check_arbitration(p, q, grant);
      end
      flit.seen = 1;
      flit.seen_port = p;
      flit.seen_edge = cycle;
      date_caps(p, flit.channel, id, cycle);
      if (id > port.seen_from[flit.channel]) port.seen_from[flit.channel] = id;
      for (int k = 0; k < PORTS; k++) begin
        if (flit.dest * CLASSES + flit.cls >= QUEUES) continue;
        ports[k].held[flit.dest * CLASSES + flit.cls].remove(id);
      end
      foreach (flit.event_index[k, c]) begin
        if (flit.event_index[k][c] >= 0) begin
          if (c == 0) ports[k].counters[CNT_DECODE].events[flit.event_index[k][c]].alive = 0;
          if (c == 1) ports[k].counters[CNT_STALL].events[flit.event_index[k][c]].alive = 0;
          if (c == 2) ports[k].counters[CNT_FLUSH].events[flit.event_index[k][c]].alive = 0;
          if (c == 3) ports[k].counters[CNT_CAP].events[flit.event_index[k][c]].alive = 0;
        end
      end
      if (dest >= DESTS) begin
        fail($sformatf("port %0d: flit %0d for destination %0d, beyond DESTS", p, id, dest));
        return;
      end
      if (flit.dest != dest || flit.cls != cls || flit.last != last || flit.tag !== tag) begin
        fail($sformatf("port %0d: flit %0d fields dest %0d class %0d last %0d tag %h, sent dest %0d class %0d last %0d tag %h",
                       p, id, dest, cls, last, tag, flit.dest, flit.cls, flit.last, flit.tag));
      end
      if (flit.resolved) fail($sformatf("port %0d: flit %0d appeared after it was taken as discarded", p, id));
      if (!flit.can_deliver) begin
        fail($sformatf("port %0d: flit %0d should not appear (reasons %0d, sent edge %0d)", p, id, flit.reasons,
                       flit.send_edge));
      end else if (!flit.planes[p]) begin
        fail($sformatf("port %0d: flit %0d dest %0d belongs to planes %b", p, id, dest, flit.planes));
      end
      if (grant <= flit.send_edge) fail($sformatf("port %0d: flit %0d granted before it was sent", p, id));

      // order per channel and queue
      // A destination keeps one plane while the enables are unchanged, so flits of one channel and queue
      // seen on two ports were split by an enable change, and only their order within each port is fixed.
      if (id < last_seen_id[flit.channel][q][p]) begin
        fail($sformatf("port %0d: queue %0d channel %0d: flit %0d after flit %0d", p, q, flit.channel, id,
                       last_seen_id[flit.channel][q][p]));
      end else begin
        last_seen_id[flit.channel][q][p] = id;
      end

      // credit, window, enable, sequence
      commit_maybe(port, q, grant);
      if (!port.limit_set[q] || !port.window_set[dest]) begin
        fail($sformatf("port %0d: queue %0d granted without credit limit and window written", p, q));
      end else if (grant <= port.limit_edge[q] || grant <= port.window_edge[dest]) begin
        fail($sformatf("port %0d: queue %0d granted at edge %0d before its configuration", p, q, grant));
      end
      credit_ok = port.credit[q] > 0 || (grant <= port.pending_until[q] && port.credit[q] - port.pending_delta[q] > 0);
      if (!credit_ok) fail($sformatf("port %0d: queue %0d granted with credit %0d", p, q, port.credit[q]));
      outstanding = (port.sent[dest] - port.acked[dest] + SEQ_MOD) % SEQ_MOD;
      window_ok = outstanding < port.window[dest] ||
                  (grant <= port.window_until[dest] && outstanding < port.old_window[dest]);
      if (!window_ok) begin
        fail($sformatf("port %0d: dest %0d granted with %0d outstanding, window %0d", p, dest, outstanding,
                       port.window[dest]));
      end
      if (!port.enable[dest] && !(grant <= port.enable_until[dest] && port.old_enable[dest])) begin
        fail($sformatf("port %0d: dest %0d granted while disabled", p, dest));
      end
      if (seq != port.sent[dest] % SEQ_MOD) begin
        fail($sformatf("port %0d: dest %0d sequence %0d, expected %0d", p, dest, seq, port.sent[dest] % SEQ_MOD));
      end
      port.credit[q]--;
      port.sent[dest] = (port.sent[dest] + 1) % SEQ_MOD;
      port.last_grant[q] = grant;
      port.last_dest = dest;
      port.last_dest_valid = 1;
      port.sent_edges[q].push(cycle);
    endfunction

    function void date_caps(int p, int channel, int id, longint cycle);
      voq_list undated = ports[p].undated_caps[channel];
      while (undated.size() > 0 && undated.get(0) < id) begin
        voq_flit flit = flits[int'(undated.get(0))];
        int index;
        index = flit.event_index[p][3];
        if (index >= 0 && ports[p].counters[CNT_CAP].events[index].latest > cycle) begin
          ports[p].counters[CNT_CAP].events[index].latest = cycle;
        end
        undated.keep_last(undated.size() - 1);
      end
    endfunction

    // Class priority within a destination and round robin across destinations.
    function void check_arbitration(int p, int q, longint grant);
      voq_port_state port = ports[p];
      int d;
      int c;
      d = q / CLASSES;
      c = q % CLASSES;
      if (eligible(p, q, grant) == NO) begin
        fail($sformatf("port %0d: queue %0d granted at edge %0d while not eligible", p, q, grant));
      end
      for (int k = 0; k < c; k++) begin
        if (eligible(p, d * CLASSES + k, grant) == YES) begin
          fail($sformatf("port %0d: class %0d of dest %0d granted over eligible class %0d", p, c, d, k));
        end
      end
      if (port.last_dest_valid) begin
        for (int step = 1; step < DESTS; step++) begin
          int other;
          other = (port.last_dest + step) % DESTS;
          if (other == d) break;
          for (int k = 0; k < CLASSES; k++) begin
            if (eligible(p, other * CLASSES + k, grant) == YES) begin
              fail($sformatf("port %0d: dest %0d granted after dest %0d, skipping eligible dest %0d", p, d,
                             port.last_dest, other));
              return;
            end
          end
        end
      end
    endfunction

    function void settle(int p, longint cycle);
      ports[p].settled = 1;
      ports[p].settle_edge = cycle;
    endfunction

    function void unsettle(int p);
      ports[p].settled = 0;
    endfunction

    // STATISTICS ANSWERS
    // Every queue word of every port set to one value, as the bench's preload of the files does.
    function void preload_words(logic [63:0] value);
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) ports[p].word_base[q] = value - ports[p].sent_edges[q].size();
      end
    endfunction

    // A counter read at its upper bound shows that every possible event up to the answer has happened, so their
    // flits are taken as discarded and leave the held counts.
    function void take_events(int p, int c, longint cycle);
      voq_counter counter = ports[p].counters[c];
      foreach (flits[id]) begin
        voq_flit flit = flits[id];
        int index;
        index = flit.event_index[p][c];
        if (index < 0 || index >= counter.events.size() || flit.seen || flit.resolved || flit.epoch != epoch) begin
          continue;
        end
        if (!counter.events[index].alive || counter.events[index].certain || counter.events[index].first > cycle) begin
          continue;
        end
        counter.events[index].certain = 1;
        counter.events[index].latest = cycle;
        flit.resolved = 1;
        flit.can_deliver = 0;
        for (int k = 0; k < PORTS; k++) begin
          if (flit.dest * CLASSES + flit.cls < QUEUES) ports[k].held[flit.dest * CLASSES + flit.cls].remove(id);
        end
      end
    endfunction

    function void stat_answer(logic [15:0] tag, logic [63:0] data, longint cycle);
      int index;
      stat_read_t entry;
      voq_port_state port;
      longint low;
      longint high;
      logic [63:0] count;
      now = cycle;
      index = -1;
      foreach (reads[i]) begin
        if (reads[i].tag == tag && !reads[i].answered) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("statistics answer with unknown tag %h", tag));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (reads[i].channel == reads[index].channel && !reads[i].answered) begin
          fail($sformatf("statistics answer %h before the earlier read %h of the same channel", tag, reads[i].tag));
        end
      end
      reads[index].answered = 1;
      entry = reads[index];
      if (cycle - entry.taken > max_stat_latency) max_stat_latency = int'(cycle - entry.taken);
      if (cycle - entry.taken > STAT_LATENCY) begin
        fail($sformatf("statistics answer %h after %0d cycles", tag, cycle - entry.taken));
      end
      port = ports[entry.port];
      if (entry.addr < QUEUES) begin
        low = 0;
        high = 0;
        for (int i = 0; i < port.sent_edges[entry.addr].size(); i++) begin
          if (port.sent_edges[entry.addr].get(i) <= entry.taken) low++;
          if (port.sent_edges[entry.addr].get(i) <= cycle) high++;
        end
        count = data - port.word_base[entry.addr];
        if (count < low || count > high) begin
          fail($sformatf("statistics port %0d queue %0d: %0d, expected %0d to %0d", entry.port, entry.addr, data,
                         port.word_base[entry.addr] + low, port.word_base[entry.addr] + high));
        end
      end else if (entry.addr >= STAT_DECODE && entry.addr <= STAT_ACK) begin
        voq_counter counter = port.counters[entry.addr - STAT_DECODE];
        counter.bounds(entry.taken, cycle, low, high);
        if (high - low < 65536 && ((data[15:0] - low) & 16'hFFFF) > high - low || data[63:16] != 0) begin
          fail($sformatf("statistics port %0d counter %h: %0d, expected %0d to %0d", entry.port, entry.addr,
                         data, low, high));
        end else if (high > low && high - low < 65536 && data[15:0] == high[15:0]) begin
          take_events(entry.port, entry.addr - STAT_DECODE, cycle);
        end
        counter.answered_value = data[15:0];
        counter.answered = 1;
      end
    endfunction

    // PER EDGE
    function void tick(longint cycle);
      now = cycle;
      advance(cycle - GRANT_TO_FLIT);
      for (int p = 0; p < PORTS; p++) begin
        voq_port_state port = ports[p];
        longint grant;
        grant = cycle - GRANT_TO_FLIT;
        if (port.link_clear_pending && port.link_clear_edge + GRANT_TO_FLIT + 2 < cycle) apply_link_clear(p);
        if (port.settled && grant >= port.settle_edge && port.flit_edge != cycle && !stat_skip_possible(p, grant)) begin
          for (int q = 0; q < QUEUES; q++) begin
            if (eligible(p, q, grant) == YES) begin
              fail($sformatf("port %0d: no grant at edge %0d while queue %0d is eligible", p, grant, q));
              port.settled = 0;
              break;
            end
          end
        end
      end
      while (reads.size() > 0 && reads[0].answered) void'(reads.pop_front());
      foreach (reads[i]) begin
        if (!reads[i].answered && cycle - reads[i].taken > STAT_LATENCY) begin
          fail($sformatf("statistics read %h of port %0d address %h unanswered after %0d cycles", reads[i].tag,
                         reads[i].port, reads[i].addr, STAT_LATENCY));
          reads[i].answered = 1;
        end
      end
    endfunction

    // DRAIN AND ACCOUNTING
    function int deliverable_left();
      int count;
      count = 0;
      foreach (flits[id]) begin
        if (!flits[id].seen && !flits[id].resolved && flits[id].can_deliver && flits[id].reasons == 0) count++;
      end
      return count;
    endfunction

    function int unseen_left();
      int count;
      count = 0;
      foreach (flits[id]) begin
        if (!flits[id].seen && !flits[id].resolved && flits[id].can_deliver) count++;
      end
      return count;
    endfunction

    // Every unseen flit is taken as discarded; one with a single possible reason makes its event certain.
    function void resolve(longint cycle);
      now = cycle;
      foreach (flits[id]) begin
        voq_flit flit = flits[id];
        int reasons;
        if (flit.seen || flit.resolved) continue;
        flit.resolved = 1;
        reasons = flit.reasons & ~CAN_RESET;
        if (flit.reasons == 0) begin
          fail($sformatf("flit %0d (channel %0d dest %0d class %0d, sent edge %0d, planes %b) lost", id,
                         flit.channel, flit.dest, flit.cls, flit.send_edge, flit.planes));
        end
        if ((flit.reasons & CAN_RESET) || flit.epoch != epoch) continue;
        if ($countones(reasons) == 1 && $countones(flit.planes) <= 1) begin
          for (int p = 0; p < PORTS; p++) begin
            for (int c = 0; c < 4; c++) begin
              int index;
              index = flit.event_index[p][c];
              if (index < 0) continue;
              case (c)
                0: begin
                  ports[p].counters[CNT_DECODE].events[index].certain = 1;
                  ports[p].counters[CNT_DECODE].events[index].latest = cycle;
                end
                1: begin
                  ports[p].counters[CNT_STALL].events[index].certain = 1;
                  ports[p].counters[CNT_STALL].events[index].latest = cycle;
                end
                2: begin
                  ports[p].counters[CNT_FLUSH].events[index].certain = 1;
                  ports[p].counters[CNT_FLUSH].events[index].latest = cycle;
                end
                default: begin
                  ports[p].counters[CNT_CAP].events[index].certain = 1;
                  ports[p].counters[CNT_CAP].events[index].latest = cycle;
                end
              endcase
            end
          end
        end
      end
    endfunction

    // Counts of discarded flits since the core reset, against the four discard counters as last read.
    function void check_discard_total();
      longint expected;
      longint read_total;
      expected = 0;
      read_total = 0;
      foreach (flits[id]) begin
        if (flits[id].resolved && !flits[id].seen && !(flits[id].reasons & CAN_RESET) && flits[id].epoch == epoch)
          expected++;
      end
      foreach (ports[p]) begin
        for (int c = CNT_DECODE; c <= CNT_CAP; c++) begin
          if (!ports[p].counters[c].answered) begin
            fail($sformatf("discard total: counter %0d of port %0d was not read", c, p));
            return;
          end
          read_total += ports[p].counters[c].answered_value;
        end
      end
      expected += reserved_sent;
      if ((read_total & 16'hFFFF) != (expected & 16'hFFFF) && expected < 65536) begin
        fail($sformatf("discard counters add up to %0d, %0d flits were discarded", read_total, expected));
      end
    endfunction

    function void summary();
      $display("model: %0d flits, %0d errors, ports sent %0d %0d %0d %0d, link updates taken %0d", next_id - 1, errors,
               flits_per_port[0], flits_per_port[1], flits_per_port[2], flits_per_port[3], updates_taken);
    endfunction
  endclass

endpackage
