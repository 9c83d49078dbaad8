// NoC channel ingress: two-entry buffer, header decode, plane choice and the send register.
module noc_ingress
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // synchronized core reset
  input  logic                  hold,             // statistics sweep, keeps ready low

  // NOC CHANNEL
  input  logic                  noc_valid,
  output logic                  noc_ready,        // registered, gated at the top
  input  logic [63:0]           noc_header,
  input  logic [FLIT_BITS-1:0]  noc_data,

  // CONFIGURATION STATE
  input  logic [PORTS-1:0]      plane_enable,
  input  logic [DESTS-1:0]      dest_enable,
  input  logic                  settle,           // enables written at one of the last two edges

  // CROSSBAR
  output logic [PORTS-1:0]      want,             // planes with a waiting flit of this channel
  output logic [PORTS-1:0]      want_head,        // plane of the oldest entry
  input  logic [PORTS-1:0]      take,             // plane that takes a flit now, one-hot or zero
  input  logic [PORTS-1:0]      drop,             // planes past their stall bound
  output logic [DEST_BITS-1:0]  send_dest,
  output logic [CLASS_BITS-1:0] send_class,
  output logic                  send_last,
  output logic [TAG_BITS-1:0]   send_tag,
  output logic [FLIT_BITS-1:0]  send_data,

  // CONFIGURATION AND STATISTICS PACKETS
  output logic                  ctrl_valid,
  output logic [63:0]           ctrl_header,
  input  logic                  ctrl_take,

  // DISCARD EVENTS
  output logic                  decode_discard,
  output logic [PORTS-1:0]      stall_discard
);

  // ENTRIES
  logic [1:0]           valid;
  logic                 older;                    // index of the older entry when both are valid
  logic [63:0]          header [2];
  logic [FLIT_BITS-1:0] data [2];

  // DECODE
  // Each entry's decode is registered, from the NoC input as it arrives and from the
  // entry's own header after that. Both read a per-destination table registered from
  // the enables, so the NoC header meets only a 32-way select before the register.
  // A waiting flit therefore follows the enables two cycles late, and the two cycles
  // after a write to them are held off (settle) for that reason.
  typedef struct packed {
    logic             data;                       // data flit with a plane
    logic             ctrl;                       // configuration or statistics packet
    logic             bad;                        // decode discard
    logic [PORTS-1:0] plane;
  } decode_t;

  decode_t decoded [2];
  decode_t arriving;
  decode_t waiting [2];

  function automatic logic [PORTS-1:0] plane_of(input logic [DEST_BITS-1:0] dest,
                                                input logic [PORTS-1:0] enable);
    logic [2:0] count;
    logic [1:0] index;
    logic [2:0] seen;
    logic [PORTS-1:0] result;
    count = 3'(enable[0]) + 3'(enable[1]) + 3'(enable[2]) + 3'(enable[3]);
    case (count)
      3'd2:    index = {1'b0, dest[0]};
      3'd3:    index = 2'(dest % 5'd3);
      3'd4:    index = dest[1:0];
      default: index = 2'd0;
    endcase
    seen = '0;
    result = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (enable[p]) begin
        if (seen == {1'b0, index}) begin
          result[p] = 1'b1;
        end
        seen = seen + 3'd1;
      end
    end
    return result;
  endfunction

  // Destination table, one entry per destination number; those at DESTS and above
  // stay 0 and so discard.
  localparam int TABLE = 2 ** DEST_BITS;

  logic [PORTS-1:0] table_plane [TABLE];
  logic [TABLE-1:0] table_ok;                     // enabled and some plane enabled

  always_ff @(posedge clk) begin
    for (int d = 0; d < TABLE; d++) begin
      if (d < DESTS) begin
        table_plane[d] <= plane_of(DEST_BITS'(d), plane_enable);
        table_ok[d] <= dest_enable[d] && |plane_enable;
      end else begin
        table_plane[d] <= '0;
        table_ok[d] <= 1'b0;
      end
    end
  end

  function automatic decode_t decode(input logic [1:0] kind,
                                     input logic ok,
                                     input logic [PORTS-1:0] plane);
    decode_t result;
    result.plane = plane;
    result.data = kind == KIND_DATA && ok;
    result.ctrl = kind == KIND_CONFIG || kind == KIND_STAT;
    result.bad = !result.data && !result.ctrl;
    return result;
  endfunction

  assign arriving = decode(noc_header[63:62], table_ok[noc_header[DEST_BITS-1:0]],
                           table_plane[noc_header[DEST_BITS-1:0]]);
  assign waiting[0] = decode(header[0][63:62], table_ok[header[0][DEST_BITS-1:0]],
                             table_plane[header[0][DEST_BITS-1:0]]);
  assign waiting[1] = decode(header[1][63:62], table_ok[header[1][DEST_BITS-1:0]],
                             table_plane[header[1][DEST_BITS-1:0]]);

  logic [1:0]       is_data;
  logic [1:0]       is_bad;
  logic [1:0]       is_ctrl;
  logic [PORTS-1:0] plane [2];

  for (genvar s = 0; s < 2; s++) begin : g_decode
    assign is_data[s] = decoded[s].data && !settle;
    assign is_ctrl[s] = decoded[s].ctrl;
    assign is_bad[s] = decoded[s].bad && !settle;
    assign plane[s] = decoded[s].plane;
  end

  // ELIGIBILITY
  // A younger entry may pass only a data flit for another plane, so a flit never
  // passes a configuration packet that may change its own decode.
  logic head;
  logic young;
  logic head_data;
  logic young_data;

  assign head = (&valid) ? older : valid[1];
  assign young = !head;
  assign head_data = valid[head] && is_data[head];
  assign young_data = &valid && head_data && is_data[young] && plane[young] != plane[head];

  assign want_head = head_data ? plane[head] : '0;
  assign want = want_head | (young_data ? plane[young] : '0);

  assign ctrl_valid = valid[head] && is_ctrl[head];
  assign ctrl_header = header[head];

  // REMOVAL
  // One entry leaves per cycle: a decode discard or a control packet at the head,
  // a flit that a plane takes, or else a flit for a plane past its stall bound.
  logic       taken;
  logic       take_slot;
  logic       head_drop;
  logic       young_drop;
  logic [1:0] remove;

  assign taken = |take;
  assign take_slot = |(take & want_head) ? head : young;
  assign decode_discard = valid[head] && is_bad[head];
  assign head_drop = !taken && !decode_discard && !ctrl_take && head_data && |(drop & plane[head]);
  assign young_drop = !taken && !decode_discard && !ctrl_take && !head_drop && young_data
                      && |(drop & plane[young]);
  assign stall_discard = head_drop ? plane[head] : (young_drop ? plane[young] : '0);

  always_comb begin
    remove = '0;
    if (taken) begin
      remove[take_slot] = 1'b1;
    end
    if (decode_discard || ctrl_take || head_drop) begin
      remove[head] = 1'b1;
    end
    if (young_drop) begin
      remove[young] = 1'b1;
    end
  end

  // INSERTION
  // Ready promises a free entry, so the new flit goes to an entry free before removal.
  // That entry loads the bus in every ready cycle, which keeps noc_valid off the
  // wide write enable. Only its valid bit waits for noc_valid.
  logic       accept;
  logic       insert_slot;
  logic [1:0] load;
  logic [1:0] insert;
  logic [1:0] valid_next;

  assign accept = noc_valid && noc_ready;
  assign insert_slot = valid[0];
  assign load = noc_ready ? (insert_slot ? 2'b10 : 2'b01) : 2'b00;
  assign insert = accept ? load : 2'b00;
  assign valid_next = (valid & ~remove) | insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      older <= 1'b0;
      noc_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      if (accept) begin
        older <= !insert_slot;
      end
      noc_ready <= !hold && !(&valid_next);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load[s]) begin
        header[s] <= noc_header;
        data[s] <= noc_data;
      end
    end

    always_ff @(posedge clk) begin
      decoded[s] <= load[s] ? arriving : waiting[s];
    end
  end

  // SEND REGISTER
  always_ff @(posedge clk) begin
    if (taken) begin
      send_dest <= header[take_slot][DEST_BITS-1:0];
      send_class <= header[take_slot][6:5];
      send_last <= header[take_slot][7];
      send_tag <= header[take_slot][31:16];
      send_data <= data[take_slot];
    end
  end

endmodule
