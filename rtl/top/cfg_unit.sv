// Configuration and statistics packet arbiter, top registers and partition writes.
module cfg_unit
  import voq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // synchronized core reset

  // CHANNELS
  input  logic [CHANNELS-1:0]         ctrl_valid,
  input  logic [63:0]                 ctrl_header [CHANNELS],
  output logic [CHANNELS-1:0]         ctrl_take,

  // TOP REGISTERS
  output logic [PORTS-1:0]            plane_enable,
  output logic [15:0]                 stall_bound,
  output logic [DESTS-1:0]            dest_enable,
  output logic                        settle,         // plane or destination enables written at one of the last two edges

  // PARTITIONS
  input  logic [PORTS-1:0]            cfg_ready,
  output logic [PORTS-1:0]            cfg_valid,
  output logic [CONFIG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]                 cfg_data,
  output logic [PORTS-1:0]            cfg_skip,

  // STATISTICS READS
  output logic                        query_valid,
  output logic [1:0]                  query_port,
  output logic [CONFIG_ADDR_BITS-1:0] query_addr,
  output logic [TAG_BITS-1:0]         query_tag
);

  // ELIGIBILITY
  // A write waits while its partition is in reset; a destination enable goes to
  // every partition and so waits for all of them. The choice uses cfg_ready as
  // registered at the last edge, so it lags the partition by one cycle. A write that
  // meets a falling cfg_ready in that cycle is held below until the partition takes it.
  logic [CHANNELS-1:0] eligible;
  logic [PORTS-1:0]    ready_seen;
  logic                spare_busy;

  function automatic logic is_dest_enable(input logic [CONFIG_ADDR_BITS-1:0] addr);
    return addr >= ADDR_DEST_ENABLE && addr < ADDR_DEST_ENABLE + CONFIG_ADDR_BITS'(DESTS);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= cfg_ready;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_eligible
    logic [1:0]                  kind;
    logic [2:0]                  target;
    logic [CONFIG_ADDR_BITS-1:0] addr;
    logic                        ready;

    assign kind = ctrl_header[c][63:62];
    assign target = ctrl_header[c][58:56];
    assign addr = ctrl_header[c][41:32];

    always_comb begin
      if (kind != KIND_CONFIG) begin
        ready = 1'b1;
      end else if (target < TARGET_TOP) begin
        ready = ready_seen[target[1:0]] && !spare_busy;
      end else if (target == TARGET_TOP && is_dest_enable(addr)) begin
        ready = &ready_seen && !spare_busy;
      end else begin
        ready = 1'b1;
      end
    end

    assign eligible[c] = ctrl_valid[c] && ready;
  end

  // ROUND ROBIN
  logic [1:0] last_channel;
  logic [1:0] pick;

  always_comb begin
    ctrl_take = '0;
    pick = '0;
    for (int k = CHANNELS; k >= 1; k--) begin
      if (eligible[2'(last_channel + 2'(k))]) begin
        ctrl_take = '0;
        ctrl_take[2'(last_channel + 2'(k))] = 1'b1;
        pick = 2'(last_channel + 2'(k));
      end
    end
  end

  // PACKET FIELDS
  logic                        taken;
  logic [1:0]                  kind;
  logic [2:0]                  target;
  logic [CONFIG_ADDR_BITS-1:0] addr;
  logic [31:0]                 value;
  logic                        config_write;
  logic                        top_write;

  assign taken = |ctrl_take;
  assign kind = ctrl_header[pick][63:62];
  assign target = ctrl_header[pick][58:56];
  assign addr = ctrl_header[pick][41:32];
  assign value = ctrl_header[pick][31:0];
  assign config_write = taken && kind == KIND_CONFIG;
  assign top_write = config_write && target == TARGET_TOP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel <= 2'(CHANNELS - 1);
    end else if (taken) begin
      last_channel <= pick;
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_enable <= '1;
      stall_bound <= 16'(STALL_BOUND_RESET);
      dest_enable <= '0;
    end else if (top_write) begin
      if (addr == ADDR_PLANE_ENABLE) begin
        plane_enable <= value[PORTS-1:0];
      end
      if (addr == ADDR_STALL_BOUND) begin
        stall_bound <= value[15:0];
      end
      for (int d = 0; d < DESTS; d++) begin
        if (addr == ADDR_DEST_ENABLE + CONFIG_ADDR_BITS'(d)) begin
          dest_enable[d] <= value[0];
        end
      end
    end
  end

  // The channels decode from a table registered from the enables, so the two cycles
  // after an enable write are held off.
  logic enable_write;
  logic settle_first;

  assign enable_write = top_write && (addr == ADDR_PLANE_ENABLE || is_dest_enable(addr));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_first <= 1'b0;
      settle <= 1'b0;
    end else begin
      settle_first <= enable_write;
      settle <= enable_write || settle_first;
    end
  end

  // PARTITION WRITES
  // cfg_valid holds, per partition, until the partition samples it with cfg_ready
  // high, which is the partition's own condition for taking it. A write taken while
  // the output still holds one waits in the spare register, and no further partition
  // write is taken while the spare is in use. Only the hold uses cfg_ready directly.
  logic [PORTS-1:0]            send;
  logic [PORTS-1:0]            left;
  logic                        out_free;
  logic [PORTS-1:0]            spare_valid;
  logic [CONFIG_ADDR_BITS-1:0] spare_addr;
  logic [31:0]                 spare_data;

  always_comb begin
    send = '0;
    if (config_write && target < TARGET_TOP) begin
      send[target[1:0]] = 1'b1;
    end
    if (top_write && is_dest_enable(addr)) begin
      send = '1;
    end
  end

  assign left = cfg_valid & ~cfg_ready;
  assign out_free = ~|left;
  assign spare_busy = |spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
      spare_valid <= '0;
      spare_addr <= '0;
      spare_data <= '0;
    end else if (out_free && spare_busy) begin
      cfg_valid <= spare_valid;
      cfg_addr <= spare_addr;
      cfg_data <= spare_data;
      spare_valid <= '0;
    end else if (out_free) begin
      cfg_valid <= send;
      if (|send) begin
        cfg_addr <= addr;
        cfg_data <= value;
      end
    end else begin
      cfg_valid <= left;
      if (|send) begin
        spare_valid <= send;
        spare_addr <= addr;
        spare_data <= value;
      end
    end
  end

  // STATISTICS READS
  // A read of a queue word asks its partition to skip one grant, which frees the
  // statistics file's read port at a fixed later edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
      query_port <= '0;
      query_addr <= '0;
      query_tag <= '0;
      cfg_skip <= '0;
    end else begin
      query_valid <= taken && kind == KIND_STAT;
      cfg_skip <= '0;
      if (taken && kind == KIND_STAT) begin
        query_port <= target[1:0];
        query_addr <= addr;
        query_tag <= value[15:0];
        if (addr < CONFIG_ADDR_BITS'(QUEUES)) begin
          cfg_skip[target[1:0]] <= 1'b1;
        end
      end
    end
  end

endmodule
