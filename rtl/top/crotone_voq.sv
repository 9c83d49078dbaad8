// Crotone-VOQ top: NoC ingress, plane crossbar, configuration and statistics over four port partitions.
module crotone_voq
  import voq_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // NOC CHANNEL 0
  input  logic         noc0_valid,
  output logic         noc0_ready,
  input  logic [63:0]  noc0_header,
  input  logic [511:0] noc0_data,

  // NOC CHANNEL 1
  input  logic         noc1_valid,
  output logic         noc1_ready,
  input  logic [63:0]  noc1_header,
  input  logic [511:0] noc1_data,

  // NOC CHANNEL 2
  input  logic         noc2_valid,
  output logic         noc2_ready,
  input  logic [63:0]  noc2_header,
  input  logic [511:0] noc2_data,

  // NOC CHANNEL 3
  input  logic         noc3_valid,
  output logic         noc3_ready,
  input  logic [63:0]  noc3_header,
  input  logic [511:0] noc3_data,

  // STATISTICS ANSWERS
  output logic         noc_rsp_valid,
  output logic [15:0]  noc_rsp_tag,
  output logic [63:0]  noc_rsp_data,

  // MAC PORT 0
  output logic         mac0_valid,
  input  logic         mac0_ready,
  output logic [511:0] mac0_data,
  output logic [4:0]   mac0_dest,
  output logic [1:0]   mac0_class,
  output logic         mac0_last,
  output logic [15:0]  mac0_tag,
  output logic [11:0]  mac0_seq,

  // MAC PORT 1
  output logic         mac1_valid,
  input  logic         mac1_ready,
  output logic [511:0] mac1_data,
  output logic [4:0]   mac1_dest,
  output logic [1:0]   mac1_class,
  output logic         mac1_last,
  output logic [15:0]  mac1_tag,
  output logic [11:0]  mac1_seq,

  // MAC PORT 2
  output logic         mac2_valid,
  input  logic         mac2_ready,
  output logic [511:0] mac2_data,
  output logic [4:0]   mac2_dest,
  output logic [1:0]   mac2_class,
  output logic         mac2_last,
  output logic [15:0]  mac2_tag,
  output logic [11:0]  mac2_seq,

  // MAC PORT 3
  output logic         mac3_valid,
  input  logic         mac3_ready,
  output logic [511:0] mac3_data,
  output logic [4:0]   mac3_dest,
  output logic [1:0]   mac3_class,
  output logic         mac3_last,
  output logic [15:0]  mac3_tag,
  output logic [11:0]  mac3_seq,

  // LINK PORT 0
  input  logic         lnk0_valid,
  input  logic [63:0]  lnk0_data,

  // LINK PORT 1
  input  logic         lnk1_valid,
  input  logic [63:0]  lnk1_data,

  // LINK PORT 2
  input  logic         lnk2_valid,
  input  logic [63:0]  lnk2_data,

  // LINK PORT 3
  input  logic         lnk3_valid,
  input  logic [63:0]  lnk3_data
);

  // RESETS
  // The raw reset feeds one synchronizer beside each channel's pins and one at the
  // east end for the statistics answers. Their outputs assert with the raw reset and
  // gate only the handshake ports. The logic resets from a plain register behind each
  // synchronizer, so no path from rst_core_n runs past that register. The
  // synchronizer's own bypass is tied off and replaced by reset_bypass, which
  // synthesis keeps as a separate mux so that case analysis on scan_mode cuts it.
  logic [CHANNELS-1:0] channel_sync_n;
  logic [CHANNELS-1:0] channel_rst_n;             // gates nocI_ready
  logic                east_sync_n;
  logic                east_rst_n;                // gates noc_rsp_valid

  for (genvar c = 0; c < CHANNELS; c++) begin : g_reset
    reset_sync u_sync (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .scan_mode  (1'b0),
      .rst_sync_n (channel_sync_n[c])
    );

    reset_bypass u_bypass (
      .rst_n      (rst_core_n),
      .rst_sync_n (channel_sync_n[c]),
      .scan_mode  (scan_mode),
      .rst_out_n  (channel_rst_n[c])
    );
  end

  reset_sync u_east_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (east_sync_n)
  );

  reset_bypass u_east_bypass (
    .rst_n      (rst_core_n),
    .rst_sync_n (east_sync_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (east_rst_n)
  );

  // Logic resets, one register stage after the synchronizers
  logic [CHANNELS-1:0] ingress_rst_n;
  logic                xbar_rst_n;
  logic                cfg_rst_n;
  logic                stat_rst_n;

  always_ff @(posedge clk_core) begin
    ingress_rst_n <= channel_rst_n;
    xbar_rst_n <= channel_rst_n[1];
    cfg_rst_n <= east_rst_n;
    stat_rst_n <= east_rst_n;
  end

  // CHANNEL BUSES
  logic                  noc_valid [CHANNELS];
  logic                  noc_ready [CHANNELS];
  logic [63:0]           noc_header [CHANNELS];
  logic [FLIT_BITS-1:0]  noc_data [CHANNELS];

  assign noc_valid[0] = noc0_valid;
  assign noc_header[0] = noc0_header;
  assign noc_data[0] = noc0_data;
  assign noc_valid[1] = noc1_valid;
  assign noc_header[1] = noc1_header;
  assign noc_data[1] = noc1_data;
  assign noc_valid[2] = noc2_valid;
  assign noc_header[2] = noc2_header;
  assign noc_data[2] = noc2_data;
  assign noc_valid[3] = noc3_valid;
  assign noc_header[3] = noc3_header;
  assign noc_data[3] = noc3_data;

  // Ready leaves the register through the synchronizer's asynchronous assertion,
  // so no transfer is taken between a reset's assertion and the next edge. It is
  // also held low while the chains shift.
  assign noc0_ready = noc_ready[0] & channel_rst_n[0] & !scan_en;
  assign noc1_ready = noc_ready[1] & channel_rst_n[1] & !scan_en;
  assign noc2_ready = noc_ready[2] & channel_rst_n[2] & !scan_en;
  assign noc3_ready = noc_ready[3] & channel_rst_n[3] & !scan_en;

  // INGRESS
  logic                  sweeping;
  logic [PORTS-1:0]      plane_enable;
  logic [15:0]           stall_bound;
  logic [DESTS-1:0]      dest_enable;
  logic                  settle;
  logic [PORTS-1:0]      want [CHANNELS];
  logic [PORTS-1:0]      want_head [CHANNELS];
  logic [PORTS-1:0]      take [CHANNELS];
  logic [PORTS-1:0]      drop;
  logic [DEST_BITS-1:0]  send_dest [CHANNELS];
  logic [CLASS_BITS-1:0] send_class [CHANNELS];
  logic                  send_last [CHANNELS];
  logic [TAG_BITS-1:0]   send_tag [CHANNELS];
  logic [FLIT_BITS-1:0]  send_data [CHANNELS];
  logic [CHANNELS-1:0]   ctrl_valid;
  logic [63:0]           ctrl_header [CHANNELS];
  logic [CHANNELS-1:0]   ctrl_take;
  logic [CHANNELS-1:0]   decode_discard;
  logic [PORTS-1:0]      stall_discard [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    noc_ingress u_ingress (
      .clk            (clk_core),
      .rst_n          (ingress_rst_n[c]),
      .hold           (sweeping),
      .noc_valid      (noc_valid[c]),
      .noc_ready      (noc_ready[c]),
      .noc_header     (noc_header[c]),
      .noc_data       (noc_data[c]),
      .plane_enable   (plane_enable),
      .dest_enable    (dest_enable),
      .settle         (settle),
      .want           (want[c]),
      .want_head      (want_head[c]),
      .take           (take[c]),
      .drop           (drop),
      .send_dest      (send_dest[c]),
      .send_class     (send_class[c]),
      .send_last      (send_last[c]),
      .send_tag       (send_tag[c]),
      .send_data      (send_data[c]),
      .ctrl_valid     (ctrl_valid[c]),
      .ctrl_header    (ctrl_header[c]),
      .ctrl_take      (ctrl_take[c]),
      .decode_discard (decode_discard[c]),
      .stall_discard  (stall_discard[c])
    );
  end

  // CROSSBAR
  logic                  ing_valid [PORTS];
  logic [FLIT_BITS-1:0]  ing_data [PORTS];
  logic [DEST_BITS-1:0]  ing_dest [PORTS];
  logic [CLASS_BITS-1:0] ing_class [PORTS];
  logic                  ing_last [PORTS];
  logic [TAG_BITS-1:0]   ing_tag [PORTS];
  logic                  ing_credit [PORTS];

  plane_xbar u_xbar (
    .clk         (clk_core),
    .rst_n       (xbar_rst_n),
    .want        (want),
    .want_head   (want_head),
    .take        (take),
    .drop        (drop),
    .send_dest   (send_dest),
    .send_class  (send_class),
    .send_last   (send_last),
    .send_tag    (send_tag),
    .send_data   (send_data),
    .stall_bound (stall_bound),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_dest    (ing_dest),
    .ing_class   (ing_class),
    .ing_last    (ing_last),
    .ing_tag     (ing_tag),
    .ing_credit  (ing_credit)
  );

  // CONFIGURATION
  logic [PORTS-1:0]            cfg_ready;
  logic [PORTS-1:0]            cfg_valid;
  logic [CONFIG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]                 cfg_data;
  logic [PORTS-1:0]            cfg_skip;
  logic                        query_valid;
  logic [1:0]                  query_port;
  logic [CONFIG_ADDR_BITS-1:0] query_addr;
  logic [TAG_BITS-1:0]         query_tag;

  cfg_unit u_cfg (
    .clk          (clk_core),
    .rst_n        (cfg_rst_n),
    .ctrl_valid   (ctrl_valid),
    .ctrl_header  (ctrl_header),
    .ctrl_take    (ctrl_take),
    .plane_enable (plane_enable),
    .stall_bound  (stall_bound),
    .dest_enable  (dest_enable),
    .settle       (settle),
    .cfg_ready    (cfg_ready),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_skip     (cfg_skip),
    .query_valid  (query_valid),
    .query_port   (query_port),
    .query_addr   (query_addr),
    .query_tag    (query_tag)
  );

  // STATISTICS
  logic                    stat_valid [PORTS];
  logic [QUEUE_BITS-1:0]   stat_queue [PORTS];
  logic [COUNTER_BITS-1:0] stat_flush_count [PORTS];
  logic [COUNTER_BITS-1:0] stat_cap_count [PORTS];
  logic [COUNTER_BITS-1:0] stat_clamp_count [PORTS];
  logic [COUNTER_BITS-1:0] stat_ack_count [PORTS];
  logic                    rsp_valid;

  stat_unit u_stat (
    .clk              (clk_core),
    .rst_n            (stat_rst_n),
    .sweeping         (sweeping),
    .stat_valid       (stat_valid),
    .stat_queue       (stat_queue),
    .stat_flush_count (stat_flush_count),
    .stat_cap_count   (stat_cap_count),
    .stat_clamp_count (stat_clamp_count),
    .stat_ack_count   (stat_ack_count),
    .decode_discard   (decode_discard),
    .stall_discard    (stall_discard),
    .query_valid      (query_valid),
    .query_port       (query_port),
    .query_addr       (query_addr),
    .query_tag        (query_tag),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (noc_rsp_tag),
    .rsp_data         (noc_rsp_data)
  );

  assign noc_rsp_valid = rsp_valid & east_rst_n & !scan_en;

  // SCAN
  // The top's own chains 0 to 3 are stitched after placement.
  logic [3:0] unused_scan;

  assign unused_scan = scan_in[3:0];
  assign scan_out[3:0] = '0;

  // PARTITIONS
  voq_port u_port0 (
    .ing_valid        (ing_valid[0]),
    .ing_data         (ing_data[0]),
    .ing_dest         (ing_dest[0]),
    .ing_class        (ing_class[0]),
    .ing_last         (ing_last[0]),
    .ing_tag          (ing_tag[0]),
    .ing_credit       (ing_credit[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready[0]),
    .cfg_skip         (cfg_skip[0]),
    .stat_valid       (stat_valid[0]),
    .stat_queue       (stat_queue[0]),
    .stat_flush_count (stat_flush_count[0]),
    .stat_cap_count   (stat_cap_count[0]),
    .stat_clamp_count (stat_clamp_count[0]),
    .stat_ack_count   (stat_ack_count[0]),
    .mac_valid        (mac0_valid),
    .mac_ready        (mac0_ready),
    .mac_data         (mac0_data),
    .mac_dest         (mac0_dest),
    .mac_class        (mac0_class),
    .mac_last         (mac0_last),
    .mac_tag          (mac0_tag),
    .mac_seq          (mac0_seq),
    .lnk_valid        (lnk0_valid),
    .lnk_data         (lnk0_data),
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:4]),
    .scan_out         (scan_out[11:4])
  );

  voq_port u_port1 (
    .ing_valid        (ing_valid[1]),
    .ing_data         (ing_data[1]),
    .ing_dest         (ing_dest[1]),
    .ing_class        (ing_class[1]),
    .ing_last         (ing_last[1]),
    .ing_tag          (ing_tag[1]),
    .ing_credit       (ing_credit[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready[1]),
    .cfg_skip         (cfg_skip[1]),
    .stat_valid       (stat_valid[1]),
    .stat_queue       (stat_queue[1]),
    .stat_flush_count (stat_flush_count[1]),
    .stat_cap_count   (stat_cap_count[1]),
    .stat_clamp_count (stat_clamp_count[1]),
    .stat_ack_count   (stat_ack_count[1]),
    .mac_valid        (mac1_valid),
    .mac_ready        (mac1_ready),
    .mac_data         (mac1_data),
    .mac_dest         (mac1_dest),
    .mac_class        (mac1_class),
    .mac_last         (mac1_last),
    .mac_tag          (mac1_tag),
    .mac_seq          (mac1_seq),
    .lnk_valid        (lnk1_valid),
    .lnk_data         (lnk1_data),
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:12]),
    .scan_out         (scan_out[19:12])
  );

  voq_port u_port2 (
    .ing_valid        (ing_valid[2]),
    .ing_data         (ing_data[2]),
    .ing_dest         (ing_dest[2]),
    .ing_class        (ing_class[2]),
    .ing_last         (ing_last[2]),
    .ing_tag          (ing_tag[2]),
    .ing_credit       (ing_credit[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready[2]),
    .cfg_skip         (cfg_skip[2]),
    .stat_valid       (stat_valid[2]),
    .stat_queue       (stat_queue[2]),
    .stat_flush_count (stat_flush_count[2]),
    .stat_cap_count   (stat_cap_count[2]),
    .stat_clamp_count (stat_clamp_count[2]),
    .stat_ack_count   (stat_ack_count[2]),
    .mac_valid        (mac2_valid),
    .mac_ready        (mac2_ready),
    .mac_data         (mac2_data),
    .mac_dest         (mac2_dest),
    .mac_class        (mac2_class),
    .mac_last         (mac2_last),
    .mac_tag          (mac2_tag),
    .mac_seq          (mac2_seq),
    .lnk_valid        (lnk2_valid),
    .lnk_data         (lnk2_data),
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:20]),
    .scan_out         (scan_out[27:20])
  );

  voq_port u_port3 (
    .ing_valid        (ing_valid[3]),
    .ing_data         (ing_data[3]),
    .ing_dest         (ing_dest[3]),
    .ing_class        (ing_class[3]),
    .ing_last         (ing_last[3]),
    .ing_tag          (ing_tag[3]),
    .ing_credit       (ing_credit[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready[3]),
    .cfg_skip         (cfg_skip[3]),
    .stat_valid       (stat_valid[3]),
    .stat_queue       (stat_queue[3]),
    .stat_flush_count (stat_flush_count[3]),
    .stat_cap_count   (stat_cap_count[3]),
    .stat_clamp_count (stat_clamp_count[3]),
    .stat_ack_count   (stat_ack_count[3]),
    .mac_valid        (mac3_valid),
    .mac_ready        (mac3_ready),
    .mac_data         (mac3_data),
    .mac_dest         (mac3_dest),
    .mac_class        (mac3_class),
    .mac_last         (mac3_last),
    .mac_tag          (mac3_tag),
    .mac_seq          (mac3_seq),
    .lnk_valid        (lnk3_valid),
    .lnk_data         (lnk3_data),
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[35:28]),
    .scan_out         (scan_out[35:28])
  );

endmodule
