// Round-robin pick of one request, first after the positions marked as passed.
module rr_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] after,        // positions after the last pick
  output logic [WIDTH-1:0] pick,         // one-hot
  output logic             any,
  output logic [WIDTH-1:0] after_next    // positions after this pick
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] full_prefix;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] full_below;
  logic             use_masked;

  // Parallel prefix OR, log2(WIDTH) levels deep
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  assign masked = request & after;
  assign masked_prefix = prefix_or(masked);
  assign full_prefix = prefix_or(request);
  assign masked_below = masked_prefix << 1;
  assign full_below = full_prefix << 1;

  assign use_masked = masked_prefix[WIDTH-1];
  assign any = full_prefix[WIDTH-1];
  assign pick = use_masked ? (masked & ~masked_below) : (request & ~full_below);
  assign after_next = use_masked ? masked_below : full_below;

endmodule
