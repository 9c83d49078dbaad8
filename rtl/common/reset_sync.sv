// Reset synchronizer: asserts with the raw reset and releases on the clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,          // raw, asynchronous
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan mode hands the raw reset to the logic so that shift sees no synchronizer.
  assign rst_sync_n = scan_mode ? rst_n : stage[STAGES-1];

endmodule
