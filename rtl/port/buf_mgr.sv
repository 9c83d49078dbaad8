// Buffer manager: free entries, allocation, the two banks and the pending link words.
module buf_mgr
  import voq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // flit at the ingress head
  input  logic                   arrive_valid,
  input  logic [DEST_BITS-1:0]   arrive_dest,
  input  logic [CLASS_BITS-1:0]  arrive_class,
  output logic                   arrive_pop,
  output logic [1:0]             write_load,        // bank whose write data register takes the flit
  input  logic [FLIT_BITS-1:0]   write_data [2],
  input  logic [9:0]             buffer_share,
  output logic [COUNTER_BITS-1:0] cap_count,

  // enqueue into the queue state
  output logic [QUEUES-1:0]      arrive_hit,
  output logic                   enq_valid,
  output logic [ENTRY_BITS-1:0]  enq_entry,
  input  logic                   arrive_pend_valid,
  input  logic                   arrive_pend_bank,

  // pending words
  input  logic [QUEUES-1:0]      pend_valid,
  input  logic [QUEUES-1:0]      pend_bank,
  output logic [QUEUES-1:0]      write_select,
  output logic [QUEUES-1:0]      write_hit,
  input  logic                   word_pend_valid,
  input  logic [ENTRY_BITS-1:0]  word_pend_entry,
  input  logic [ENTRY_BITS-1:0]  word_tail,
  input  logic [SIDE_BITS-1:0]   word_pend_side,

  // dequeue read, two edges after the grant
  input  logic                   read_valid,
  input  logic [ENTRY_BITS-1:0]  read_entry,
  output logic [FLIT_BITS-1:0]   read_data [2],

  // dequeue completion, edge 3 after the grant
  input  logic                   done_valid,
  input  logic [ENTRY_BITS-1:0]  done_entry,
  input  logic [DEST_BITS-1:0]   done_dest,
  input  logic                   done_single,
  input  logic                   done_head_pending,
  input  logic [ENTRY_BITS-1:0]  done_tail,
  input  logic [SIDE_BITS-1:0]   done_tail_side,
  input  logic                   done_pend_valid,
  input  logic [ENTRY_BITS-1:0]  done_pend_entry,
  input  logic [SIDE_BITS-1:0]   done_pend_side,
  output logic [ENTRY_BITS-1:0]  done_next,
  output logic                   done_next_is_tail,
  output logic                   done_next_is_pend,
  output logic [SIDE_BITS-1:0]   done_side
);

  localparam int ADDR_BITS = ENTRY_BITS - 1;
  localparam int BANK_DEPTH = 1 << ADDR_BITS;
  localparam int SLICES = FLIT_BITS / 64;

  // BANK PORT REGISTERS
  logic [1:0]           data_ce;
  logic [1:0]           data_we;
  logic [ADDR_BITS-1:0] data_addr [2];
  logic [1:0]           link_ce;
  logic [1:0]           link_we;
  logic [ADDR_BITS-1:0] link_addr [2];
  logic [WORD_BITS-1:0] link_wdata [2];
  logic [WORD_BITS-1:0] link_rdata [2];

  // Parallel prefix OR, log2(WIDTH) levels deep
  function automatic logic [BANK_DEPTH-1:0] prefix_or(input logic [BANK_DEPTH-1:0] value);
    logic [BANK_DEPTH-1:0] result;
    result = value;
    for (int span = 1; span < BANK_DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // FREE ENTRIES
  // Each bank keeps one free entry ready. The next one is picked from the bitmap with
  // the ready entry masked, so both are never the same.
  logic [BANK_DEPTH-1:0] free [2];
  logic [ADDR_BITS-1:0]  spare [2];
  logic [1:0]            spare_valid;
  logic [ADDR_BITS-1:0]  pick_index [2];
  logic [1:0]            pick_any;

  // ALLOCATION
  logic                  read_bank;
  logic                  prefer;
  logic                  write_bank;
  logic                  dest_ok;
  logic [9:0]            occupancy [DESTS];
  logic [9:0]            occupancy_selected;
  logic                  over_cap;
  logic                  discard;
  logic                  claim_blocked;

  assign read_bank = read_entry[ENTRY_BITS-1];

  // A read claims its bank's macros two edges after the grant, so the flit goes to the other bank.
  always_comb begin
    if (read_valid) begin
      write_bank = ~read_bank;
    end else if (spare_valid[prefer]) begin
      write_bank = prefer;
    end else begin
      write_bank = ~prefer;
    end
  end

  always_comb begin
    occupancy_selected = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (arrive_dest == DEST_BITS'(d)) begin
        occupancy_selected = occupancy[d];
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      arrive_hit[q] = ({arrive_dest, arrive_class} == QUEUE_BITS'(q));
    end
  end

  assign dest_ok = int'(arrive_dest) < DESTS;
  assign over_cap = occupancy_selected >= buffer_share;
  assign discard = arrive_valid & (~dest_ok | over_cap);

  // The flit's own queue has the first claim on the link write. Its pending word must be
  // written now, so a pending word in the bank being read makes the flit wait.
  assign claim_blocked = arrive_pend_valid & read_valid & (arrive_pend_bank == read_bank);

  assign enq_valid = arrive_valid & ~discard & spare_valid[write_bank] & ~claim_blocked;
  assign enq_entry = {write_bank, spare[write_bank]};
  assign arrive_pop = discard | enq_valid;
  assign write_load[0] = arrive_valid & ~write_bank;
  assign write_load[1] = arrive_valid & write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer <= 1'b0;
    end else if (enq_valid & ~read_valid) begin
      prefer <= ~write_bank;
    end
  end

  // PENDING WORD WRITE
  // Outside a claim a round robin per bank offers a pending word; the picks are one
  // cycle old, so the word is checked again after the select.
  logic [QUEUES-1:0] pend_pick [2];
  logic [1:0]        pend_pick_any;
  logic [QUEUES-1:0] pend_after [2];
  logic              claim_write;
  logic              rotate_bank;
  logic              word_ok;

  assign claim_write = arrive_valid & arrive_pend_valid & ~claim_blocked;
  assign rotate_bank = read_valid ? ~read_bank : (pend_pick_any[1] & ~pend_pick_any[0]);
  assign write_select = claim_write ? arrive_hit : pend_pick[rotate_bank];
  assign word_ok = word_pend_valid & ~(read_valid & (word_pend_entry[ENTRY_BITS-1] == read_bank));
  assign write_hit = write_select & {QUEUES{word_ok}};

  // WORD SOURCE AT EDGE 3
  // The entry's word is taken from the pending register while it is pending, from the
  // tail registers while it is the tail, from the write in flight to its macro, and
  // otherwise from the macro output read at edge 2.
  logic                 done_bank;
  logic                 in_flight;
  logic [WORD_BITS-1:0] link_word;
  logic [WORD_BITS-ENTRY_BITS-SIDE_BITS-1:0] unused_word_top;

  assign done_bank = done_entry[ENTRY_BITS-1];
  assign in_flight = link_we[done_bank] & (link_addr[done_bank] == done_entry[ADDR_BITS-1:0]);
  assign link_word = in_flight ? link_wdata[done_bank] : link_rdata[done_bank];
  assign unused_word_top = link_word[WORD_BITS-1:ENTRY_BITS+SIDE_BITS];

  always_comb begin
    if (done_single) begin
      done_next = done_tail;
      done_side = done_tail_side;
    end else if (done_head_pending) begin
      done_next = done_tail;
      done_side = done_pend_side;
    end else begin
      done_next = link_word[ENTRY_BITS-1:0];
      done_side = link_word[ENTRY_BITS +: SIDE_BITS];
    end
  end

  assign done_next_is_tail = done_next == done_tail;
  assign done_next_is_pend = done_pend_valid & (done_next == done_pend_entry);

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BANK_DEPTH-1:0] available;
    logic [BANK_DEPTH-1:0] pick;
    logic [BANK_DEPTH-1:0] spare_mask;
    logic                  allocate;
    logic                  release_entry;
    logic                  side_read;
    logic                  side_write;
    logic [QUEUES-1:0]     pend_request;
    logic [QUEUES-1:0]     pend_next;
    logic                  pend_next_any;
    logic [QUEUES-1:0]     pend_after_next;

    // free entry pick
    assign spare_mask = spare_valid[b] ? (BANK_DEPTH'(1) << spare[b]) : '0;
    assign available = free[b] & ~spare_mask;

    assign pick = available & ~(prefix_or(available) << 1);
    assign pick_any[b] = |available;

    always_comb begin
      pick_index[b] = '0;
      for (int e = 0; e < BANK_DEPTH; e++) begin
        if (pick[e]) begin
          pick_index[b] = pick_index[b] | ADDR_BITS'(e);
        end
      end
    end

    assign allocate = enq_valid & (write_bank == 1'(b));
    assign release_entry = done_valid & (done_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[b] <= '1;
        spare_valid[b] <= 1'b0;
        spare[b] <= '0;
      end else begin
        for (int e = 0; e < BANK_DEPTH; e++) begin
          if (allocate & (spare[b] == ADDR_BITS'(e))) begin
            free[b][e] <= 1'b0;
          end else if (release_entry & (done_entry[ADDR_BITS-1:0] == ADDR_BITS'(e))) begin
            free[b][e] <= 1'b1;
          end
        end
        if (allocate | ~spare_valid[b]) begin
          spare_valid[b] <= pick_any[b];
          spare[b] <= pick_index[b];
        end
      end
    end

    // pending word round robin
    assign pend_request = pend_valid & (b == 1 ? pend_bank : ~pend_bank);

    rr_pick #(
      .WIDTH (QUEUES)
    ) u_pend_pick (
      .request    (pend_request),
      .after      (pend_after[b]),
      .pick       (pend_next),
      .any        (pend_next_any),
      .after_next (pend_after_next)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_pick[b] <= '0;
        pend_pick_any[b] <= 1'b0;
        pend_after[b] <= '0;
      end else begin
        pend_pick[b] <= pend_next;
        pend_pick_any[b] <= pend_next_any;
        if (pend_next_any) begin
          pend_after[b] <= pend_after_next;
        end
      end
    end

    // port registers beside the bank
    assign side_read = read_valid & (read_bank == 1'(b));
    assign side_write = word_ok & (word_pend_entry[ENTRY_BITS-1] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_ce[b] <= 1'b0;
        data_we[b] <= 1'b0;
        link_ce[b] <= 1'b0;
        link_we[b] <= 1'b0;
      end else begin
        data_ce[b] <= side_read | allocate;
        data_we[b] <= allocate;
        link_ce[b] <= side_read | side_write;
        link_we[b] <= side_write;
      end
    end

    always_ff @(posedge clk) begin
      if (side_read) begin
        data_addr[b] <= read_entry[ADDR_BITS-1:0];
        link_addr[b] <= read_entry[ADDR_BITS-1:0];
      end else begin
        data_addr[b] <= spare[b];
        link_addr[b] <= word_pend_entry[ADDR_BITS-1:0];
      end
      if (side_write) begin
        link_wdata[b] <= {{(WORD_BITS-ENTRY_BITS-SIDE_BITS){1'b0}}, word_pend_side, word_tail};
      end
    end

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
        add = enq_valid & (arrive_dest == DEST_BITS'(d));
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
