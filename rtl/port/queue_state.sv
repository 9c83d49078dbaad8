// Per-queue list pointers, tail sideband and pending link word.
module queue_state
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // arriving flit and its enqueue
  input  logic [QUEUES-1:0]     arrive_hit,          // one-hot queue of the flit at the ingress head
  input  logic                  enq_valid,
  input  logic [ENTRY_BITS-1:0] enq_entry,
  input  logic [SIDE_BITS-1:0]  enq_side,
  output logic                  arrive_pend_valid,
  output logic                  arrive_pend_bank,

  // pending word write
  input  logic [QUEUES-1:0]     write_select,        // one-hot
  input  logic [QUEUES-1:0]     write_hit,           // selected and written
  output logic                  word_pend_valid,
  output logic [ENTRY_BITS-1:0] word_pend_entry,
  output logic [ENTRY_BITS-1:0] word_tail,
  output logic [SIDE_BITS-1:0]  word_pend_side,

  // dequeue: head lookup at the grant, completion two edges later
  input  logic [QUEUES-1:0]     grant,
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic [QUEUES-1:0]     done_hit,            // one-hot
  input  logic [ENTRY_BITS-1:0] done_next,
  input  logic                  done_next_is_tail,
  input  logic                  done_next_is_pend,
  output logic                  done_single,
  output logic                  done_head_pending,
  output logic [ENTRY_BITS-1:0] done_tail,
  output logic [SIDE_BITS-1:0]  done_tail_side,
  output logic                  done_pend_valid,
  output logic [ENTRY_BITS-1:0] done_pend_entry,
  output logic [SIDE_BITS-1:0]  done_pend_side,

  // flags
  output logic [QUEUES-1:0]     filled,
  output logic [QUEUES-1:0]     single,
  output logic [QUEUES-1:0]     pend_valid,
  output logic [QUEUES-1:0]     pend_bank
);

  // STATE
  logic [ENTRY_BITS-1:0] head [QUEUES];
  logic [ENTRY_BITS-1:0] tail [QUEUES];
  logic [SIDE_BITS-1:0]  tail_side [QUEUES];
  logic [ENTRY_BITS-1:0] pend_entry [QUEUES];
  logic [SIDE_BITS-1:0]  pend_side [QUEUES];
  logic [QUEUES-1:0]     head_pending;           // the head's own word is the pending one

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pend_bank[q] = pend_entry[q][ENTRY_BITS-1];
    end
  end

  // LOOKUPS
  always_comb begin
    arrive_pend_valid = 1'b0;
    arrive_pend_bank = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      arrive_pend_valid = arrive_pend_valid | (arrive_hit[q] & pend_valid[q]);
      arrive_pend_bank = arrive_pend_bank | (arrive_hit[q] & pend_bank[q]);
    end
  end

  always_comb begin
    word_pend_valid = 1'b0;
    word_pend_entry = '0;
    word_tail = '0;
    word_pend_side = '0;
    for (int q = 0; q < QUEUES; q++) begin
      word_pend_valid = word_pend_valid | (write_select[q] & pend_valid[q]);
      word_pend_entry = word_pend_entry | (pend_entry[q] & {ENTRY_BITS{write_select[q]}});
      word_tail = word_tail | (tail[q] & {ENTRY_BITS{write_select[q]}});
      word_pend_side = word_pend_side | (pend_side[q] & {SIDE_BITS{write_select[q]}});
    end
  end

  always_comb begin
    read_entry = '0;
    for (int q = 0; q < QUEUES; q++) begin
      read_entry = read_entry | (head[q] & {ENTRY_BITS{grant[q]}});
    end
  end

  always_comb begin
    done_single = 1'b0;
    done_head_pending = 1'b0;
    done_tail = '0;
    done_tail_side = '0;
    done_pend_valid = 1'b0;
    done_pend_entry = '0;
    done_pend_side = '0;
    for (int q = 0; q < QUEUES; q++) begin
      done_single = done_single | (done_hit[q] & single[q]);
      done_head_pending = done_head_pending | (done_hit[q] & head_pending[q]);
      done_tail = done_tail | (tail[q] & {ENTRY_BITS{done_hit[q]}});
      done_tail_side = done_tail_side | (tail_side[q] & {SIDE_BITS{done_hit[q]}});
      done_pend_valid = done_pend_valid | (done_hit[q] & pend_valid[q]);
      done_pend_entry = done_pend_entry | (pend_entry[q] & {ENTRY_BITS{done_hit[q]}});
      done_pend_side = done_pend_side | (pend_side[q] & {SIDE_BITS{done_hit[q]}});
    end
  end

  // FLAG UPDATE
  // An enqueue and the completion of a dequeue can meet on one queue. When the
  // completing entry was the tail, the new flit becomes the head and no pending
  // word is made for the freed entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      single <= '0;
      pend_valid <= '0;
      head_pending <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic enq;
        logic done;
        logic done_last;
        enq = enq_valid & arrive_hit[q];
        done = done_hit[q];
        done_last = done & single[q];

        // filled
        if (done_last & ~enq) begin
          filled[q] <= 1'b0;
        end else if (enq) begin
          filled[q] <= 1'b1;
        end

        // single
        if (enq) begin
          single[q] <= ~filled[q] | done_last;
        end else if (done_last) begin
          single[q] <= 1'b0;
        end else if (done & head_pending[q]) begin
          single[q] <= 1'b1;
        end else if (done) begin
          single[q] <= done_next_is_tail;
        end

        // pending word and its flag
        if (enq & filled[q] & ~done_last) begin
          pend_valid[q] <= 1'b1;
          if (done & head_pending[q]) begin
            head_pending[q] <= 1'b1;
          end else if (done) begin
            head_pending[q] <= done_next_is_tail;
          end else begin
            head_pending[q] <= single[q];
          end
        end else if (enq) begin
          pend_valid[q] <= 1'b0;
          head_pending[q] <= 1'b0;
        end else if ((done & head_pending[q]) | write_hit[q]) begin
          pend_valid[q] <= 1'b0;
          head_pending[q] <= 1'b0;
        end else if (done) begin
          head_pending[q] <= done_next_is_pend;
        end
      end
    end
  end

  // POINTER UPDATE
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic enq;
      logic done;
      enq = enq_valid & arrive_hit[q];
      done = done_hit[q];

      if (enq & (~filled[q] | (done & single[q]))) begin
        head[q] <= enq_entry;
      end else if (done & head_pending[q]) begin
        head[q] <= tail[q];
      end else if (done & ~single[q]) begin
        head[q] <= done_next;
      end

      if (enq) begin
        tail[q] <= enq_entry;
        tail_side[q] <= enq_side;
      end

      if (enq & filled[q] & ~(done & single[q])) begin
        pend_entry[q] <= tail[q];
        pend_side[q] <= tail_side[q];
      end
    end
  end

endmodule
