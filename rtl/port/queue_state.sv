// Per-queue list pointers, tail sideband and pending link word.
module queue_state
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // flit at the ingress head and its enqueue
  input  logic [QUEUES-1:0]     arrive_hit,          // one-hot queue of the flit
  input  logic                  enq_valid,
  input  logic [ENTRY_BITS-1:0] enq_entry,
  input  logic [SIDE_BITS-1:0]  enq_side,
  input  logic                  enq_direct,          // the old tail's word is written now
  output logic                  arrive_filled,
  output logic [ENTRY_BITS-1:0] arrive_tail,
  output logic [SIDE_BITS-1:0]  arrive_tail_side,
  output logic                  arrive_pend_valid,
  output logic [ENTRY_BITS-1:0] arrive_pend_entry,
  output logic [ENTRY_BITS-1:0] arrive_pend_next,
  output logic [SIDE_BITS-1:0]  arrive_pend_side,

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
  output logic [ENTRY_BITS-1:0] done_pend_next,
  output logic [SIDE_BITS-1:0]  done_pend_side,

  // flags
  output logic [QUEUES-1:0]     filled,
  output logic [QUEUES-1:0]     single               // head is the tail
);

  // STATE
  logic [ENTRY_BITS-1:0] head [QUEUES];
  logic [ENTRY_BITS-1:0] tail [QUEUES];
  logic [SIDE_BITS-1:0]  tail_side [QUEUES];
  logic [QUEUES-1:0]     pend_valid;
  logic [ENTRY_BITS-1:0] pend_entry [QUEUES];
  logic [ENTRY_BITS-1:0] pend_next [QUEUES];
  logic [SIDE_BITS-1:0]  pend_side [QUEUES];
  logic [QUEUES-1:0]     head_pending;           // the head's own word is the pending one

  // LOOKUPS
  always_comb begin
    arrive_filled = 1'b0;
    arrive_tail = '0;
    arrive_tail_side = '0;
    arrive_pend_valid = 1'b0;
    arrive_pend_entry = '0;
    arrive_pend_next = '0;
    arrive_pend_side = '0;
    for (int q = 0; q < QUEUES; q++) begin
      arrive_filled = arrive_filled | (arrive_hit[q] & filled[q]);
      arrive_tail = arrive_tail | (tail[q] & {ENTRY_BITS{arrive_hit[q]}});
      arrive_tail_side = arrive_tail_side | (tail_side[q] & {SIDE_BITS{arrive_hit[q]}});
      arrive_pend_valid = arrive_pend_valid | (arrive_hit[q] & pend_valid[q]);
      arrive_pend_entry = arrive_pend_entry | (pend_entry[q] & {ENTRY_BITS{arrive_hit[q]}});
      arrive_pend_next = arrive_pend_next | (pend_next[q] & {ENTRY_BITS{arrive_hit[q]}});
      arrive_pend_side = arrive_pend_side | (pend_side[q] & {SIDE_BITS{arrive_hit[q]}});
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
    done_pend_next = '0;
    done_pend_side = '0;
    for (int q = 0; q < QUEUES; q++) begin
      done_single = done_single | (done_hit[q] & single[q]);
      done_head_pending = done_head_pending | (done_hit[q] & head_pending[q]);
      done_tail = done_tail | (tail[q] & {ENTRY_BITS{done_hit[q]}});
      done_tail_side = done_tail_side | (tail_side[q] & {SIDE_BITS{done_hit[q]}});
      done_pend_valid = done_pend_valid | (done_hit[q] & pend_valid[q]);
      done_pend_entry = done_pend_entry | (pend_entry[q] & {ENTRY_BITS{done_hit[q]}});
      done_pend_next = done_pend_next | (pend_next[q] & {ENTRY_BITS{done_hit[q]}});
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
        logic done_pend;
        logic new_pend;
        enq = enq_valid & arrive_hit[q];
        done = done_hit[q];
        done_last = done & single[q];
        done_pend = done & head_pending[q];
        new_pend = enq & filled[q] & ~done_last & ~enq_direct;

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
        end else if (done) begin
          single[q] <= done_next_is_tail;
        end

        // pending word: the old tail's word when it could not be written, replacing
        // the previous one, which is written in the same cycle
        if (new_pend) begin
          pend_valid[q] <= 1'b1;
        end else if (done_pend | done_last) begin
          pend_valid[q] <= 1'b0;
        end

        // head pending
        if (new_pend) begin
          if (done) begin
            head_pending[q] <= done_next_is_tail;
          end else begin
            head_pending[q] <= single[q];
          end
        end else if (done_pend | done_last) begin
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
      end else if (done & ~single[q]) begin
        head[q] <= done_next;
      end

      if (enq) begin
        tail[q] <= enq_entry;
        tail_side[q] <= enq_side;
      end

      if (enq & filled[q] & ~enq_direct) begin
        pend_entry[q] <= tail[q];
        pend_next[q] <= enq_entry;
        pend_side[q] <= tail_side[q];
      end
    end
  end

endmodule
