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
  input  logic                  enq_pend_clear,      // the pending word is written now
  output logic                  arrive_filled,
  output logic [ENTRY_BITS-1:0] arrive_tail,
  output logic [SIDE_BITS-1:0]  arrive_tail_side,
  output logic                  arrive_pend_valid,
  output logic [ENTRY_BITS-1:0] arrive_pend_entry,
  output logic [ENTRY_BITS-1:0] arrive_pend_next,
  output logic [SIDE_BITS-1:0]  arrive_pend_side,

  // dequeue: head lookup at the grant, completion two edges later
  input  logic [QUEUES-1:0]     grant_next,          // grant being made
  input  logic [QUEUES-1:0]     grant,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic                  read_bank,           // of read_entry, registered with the grant
  output logic                  read_macro,
  input  logic [QUEUES-1:0]     done_hit,            // one-hot
  input  logic [ENTRY_BITS-1:0] done_entry,
  input  logic [ENTRY_BITS-1:0] done_next,
  output logic                  done_single,         // the completing entry is the tail
  output logic                  done_pending,        // the completing entry's word is pending
  output logic [SIDE_BITS-1:0]  done_tail_side,
  output logic [ENTRY_BITS-1:0] done_pend_next,
  output logic [SIDE_BITS-1:0]  done_pend_side,

  output logic [QUEUES-1:0]     filled
);

  // STATE
  logic [ENTRY_BITS-1:0] head [QUEUES];
  logic [ENTRY_BITS-1:0] tail [QUEUES];
  logic [SIDE_BITS-1:0]  tail_side [QUEUES];
  logic [QUEUES-1:0]     pend_valid;
  logic [ENTRY_BITS-1:0] pend_entry [QUEUES];
  logic [ENTRY_BITS-1:0] pend_next [QUEUES];
  logic [SIDE_BITS-1:0]  pend_side [QUEUES];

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

  // The bank and link macro of the head are taken at the grant, so that allocation in the
  // next cycle starts from flops. A granted queue's head cannot change at its grant edge.
  logic read_bank_next;
  logic read_macro_next;

  always_comb begin
    read_bank_next = 1'b0;
    read_macro_next = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      read_bank_next = read_bank_next | (grant_next[q] & head[q][ENTRY_BITS-1]);
      read_macro_next = read_macro_next | (grant_next[q] & (head[q][ENTRY_BITS-1] ^ head[q][0]));
    end
  end

  // Cleared by the core reset, because the send gate passes its assertion to the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      read_bank <= read_bank_next;
      read_macro <= read_macro_next;
    end
  end

  // The completing entry is still the head, so the tail and the pending entry tell
  // where its word is without the macro output.
  logic [ENTRY_BITS-1:0] done_tail;
  logic                  done_pend_valid;
  logic [ENTRY_BITS-1:0] done_pend_entry;

  always_comb begin
    done_tail = '0;
    done_tail_side = '0;
    done_pend_valid = 1'b0;
    done_pend_entry = '0;
    done_pend_next = '0;
    done_pend_side = '0;
    for (int q = 0; q < QUEUES; q++) begin
      done_tail = done_tail | (tail[q] & {ENTRY_BITS{done_hit[q]}});
      done_tail_side = done_tail_side | (tail_side[q] & {SIDE_BITS{done_hit[q]}});
      done_pend_valid = done_pend_valid | (done_hit[q] & pend_valid[q]);
      done_pend_entry = done_pend_entry | (pend_entry[q] & {ENTRY_BITS{done_hit[q]}});
      done_pend_next = done_pend_next | (pend_next[q] & {ENTRY_BITS{done_hit[q]}});
      done_pend_side = done_pend_side | (pend_side[q] & {SIDE_BITS{done_hit[q]}});
    end
  end

  assign done_single = done_tail == done_entry;
  assign done_pending = done_pend_valid & (done_pend_entry == done_entry);

  // FLAG UPDATE
  // An enqueue and the completion of a dequeue can meet on one queue. When the
  // completing entry was the tail, the new flit becomes the head and no pending
  // word is made for the freed entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      pend_valid <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic enq;
        logic done_last;
        enq = enq_valid & arrive_hit[q];
        done_last = done_hit[q] & done_single;

        if (done_last & ~enq) begin
          filled[q] <= 1'b0;
        end else if (enq) begin
          filled[q] <= 1'b1;
        end

        // the old tail's word when it could not be written, replacing the previous
        // pending word, which is written in the same cycle
        if (enq & filled[q] & ~done_last & ~enq_direct) begin
          pend_valid[q] <= 1'b1;
        end else if ((done_hit[q] & done_pending) | (enq & enq_pend_clear)) begin
          pend_valid[q] <= 1'b0;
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

      if (enq & (~filled[q] | (done & done_single))) begin
        head[q] <= enq_entry;
      end else if (done & ~done_single) begin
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
