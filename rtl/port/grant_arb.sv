// Grant arbiter: one grant per cycle, class priority within a destination, round robin across destinations.
module grant_arb
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  table_rst_n,         // credit table out of reset
  input  logic                  mac_ready,
  input  logic                  cfg_skip,
  input  logic [QUEUES-1:0]     queue_filled,
  input  logic                  done_single,         // the entry granted two edges ago is its queue's last
  input  logic [QUEUES-1:0]     queue_send_ok,       // credit above 0 and configured
  input  logic [DESTS-1:0]      dest_flush,          // destination disabled
  input  logic [DESTS-1:0]      dest_window_idle,    // window open next cycle without a send
  input  logic [DESTS-1:0]      dest_window_sent,    // window open next cycle after a send
  output logic [DESTS-1:0]      dest_send,           // send granted this cycle, not registered
  output logic [QUEUES-1:0]     grant_next,          // grant being made, not registered
  output logic [QUEUES-1:0]     grant,               // one-hot
  output logic                  grant_valid,
  output logic                  grant_flush,
  output logic [QUEUE_BITS-1:0] grant_queue,
  output logic [QUEUES-1:0]     grant_done           // grant of two edges ago, one-hot
);

  // FLAGS
  logic [QUEUES-1:0] eligible;
  logic [DESTS-1:0]  window_open;
  logic [DESTS-1:0]  flushing;
  logic [DESTS-1:0]  after;
  logic [QUEUES-1:0] grant_last;
  logic              mac_ready_q;
  logic              skip_q;

  // CLASS PICK PER DESTINATION
  // Sends also wait on the credit table's reset, whose flags in this unit are a cycle late.
  logic [3:0]           class_pick [DESTS];
  logic [CLASS_BITS-1:0] class_code [DESTS];
  logic [DESTS-1:0]     dest_request;

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      logic [3:0] request;
      request = eligible[4*d +: 4];
      class_pick[d][0] = request[0];
      class_pick[d][1] = request[1] & ~request[0];
      class_pick[d][2] = request[2] & ~request[1] & ~request[0];
      class_pick[d][3] = request[3] & ~request[2] & ~request[1] & ~request[0];
      class_code[d] = {~request[0] & ~request[1], ~request[0] & (request[1] | ~request[2])};
      dest_request[d] = (|request) & ~skip_q & (flushing[d] | (window_open[d] & mac_ready_q & table_rst_n));
    end
  end

  // ROUND ROBIN ACROSS DESTINATIONS
  logic [DESTS-1:0] dest_pick;
  logic             pick_any;
  logic [DESTS-1:0] after_next;

  rr_pick #(
    .WIDTH (DESTS)
  ) u_dest_pick (
    .request    (dest_request),
    .after      (after),
    .pick       (dest_pick),
    .any        (pick_any),
    .after_next (after_next)
  );

  logic [QUEUES-1:0] grant_now;

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int c = 0; c < 4; c++) begin
        grant_now[4*d + c] = dest_pick[d] & class_pick[d][c];
      end
    end
  end

  assign dest_send = dest_pick & ~flushing;
  assign grant_next = grant_now;

  // NEXT FLAGS
  // A queue granted at edge t is blocked at t+1 to t+3. At t+4 it is eligible only if
  // the entry granted at t was not its last one, which the state before t+3 still shows.
  logic [QUEUES-1:0] eligible_next;
  logic [DESTS-1:0]  window_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      eligible_next[q] = queue_filled[q]
                       & ~grant_now[q]
                       & ~grant[q]
                       & ~grant_last[q]
                       & ~(grant_done[q] & done_single)
                       & (dest_flush[q / 4] | queue_send_ok[q]);
    end
    for (int d = 0; d < DESTS; d++) begin
      window_next[d] = dest_send[d] ? dest_window_sent[d] : dest_window_idle[d];
    end
  end

  // GRANT ENCODING
  logic [DEST_BITS-1:0]  dest_index;
  logic [CLASS_BITS-1:0] class_index;

  always_comb begin
    dest_index = '0;
    class_index = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (dest_pick[d]) begin
        dest_index = dest_index | DEST_BITS'(d);
        class_index = class_index | class_code[d];
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      window_open <= '0;
      flushing <= '0;
      after <= '0;
      grant <= '0;
      grant_last <= '0;
      grant_done <= '0;
      grant_valid <= 1'b0;
      grant_flush <= 1'b0;
      grant_queue <= '0;
      mac_ready_q <= 1'b0;
      skip_q <= 1'b0;
    end else begin
      eligible <= eligible_next;
      window_open <= window_next;
      flushing <= dest_flush;
      if (pick_any) begin
        after <= after_next;
      end
      grant <= grant_now;
      grant_last <= grant;
      grant_done <= grant_last;
      grant_valid <= pick_any;
      grant_flush <= |(dest_pick & flushing);
      grant_queue <= {dest_index, class_index};
      mac_ready_q <= mac_ready;
      skip_q <= cfg_skip;
    end
  end

endmodule
