// Port partition: queues flits per destination and class and sends one per cycle to the MAC.
module voq_port
  import voq_pkg::*;
(
  // NORTH
  input  logic         ing_valid,
  input  logic [511:0] ing_data,
  input  logic [4:0]   ing_dest,
  input  logic [1:0]   ing_class,
  input  logic         ing_last,
  input  logic [15:0]  ing_tag,
  output logic         ing_credit,
  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  input  logic         cfg_skip,
  output logic         stat_valid,
  output logic [6:0]   stat_queue,
  output logic [15:0]  stat_flush_count,
  output logic [15:0]  stat_cap_count,
  output logic [15:0]  stat_clamp_count,
  output logic [15:0]  stat_ack_count,
  // SOUTH
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [511:0] mac_data,
  output logic [4:0]   mac_dest,
  output logic [1:0]   mac_class,
  output logic         mac_last,
  output logic [15:0]  mac_tag,
  output logic [11:0]  mac_seq,
  input  logic         lnk_valid,
  input  logic [63:0]  lnk_data,
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // The link reset enters the core domain through a synchronizer, so that the credit
  // table, the grant loop and cfg_ready all see its assertion at the same edge. It
  // needs no scan bypass: the registers behind it reset synchronously, and the
  // synchronizer itself clears on the core reset.
  logic core_rst_n;
  logic link_up;
  logic table_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  sync_bit #(
    .STAGES (3)
  ) u_link_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_link_n),
    .q     (link_up)
  );

  assign table_rst_n = core_rst_n & link_up;

  // SCAN
  // Chains are stitched in layout.
  logic [7:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out = '0;

  // LINK UPDATES
  logic                   credit_valid;
  logic [QUEUE_BITS-1:0]  credit_queue;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   ack_valid;
  logic [DEST_BITS-1:0]   ack_dest;
  logic [SEQ_BITS-1:0]    ack_seq;

  link_rx u_link_rx (
    .clk_link     (clk_link),
    .clk_core     (clk_core),
    .rst_link_n   (rst_link_n),
    .rst_core_n   (rst_core_n),
    .scan_mode    (scan_mode),
    .lnk_valid    (lnk_valid),
    .lnk_data     (lnk_data),
    .credit_valid (credit_valid),
    .credit_queue (credit_queue),
    .credit_count (credit_count),
    .ack_valid    (ack_valid),
    .ack_dest     (ack_dest),
    .ack_seq      (ack_seq)
  );

  // CONFIGURATION INPUT
  logic                cfg_ready_q;
  logic                cfg_write;
  logic [9:0]          cfg_write_addr;
  logic [SEQ_BITS-1:0] cfg_write_data;
  logic [31:SEQ_BITS]  unused_cfg_data;

  assign cfg_ready = rst_core_n & (cfg_ready_q & link_up & !scan_en);
  assign unused_cfg_data = cfg_data[31:SEQ_BITS];

  always_ff @(posedge clk_core) begin
    if (!table_rst_n) begin
      cfg_ready_q <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_ready_q <= 1'b1;
      cfg_write <= cfg_valid & cfg_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_write_addr <= cfg_addr;
    cfg_write_data <= cfg_data[SEQ_BITS-1:0];
  end

  // GRANT ARBITER
  logic [QUEUES-1:0]     queue_filled;
  logic [QUEUES-1:0]     queue_send_ok;
  logic [DESTS-1:0]      dest_flush;
  logic [DESTS-1:0]      dest_window_idle;
  logic [DESTS-1:0]      dest_window_sent;
  logic [DESTS-1:0]      dest_send;
  logic [QUEUES-1:0]     grant_next;
  logic [QUEUES-1:0]     grant;
  logic                  grant_valid;
  logic                  grant_flush;
  logic [QUEUE_BITS-1:0] grant_queue;
  logic [QUEUES-1:0]     grant_done;
  logic                  done_single;

  grant_arb u_grant_arb (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .table_rst_n      (table_rst_n),
    .mac_ready        (mac_ready),
    .cfg_skip         (cfg_skip),
    .queue_filled     (queue_filled),
    .done_single      (done_single),
    .queue_send_ok    (queue_send_ok),
    .dest_flush       (dest_flush),
    .dest_window_idle (dest_window_idle),
    .dest_window_sent (dest_window_sent),
    .dest_send        (dest_send),
    .grant_next       (grant_next),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .grant_flush      (grant_flush),
    .grant_queue      (grant_queue),
    .grant_done       (grant_done)
  );

  // CREDIT TABLE
  logic [SEQ_BITS-1:0] grant_seq;
  logic [9:0]          buffer_share;

  credit_table u_credit_table (
    .clk              (clk_core),
    .table_rst_n      (table_rst_n),
    .core_rst_n       (core_rst_n),
    .cfg_valid        (cfg_write),
    .cfg_addr         (cfg_write_addr),
    .cfg_data         (cfg_write_data),
    .credit_valid     (credit_valid),
    .credit_queue     (credit_queue),
    .credit_count     (credit_count),
    .ack_valid        (ack_valid),
    .ack_dest         (ack_dest),
    .ack_seq          (ack_seq),
    .grant            (grant),
    .grant_flush      (grant_flush),
    .dest_send        (dest_send),
    .queue_send_ok    (queue_send_ok),
    .dest_flush       (dest_flush),
    .dest_window_idle (dest_window_idle),
    .dest_window_sent (dest_window_sent),
    .grant_seq        (grant_seq),
    .buffer_share     (buffer_share),
    .clamp_count      (stat_clamp_count),
    .ack_count        (stat_ack_count)
  );

  // INGRESS
  logic                  ing_credit_q;
  logic                  head_valid;
  logic [QUEUES-1:0]     head_hit;
  logic [SIDE_BITS-1:0]  head_side;
  logic                  head_pop;
  logic [1:0]            write_load;
  logic [FLIT_BITS-1:0]  write_data [2];

  enq_path u_enq_path (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_dest   (ing_dest),
    .ing_class  (ing_class),
    .ing_last   (ing_last),
    .ing_tag    (ing_tag),
    .ing_credit (ing_credit_q),
    .head_valid (head_valid),
    .head_hit   (head_hit),
    .head_side  (head_side),
    .head_pop   (head_pop),
    .write_load (write_load),
    .write_data (write_data)
  );

  // QUEUE STATE
  logic                  done_valid;
  logic [ENTRY_BITS-1:0] done_entry;
  logic [DEST_BITS-1:0]  done_dest;
  logic                  enq_valid;
  logic [ENTRY_BITS-1:0] enq_entry;
  logic                  enq_direct;
  logic                  enq_pend_clear;
  logic                  arrive_filled;
  logic [ENTRY_BITS-1:0] arrive_tail;
  logic [SIDE_BITS-1:0]  arrive_tail_side;
  logic                  arrive_pend_valid;
  logic [ENTRY_BITS-1:0] arrive_pend_entry;
  logic [ENTRY_BITS-1:0] arrive_pend_next;
  logic [SIDE_BITS-1:0]  arrive_pend_side;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_bank;
  logic                  read_macro;
  logic [ENTRY_BITS-1:0] done_next;
  logic                  done_pending;
  logic [SIDE_BITS-1:0]  done_tail_side;
  logic [ENTRY_BITS-1:0] done_pend_next;
  logic [SIDE_BITS-1:0]  done_pend_side;

  queue_state u_queue_state (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .arrive_hit        (head_hit),
    .enq_valid         (enq_valid),
    .enq_entry         (enq_entry),
    .enq_side          (head_side),
    .enq_direct        (enq_direct),
    .enq_pend_clear    (enq_pend_clear),
    .arrive_filled     (arrive_filled),
    .arrive_tail       (arrive_tail),
    .arrive_tail_side  (arrive_tail_side),
    .arrive_pend_valid (arrive_pend_valid),
    .arrive_pend_entry (arrive_pend_entry),
    .arrive_pend_next  (arrive_pend_next),
    .arrive_pend_side  (arrive_pend_side),
    .grant_next        (grant_next),
    .grant             (grant),
    .read_entry        (read_entry),
    .read_bank         (read_bank),
    .read_macro        (read_macro),
    .done_hit          (grant_done),
    .done_entry        (done_entry),
    .done_next         (done_next),
    .done_single       (done_single),
    .done_pending      (done_pending),
    .done_tail_side    (done_tail_side),
    .done_pend_next    (done_pend_next),
    .done_pend_side    (done_pend_side),
    .filled            (queue_filled)
  );

  // BUFFER MANAGER
  logic [SIDE_BITS-1:0]  done_side;
  logic [QUEUES-1:0]     queue_sendable;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_sendable[q] = dest_flush[q / 4] | (queue_send_ok[q] & dest_window_idle[q / 4]);
    end
  end

  logic [FLIT_BITS-1:0]  read_data [2];

  buf_mgr u_buf_mgr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .arrive_valid      (head_valid),
    .arrive_hit        (head_hit),
    .arrive_pop        (head_pop),
    .write_load        (write_load),
    .write_data        (write_data),
    .buffer_share      (buffer_share),
    .queue_sendable    (queue_sendable),
    .queue_filled      (queue_filled),
    .cap_count         (stat_cap_count),
    .enq_valid         (enq_valid),
    .enq_entry         (enq_entry),
    .enq_direct        (enq_direct),
    .enq_pend_clear    (enq_pend_clear),
    .arrive_filled     (arrive_filled),
    .arrive_tail       (arrive_tail),
    .arrive_tail_side  (arrive_tail_side),
    .arrive_pend_valid (arrive_pend_valid),
    .arrive_pend_entry (arrive_pend_entry),
    .arrive_pend_next  (arrive_pend_next),
    .arrive_pend_side  (arrive_pend_side),
    .read_valid        (grant_valid),
    .read_addr         (read_entry[ENTRY_BITS-2:0]),
    .read_bank         (read_bank),
    .read_macro        (read_macro),
    .read_data         (read_data),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_dest         (done_dest),
    .done_single       (done_single),
    .done_pending      (done_pending),
    .done_tail_side    (done_tail_side),
    .done_pend_next    (done_pend_next),
    .done_pend_side    (done_pend_side),
    .done_next         (done_next),
    .done_side         (done_side)
  );

  // DEQUEUE
  logic mac_valid_q;
  logic stat_valid_q;

  deq_path u_deq_path (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .grant_valid (grant_valid),
    .grant_flush (grant_flush),
    .grant_queue (grant_queue),
    .read_entry  (read_entry),
    .grant_seq   (grant_seq),
    .done_valid  (done_valid),
    .done_entry  (done_entry),
    .done_dest   (done_dest),
    .done_side   (done_side),
    .read_data   (read_data),
    .mac_valid   (mac_valid_q),
    .mac_data    (mac_data),
    .mac_dest    (mac_dest),
    .mac_class   (mac_class),
    .mac_last    (mac_last),
    .mac_tag     (mac_tag),
    .mac_seq     (mac_seq),
    .stat_valid  (stat_valid_q),
    .stat_queue  (stat_queue),
    .flush_count (stat_flush_count)
  );

  // PORT HANDSHAKES
  // Gated by the raw reset so that nothing is offered between a reset's assertion and
  // the next edge. The registers behind the gates stay low until the synchronizer
  // releases, so the raw reset serves as well as the synchronizer's output here, and
  // it keeps the gate off the logic's reset tree, next to the reset pin. The gates
  // also hold the handshakes low while the chains shift. Each gate takes the raw
  // reset on its own, so that no shared gate ties the north handshakes to the wire
  // that runs to mac_valid on the south edge.
  assign ing_credit = rst_core_n & (ing_credit_q & !scan_en);
  assign mac_valid = rst_core_n & (mac_valid_q & !scan_en);
  assign stat_valid = rst_core_n & (stat_valid_q & !scan_en);

endmodule
