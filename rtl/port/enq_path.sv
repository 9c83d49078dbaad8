// Ingress buffer under crossbar credits and the write data registers of the two banks.
module enq_path
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ing_valid,
  input  logic [FLIT_BITS-1:0]  ing_data,
  input  logic [DEST_BITS-1:0]  ing_dest,
  input  logic [CLASS_BITS-1:0] ing_class,
  input  logic                  ing_last,
  input  logic [TAG_BITS-1:0]   ing_tag,
  output logic                  ing_credit,         // registered, not yet gated by reset

  output logic                  head_valid,
  output logic [QUEUES-1:0]     head_hit,           // one-hot queue, none for a destination out of range
  output logic [SIDE_BITS-1:0]  head_side,
  input  logic                  head_pop,

  input  logic [1:0]            write_load,
  output logic [FLIT_BITS-1:0]  write_data [2]
);

  localparam int PTR_BITS = $clog2(ING_CREDITS);

  // STORAGE
  logic [FLIT_BITS-1:0]  data_store [ING_CREDITS];
  logic [DEST_BITS-1:0]  dest_store [ING_CREDITS];
  logic [CLASS_BITS-1:0] class_store [ING_CREDITS];
  logic [SIDE_BITS-1:0]  side_store [ING_CREDITS];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;

  always_ff @(posedge clk) begin
    if (ing_valid) begin
      data_store[write_ptr] <= ing_data;
      dest_store[write_ptr] <= ing_dest;
      class_store[write_ptr] <= ing_class;
      side_store[write_ptr] <= {ing_tag, ing_last};
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ing_credit <= 1'b0;
    end else begin
      if (ing_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (ing_valid & ~head_pop) begin
        count <= count + 1'b1;
      end else if (head_pop & ~ing_valid) begin
        count <= count - 1'b1;
      end
      ing_credit <= head_pop;
    end
  end

  // HEAD REGISTERS
  // The head's sideband and its decoded queue are kept in registers, so that allocation
  // starts from flops. The late pop only selects between two prepared values.
  logic [PTR_BITS-1:0]  after_ptr;
  logic [SIDE_BITS-1:0] side_popped;
  logic [SIDE_BITS-1:0] side_kept;
  logic [QUEUES-1:0]    hit_popped;
  logic [QUEUES-1:0]    hit_kept;

  function automatic logic [QUEUES-1:0] decode(input logic [DEST_BITS-1:0] dest, input logic [CLASS_BITS-1:0] class_id);
    logic [QUEUES-1:0] hit;
    for (int q = 0; q < QUEUES; q++) begin
      hit[q] = {dest, class_id} == QUEUE_BITS'(q);
    end
    return hit;
  endfunction

  assign after_ptr = read_ptr + 1'b1;

  always_comb begin
    if (count == (PTR_BITS+1)'(1)) begin
      side_popped = {ing_tag, ing_last};
      hit_popped = decode(ing_dest, ing_class);
    end else begin
      side_popped = side_store[after_ptr];
      hit_popped = decode(dest_store[after_ptr], class_store[after_ptr]);
    end
    if (count == '0) begin
      side_kept = {ing_tag, ing_last};
      hit_kept = decode(ing_dest, ing_class);
    end else begin
      side_kept = head_side;
      hit_kept = head_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count > (PTR_BITS+1)'(1)) | ing_valid | ((count == (PTR_BITS+1)'(1)) & ~head_pop);
    end
  end

  always_ff @(posedge clk) begin
    head_side <= head_pop ? side_popped : side_kept;
    head_hit <= head_pop ? hit_popped : hit_kept;
  end

  // WRITE DATA REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (write_load[b]) begin
        write_data[b] <= data_store[read_ptr];
      end
    end
  end

  // CHECKS
  // The crossbar sends only on a credit, so a flit never meets a full buffer.
  ingress_overrun: assert property (@(posedge clk) disable iff (!rst_n) ing_valid |-> (count != (PTR_BITS+1)'(ING_CREDITS)));

endmodule
