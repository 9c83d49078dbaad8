module crotone_voq_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import voq_ref_model_pkg::*;

  // CLOCKS AND RESETS
  real core_period;
  real link_period;
  real link_phase;
  logic clk_core;
  logic clk_link;
  logic rst_core_n;
  logic rst_link_n;
  logic scan_mode;

  // NOC CHANNELS
  logic [3:0]   noc_valid;
  wire  [3:0]   noc_ready;
  logic [63:0]  noc_header [4];
  logic [511:0] noc_data [4];
  wire          rsp_valid;
  wire  [15:0]  rsp_tag;
  wire  [63:0]  rsp_data;

  // MAC AND LINK PORTS
  wire  [3:0]   mac_valid;
  logic [3:0]   mac_ready;
  wire  [511:0] mac_data [4];
  wire  [4:0]   mac_dest [4];
  wire  [1:0]   mac_class [4];
  wire  [3:0]   mac_last;
  wire  [15:0]  mac_tag [4];
  wire  [11:0]  mac_seq [4];
  logic [3:0]   lnk_valid;
  logic [63:0]  lnk_data [4];
  wire  [35:0]  scan_out;

  crotone_voq dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .noc0_valid    (noc_valid[0]),
    .noc0_ready    (noc_ready[0]),
    .noc0_header   (noc_header[0]),
    .noc0_data     (noc_data[0]),
    .noc1_valid    (noc_valid[1]),
    .noc1_ready    (noc_ready[1]),
    .noc1_header   (noc_header[1]),
    .noc1_data     (noc_data[1]),
    .noc2_valid    (noc_valid[2]),
    .noc2_ready    (noc_ready[2]),
    .noc2_header   (noc_header[2]),
    .noc2_data     (noc_data[2]),
    .noc3_valid    (noc_valid[3]),
    .noc3_ready    (noc_ready[3]),
    .noc3_header   (noc_header[3]),
    .noc3_data     (noc_data[3]),
    .noc_rsp_valid (rsp_valid),
    .noc_rsp_tag   (rsp_tag),
    .noc_rsp_data  (rsp_data),
    .mac0_valid    (mac_valid[0]),
    .mac0_ready    (mac_ready[0]),
    .mac0_data     (mac_data[0]),
    .mac0_dest     (mac_dest[0]),
    .mac0_class    (mac_class[0]),
    .mac0_last     (mac_last[0]),
    .mac0_tag      (mac_tag[0]),
    .mac0_seq      (mac_seq[0]),
    .mac1_valid    (mac_valid[1]),
    .mac1_ready    (mac_ready[1]),
    .mac1_data     (mac_data[1]),
    .mac1_dest     (mac_dest[1]),
    .mac1_class    (mac_class[1]),
    .mac1_last     (mac_last[1]),
    .mac1_tag      (mac_tag[1]),
    .mac1_seq      (mac_seq[1]),
    .mac2_valid    (mac_valid[2]),
    .mac2_ready    (mac_ready[2]),
    .mac2_data     (mac_data[2]),
    .mac2_dest     (mac_dest[2]),
    .mac2_class    (mac_class[2]),
    .mac2_last     (mac_last[2]),
    .mac2_tag      (mac_tag[2]),
    .mac2_seq      (mac_seq[2]),
    .mac3_valid    (mac_valid[3]),
    .mac3_ready    (mac_ready[3]),
    .mac3_data     (mac_data[3]),
    .mac3_dest     (mac_dest[3]),
    .mac3_class    (mac_class[3]),
    .mac3_last     (mac_last[3]),
    .mac3_tag      (mac_tag[3]),
    .mac3_seq      (mac_seq[3]),
    .lnk0_valid    (lnk_valid[0]),
    .lnk0_data     (lnk_data[0]),
    .lnk1_valid    (lnk_valid[1]),
    .lnk1_data     (lnk_data[1]),
    .lnk2_valid    (lnk_valid[2]),
    .lnk2_data     (lnk_data[2]),
    .lnk3_valid    (lnk_valid[3]),
    .lnk3_data     (lnk_data[3])
  );

  // ENVIRONMENT
  typedef struct {
    int kind;
    int id;
    int dest;
    int cls;
    bit last;
    logic [15:0] tag;
    int target;
    int addr;
    logic [31:0] value;
    int port;
  } packet_t;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_LIST = 3;
  localparam int GEN_UNIFORM = 4;

  voq_ref_model model;
  voq_random random;
  string test_name;
  string test_list;
  int seed;
  bit started = 1'b0;
  bit stop_on_error;
  string inject;
  int injected;
  bit trace;
  int bench_errors;
  real watchdog_ns;

  longint edge_count;
  event ticked;
  bit hs_pending [4];
  longint last_hs_edge [4];
  longint hs_edge [4];
  bit ready_sampled [4];
  packet_t channel_queue [4][$];

  // monitors
  longint flit_count [4];
  longint last_flit_edge [4];
  int last_flit_id [4];
  longint queue_flit_edge [4][QUEUES];
  logic [63:0] answers [int];
  longint answer_edges [int];
  int next_tag;
  longint core_release_edge;
  bit sweep_check;
  longint first_ready_edge;

  // traffic
  int gen_mode;
  logic [3:0] gen_channels;
  int gen_count [4];
  int gen_queues [$];
  int stat_every;
  longint rotate_base;
  longint measure_start;
  longint measure_end;
  longint measured [4];
  longint offered [4];

  // peer
  bit peer_returns [4];
  bit peer_acks [4];
  bit peer_quiet [4][DESTS];          // no return or acknowledgement for the destination until cleared
  int pending_return [4][QUEUES];
  int ack_next [4][DESTS];
  int ack_done [4][DESTS];
  int return_pointer [4];
  int ack_pointer [4];
  bit prefer_ack [4];
  logic [63:0] link_forced [4][$];
  bit peer_delayed;
  longint return_due [4][$];
  int return_queue [4][$];
  longint ack_due [4][$];
  int ack_dest [4][$];
  int ack_seq [4][$];
  longint link_edges;
  longint link_dropped;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("ERROR bench: edge %0d: %s", edge_count, text);
    if (stop_on_error) $error("bench stopped at the first error");
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    wait (started);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    wait (started);
    #(link_phase);
    forever #(link_period / 2.0) clk_link = ~clk_link;
  end

  initial begin
    wait (started);
    #(watchdog_ns);
    $display("ERROR bench: watchdog at %0.1f ns in test %s", watchdog_ns, test_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // EDGE SAMPLING
  // Inputs are driven after each falling edge; the rising edge sees what the design samples.
  always @(posedge clk_core) begin
    edge_count++;
    for (int p = 0; p < 4; p++) begin
      ready_sampled[p] = mac_ready[p];
      if (inject == "ready" && edge_count >= 400 && edge_count < 420) ready_sampled[p] = 1'b0;
      if (started) model.mac_ready(p, edge_count, ready_sampled[p]);
    end
    for (int c = 0; c < 4; c++) begin
      if (noc_valid[c] === 1'b1 && noc_ready[c] === 1'b1) begin
        hs_pending[c] = 1'b1;
        hs_edge[c] = edge_count;
        last_hs_edge[c] = edge_count;
        if (trace) $display("handshake channel %0d edge %0d", c, edge_count);
        if (edge_count > measure_start && edge_count <= measure_end) offered[c]++;
      end
    end
  end

  always @(posedge clk_link) begin
    bit taken;
    if (started) begin
      link_edges++;
      taken = model.link_edge(rst_core_n === 1'b1 && rst_link_n === 1'b1);
      for (int p = 0; p < 4; p++) begin
        if (lnk_valid[p]) begin
          if (trace) $display("link port %0d edge %0d data %h", p, edge_count, lnk_data[p]);
          if (taken) model.link_update(p, lnk_data[p], edge_count);
          else link_dropped++;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    if (started && edge_count > 0) begin
      tick();
      -> ticked;
    end
  end

  always @(negedge clk_link) begin
    if (started) peer_drive();
  end

  // HANDSHAKES
  function automatic void take_handshakes();
    for (int c = 0; c < 4; c++) begin
      packet_t packet;
      if (!hs_pending[c]) continue;
      hs_pending[c] = 1'b0;
      if (channel_queue[c].size() == 0) begin
        bench_fail($sformatf("channel %0d handshake with nothing offered", c));
        continue;
      end
      packet = channel_queue[c].pop_front();
      case (packet.kind)
        KIND_DATA: begin
          model.send_data(packet.id, c, packet.dest, packet.cls, packet.last, packet.tag, hs_edge[c]);
          if (inject == "phantom" && packet.id == 300) begin
            model.send_data(model.new_flit_id(), c, packet.dest, packet.cls, packet.last, packet.tag, hs_edge[c]);
          end
        end
        KIND_CONFIG: model.send_config(c, packet.target, packet.addr, packet.value, hs_edge[c]);
        KIND_STAT: model.send_stat(c, packet.port, packet.addr, packet.tag, hs_edge[c]);
        default: model.send_reserved(c, hs_edge[c]);
      endcase
    end
  endfunction

  function automatic logic [63:0] header_of(packet_t packet);
    case (packet.kind)
      KIND_DATA: return data_header(packet.dest, packet.cls, packet.last, packet.tag);
      KIND_CONFIG: return config_header(packet.target, packet.addr, packet.value);
      KIND_STAT: return stat_header(packet.port, packet.addr, packet.tag);
      default: return {2'b11, 30'd0, packet.tag, 16'd0};
    endcase
  endfunction

  // PER CYCLE
  function automatic void tick();
    // outputs held low in core reset, from the moment it falls
    if (rst_core_n !== 1'b1) begin
      if (noc_ready !== 4'b0 || mac_valid !== 4'b0 || rsp_valid !== 1'b0) begin
        bench_fail($sformatf("core reset low but noc ready %b mac valid %b rsp valid %b", noc_ready, mac_valid,
                             rsp_valid));
      end
    end else begin
      if ($isunknown(noc_ready) || $isunknown(mac_valid) || $isunknown(rsp_valid)) begin
        bench_fail($sformatf("unknown handshake output: noc ready %b mac valid %b rsp valid %b", noc_ready,
                             mac_valid, rsp_valid));
      end
      if (sweep_check && noc_ready != 4'b0) begin
        sweep_check = 1'b0;
        first_ready_edge = edge_count;
        if (edge_count - core_release_edge < STAT_SWEEP) begin
          bench_fail($sformatf("nocI_ready high %0d cycles after the core reset, before the statistics sweep",
                               edge_count - core_release_edge));
        end
      end
    end

    take_handshakes();

    for (int p = 0; p < 4; p++) begin
      if (mac_valid[p] === 1'b1) begin
        logic [511:0] data;
        int seq;
        bit ready;
        data = mac_data[p];
        seq = mac_seq[p];
        ready = ready_sampled[p];
        injected++;
        if (inject != "" && injected >= 200 && injected < 210) begin
          int q;
          q = mac_dest[p] * CLASSES + mac_class[p];
          case (inject)
            "corrupt": data[300] = !data[300];
            "sequence": seq = (seq + 1) % SEQ_MOD;
            "credit": model.ports[p].credit[q] = 0;
            "window": model.ports[p].window[mac_dest[p]] = 0;
            default: ;
          endcase
        end
        if (!(inject == "drop" && injected == 200)) begin
          model.mac_flit(p, edge_count, mac_dest[p], mac_class[p], mac_last[p], mac_tag[p], seq, data, ready);
        end
        if (inject == "duplicate" && injected == 200) begin
          model.mac_flit(p, edge_count, mac_dest[p], mac_class[p], mac_last[p], mac_tag[p], seq, data, ready);
        end
        // a queue is granted at most once in four cycles, and every grant is GRANT_TO_FLIT edges ahead of its flit
        if (mac_dest[p] < DESTS) begin
          int q;
          q = mac_dest[p] * CLASSES + mac_class[p];
          if (edge_count - queue_flit_edge[p][q] < 4) begin
            bench_fail($sformatf("port %0d: queue %0d flits at edges %0d and %0d, less than four cycles apart", p, q,
                                 queue_flit_edge[p][q], edge_count));
          end
          queue_flit_edge[p][q] = edge_count;
        end
        flit_count[p]++;
        if (trace) $display("flit port %0d edge %0d id %0d", p, edge_count, int'(mac_data[p][31:0]));
        last_flit_edge[p] = edge_count;
        last_flit_id[p] = int'(mac_data[p][31:0]);
        if (edge_count > measure_start && edge_count <= measure_end) measured[p]++;
        peer_receive(p, mac_dest[p], mac_class[p], mac_seq[p]);
      end
    end

    if (rsp_valid === 1'b1) begin
      model.stat_answer(rsp_tag, inject == "statistics" ? rsp_data + 3 : rsp_data, edge_count);
      answers[rsp_tag] = rsp_data;
      answer_edges[rsp_tag] = edge_count;
    end

    model.tick(edge_count);
    generate_traffic();

    for (int c = 0; c < 4; c++) begin
      if (channel_queue[c].size() > 0) begin
        packet_t packet;
        packet = channel_queue[c][0];
        noc_valid[c] = 1'b1;
        noc_header[c] = header_of(packet);
        noc_data[c] = packet.kind == KIND_DATA ? payload_of(packet.id) : {16{packet.id[31:0] ^ 32'h5a5a_0000}};
      end else begin
        noc_valid[c] = 1'b0;
      end
    end
  endfunction

  // TRAFFIC
  function automatic packet_t data_packet(int dest, int cls);
    packet_t packet;
    packet.kind = KIND_DATA;
    packet.id = model.new_flit_id();
    packet.dest = dest;
    packet.cls = cls;
    packet.last = random.below(4) == 0;
    packet.tag = 16'(random.next());
    return packet;
  endfunction

  function automatic void push_data(int channel, int dest, int cls);
    channel_queue[channel].push_back(data_packet(dest, cls));
  endfunction

  function automatic void push_config(int channel, int target, int addr, int value);
    packet_t packet;
    packet.kind = KIND_CONFIG;
    packet.id = 0;
    packet.target = target;
    packet.addr = addr;
    packet.value = value;
    channel_queue[channel].push_back(packet);
  endfunction

  function automatic int push_stat(int channel, int port, int addr);
    packet_t packet;
    packet.kind = KIND_STAT;
    packet.id = 0;
    packet.port = port;
    packet.addr = addr;
    packet.tag = 16'(next_tag);
    next_tag = (next_tag + 1) % 65536;
    channel_queue[channel].push_back(packet);
    return int'(packet.tag);
  endfunction

  function automatic void push_reserved(int channel);
    packet_t packet;
    packet.kind = KIND_RESERVED;
    packet.id = 0;
    packet.tag = 16'(random.next());
    channel_queue[channel].push_back(packet);
  endfunction

  // Destinations that the current plane enables steer to a plane.
  function automatic int dest_on_plane(int plane);
    int list[$];
    for (int d = 0; d < DESTS; d++) begin
      if (plane_of(d, 4'(model.current_plane_enable())) == plane) list.push_back(d);
    end
    if (list.size() == 0) return random.below(DESTS);
    return list[random.below(list.size())];
  endfunction

  function automatic void generate_traffic();
    int dest;
    if (gen_mode == GEN_NONE) return;
    for (int c = 0; c < 4; c++) begin
      if (!gen_channels[c]) continue;
      while (channel_queue[c].size() < 2) begin
        if (stat_every > 0 && random.below(stat_every) == 0) begin
          int port;
          int addr;
          port = random.below(4);
          addr = random.below(4) == 0 ? STAT_DECODE + random.below(6) : random.below(QUEUES);
          void'(push_stat(c, port, addr));
          continue;
        end
        case (gen_mode)
          GEN_WORKLOAD: begin
            int plane;
            plane = int'((c + (edge_count - rotate_base) / 64) % 4);
            dest = dest_on_plane(plane);
            push_data(c, dest, random.below(CLASSES));
          end
          GEN_RANDOM: begin
            dest = random.below(DESTS);
            push_data(c, dest, random.below(CLASSES));
          end
          GEN_UNIFORM: begin
            dest = dest_on_plane(random.below(4));
            push_data(c, dest, random.below(CLASSES));
          end
          default: begin
            int q;
            q = gen_queues[random.below(gen_queues.size())];
            push_data(c, q / CLASSES, q % CLASSES);
          end
        endcase
        gen_count[c]++;
      end
    end
  endfunction

  // PEER
  function automatic void peer_receive(int p, int dest, int cls, int seq);
    if (peer_delayed) begin
      return_due[p].push_back(edge_count + 4 + random.below(27));
      return_queue[p].push_back(dest * CLASSES + cls);
      ack_due[p].push_back(edge_count + 4 + random.below(57));
      ack_dest[p].push_back(dest);
      ack_seq[p].push_back((seq + 1) % SEQ_MOD);
      return;
    end
    pending_return[p][dest * CLASSES + cls]++;
    ack_next[p][dest] = (seq + 1) % SEQ_MOD;
  endfunction

  // Returns and acknowledgements that have come due; an acknowledgement never moves back.
  function automatic void peer_mature(int p);
    for (int i = return_due[p].size() - 1; i >= 0; i--) begin
      if (return_due[p][i] <= edge_count) begin
        pending_return[p][return_queue[p][i]]++;
        return_due[p].delete(i);
        return_queue[p].delete(i);
      end
    end
    for (int i = 0; i < ack_due[p].size(); i++) begin
      if (ack_due[p][i] <= edge_count) begin
        int d;
        int ahead;
        d = ack_dest[p][i];
        ahead = (ack_seq[p][i] - ack_next[p][d] + SEQ_MOD) % SEQ_MOD;
        if (ahead > 0 && ahead < SEQ_MOD / 2) ack_next[p][d] = ack_seq[p][i];
        ack_due[p].delete(i);
        ack_dest[p].delete(i);
        ack_seq[p].delete(i);
        i--;
      end
    end
  endfunction

  function automatic void peer_reset(int p);
    for (int q = 0; q < QUEUES; q++) pending_return[p][q] = 0;
    for (int d = 0; d < DESTS; d++) begin
      ack_next[p][d] = 0;
      ack_done[p][d] = 0;
      peer_quiet[p][d] = 1'b0;
    end
    link_forced[p].delete();
    return_due[p].delete();
    return_queue[p].delete();
    ack_due[p].delete();
    ack_dest[p].delete();
    ack_seq[p].delete();
  endfunction

  function automatic bit peer_ack(int p);
    for (int i = 0; i < DESTS; i++) begin
      int d;
      d = (ack_pointer[p] + i) % DESTS;
      if (ack_next[p][d] != ack_done[p][d] && !peer_quiet[p][d]) begin
        lnk_valid[p] = 1'b1;
        lnk_data[p] = ack_update(d, ack_next[p][d]);
        ack_done[p][d] = ack_next[p][d];
        ack_pointer[p] = (d + 1) % DESTS;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit peer_return(int p);
    for (int i = 0; i < QUEUES; i++) begin
      int q;
      int count;
      q = (return_pointer[p] + i) % QUEUES;
      if (pending_return[p][q] > 0 && !peer_quiet[p][q / CLASSES]) begin
        count = pending_return[p][q] > 255 ? 255 : pending_return[p][q];
        lnk_valid[p] = 1'b1;
        lnk_data[p] = credit_update(q / CLASSES, q % CLASSES, count);
        pending_return[p][q] -= count;
        return_pointer[p] = (q + 1) % QUEUES;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void peer_drive();
    for (int p = 0; p < 4; p++) begin
      bit sent;
      lnk_valid[p] = 1'b0;
      lnk_data[p] = '0;
      if (link_forced[p].size() > 0) begin
        lnk_valid[p] = 1'b1;
        lnk_data[p] = link_forced[p].pop_front();
        continue;
      end
      if (rst_core_n !== 1'b1 || rst_link_n !== 1'b1) continue;
      if (peer_delayed) peer_mature(p);
      sent = 0;
      if (peer_acks[p] && prefer_ack[p]) sent = peer_ack(p);
      if (!sent && peer_returns[p]) sent = peer_return(p);
      if (!sent && peer_acks[p]) sent = peer_ack(p);
      prefer_ack[p] = !prefer_ack[p];
    end
  endfunction

  function automatic void peer_enable(bit returns, bit acks);
    for (int p = 0; p < 4; p++) begin
      peer_returns[p] = returns;
      peer_acks[p] = acks;
    end
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(ticked);
  endtask

  task automatic wait_channels(int limit = 4000);
    int waited;
    waited = 0;
    while (channel_queue[0].size() + channel_queue[1].size() + channel_queue[2].size() + channel_queue[3].size() > 0) begin
      @(ticked);
      waited++;
      if (waited == limit) begin
        bench_fail($sformatf("channels still hold %0d %0d %0d %0d packets after %0d cycles",
                             channel_queue[0].size(), channel_queue[1].size(), channel_queue[2].size(),
                             channel_queue[3].size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_answer(int tag, output logic [63:0] value);
    int waited;
    waited = 0;
    while (!answers.exists(tag)) begin
      @(ticked);
      waited++;
      if (waited == 2000) begin
        bench_fail($sformatf("no answer to statistics read %0d", tag));
        value = '1;
        return;
      end
    end
    value = answers[tag];
  endtask

  task automatic read_stat(int channel, int port, int addr, output logic [63:0] value);
    int tag;
    tag = push_stat(channel, port, addr);
    wait_answer(tag, value);
  endtask

  function automatic longint latest_flit_edge();
    longint latest;
    latest = 0;
    for (int p = 0; p < 4; p++) if (last_flit_edge[p] > latest) latest = last_flit_edge[p];
    return latest;
  endfunction

  // Flits that may still leave are waited for, up to a limit.
  task automatic drain(int limit = 3000);
    int waited;
    gen_mode = GEN_NONE;
    wait_channels(limit);
    waited = 0;
    while (model.deliverable_left() > 0 && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    // flits that the model takes as possibly discarded may still be leaving
    while (waited < limit && edge_count - latest_flit_edge() < 60) begin
      cycles(16);
      waited += 16;
    end
    cycles(40);
    if (model.deliverable_left() > 0) begin
      bench_fail($sformatf("%0d flits not delivered %0d cycles after the traffic stopped", model.deliverable_left(),
                           limit));
    end
  endtask

  // CONFIGURATION
  // Writes are spread over the four channels; the partitions only need their own destinations.
  task automatic configure(int limit, int window, bit every_partition = 0, bit settle = 1);
    int channel;
    logic [3:0] enables;
    channel = 0;
    enables = 4'(model.current_plane_enable());
    for (int d = 0; d < DESTS; d++) begin
      push_config(channel, TARGET_TOP, ADDR_DEST_ENABLE + d, 1);
      channel = (channel + 1) % 4;
      for (int p = 0; p < 4; p++) begin
        if (!every_partition && plane_of(d, enables) != p) continue;
        push_config(channel, p, ADDR_WINDOW_SIZE + d, window);
        channel = (channel + 1) % 4;
        for (int c = 0; c < CLASSES; c++) begin
          push_config(channel, p, ADDR_CREDIT_LIMIT + d * CLASSES + c, limit);
          channel = (channel + 1) % 4;
        end
      end
    end
    if (trace) $display("configure: %0d %0d %0d %0d packets queued at edge %0d", channel_queue[0].size(),
                        channel_queue[1].size(), channel_queue[2].size(), channel_queue[3].size(), edge_count);
    wait_channels();
    if (trace) $display("configure: channels empty at edge %0d", edge_count);
    if (settle) cycles(model.cfg_settle + 2);
  endtask

  task automatic write_config(int channel, int target, int addr, int value, bit settle = 1);
    push_config(channel, target, addr, value);
    wait_channels();
    if (settle) cycles(model.cfg_settle + 2);
  endtask

  // RESETS
  // Each reset is asserted between two rising edges of clk_core and held for the given clk_link cycles.
  task automatic assert_core_reset(real offset_ns = 0.2);
    #(offset_ns);
    rst_core_n = 1'b0;
    take_handshakes();
    model.core_reset(edge_count);
    for (int p = 0; p < 4; p++) peer_reset(p);
    #(0.001);
    if (noc_ready !== 4'b0 || mac_valid !== 4'b0 || rsp_valid !== 1'b0) begin
      bench_fail($sformatf("core reset asserted, 1 ps later noc ready %b mac valid %b rsp valid %b", noc_ready,
                           mac_valid, rsp_valid));
    end
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    model.core_release(edge_count);
    core_release_edge = edge_count;
    sweep_check = 1'b1;
  endtask

  task automatic assert_link_reset(real offset_ns = 0.2);
    #(offset_ns);
    rst_link_n = 1'b0;
    model.link_reset(edge_count);
    for (int p = 0; p < 4; p++) peer_reset(p);
  endtask

  task automatic release_link_reset();
    rst_link_n = 1'b1;
    model.link_release(edge_count);
    model.link_cfg_open(edge_count);
  endtask

  task automatic core_reset(int link_cycles = 16);
    @(ticked);
    assert_core_reset();
    repeat (link_cycles) @(posedge clk_link);
    #(0.1);
    release_core_reset();
    wait_ready();
  endtask

  task automatic link_reset(int link_cycles = 16);
    @(ticked);
    assert_link_reset();
    repeat (link_cycles) @(posedge clk_link);
    #(0.1);
    release_link_reset();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (noc_ready !== 4'b1111) begin
      @(ticked);
      waited++;
      if (waited == 1000) begin
        bench_fail("nocI_ready not high 1000 cycles after the core reset");
        return;
      end
    end
  endtask

  // END OF A RUN
  task automatic read_counters();
    int tags[$];
    logic [63:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int addr = STAT_DECODE; addr <= STAT_ACK; addr++) tags.push_back(push_stat(p, p, addr));
    end
    foreach (tags[i]) wait_answer(tags[i], value);
  endtask

  task automatic check_accounts();
    drain();
    model.resolve(edge_count);
    read_counters();
    cycles(30);
    model.check_discard_total();
  endtask

  // Several tests share one run, each from both resets, so that the run list stays within its bounds.
  task automatic next_test(string name);
    check_accounts();
    model.summary();
    $display("test %s ends at edge %0d; test %s follows after both resets", test_name, edge_count, name);
    test_name = name;
    gen_mode = GEN_NONE;
    stat_every = 0;
    peer_delayed = 1'b0;
    peer_enable(0, 0);
    mac_ready = 4'b1111;
    scan_mode = 1'b0;
    @(ticked);
    assert_link_reset(0.1);
    assert_core_reset(0.0);
    repeat (20) @(posedge clk_link);
    #(0.3);
    release_link_reset();
    release_core_reset();
    wait_ready();
  endtask

  task automatic finish_run();
    check_accounts();
    model.summary();
    $display("FIGURE cycles %0d", edge_count);
    $display("link edges %0d, updates dropped at resets %0d", link_edges, link_dropped);
    if (model.errors + bench_errors > 0) begin
      $display("test %s: %0d model errors, %0d bench errors", test_name, model.errors, bench_errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end else begin
      $display("test %s passed", test_name);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // START
  // Every variable of the bench is set here, because gate-level runs start them at random.
  function automatic void clear_state();
    stop_on_error = 1'b0;
    trace = 1'b0;
    fakeregfile_preload_pkg::armed = 1'b0;
    fakeregfile_preload_pkg::value = '0;
    injected = 0;
    bench_errors = 0;
    edge_count = 0;
    next_tag = 0;
    core_release_edge = 0;
    sweep_check = 1'b0;
    first_ready_edge = 0;
    gen_mode = GEN_NONE;
    gen_channels = 4'b0;
    stat_every = 0;
    rotate_base = 0;
    measure_start = NEVER;
    measure_end = NEVER;
    link_edges = 0;
    link_dropped = 0;
    peer_delayed = 1'b0;
    for (int c = 0; c < 4; c++) begin
      hs_pending[c] = 1'b0;
      last_hs_edge[c] = 0;
      hs_edge[c] = 0;
      ready_sampled[c] = 1'b0;
      flit_count[c] = 0;
      last_flit_edge[c] = 0;
      for (int q = 0; q < QUEUES; q++) queue_flit_edge[c][q] = -100;
      last_flit_id[c] = 0;
      gen_count[c] = 0;
      measured[c] = 0;
      offered[c] = 0;
      peer_returns[c] = 1'b0;
      peer_acks[c] = 1'b0;
      return_pointer[c] = 0;
      ack_pointer[c] = 0;
      prefer_ack[c] = 1'b0;
      channel_queue[c].delete();
      peer_reset(c);
    end
    gen_queues.delete();
    answers.delete();
    answer_edges.delete();
  endfunction

  task automatic start_run();
    mac_ready = 4'b1111;
    scan_mode = 1'b0;
    noc_valid = 4'b0;
    lnk_valid = 4'b0;
    for (int c = 0; c < 4; c++) begin
      noc_header[c] = '0;
      noc_data[c] = '0;
      lnk_data[c] = '0;
    end
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    started = 1'b1;
    repeat (20) @(posedge clk_link);
    #(0.3);
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    model.core_release(edge_count);
    model.link_release(edge_count);
    core_release_edge = edge_count;
    sweep_check = 1'b1;
    wait_ready();
  endtask


  // TESTS
  localparam int WORKLOAD_WARMUP = 300;
  localparam int ING_CREDITS = 8;
  localparam int WORKLOAD_CYCLES = 2400;

  function automatic int push_flit(int channel, int dest, int cls);
    packet_t packet;
    packet = data_packet(dest, cls);
    channel_queue[channel].push_back(packet);
    return packet.id;
  endfunction

  function automatic bit flit_seen(int id);
    return model.flits.exists(id) && model.flits[id].seen;
  endfunction

  task automatic wait_flit(int id, int limit = 200);
    int waited;
    waited = 0;
    while (!flit_seen(id) && waited < limit) begin
      @(ticked);
      waited++;
    end
    if (!flit_seen(id)) bench_fail($sformatf("flit %0d not seen within %0d cycles", id, limit));
  endtask

  task automatic measure_rate(string figure, int warmup = WORKLOAD_WARMUP, int span = WORKLOAD_CYCLES);
    real lowest;
    real rate;
    for (int p = 0; p < 4; p++) begin
      measured[p] = 0;
      offered[p] = 0;
    end
    measure_start = edge_count + warmup;
    measure_end = measure_start + span;
    while (edge_count < measure_end) @(ticked);
    lowest = 1.0;
    for (int p = 0; p < 4; p++) begin
      rate = real'(measured[p]) / real'(span);
      $display("port %0d: %0d flits in %0d cycles, %0.4f per cycle; channel %0d took %0d packets", p, measured[p],
               span, rate, p, offered[p]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE %s %0.4f", figure, lowest);
  endtask

  // Rate workload: the four channels on four planes, the permutation rotating every 64 cycles, which is
  // 64 flits of a channel at the offered rate. Rotating on each channel's own count lets the channels drift
  // into the same plane and measures head-of-line blocking instead of the ports.
  task automatic test_workload();
    configure(32, 2048);
    peer_enable(1, 1);
    gen_channels = 4'b1111;
    if (!$value$plusargs("stat_every=%d", stat_every)) stat_every = 96;
    rotate_base = edge_count;
    gen_mode = GEN_WORKLOAD;
    measure_rate("permutation_port_rate");
    stat_every = 0;
    gen_mode = GEN_NONE;
    $display("FIGURE stat_read_latency_max %0d", model.max_stat_latency);
    $display("activity window: the whole run, from 0 ns to the end of the run");
  endtask

  task automatic test_random();
    configure(32, 2048);
    peer_enable(1, 1);
    gen_channels = 4'b1111;
    stat_every = 0;
    gen_mode = GEN_RANDOM;
    measure_rate("random_port_rate");
    gen_mode = GEN_NONE;
  endtask

  // Latencies without contention, from a rise of macI_ready and from the NoC handshake.
  task automatic test_latency();
    int grant_to_flit;
    int dest;
    int ingress_to_eligible;
    configure(32, 2048);
    peer_enable(1, 1);
    grant_to_flit = 0;
    for (int p = 0; p < 4; p++) begin
      int id;
      longint rise;
      int figure;
      mac_ready[p] = 1'b0;
      cycles(12);
      dest = dest_on_plane(p);
      id = push_flit(p, dest, random.below(CLASSES));
      cycles(40);
      mac_ready[p] = 1'b1;
      rise = edge_count + 1;
      wait_flit(id);
      figure = int'(model.flits[id].seen_edge - rise) - READY_TO_GRANT;
      $display("port %0d: ready sampled high at edge %0d, flit at edge %0d", p, rise, model.flits[id].seen_edge);
      if (figure > grant_to_flit) grant_to_flit = figure;
    end
    ingress_to_eligible = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int id;
      int channel;
      int figure;
      channel = trial % 4;
      cycles(20);
      dest = dest_on_plane((trial + trial / 4) % 4);
      id = push_flit(channel, dest, random.below(CLASSES));
      wait_flit(id);
      figure = int'(model.flits[id].seen_edge - model.flits[id].send_edge) - 1 - grant_to_flit;
      $display("channel %0d: handshake at edge %0d, flit at edge %0d", channel, model.flits[id].send_edge,
               model.flits[id].seen_edge);
      if (figure > ingress_to_eligible) ingress_to_eligible = figure;
    end
    if (inject == "latency") begin
      grant_to_flit += 2;
      ingress_to_eligible += 4;
    end
    $display("FIGURE grant_to_flit_cycles %0d", grant_to_flit);
    $display("FIGURE ingress_to_eligible_cycles %0d", ingress_to_eligible);
    if (grant_to_flit > 6) bench_fail($sformatf("grant to flit %0d cycles, limit 6", grant_to_flit));
    if (ingress_to_eligible > 8) bench_fail($sformatf("ingress to eligible %0d cycles, limit 8", ingress_to_eligible));
    latency_one_free();
  endtask

  // With no read a flit takes any ready entry at once, so a single flit into a partition with one free entry
  // must leave as early as into an empty one. Each partition in turn, with its plane alone enabled, is filled
  // to its 512 entries by every destination without credit: its probe destination p + 4 holds exactly its
  // reserve in classes 0 to 2, and the others the pool. Queue k of destination p holds the first four flits of
  // the fill, which lie in both banks at both address parities, and one flit of it is let go in turn, so that
  // its entry and a place in the pool are free for the probes of class 3.
  task automatic latency_one_free();
    int held[$];
    int reference [4];
    int counts[DESTS];
    // the returns of the flits before must arrive, or a queue that sent one would start without credit
    cycles(40);
    peer_enable(0, 1);
    for (int p = 0; p < 4; p++) begin
      int id;
      id = push_flit(p, p + 4, 3);
      wait_flit(id);
      reference[p] = int'(model.flits[id].seen_edge - model.flits[id].send_edge);
    end
    configure(32, 2048, 1);
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (q != (p + 4) * CLASSES + 3) push_config(q % 4, p, ADDR_CREDIT_LIMIT + q, 0);
      end
    end
    wait_channels();
    cycles(model.cfg_settle + 2);
    for (int p = 0; p < 4; p++) begin
      plane_alone(p);
      fill_plan(~(32'b1 << (p + 4)), counts);
      for (int c = 0; c < CLASSES; c++) held.push_back(push_flit(0, p, c));
      counts[p] -= CLASSES;
      push_plan(0, counts, 3, held);
      wait_channels();
      cycles(20);
    end
    plane_alone(-1);
    for (int k = 0; k < CLASSES; k++) begin
      for (int p = 0; p < 4; p++) push_config(p, p, ADDR_CREDIT_LIMIT + p * CLASSES + k, 1);
      wait_channels();
      cycles(model.cfg_settle + 2);
      for (int trial = 0; trial < 6; trial++) begin
        int ids [4];
        for (int p = 0; p < 4; p++) ids[p] = push_flit(p, p + 4, 3);
        for (int p = 0; p < 4; p++) begin
          int taken;
          wait_flit(ids[p]);
          taken = int'(model.flits[ids[p]].seen_edge - model.flits[ids[p]].send_edge);
          if (taken != reference[p]) begin
            bench_fail($sformatf("port %0d, one free entry after queue %0d left: flit after %0d edges, %0d when empty",
                                 p, p * CLASSES + k, taken, reference[p]));
          end
        end
        cycles(2 + trial);
      end
      for (int p = 0; p < 4; p++) held.push_back(push_flit(p, p, k));
      wait_channels();
      cycles(10);
    end
    peer_enable(1, 1);
    configure(32, 2048, 1);
    for (int waited = 0; waited < 3000 && seen_count(held) < held.size(); waited += 10) cycles(10);
    expect_seen("flits held with one free entry, after release", held, held.size(), held.size());
  endtask

  // DIRECTED HELPERS
  function automatic int seen_count(int ids[$]);
    int count;
    count = 0;
    foreach (ids[i]) count += flit_seen(ids[i]);
    return count;
  endfunction

  function automatic int seen_slice(int ids[$], int first, int count);
    int seen;
    seen = 0;
    for (int i = first; i < first + count; i++) seen += flit_seen(ids[i]);
    return seen;
  endfunction

  function automatic void push_flits(int channel, int dest, int cls, int count, ref int ids[$]);
    for (int i = 0; i < count; i++) ids.push_back(push_flit(channel, dest, cls));
  endfunction

  task automatic expect_seen(string what, int ids[$], int low, int high);
    int count;
    count = seen_count(ids);
    if (count < low || count > high) begin
      bench_fail($sformatf("%s: %0d of %0d flits left, expected %0d to %0d", what, count, ids.size(), low, high));
    end else begin
      $display("%s: %0d of %0d flits left", what, count, ids.size());
    end
  endtask

  task automatic expect_slice(string what, int ids[$], int first, int count, int expected);
    int seen;
    seen = seen_slice(ids, first, count);
    if (seen != expected) begin
      bench_fail($sformatf("%s: %0d of %0d flits left, expected %0d", what, seen, count, expected));
    end else begin
      $display("%s: %0d of %0d flits left", what, seen, count);
    end
  endtask

  task automatic expect_counter(int port, int addr, longint expected);
    logic [63:0] value;
    read_stat(port, port, addr, value);
    if (value != expected) begin
      bench_fail($sformatf("port %0d counter %h reads %0d, expected %0d", port, addr, value, expected));
    end
  endtask

  function automatic void force_update(int p, logic [63:0] data);
    link_forced[p].push_back(data);
  endfunction

  // A return forced by the test is taken off what the peer still owes, so the peer never returns it twice.
  function automatic void force_return(int p, int dest, int cls, int count);
    int q;
    q = dest * CLASSES + cls;
    link_forced[p].push_back(credit_update(dest, cls, count));
    pending_return[p][q] = pending_return[p][q] > count ? pending_return[p][q] - count : 0;
  endfunction

  task automatic set_limit(int port, int dest, int cls, int limit, bit settle = 1);
    write_config(0, port, ADDR_CREDIT_LIMIT + dest * CLASSES + cls, limit, settle);
  endtask

  task automatic set_window(int port, int dest, int window, bit settle = 1);
    write_config(0, port, ADDR_WINDOW_SIZE + dest, window, settle);
  endtask

  // CREDITS AND WINDOWS
  task automatic test_credit();
    int ids[$];
    int more[$];
    configure(8, 64);
    peer_enable(0, 1);

    // credit exhausted, then returned
    push_flits(0, 0, 0, 12, ids);
    cycles(80);
    expect_seen("limit 8, no returns", ids, 8, 8);
    force_return(0, 0, 0, 4);
    cycles(60);
    expect_seen("after 4 returned", ids, 12, 12);
    force_return(0, 0, 0, 8);
    cycles(60);

    // over-return clamped at the limit and counted
    force_return(0, 0, 0, 3);
    force_return(0, 0, 0, 0);
    cycles(40);
    expect_counter(0, STAT_CLAMP, 1);
    ids.delete();
    push_flits(1, 0, 0, 10, ids);
    cycles(80);
    expect_seen("after the clamp", ids, 8, 8);
    force_return(0, 0, 0, 8);
    cycles(60);
    expect_seen("after 8 returned", ids, 10, 10);
    force_return(0, 0, 0, 2);
    cycles(40);
    expect_counter(0, STAT_CLAMP, 1);

    // acknowledgements outside (acked, sent]
    peer_enable(1, 0);
    push_flits(0, 0, 0, 3, ids);
    cycles(60);
    begin
      int sent;
      int acked;
      sent = model.ports[0].sent[0];
      acked = model.ports[0].acked[0];
      force_update(0, ack_update(0, acked));
      force_update(0, ack_update(0, (sent + 1) % SEQ_MOD));
      force_update(0, ack_update(0, (acked + SEQ_MOD - 1) % SEQ_MOD));
      force_update(0, ack_update(0, (sent + 2000) % SEQ_MOD));
      cycles(40);
      expect_counter(0, STAT_ACK, 4);
      force_update(0, ack_update(0, sent));
      cycles(40);
      expect_counter(0, STAT_ACK, 4);
    end

    // window shrink under traffic: 20 outstanding, window rewritten to 8
    set_window(0, 4, 20);
    for (int c = 0; c < CLASSES; c++) set_limit(0, 4, c, 32, 0);
    cycles(40);
    ids.delete();
    for (int i = 0; i < 30; i++) ids.push_back(push_flit(i % 4, 4, i % CLASSES));
    cycles(100);
    expect_seen("window 20", ids, 20, 20);
    set_window(0, 4, 8);
    force_update(0, ack_update(4, (model.ports[0].acked[4] + 6) % SEQ_MOD));
    cycles(60);
    expect_seen("window 8 with 14 outstanding", ids, 20, 20);
    force_update(0, ack_update(4, (model.ports[0].acked[4] + 8) % SEQ_MOD));
    cycles(60);
    expect_seen("window 8 with 6 outstanding", ids, 22, 22);
    peer_enable(1, 1);
    cycles(100);
    expect_seen("acknowledgements resumed", ids, 30, 30);

    // limit 8 with six outstanding, rewritten to 8: only two more before returns
    peer_enable(0, 1);
    cycles(40);
    ids.delete();
    push_flits(2, 8, 1, 6, ids);
    cycles(60);
    expect_seen("six sent", ids, 6, 6);
    set_limit(0, 8, 1, 8);
    push_flits(2, 8, 1, 6, ids);
    cycles(80);
    expect_seen("limit rewritten to 8", ids, 8, 8);
    force_return(0, 8, 1, 8);
    cycles(60);
    expect_seen("after 8 returned", ids, 12, 12);

    // a limit lowered below the outstanding count makes credit negative
    ids.delete();
    push_flits(3, 12, 2, 8, ids);
    cycles(60);
    expect_seen("limit 8", ids, 8, 8);
    set_limit(0, 12, 2, 4);
    push_flits(3, 12, 2, 3, ids);
    force_return(0, 12, 2, 4);
    cycles(60);
    expect_seen("limit 4 with 8 outstanding, 4 returned", ids, 8, 8);
    force_return(0, 12, 2, 1);
    cycles(60);
    expect_seen("one more returned", ids, 9, 9);
    peer_enable(1, 1);
    cycles(100);
    expect_counter(0, STAT_CLAMP, 1);
  endtask

  // CONFIGURATION CHANGES
  task automatic test_config();
    int ids[$];
    int others[$];
    logic [63:0] previous;
    configure(32, 2048, 1);
    peer_enable(1, 1);

    // plane enables changed under traffic
    gen_channels = 4'b1111;
    gen_mode = GEN_RANDOM;
    cycles(150);
    push_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, 'b0111);
    cycles(150);
    push_config(1, TARGET_TOP, ADDR_PLANE_ENABLE, 'b1010);
    cycles(150);
    push_config(2, TARGET_TOP, ADDR_PLANE_ENABLE, 'b1111);
    cycles(150);
    gen_mode = GEN_NONE;
    drain();

    // a disabled destination is flushed and counted
    read_stat(0, 1, STAT_FLUSH, previous);
    for (int c = 0; c < CLASSES; c++) set_limit(1, 5, c, 0, 0);
    cycles(40);
    ids.delete();
    for (int i = 0; i < 10; i++) ids.push_back(push_flit(i % 4, 5, i % CLASSES));
    cycles(60);
    expect_seen("no credit", ids, 0, 0);
    write_config(1, TARGET_TOP, ADDR_DEST_ENABLE + 5, 0);
    cycles(40);
    expect_counter(1, STAT_FLUSH, previous + 10);
    read_stat(0, 0, STAT_DECODE, previous);
    push_flits(0, 5, 0, 3, ids);
    for (int d = DESTS; d < 32; d += 5) push_flits(0, d, 1, 1, ids);
    cycles(40);
    expect_counter(0, STAT_DECODE, previous + 3 + (32 - DESTS + 4) / 5);
    others.delete();
    for (int d = 0; d < DESTS; d++) begin
      if (d != 5) others.push_back(push_flit(d % 4, d, d % CLASSES));
    end
    cycles(80);
    expect_seen("every other destination while one is disabled", others, DESTS - 1, DESTS - 1);
    write_config(1, TARGET_TOP, ADDR_DEST_ENABLE + 5, 1);
    for (int c = 0; c < CLASSES; c++) set_limit(1, 5, c, 32, 0);
    cycles(40);
    ids.delete();
    push_flits(2, 5, 3, 4, ids);
    cycles(60);
    expect_seen("enabled again", ids, 4, 4);

    // BUFFER_SHARE: a destination without credit holds at most its share
    write_config(0, 2, ADDR_BUFFER_SHARE, 16);
    for (int c = 0; c < CLASSES; c++) set_limit(2, 2, c, 0, 0);
    cycles(40);
    read_stat(0, 2, STAT_CAP, previous);
    ids.delete();
    others.delete();
    for (int i = 0; i < 40; i++) begin
      ids.push_back(push_flit(i % 4, 2, i % CLASSES));
      others.push_back(push_flit((i + 1) % 4, 6 + 4 * (i % 3), (i / 3) % CLASSES));
    end
    cycles(200);
    expect_seen("other destinations of the plane", others, 40, 40);
    expect_counter(2, STAT_CAP, previous + 24);
    for (int c = 0; c < CLASSES; c++) set_limit(2, 2, c, 32, 0);
    cycles(80);
    expect_seen("destination over its share", ids, 16, 16);
    write_config(0, 2, ADDR_BUFFER_SHARE, 128);

    // writes from four channels in one cycle
    peer_enable(0, 1);
    cycles(60);
    for (int c = 0; c < 4; c++) push_config(c, 3, ADDR_CREDIT_LIMIT + (3 + 4 * c) * CLASSES, 2 + c);
    wait_channels();
    cycles(40);
    ids.delete();
    for (int c = 0; c < 4; c++) begin
      int group[$];
      push_flits(c, 3 + 4 * c, 0, 8, group);
      cycles(60);
      expect_seen($sformatf("dest %0d after a write from channel %0d", 3 + 4 * c, c), group, 2 + c, 2 + c);
    end
    for (int c = 0; c < 4; c++) push_config(c, 3, ADDR_CREDIT_LIMIT + 7 * CLASSES + 1, 1 + c);
    wait_channels();
    cycles(40);
    ids.delete();
    push_flits(0, 7, 1, 8, ids);
    cycles(60);
    expect_seen("one queue written from four channels at once", ids, 1, 4);
    set_limit(3, 7, 1, 32);
    peer_enable(1, 1);
    for (int c = 0; c < 4; c++) set_limit(3, 3 + 4 * c, 0, 32, 0);
    cycles(100);
  endtask

  // MAC HELD OFF
  task automatic test_mac_hold();
    int ids[$];
    logic [63:0] capped_before;
    configure(32, 2048, 1);
    peer_enable(1, 1);
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 64);
    write_config(0, 2, ADDR_BUFFER_SHARE, 512);
    read_stat(0, 2, STAT_CAP, capped_before);
    model.stall_possible[2] = 1;
    mac_ready[2] = 1'b0;
    gen_channels = 4'b1111;
    gen_mode = GEN_RANDOM;
    cycles(1400);

    // Every queue of the held plane keeps its credit, so its flits fill the reserves and the pool and then wait
    // at the pool until the stall bound discards the flits behind them. None may be discarded at the cap. The
    // plane-enable write queued behind the blocked traffic must get through.
    begin
      logic [63:0] stalled;
      logic [63:0] capped;
      read_stat(3, 2, STAT_STALL, stalled);
      read_stat(3, 2, STAT_CAP, capped);
      $display("plane 2 held off: %0d flits waiting, %0d stall discards, %0d cap discards", model.unseen_left(),
               stalled, capped - capped_before);
      if (stalled == 0) bench_fail("the held plane never reached its stall bound");
      if (capped != capped_before) begin
        bench_fail($sformatf("the held plane discarded %0d flits with credit at the cap", capped - capped_before));
      end
    end
    push_config(1, TARGET_TOP, ADDR_PLANE_ENABLE, 'b1011);
    begin
      int waited;
      waited = 0;
      while (model.current_plane_enable() != 'b1011 && waited < 400) begin
        @(ticked);
        waited++;
      end
      if (model.current_plane_enable() != 'b1011) bench_fail("plane-enable write stuck behind the blocked plane");
      else $display("plane-enable write taken %0d cycles after it was queued", waited);
    end
    cycles(200);
    gen_mode = GEN_NONE;
    wait_channels();
    cycles(40);
    model.stall_possible[2] = 0;

    // no plane enabled: flits are discarded at decode
    write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, 0);
    for (int i = 0; i < 8; i++) push_flits(i % 4, i, 0, 1, ids);
    cycles(20);
    write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, 'hF);

    // a destination held in the blocked partition is flushed
    write_config(0, TARGET_TOP, ADDR_DEST_ENABLE + 6, 0);
    cycles(100);
    mac_ready[2] = 1'b1;
    cycles(100);
    write_config(0, TARGET_TOP, ADDR_DEST_ENABLE + 6, 1);
    cycles(600);
  endtask

  // RESETS
  task automatic expect_first_access(string what);
    int id;
    id = channel_queue[0].size() > 0 ? channel_queue[0][0].id : 0;
    if (first_ready_edge == 0) return;
    cycles(2);
    if (channel_queue[0].size() > 0 && channel_queue[0][0].id == id && id != 0) begin
      bench_fail($sformatf("%s: the transfer offered was not taken in the first ready cycle", what));
    end
  endtask

  task automatic test_reset();
    int ids[$];
    logic [63:0] value;
    configure(32, 2048);
    peer_enable(1, 1);

    // core reset alone in mid-traffic, asserted between edges with transfers offered
    for (int round = 0; round < 3; round++) begin
      real offset;
      offset = 0.05 + 0.15 * round;
      gen_channels = 4'b1111;
      gen_mode = GEN_WORKLOAD;
      rotate_base = edge_count;
      cycles(150);
      @(ticked);
      assert_core_reset(offset);
      gen_mode = GEN_NONE;
      // offer a statistics read, a write and two flits for the first cycle after the sweep
      for (int c = 0; c < 4; c++) channel_queue[c].delete();
      void'(push_stat(0, 1, STAT_DECODE));
      push_config(1, TARGET_TOP, ADDR_DEST_ENABLE + 2, 1);
      push_flits(2, 2, 0, 1, ids);
      push_flits(3, 3, 0, 1, ids);
      repeat (16) @(posedge clk_link);
      #(0.1);
      release_core_reset();
      wait_ready();
      @(ticked);
      for (int c = 0; c < 4; c++) begin
        if (last_hs_edge[c] != first_ready_edge + 1) begin
          bench_fail($sformatf("core reset: channel %0d took nothing at edge %0d, the first with nocI_ready high", c,
                               first_ready_edge + 1));
        end
      end
      $display("core reset %0d: nocI_ready high %0d cycles after the release", round,
               first_ready_edge - core_release_edge);
      read_stat(1, 0, 5, value);
      if (value != 0) bench_fail($sformatf("queue word 5 reads %0d after the sweep", value));
      wait_channels();
      configure(32, 2048);
    end

    // The crossbar's lane credits come back to ING_CREDITS with the core reset, whatever was in flight
    // when it came: every partition must then fill to exactly its entries and ingress buffer.
    fill_partitions("after core resets in mid-traffic");

    // The first flit of each partition after a core reset is held without credit while the buffer is
    // used and freed around it for 400 cycles. It must come out unchanged once its limit is written.
    begin
      int held[$];
      core_reset();
      configure(32, 2048);
      for (int p = 0; p < 4; p++) push_config(p, p, ADDR_CREDIT_LIMIT + p * CLASSES + 3, 0);
      wait_channels();
      cycles(model.cfg_settle + 2);
      for (int p = 0; p < 4; p++) held.push_back(push_flit(p, p, 3));
      cycles(20);
      gen_channels = 4'b1111;
      gen_mode = GEN_WORKLOAD;
      rotate_base = edge_count;
      cycles(400);
      gen_mode = GEN_NONE;
      wait_channels();
      cycles(60);
      expect_seen("first flits after a core reset, held without credit", held, 0, 0);
      for (int p = 0; p < 4; p++) push_config(p, p, ADDR_CREDIT_LIMIT + p * CLASSES + 3, 32);
      wait_channels();
      drain();
      expect_seen("first flits after a core reset, released", held, 4, 4);
    end

    // link reset alone in mid-traffic, then reconfiguration
    for (int round = 0; round < 2; round++) begin
      gen_channels = 4'b1111;
      gen_mode = GEN_WORKLOAD;
      rotate_base = edge_count;
      cycles(150);
      link_reset(16 + round);
      cycles(20);
      gen_mode = GEN_NONE;
      wait_channels();
      configure(32, 2048);
      cycles(200);
    end

    // Only partition writes and DEST_ENABLE writes wait for a partition in link reset. A top write to a
    // destination at DESTS or above is ignored, and it and a read behind it are taken at once.
    // The reset is held for 32 link cycles so that the reads can be answered before its release.
    begin
      int tags[$];
      @(ticked);
      assert_link_reset(0.1);
      cycles(2);
      for (int c = 0; c < 4; c++) begin
        push_config(c, TARGET_TOP, ADDR_DEST_ENABLE + DESTS + c, 1);
        tags.push_back(push_stat(c, c, STAT_DECODE));
      end
      repeat (32) @(posedge clk_link);
      foreach (tags[i]) begin
        if (!answers.exists(tags[i])) begin
          bench_fail($sformatf("link reset: the read behind a top write outside DEST_ENABLE on channel %0d unanswered",
                               i));
        end
      end
    end
    #(0.1);
    release_link_reset();
    wait_channels();
    configure(32, 2048);

    // after a link reset a queue needs both its limit and its window written again
    for (int order = 0; order < 2; order++) begin
      int dest;
      dest = 1 + 4 * order;
      link_reset(16);
      cycles(10);
      if (order == 0) begin
        for (int c = 0; c < CLASSES; c++) push_config(c, 1, ADDR_CREDIT_LIMIT + dest * CLASSES + c, 32);
      end else begin
        push_config(0, 1, ADDR_WINDOW_SIZE + dest, 2048);
      end
      wait_channels();
      cycles(40);
      ids.delete();
      push_flits(order, dest, order, 4, ids);
      cycles(60);
      expect_seen($sformatf("only the %s written after a link reset", order ? "window" : "limits"), ids, 0, 0);
      configure(32, 2048);
      cycles(60);
      expect_seen("limit and window written", ids, 4, 4);
    end

    // both resets together at the minimum length
    gen_channels = 4'b1111;
    gen_mode = GEN_RANDOM;
    cycles(120);
    @(ticked);
    assert_link_reset(0.1);
    assert_core_reset(0.0);
    repeat (16) @(posedge clk_link);
    #(0.1);
    release_link_reset();
    release_core_reset();
    gen_mode = GEN_NONE;
    wait_ready();
    wait_channels();
    configure(32, 2048);
    drain();

    // the first link edges after a release: updates at edges 1 to 4 dropped, from 5 on taken
    peer_enable(0, 0);
    for (int k = 1; k <= 7; k++) begin
      logic [63:0] acks_before;
      logic [63:0] clamps_before;
      read_stat(0, 0, STAT_ACK, acks_before);
      read_stat(1, 1, STAT_CLAMP, clamps_before);
      @(ticked);
      assert_link_reset(0.1);
      repeat (16) @(posedge clk_link);
      #(0.1);
      release_link_reset();
      for (int i = 1; i < k; i++) begin
        force_update(0, 64'd0);
        force_update(1, 64'd0);
      end
      force_update(0, ack_update(1, 7));
      force_return(1, 1, 0, 3);
      cycles(40);
      expect_counter(0, STAT_ACK, acks_before + (k >= model.link_first_edge));
      expect_counter(1, STAT_CLAMP, clamps_before + (k >= model.link_first_edge));
    end

    // the same after a core reset alone
    for (int k = 4; k <= 5; k++) begin
      @(ticked);
      assert_core_reset(0.1);
      repeat (16) @(posedge clk_link);
      @(posedge clk_link);
      #(0.1);
      release_core_reset();
      for (int i = 1; i < k; i++) force_update(0, 64'd0);
      force_update(0, ack_update(1, 7));
      wait_ready();
      cycles(10);
      expect_counter(0, STAT_ACK, k >= model.link_first_edge);
    end
    configure(32, 2048);
    peer_enable(1, 1);

    // traffic with the reset synchronizers bypassed, which must change nothing while both resets are high
    @(ticked);
    scan_mode = 1'b1;
    gen_channels = 4'b1111;
    gen_mode = GEN_WORKLOAD;
    rotate_base = edge_count;
    cycles(300);
    drain();
    scan_mode = 1'b0;
  endtask

  // Link updates in flight across a reset, and writes around both ends of a link reset.
  task automatic test_reset_crossing();
    int ids[$];
    logic [63:0] clamps;
    logic [63:0] acks;
    int held_over;
    configure(4, 64);
    peer_enable(0, 0);

    for (int run = 0; run < 16; run++) begin
      int dest;
      int offset;
      bit core;
      core = run / 8;
      offset = run % 8;
      dest = 4 * (run % (DESTS / 4));
      ids.delete();
      push_flits(offset % 4, dest, 0, 8, ids);
      cycles(60);
      expect_seen($sformatf("%s reset %0d cycles into a crossing, before it", core ? "core" : "link", offset), ids,
                  4, 4);
      read_stat(0, 0, STAT_CLAMP, clamps);
      read_stat(0, 0, STAT_ACK, acks);
      force_return(0, dest, 0, 4);
      force_update(0, ack_update(dest, (model.ports[0].sent[dest]) % SEQ_MOD));
      @(posedge clk_link);
      @(posedge clk_link);
      repeat (offset) @(posedge clk_core);
      #(0.2);
      if (core) begin
        assert_core_reset(0.0);
      end else begin
        assert_link_reset(0.0);
      end
      repeat (16) @(posedge clk_link);
      #(0.1);
      // a grant made just before the reset still leaves, on the old credit
      held_over = seen_count(ids);
      if (core) begin
        release_core_reset();
        wait_ready();
      end else begin
        release_link_reset();
      end
      configure(4, 64);
      push_flits(offset % 4, dest, 0, 8, ids);
      cycles(80);
      expect_seen($sformatf("%s reset %0d cycles into a crossing, %0d sent before it, fresh credit of 4 after it",
                            core ? "core" : "link", offset,
                            held_over), ids, held_over + 4, held_over + 4);
      expect_counter(0, STAT_CLAMP, core ? 0 : clamps);
      expect_counter(0, STAT_ACK, core ? 0 : acks);
      peer_enable(1, 1);
      cycles(80);
      peer_enable(0, 0);
    end

    // writes in each cycle around the assertion and the release of a link reset
    for (int side = 0; side < 2; side++) begin
      int dests[$];
      int groups[$];
      for (int offset = -4; offset <= 4; offset++) dests.push_back(offset + 4);
      foreach (dests[i]) set_limit(plane_of(dests[i], 4'hF), dests[i], 1, 0, 0);
      cycles(40);
      @(ticked);
      for (int step = -4; step <= 4 + 20; step++) begin
        int index;
        index = step + 4;
        if (index < dests.size()) begin
          push_config(index % 4, plane_of(dests[index], 4'hF), ADDR_CREDIT_LIMIT + dests[index] * CLASSES + 1, 3);
        end
        if (side == 0 && step == 0) assert_link_reset(0.1);
        if (side == 1 && step == -20) assert_link_reset(0.1);
        if (side == 1 && step == 0) begin
          #(0.1);
          release_link_reset();
        end
        @(ticked);
        if (side == 0 && step == 20) begin
          release_link_reset();
        end
      end
      wait_channels();
      cycles(40);
      for (int d = 0; d < DESTS; d++) begin
        if (d < dests.size()) set_window(plane_of(d, 4'hF), d, 64, 0);
      end
      cycles(40);
      foreach (dests[i]) begin
        int group[$];
        push_flits(i % 4, dests[i], 1, 6, group);
        cycles(50);
        if (side == 0 && i < 4) begin
          expect_seen($sformatf("write %0d cycles before the link reset", 4 - i), group, 0, 3);
        end else begin
          expect_seen($sformatf("write at %0d around the %s", i - 4, side ? "release" : "assertion"), group, 3, 3);
        end
      end
      configure(4, 64);
      peer_enable(1, 1);
      cycles(100);
      peer_enable(0, 0);
    end
    peer_enable(1, 1);
  endtask

  // FULL PARTITIONS
  // Each partition in turn, with its plane alone enabled and its MAC held off, takes from its own channel the
  // reserves of every destination and the pool, which make up exactly its 512 entries, and then ING_CREDITS
  // flits with credit, which wait at the pool in its ingress buffer, which its lane reaches only with all of its
  // crossbar credits. No flit may be discarded at the cap. One flit more must then be stall-discarded. Each
  // partition is let go while the next one fills, and every other flit must leave.
  task automatic fill_partitions(string what);
    int ids[$];
    int counts[DESTS];
    logic [63:0] stalled [4];
    logic [63:0] capped [4];
    configure(255, 4095, 1);
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 16);
    for (int p = 0; p < 4; p++) begin
      read_stat(p, p, STAT_STALL, stalled[p]);
      read_stat(p, p, STAT_CAP, capped[p]);
    end
    mac_ready = 4'b0000;
    cycles(10);
    for (int p = 0; p < 4; p++) model.mac_held[p] = 1;
    fill_plan('1, counts);
    for (int p = 0; p < 4; p++) begin
      int taken[$];
      int maybe;
      plane_alone(p);
      push_plan(p, counts, -1, taken);
      for (int i = 0; i < ING_CREDITS; i++) taken.push_back(push_flit(p, (p + 2 * i) % DESTS, i % CLASSES));
      wait_channels();
      cycles(40);
      maybe = 0;
      foreach (taken[i]) maybe += model.flits[taken[i]].admission[p] != ADMIT;
      $display("partition %0d full, %s: model admits %0d of %0d flits for sure", p, what, taken.size() - maybe,
               taken.size());
      if (maybe > 0) begin
        bench_fail($sformatf("partition %0d full, %s: %0d flits not admitted for sure by the model", p, what, maybe));
      end
      expect_counter(p, STAT_STALL, stalled[p]);
      model.stall_possible[p] = 1;
      void'(push_flit(p, p, 0));
      cycles(100);
      expect_counter(p, STAT_STALL, stalled[p] + 1);
      expect_counter(p, STAT_CAP, capped[p]);
      model.stall_possible[p] = 0;
      model.mac_held[p] = 0;
      mac_ready[p] = 1'b1;
      ids = {ids, taken};
    end
    plane_alone(-1);
    for (int waited = 0; waited < 3000 && seen_count(ids) < ids.size(); waited += 10) cycles(10);
    expect_seen($sformatf("four full partitions, %s", what), ids, 4 * (BUFFER_ENTRIES + ING_CREDITS),
                4 * (BUFFER_ENTRIES + ING_CREDITS));
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 1024);
  endtask

  // Each partition in turn, with its plane alone enabled, is filled by destinations without credit: every
  // destination its reserve and the pool shared out, exactly its 512 entries. Nine flits more must be
  // discarded at the cap, none may wait for the stall bound, and every admitted flit must leave once the
  // limits are written again.
  task automatic fill_reserves();
    int ids[$];
    int over[$];
    int counts[DESTS];
    logic [63:0] stalled [4];
    logic [63:0] capped [4];
    configure(32, 2048, 1);
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < QUEUES; q++) push_config(q % 4, p, ADDR_CREDIT_LIMIT + q, 0);
    end
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 16);
    for (int p = 0; p < 4; p++) begin
      read_stat(p, p, STAT_STALL, stalled[p]);
      read_stat(p, p, STAT_CAP, capped[p]);
    end
    fill_plan('1, counts);
    for (int p = 0; p < 4; p++) begin
      plane_alone(p);
      push_plan(p, counts, -1, ids);
      wait_channels();
      cycles(40);
      for (int i = 0; i <= ING_CREDITS; i++) over.push_back(push_flit(p, (p + i) % DESTS, i % CLASSES));
      wait_channels();
      cycles(40);
    end
    plane_alone(-1);
    for (int p = 0; p < 4; p++) expect_counter(p, STAT_STALL, stalled[p]);
    for (int p = 0; p < 4; p++) expect_counter(p, STAT_CAP, capped[p] + ING_CREDITS + 1);
    configure(32, 2048, 1);
    for (int waited = 0; waited < 3000 && seen_count(ids) < 4 * BUFFER_ENTRIES; waited += 10) cycles(10);
    expect_seen("four partitions filled to their reserves and pool", ids, 4 * BUFFER_ENTRIES, 4 * BUFFER_ENTRIES);
    expect_seen("flits beyond the reserves and pool", over, 0, 0);
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 1024);
  endtask

  // Alternate flits of each partition go to destinations without credit (held) and with credit (sent), from
  // one channel with the MAC held off, so that with no read the two halves take alternate banks and the held
  // half fills one bank. The sent half is then drained at full rate, which reads only the other bank, and flits
  // offered meanwhile wait for an entry in the full bank until the plane passes its stall bound. The entries
  // that the sent half frees must then take exactly as many flits again while the held half stays. Holding
  // the odd and then the even flits covers both halves.
  task automatic fill_split(bit held_odd);
    int held[$];
    int sent[$];
    int waiting[$];
    int counts[DESTS];
    logic [31:0] held_dests;
    logic [63:0] stalled [4];
    logic [63:0] capped [4];
    configure(32, 2048, 1);
    held_dests = '0;
    for (int d = 0; d < DESTS; d += 2) held_dests[d] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (held_dests[q / CLASSES]) push_config(q % 4, p, ADDR_CREDIT_LIMIT + q, 0);
      end
    end
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 16);
    for (int p = 0; p < 4; p++) read_stat(p, p, STAT_STALL, stalled[p]);

    // each half holds the reserves of its destinations and half of the pool
    for (int d = 0; d < DESTS; d++) counts[d] = BUFFER_RESERVE;
    spread_pool(held_dests, BUFFER_POOL / 2, counts);
    spread_pool(~held_dests, BUFFER_POOL - BUFFER_POOL / 2, counts);

    for (int p = 0; p < 4; p++) begin
      int left[DESTS];
      int pointer [2];
      logic [63:0] stall_before;
      left = counts;
      pointer[0] = 1;
      pointer[1] = 0;
      plane_alone(p);
      mac_ready[p] = 1'b0;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        int half;
        int d;
        half = ((i % 2 == 1) == held_odd) ? 1 : 0;
        d = -1;
        for (int step = 0; step < DESTS && d < 0; step++) begin
          int candidate;
          candidate = (pointer[half] + step) % DESTS;
          if (held_dests[candidate] == half[0] && left[candidate] > 0) d = candidate;
        end
        if (d < 0) continue;
        pointer[half] = d + 1;
        if (half == 1) held.push_back(push_flit(p, d, (counts[d] - left[d]) % CLASSES));
        else sent.push_back(push_flit(p, d, (counts[d] - left[d]) % CLASSES));
        left[d]--;
      end
      wait_channels();
      cycles(40);

      // drain the sent half while flits wait for the full bank
      stall_before = stalled[p];
      model.stall_possible[p] = 1;
      mac_ready[p] = 1'b1;
      for (int i = 0; i < 64; i++) begin
        waiting.push_back(push_flit((p + 1) % 4, 1 + 2 * (i % 4), i / 16));
        @(ticked);
      end
      for (int waited = 0; waited < 1500 && seen_count(sent) < sent.size(); waited += 10) cycles(10);
      wait_channels();
      cycles(100);
      model.stall_possible[p] = 0;
      read_stat(p, p, STAT_STALL, stalled[p]);
      read_stat(p, p, STAT_CAP, capped[p]);
      $display("port %0d: %0d flits stall-discarded while the sent half drained", p, stalled[p] - stall_before);
      if (stalled[p] == stall_before) begin
        bench_fail($sformatf("port %0d: no flit waited for the full bank long enough to stall", p));
      end
    end
    expect_seen("sent half of a split fill", sent, sent.size(), sent.size());
    expect_seen("held half of a split fill", held, 0, 0);

    // The held half keeps half of the entries, and the other half is taken again exactly. The flits of the
    // held destinations that follow find them at their reserves and the pool used up.
    sent.delete();
    mac_ready = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      int refill[DESTS];
      plane_alone(p);
      model.mac_held[p] = 1;
      for (int d = 0; d < DESTS; d++) refill[d] = held_dests[d] ? 0 : counts[d];
      push_plan(p, refill, -1, sent);
      wait_channels();
      cycles(40);
      for (int i = 0; i <= ING_CREDITS; i++) waiting.push_back(push_flit(p, 2 * (i % 4), 3));
      wait_channels();
      cycles(40);
      expect_counter(p, STAT_CAP, capped[p] + ING_CREDITS + 1);
      expect_counter(p, STAT_STALL, stalled[p]);
    end
    plane_alone(-1);

    for (int p = 0; p < 4; p++) model.mac_held[p] = 0;
    mac_ready = 4'b1111;
    configure(32, 2048, 1);
    for (int waited = 0; waited < 3000 && seen_count(held) + seen_count(sent) < held.size() + sent.size();
         waited += 10) begin
      cycles(10);
    end
    expect_seen($sformatf("split fill holding the %s flits, after release", held_odd ? "odd" : "even"), held,
                held.size(), held.size());
    expect_seen("refill of the freed half", sent, sent.size(), sent.size());
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 1024);
  endtask

  // BUFFER MANAGER CASES
  task automatic test_bufmgr();
    configure(32, 2048);
    peer_enable(1, 1);

    // one-entry queue granted while the next flit arrives, at each offset
    for (int offset = -7; offset <= 3; offset++) begin
      int port;
      int dest;
      int first;
      int second;
      port = (offset + 8) % 4;
      dest = port + 4 * ((offset + 8) % (DESTS / 4));
      mac_ready[port] = 1'b0;
      first = push_flit(port, dest, 2);
      cycles(30);
      for (int step = -7; step <= 3; step++) begin
        if (step == offset) second = push_flit(port, dest, 2);
        if (step == 0) mac_ready[port] = 1'b1;
        @(ticked);
      end
      wait_flit(second);
      cycles(4);
    end

    // head A and B granted while C arrives; B comes shortly before the grant, so that A's word may
    // still be pending or on its way to the macro
    for (int run = 0; run < 45; run++) begin
      int port;
      int dest;
      int last;
      int offset;
      int second;
      offset = run % 15 - 6;
      second = -9 + 2 * (run / 15);
      port = run % 4;
      dest = port + 4 * ((run / 4) % (DESTS / 4));
      mac_ready[port] = 1'b0;
      void'(push_flit(port, dest, 1));
      cycles(30);
      for (int step = -9; step <= 8; step++) begin
        if (step == second) void'(push_flit(port, dest, 1));
        if (step == offset) last = push_flit(port, dest, 1);
        if (step == 0) mac_ready[port] = 1'b1;
        @(ticked);
      end
      wait_flit(last);
      cycles(4);
    end

    // four flits back to back into one queue while its head is granted
    for (int offset = -8; offset <= 2; offset++) begin
      int port;
      int dest;
      int last;
      port = (offset + 8) % 4;
      dest = port + 4 * ((offset + 8) % (DESTS / 4));
      mac_ready[port] = 1'b0;
      void'(push_flit(port, dest, 0));
      cycles(30);
      for (int step = -8; step <= 6; step++) begin
        if (step >= offset && step < offset + 4) last = push_flit(port, dest, 0);
        if (step == 0) mac_ready[port] = 1'b1;
        @(ticked);
      end
      wait_flit(last);
      cycles(4);
    end

    // full rate on four, then eight queues of one plane
    for (int size = 4; size <= 8; size += 4) begin
      longint start;
      longint count;
      gen_queues.delete();
      for (int i = 0; i < size; i++) gen_queues.push_back(4 * (i % 4) * CLASSES + i / 4);
      gen_channels = 4'b1111;
      gen_mode = GEN_LIST;
      cycles(100);
      start = edge_count;
      count = flit_count[0];
      cycles(500);
      $display("FIGURE queues%0d_port_rate %0.4f", size, real'(flit_count[0] - count) / real'(edge_count - start));
      gen_mode = GEN_NONE;
      drain();
    end

    // Full rate on eight queues of each plane in turn, with 300 entries of every partition held without credit
    // by the destinations that the rate phase does not use, 20 each, filled with the partition's plane alone
    // enabled. The held flits take both address parities of both banks, so a read cycle still finds a ready
    // entry of each parity in the bank that is not read.
    begin
      int held[$];
      int counts[DESTS];
      configure(32, 2048, 1);
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < DESTS; d++) begin
          counts[d] = (d % 4 == p && d >= 4 && d <= p + 12) ? 0 : 300 / (DESTS - 3);
          if (counts[d] == 0) continue;
          for (int c = 0; c < CLASSES; c++) push_config(c, p, ADDR_CREDIT_LIMIT + d * CLASSES + c, 0);
        end
        wait_channels();
        cycles(model.cfg_settle + 2);
        plane_alone(p);
        push_plan(p, counts, -1, held);
        wait_channels();
        cycles(20);
      end
      plane_alone(-1);
      for (int p = 0; p < 4; p++) begin
        longint start;
        longint count;
        real rate;
        gen_queues.delete();
        for (int i = 0; i < 8; i++) gen_queues.push_back((p + 4 + 4 * (i % 3)) * CLASSES + i / 3);
        gen_channels = 4'b1111;
        gen_mode = GEN_LIST;
        cycles(100);
        start = edge_count;
        count = flit_count[p];
        cycles(400);
        rate = real'(flit_count[p] - count) / real'(edge_count - start);
        $display("port %0d: %0.4f flits per cycle on eight queues with 300 entries held", p, rate);
        if (rate < 0.95) bench_fail($sformatf("port %0d: %0.4f flits per cycle with 300 entries held", p, rate));
        gen_mode = GEN_NONE;
        wait_channels();
        cycles(60);
      end
      configure(32, 2048, 1);
      for (int waited = 0; waited < 2000 && seen_count(held) < held.size(); waited += 10) cycles(10);
      expect_seen("held flits, after release", held, held.size(), held.size());
    end

    // Every partition is filled twice, so that an entry that is never freed after its first use shows in
    // the second fill.
    for (int fill = 0; fill < 2; fill++) fill_partitions($sformatf("fill %0d", fill));
    fill_reserves();
    fill_split(1);
    fill_split(0);

    // reserves and pool used up with the MAC held: flits wait at the pool, and none may be lost in the ingress
    // buffer
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 65535);
    write_config(0, 1, ADDR_BUFFER_SHARE, 512);
    mac_ready[1] = 1'b0;
    gen_queues.delete();
    for (int d = 1; d < DESTS; d += 4) begin
      for (int c = 0; c < CLASSES; c++) gen_queues.push_back(d * CLASSES + c);
    end
    gen_channels = 4'b1111;
    gen_mode = GEN_LIST;
    cycles(700);
    $display("flits held for port 1 after 700 cycles: %0d", model.unseen_left());
    mac_ready[1] = 1'b1;
    cycles(500);
    for (int i = 0; i < 10; i++) begin
      mac_ready[1] = 1'b0;
      cycles(3 + i);
      mac_ready[1] = 1'b1;
      cycles(20);
    end
    gen_mode = GEN_NONE;
    drain();
    write_config(0, 1, ADDR_BUFFER_SHARE, 128);
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 1024);
  endtask

  // STATISTICS READS MEETING UPDATES
  task automatic test_stat();
    int ids[$];
    int tags[$];
    logic [63:0] value;
    configure(64, 2048);
    peer_enable(1, 1);
    for (int round = 0; round < 2; round++) begin
      int dest;
      dest = 4 * round;
      mac_ready[0] = 1'b0;
      ids.delete();
      push_flits(round, dest, 3, 40, ids);
      cycles(70);
      mac_ready[0] = 1'b1;
      for (int i = 0; i < 60; i++) begin
        tags.push_back(push_stat(2 + round, 0, dest * CLASSES + 3));
        if (i % 3 == 0) tags.push_back(push_stat(1 - round, 1, dest * CLASSES + 3));
        @(ticked);
      end
      wait_channels();
      wait_flit(ids[ids.size() - 1], 400);
      cycles(10);
      read_stat(1, 0, dest * CLASSES + 3, value);
      if (value != 40) bench_fail($sformatf("queue word %0d reads %0d after 40 flits", dest * CLASSES + 3, value));
    end
    // counter reads meeting decode discards
    for (int i = 0; i < 30; i++) begin
      push_reserved(0);
      if (i % 2 == 0) void'(push_stat(1, 0, STAT_DECODE));
      @(ticked);
    end
    wait_channels();
    cycles(40);
    expect_counter(0, STAT_DECODE, 30);

    // Every queue word preloaded just below bit 63, then three flits of one queue on each port: each bit
    // of the word is written as 1 and then as 0 before the read.
    begin
      logic [63:0] preload;
      int queue [4];
      preload = 64'h7FFF_FFFF_FFFF_FFFE;
      fakeregfile_preload_pkg::value = preload;
      fakeregfile_preload_pkg::armed = 1'b1;
      model.preload_words(preload);
      @(ticked);
      fakeregfile_preload_pkg::armed = 1'b0;
      ids.delete();
      for (int p = 0; p < 4; p++) begin
        queue[p] = dest_on_plane(p) * CLASSES + 1;
        push_flits(p, queue[p] / CLASSES, 1, 3, ids);
      end
      wait_channels();
      foreach (ids[i]) wait_flit(ids[i], 400);
      cycles(10);
      for (int p = 0; p < 4; p++) begin
        read_stat(p, p, queue[p], value);
        if (value != preload + 3) begin
          bench_fail($sformatf("port %0d queue word %0d reads %h after 3 flits from %h", p, queue[p], value,
                               preload));
        end else begin
          $display("port %0d queue word %0d reads %h after 3 flits from %h", p, queue[p], value, preload);
        end
        read_stat(p, p, queue[p] ^ 1, value);
        if (value != preload) begin
          bench_fail($sformatf("port %0d queue word %0d reads %h, preloaded %h", p, queue[p] ^ 1, value, preload));
        end
      end
    end
  endtask


  // BUFFER RESERVE AND POOL
  // Flits per destination that fill a partition's entries exactly: each destination its reserve, and the pool
  // shared out over the destinations marked in pool_dests.
  function automatic void fill_plan(logic [31:0] pool_dests, output int counts[DESTS]);
    int takers;
    int given;
    takers = $countones(pool_dests[DESTS-1:0]);
    given = 0;
    for (int d = 0; d < DESTS; d++) begin
      counts[d] = BUFFER_RESERVE;
      if (pool_dests[d]) begin
        counts[d] += (BUFFER_POOL * (given + 1)) / takers - (BUFFER_POOL * given) / takers;
        given++;
      end
    end
  endfunction

  function automatic void spread_pool(logic [31:0] pool_dests, int amount, ref int counts[DESTS]);
    int takers;
    int given;
    takers = $countones(pool_dests[DESTS-1:0]);
    given = 0;
    for (int d = 0; d < DESTS; d++) begin
      if (!pool_dests[d]) continue;
      counts[d] += (amount * (given + 1)) / takers - (amount * given) / takers;
      given++;
    end
  endfunction

  // Flits of a plan, destinations in turn, classes spread, all from one channel so that the partition takes
  // them in the order pushed.
  function automatic void push_plan(int channel, int counts[DESTS], int skip_class, ref int ids[$]);
    int left[DESTS];
    int total;
    left = counts;
    total = 0;
    for (int d = 0; d < DESTS; d++) total += counts[d];
    while (total > 0) begin
      for (int d = 0; d < DESTS; d++) begin
        int cls;
        if (left[d] == 0) continue;
        cls = (counts[d] - left[d]) % CLASSES;
        if (cls == skip_class) cls = (cls + 1) % CLASSES;
        ids.push_back(push_flit(channel, d, cls));
        left[d]--;
        total--;
      end
    end
  endfunction

  task automatic plane_alone(int plane);
    write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, plane < 0 ? 'hF : 1 << plane);
  endtask

  // Destinations of one plane without credit, each offered a full share from one channel, then a destination
  // of the same plane with credit. Its flits must leave as they arrive, with no stall discard.
  task automatic share_stuck_case(string what, int port, int stuck[$], int open_dest, int flits);
    int held[$];
    int open_ids[$];
    logic [63:0] stalled;
    logic [63:0] capped;
    int admitted;
    int discards;
    int maybe;
    longint first_hs;
    longint last_hs;
    longint first_out;
    longint last_out;
    longint worst;
    for (int i = 0; i < stuck.size(); i++) begin
      for (int c = 0; c < CLASSES; c++) push_config(i % 4, port, ADDR_CREDIT_LIMIT + stuck[i] * CLASSES + c, 0);
    end
    wait_channels();
    cycles(model.cfg_settle + 2);
    read_stat(0, port, STAT_STALL, stalled);
    read_stat(0, port, STAT_CAP, capped);
    foreach (stuck[i]) begin
      for (int k = 0; k < BUFFER_SHARE_RESET; k++) held.push_back(push_flit(0, stuck[i], k % CLASSES));
    end
    for (int k = 0; k < flits; k++) open_ids.push_back(push_flit(0, open_dest, k % CLASSES));
    wait_channels(4 * flits + 4 * BUFFER_SHARE_RESET * stuck.size());
    for (int waited = 0; waited < 400 && seen_count(open_ids) < flits; waited += 10) cycles(10);
    expect_seen($sformatf("%s: destination %0d with credit behind %0d without", what, open_dest, stuck.size()),
                open_ids, flits, flits);
    first_hs = model.flits[open_ids[0]].send_edge;
    last_hs = model.flits[open_ids[flits - 1]].send_edge;
    first_out = model.flits[open_ids[0]].seen_edge;
    last_out = model.flits[open_ids[flits - 1]].seen_edge;
    worst = 0;
    foreach (open_ids[i]) begin
      longint taken;
      taken = model.flits[open_ids[i]].seen_edge - model.flits[open_ids[i]].send_edge;
      if (taken > worst) worst = taken;
    end
    $display("%s: %0d flits taken from the channel in %0d cycles, sent on port %0d in %0d cycles, at most %0d edges each",
             what, flits, last_hs - first_hs + 1, port, last_out - first_out + 1, worst);
    $display("FIGURE %s_offered_rate %0.4f", what, real'(flits) / real'(last_hs - first_hs + 1));
    $display("FIGURE %s_port_rate %0.4f", what, real'(flits) / real'(last_out - first_out + 1));
    if (last_out - first_out > last_hs - first_hs + 4) begin
      bench_fail($sformatf("%s: port %0d took %0d cycles for flits offered in %0d", what, port,
                           last_out - first_out + 1, last_hs - first_hs + 1));
    end
    expect_counter(port, STAT_STALL, stalled);

    // the model decided every held flit for sure, so the cap counter is checked exactly
    admitted = 0;
    discards = 0;
    maybe = 0;
    foreach (held[i]) begin
      case (model.flits[held[i]].admission[port])
        ADMIT: admitted++;
        CAP_DISCARD: discards++;
        default: maybe++;
      endcase
    end
    $display("%s: model admits %0d of %0d held flits and discards %0d at the cap, %0d undecided", what, admitted,
             held.size(), discards, maybe);
    if (maybe > 0) bench_fail($sformatf("%s: %0d held flits left undecided by the model", what, maybe));
    expect_counter(port, STAT_CAP, capped + discards);

    // credit for the held destinations, so that every admitted flit leaves
    for (int i = 0; i < stuck.size(); i++) begin
      for (int c = 0; c < CLASSES; c++) push_config(i % 4, port, ADDR_CREDIT_LIMIT + stuck[i] * CLASSES + c, 255);
    end
    wait_channels();
    for (int waited = 0; waited < 1500 && seen_count(held) < admitted; waited += 10) cycles(10);
    expect_seen($sformatf("%s: held flits after credit", what), held, admitted, admitted);
  endtask

  // Port 1 alone enabled with its MAC held off. From one channel: destination 2 without credit past its
  // reserve, destination 0 with credit up to BUFFER_SHARE, and destination 3 without credit past its reserve, so
  // that its flits take the rest of the pool and are then discarded at the cap. With the pool used up, further
  // flits of 2 are discarded, 0 stops at BUFFER_SHARE, 4 without credit gets its reserve alone, class 3 of 3 is
  // discarded with credit because no queue of 3 can send, and class 3 of 1 because its own queue cannot. Flits
  // of 1 with credit past its reserve then wait at the pool, filling the ingress buffer, for as long as the MAC
  // is held, and must leave once it is ready, with no cap or stall discard. The model decides every flit for
  // sure, so the cap counter is checked exactly.
  task automatic share_held_case();
    int open_ids[$];
    int waiting_ids[$];
    int capped_ids[$];
    int stuck_ids[$];
    int all_ids[$];
    int admitted;
    int discards;
    int maybe;
    int expected;
    int pool_left;
    logic [63:0] stalled;
    logic [63:0] capped;
    pool_left = BUFFER_POOL - 19 - (BUFFER_SHARE_RESET - BUFFER_RESERVE);
    plane_alone(1);
    for (int d = 2; d <= 4; d++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (d != 3 || c != 3) push_config(c, 1, ADDR_CREDIT_LIMIT + d * CLASSES + c, 0);
      end
    end
    push_config(0, 1, ADDR_CREDIT_LIMIT + 1 * CLASSES + 3, 0);
    wait_channels();
    cycles(model.cfg_settle + 2);
    read_stat(0, 1, STAT_STALL, stalled);
    read_stat(0, 1, STAT_CAP, capped);
    mac_ready[1] = 1'b0;
    cycles(10);
    model.mac_held[1] = 1;

    for (int k = 0; k < BUFFER_RESERVE + 19; k++) stuck_ids.push_back(push_flit(0, 2, k % CLASSES));
    for (int k = 0; k < BUFFER_SHARE_RESET; k++) open_ids.push_back(push_flit(0, 0, k % CLASSES));
    for (int k = 0; k < BUFFER_RESERVE + 19; k++) stuck_ids.push_back(push_flit(0, 3, k % 3));
    for (int k = 0; k < 5; k++) stuck_ids.push_back(push_flit(0, 2, k % CLASSES));
    for (int k = 0; k < 4; k++) capped_ids.push_back(push_flit(0, 0, k % CLASSES));
    for (int k = 0; k < BUFFER_RESERVE + 9; k++) stuck_ids.push_back(push_flit(0, 4, k % CLASSES));
    for (int k = 0; k < 2; k++) capped_ids.push_back(push_flit(0, 3, 3));
    for (int k = 0; k < BUFFER_RESERVE; k++) open_ids.push_back(push_flit(0, 1, k % 3));
    capped_ids.push_back(push_flit(0, 1, 3));
    for (int k = 0; k < ING_CREDITS; k++) waiting_ids.push_back(push_flit(0, 1, k % 3));
    expected = 19 - pool_left + 5 + 4 + 9 + 2 + 1;
    wait_channels();
    cycles(300);

    all_ids = {open_ids, waiting_ids, capped_ids, stuck_ids};
    admitted = 0;
    discards = 0;
    maybe = 0;
    foreach (all_ids[i]) begin
      case (model.flits[all_ids[i]].admission[1])
        ADMIT: admitted++;
        CAP_DISCARD: discards++;
        default: maybe++;
      endcase
    end
    $display("share_held: model admits %0d of %0d flits and discards %0d at the cap, %0d undecided", admitted,
             all_ids.size(), discards, maybe);
    if (maybe > 0) bench_fail($sformatf("share_held: %0d flits left undecided by the model", maybe));
    if (discards != expected) bench_fail($sformatf("share_held: model discards %0d flits, the rule %0d", discards,
                                                   expected));
    foreach (waiting_ids[i]) begin
      if (model.flits[waiting_ids[i]].admission[1] != ADMIT) begin
        bench_fail($sformatf("share_held: flit %0d waiting at the pool not admitted by the model", waiting_ids[i]));
      end
    end
    expect_counter(1, STAT_CAP, capped + discards);
    expect_counter(1, STAT_STALL, stalled);

    model.mac_held[1] = 0;
    mac_ready[1] = 1'b1;
    for (int waited = 0; waited < 1500 && seen_count(open_ids) + seen_count(waiting_ids) <
         open_ids.size() + waiting_ids.size(); waited += 10) begin
      cycles(10);
    end
    expect_seen("share_held: flits with credit within the reserves and the pool", open_ids, open_ids.size(),
                open_ids.size());
    expect_seen("share_held: flits with credit that waited at the pool, after the MAC is ready", waiting_ids,
                waiting_ids.size(), waiting_ids.size());
    expect_seen("share_held: flits beyond BUFFER_SHARE or with a queue or destination that cannot send",
                capped_ids, 0, 0);
    expect_counter(1, STAT_CAP, capped + discards);
    expect_counter(1, STAT_STALL, stalled);
    for (int d = 1; d <= 4; d++) begin
      for (int c = 0; c < CLASSES; c++) push_config(c, 1, ADDR_CREDIT_LIMIT + d * CLASSES + c, 255);
    end
    wait_channels();
    for (int waited = 0; waited < 1500 && seen_count(stuck_ids) < 3 * BUFFER_RESERVE + 19 + pool_left;
         waited += 10) begin
      cycles(10);
    end
    expect_seen("share_held: flits without credit, after credit", stuck_ids, 3 * BUFFER_RESERVE + 19 + pool_left,
                3 * BUFFER_RESERVE + 19 + pool_left);
    plane_alone(-1);
  endtask

  // Each partition in turn, with its plane alone enabled, is filled from one channel by class 0 of every
  // destination without credit: each destination its reserve and half of them the pool as well, alternating
  // with the port, so that no queue both holds flits and can send. One flit of each of classes 1 to 3 of every
  // destination, with credit and an empty queue, must then be discarded at the cap as it arrives. A drain flag
  // raised by any class of any destination would make its flits wait at the pool until the stall bound.
  task automatic share_drain_case();
    int held[$];
    int probes[$];
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < DESTS; d++) push_config(d % 4, p, ADDR_CREDIT_LIMIT + d * CLASSES, 0);
    end
    wait_channels();
    cycles(model.cfg_settle + 2);
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 16);

    for (int p = 0; p < 4; p++) begin
      int channel;
      int counts[DESTS];
      int fill_ids[$];
      int probe_ids[$];
      int maybe;
      logic [31:0] pool_dests;
      logic [63:0] stalled;
      logic [63:0] capped;
      // The flits go on another channel than the counter reads, so that a read never queues behind a flit
      // that waits at the pool.
      channel = (p + 1) % 4;
      pool_dests = '0;
      for (int d = 0; d < DESTS; d++) pool_dests[d] = d % 2 != p % 2;
      read_stat(p, p, STAT_STALL, stalled);
      read_stat(p, p, STAT_CAP, capped);
      plane_alone(p);

      fill_plan(pool_dests, counts);
      for (int d = 0; d < DESTS; d++) push_flits(channel, d, 0, counts[d], fill_ids);
      wait_channels();
      cycles(20);

      // probes
      for (int d = 0; d < DESTS; d++) begin
        for (int c = 1; c < CLASSES; c++) probe_ids.push_back(push_flit(channel, d, c));
      end
      wait_channels(4 * probe_ids.size());
      cycles(20);

      maybe = 0;
      foreach (fill_ids[i]) maybe += model.flits[fill_ids[i]].admission[p] != ADMIT;
      foreach (probe_ids[i]) maybe += model.flits[probe_ids[i]].admission[p] != CAP_DISCARD;
      $display("share_drain: port %0d holds %0d flits without credit, %0d probes, %0d not decided as the rule says",
               p, fill_ids.size(), probe_ids.size(), maybe);
      if (maybe > 0) bench_fail($sformatf("share_drain: port %0d: %0d flits not decided for sure by the model", p,
                                          maybe));
      expect_counter(p, STAT_STALL, stalled);
      expect_counter(p, STAT_CAP, capped + probe_ids.size());
      held = {held, fill_ids};
      probes = {probes, probe_ids};
    end

    // limits, plane enables and stall bound back, so that the held flits leave
    plane_alone(-1);
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < DESTS; d++) push_config(d % 4, p, ADDR_CREDIT_LIMIT + d * CLASSES, 255);
    end
    wait_channels();
    write_config(0, TARGET_TOP, ADDR_STALL_BOUND, 1024);
    for (int waited = 0; waited < 2000 && seen_count(held) < held.size(); waited += 10) cycles(10);
    expect_seen("share_drain: held flits after credit", held, held.size(), held.size());
    expect_seen("share_drain: probes of destinations that cannot drain", probes, 0, 0);
  endtask

  // A destination with credit streams through its reserve: its MAC is held while `start` flits arrive, and then
  // flits arrive in every cycle while it sends. From BUFFER_RESERVE + 1 held flits it takes and releases an entry
  // in the same cycles while it holds exactly BUFFER_RESERVE, which must leave the pool's count as it was. The
  // first case of share_stuck, whose held flits use up the pool exactly, then checks that count.
  task automatic stream_at_reserve(int port, int dest);
    for (int start = BUFFER_RESERVE; start <= BUFFER_RESERVE + 2; start++) begin
      int ids[$];
      mac_ready[port] = 1'b0;
      for (int k = 0; k < start; k++) ids.push_back(push_flit(0, dest, k % CLASSES));
      wait_channels();
      cycles(20);
      mac_ready[port] = 1'b1;
      for (int k = 0; k < 24; k++) ids.push_back(push_flit(0, dest, k % CLASSES));
      for (int waited = 0; waited < 400 && seen_count(ids) < ids.size(); waited += 10) cycles(10);
      expect_seen($sformatf("destination %0d streamed from %0d held flits", dest, start), ids, ids.size(),
                  ids.size());
    end
  endtask

  function automatic string list_text(int items[$]);
    string text;
    text = "";
    foreach (items[i]) text = {text, i > 0 ? " " : "", $sformatf("%0d", items[i])};
    return text;
  endfunction

  // Flits of a list of queues from one channel, all of which must leave; the spans in which the channel took them
  // and the port sent them.
  task automatic stream_queues(string what, int channel, int port, int queues[$], output longint offered_span,
                               output longint port_span);
    int ids[$];
    longint first_out;
    longint last_out;
    foreach (queues[i]) ids.push_back(push_flit(channel, queues[i] / CLASSES, queues[i] % CLASSES));
    wait_channels();
    for (int waited = 0; waited < 600 && seen_count(ids) < ids.size(); waited += 10) cycles(10);
    expect_seen(what, ids, ids.size(), ids.size());
    first_out = NEVER;
    last_out = 0;
    foreach (ids[i]) begin
      if (!flit_seen(ids[i])) continue;
      if (model.flits[ids[i]].seen_edge < first_out) first_out = model.flits[ids[i]].seen_edge;
      if (model.flits[ids[i]].seen_edge > last_out) last_out = model.flits[ids[i]].seen_edge;
    end
    offered_span = model.flits[ids[ids.size() - 1]].send_edge - model.flits[ids[0]].send_edge + 1;
    port_span = last_out >= first_out ? last_out - first_out + 1 : NEVER;
    $display("%s: %0d flits taken from channel %0d in %0d cycles, %0d sent on port %0d in %0d cycles", what,
             ids.size(), channel, offered_span, seen_count(ids), port, last_out >= first_out ? port_span : 0);
  endtask

  // After both resets, plane enables as given and every other register at reset but the destinations' enables,
  // limits and windows, which are all open. Destinations of plane 1 with a limit of 60 on class 0, whose peer
  // returns neither credit nor acknowledgements, are offered 400 flits of class 0 each from one channel, one
  // destination after the other. Each sends 60 and keeps its reserve and what it takes of the pool within
  // BUFFER_SHARE; their other flits are discarded at the cap. Then 300 flits of random classes for other
  // destinations of the plane, from another channel, must all leave with no stall discard, and within a few
  // cycles and the given share of the span that the same flits take on the empty buffer, where they are
  // offered first.
  task automatic share_spent_case(string what, logic [3:0] planes, int spent_count, int open_count,
                                  int slack_percent);
    int plane_dests[$];
    int spent[$];
    int open[$];
    int open_queues[$];
    int spent_ids[$];
    int kept[$];
    int pool_left;
    int discards;
    logic [63:0] stalled;
    logic [63:0] capped;
    longint empty_offered;
    longint empty_span;
    longint offered_span;
    longint port_span;
    longint allowed;
    core_reset();
    link_reset();
    write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, planes, 0);
    configure(255, 4095, 1);
    peer_enable(1, 1);
    for (int d = 0; d < DESTS; d++) if (plane_of(d, planes) == 1) plane_dests.push_back(d);
    for (int i = 0; i < spent_count + open_count; i++) begin
      if (i < spent_count) spent.push_back(plane_dests[i]);
      else open.push_back(plane_dests[i]);
    end
    for (int k = 0; k < 300; k++) begin
      open_queues.push_back(open[random.below(open.size())] * CLASSES + random.below(CLASSES));
    end
    stream_queues($sformatf("%s: destinations %s on the empty buffer", what, list_text(open)), 1, 1, open_queues,
                  empty_offered, empty_span);
    $display("FIGURE %s_empty_port_rate %0.4f", what, real'(open_queues.size()) / real'(empty_span));
    cycles(40);

    foreach (spent[i]) begin
      push_config(i % 4, 1, ADDR_CREDIT_LIMIT + spent[i] * CLASSES, 60);
      peer_quiet[1][spent[i]] = 1'b1;
    end
    wait_channels();
    cycles(model.cfg_settle + 2);
    read_stat(2, 1, STAT_STALL, stalled);
    read_stat(2, 1, STAT_CAP, capped);

    // each keeps its reserve and what it can take of the pool within BUFFER_SHARE
    discards = 0;
    pool_left = BUFFER_POOL;
    foreach (spent[i]) begin
      for (int k = 0; k < 400; k++) spent_ids.push_back(push_flit(0, spent[i], 0));
      wait_channels();
      kept.push_back(BUFFER_RESERVE + (pool_left < BUFFER_SHARE_RESET - BUFFER_RESERVE ? pool_left :
                                       BUFFER_SHARE_RESET - BUFFER_RESERVE));
      pool_left -= kept[i] - BUFFER_RESERVE;
      discards += 400 - 60 - kept[i];
    end
    cycles(40);
    stream_queues($sformatf("%s: destinations %s with credit behind %s spent", what, list_text(open),
                            list_text(spent)), 1, 1, open_queues, offered_span, port_span);
    $display("FIGURE %s_offered_rate %0.4f", what, real'(open_queues.size()) / real'(offered_span));
    $display("FIGURE %s_port_rate %0.4f", what, real'(open_queues.size()) / real'(port_span));
    allowed = empty_span + 4 + empty_span * slack_percent / 100;
    if (port_span != NEVER && port_span > allowed) begin
      bench_fail($sformatf("%s: port 1 took %0d cycles for flits that it sent in %0d on the empty buffer, %0d allowed",
                           what, port_span, empty_span, allowed));
    end
    expect_counter(1, STAT_STALL, stalled);
    expect_counter(1, STAT_CAP, capped + discards);
    foreach (spent[i]) begin
      expect_slice($sformatf("%s: destination %0d with its credit spent", what, spent[i]), spent_ids, 400 * i, 400,
                   60);
    end

    // credit and the peer back, so that the flits kept leave
    foreach (spent[i]) begin
      push_config(i % 4, 1, ADDR_CREDIT_LIMIT + spent[i] * CLASSES, 255);
      peer_quiet[1][spent[i]] = 1'b0;
    end
    wait_channels();
    for (int waited = 0; waited < 1500; waited += 10) begin
      int left;
      left = 0;
      foreach (spent[i]) left += 60 + kept[i] - seen_slice(spent_ids, 400 * i, 400);
      if (left <= 0) break;
      cycles(10);
    end
    foreach (spent[i]) begin
      expect_slice($sformatf("%s: destination %0d kept past its credit", what, spent[i]), spent_ids, 400 * i, 400,
                   60 + kept[i]);
    end
  endtask

  task automatic test_share_stuck();
    int stuck[$];
    configure(255, 4095, 1);
    peer_enable(1, 1);

    // every destination through its reserve on port 1, then a pool used up exactly
    plane_alone(1);
    for (int d = 0; d < DESTS; d++) stream_at_reserve(1, d);
    plane_alone(-1);
    stuck = '{1, 5, 9, 13};
    share_stuck_case("share_stuck", 1, stuck, 17, 300);

    // every destination on plane 0
    plane_alone(0);
    stuck.delete();
    for (int d = 0; d < DESTS - 1; d++) stuck.push_back(d);
    share_stuck_case("share_stuck_plane0", 0, stuck, DESTS - 1, 300);
    plane_alone(-1);

    share_held_case();
    share_drain_case();

    // Credit spent on destinations of plane 1, with planes 0 and 1 enabled and then all four. The three
    // destinations with credit stay below their reserves, so their timing must not change. With four planes
    // the one destination with credit streams through its reserve alone, whose four queues run empty more
    // often than with the pool open to it: seeds 1 to 14 took up to 4% longer, so 10% is allowed.
    share_spent_case("share_spent", 4'b0011, 5, 3, 0);
    share_spent_case("share_spent_planes4", 4'b1111, 4, 1, 10);
  endtask

  // Link reset alone at several points of the core cycle, with every port granting in every cycle. Flits queued
  // at the fall must leave after the release, in order and with their sequence numbers, which the model checks.
  task automatic link_reset_at(real offset, int write_lead, int dest);
    int queued[$];
    int flushed[$];
    logic [63:0] flushes;
    int port;
    port = plane_of(dest, 4'hF);
    gen_channels = 4'b1111;
    gen_mode = GEN_WORKLOAD;
    rotate_base = edge_count;
    cycles(150);
    if (write_lead >= 0) begin
      for (int c = 0; c < CLASSES; c++) push_config(c, port, ADDR_CREDIT_LIMIT + dest * CLASSES + c, 0);
      cycles(model.cfg_settle + 2);
      read_stat(0, port, STAT_FLUSH, flushes);
      for (int c = 0; c < CLASSES; c++) push_flits(c, dest, c, 3, flushed);
      cycles(write_lead);
      push_config(1, TARGET_TOP, ADDR_DEST_ENABLE + dest, 0);
    end
    @(posedge clk_core);
    #(offset);
    gen_mode = GEN_NONE;
    rst_link_n = 1'b0;
    model.link_reset(edge_count);
    for (int p = 0; p < 4; p++) peer_reset(p);
    foreach (model.flits[id]) begin
      if (!model.flits[id].seen && model.flits[id].reasons == 0 && model.flits[id].can_deliver &&
          !(write_lead >= 0 && model.flits[id].dest == dest)) queued.push_back(id);
    end
    repeat (16) @(posedge clk_link);
    #(0.1);
    release_link_reset();
    if (write_lead >= 0) begin
      // the write is taken once, before or after the reset, and every flit of the destination is flushed
      cycles(150);
      expect_seen($sformatf("link reset at %0.2f ns, destination %0d disabled %0d cycles before", offset, dest,
                            write_lead), flushed, 0, 0);
      begin
        logic [63:0] value;
        read_stat(0, port, STAT_FLUSH, value);
        if (value < flushes + flushed.size()) begin
          bench_fail($sformatf("link reset at %0.2f ns: flush counter of port %0d moved by %0d, %0d flits held", offset,
                               port, value - flushes, flushed.size()));
        end
      end
    end
    wait_channels();
    configure(32, 2048);
    for (int waited = 0; waited < 1000 && seen_count(queued) < queued.size(); waited += 10) cycles(10);
    expect_seen($sformatf("link reset at %0.2f ns: flits queued at the fall", offset), queued, queued.size(),
                queued.size());
    if (write_lead >= 0) expect_seen("flushed flits, after reconfiguration", flushed, 0, 0);
  endtask

  task automatic test_link_reset();
    configure(32, 2048);
    peer_enable(1, 1);
    for (int point = 0; point < 6; point++) link_reset_at(0.05 + 0.15 * point, -1, 0);
    for (int lead = 0; lead < 4; lead++) link_reset_at(0.2, lead, 5 + lead);
    gen_channels = 4'b1111;
    gen_mode = GEN_WORKLOAD;
    rotate_base = edge_count;
    cycles(200);
    gen_mode = GEN_NONE;
  endtask

  // Uniform traffic: every flit's plane at random, its destination at random within the plane, so that every
  // port is offered the same load. The peer returns credit and acknowledges a few tens of cycles after each flit.
  task automatic test_uniform();
    configure(255, 4095);
    peer_delayed = 1'b1;
    peer_enable(1, 1);
    gen_channels = 4'b1111;
    stat_every = 0;
    gen_mode = GEN_UNIFORM;
    measure_rate("port_rate", 600, 5000);
    gen_mode = GEN_NONE;
    drain();
    peer_delayed = 1'b0;
  endtask

  // CLASS PRIORITY AND ROUND ROBIN
  task automatic test_arbiter();
    configure(32, 2048);
    peer_enable(0, 0);
    for (int round = 0; round < 12; round++) begin
      int port;
      int loads;
      port = round % 4;
      mac_ready[port] = 1'b0;
      cycles(8);
      loads = 6 + random.below(20);
      for (int i = 0; i < loads; i++) begin
        int channel;
        int dest;
        channel = random.below(4);
        dest = port + 4 * random.below(DESTS / 4);
        void'(push_flit(channel, dest, random.below(CLASSES)));
      end
      wait_channels();
      cycles(40);
      model.settle(port, edge_count + 2);
      mac_ready[port] = 1'b1;
      cycles(loads * 4 + 30);
      model.unsettle(port);
      peer_enable(1, 1);
      cycles(60);
      peer_enable(0, 0);
    end
    peer_enable(1, 1);
  endtask

  // EVERY QUEUE OF EVERY PORT
  // Every queue of every port offers a flit beyond its destination's reserve while the pool is used up, with
  // credit, and must wait at the pool instead of being discarded. Each partition in turn has its plane alone
  // enabled and BUFFER_SHARE 512, and one destination without credit holds its reserve and the whole pool.
  // Each other destination then takes its reserve and one flit of each class with the MAC held off. The MAC is
  // let go for one cycle four times, so that each probe waits until the single grant that follows frees an
  // entry of its destination. Destination DESTS - 1 holds the pool for the others, and 0 for DESTS - 1. No flit
  // may be discarded at the cap or wait for the stall bound.
  task automatic probe_destination(int p, int dest, ref int maybe, ref int count);
    int ids[$];
    longint sent;
    mac_ready[p] = 1'b0;
    cycles(10);
    model.mac_held[p] = 1;
    for (int k = 0; k < BUFFER_RESERVE; k++) ids.push_back(push_flit(0, dest, k % CLASSES));
    for (int c = 0; c < CLASSES; c++) ids.push_back(push_flit(0, dest, (dest + c) % CLASSES));
    wait_channels();
    cycles(20);
    foreach (ids[i]) maybe += model.flits[ids[i]].admission[p] != ADMIT;
    count += ids.size();
    model.mac_held[p] = 0;
    sent = flit_count[p];
    for (int c = 0; c < CLASSES; c++) begin
      mac_ready[p] = 1'b1;
      @(ticked);
      mac_ready[p] = 1'b0;
      cycles(15);
    end
    if (flit_count[p] - sent != CLASSES) begin
      bench_fail($sformatf("port %0d: %0d flits for %0d single cycles of macI_ready", p, flit_count[p] - sent,
                           CLASSES));
    end
    mac_ready[p] = 1'b1;
    for (int waited = 0; waited < 400 && seen_count(ids) < ids.size(); waited += 10) cycles(10);
    expect_seen($sformatf("port %0d: destination %0d past its reserve with the pool used up", p, dest), ids,
                ids.size(), ids.size());
  endtask

  task automatic probe_sendable();
    configure(255, 4095, 1);
    for (int p = 0; p < 4; p++) push_config(p, p, ADDR_BUFFER_SHARE, BUFFER_ENTRIES);
    wait_channels();
    cycles(model.cfg_settle + 2);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] stalled;
      logic [63:0] capped;
      int maybe;
      int count;
      read_stat(0, p, STAT_STALL, stalled);
      read_stat(0, p, STAT_CAP, capped);
      plane_alone(p);
      maybe = 0;
      count = 0;
      for (int round = 0; round < 2; round++) begin
        int pool_dest;
        int pool_ids[$];
        pool_dest = round == 0 ? DESTS - 1 : 0;
        for (int c = 0; c < CLASSES; c++) push_config(c, p, ADDR_CREDIT_LIMIT + pool_dest * CLASSES + c, 0);
        wait_channels();
        cycles(model.cfg_settle + 2);
        for (int k = 0; k < BUFFER_RESERVE + BUFFER_POOL; k++) begin
          pool_ids.push_back(push_flit(0, pool_dest, k % CLASSES));
        end
        wait_channels();
        cycles(20);
        foreach (pool_ids[i]) maybe += model.flits[pool_ids[i]].admission[p] != ADMIT;
        count += pool_ids.size();
        if (round == 0) begin
          for (int d = 0; d < DESTS - 1; d++) probe_destination(p, d, maybe, count);
        end else begin
          probe_destination(p, DESTS - 1, maybe, count);
        end
        for (int c = 0; c < CLASSES; c++) push_config(c, p, ADDR_CREDIT_LIMIT + pool_dest * CLASSES + c, 255);
        wait_channels();
        for (int waited = 0; waited < 600 && seen_count(pool_ids) < pool_ids.size(); waited += 10) cycles(10);
        expect_seen($sformatf("port %0d: destination %0d holding the pool, after credit", p, pool_dest), pool_ids,
                    pool_ids.size(), pool_ids.size());
      end
      $display("port %0d: model admits %0d of %0d flits for sure", p, count - maybe, count);
      if (maybe > 0) bench_fail($sformatf("port %0d: %0d flits not admitted for sure by the model", p, maybe));
      expect_counter(p, STAT_CAP, capped);
      expect_counter(p, STAT_STALL, stalled);
    end
    plane_alone(-1);
    for (int p = 0; p < 4; p++) push_config(p, p, ADDR_BUFFER_SHARE, BUFFER_SHARE_RESET);
    wait_channels();
    cycles(model.cfg_settle + 2);
  endtask

  // With one plane enabled every destination goes to that plane, so four phases reach all queues of all
  // four partitions.
  task automatic test_queues();
    configure(32, 2048, 1);
    peer_enable(1, 1);
    for (int port = 0; port < 4; port++) begin
      int ids[$];
      int window_ids[$];
      int single_ids[$];
      int short;
      write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, 1 << port);

      // limit 2 on every queue, three flits each, one queue at a time: two leave at once, four cycles
      // apart, and the third only after a return
      peer_enable(0, 1);
      for (int q = 0; q < QUEUES; q++) push_config(q % 4, port, ADDR_CREDIT_LIMIT + q, 2);
      wait_channels();
      cycles(model.cfg_settle + 2);
      for (int q = 0; q < QUEUES; q++) begin
        push_flits(q % 4, q / CLASSES, q % CLASSES, 3, ids);
        cycles(9);
      end
      cycles(40);
      short = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (seen_slice(ids, 3 * q, 3) != 2) begin
          bench_fail($sformatf("port %0d queue %0d with limit 2 and no return: %0d of 3 flits left", port, q,
                               seen_slice(ids, 3 * q, 3)));
          short++;
        end
      end
      $display("port %0d: %0d queues with limit 2 sent other than 2 of 3 flits", port, short);
      peer_enable(1, 1);
      for (int waited = 0; waited < 600 && seen_count(ids) < ids.size(); waited += 10) cycles(10);
      short = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (seen_slice(ids, 3 * q, 3) != 3) begin
          bench_fail($sformatf("port %0d queue %0d after returns: %0d of 3 flits left", port, q,
                               seen_slice(ids, 3 * q, 3)));
          short++;
        end
      end
      $display("port %0d: %0d queues short of their third flit after returns", port, short);

      // One flit into every empty queue, four cycles apart, in two passes with one more flit between them
      for (int pass = 0; pass < 2; pass++) begin
        for (int q = 0; q < QUEUES; q++) begin
          single_ids.push_back(push_flit(q % 4, q / CLASSES, q % CLASSES));
          cycles(4);
        end
        if (pass == 0) single_ids.push_back(push_flit(0, 0, 0));
        cycles(20);
      end
      for (int waited = 0; waited < 400 && seen_count(single_ids) < single_ids.size(); waited += 10) cycles(10);
      expect_seen($sformatf("port %0d: one flit into every empty queue", port), single_ids, single_ids.size(),
                  single_ids.size());

      // Every window is written differently from its own previous value and from the write before it, all
      // in one channel so that the order holds.
      for (int waited = 0; waited < 400 && model.ports[port].sent != model.ports[port].acked; waited += 10) cycles(10);
      peer_enable(1, 0);
      cycles(20);
      push_config(0, port, ADDR_WINDOW_SIZE + DESTS - 1, 5);
      for (int d = 0; d < DESTS; d++) push_config(0, port, ADDR_WINDOW_SIZE + d, 2 + d % 2);
      wait_channels();
      cycles(model.cfg_settle + 2);
      for (int d = 0; d < DESTS; d++) begin
        for (int c = 0; c < CLASSES; c++) window_ids.push_back(push_flit(d % 4, d, c));
      end
      wait_channels();
      cycles(60);
      short = 0;
      for (int d = 0; d < DESTS; d++) begin
        if (seen_slice(window_ids, 4 * d, 4) != 2 + d % 2) begin
          bench_fail($sformatf("port %0d dest %0d with window %0d and no acknowledgement: %0d of 4 flits left", port,
                               d, 2 + d % 2, seen_slice(window_ids, 4 * d, 4)));
          short++;
        end
      end
      $display("port %0d: %0d destinations sent other than their window", port, short);
      peer_enable(1, 1);
      for (int waited = 0; waited < 600 && seen_count(window_ids) < window_ids.size(); waited += 10) cycles(10);
      for (int d = 0; d < DESTS; d++) begin
        if (seen_slice(window_ids, 4 * d, 4) != 4) begin
          bench_fail($sformatf("port %0d dest %0d after acknowledgements: %0d of 4 flits left", port, d,
                               seen_slice(window_ids, 4 * d, 4)));
        end
      end
    end
    write_config(0, TARGET_TOP, ADDR_PLANE_ENABLE, 'hF);
    probe_sendable();
  endtask

  // MAIN
  initial begin
    clear_state();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8696;
    if (!$value$plusargs("link_period_ns=%f", link_period)) link_period = 1.1035;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stop_on_error = $test$plusargs("stop_on_error");
    trace = $test$plusargs("trace");
    // a fault put into what the monitors report, to see each check fail once
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    // an offset that is no multiple of 100 fs keeps the two clocks' edges apart
    link_phase = 0.217313;
    watchdog_ns = 40000.0;
    model = new();
    random = new(longint'(seed));
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_link %0.4f ns", test_name, seed, core_period, link_period);
    start_run();
    test_list = test_name;
    test_name = "";
    while (test_list.len() > 0) begin
      int comma;
      string name;
      comma = -1;
      for (int i = 0; i < test_list.len(); i++) begin
        if (test_list[i] == ",") begin
          comma = i;
          break;
        end
      end
      name = comma < 0 ? test_list : test_list.substr(0, comma - 1);
      test_list = comma < 0 ? "" : test_list.substr(comma + 1, test_list.len() - 1);
      if (test_name == "") test_name = name;
      else next_test(name);
      run_test(name);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "latency": test_latency();
      "credit": test_credit();
      "config": test_config();
      "mac_hold": test_mac_hold();
      "reset": test_reset();
      "reset_crossing": test_reset_crossing();
      "bufmgr": test_bufmgr();
      "stat": test_stat();
      "arbiter": test_arbiter();
      "queues": test_queues();
      "share_stuck": test_share_stuck();
      "link_reset": test_link_reset();
      "uniform": test_uniform();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask


endmodule
