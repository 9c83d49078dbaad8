// Statistics: per-queue flit counts in one register file per port, discard counters and reads.
module stat_unit
  import voq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // synchronized core reset
  output logic                        sweeping,       // words being cleared after reset

  // PARTITION EVENTS AND COUNTERS
  input  logic                        stat_valid [PORTS],
  input  logic [QUEUE_BITS-1:0]       stat_queue [PORTS],
  input  logic [COUNTER_BITS-1:0]     stat_flush_count [PORTS],
  input  logic [COUNTER_BITS-1:0]     stat_cap_count [PORTS],
  input  logic [COUNTER_BITS-1:0]     stat_clamp_count [PORTS],
  input  logic [COUNTER_BITS-1:0]     stat_ack_count [PORTS],

  // TOP DISCARDS
  input  logic [CHANNELS-1:0]         decode_discard,
  input  logic [PORTS-1:0]            stall_discard [CHANNELS],

  // READS
  input  logic                        query_valid,    // taken from its channel at the last edge
  input  logic [1:0]                  query_port,
  input  logic [CONFIG_ADDR_BITS-1:0] query_addr,
  input  logic [TAG_BITS-1:0]         query_tag,
  output logic                        rsp_valid,      // registered, gated at the top
  output logic [TAG_BITS-1:0]         rsp_tag,
  output logic [63:0]                 rsp_data
);

  // The query register is edge T, the partition sees cfg_skip at T+1, grants nothing
  // at T+2 and so presents no event after T+7. The event register is then empty
  // after T+8 and the query reads the file at T+9.
  localparam int QUERY_DELAY = 8;

  // SWEEP
  logic [6:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // QUERY DELAY
  logic                        delay_valid [QUERY_DELAY];
  logic [1:0]                  delay_port [QUERY_DELAY];
  logic [CONFIG_ADDR_BITS-1:0] delay_addr [QUERY_DELAY];
  logic [TAG_BITS-1:0]         delay_tag [QUERY_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUERY_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= query_valid;
      for (int i = 1; i < QUERY_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_port[0] <= query_port;
    delay_addr[0] <= query_addr;
    delay_tag[0] <= query_tag;
    for (int i = 1; i < QUERY_DELAY; i++) begin
      delay_port[i] <= delay_port[i-1];
      delay_addr[i] <= delay_addr[i-1];
      delay_tag[i] <= delay_tag[i-1];
    end
  end

  logic                        read_valid;        // query at the file read edge
  logic [1:0]                  read_port;
  logic [CONFIG_ADDR_BITS-1:0] read_addr;
  logic [TAG_BITS-1:0]         read_tag;
  logic                        query_word;

  assign query_word = delay_addr[QUERY_DELAY-1] < CONFIG_ADDR_BITS'(QUEUES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= delay_valid[QUERY_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    read_port <= delay_port[QUERY_DELAY-1];
    read_addr <= delay_addr[QUERY_DELAY-1];
    read_tag <= delay_tag[QUERY_DELAY-1];
  end

  // QUEUE WORDS
  logic [63:0] word [PORTS];                       // query answer after forwarding

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                  event_valid;
    logic [QUEUE_BITS-1:0] event_queue;
    logic                  query_read;
    logic                  file_read;
    logic [6:0]            file_addr;
    logic [63:0]           file_data;
    logic                  update_read;
    logic [6:0]            update_addr;
    logic                  back_valid;             // write-back at the next edge
    logic [6:0]            back_addr;
    logic [63:0]           back_data;
    logic                  done_valid;             // write-back at the last edge
    logic [6:0]            done_addr;
    logic [63:0]           done_data;
    logic                  file_write;
    logic [6:0]            write_addr;
    logic [63:0]           write_data;

    // Event register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_valid <= 1'b0;
      end else begin
        event_valid <= stat_valid[p] && !sweeping;
      end
    end

    always_ff @(posedge clk) begin
      event_queue <= stat_queue[p];
    end

    // Read
    assign query_read = delay_valid[QUERY_DELAY-1] && delay_port[QUERY_DELAY-1] == 2'(p)
                        && query_word;
    assign file_read = event_valid || query_read;
    assign file_addr = query_read ? delay_addr[QUERY_DELAY-1][6:0] : 7'(event_queue);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_read <= 1'b0;
      end else begin
        update_read <= event_valid && !query_read;
      end
    end

    always_ff @(posedge clk) begin
      if (file_read) begin
        update_addr <= file_addr;
      end
    end

    // Increment and write-back
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        back_valid <= 1'b0;
        done_valid <= 1'b0;
      end else begin
        back_valid <= update_read;
        done_valid <= back_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (update_read) begin
        back_addr <= update_addr;
        back_data <= file_data + 64'd1;
      end
      if (back_valid) begin
        done_addr <= back_addr;
        done_data <= back_data;
      end
    end

    assign file_write = sweeping || back_valid;
    assign write_addr = sweeping ? sweep_addr : back_addr;
    assign write_data = sweeping ? '0 : back_data;

    regfile_128x64 u_file (
      .clk          (clk),
      .read_enable  (file_read),
      .read_addr    (file_addr),
      .read_data    (file_data),
      .write_enable (file_write),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );

    // Forwarding
    // The query read may meet the write-back at its own edge or the next one, and
    // takes the newer of the two counts for its word.
    always_comb begin
      if (back_valid && back_addr == update_addr) begin
        word[p] = back_data;
      end else if (done_valid && done_addr == update_addr) begin
        word[p] = done_data;
      end else begin
        word[p] = file_data;
      end
    end

    // The partition skips a grant for every queue-word read, so no event meets it.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(event_valid && query_read));
  end

  // DISCARD COUNTERS
  // Discards are registered as they come and summed one cycle later, to keep the
  // channels' removal logic short.
  logic [CHANNELS-1:0]     decode_seen;
  logic [PORTS-1:0]        stall_seen [CHANNELS];
  logic [COUNTER_BITS-1:0] decode_count [CHANNELS];
  logic [COUNTER_BITS-1:0] stall_count [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_seen <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        stall_seen[c] <= '0;
      end
    end else begin
      decode_seen <= decode_discard;
      for (int c = 0; c < CHANNELS; c++) begin
        stall_seen[c] <= stall_discard[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        decode_count[i] <= '0;
        stall_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        decode_count[i] <= decode_count[i] + COUNTER_BITS'(decode_seen[i]);
        stall_count[i] <= stall_count[i] + COUNTER_BITS'(stall_seen[0][i]) + COUNTER_BITS'(stall_seen[1][i])
                          + COUNTER_BITS'(stall_seen[2][i]) + COUNTER_BITS'(stall_seen[3][i]);
      end
    end
  end

  // ANSWER
  // The answer takes two registers: the word of each port and the counter chosen by
  // the read at T+10, then the port select at T+11. The select alone spans the four
  // register files.
  logic                        hold_valid;
  logic [1:0]                  hold_port;
  logic                        hold_word;
  logic [TAG_BITS-1:0]         hold_tag;
  logic [63:0]                 hold_data [PORTS];
  logic [COUNTER_BITS-1:0]     hold_count;
  logic [COUNTER_BITS-1:0]     count;

  // The partitions' counters come from the far end of the row, so each is sampled
  // here before the select. A read sees them one cycle late, which the answer's
  // bound allows.
  logic [COUNTER_BITS-1:0]     flush_count [PORTS];
  logic [COUNTER_BITS-1:0]     cap_count [PORTS];
  logic [COUNTER_BITS-1:0]     clamp_count [PORTS];
  logic [COUNTER_BITS-1:0]     ack_count [PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      flush_count[p] <= stat_flush_count[p];
      cap_count[p] <= stat_cap_count[p];
      clamp_count[p] <= stat_clamp_count[p];
      ack_count[p] <= stat_ack_count[p];
    end
  end

  always_comb begin
    case (read_addr)
      STAT_DECODE_DISCARDS: count = decode_count[read_port];
      STAT_STALL_DISCARDS:  count = stall_count[read_port];
      STAT_FLUSHED:         count = flush_count[read_port];
      STAT_CAP_DISCARDS:    count = cap_count[read_port];
      STAT_CLAMPED:         count = clamp_count[read_port];
      STAT_ACKS_IGNORED:    count = ack_count[read_port];
      default:              count = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      hold_port <= read_port;
      hold_word <= read_addr < CONFIG_ADDR_BITS'(QUEUES);
      hold_tag <= read_tag;
      hold_count <= count;
      for (int p = 0; p < PORTS; p++) begin
        hold_data[p] <= word[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= hold_valid;
      if (hold_valid) begin
        rsp_tag <= hold_tag;
        rsp_data <= hold_word ? hold_data[hold_port] : 64'(hold_count);
      end
    end
  end

endmodule
