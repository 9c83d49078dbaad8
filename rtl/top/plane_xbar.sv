// Crossbar from the four channels to the four planes, with per-plane credits and stall bound.
module plane_xbar
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,           // synchronized core reset

  // CHANNELS
  input  logic [PORTS-1:0]      want [CHANNELS],
  input  logic [PORTS-1:0]      want_head [CHANNELS],
  output logic [PORTS-1:0]      take [CHANNELS],
  output logic [PORTS-1:0]      drop,
  input  logic [DEST_BITS-1:0]  send_dest [CHANNELS],
  input  logic [CLASS_BITS-1:0] send_class [CHANNELS],
  input  logic                  send_last [CHANNELS],
  input  logic [TAG_BITS-1:0]   send_tag [CHANNELS],
  input  logic [FLIT_BITS-1:0]  send_data [CHANNELS],

  input  logic [15:0]           stall_bound,

  // PARTITIONS
  output logic                  ing_valid [PORTS],
  output logic [FLIT_BITS-1:0]  ing_data [PORTS],
  output logic [DEST_BITS-1:0]  ing_dest [PORTS],
  output logic [CLASS_BITS-1:0] ing_class [PORTS],
  output logic                  ing_last [PORTS],
  output logic [TAG_BITS-1:0]   ing_tag [PORTS],
  input  logic                  ing_credit [PORTS]
);

  localparam int CREDIT_COUNT_BITS = $clog2(ING_CREDITS + 1);

  logic [CREDIT_COUNT_BITS-1:0] credit [PORTS];
  logic [1:0]                   last_channel [PORTS];
  logic [CHANNELS-1:0]          grant [PORTS];   // plane to channel
  logic [PORTS-1:0]             taken;
  logic [CHANNELS-1:0]          source [PORTS];  // registered pick
  logic [PORTS-1:0]             source_valid;

  // PLANE GRANTS
  // Each plane with a credit grants one requesting channel, round robin from the
  // channel after its last accepted one.
  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    logic [CHANNELS-1:0] request;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_request
      assign request[c] = want[c][p] && credit[p] != '0;
    end

    always_comb begin
      grant[p] = '0;
      for (int k = CHANNELS; k >= 1; k--) begin
        if (request[2'(last_channel[p] + 2'(k))]) begin
          grant[p] = '0;
          grant[p][2'(last_channel[p] + 2'(k))] = 1'b1;
        end
      end
    end
  end

  // CHANNEL ACCEPT
  // A channel granted by two planes takes the one for its oldest entry.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_accept
    logic [PORTS-1:0] granted;

    for (genvar p = 0; p < PORTS; p++) begin : g_granted
      assign granted[p] = grant[p][c];
    end

    assign take[c] = |(granted & want_head[c]) ? (granted & want_head[c]) : granted;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_taken
    logic [CHANNELS-1:0] by;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_by
      assign by[c] = take[c][p];
    end

    assign taken[p] = |by;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_channel[p] <= 2'(CHANNELS - 1);
        source_valid[p] <= 1'b0;
        source[p] <= '0;
      end else begin
        source_valid[p] <= taken[p];
        source[p] <= by;
        if (taken[p]) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (by[c]) begin
              last_channel[p] <= 2'(c);
            end
          end
        end
      end
    end
  end

  // CREDITS
  // Both sums are formed ahead of the grant, which only selects between them.
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    logic [CREDIT_COUNT_BITS-1:0] kept;
    logic [CREDIT_COUNT_BITS-1:0] spent;

    assign kept = credit[p] + CREDIT_COUNT_BITS'(ing_credit[p]);
    assign spent = kept - CREDIT_COUNT_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDIT_COUNT_BITS'(ING_CREDITS);
      end else if (taken[p]) begin
        credit[p] <= spent;
      end else begin
        credit[p] <= kept;
      end
    end
  end

  // STALL BOUND
  // The count runs while flits wait for a plane without credit, holds while none
  // waits, and clears when the plane takes a flit.
  for (genvar p = 0; p < PORTS; p++) begin : g_stall
    logic        waiting;
    logic [15:0] refused;
    logic        stalled;

    always_comb begin
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        waiting = waiting | want[c][p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refused <= '0;
        stalled <= 1'b0;
      end else if (taken[p]) begin
        refused <= '0;
        stalled <= 1'b0;
      end else if (waiting && credit[p] == '0) begin
        if (refused >= stall_bound) begin
          stalled <= 1'b1;
        end else begin
          refused <= refused + 16'd1;
        end
      end
    end

    assign drop[p] = stalled && credit[p] == '0;
  end

  // OUTPUT REGISTERS
  // The pick is registered one-hot, so the wide select is a plain AND-OR.
  for (genvar p = 0; p < PORTS; p++) begin : g_output
    logic [FLIT_BITS-1:0]  data;
    logic [DEST_BITS-1:0]  dest;
    logic [CLASS_BITS-1:0] class_;
    logic                  last;
    logic [TAG_BITS-1:0]   tag;

    always_comb begin
      data = '0;
      dest = '0;
      class_ = '0;
      last = 1'b0;
      tag = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        data = data | ({FLIT_BITS{source[p][c]}} & send_data[c]);
        dest = dest | ({DEST_BITS{source[p][c]}} & send_dest[c]);
        class_ = class_ | ({CLASS_BITS{source[p][c]}} & send_class[c]);
        last = last | (source[p][c] & send_last[c]);
        tag = tag | ({TAG_BITS{source[p][c]}} & send_tag[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ing_valid[p] <= 1'b0;
      end else begin
        ing_valid[p] <= source_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (source_valid[p]) begin
        ing_data[p] <= data;
        ing_dest[p] <= dest;
        ing_class[p] <= class_;
        ing_last[p] <= last;
        ing_tag[p] <= tag;
      end
    end
  end

endmodule
