// Four-state reset check: no control output of either level is unknown after both resets.
`timescale 1ns / 1fs

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8695;
  localparam real LINK_PERIOD = 1.1034;
  localparam real LINK_START = 0.217313;
  localparam int RESET_LINK_CYCLES = 16;
  localparam int RUN_CYCLES = 600;
  localparam int FLITS_PER_PORT = 6;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic released = 1'b0;

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(LINK_START);
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  // Both resets from time 0, released together at the minimum length.
  initial begin
    repeat (RESET_LINK_CYCLES) @(posedge clk_link);
    #(0.1);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    released = 1'b1;
  end

  // DUT
  logic [3:0]         noc_valid = '0;
  logic [3:0][63:0]   noc_header = '0;
  logic [3:0][511:0]  noc_data = '0;
  logic [3:0]         mac_ready = '1;
  logic [3:0]         lnk_valid = '0;
  logic [3:0][63:0]   lnk_data = '0;
  wire  [3:0]         noc_ready;
  wire                noc_rsp_valid;
  wire  [15:0]        noc_rsp_tag;
  wire  [63:0]        noc_rsp_data;
  wire  [3:0]         mac_valid;
  wire  [3:0][511:0]  mac_data;
  wire  [3:0][4:0]    mac_dest;
  wire  [3:0][1:0]    mac_class;
  wire  [3:0]         mac_last;
  wire  [3:0][15:0]   mac_tag;
  wire  [3:0][11:0]   mac_seq;
  wire  [35:0]        scan_out;

  crotone_voq dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .noc0_valid    (noc_valid[0]),
    .noc0_ready    (noc_ready[0]),
    .noc0_header   (noc_header[0]),
    .noc0_data     (noc_data[0]),
    .noc1_valid    (noc_valid[1]),
    .noc1_ready    (noc_ready[1]),
    .noc1_header   (noc_header[1]),
    .noc1_data     (noc_data[1]),
    .noc2_valid    (noc_valid[2]),
    .noc2_ready    (noc_ready[2]),
    .noc2_header   (noc_header[2]),
    .noc2_data     (noc_data[2]),
    .noc3_valid    (noc_valid[3]),
    .noc3_ready    (noc_ready[3]),
    .noc3_header   (noc_header[3]),
    .noc3_data     (noc_data[3]),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_tag   (noc_rsp_tag),
    .noc_rsp_data  (noc_rsp_data),
    .mac0_valid    (mac_valid[0]),
    .mac0_ready    (mac_ready[0]),
    .mac0_data     (mac_data[0]),
    .mac0_dest     (mac_dest[0]),
    .mac0_class    (mac_class[0]),
    .mac0_last     (mac_last[0]),
    .mac0_tag      (mac_tag[0]),
    .mac0_seq      (mac_seq[0]),
    .mac1_valid    (mac_valid[1]),
    .mac1_ready    (mac_ready[1]),
    .mac1_data     (mac_data[1]),
    .mac1_dest     (mac_dest[1]),
    .mac1_class    (mac_class[1]),
    .mac1_last     (mac_last[1]),
    .mac1_tag      (mac_tag[1]),
    .mac1_seq      (mac_seq[1]),
    .mac2_valid    (mac_valid[2]),
    .mac2_ready    (mac_ready[2]),
    .mac2_data     (mac_data[2]),
    .mac2_dest     (mac_dest[2]),
    .mac2_class    (mac_class[2]),
    .mac2_last     (mac_last[2]),
    .mac2_tag      (mac_tag[2]),
    .mac2_seq      (mac_seq[2]),
    .mac3_valid    (mac_valid[3]),
    .mac3_ready    (mac_ready[3]),
    .mac3_data     (mac_data[3]),
    .mac3_dest     (mac_dest[3]),
    .mac3_class    (mac_class[3]),
    .mac3_last     (mac_last[3]),
    .mac3_tag      (mac_tag[3]),
    .mac3_seq      (mac_seq[3]),
    .lnk0_valid    (lnk_valid[0]),
    .lnk0_data     (lnk_data[0]),
    .lnk1_valid    (lnk_valid[1]),
    .lnk1_data     (lnk_data[1]),
    .lnk2_valid    (lnk_valid[2]),
    .lnk2_data     (lnk_data[2]),
    .lnk3_valid    (lnk_valid[3]),
    .lnk3_data     (lnk_data[3])
  );

  // PARTITION BOUNDARY
  // The handshake signals between the top and each partition, read at the instances' ports.
  wire [3:0] ing_valid = {dut.u_port3.ing_valid, dut.u_port2.ing_valid, dut.u_port1.ing_valid,
                          dut.u_port0.ing_valid};
  wire [3:0] ing_credit = {dut.u_port3.ing_credit, dut.u_port2.ing_credit, dut.u_port1.ing_credit,
                           dut.u_port0.ing_credit};
  wire [3:0] cfg_valid = {dut.u_port3.cfg_valid, dut.u_port2.cfg_valid, dut.u_port1.cfg_valid,
                          dut.u_port0.cfg_valid};
  wire [3:0] cfg_ready = {dut.u_port3.cfg_ready, dut.u_port2.cfg_ready, dut.u_port1.cfg_ready,
                          dut.u_port0.cfg_ready};
  wire [3:0] cfg_skip = {dut.u_port3.cfg_skip, dut.u_port2.cfg_skip, dut.u_port1.cfg_skip,
                         dut.u_port0.cfg_skip};
  wire [3:0] stat_valid = {dut.u_port3.stat_valid, dut.u_port2.stat_valid, dut.u_port1.stat_valid,
                           dut.u_port0.stat_valid};
  wire [3:0][8:0] ing_side = {{dut.u_port3.ing_dest, dut.u_port3.ing_class, dut.u_port3.ing_last},
                              {dut.u_port2.ing_dest, dut.u_port2.ing_class, dut.u_port2.ing_last},
                              {dut.u_port1.ing_dest, dut.u_port1.ing_class, dut.u_port1.ing_last},
                              {dut.u_port0.ing_dest, dut.u_port0.ing_class, dut.u_port0.ing_last}};
  wire [3:0][41:0] cfg_word = {{dut.u_port3.cfg_addr, dut.u_port3.cfg_data},
                               {dut.u_port2.cfg_addr, dut.u_port2.cfg_data},
                               {dut.u_port1.cfg_addr, dut.u_port1.cfg_data},
                               {dut.u_port0.cfg_addr, dut.u_port0.cfg_data}};
  wire [3:0][6:0] stat_queue = {dut.u_port3.stat_queue, dut.u_port2.stat_queue, dut.u_port1.stat_queue,
                                dut.u_port0.stat_queue};
  wire [3:0][63:0] stat_counts = {
    {dut.u_port3.stat_flush_count, dut.u_port3.stat_cap_count, dut.u_port3.stat_clamp_count,
     dut.u_port3.stat_ack_count},
    {dut.u_port2.stat_flush_count, dut.u_port2.stat_cap_count, dut.u_port2.stat_clamp_count,
     dut.u_port2.stat_ack_count},
    {dut.u_port1.stat_flush_count, dut.u_port1.stat_cap_count, dut.u_port1.stat_clamp_count,
     dut.u_port1.stat_ack_count},
    {dut.u_port0.stat_flush_count, dut.u_port0.stat_cap_count, dut.u_port0.stat_clamp_count,
     dut.u_port0.stat_ack_count}};

  // CHECKS
  // Sampled at each falling edge of clk_core. Before release only the ports that the
  // interface holds low in core reset are checked; from the first falling edge after
  // release every control output must be 0 or 1, and each sideband while its valid is high.
  int unknown_count = 0;
  int sample_count = 0;
  int sideband_samples = 0;
  int reset_samples = 0;
  int idle_unknown_samples = 0;
  int flits_seen [4] = '{0, 0, 0, 0};
  int answers_seen = 0;

  function automatic void unknown(string name, logic [511:0] value, int width);
    string bits;
    unknown_count++;
    bits = "";
    for (int i = (width > 64 ? 63 : width - 1); i >= 0; i--) begin
      bits = {bits, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    end
    if (unknown_count <= 40) begin
      $display("XCHECK FAIL %s unknown (%0d bits, low bits %s) at %0.3f ns", name, width, bits, $realtime);
    end
  endfunction

  function automatic bit known(logic [511:0] value);
    return !$isunknown(value);
  endfunction

  always @(negedge clk_core) begin
    if (!released) begin
      reset_samples++;
      if (noc_ready !== 4'b0) unknown("noc*_ready in reset (must be 0)", 512'(noc_ready), 4);
      if (mac_valid !== 4'b0) unknown("mac*_valid in reset (must be 0)", 512'(mac_valid), 4);
      if (noc_rsp_valid !== 1'b0) unknown("noc_rsp_valid in reset (must be 0)", 512'(noc_rsp_valid), 1);
    end else begin
      sample_count++;
      // Handshakes of the top
      if (!known(512'(noc_ready))) unknown("noc*_ready", 512'(noc_ready), 4);
      if (!known(512'(noc_rsp_valid))) unknown("noc_rsp_valid", 512'(noc_rsp_valid), 1);
      if (!known(512'(mac_valid))) unknown("mac*_valid", 512'(mac_valid), 4);
      // Handshakes at the partitions' boundary
      if (!known(512'(ing_valid))) unknown("u_port*.ing_valid", 512'(ing_valid), 4);
      if (!known(512'(ing_credit))) unknown("u_port*.ing_credit", 512'(ing_credit), 4);
      if (!known(512'(cfg_valid))) unknown("u_port*.cfg_valid", 512'(cfg_valid), 4);
      if (!known(512'(cfg_ready))) unknown("u_port*.cfg_ready", 512'(cfg_ready), 4);
      if (!known(512'(cfg_skip))) unknown("u_port*.cfg_skip", 512'(cfg_skip), 4);
      if (!known(512'(stat_valid))) unknown("u_port*.stat_valid", 512'(stat_valid), 4);
      if (!known(512'(stat_counts))) unknown("u_port*.stat_*_count", 512'(stat_counts), 256);
      // Sideband while its valid is high
      for (int p = 0; p < 4; p++) begin
        if (mac_valid[p] === 1'b1) begin
          sideband_samples++;
          flits_seen[p]++;
          if (!known(512'({mac_dest[p], mac_class[p], mac_last[p], mac_tag[p], mac_seq[p]}))) begin
            unknown($sformatf("mac%0d dest, class, last, tag or seq with valid", p),
                    512'({mac_dest[p], mac_class[p], mac_last[p], mac_tag[p], mac_seq[p]}), 36);
          end
          if (!known(mac_data[p])) unknown($sformatf("mac%0d_data with valid", p), mac_data[p], 512);
        end else if (!known(512'({mac_dest[p], mac_class[p], mac_last[p]}))) begin
          idle_unknown_samples++;
        end
        if (ing_valid[p] === 1'b1 && !known(512'(ing_side[p]))) begin
          unknown($sformatf("u_port%0d ing dest, class or last with valid", p), 512'(ing_side[p]), 8);
        end
        if (cfg_valid[p] === 1'b1 && !known(512'(cfg_word[p]))) begin
          unknown($sformatf("u_port%0d cfg_addr or cfg_data with valid", p), 512'(cfg_word[p]), 42);
        end
        if (stat_valid[p] === 1'b1 && !known(512'(stat_queue[p]))) begin
          unknown($sformatf("u_port%0d stat_queue with valid", p), 512'(stat_queue[p]), 7);
        end
      end
      if (noc_rsp_valid === 1'b1) begin
        sideband_samples++;
        answers_seen++;
        if (!known(512'({noc_rsp_tag, noc_rsp_data}))) begin
          unknown("noc_rsp_tag or noc_rsp_data with valid", 512'({noc_rsp_tag, noc_rsp_data}), 80);
        end
      end
    end
  end

  // NOC DRIVERS
  // Each channel holds a queue of headers. A transfer is seen at the falling edge before
  // the rising edge that takes it, and the next packet is driven 0.1 ns after that edge.
  logic [63:0] queue [4][$];
  logic [3:0] taking;

  function automatic logic [63:0] data_header(int dest, int cls, bit last, int tag);
    return {2'b00, 30'd0, 16'(tag), 8'd0, last, 2'(cls), 5'(dest)};
  endfunction

  function automatic logic [63:0] config_header(int target, int addr, int value);
    return {2'b01, 3'd0, 3'(target), 14'd0, 10'(addr), 32'(value)};
  endfunction

  function automatic logic [63:0] stat_header(int port, int addr, int tag);
    return {2'b10, 4'd0, 2'(port), 14'd0, 10'(addr), 16'd0, 16'(tag)};
  endfunction

  always @(negedge clk_core) begin
    taking = noc_valid & noc_ready;
  end

  always @(posedge clk_core) begin
    #(0.1);
    for (int c = 0; c < 4; c++) begin
      if (taking[c] === 1'b1) void'(queue[c].pop_front());
      noc_valid[c] = queue[c].size() > 0;
      noc_header[c] = queue[c].size() > 0 ? queue[c][0] : 64'd0;
      noc_data[c] = {8{noc_header[c] ^ 64'h0123_4567_89ab_cdef}};
    end
    taking = '0;
  end

  // LINK DRIVERS
  // One credit return per port once the configuration is in, then idle.
  logic [3:0] credit_due = '0;

  always @(posedge clk_link) begin
    #(0.1);
    for (int p = 0; p < 4; p++) begin
      lnk_valid[p] = credit_due[p];
      lnk_data[p] = credit_due[p] ? {2'b01, 46'd0, 8'd1, 1'b0, 2'd0, 5'(p)} : 64'd0;
      credit_due[p] = 1'b0;
    end
  end

  // STIMULUS
  // After the statistics sweep every port gets destination p (its plane with all planes
  // enabled), a window and a credit limit, then data flits and a statistics read.
  initial begin
    wait (released);
    wait (noc_ready === 4'hf);
    for (int p = 0; p < 4; p++) begin
      queue[p].push_back(config_header(4, 'h0A0 + p, 1));
      queue[p].push_back(config_header(p, 'h080 + p, 64));
      queue[p].push_back(config_header(p, 'h000 + p * 4, 16));
    end
    repeat (60) @(posedge clk_core);
    credit_due = '1;
    for (int p = 0; p < 4; p++) begin
      for (int f = 0; f < FLITS_PER_PORT; f++) begin
        queue[p].push_back(data_header(p, 0, f == FLITS_PER_PORT - 1, 16 * p + f));
      end
    end
    repeat (80) @(posedge clk_core);
    queue[0].push_back(stat_header(0, 0, 16'h5a5a));
    queue[1].push_back(stat_header(1, 'h204, 16'h5a5b));
  end

  // VERDICT
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("XCHECK samples %0d in reset, %0d after release, %0d with a valid sideband", reset_samples,
             sample_count, sideband_samples);
    $display("XCHECK flits %0d %0d %0d %0d, statistics answers %0d", flits_seen[0], flits_seen[1],
             flits_seen[2], flits_seen[3], answers_seen);
    $display("XCHECK note: %0d samples of mac*_dest, class or last unknown while mac*_valid is low",
             idle_unknown_samples);
    if (flits_seen[0] == 0 || flits_seen[1] == 0 || flits_seen[2] == 0 || flits_seen[3] == 0
        || answers_seen != 2) begin
      $display("XCHECK FAIL the stimulus did not reach every MAC port and both answers");
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
