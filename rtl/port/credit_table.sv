// Per-queue credit, per-destination window and the partition's configuration registers.
module credit_table
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   table_rst_n,       // core or link reset
  input  logic                   core_rst_n,

  // accepted configuration write, registered
  input  logic                   cfg_valid,
  input  logic [9:0]             cfg_addr,
  input  logic [SEQ_BITS-1:0]    cfg_data,

  // link updates
  input  logic                   credit_valid,
  input  logic [QUEUE_BITS-1:0]  credit_queue,
  input  logic [CREDIT_BITS-1:0] credit_count,
  input  logic                   ack_valid,
  input  logic [DEST_BITS-1:0]   ack_dest,
  input  logic [SEQ_BITS-1:0]    ack_seq,

  // grants
  input  logic [QUEUES-1:0]      grant,             // registered, one-hot
  input  logic                   grant_flush,
  input  logic [DESTS-1:0]       dest_send,         // this cycle's send, not registered

  output logic [QUEUES-1:0]      queue_send_ok,
  output logic [DESTS-1:0]       dest_flush,
  output logic [DESTS-1:0]       dest_window_idle,
  output logic [DESTS-1:0]       dest_window_sent,
  output logic [SEQ_BITS-1:0]    grant_seq,
  output logic [9:0]             buffer_share,
  output logic [COUNTER_BITS-1:0] clamp_count,
  output logic [COUNTER_BITS-1:0] ack_count
);

  localparam int ROOM_BITS = SEQ_BITS + 1;

  // STATE
  logic [CREDIT_BITS-1:0]      used [QUEUES];     // limit minus credit
  logic [CREDIT_BITS-1:0]      limit [QUEUES];
  logic [QUEUES-1:0]           limit_set;
  logic [SEQ_BITS-1:0]         size [DESTS];
  logic [DESTS-1:0]            size_set;
  logic signed [ROOM_BITS-1:0] room [DESTS];      // size minus outstanding, no wrap
  logic [SEQ_BITS-1:0]         sent [DESTS];
  logic [SEQ_BITS-1:0]         acked [DESTS];
  logic [DESTS-1:0]            enable;

  assign dest_flush = ~enable;

  // CONFIGURATION DECODE
  logic                 write_limit;
  logic                 write_size;
  logic                 write_enable;
  logic                 write_share;
  logic [QUEUE_BITS-1:0] cfg_queue;
  logic [DEST_BITS-1:0]  cfg_dest;

  assign cfg_queue = cfg_addr[QUEUE_BITS-1:0];
  assign cfg_dest = cfg_addr[DEST_BITS-1:0];
  assign write_limit = cfg_valid
                     & (cfg_addr[9:7] == ADDR_CREDIT_LIMIT[9:7])
                     & (int'(cfg_addr[6:2]) < DESTS);
  assign write_size = cfg_valid
                    & (cfg_addr[9:5] == ADDR_WINDOW_SIZE[9:5])
                    & (int'(cfg_dest) < DESTS);
  assign write_enable = cfg_valid
                      & (cfg_addr[9:5] == ADDR_DEST_ENABLE[9:5])
                      & (int'(cfg_dest) < DESTS);
  assign write_share = cfg_valid & (cfg_addr == ADDR_BUFFER_SHARE);

  // CREDIT
  // A grant adds one to used at the next edge. The granted queue is blocked for three
  // grant cycles, so its own flag sees the new count in time.
  logic [QUEUES-1:0]      grant_send;
  logic [QUEUES-1:0]      return_hit;
  logic [CREDIT_BITS-1:0] used_granted;
  logic [CREDIT_BITS-1:0] used_returned;
  logic                   return_granted;
  logic signed [CREDIT_BITS+1:0] return_sum;
  logic                   return_clamp;
  logic [CREDIT_BITS-1:0] return_value;

  assign grant_send = grant & {QUEUES{~grant_flush}};

  always_comb begin
    used_granted = '0;
    used_returned = '0;
    return_granted = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      return_hit[q] = credit_valid & (credit_queue == QUEUE_BITS'(q));
      used_granted = used_granted | (used[q] & {CREDIT_BITS{grant[q]}});
      used_returned = used_returned | (used[q] & {CREDIT_BITS{return_hit[q]}});
      return_granted = return_granted | (return_hit[q] & grant_send[q]);
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_send_ok[q] = limit_set[q] & (used[q] < limit[q]);
    end
  end

  assign return_sum = $signed({2'b00, used_returned})
                    + $signed({{(CREDIT_BITS+1){1'b0}}, return_granted})
                    - $signed({2'b00, credit_count});
  assign return_clamp = return_sum[CREDIT_BITS+1];
  assign return_value = return_clamp ? '0 : return_sum[CREDIT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        used[q] <= '0;
        limit[q] <= '0;
      end
      limit_set <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (return_hit[q]) begin
          used[q] <= return_value;
        end else if (grant_send[q]) begin
          used[q] <= used_granted + 1'b1;
        end
        if (write_limit & (cfg_queue == QUEUE_BITS'(q))) begin
          limit[q] <= cfg_data[CREDIT_BITS-1:0];
          limit_set[q] <= 1'b1;
        end
      end
    end
  end

  // SENT SEQUENCE
  logic [DESTS-1:0] grant_dest;

  always_comb begin
    grant_seq = '0;
    for (int d = 0; d < DESTS; d++) begin
      grant_dest[d] = |grant[4*d +: 4];
      grant_seq = grant_seq | (sent[d] & {SEQ_BITS{grant_dest[d]}});
    end
  end

  // ACKNOWLEDGEMENT CHECK
  logic [SEQ_BITS-1:0] acked_selected;
  logic [SEQ_BITS-1:0] sent_selected;
  logic [SEQ_BITS-1:0] ack_delta;
  logic [SEQ_BITS-1:0] ack_span;
  logic                ack_dest_ok;
  logic                ack_take;

  always_comb begin
    acked_selected = '0;
    sent_selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (ack_dest == DEST_BITS'(d)) begin
        acked_selected = acked[d];
        sent_selected = sent[d];
      end
    end
  end

  assign ack_dest_ok = int'(ack_dest) < DESTS;
  assign ack_delta = ack_seq - acked_selected;
  assign ack_span = sent_selected - acked_selected;
  assign ack_take = ack_valid & ack_dest_ok & (ack_delta != '0) & (ack_delta <= ack_span);

  // WINDOW SIZE CHANGE
  logic [SEQ_BITS-1:0]         size_selected;
  logic signed [ROOM_BITS-1:0] size_delta;

  always_comb begin
    size_selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (cfg_dest == DEST_BITS'(d)) begin
        size_selected = size[d];
      end
    end
  end

  assign size_delta = $signed({1'b0, cfg_data[SEQ_BITS-1:0]}) - $signed({1'b0, size_selected});

  // ROOM ADJUSTMENT
  // Taken acknowledgements and size changes reach the room one edge after they are
  // registered; a grant takes its place at once through dest_send. The room of the
  // destination to adjust is selected from the next values at the same edge, which
  // keeps the selection off the adder.
  logic                        ack_apply;
  logic [DEST_BITS-1:0]        ack_apply_dest;
  logic [SEQ_BITS-1:0]         ack_apply_delta;
  logic                        size_apply;
  logic [DEST_BITS-1:0]        size_apply_dest;
  logic signed [ROOM_BITS-1:0] size_apply_delta;
  logic signed [ROOM_BITS-1:0] room_at_ack;
  logic signed [ROOM_BITS-1:0] room_at_size;
  logic signed [ROOM_BITS-1:0] ack_room;
  logic signed [ROOM_BITS-1:0] ack_room_less;
  logic signed [ROOM_BITS-1:0] size_room;
  logic signed [ROOM_BITS-1:0] size_room_less;
  logic signed [ROOM_BITS-1:0] room_adjusted [DESTS];
  logic signed [ROOM_BITS-1:0] room_less [DESTS];
  logic signed [ROOM_BITS-1:0] room_next [DESTS];
  logic signed [ROOM_BITS-1:0] room_at_ack_next;
  logic signed [ROOM_BITS-1:0] room_at_size_next;

  always_comb begin
    room_at_ack_next = '0;
    room_at_size_next = '0;
    for (int d = 0; d < DESTS; d++) begin
      room_next[d] = dest_send[d] ? room_less[d] : room_adjusted[d];
      if (ack_dest == DEST_BITS'(d)) begin
        room_at_ack_next = room_next[d];
      end
      if (cfg_dest == DEST_BITS'(d)) begin
        room_at_size_next = room_next[d];
      end
    end
  end

  always_comb begin
    ack_room = room_at_ack + $signed({1'b0, ack_apply_delta});
    if (size_apply & (size_apply_dest == ack_apply_dest)) begin
      ack_room = ack_room + size_apply_delta;
    end
    ack_room_less = ack_room - ROOM_BITS'(1);
    size_room = room_at_size + size_apply_delta;
    size_room_less = size_room - ROOM_BITS'(1);
    for (int d = 0; d < DESTS; d++) begin
      if (ack_apply & (ack_apply_dest == DEST_BITS'(d))) begin
        room_adjusted[d] = ack_room;
        room_less[d] = ack_room_less;
      end else if (size_apply & (size_apply_dest == DEST_BITS'(d))) begin
        room_adjusted[d] = size_room;
        room_less[d] = size_room_less;
      end else begin
        room_adjusted[d] = room[d];
        room_less[d] = room[d] - ROOM_BITS'(1);
      end
      dest_window_idle[d] = size_set[d] & ~room_adjusted[d][ROOM_BITS-1] & (|room_adjusted[d][ROOM_BITS-2:0]);
      dest_window_sent[d] = size_set[d] & ~room_adjusted[d][ROOM_BITS-1] & (|room_adjusted[d][ROOM_BITS-2:1]);
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      for (int d = 0; d < DESTS; d++) begin
        size[d] <= '0;
        room[d] <= '0;
        sent[d] <= '0;
        acked[d] <= '0;
      end
      size_set <= '0;
      room_at_ack <= '0;
      room_at_size <= '0;
      ack_apply <= 1'b0;
      ack_apply_dest <= '0;
      ack_apply_delta <= '0;
      size_apply <= 1'b0;
      size_apply_dest <= '0;
      size_apply_delta <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        room[d] <= room_next[d];
        if (grant_dest[d] & ~grant_flush) begin
          sent[d] <= grant_seq + 1'b1;
        end
        if (ack_take & (ack_dest == DEST_BITS'(d))) begin
          acked[d] <= ack_seq;
        end
        if (write_size & (cfg_dest == DEST_BITS'(d))) begin
          size[d] <= cfg_data[SEQ_BITS-1:0];
          size_set[d] <= 1'b1;
        end
      end
      room_at_ack <= room_at_ack_next;
      room_at_size <= room_at_size_next;
      ack_apply <= ack_take;
      ack_apply_dest <= ack_dest;
      ack_apply_delta <= ack_delta;
      size_apply <= write_size;
      size_apply_dest <= cfg_dest;
      size_apply_delta <= size_delta;
    end
  end

  // CORE-RESET REGISTERS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable <= '0;
      buffer_share <= 10'(BUFFER_SHARE_RESET);
      clamp_count <= '0;
      ack_count <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        if (write_enable & (cfg_dest == DEST_BITS'(d))) begin
          enable[d] <= cfg_data[0];
        end
      end
      if (write_share) begin
        buffer_share <= cfg_data[9:0];
      end
      if (credit_valid & (|return_hit) & return_clamp) begin
        clamp_count <= clamp_count + 1'b1;
      end
      if (ack_valid & ~ack_take) begin
        ack_count <= ack_count + 1'b1;
      end
    end
  end

endmodule
