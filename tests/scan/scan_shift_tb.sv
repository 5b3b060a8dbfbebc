module scan_shift_tb;

  localparam int TOP = `SCAN_TOP;
  localparam int CHAINS = TOP ? 42 : 8;
  localparam int EXTRA = 64;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              aclk;
  logic              scan_clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs, random throughout the shift
  logic [7:0]        desc_valid;
  logic [511:0]      desc_data;
  logic              drain_valid;
  logic [5:0]        drain_queue;
  logic              s_axi_awvalid;
  logic [15:0]       s_axi_awaddr;
  logic [2:0]        s_axi_awprot;
  logic              s_axi_wvalid;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_bready;
  logic              s_axi_arvalid;
  logic [15:0]       s_axi_araddr;
  logic [2:0]        s_axi_arprot;
  logic              s_axi_rready;
  logic              bcast_valid;
  logic              bcast_kind;
  logic [5:0]        bcast_queue;
  logic [15:0]       bcast_value;
  bit                shifting;

  int lengths [CHAINS];
  int phases [CHAINS];
  bit pattern [CHAINS][1024];
  int counts [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];

  if (TOP) begin : g_top
    fqa_top dut (
      .clk           (clk),
      .aclk          (aclk),
      .rst_n         (rst_n),
      .axi_rst_n     (rst_n),
      .desc_valid    (desc_valid),
      .desc_ready    (),
      .desc_data     (desc_data),
      .dec_valid     (),
      .dec_data      (),
      .drain_valid   (drain_valid),
      .drain_ready   (),
      .drain_queue   (drain_queue),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awprot  (s_axi_awprot),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_bvalid  (),
      .s_axi_bready  (s_axi_bready),
      .s_axi_bresp   (),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arprot  (s_axi_arprot),
      .s_axi_rvalid  (),
      .s_axi_rready  (s_axi_rready),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .scan_clk      (scan_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
`ifdef SCAN_SDF
    // the cells and inner wires of each partition come from a file of their own
    initial begin
      $sdf_annotate("timing.sdf", dut);
      $sdf_annotate("timing_u_pair0.sdf", dut.u_pair0);
      $sdf_annotate("timing_u_pair1.sdf", dut.u_pair1);
      $sdf_annotate("timing_u_pair2.sdf", dut.u_pair2);
      $sdf_annotate("timing_u_pair3.sdf", dut.u_pair3);
    end
`endif
  end else begin : g_pair
    fqa_lane_pair dut (
      .clk         (scan_clk),
      .rst_n       (rst_n),
      .desc_valid  (desc_valid[1:0]),
      .desc_ready  (),
      .desc_data   (desc_data[127:0]),
      .dec_valid   (),
      .dec_data    (),
      .full_drop   (),
      .bcast_valid (bcast_valid),
      .bcast_kind  (bcast_kind),
      .bcast_queue (bcast_queue),
      .bcast_value (bcast_value),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
`ifdef SCAN_SDF
    initial $sdf_annotate("timing.sdf", dut);
