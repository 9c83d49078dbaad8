// Link update receiver: Gray-pointer FIFO from clk_link to clk_core and update decode.
module link_rx (
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        rst_link_n,     // raw port reset
  input  logic        rst_core_n,     // raw port reset
  input  logic        scan_mode,
  input  logic        lnk_valid,
  input  logic [63:0] lnk_data,
  output logic        credit_valid,
  output logic [6:0]  credit_queue,   // dest * 4 + class
  output logic [7:0]  credit_count,
  output logic        ack_valid,
  output logic [4:0]  ack_dest,
  output logic [11:0] ack_seq
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = 3;

  // RESETS
  // Either raw reset clears both sides, so the two pointers always restart together.
  logic rst_both_n;
  logic link_rst_n;
  logic core_rst_n;

  assign rst_both_n = rst_link_n & rst_core_n;

  reset_sync u_link_reset (
    .clk        (clk_link),
    .rst_n      (rst_both_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (link_rst_n)
  );

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_both_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // WRITE SIDE
  // Writes open one link edge after the synchronizer releases, so the core side
  // (three core edges, four with a metastable first stage) is out of reset first.
  logic                link_open;
  logic                write;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [63:0]         storage [DEPTH];

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= 1'b1;
    end
  end

  assign write = lnk_valid & link_open;
  assign write_next = write_ptr + PTR_BITS'(1);

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_link) begin
    if (write) begin
      storage[write_ptr] <= lnk_data;
    end
  end

  // POINTER CROSSING
  // The synchronizer clears on the raw reset, while the write pointer behind it is
  // held at zero, so its release has no recovery hazard.
  logic [PTR_BITS-1:0] write_gray_core;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync
    sync_bit u_sync (
      .clk   (clk_core),
      .rst_n (rst_both_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  // READ SIDE
  // The FIFO never fills: the core clock is faster than the link clock and an
  // entry is read at most four core edges after its write, so at most four are held.
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_gray;
  logic                read;
  logic [1:0]          kind;
  logic                credit;
  logic                ack;

  assign read_gray = read_ptr ^ (read_ptr >> 1);
  assign read = write_gray_core != read_gray;
  assign kind = storage[read_ptr][63:62];
  assign credit = read && kind == voq_pkg::LINK_CREDIT;
  assign ack = read && kind == voq_pkg::LINK_ACK;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_ptr <= '0;
    end else if (read) begin
      read_ptr <= read_ptr + PTR_BITS'(1);
    end
  end

  // DECODE
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      credit_valid <= credit;
      ack_valid <= ack;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_queue <= '0;
      credit_count <= '0;
    end else if (credit) begin
      credit_queue <= {storage[read_ptr][4:0], storage[read_ptr][6:5]};
      credit_count <= storage[read_ptr][15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ack_dest <= '0;
      ack_seq <= '0;
    end else if (ack) begin
      ack_dest <= storage[read_ptr][4:0];
      ack_seq <= storage[read_ptr][27:16];
    end
  end

endmodule
