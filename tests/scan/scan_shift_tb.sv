module scan_shift_tb;

  localparam int TOP = `SCAN_TOP;
  localparam int CHAINS = TOP ? 42 : 8;
  localparam int EXTRA = 64;
  localparam real PERIOD = 10.0;
  localparam real INPUT_DELAY = 4.0;
  localparam real OUTPUT_DELAY = 4.0;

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
  wire  [3:0]        phase_clock;

  int lengths [CHAINS];
  int phases [CHAINS];
  bit pattern [CHAINS][1024];
  int driven [CHAINS];
  int strobed [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int edges [4];
  realtime rise_times [1024];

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

    // phases at the partitions' clock pins, the top's own chains shifting on p0
    assign phase_clock = {dut.u_pair3.clk, dut.u_pair2.clk, dut.u_pair1.clk, dut.u_pair0.clk};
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

    assign phase_clock = {4{scan_clk}};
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
  // every change of a scan output is timed from the scan clock's rising edge in the cycle
  // of its phase's last rise, as OpenSTA times it from scan_clk
  realtime latency_min [CHAINS];
  realtime latency_max [CHAINS];
  int changes [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_latency
    initial begin
      latency_min[chain] = 1.0e9;
      latency_max[chain] = 0.0;
      changes[chain] = 0;
    end
    always @(scan_out[chain]) begin
      if (shifting && edges[phases[chain]] > 0) begin
        realtime latency;
        latency = ($realtime - rise_times[edges[phases[chain]] - 1]) * 1000.0;
        latency_min[chain] = latency < latency_min[chain] ? latency : latency_min[chain];
        latency_max[chain] = latency > latency_max[chain] ? latency : latency_max[chain];
        changes[chain]++;
      end
    end
  end

  // partition clock arrivals
  realtime arrival_min [4];
  realtime arrival_max [4];

  initial begin
    for (int phase = 0; phase < 4; phase++) begin
      arrival_min[phase] = 1.0e9;
      arrival_max[phase] = 0.0;
    end
  end
`endif

  // drive and strobe
  // each chain is driven 4 ns after its own phase's edge and strobed 4 ns before the next,
  // as the tester does, because the delay between phases changes with the corner and the tap
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    always @(posedge phase_clock[phase]) begin
      if (shifting) begin
        edges[phase]++;
`ifdef SCAN_SDF
        begin
          realtime arrival;
          arrival = ($realtime - rise_times[edges[phase] - 1]) * 1000.0;
          arrival_min[phase] = arrival < arrival_min[phase] ? arrival : arrival_min[phase];
          arrival_max[phase] = arrival > arrival_max[phase] ? arrival : arrival_max[phase];
        end
`endif
        #(INPUT_DELAY) drive(phase);
        #(PERIOD - INPUT_DELAY - OUTPUT_DELAY) strobe(phase);
      end
    end
  end

  // shift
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
      driven[chain] = 0;
      strobed[chain] = 0;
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
      rise_times[cycle] = $realtime;
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end

    // last strobes of the late phases
    #(2 * PERIOD);
    shifting = 1'b0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (strobed[chain] != cycles || driven[chain] != cycles) begin
        failed++;
        $display("FAIL shift of chain %0d phase %0d: %0d bits driven and %0d strobed in %0d cycles",
          chain, phases[chain], driven[chain], strobed[chain], cycles);
      end else if (errors[chain] != 0 || unknown[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d length %0d phase %0d: %0d wrong and %0d unknown bits", chain,
          lengths[chain], phases[chain], errors[chain], unknown[chain]);
      end
    end
`ifdef SCAN_SDF
    if (TOP) begin
      for (int pair = 0; pair < 4; pair++) begin
        $display("clock pair %0d rises %0d min %0.1f max %0.1f ps", pair, edges[pair], arrival_min[pair],
          arrival_max[pair]);
      end
    end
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

  task automatic drive(int phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (phases[chain] == phase) begin
        pattern[chain][driven[chain]] = $urandom_range(1);
        scan_in[chain] = pattern[chain][driven[chain]];
        driven[chain]++;
      end
    end
  endtask

  task automatic strobe(int phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (phases[chain] == phase) begin
        int count;
        count = strobed[chain];
        if (count >= lengths[chain]) begin
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== pattern[chain][count - lengths[chain]]) begin
            errors[chain]++;
          end
        end
        strobed[chain] = count + 1;
      end
    end
  endtask

endmodule
