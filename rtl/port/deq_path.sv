// Dequeue pipeline from the grant to the MAC port register.
module deq_path
  import voq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // edge 0: grant
  input  logic                    grant_valid,
  input  logic                    grant_flush,
  input  logic [QUEUE_BITS-1:0]   grant_queue,
  input  logic [ENTRY_BITS-1:0]   read_entry,       // head lookup, not registered
  input  logic [SEQ_BITS-1:0]     grant_seq,        // sent count before the grant, not registered

  // edge 2: macro read, completion in the following cycle
  output logic                    done_valid,
  output logic [ENTRY_BITS-1:0]   done_entry,
  output logic [DEST_BITS-1:0]    done_dest,
  input  logic [SIDE_BITS-1:0]    done_side,
  input  logic [FLIT_BITS-1:0]    read_data [2],

  // edge 5: MAC port, not yet gated by reset
  output logic                    mac_valid,
  output logic [FLIT_BITS-1:0]    mac_data,
  output logic [DEST_BITS-1:0]    mac_dest,
  output logic [CLASS_BITS-1:0]   mac_class,
  output logic                    mac_last,
  output logic [TAG_BITS-1:0]     mac_tag,
  output logic [SEQ_BITS-1:0]     mac_seq,
  output logic                    stat_valid,
  output logic [QUEUE_BITS-1:0]   stat_queue,
  output logic [COUNTER_BITS-1:0] flush_count
);

  // STAGE CONTROL
  logic [4:1]            valid;
  logic [4:1]            flush;
  logic [QUEUE_BITS-1:0] queue [1:4];
  logic [SEQ_BITS-1:0]   seq [1:4];
  logic [ENTRY_BITS-1:0] entry [1:2];
  logic                  bank;
  logic [SIDE_BITS-1:0]  side [3:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      flush_count <= '0;
    end else begin
      valid <= {valid[3:1], grant_valid};
      if (grant_valid & grant_flush) begin
        flush_count <= flush_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    flush <= {flush[3:1], grant_flush};
    queue[1] <= grant_queue;
    seq[1] <= grant_seq;
    entry[1] <= read_entry;
    for (int s = 2; s <= 4; s++) begin
      queue[s] <= queue[s-1];
      seq[s] <= seq[s-1];
    end
    entry[2] <= entry[1];
    bank <= entry[2][ENTRY_BITS-1];
    side[3] <= done_side;
    side[4] <= side[3];
  end

  assign done_valid = valid[2];
  assign done_entry = entry[2];
  assign done_dest = queue[2][QUEUE_BITS-1:CLASS_BITS];

  // READ DATA
  // Each bank's read register sits in its own channel; the select follows at the south centre.
  logic [FLIT_BITS-1:0] bank_data [2];
  logic [FLIT_BITS-1:0] selected_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (valid[2] & (entry[2][ENTRY_BITS-1] == 1'(b))) begin
        bank_data[b] <= read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      selected_data <= bank ? bank_data[1] : bank_data[0];
    end
  end

  // MAC PORT REGISTER
  logic send;

  assign send = valid[4] & ~flush[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      mac_valid <= send;
      stat_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mac_data <= selected_data;
      mac_dest <= queue[4][QUEUE_BITS-1:CLASS_BITS];
      mac_class <= queue[4][CLASS_BITS-1:0];
      mac_last <= side[4][0];
      mac_tag <= side[4][SIDE_BITS-1:1];
      mac_seq <= seq[4];
      stat_queue <= queue[4];
    end
  end

endmodule