`endif
  end

  // chain lengths
  initial begin
    int file;
    int index;
    int length;
    file = $fopen("lengths.txt", "r");
    if (file == 0) begin
      $display("FAIL no lengths.txt");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
    end
    while ($fscanf(file, "%d %d\n", index, length) == 2) begin
      lengths[index] = length;
    end
    $fclose(file);
  end

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 8) clk = !clk;
  end

  initial begin
    aclk = 1'b0;
    forever #(PERIOD / 4) aclk = !aclk;
  end

  // functional inputs
  // no register may sample them with scan_en at 1, so while the chains shift they take a
  // new random value every 1.25 ns, off the scan clock's edges
  task automatic randomize_inputs();
    desc_valid = $urandom;
    for (int word = 0; word < 16; word++) begin
      desc_data[32 * word +: 32] = $urandom;
    end
    drain_valid = $urandom;
    drain_queue = $urandom;
    s_axi_awvalid = $urandom;
    s_axi_awaddr = $urandom;
    s_axi_awprot = $urandom;
    s_axi_wvalid = $urandom;
    s_axi_wdata = $urandom;
    s_axi_wstrb = $urandom;
    s_axi_bready = $urandom;
    s_axi_arvalid = $urandom;
    s_axi_araddr = $urandom;
    s_axi_arprot = $urandom;
    s_axi_rready = $urandom;
    bcast_valid = $urandom;
    bcast_kind = $urandom;
    bcast_queue = $urandom;
    bcast_value = $urandom;
  endtask

  initial begin
    {desc_valid, desc_data, drain_valid, drain_queue} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_arprot, s_axi_rready} = '0;
    {bcast_valid, bcast_kind, bcast_queue, bcast_value} = '0;
    wait (shifting);
    #0.3;
    while (shifting) begin
      randomize_inputs();
      #(PERIOD / 8);
    end
  end

`ifdef SCAN_SDF
  // scan output latency
  // every change of a scan output is timed from the scan clock's last rising edge, which
  // puts chains on p2 and p3 half a period later than their own phase
  realtime last_rise;
  realtime latency_min [CHAINS];
  realtime latency_max [CHAINS];
  int changes [CHAINS];

  always @(posedge scan_clk) last_rise = $realtime;

  // partition clock arrivals
  // every rise of a partition's clock port is timed in the same way, from the scan
  // clock's last rising edge
  if (TOP) begin : g_clock
    wire [3:0] pair_clk = {g_top.dut.u_pair3.clk, g_top.dut.u_pair2.clk, g_top.dut.u_pair1.clk,
                           g_top.dut.u_pair0.clk};

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      realtime arrival_min = 1.0e9;
      realtime arrival_max = 0.0;
      int rises = 0;

      always @(posedge pair_clk[pair]) begin
        if (shifting) begin
          realtime arrival;
          arrival = ($realtime - last_rise) * 1000.0;
          arrival_min = arrival < arrival_min ? arrival : arrival_min;
          arrival_max = arrival > arrival_max ? arrival : arrival_max;
          rises++;
        end
      end

      final $display("clock pair %0d rises %0d min %0.1f max %0.1f ps", pair, rises, arrival_min,
        arrival_max);
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_latency
    initial begin
      latency_min[chain] = 1.0e9;
      latency_max[chain] = 0.0;
      changes[chain] = 0;
    end
    always @(scan_out[chain]) begin
      if (shifting) begin
        realtime latency;
        latency = ($realtime - last_rise) * 1000.0;
        latency_min[chain] = latency < latency_min[chain] ? latency : latency_min[chain];
        latency_max[chain] = latency > latency_max[chain] ? latency : latency_max[chain];
        changes[chain]++;
      end
    end
  end
`endif

  // shift
  // chains on p0 and p1 take and give their bits 5 ns after the scan clock's rising
  // edge, those on p2 and p3 at the rising edge, as the tester does against each phase
  initial begin
    int longest;
    int cycles;
    int failed;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    #(20 * PERIOD);
    rst_n = 1'b1;
    #(4 * PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2 * PERIOD);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      phases[chain] = TOP && chain < 32 ? chain / 8 : 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      counts[chain] = 0;
      if (lengths[chain] <= 0) begin
        $display("FAIL chain %0d has no length", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > 1024) begin
      $display("FAIL a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // progress, flushed so that a long timed run can be followed
      if (cycle % 64 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
      scan_clk = 1'b1;
      step(2);
      #(PERIOD / 2);
      scan_clk = 1'b0;
      step(0);
      #(PERIOD / 2);
    end

    shifting = 1'b0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || unknown[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d length %0d phase %0d: %0d wrong and %0d unknown bits", chain,
          lengths[chain], phases[chain], errors[chain], unknown[chain]);
      end
    end
`ifdef SCAN_SDF
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("latency chain %0d phase %0d changes %0d min %0.1f max %0.1f ps", chain, phases[chain],
        changes[chain], latency_min[chain], latency_max[chain]);
    end
`endif
    if (failed == 0) begin
      $display("PASS %0d chains, %0d bits each checked after their length, functional inputs random", CHAINS, EXTRA);
    end else begin
      $display("FAIL scan shift");
    end
    $finish;
  end

  // the chains whose phase is first or last pair of the four sample and drive now
  task automatic step(int first_phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (phases[chain] >= first_phase && phases[chain] < first_phase + 2) begin
        int count;
        count = counts[chain];
        if (count >= lengths[chain]) begin
          logic expected;
          expected = pattern[chain][count - lengths[chain]];
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        pattern[chain][count] = $urandom_range(1);
        scan_in[chain] = pattern[chain][count];
        counts[chain] = count + 1;
      end
    end
  endtask

endmodule
