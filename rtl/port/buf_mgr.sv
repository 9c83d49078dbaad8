// Buffer manager: free entries, allocation, the two banks and the link words.
module buf_mgr
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // flit at the ingress head
  input  logic                   arrive_valid,
  input  logic [QUEUES-1:0]      arrive_hit,        // one-hot, registered
  output logic                   arrive_pop,
  output logic [1:0]             write_load,        // bank whose write data register takes the flit
  input  logic [FLIT_BITS-1:0]   write_data [2],
  input  logic [9:0]             buffer_share,
  input  logic [QUEUES-1:0]      queue_sendable,    // credit, window and limits, or disabled
  input  logic [QUEUES-1:0]      queue_filled,
  output logic [COUNTER_BITS-1:0] cap_count,

  // enqueue into the queue state
  output logic                   enq_valid,
  output logic [ENTRY_BITS-1:0]  enq_entry,
  output logic                   enq_direct,
  output logic                   enq_pend_clear,    // the queue's pending word is written now
  input  logic                   arrive_filled,
  input  logic [ENTRY_BITS-1:0]  arrive_tail,
  input  logic [SIDE_BITS-1:0]   arrive_tail_side,
  input  logic                   arrive_pend_valid,
  input  logic [ENTRY_BITS-1:0]  arrive_pend_entry,
  input  logic [ENTRY_BITS-1:0]  arrive_pend_next,
  input  logic [SIDE_BITS-1:0]   arrive_pend_side,

  // dequeue read, two edges after the grant
  input  logic                   read_valid,
  input  logic [ENTRY_BITS-2:0]  read_addr,
  input  logic                   read_bank,
  input  logic                   read_macro,
  output logic [FLIT_BITS-1:0]   read_data [2],

  // dequeue completion, edge 3 after the grant
  input  logic                   done_valid,
  input  logic [ENTRY_BITS-1:0]  done_entry,
  input  logic [DEST_BITS-1:0]   done_dest,
  input  logic                   done_single,
  input  logic                   done_pending,
  input  logic [SIDE_BITS-1:0]   done_tail_side,
  input  logic [ENTRY_BITS-1:0]  done_pend_next,
  input  logic [SIDE_BITS-1:0]   done_pend_side,
  output logic [ENTRY_BITS-1:0]  done_next,
  output logic [SIDE_BITS-1:0]   done_side
);

  localparam int ADDR_BITS = ENTRY_BITS - 1;
  localparam int BANK_DEPTH = 1 << ADDR_BITS;
  localparam int HALF_DEPTH = BANK_DEPTH / 2;
  localparam int INDEX_BITS = ADDR_BITS - 1;
  localparam int SLICES = FLIT_BITS / 64;
  localparam int PAD_BITS = WORD_BITS - ENTRY_BITS - SIDE_BITS;

  // Link macro of an entry: its bank, swapped on odd addresses. The allocator picks the
  // address parity, and with it the link macro, of every new entry.
  function automatic logic link_macro(input logic [ENTRY_BITS-1:0] entry);
    return entry[ENTRY_BITS-1] ^ entry[0];
  endfunction

  // Parallel prefix OR, log2(HALF_DEPTH) levels deep
  function automatic logic [HALF_DEPTH-1:0] prefix_or(input logic [HALF_DEPTH-1:0] value);
    logic [HALF_DEPTH-1:0] result;
    result = value;
    for (int span = 1; span < HALF_DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // BANK PORT REGISTERS
  logic [1:0]           data_ce;
  logic [1:0]           data_we;
  logic [ADDR_BITS-1:0] data_addr [2];
  logic [1:0]           link_ce;
  logic [1:0]           link_we;
  logic [ADDR_BITS-1:0] link_addr [2];
  logic [WORD_BITS-1:0] link_wdata [2];
  logic [WORD_BITS-1:0] link_rdata [2];

  // FREE ENTRIES
  // Each bank keeps one free entry ready for each address parity. The next one is picked
  // with the ready entry masked, so both are never the same.
  logic [BANK_DEPTH-1:0] free [2];
  logic [INDEX_BITS-1:0] spare [2][2];         // [bank][parity]
  logic [1:0]            spare_valid [2];

  // LINK WRITE OF THE ARRIVING QUEUE
  // The flit completes the old tail's word, which is written now unless its link macro
  // is being read. Then it becomes the pending word and the previous pending word is
  // written instead. A new entry never shares a link macro with the queue's remaining
  // pending word, so one of the two can always be written and the flit never waits.
  // With no read both link macros are free, so both words are written and the pending
  // word is cleared. The new entry's parity is then free.
  logic tail_macro;
  logic pend_macro;
  logic tail_blocked;
  logic pend_write;
  logic avoid_valid;
  logic avoid_macro;

  assign tail_macro = link_macro(arrive_tail);
  assign pend_macro = link_macro(arrive_pend_entry);
  assign tail_blocked = read_valid & (tail_macro == read_macro);
  assign pend_write = arrive_filled & arrive_pend_valid & (tail_blocked | ~read_valid);
  assign avoid_valid = read_valid & arrive_filled & (tail_blocked | arrive_pend_valid);
  assign avoid_macro = tail_blocked ? tail_macro : pend_macro;

  // ALLOCATION
  logic                  prefer_bank;
  logic [1:0]            prefer_parity;       // per bank
  logic [1:0]            parity;              // per bank
  logic [1:0]            bank_ok;
  logic                  write_bank;
  logic                  write_parity;
  logic                  dest_ok;
  logic [9:0]            occupancy [DESTS];
  logic [9:0]            occupancy_selected;
  logic                  over_cap;
  logic                  discard;

  // In a read cycle a bank takes a flit only while it has a ready entry of both parities,
  // so that the enqueue does not wait on the queue lookups; only the parity taken does.
  // With no read the parity is free and a bank takes a flit on a ready entry of either.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (avoid_valid) begin
        parity[b] = ~avoid_macro ^ 1'(b);
      end else if (spare_valid[b][prefer_parity[b]]) begin
        parity[b] = prefer_parity[b];
      end else begin
        parity[b] = ~prefer_parity[b];
      end
      if (read_valid) begin
        bank_ok[b] = spare_valid[b][0] & spare_valid[b][1];
      end else begin
        bank_ok[b] = spare_valid[b][0] | spare_valid[b][1];
      end
    end
  end

  // A read claims its bank's data macros two edges after the grant, so the flit goes to the other bank.
  always_comb begin
    if (read_valid) begin
      write_bank = ~read_bank;
    end else if (bank_ok[prefer_bank]) begin
      write_bank = prefer_bank;
    end else begin
      write_bank = ~prefer_bank;
    end
  end

  logic [DESTS-1:0] arrive_dest_hit;

  always_comb begin
    occupancy_selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      arrive_dest_hit[d] = |arrive_hit[4*d +: 4];
      occupancy_selected = occupancy_selected | (occupancy[d] & {10{arrive_dest_hit[d]}});
    end
  end

  // SHARE AND RESERVE
  // Every entry held above a destination's reserve counts against the pool, whatever its
  // queue could do when it was taken, so the reserves stay free. A flit above its reserve
  // with the pool used up waits while its queue can send and a queue of its destination
  // can send and holds flits, whose grants will free an entry. Otherwise it is a cap
  // discard. The flags are those of the last edge.
  logic [9:0]           pool_used;
  logic [QUEUES-1:0]    sendable;
  logic [DESTS-1:0]     draining;
  logic                 arrive_sendable;
  logic                 arrive_draining;
  logic                 over_pool;
  logic                 pool_wait;
  logic [9:0]           occupancy_done;
  logic                 same_dest;
  logic                 pool_take;
  logic                 pool_give;

  always_comb begin
    occupancy_done = '0;
    same_dest = 1'b0;
    for (int d = 0; d < DESTS; d++) begin
      if (done_dest == DEST_BITS'(d)) begin
        occupancy_done = occupancy[d];
        same_dest = arrive_dest_hit[d];
      end
    end
  end

  assign pool_take = enq_valid & (occupancy_selected >= 10'(BUFFER_RESERVE)) & ~(done_valid & same_dest);
  assign pool_give = done_valid & (occupancy_done > 10'(BUFFER_RESERVE)) & ~(enq_valid & same_dest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_used <= '0;
    end else if (pool_take & ~pool_give) begin
      pool_used <= pool_used + 1'b1;
    end else if (pool_give & ~pool_take) begin
      pool_used <= pool_used - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sendable <= '0;
      draining <= '0;
    end else begin
      sendable <= queue_sendable;
      for (int d = 0; d < DESTS; d++) begin
        draining[d] <= |(queue_filled[4*d +: 4] & queue_sendable[4*d +: 4]);
      end
    end
  end

  assign arrive_sendable = |(arrive_hit & sendable);
  assign arrive_draining = |(arrive_dest_hit & draining);

  assign write_parity = parity[write_bank];
  assign dest_ok = |arrive_hit;
  assign over_pool = (occupancy_selected >= 10'(BUFFER_RESERVE)) & (pool_used >= 10'(BUFFER_POOL));
  assign pool_wait = over_pool & arrive_sendable & arrive_draining;
  assign over_cap = (occupancy_selected >= buffer_share) | (over_pool & ~pool_wait);
  assign discard = arrive_valid & (~dest_ok | over_cap);

  assign enq_valid = arrive_valid & ~discard & ~pool_wait & bank_ok[write_bank];
  assign enq_entry = {write_bank, spare[write_bank][write_parity], write_parity};
  assign enq_direct = arrive_filled & ~tail_blocked;
  assign arrive_pop = discard | enq_valid;
  assign write_load[0] = arrive_valid & ~write_bank;
  assign write_load[1] = arrive_valid & write_bank;

  assign enq_pend_clear = ~read_valid;

  // Each bank alternates its own parities, so that a bank never runs out of one parity
  // while the other bank holds the free entries of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank <= 1'b0;
      prefer_parity <= '0;
    end else if (enq_valid) begin
      if (~read_valid) begin
        prefer_bank <= ~write_bank;
      end
      prefer_parity[write_bank] <= ~write_parity;
    end
  end

  // LINK WRITE
  // The old tail's word goes to its own link macro and the pending word to the other one.
  logic                 tail_write;
  logic [WORD_BITS-1:0] tail_word;
  logic [WORD_BITS-1:0] pend_word;

  assign tail_write = enq_valid & enq_direct;
  assign tail_word = {{PAD_BITS{1'b0}}, arrive_tail_side, enq_entry};
  assign pend_word = {{PAD_BITS{1'b0}}, arrive_pend_side, arrive_pend_next};

  // CHECKS
  // A pending word that must be written now never lies in the link macro being read.
  pending_write_free: assert property (@(posedge clk) disable iff (!rst_n)
    (enq_valid & arrive_filled & tail_blocked & arrive_pend_valid) |-> (pend_macro != read_macro));

  // The entries held above the reserves never exceed the pool.
  pool_bound: assert property (@(posedge clk) disable iff (!rst_n) pool_used <= 10'(BUFFER_POOL));

  // A queue's pending word and its tail never share a link macro, so both can be written.
  pending_tail_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (arrive_valid & arrive_filled & arrive_pend_valid) |-> (pend_macro != tail_macro));

  // With no read a flit outside the pool wait waits only while neither bank has a ready entry.
  no_read_fill: assert property (@(posedge clk) disable iff (!rst_n)
    (arrive_valid & ~discard & ~pool_wait & ~read_valid & (|{spare_valid[0], spare_valid[1]})) |-> enq_valid);

  // WORD SOURCE AT EDGE 3
  // The entry's word is taken from the pending register while it is pending, from the
  // tail registers while it is the tail, from the write in flight to its macro, and
  // otherwise from the macro output read at edge 2.
  logic                 done_bank;
  logic                 done_macro;
  logic                 in_flight;
  logic [WORD_BITS-1:0] link_word;
  logic [PAD_BITS-1:0]  unused_word_pad;

  assign done_bank = done_entry[ENTRY_BITS-1];
  assign done_macro = link_macro(done_entry);
  assign in_flight = link_we[done_macro] & (link_addr[done_macro] == done_entry[ADDR_BITS-1:0]);
  assign link_word = in_flight ? link_wdata[done_macro] : link_rdata[done_macro];
  assign unused_word_pad = link_word[WORD_BITS-1 -: PAD_BITS];

  always_comb begin
    if (done_single) begin
      done_next = link_word[ENTRY_BITS-1:0];
      done_side = done_tail_side;
    end else if (done_pending) begin
      done_next = done_pend_next;
      done_side = done_pend_side;
    end else begin
      done_next = link_word[ENTRY_BITS-1:0];
      done_side = link_word[ENTRY_BITS +: SIDE_BITS];
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic allocate;
    logic release_entry;
    logic data_read;
    logic link_read;
    logic link_write;
    logic link_tail;

    assign allocate = enq_valid & (write_bank == 1'(b));
    assign release_entry = done_valid & (done_bank == 1'(b));

    // free entry pick per address parity
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic [HALF_DEPTH-1:0] available;
      logic [HALF_DEPTH-1:0] pick;
      logic [INDEX_BITS-1:0] pick_index;
      logic [INDEX_BITS-1:0] ready_index;
      logic                  ready;

      always_comb begin
        for (int i = 0; i < HALF_DEPTH; i++) begin
          available[i] = free[b][2*i + p] & ~(ready & (ready_index == INDEX_BITS'(i)));
        end
      end

      assign pick = available & ~(prefix_or(available) << 1);

      always_comb begin
        pick_index = '0;
        for (int i = 0; i < HALF_DEPTH; i++) begin
          if (pick[i]) begin
            pick_index = pick_index | INDEX_BITS'(i);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
          ready_index <= '0;
        end else if ((allocate & (write_parity == 1'(p))) | ~ready) begin
          ready <= |available;
          ready_index <= pick_index;
        end
      end

      // A free entry is ready one edge after it is freed. The reset term keeps the
      // edge that ends a reset out of the check.
      localparam logic [BANK_DEPTH-1:0] PARITY_MASK = {HALF_DEPTH{p ? 2'b10 : 2'b01}};

      ready_refill: assert property (@(posedge clk) disable iff (!rst_n)
        (rst_n & ~ready & (|(free[b] & PARITY_MASK))) |=> ready);

      assign spare[b][p] = ready_index;
      assign spare_valid[b][p] = ready;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[b] <= '1;
      end else begin
        for (int e = 0; e < BANK_DEPTH; e++) begin
          if (allocate & (write_parity == 1'(e % 2)) & (spare[b][e % 2] == INDEX_BITS'(e / 2))) begin
            free[b][e] <= 1'b0;
          end else if (release_entry & (done_entry[ADDR_BITS-1:0] == ADDR_BITS'(e))) begin
            free[b][e] <= 1'b1;
          end
        end
      end
    end

    // port registers beside the bank
    assign data_read = read_valid & (read_bank == 1'(b));
    assign link_read = read_valid & (read_macro == 1'(b));
    assign link_tail = tail_write & (tail_macro == 1'(b));
    assign link_write = link_tail | (enq_valid & pend_write & (pend_macro == 1'(b)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_ce[b] <= 1'b0;
        data_we[b] <= 1'b0;
        link_ce[b] <= 1'b0;
        link_we[b] <= 1'b0;
      end else begin
        data_ce[b] <= data_read | allocate;
        data_we[b] <= allocate;
        link_ce[b] <= link_read | link_write;
        link_we[b] <= link_write;
      end
    end

    always_ff @(posedge clk) begin
      if (data_read) begin
        data_addr[b] <= read_addr;
      end else begin
        data_addr[b] <= enq_entry[ADDR_BITS-1:0];
      end
      if (link_read) begin
        link_addr[b] <= read_addr;
      end else if (link_tail) begin
        link_addr[b] <= arrive_tail[ADDR_BITS-1:0];
      end else begin
        link_addr[b] <= arrive_pend_entry[ADDR_BITS-1:0];
      end
      if (link_write) begin
        link_wdata[b] <= link_tail ? tail_word : pend_word;
      end
    end

    // Each macro has one port: a read or one write in a cycle.
    single_port: assert property (@(posedge clk) disable iff (!rst_n)
      ~(data_read & allocate) & ~(link_read & link_write)
      & ~(link_tail & enq_valid & pend_write & (pend_macro == 1'(b))));

    // macros
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      sram_256x64 u_data (
        .clk   (clk),
        .ce    (data_ce[b]),
        .we    (data_we[b]),
        .addr  (data_addr[b]),
        .wdata (write_data[b][64*s +: 64]),
        .rdata (read_data[b][64*s +: 64])
      );
    end

    sram_256x32 u_link (
      .clk   (clk),
      .ce    (link_ce[b]),
      .we    (link_we[b]),
      .addr  (link_addr[b]),
      .wdata (link_wdata[b]),
      .rdata (link_rdata[b])
    );
  end

  // OCCUPANCY PER DESTINATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DESTS; d++) begin
        occupancy[d] <= '0;
      end
      cap_count <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        logic add;
        logic remove;
        add = enq_valid & arrive_dest_hit[d];
        remove = done_valid & (done_dest == DEST_BITS'(d));
        if (add & ~remove) begin
          occupancy[d] <= occupancy[d] + 1'b1;
        end else if (remove & ~add) begin
          occupancy[d] <= occupancy[d] - 1'b1;
        end
      end
      if (arrive_valid & dest_ok & over_cap) begin
        cap_count <= cap_count + 1'b1;
      end
    end
  end

endmodule
