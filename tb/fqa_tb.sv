module fqa_tb;

  import fqa_pkg::*;
  import fqa_model::*;

  // clk edges from a reset pin falling to the ready outputs being low
  localparam int RESET_LATENCY = 4;
  localparam int AXI_RESET_LATENCY = 8;
  // aclk edges after axi_rst_n rises with the AXI readies and response valids still low, two in the
  // synchronizer and one more because the readies are registered
  localparam int AXI_RELEASE_EDGES = 3;
  localparam int SWEEP_CYCLES = 128;
  // clk edges from rst_n rising to desc_ready rising
  localparam int RELEASE_LATENCY = 131;
  localparam int READY_TIMEOUT = 160;
  localparam int SCRUB_WINDOW = 128;
  localparam int AXI_TIMEOUT = 4000;
  localparam int COUNT_AGE = 16;
  localparam int MAX_ERRORS = 20;
  localparam int POOL = 512;
  localparam int HEAVY = 8;
  localparam bit [31:0] INFO_VALUE = {16'd0, 8'd64, 4'd8, 4'(WAYS)};

  localparam bit [15:0] ADDR_INFO = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_TEST_CONTROL = 16'h0008;

  // ports
  logic                    clk;
  logic                    aclk;
  logic                    rst_n;
  logic                    axi_rst_n;
  logic [LANES-1:0]        desc_valid;
  logic [LANES-1:0]        desc_ready;
  logic [LANES*DESC_W-1:0] desc_data;
  logic [LANES-1:0]        dec_valid;
  logic [LANES*DEC_W-1:0]  dec_data;
  logic                    drain_valid;
  logic                    drain_ready;
  logic [QUEUE_W-1:0]      drain_queue;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [15:0]             s_axi_awaddr;
  logic [2:0]              s_axi_awprot;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [15:0]             s_axi_araddr;
  logic [2:0]              s_axi_arprot;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    scan_clk;
  logic                    test_mode;
  logic                    scan_en;
  logic [CHAINS-1:0]       scan_in;
  logic [CHAINS-1:0]       scan_out;

  fqa_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_queue   (drain_queue),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  event           cycle_done;
  bit             cycling;
  bit             stopping;
  int             final_sample;
  string          test_name;
  real            period_ns;
  int             errors;
  longint         edge_count;
  admission_model model;
  bit [63:0]      random_state;

  // clk_phase is 0 before the first reset, 1 running, 2 with rst_n low and 3 while sweeping
  int     clk_phase;
  longint clk_reset_fall;
  longint clk_reset_rise;
  longint ready_deadline;
  int     clk_reset_number;
  bit [LANES-1:0] lane_up;
  bit     drain_up;
  bit     axi_ready_up;
  int     reset_latency_seen;
  int     axi_phase;
  longint axi_reset_fall;
  bit     clk_assert_request;
  bit     clk_release_request;
  bit     axi_assert_request;
  bit     axi_release_request;

  // stimulus
  descriptor_t lane_items[LANES][$];
  int          drain_items[$];
  int          handle_next[LANES];
  bit          accepted_ring[LANES][8];
  int          generator;
  bit [23:0]   pool_hash[LANES][POOL];
  bit [5:0]    pool_queue[LANES][POOL];
  int          drain_rate;
  bit          hold_idle_data;
  int          drain_queue_limit;
  int          counter_reads_on;
  int          quantum_write_period;

  // directed expectations, keyed by lane and handle
  typedef struct {
    bit [1:0] kind;
    int       bucket;
  } directed_t;

  directed_t   directed[longint];

  // measurement
  bit          measuring;
  longint      measure_cycles;
  longint      measure_decisions[LANES];
  int          scrub_drops[LANES];
  int          scrub_drops_epoch[LANES];
  int          epochs_seen;
  bit          set_marked[LANES][SETS];
  int          scrub_allowance[LANES];
  int          scrub_free[LANES];
  int          scrub_idle[LANES];
  int          scrub_saturated[LANES];
  int          scan_watch;
  int          scan_cycles;
  int          scan_ready_rise;
  bit [LANES:0] scan_readies_up;
  int          drain_collisions;
  int          decisions_seen;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;

  // register bus
  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        together;
  } write_op_t;

  typedef struct {
    bit [15:0] address;
    bit        together;
  } read_op_t;

  typedef struct {
    bit        slverr;
    bit        exact;
    bit        ranged;
    bit        either;
    bit        relaxed;
    longint    first;
    longint    second;
    int        width;
    register_t target;
  } read_expect_t;

  write_op_t    write_ops[$];
  read_op_t     read_ops[$];
  bit           write_busy;
  bit           aw_taken;
  bit           w_taken;
  write_op_t    write_now;
  longint       write_accept_edge;
  int           write_reset_number;
  bit           write_expect_okay;
  bit           write_early;
  bit           read_busy;
  bit           ar_taken;
  read_op_t     read_now;
  read_expect_t read_expect;
  longint       read_start_edge;
  longint       write_start_edge;
  int           read_reset_number;
  bit           read_early;
  longint       b_first_edge;
  longint       r_first_edge;
  bit           b_seen;
  bit           r_seen;
  bit           b_held;
  bit [1:0]     b_held_resp;
  bit           r_held;
  bit [1:0]     r_held_resp;
  bit [31:0]    r_held_data;
  int           bready_hold;
  int           rready_hold;
  int           ready_delay_max;
  bit           ready_in_axi_reset;
  bit           eager;
  int           reads_done;
  int           writes_done;
  int           slverr_seen;
  int           together_done;
  bit [31:0]    last_read_data;
  bit [1:0]     last_read_resp;

  // register shadows
  int           quantum_shadow[QUEUES];
  int           quantum_old[QUEUES];
  bit           quantum_writing[QUEUES];
  bit           quantum_pending;
  int           quantum_pending_queue;
  int           quantum_pending_value;
  bit           quantum_launched;
  bit [31:0]    test_control_shadow;
  bit [31:0]    test_control_default;
  bit           test_control_known;
  bit           test_control_writing;
  bit [31:0]    test_control_old;

  // helpers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    if (stopping) begin
      return;
    end
    errors++;
    $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime / 1ns, message);
    if (errors >= MAX_ERRORS) begin
      stop_run();
    end
  endfunction

  function automatic void stop_run();
    stopping = 1'b1;
    cycling = 1'b0;
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic bit [23:0] make_hash(int set_index, int tag);
    return {17'(tag), 7'(set_index)};
  endfunction

  function automatic descriptor_t make_descriptor(int lane, int q, bit [23:0] hash, int length);
    descriptor_t d;
    d.valid = 1'b1;
    d.handle = 20'(handle_next[lane]);
    d.length = 14'(length);
    d.queue = 6'(q);
    d.hash = hash;
    handle_next[lane] = (handle_next[lane] + 1) % (1 << HANDLE_W);
    return d;
  endfunction

  function automatic int send(int lane, int q, bit [23:0] hash, int length);
    descriptor_t d;
    d = make_descriptor(lane, q, hash, length);
    lane_items[lane].push_back(d);
    return int'(d.handle);
  endfunction

  // bucket -1 leaves the bucket to the model
  function automatic void send_expect(int lane, int q, bit [23:0] hash, int length, bit [1:0] kind, int bucket);
    directed_t e;
    int handle;
    handle = send(lane, q, hash, length);
    e.kind = kind;
    e.bucket = bucket;
    directed[longint'(lane) * (1 << HANDLE_W) + handle] = e;
  endfunction

  function automatic void lane_idle(int lane, int cycles);
    descriptor_t d;
    d = '{default: 0};
    repeat (cycles) lane_items[lane].push_back(d);
  endfunction

  function automatic void drain(int q, int times);
    repeat (times) drain_items.push_back(q);
  endfunction

  function automatic void drain_idle(int cycles);
    repeat (cycles) drain_items.push_back(-1);
  endfunction

  function automatic void axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    write_op_t op;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.together = 1'b0;
    write_ops.push_back(op);
  endfunction

  function automatic void axi_read(bit [15:0] address);
    read_op_t op;
    op.address = address;
    op.together = 1'b0;
    read_ops.push_back(op);
  endfunction

  // a write and a read presented together, to be accepted at one aclk edge
  function automatic void axi_pair(bit [15:0] write_address, bit [31:0] data, bit [15:0] read_address);
    write_op_t w;
    read_op_t r;
    w.address = write_address;
    w.data = data;
    w.strobe = 4'hf;
    w.together = 1'b1;
    r.address = read_address;
    r.together = 1'b1;
    write_ops.push_back(w);
    read_ops.push_back(r);
  endfunction

  function automatic void axi_write_read(bit [15:0] address, bit [31:0] data);
    axi_pair(address, data, address);
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_items[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return drain_items.size() == 0;
  endfunction

  function automatic bit axi_idle();
    return write_ops.size() == 0 && read_ops.size() == 0 && !write_busy && !read_busy;
  endfunction

  // inputs for the coming edge, applied at the falling edge of clk
  function automatic void drive();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_items[lane].size() > 0 && lane_items[lane][0].valid) begin
        desc_valid[lane] = 1'b1;
        desc_data[lane*DESC_W +: DESC_W] = pack_descriptor(lane_items[lane][0]);
      end else begin
        desc_valid[lane] = 1'b0;
        if (!hold_idle_data) begin
          desc_data[lane*DESC_W +: DESC_W] = {random32(), random32()};
        end
      end
    end

    if (drain_items.size() > 0 && drain_items[0] >= 0) begin
      drain_valid = 1'b1;
      drain_queue = 6'(drain_items[0]);
    end else begin
      drain_valid = 1'b0;
      drain_queue = 6'(random32());
    end

    if (axi_phase != 1) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = ready_in_axi_reset;
      s_axi_rready = ready_in_axi_reset;
      return;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (write_busy && (!aw_taken || !w_taken)) begin
      s_axi_awvalid = !aw_taken;
      s_axi_wvalid = !w_taken;
      s_axi_awaddr = write_now.address;
      s_axi_wdata = write_now.data;
      s_axi_wstrb = write_now.strobe;
    end else if (write_busy && eager && write_ops.size() > 0 && !write_ops[0].together) begin
      write_early = 1'b1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = write_ops[0].address;
      s_axi_wdata = write_ops[0].data;
      s_axi_wstrb = write_ops[0].strobe;
    end
    s_axi_bready = bready_hold == 0;
    s_axi_arvalid = 1'b0;
    if (read_busy && !ar_taken) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_now.address;
    end else if (read_busy && eager && read_ops.size() > 0 && !read_ops[0].together) begin
      read_early = 1'b1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_ops[0].address;
    end
    s_axi_rready = rready_hold == 0;
  endfunction

  // start the next bus operations; called at aclk edges after the handshakes
  function automatic void axi_start();
    bit pair;
    pair = write_ops.size() > 0 && read_ops.size() > 0 && write_ops[0].together && read_ops[0].together;
    if (pair) begin
      if (!write_busy && !read_busy && s_axi_awready && s_axi_wready && s_axi_arready) begin
        write_now = write_ops.pop_front();
        read_now = read_ops.pop_front();
        write_busy = 1'b1;
        read_busy = 1'b1;
        aw_taken = 1'b0;
        w_taken = 1'b0;
        ar_taken = 1'b0;
        b_seen = 1'b0;
        r_seen = 1'b0;
        write_start_edge = edge_count;
        read_start_edge = edge_count;
      end
      return;
    end
    if (!write_busy && write_ops.size() > 0 && !write_ops[0].together) begin
      write_now = write_ops.pop_front();
      write_busy = 1'b1;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      b_seen = 1'b0;
      write_start_edge = edge_count;
    end
    if (!read_busy && read_ops.size() > 0 && !read_ops[0].together) begin
      read_now = read_ops.pop_front();
      read_busy = 1'b1;
      ar_taken = 1'b0;
      r_seen = 1'b0;
      read_start_edge = edge_count;
    end
  endfunction

  function automatic bit clk_register(register_kind_t kind);
    return kind == REG_ROUND || kind == REG_COUNT || kind == REG_FULL_COUNT
        || kind == REG_QUANTUM || kind == REG_STATUS || kind == REG_TEST_CONTROL;
  endfunction

  function automatic read_expect_t expect_read(bit [15:0] address, bit same_edge_write, bit [15:0] write_address);
    read_expect_t e;
    register_t r;
    r = decode_register(address);
    e = '{default: 0};
    e.target = r;
    e.width = 32;
    case (r.kind)
      REG_NONE: begin
        e.slverr = 1'b1;
        e.exact = 1'b1;
        e.first = 0;
      end
      REG_INFO: begin
        e.exact = 1'b1;
        e.first = INFO_VALUE;
      end
      REG_STATUS: begin
        e.exact = 1'b1;
        e.first = 1;
      end
      REG_TEST_CONTROL: begin
        if (!test_control_known) begin
          e.relaxed = 1'b1;
        end else if (same_edge_write && write_address == address) begin
          e.exact = 1'b1;
          e.first = test_control_shadow;
        end else if (test_control_writing) begin
          e.either = 1'b1;
          e.first = test_control_old;
          e.second = test_control_shadow;
        end else begin
          e.exact = 1'b1;
          e.first = test_control_shadow;
        end
      end
      REG_QUANTUM: begin
        if (same_edge_write && write_address == address) begin
          e.exact = 1'b1;
          e.first = quantum_shadow[r.queue];
        end else if (quantum_writing[r.queue]) begin
          e.either = 1'b1;
          e.first = quantum_old[r.queue];
          e.second = quantum_pending_value;
        end else begin
          e.exact = 1'b1;
          e.first = quantum_shadow[r.queue];
        end
      end
      REG_ROUND: begin
        e.ranged = 1'b1;
        e.width = 16;
        e.first = model.master_round[r.queue];
      end
      REG_FULL_COUNT: begin
        e.ranged = 1'b1;
        e.width = 32;
        e.first = model.full_count_before(r.lane, COUNT_AGE);
      end
      REG_COUNT: begin
        e.ranged = 1'b1;
        e.width = (r.count_kind == 2) ? DROP_COUNT_W : ADMIT_COUNT_W;
        e.first = model.count_before(r.lane, r.count_kind, r.queue, COUNT_AGE);
      end
      default: begin
        e.relaxed = 1'b1;
      end
    endcase
    if (clk_phase == 2 && clk_register(r.kind)) begin
      e.relaxed = 1'b1;
    end
    return e;
  endfunction

  function automatic void check_read(bit [31:0] data, bit [1:0] resp);
    read_expect_t e;
    longint upper;
    longint span;
    longint offset;
    string where;
    e = read_expect;
    where = $sformatf("read 0x%04h", read_now.address);
    last_read_data = data;
    last_read_resp = resp;
    reads_done++;
    if (resp == 2'b10) begin
      slverr_seen++;
    end
    if (resp != 2'b00 && resp != 2'b10) begin
      fail($sformatf("%s: response %0d is neither OKAY nor SLVERR", where, resp));
      return;
    end
    if (resp == 2'b10 && data != 0) begin
      fail($sformatf("%s: SLVERR with data 0x%08h", where, data));
    end
    if (e.target.kind == REG_TEST_CONTROL && !test_control_known && resp == 2'b00
        && read_reset_number == clk_reset_number) begin
      test_control_known = 1'b1;
      test_control_shadow = data;
      test_control_default = data;
      return;
    end
    if (read_reset_number != clk_reset_number) begin
      $display("NOTE %s across a clk reset: response %0d first seen %0d edges after rst_n fell", where, resp,
               r_first_edge - clk_reset_fall);
    end
    if (read_reset_number != clk_reset_number && r_first_edge >= clk_reset_fall + RESET_LATENCY + 1) begin
      read_slverr_after_reset: assert (resp == 2'b10)
        else fail($sformatf("%s outstanding when the clk domain entered reset: response %0d, not SLVERR", where, resp));
      return;
    end
    if (e.relaxed || read_reset_number != clk_reset_number) begin
      return;
    end
    if (e.slverr != (resp == 2'b10)) begin
      fail($sformatf("%s: response %s, expected %s", where, resp == 2'b10 ? "SLVERR" : "OKAY",
                     e.slverr ? "SLVERR" : "OKAY"));
      return;
    end
    if (e.exact && data != 32'(e.first)) begin
      fail($sformatf("%s: data 0x%08h, expected 0x%08h", where, data, 32'(e.first)));
    end
    if (e.either && data != 32'(e.first) && data != 32'(e.second)) begin
      fail($sformatf("%s: data 0x%08h, expected 0x%08h or 0x%08h", where, data, 32'(e.first), 32'(e.second)));
    end
    if (e.ranged) begin
      case (e.target.kind)
        REG_ROUND: upper = model.master_round[e.target.queue];
        REG_FULL_COUNT: upper = model.full_counts[e.target.lane];
        default: upper = model.counts[e.target.lane][e.target.count_kind][e.target.queue];
      endcase
      if (e.width < 32 && data >> e.width != 0) begin
        fail($sformatf("%s: data 0x%08h has bits above its %0d-bit field", where, data, e.width));
      end
      span = (upper - e.first) & ((64'd1 << e.width) - 1);
      offset = (longint'(data) - e.first) & ((64'd1 << e.width) - 1);
      if (offset > span) begin
        fail($sformatf("%s: value %0d outside [%0d, %0d]", where, data,
                       e.first & ((64'd1 << e.width) - 1), upper & ((64'd1 << e.width) - 1)));
      end
    end
  endfunction

  function automatic bit write_okay_expected(write_op_t op);
    register_t r;
    r = decode_register(op.address);
    if (op.strobe != 4'hf) begin
      return 1'b0;
    end
    if (r.kind == REG_TEST_CONTROL) begin
      return 1'b1;
    end
    return r.kind == REG_QUANTUM && op.data[15:0] >= 16'd16384;
  endfunction

  // register bus handshakes at an aclk edge
  function automatic void axi_sample();
    bit aw_now;
    bit w_now;
    bit ar_now;
    bit b_done;
    bit r_done;
    register_t r;
    b_done = 1'b0;
    r_done = 1'b0;

    if (axi_phase == 3) begin
      axi_phase = 1;
      axi_start();
      return;
    end
    if (axi_phase == 2) begin
      if (edge_count >= axi_reset_fall + AXI_RESET_LATENCY) begin
        axi_reset_low: assert (!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid)
          else fail("AXI-domain reset: a ready or response valid is high");
      end
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end

    if (s_axi_bvalid && !b_seen) begin
      b_seen = 1'b1;
      b_first_edge = edge_count;
    end
    if (s_axi_rvalid && !r_seen) begin
      r_seen = 1'b1;
      r_first_edge = edge_count;
    end

    // write response
    if (b_held) begin
      b_valid_held: assert (s_axi_bvalid && s_axi_bresp == b_held_resp)
        else fail("bvalid or bresp changed before bready");
    end
    b_held = 1'b0;
    if (s_axi_bvalid) begin
      b_after_request: assert (write_busy && aw_taken && w_taken)
        else fail("bvalid with no write outstanding");
      if (write_busy && aw_taken && w_taken) begin
        if (s_axi_bready) begin
          bit overlapped;
          overlapped = write_reset_number != clk_reset_number || clk_phase == 2;
          if (overlapped) begin
            $display("NOTE write 0x%04h across a clk reset: response %0d first seen %0d edges after rst_n fell",
                     write_now.address, s_axi_bresp, b_first_edge - clk_reset_fall);
          end
          if (overlapped && b_first_edge >= clk_reset_fall + RESET_LATENCY + 1) begin
            slverr_after_reset: assert (s_axi_bresp == 2'b10)
              else fail($sformatf("write 0x%04h outstanding when the clk domain entered reset: response %0d, not SLVERR",
                                  write_now.address, s_axi_bresp));
          end
          writes_done++;
          if (s_axi_bresp == 2'b10) begin
            slverr_seen++;
          end
          r = decode_register(write_now.address);
          if (!overlapped && s_axi_bresp != (write_expect_okay ? 2'b00 : 2'b10)) begin
            fail($sformatf("write 0x%04h data 0x%08h strobe %b: response %0d, expected %0d",
                           write_now.address, write_now.data, write_now.strobe, s_axi_bresp,
                           write_expect_okay ? 0 : 2));
          end
          if (overlapped && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10) begin
            fail("write across a clk reset: response neither OKAY nor SLVERR");
          end
          if (r.kind == REG_QUANTUM && quantum_pending) begin
            if (!overlapped && write_expect_okay && !quantum_launched) begin
              fail($sformatf("quantum write of queue %0d answered without taking a broadcast slot", r.queue));
            end
            quantum_pending = 1'b0;
            quantum_writing[r.queue] = 1'b0;
          end
          if (r.kind == REG_TEST_CONTROL && write_expect_okay && !overlapped && s_axi_bresp == 2'b00) begin
            test_control_shadow = {24'd0, write_now.data[7:4], 1'b0, write_now.data[2:0]};
            test_control_known = 1'b1;
          end
          test_control_writing = 1'b0;
          write_busy = 1'b0;
          b_done = 1'b1;
          bready_hold = 0;
        end else begin
          b_held = 1'b1;
          b_held_resp = s_axi_bresp;
          if (bready_hold > 0) begin
            bready_hold--;
          end
        end
      end
    end else if (write_busy && aw_taken && w_taken && bready_hold == 0 && ready_delay_max > 0) begin
      bready_hold = random_range(0, ready_delay_max);
    end

    // read data
    if (r_held) begin
      r_valid_held: assert (s_axi_rvalid && s_axi_rresp == r_held_resp && s_axi_rdata == r_held_data)
        else fail("rvalid, rresp or rdata changed before rready");
    end
    r_held = 1'b0;
    if (s_axi_rvalid) begin
      r_after_request: assert (read_busy && ar_taken)
        else fail("rvalid with no read outstanding");
      if (read_busy && ar_taken) begin
        if (s_axi_rready) begin
          check_read(s_axi_rdata, s_axi_rresp);
          read_busy = 1'b0;
          r_done = 1'b1;
          rready_hold = 0;
        end else begin
          r_held = 1'b1;
          r_held_resp = s_axi_rresp;
          r_held_data = s_axi_rdata;
          if (rready_hold > 0) begin
            rready_hold--;
          end
        end
      end
    end else if (read_busy && ar_taken && rready_hold == 0 && ready_delay_max > 0) begin
      rready_hold = random_range(0, ready_delay_max);
    end

    // address and data
    aw_now = s_axi_awvalid && s_axi_awready;
    w_now = s_axi_wvalid && s_axi_wready;
    ar_now = s_axi_arvalid && s_axi_arready;
    // an early address may only be taken with the previous response
    if (write_early && aw_now) begin
      if (!b_done) begin
        fail("write address accepted before the previous write response was taken");
      end else begin
        axi_start();
        aw_taken = 1'b1;
      end
      aw_now = 1'b0;
    end
    if (read_early && ar_now) begin
      if (!r_done) begin
        fail("read address accepted before the previous read data was taken");
        ar_now = 1'b0;
      end else begin
        axi_start();
      end
    end
    write_early = 1'b0;
    read_early = 1'b0;
    if (write_busy && !(aw_taken && w_taken) && (aw_now || w_now)) begin
      aw_taken |= aw_now;
      w_taken |= w_now;
      if (aw_taken && w_taken) begin
        write_accept_edge = edge_count;
        write_reset_number = clk_phase == 2 ? clk_reset_number - 1 : clk_reset_number;
        write_expect_okay = write_okay_expected(write_now);
        r = decode_register(write_now.address);
        if (write_expect_okay && r.kind == REG_QUANTUM) begin
          quantum_pending = 1'b1;
          quantum_launched = 1'b0;
          quantum_pending_queue = r.queue;
          quantum_pending_value = int'(write_now.data[15:0]);
          quantum_old[r.queue] = quantum_shadow[r.queue];
          quantum_writing[r.queue] = 1'b1;
        end
        if (write_expect_okay && r.kind == REG_TEST_CONTROL) begin
          test_control_writing = 1'b1;
          test_control_old = test_control_shadow;
        end
      end
    end
    if (read_busy && !ar_taken && ar_now) begin
      bit same_edge;
      ar_taken = 1'b1;
      read_reset_number = clk_phase == 2 ? clk_reset_number - 1 : clk_reset_number;
      same_edge = write_busy && aw_taken && w_taken && write_accept_edge == edge_count;
      if (read_now.together && !same_edge) begin
        fail($sformatf("read and write of 0x%04h were not accepted at one edge", read_now.address));
      end
      if (same_edge && write_now.address == read_now.address) begin
        together_done++;
      end
      read_expect = expect_read(read_now.address, same_edge, write_now.address);
      if (same_edge && write_now.address == read_now.address) begin
        read_expect.either = 1'b0;
        read_expect.exact = !read_expect.relaxed;
        r = decode_register(read_now.address);
        if (r.kind == REG_QUANTUM) begin
          read_expect.first = quantum_old[r.queue];
        end else if (r.kind == REG_TEST_CONTROL) begin
          read_expect.first = test_control_old;
        end
      end
    end

    if (write_busy && edge_count - write_start_edge > AXI_TIMEOUT) begin
      fail($sformatf("write 0x%04h not completed after %0d edges", write_now.address, AXI_TIMEOUT));
      write_busy = 1'b0;
    end
    if (read_busy && edge_count - read_start_edge > AXI_TIMEOUT) begin
      fail($sformatf("read 0x%04h not completed after %0d edges", read_now.address, AXI_TIMEOUT));
      read_busy = 1'b0;
    end

    axi_start();
  endfunction

  // decisions at the port in the cycle that ends at this edge
  function automatic void check_decisions();
    for (int lane = 0; lane < LANES; lane++) begin
      decision_t expected;
      decision_t observed;
      bit judged;
      expected = model.expected_at_port(lane);
      judged = clk_phase == 1 || clk_phase == 3;
      if (clk_phase == 0) begin
        continue;
      end
      decision_after_descriptor: assert (!dec_valid[lane] || accepted_ring[lane][(edge_count - 6) % 8])
        else fail($sformatf("lane %0d: dec_valid with no descriptor accepted 5 edges before", lane));
      if (!dec_valid[lane]) begin
        if (judged && expected.valid) begin
          fail($sformatf("lane %0d: no decision, expected %s", lane, decision_text(expected)));
        end
        if (judged && expected.valid) begin
          model.count_decision(lane, expected);
        end
        continue;
      end
      observed = unpack_decision(dec_data[lane*DEC_W +: DEC_W]);
      never_kind_three: assert (observed.kind != 2'd3)
        else fail($sformatf("lane %0d: decision of kind 3", lane));
      if (clk_phase == 2) begin
        if (edge_count >= clk_reset_fall + RESET_LATENCY) begin
          fail($sformatf("lane %0d: dec_valid during reset", lane));
        end else if (!expected.valid || observed.handle != expected.handle || observed.length != expected.length
                     || observed.queue != expected.queue) begin
          fail($sformatf("lane %0d: decision %s at reset does not echo its descriptor", lane, decision_text(observed)));
        end
        continue;
      end
      if (!expected.valid) begin
        fail($sformatf("lane %0d: unexpected decision %s", lane, decision_text(observed)));
        continue;
      end
      decisions_seen++;
      if (observed.handle != expected.handle || observed.length != expected.length || observed.queue != expected.queue
          || observed.kind != expected.kind || observed.bucket != expected.bucket) begin
        fail($sformatf("lane %0d: decision %s, expected %s", lane, decision_text(observed), decision_text(expected)));
      end
      if (measuring) begin
        measure_decisions[lane]++;
      end
      begin
        longint key;
        key = longint'(lane) * (1 << HANDLE_W) + longint'(expected.handle);
        if (directed.exists(key)) begin
          if (directed[key].kind != expected.kind
              || (directed[key].bucket >= 0 && directed[key].bucket != int'(expected.bucket))) begin
            fail($sformatf("lane %0d: handle 0x%05h %s, the case expects kind %0d bucket %0d", lane,
                           expected.handle, decision_text(observed), directed[key].kind, directed[key].bucket));
          end
          directed.delete(key);
        end
      end
      model.count_decision(lane, expected);
    end
  endfunction

  // ready outputs against the reset phases
  function automatic void check_readies();
    bit any_ready;
    bit axi_any;
    axi_any = s_axi_awready || s_axi_wready || s_axi_arready;
    any_ready = (desc_ready != '0) || drain_ready || axi_any;

    if (clk_phase == 2) begin
      if (edge_count >= clk_reset_fall + RESET_LATENCY) begin
        readies_low_in_reset: assert (!any_ready)
          else fail($sformatf("ready high during clk reset: desc_ready %b drain_ready %b aw %b w %b ar %b",
                              desc_ready, drain_ready, s_axi_awready, s_axi_wready, s_axi_arready));
      end else if (!any_ready && reset_latency_seen < 0) begin
        reset_latency_seen = int'(edge_count - clk_reset_fall);
      end
      return;
    end

    if (clk_phase == 3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (desc_ready[lane] && !lane_up[lane]) begin
          lane_up[lane] = 1'b1;
          sweep_length_desc: assert (edge_count >= clk_reset_rise + SWEEP_CYCLES)
            else fail($sformatf("lane %0d: desc_ready rose %0d edges after rst_n", lane, edge_count - clk_reset_rise));
        end
      end
      if (drain_ready && !drain_up) begin
        drain_up = 1'b1;
        sweep_length_drain: assert (edge_count >= clk_reset_rise + SWEEP_CYCLES)
          else fail($sformatf("drain_ready rose %0d edges after rst_n", edge_count - clk_reset_rise));
      end
      if (axi_any && !axi_ready_up) begin
        axi_ready_up = 1'b1;
        sweep_length_axi: assert (edge_count >= clk_reset_rise + SWEEP_CYCLES)
          else fail($sformatf("an AXI ready rose %0d edges after rst_n", edge_count - clk_reset_rise));
      end
      if (lane_up == '1 && drain_up) begin
        clk_phase = 1;
        $display("NOTE edge %0d: sweep ended %0d edges after rst_n rose", edge_count, edge_count - clk_reset_rise);
      end else if (edge_count > ready_deadline) begin
        fail($sformatf("readies not up %0d edges after rst_n rose: desc_ready %b drain_ready %b",
                       edge_count - clk_reset_rise, desc_ready, drain_ready));
        stop_run();
      end
    end

    // desc_ready low after the sweep is a forced scrub operation
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_up[lane] && !desc_ready[lane]) begin
        scrub_drops[lane]++;
        scrub_drops_epoch[lane]++;
        scrub_after_epoch: assert (model.epoch_ends.size() > 0
                                   && model.now <= model.epoch_ends[$] + SCRUB_WINDOW + 8)
          else fail($sformatf("lane %0d: desc_ready low after the sweep outside the cycles after a scrub epoch", lane));
        scrub_owed: assert (scrub_drops_epoch[lane] <= scrub_allowance[lane])
          else fail($sformatf("lane %0d: forced scrub cycle %0d after epoch %0d, which left only %0d sets unmarked",
                              lane, scrub_drops_epoch[lane], model.epoch_ends.size(), scrub_allowance[lane]));
      end
    end

    // every scrub operation owed takes a cycle without a descriptor within the window
    if (model.epoch_ends.size() > 0 && model.now > model.epoch_ends[$]
        && model.now <= model.epoch_ends[$] + SCRUB_WINDOW) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!desc_valid[lane] || !desc_ready[lane]) begin
          scrub_free[lane]++;
        end
        if (!desc_valid[lane]) begin
          scrub_idle[lane]++;
        end
        if (model.now == model.epoch_ends[$] + SCRUB_WINDOW) begin
          scrub_within_window: assert (scrub_free[lane] >= scrub_allowance[lane])
            else fail($sformatf("lane %0d: %0d sets owed a scrub after epoch %0d, but only %0d cycles without a descriptor",
                                lane, scrub_allowance[lane], model.epoch_ends.size(), scrub_free[lane]));
          if (scrub_idle[lane] == 0 && scrub_allowance[lane] > 0) begin
            scrub_saturated[lane]++;
          end
        end
      end
    end
  endfunction

  // drain_ready low after the sweep marks a quantum broadcast
  function automatic void infer_quantum();
    if (!drain_up || clk_phase == 2 || clk_phase == 0) begin
      return;
    end
    if (drain_ready) begin
      return;
    end
    if (drain_valid) begin
      drain_collisions++;
    end
    if (!quantum_pending || quantum_launched) begin
      fail("drain_ready low after the sweep with no quantum write waiting");
      return;
    end
    quantum_launched = 1'b1;
    model.launch_quantum(quantum_pending_queue, quantum_pending_value);
    quantum_shadow[quantum_pending_queue] = quantum_pending_value;
  endfunction

  function automatic void accept_inputs();
    for (int lane = 0; lane < LANES; lane++) begin
      bit taken;
      taken = desc_valid[lane] && desc_ready[lane] && clk_phase != 0;
      accepted_ring[lane][edge_count % 8] = taken;
      if (lane_items[lane].size() > 0) begin
        if (!lane_items[lane][0].valid) begin
          void'(lane_items[lane].pop_front());
        end else if (taken) begin
          note_access(lane, int'(lane_items[lane][0].hash[6:0]));
          model.accept_descriptor(lane, lane_items[lane].pop_front());
        end
      end
    end
    if (drain_items.size() > 0) begin
      if (drain_items[0] < 0) begin
        void'(drain_items.pop_front());
      end else if (drain_valid && drain_ready && clk_phase != 0) begin
        model.accept_drain(drain_items.pop_front());
      end
    end
  endfunction

  // a scrub is owed for every set that the epoch left unmarked, and those scrubs mark their sets in the next epoch
  // the descriptor accepted at the edge of the last advance is marked in the next epoch
  function automatic void epoch_step();
    if (model.epoch_ends.size() > epochs_seen) begin
      epochs_seen = model.epoch_ends.size();
      $display("NOTE edge %0d: forced scrub cycles per lane after the previous epoch end %p", edge_count,
               scrub_drops_epoch);
      for (int lane = 0; lane < LANES; lane++) begin
        scrub_drops_epoch[lane] = 0;
        scrub_allowance[lane] = 0;
        scrub_free[lane] = 0;
        scrub_idle[lane] = 0;
        for (int set_index = 0; set_index < SETS; set_index++) begin
          if (!set_marked[lane][set_index]) begin
            scrub_allowance[lane]++;
          end
          set_marked[lane][set_index] = !set_marked[lane][set_index];
        end
      end
      $display("NOTE edge %0d: scrub epoch %0d ended, sets owed a scrub per lane %p", edge_count, epochs_seen,
               scrub_allowance);
    end
  endfunction

  function automatic void clear_set_accesses();
    for (int lane = 0; lane < LANES; lane++) begin
      scrub_drops_epoch[lane] = 0;
      scrub_allowance[lane] = 0;
      scrub_free[lane] = 0;
      scrub_idle[lane] = 0;
      for (int set_index = 0; set_index < SETS; set_index++) begin
        set_marked[lane][set_index] = 1'b0;
      end
    end
  endfunction

  function automatic void note_access(int lane, int set_index);
    set_marked[lane][set_index] = 1'b1;
  endfunction

  // traffic generators
  function automatic void refill();
    if (generator == GEN_WORKLOAD) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_items[lane].size() < 2) begin
          int flow;
          int length;
          if (random_range(0, 99) < 20) begin
            flow = random_range(0, HEAVY - 1);
            length = random_range(4000, 16383);
          end else begin
            flow = random_range(HEAVY, POOL - 1);
            length = random_range(0, 19) == 0 ? 0 : random_range(64, 1500);
          end
          void'(send(lane, pool_queue[lane][flow], pool_hash[lane][flow], length));
        end
      end
    end
    if (drain_rate > 0 && drain_items.size() == 0) begin
      if (random_range(0, 99) < drain_rate) begin
        drain_items.push_back(random_range(0, drain_queue_limit - 1));
      end else begin
        drain_items.push_back(-1);
      end
    end
    if (counter_reads_on > 0 && read_ops.size() == 0 && !read_busy) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 80) begin
        axi_read(count_address(random_range(0, LANES - 1), random_range(0, 2), random_range(0, QUEUES - 1)));
      end else if (pick < 90) begin
        axi_read(16'h0300 + 16'(4 * random_range(0, LANES - 1)));
      end else begin
        axi_read(16'h0200 + 16'(4 * random_range(0, QUEUES - 1)));
      end
    end
    if (quantum_write_period > 0 && edge_count % quantum_write_period == 0 && write_ops.size() == 0) begin
      axi_write(16'h0100 + 16'(4 * random_range(0, QUEUES - 1)), 32'(random_range(16384, 40000)));
    end
  endfunction

  // every clk cycle: drive after the falling edge, sample a quarter period before the rising edge
  // this stays one block, because Verilator copies a task into each place that calls it

  always @(negedge clk) begin
    if (cycling) begin
      apply_requests();
      refill();
      drive();
      #(period_ns / 4.0 * 1ns);
      edge_count++;
      model.edge_step();
      epoch_step();
      check_decisions();
      check_readies();
      if (aclk == 1'b0) begin
        axi_sample();
      end
      infer_quantum();
      accept_inputs();
      if (measuring) begin
        measure_cycles++;
      end
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) tick();
  endtask

  // run until every queue of stimulus is used and the pipeline is empty
  task automatic run_until_idle(int limit = 200000);
    int waited;
    waited = 0;
    while ((!lanes_empty() || !axi_idle()) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail("stimulus not consumed in time");
    end
    run_cycles(12);
  endtask

  task automatic wait_axi(int limit = 20000);
    int waited;
    waited = 0;
    while (!axi_idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail("register bus operations not finished in time");
    end
  endtask

  task automatic read_now_value(bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    axi_read(address);
    wait_axi();
    data = last_read_data;
    resp = last_read_resp;
  endtask

  // reset pins change at a falling clk edge inside tick
  function automatic void apply_requests();
    if (clk_assert_request) begin
      clk_assert_request = 1'b0;
      rst_n = 1'b0;
      clk_phase = 2;
      clk_reset_fall = edge_count + 1;
      clk_reset_number++;
      reset_latency_seen = -1;
    end
    if (clk_release_request) begin
      clk_release_request = 1'b0;
      rst_n = 1'b1;
      clk_phase = 3;
      clk_reset_rise = edge_count + 1;
      ready_deadline = clk_reset_rise + READY_TIMEOUT;
      lane_up = '0;
      drain_up = 1'b0;
      axi_ready_up = 1'b0;
      model.reset();
      epochs_seen = 0;
      clear_set_accesses();
      for (int q = 0; q < QUEUES; q++) begin
        quantum_shadow[q] = int'(DEFAULT_QUANTUM);
        quantum_writing[q] = 1'b0;
      end
      quantum_pending = 1'b0;
      if (test_control_known) begin
        test_control_shadow = test_control_default;
      end
      if (reset_latency_seen >= 0) begin
        $display("NOTE readies low %0d edges after rst_n fell", reset_latency_seen);
      end
    end
    if (axi_assert_request) begin
      axi_assert_request = 1'b0;
      axi_rst_n = 1'b0;
      axi_phase = 2;
      axi_reset_fall = edge_count + 1;
      write_busy = 1'b0;
      read_busy = 1'b0;
      write_early = 1'b0;
      read_early = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      bready_hold = 0;
      rready_hold = 0;
      if (quantum_pending) begin
        quantum_writing[quantum_pending_queue] = 1'b0;
      end
      test_control_writing = 1'b0;
    end
    // release before an aclk rising edge, and offer requests from the edge after it
    if (axi_release_request && aclk == 1'b0) begin
      axi_release_request = 1'b0;
      axi_rst_n = 1'b1;
      axi_phase = 3;
    end
  endfunction

  task automatic clk_reset_assert();
    clk_assert_request = 1'b1;
    tick();
  endtask

  task automatic clk_reset_release();
    clk_release_request = 1'b1;
    tick();
  endtask

  task automatic axi_reset_assert();
    axi_assert_request = 1'b1;
    tick();
  endtask

  task automatic axi_reset_release();
    axi_release_request = 1'b1;
    while (axi_phase != 1) begin
      tick();
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_phase = 0;
    axi_phase = 2;
    axi_reset_fall = 0;
    run_cycles(4);
    clk_phase = 2;
    clk_reset_fall = 0;
    reset_latency_seen = -1;
    run_cycles(20);
    clk_reset_release();
    axi_reset_release();
    axi_read(ADDR_STATUS);
    axi_read(ADDR_TEST_CONTROL);
    run_cycles(SWEEP_CYCLES + 40);
    wait_axi();
    if (clk_phase != 1) begin
      fail("sweep did not end after the first reset");
    end
  endtask

  // end of a run: quiet ports, then every count the run produced
  task automatic final_checks(int count_sample);
    int nonzero[$];
    int listed;
    generator = GEN_NONE;
    drain_rate = 0;
    counter_reads_on = 0;
    quantum_write_period = 0;
    run_until_idle();
    wait_axi();
    run_cycles(40);
    axi_read(ADDR_INFO);
    axi_read(ADDR_STATUS);
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(16'h0300 + 16'(4 * lane));
    end
    for (int q = 0; q < QUEUES; q++) begin
      axi_read(16'h0200 + 16'(4 * q));
      axi_read(16'h0100 + 16'(4 * q));
    end
    model.nonzero_counters(nonzero);
    listed = 0;
    foreach (nonzero[i]) begin
      if (count_sample < 0 || random_range(0, 999) < count_sample) begin
        axi_read(count_address(nonzero[i] >> 8, (nonzero[i] >> 6) & 3, nonzero[i] & 63));
        listed++;
      end
    end
    repeat (16) begin
      axi_read(count_address(random_range(0, LANES - 1), random_range(0, 2), random_range(0, QUEUES - 1)));
    end
    wait_axi(400000);
    $display("NOTE final reads: %0d of %0d nonzero counters read, %0d decisions checked", listed, nonzero.size(),
             decisions_seen);
    if (directed.size() != 0) begin
      fail($sformatf("%0d directed decisions never seen", directed.size()));
    end
  endtask

  // flows of random hash and queue, with every set index in every lane's pool
  // sixteen flows of slow queues share two sets, so those sets fill up
  function automatic void fill_pools(bit slow_queues);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int flow = 0; flow < POOL; flow++) begin
        pool_hash[lane][flow] = {17'(random32()), 7'(flow)};
        pool_queue[lane][flow] = 6'(random_range(0, 63));
        if (slow_queues && flow < HEAVY) begin
          pool_queue[lane][flow] = 6'(random_range(48, 63));
        end
        if (slow_queues && flow >= 128 && flow < 144) begin
          pool_hash[lane][flow][6:0] = 7'(5 + flow % 2);
          pool_queue[lane][flow] = 6'(random_range(48, 63));
        end
      end
    end
  endfunction

  // a gate-level run fills every variable at random, so the bench sets each one it reads
  function automatic void init_state();
    cycling = 1'b0;
    stopping = 1'b0;
    errors = 0;
    edge_count = 0;
    clk_phase = 0;
    clk_reset_fall = 0;
    clk_reset_rise = 0;
    ready_deadline = 0;
    clk_reset_number = 0;
    lane_up = '0;
    drain_up = 1'b0;
    axi_ready_up = 1'b0;
    reset_latency_seen = -1;
    axi_phase = 2;
    axi_reset_fall = 0;
    clk_assert_request = 1'b0;
    clk_release_request = 1'b0;
    axi_assert_request = 1'b0;
    axi_release_request = 1'b0;
    generator = GEN_NONE;
    drain_rate = 0;
    hold_idle_data = 1'b0;
    drain_queue_limit = 1;
    counter_reads_on = 0;
    quantum_write_period = 0;
    measuring = 1'b0;
    measure_cycles = 0;
    epochs_seen = 0;
    drain_collisions = 0;
    decisions_seen = 0;
    write_busy = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_accept_edge = 0;
    write_reset_number = 0;
    write_expect_okay = 1'b0;
    write_early = 1'b0;
    read_busy = 1'b0;
    ar_taken = 1'b0;
    read_start_edge = 0;
    write_start_edge = 0;
    read_reset_number = 0;
    read_early = 1'b0;
    b_first_edge = 0;
    r_first_edge = 0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    b_held = 1'b0;
    b_held_resp = 2'b00;
    r_held = 1'b0;
    r_held_resp = 2'b00;
    r_held_data = '0;
    bready_hold = 0;
    rready_hold = 0;
    ready_delay_max = 0;
    ready_in_axi_reset = 1'b0;
    eager = 1'b0;
    reads_done = 0;
    writes_done = 0;
    slverr_seen = 0;
    together_done = 0;
    last_read_data = '0;
    last_read_resp = 2'b00;
    quantum_pending = 1'b0;
    quantum_pending_queue = 0;
    quantum_pending_value = 0;
    quantum_launched = 1'b0;
    test_control_shadow = '0;
    test_control_default = '0;
    test_control_known = 1'b0;
    test_control_writing = 1'b0;
    test_control_old = '0;
    final_sample = -1;
    scan_watch = 0;
    scan_cycles = 0;
    scan_ready_rise = -1;
    scan_readies_up = '0;
    write_ops.delete();
    read_ops.delete();
    drain_items.delete();
    directed.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_items[lane].delete();
      // half the lanes of each position start with the upper handle bits set
      handle_next[lane] = (lane * 4096) ^ ((((lane >> 1) ^ lane) & 1) != 0 ? 'hff000 : 0);
      measure_decisions[lane] = 0;
      scrub_drops[lane] = 0;
      scrub_saturated[lane] = 0;
      for (int n = 0; n < 8; n++) begin
        accepted_ring[lane][n] = 1'b0;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      quantum_shadow[q] = int'(DEFAULT_QUANTUM);
      quantum_old[q] = int'(DEFAULT_QUANTUM);
      quantum_writing[q] = 1'b0;
    end
    clear_set_accesses();
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) begin
      fail($sformatf("the run did not reach its case: %s", what));
    end
  endfunction

  function automatic void print_stats();
    $display("NOTE cases: admit %0d defer %0d horizon %0d full %0d hit_live %0d hit_idle %0d miss_invalid %0d reclaim %0d",
             model.stats.admits, model.stats.defers, model.stats.horizon_drops, model.stats.table_full_drops,
             model.stats.hits_live, model.stats.hits_idle, model.stats.misses_invalid, model.stats.misses_reclaim);
    $display("NOTE cases: step %0d carry %0d zero %0d behind %0d raised %0d corrected %0d window %0d wrap %0d",
             model.stats.steps, model.stats.carry_steps, model.stats.zero_lengths, model.stats.restarts_behind,
             model.stats.raised_for_decision, model.stats.corrected, model.stats.drained_window,
             model.stats.wrapped_rounds);
    $display("NOTE cases: ahead of horizon %0d wrapped defers %0d round broadcasts %0d quantum broadcasts %0d collisions %0d",
             model.stats.ahead_of_horizon, model.stats.wrapped_defers, model.stats.round_broadcasts,
             model.stats.quantum_broadcasts, drain_collisions);
    $display("NOTE cases: scrub cycles per lane %p, windows with a descriptor offered in every cycle %p", scrub_drops,
             scrub_saturated);
  endfunction

  // tests

  task automatic test_workload();
    model.clear_stats();
    fill_pools(1'b1);
    for (int q = 56; q < QUEUES; q++) begin
      axi_write(16'h0100 + 16'(4 * q), 32'(20000 + 1000 * (q - 56)));
    end
    wait_axi();
    generator = GEN_WORKLOAD;
    drain_rate = 92;
    drain_queue_limit = 48;
    counter_reads_on = 1;
    quantum_write_period = 3001;
    run_cycles(300);
    measuring = 1'b1;
    run_cycles(19400);
    measuring = 1'b0;
    run_cycles(300);
    final_sample = 250;
    begin
      real lowest;
      lowest = 1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        real rate;
        rate = real'(measure_decisions[lane]) / real'(measure_cycles);
        if (rate < lowest) begin
          lowest = rate;
        end
      end
      $display("FIGURE decisions_per_cycle %0.4f", lowest);
      require(lowest >= 1.0, "one decision per cycle in every lane");
    end
    print_stats();
    require(model.stats.defers > 0 && model.stats.horizon_drops > 0 && model.stats.table_full_drops > 0,
            "admits, defers, horizon and table-full drops");
    require(model.epoch_ends.size() > 0, "a scrub epoch ended under load");
    for (int lane = 0; lane < LANES; lane++) begin
      require(scrub_drops[lane] == 0, $sformatf("no forced scrub in lane %0d under random hashes", lane));
    end
  endtask

  task automatic test_registers();
    bit [15:0] unmapped[14] = '{16'h000c, 16'h0010, 16'h00fc, 16'h0320, 16'h03fc, 16'h0400, 16'h1000, 16'h3ffc,
                                16'h4300, 16'h47fc, 16'h5f00, 16'h6000, 16'h8000, 16'hfffc};
    model.clear_stats();
    axi_read(ADDR_INFO);
    axi_read(ADDR_STATUS);
    axi_read(ADDR_TEST_CONTROL);
    for (int q = 0; q < QUEUES; q += 9) begin
      axi_read(16'h0100 + 16'(4 * q));
      axi_read(16'h0200 + 16'(4 * q));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(16'h0300 + 16'(4 * lane));
      axi_read(count_address(lane, lane % 3, lane * 7));
    end
    wait_axi();
    require(test_control_known, "TEST_CONTROL read after reset");
    test_control_reset_value: assert (test_control_default == 32'h0000_00f3)
      else fail($sformatf("TEST_CONTROL reset value 0x%08h, expected tap 3 and capture mask 4'b1111",
                          test_control_default));

    // address bits [1:0] and write bits above the fields are ignored
    axi_read(16'h0003);
    axi_read(16'h0206);
    axi_write(16'h0100 + 16'(4 * 13) + 16'd1, 32'habcd_9000);
    axi_write(ADDR_TEST_CONTROL + 16'd2, 32'hffff_ff0e);
    wait_axi();
    axi_read(16'h0100 + 16'(4 * 13));
    axi_read(ADDR_TEST_CONTROL);
    wait_axi();

    // unmapped addresses and kind 3
    foreach (unmapped[i]) begin
      axi_read(unmapped[i]);
      axi_write(unmapped[i], 32'h0000_5555);
    end

    // writes to read-only registers, bad strobes, quanta below the minimum
    axi_write(ADDR_INFO, 32'h1234_5678);
    axi_write(ADDR_STATUS, 32'h0);
    axi_write(16'h0200 + 16'(4 * 3), 32'd7);
    axi_write(16'h0300 + 16'(4 * 2), 32'd9);
    axi_write(count_address(1, 0, 5), 32'd11);
    axi_write(16'h0100 + 16'(4 * 7), 32'd16383);
    axi_write(16'h0100 + 16'(4 * 7), 32'd0);
    axi_write(16'h0100 + 16'(4 * 8), 32'd30000, 4'b0111);
    axi_write(16'h0100 + 16'(4 * 8), 32'd30000, 4'b0000);
    axi_write(ADDR_TEST_CONTROL, 32'h0000_0012, 4'b0001);
    axi_read(16'h0100 + 16'(4 * 7));
    axi_read(16'h0100 + 16'(4 * 8));
    axi_read(ADDR_TEST_CONTROL);
    axi_read(ADDR_INFO);
    axi_read(16'h0200 + 16'(4 * 3));
    wait_axi();

    // accepted writes and their read-back
    axi_write(16'h0100 + 16'(4 * 9), 32'd16384);
    axi_write(16'h0100 + 16'(4 * 10), 32'd65535);
    axi_write(16'h0100 + 16'(4 * 11), 32'd49154);
    axi_write(ADDR_TEST_CONTROL, 32'h0000_00a5);
    wait_axi();
    axi_read(16'h0100 + 16'(4 * 9));
    axi_read(16'h0100 + 16'(4 * 10));
    axi_read(16'h0100 + 16'(4 * 11));
    axi_read(ADDR_TEST_CONTROL);
    wait_axi();

    // a read and a write of one register at one edge
    axi_write_read(16'h0100 + 16'(4 * 12), 32'd30000);
    axi_write_read(ADDR_TEST_CONTROL, 32'h0000_0033);
    axi_write_read(16'h0100 + 16'(4 * 12), 32'd40000);
    wait_axi();
    axi_read(16'h0100 + 16'(4 * 12));
    axi_read(ADDR_TEST_CONTROL);
    wait_axi();
    require(together_done >= 3, "a read and a write of one register accepted at one edge");

    // a second request presented before the first response is taken
    eager = 1'b1;
    ready_delay_max = 6;
    for (int n = 0; n < 6; n++) begin
      axi_write(16'h0100 + 16'(4 * (20 + n)), 32'(20000 + n));
      axi_read(16'h0100 + 16'(4 * (20 + n)));
      axi_read(16'h0200 + 16'(4 * n));
    end
    wait_axi();
    eager = 1'b0;

    // counter reads racing the updates of the same word
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 600; n++) begin
        void'(send(lane, lane, make_hash(n % 128, lane), 100));
      end
    end
    drain_rate = 30;
    drain_queue_limit = 8;
    for (int n = 0; n < 100; n++) begin
      axi_read(count_address(n % LANES, 0, n % LANES));
      if (n % 10 == 0) begin
        axi_read(16'h0200 + 16'(4 * (n % LANES)));
      end
    end
    run_until_idle();
    drain_rate = 0;
    ready_delay_max = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(count_address(lane, 0, lane));
      axi_read(count_address(lane, 1, lane));
    end
    wait_axi();

    // counter reads displacing defers of the word they read, one queue at a time in every lane
    // the streams are cut only when the reads are done, so that every read meets a defer
    for (int q = 0; q < QUEUES; q++) begin
      bit raced;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 200; n++) begin
          void'(send(lane, q, make_hash(q, 300 + lane), n < 5 ? 16383 : 1000));
        end
      end
      run_cycles(16);
      for (int lane = 0; lane < LANES; lane++) begin
        axi_read(count_address(lane, 1, q));
      end
      wait_axi();
      raced = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        raced &= lane_items[lane].size() > 0;
        lane_items[lane].delete();
      end
      require(raced, $sformatf("defers of queue %0d in every lane until its reads were done", q));
    end
    run_until_idle();

    // every counter word: admits, defers and drops of every queue in every lane, read back at the end
    // desc_data holds the last descriptor while desc_valid is low, so idle cycles repeat its queue and kind
    hold_idle_data = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = 0; q < QUEUES; q++) begin
        for (int n = 0; n < 5; n++) begin
          void'(send(lane, q, make_hash(64 + q, 200), 16383));
          lane_idle(lane, 3);
        end
        for (int n = 0; n <= WAYS; n++) begin
          void'(send(lane, q, make_hash(64 + q, 201 + n), 10));
        end
      end
    end
    run_until_idle();
    hold_idle_data = 1'b0;
    require(model.nonzero_count() == LANES * 3 * QUEUES, "every counter word nonzero");

    // sets full in one lane, then FULL_COUNT racing
    for (int n = 0; n < WAYS + 3; n++) begin
      void'(send(2, 40, make_hash(77, 100 + n), 10));
    end
    run_until_idle();
    axi_read(16'h0300 + 16'(4 * 2));
    wait_axi();
    print_stats();
    require(model.stats.table_full_drops > 0, "table-full drops for FULL_COUNT");
    require(slverr_seen >= 30, "SLVERR responses");
    final_sample = -1;
  endtask

  task automatic test_flow();
    int quanta[LANES] = '{49154, 52000, 55555, 58000, 60000, 62000, 65534, 65535};
    model.clear_stats();
    for (int lane = 0; lane < LANES; lane++) begin
      axi_write(16'h0100 + 16'(4 * (10 + lane)), 32'(quanta[lane]));
    end
    wait_axi();
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit [23:0] hash;
        hash = make_hash(lane * 9 + phase, 1000 + lane);
        for (int n = 0; n < 700; n++) begin
          int length;
          case (random_range(0, 9))
            0: length = 0;
            1: length = random_range(1, 2000);
            2, 3: length = 16383;
            default: length = random_range(8000, 16383);
          endcase
          void'(send(lane, 10 + lane, hash, length));
          if (phase == 3 && n % 50 == 49) begin
            lane_idle(lane, random_range(1, 4));
          end
        end
      end
      for (int n = 0; n < 700; n++) begin
        if (random_range(0, 99) < 20 + 20 * phase) begin
          drain(10 + random_range(0, 7), 1);
        end else begin
          drain_idle(1);
        end
      end
      if (phase == 1) begin
        for (int lane = 0; lane < LANES; lane += 2) begin
          axi_write(16'h0100 + 16'(4 * (10 + lane)), 32'(quanta[LANES - 1 - lane]));
        end
      end
      run_until_idle();
    end
    print_stats();
    require(model.stats.carry_steps > 0, "sums past 65,535");
    require(model.stats.steps > 0 && model.stats.admits > 0 && model.stats.defers > 0, "admits, defers and steps");
    require(model.stats.zero_lengths > 0, "length 0");
    require(model.stats.restarts_behind > 0, "a flow restarted after its round passed it");
    require(model.stats.quantum_broadcasts >= 4, "quantum writes under traffic");
    final_sample = -1;
  endtask

  // every queue in every way of every lane, judged live and then idle against its own round
  // the rounds rise or fall with the queue number, so a way judged with another queue's round goes wrong
  task automatic liveness_sweep(bit rising, int pass);
    longint base;
    int fillers[2];
    base = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (model.pending_round(q) > base) begin
        base = model.pending_round(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      drain(q, int'(base + 1 + (rising ? q : QUEUES - 1 - q) - model.pending_round(q)));
    end
    run_until_idle();

    // the filler queue of each half keeps its round above or below the half it fills
    fillers = rising ? '{QUEUES - 1, 0} : '{QUEUES / 2, QUEUES / 2 - 1};
    for (int half = 0; half < 2; half++) begin
      int filler;
      int tag;
      filler = fillers[half];
      tag = 100 * pass + 10 * half;

      // four live ways, so a new flow finds the table full
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set_index = 0; set_index < SETS; set_index++) begin
          int q;
          q = QUEUES / 2 * half + set_index / WAYS;
          for (int way = 0; way < WAYS; way++) begin
            void'(send(lane, way == set_index % WAYS ? q : filler, make_hash(set_index, tag + way), 64));
          end
          send_expect(lane, filler, make_hash(set_index, tag + 8), 64, KIND_DROP, 0);
        end
      end
      run_until_idle();

      // the queues of this half advance, so one way of each set is idle and a new flow takes it
      for (int n = 0; n < QUEUES / 2; n++) begin
        drain(QUEUES / 2 * half + n, 1);
      end
      run_until_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set_index = 0; set_index < SETS; set_index++) begin
          send_expect(lane, filler, make_hash(set_index, tag + 9), 64, KIND_ADMIT, -1);
        end
      end
      run_until_idle();

      // every way idle again before the next fill
      drain(filler, 1);
      run_until_idle();
    end
  endtask

  task automatic reset_between_cases();
    clk_reset_assert();
    run_cycles(20);
    clk_reset_release();
    run_cycles(SWEEP_CYCLES + 40);
    if (clk_phase != 1) begin
      fail("sweep did not end after a reset between cases");
    end
  endtask

  // a set shared by flows of queues at different rounds
  task automatic test_sets();
    int queue_a;
    int queue_b;
    int queue_c;
    model.clear_stats();
    liveness_sweep(1'b1, 0);
    reset_between_cases();
    liveness_sweep(1'b0, 1);
    reset_between_cases();
    require(model.stats.table_full_drops >= 2 * 2 * LANES * SETS
            && model.stats.misses_reclaim >= 2 * 2 * LANES * SETS, "every queue in every way, live and idle");
    model.clear_stats();
    queue_a = 1;
    queue_b = 2;
    queue_c = 5;
    drain(queue_b, 900);
    drain(queue_a, 7);
    drain(queue_c, 200);
    run_until_idle();

    // every way live: queue 1 at round 7, queue 2 at 900, queue 5 at 200
    // lanes 0 to 3 leave gaps, lanes 4 to 7 send back to back
    for (int lane = 0; lane < LANES; lane++) begin
      int set_index;
      int gap;
      set_index = 5 + lane;
      gap = lane < 4 ? 8 : 0;
      send_expect(lane, queue_a, make_hash(set_index, 1), 16284, KIND_ADMIT, 7);
      lane_idle(lane, gap);
      send_expect(lane, queue_b, make_hash(set_index, 2), 500, KIND_ADMIT, 900 % 16);
      lane_idle(lane, gap);
      for (int n = 0; n < WAYS - 2; n++) begin
        send_expect(lane, queue_c, make_hash(set_index, 10 + n), 1000, KIND_ADMIT, 200 % 16);
        lane_idle(lane, gap);
      end
    end
    run_until_idle();
    drain(queue_b, 1);
    run_until_idle();

    // a miss of queue 5 may reclaim only the idle way of queue 2, tested against round 901
    for (int lane = 0; lane < LANES; lane++) begin
      int set_index;
      int gap;
      set_index = 5 + lane;
      gap = lane < 4 ? 8 : 0;
      send_expect(lane, queue_c, make_hash(set_index, 20), 1000, KIND_ADMIT, 200 % 16);
      lane_idle(lane, gap);
      send_expect(lane, queue_a, make_hash(set_index, 1), 200, KIND_DEFER, 8);
      lane_idle(lane, gap);
      send_expect(lane, queue_c, make_hash(set_index, 21), 1000, KIND_DROP, 0);
      lane_idle(lane, gap);
      // the same hash on another queue is another flow
      send_expect(lane, queue_b, make_hash(set_index, 1), 1000, KIND_DROP, 0);
    end
    run_until_idle();
    drain(queue_a, 2);
    run_until_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      int set_index;
      set_index = 5 + lane;
      send_expect(lane, queue_c, make_hash(set_index, 21), 1000, KIND_ADMIT, 200 % 16);
      send_expect(lane, queue_a, make_hash(set_index, 1), 1000, KIND_DROP, 0);
    end
    run_until_idle();
    drain(queue_c, 1);
    run_until_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      int set_index;
      set_index = 5 + lane;
      send_expect(lane, queue_a, make_hash(set_index, 1), 1000, KIND_ADMIT, 9);
      for (int n = 0; n < WAYS - 1; n++) begin
        send_expect(lane, 30 + n, make_hash(set_index, 50 + n), 100, KIND_ADMIT, 0);
      end
      send_expect(lane, 40, make_hash(set_index, 60), 100, KIND_DROP, 0);
    end
    run_until_idle();

    // contention on two sets per lane with random queues and drains
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 3000; n++) begin
        int flow;
        flow = random_range(0, 11);
        void'(send(lane, 50 + flow % 6, make_hash(100 + (flow & 1), flow + lane * 16), random_range(0, 16383)));
      end
    end
    for (int n = 0; n < 3000; n++) begin
      if (random_range(0, 99) < 25) begin
        drain(50 + random_range(0, 5), 1);
      end else begin
        drain_idle(1);
      end
    end
    run_until_idle();
    print_stats();
    require(model.stats.misses_reclaim > 100 && model.stats.table_full_drops > 100, "reclaims and table-full drops");
    require(model.stats.hits_idle > 0, "hits on idle entries");
    final_sample = -1;
  endtask

  task automatic test_horizon();
    model.clear_stats();
    for (int lane = 0; lane < LANES; lane++) begin
      bit [23:0] hash;
      hash = make_hash(lane * 3, 7);
      // sixteen rounds of one quantum each, then past the horizon
      for (int n = 0; n < 40; n++) begin
        if (n == 0) begin
          send_expect(lane, 20 + lane, hash, 16383, KIND_ADMIT, 0);
        end else if (n < 16) begin
          send_expect(lane, 20 + lane, hash, 16383, KIND_DEFER, n);
        end else begin
          send_expect(lane, 20 + lane, hash, 16383, KIND_DROP, 0);
        end
        lane_idle(lane, lane);
      end
    end
    run_until_idle();
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 400; n++) begin
          void'(send(lane, 20 + (lane + n) % 8, make_hash(lane * 3 + n % 2, 7 + n % 3), random_range(8000, 16383)));
          if (random_range(0, 9) == 0) begin
            lane_idle(lane, 1);
          end
        end
      end
      for (int n = 0; n < 400; n++) begin
        if (random_range(0, 99) < 8 + 8 * round) begin
          drain(20 + random_range(0, 7), random_range(1, 2));
        end else begin
          drain_idle(1);
        end
      end
      run_until_idle();
    end
    print_stats();
    require(model.stats.horizon_drops > 200, "drops past the horizon");
    require(model.stats.defers > 200, "defers up to the horizon");
    require(model.stats.corrected > 50, "packets corrected in flight");
    final_sample = -1;
  endtask

  task automatic test_drain();
    model.clear_stats();
    // a storm of one queue with that queue in every stage of every lane
    for (int storm = 0; storm < 6; storm++) begin
      int q;
      q = 3 + storm;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < 300; n++) begin
          void'(send(lane, q, make_hash(n % 7 + lane, n % 5), storm % 2 == 0 ? random_range(0, 16383) : random_range(60, 400)));
        end
      end
      for (int n = 0; n < 300; n++) begin
        if (storm < 2 || random_range(0, 99) < 70) begin
          drain(q, 1);
        end else begin
          drain(random_range(0, 63), 1);
        end
      end
      if (storm == 2 || storm == 5) begin
        for (int n = 0; n < 6; n++) begin
          axi_write(16'h0100 + 16'(4 * q), 32'(16384 + 5000 * n));
        end
      end
      run_until_idle();
    end

    // reports in bursts with gaps, two queues interleaved, quantum writes colliding
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 1500; n++) begin
        void'(send(lane, 12 + n % 2, make_hash(n % 16, n % 3), random_range(0, 12000)));
      end
    end
    for (int n = 0; n < 150; n++) begin
      drain(12, random_range(1, 3));
      drain(13, random_range(0, 2));
      drain_idle(random_range(0, 6));
    end
    for (int n = 0; n < 12; n++) begin
      axi_write(16'h0100 + 16'(4 * (12 + n % 2)), 32'(random_range(16384, 65535)));
    end
    run_until_idle();
    print_stats();
    require(model.stats.drained_window > 100, "admits in the drained-bucket window");
    require(model.stats.corrected > 1000, "packets corrected in every stage");
    require(model.stats.raised_for_decision > 0, "a finish round raised for the decision");
    require(drain_collisions > 0, "a drain report colliding with a quantum write");
    final_sample = -1;
  endtask

  // four sets, each with one flow of queue 0 and live flows of queue 1, which never advances in this run
  // a new flow of queue 1 finds the set full at the current round of queue 0 and takes the way of queue 0 one round later
  task automatic round_bit_case(int first_set);
    int round;
    round = int'(model.pending_round(0));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int n = 0; n < WAYS; n++) begin
          if (n == way) begin
            send_expect(lane, 0, make_hash(first_set + way, 20), 100, KIND_ADMIT, round % 16);
          end else begin
            send_expect(lane, 1, make_hash(first_set + way, 21 + n), 100, KIND_ADMIT, 0);
          end
        end
        send_expect(lane, 1, make_hash(first_set + way, 30), 100, KIND_DROP, 0);
      end
    end
    run_until_idle();
    drain(0, 1);
    run_until_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        send_expect(lane, 1, make_hash(first_set + way, 31), 100, KIND_ADMIT, 0);
      end
    end
    run_until_idle();
  endtask

  task automatic test_wrap();
    longint target;
    int block;
    int stale_sets[10] = '{0, 1, 2, 3, 4, 8, 16, 32, 64, SETS - 1};
    // with the case at round 50, the rounds of the cases have each bit set once and clear once
    int case_rounds[3] = '{2048, 6000, 65000};
    int case_next;
    model.clear_stats();

    // flows of queue 0 charged near a full quantum, in lane 2 at round 50 and in lane 1 at round 100
    drain(0, 50);
    run_until_idle();
    send_expect(2, 0, make_hash(40, 3), 16300, KIND_ADMIT, 50 % 16);
    send_expect(2, 0, make_hash(41, 3), 16300, KIND_ADMIT, 50 % 16);
    // every lane leaves more in sets that only the scrub epoch reaches: the lowest set with each index bit,
    // set 0, set 3 and set 127
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (stale_sets[i]) begin
        send_expect(lane, 0, make_hash(stale_sets[i], 3), 16300, KIND_ADMIT, 50 % 16);
      end
    end
    run_until_idle();
    round_bit_case(96);
    drain(0, 49);
    run_until_idle();
    send_expect(1, 0, make_hash(60, 9), 16000, KIND_ADMIT, 100 % 16);
    run_until_idle();

    // 65,536 advances of queue 0 bring it back to round 50 modulo 2^16
    // lane 3 keeps a descriptor on offer on four sets, so scrubs are forced
    // lane 2 touches set 41 every other cycle, so its idle flow there goes by the access scrub
    // the other lanes idle through most of an epoch, then keep a descriptor on offer across the end of epochs 2 to 4,
    // with the queue and tag of the stale flows, so that their forced scrubs carry that tag
    target = 65536 + 50;
    block = 0;
    case_next = 0;
    while (model.pending_round(0) < target) begin
      int reports;
      bit near_wrap;
      if (case_next < 3 && model.pending_round(0) >= case_rounds[case_next]) begin
        round_bit_case(100 + 4 * case_next);
        case_next++;
      end
      reports = int'(target - model.pending_round(0));
      if (reports > 1000) begin
        reports = 1000;
      end
      near_wrap = model.pending_round(0) + reports > 65000;
      begin
        longint epoch_edge;
        epoch_edge = (model.pending_round(0) + reports) / EPOCH_ADVANCES * EPOCH_ADVANCES;
        if (epoch_edge > model.pending_round(0)
            && epoch_edge >= 2 * EPOCH_ADVANCES && epoch_edge <= 4 * EPOCH_ADVANCES) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane != 2 && lane != 3) begin
              for (int n = 0; n < int'(epoch_edge - model.pending_round(0)) + 450; n++) begin
                void'(send(lane, 0, make_hash(9 + n % 4, 3), 0));
              end
            end
          end
        end
      end
      for (int n = 0; n < reports; n++) begin
        drain(0, 1);
        if (near_wrap) begin
          drain_idle(2);
        end
      end
      for (int n = 0; n < (near_wrap ? 3 * reports : reports); n++) begin
        void'(send(3, 1, make_hash(9 + n % 4, 5), 0));
        if (n % 2 == 0) begin
          void'(send(2, 1, make_hash(41, 8), 0));
        end else begin
          lane_idle(2, 1);
        end
      end
      if (block == 33) begin
        // the flow of lane 1 returns more than 2^15 rounds later
        send_expect(1, 0, make_hash(60, 9), 1000, KIND_ADMIT, -1);
      end
      // one flow a lane with three packets a report, which always exceed one quantum, so the flow runs ahead
      if (near_wrap) begin
        for (int lane = 4; lane < LANES; lane++) begin
          for (int n = 0; n < 3 * reports; n++) begin
            void'(send(lane, 0, make_hash(lane + 8, lane), random_range(5462, 9000)));
          end
        end
      end
      run_until_idle();
      block++;
    end

    // an entry left at round 50 would now look live with its bytes charged
    send_expect(2, 0, make_hash(40, 3), 200, KIND_ADMIT, 50 % 16);
    send_expect(2, 0, make_hash(41, 3), 200, KIND_ADMIT, 50 % 16);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (stale_sets[i]) begin
        send_expect(lane, 0, make_hash(stale_sets[i], 3), 200, KIND_ADMIT, 50 % 16);
      end
    end
    run_until_idle();
    drain(0, 300);
    for (int lane = 4; lane < LANES; lane++) begin
      for (int n = 0; n < 300; n++) begin
        void'(send(lane, 0, make_hash(n % 3, lane), random_range(2000, 16383)));
      end
    end
    run_until_idle();
    print_stats();
    require(model.stats.wrapped_rounds > 0, "a round past 65,535");
    require(model.epoch_ends.size() >= 2, "two scrub epochs");
    require(scrub_drops[3] > 0, "a forced scrub that drops desc_ready");
    require(model.stats.defers > 100 && model.stats.wrapped_defers > 0, "defers of queue 0 across the wrap");
    require(case_next == 3, "full sets at rounds with every bit set and every bit clear");
    require(scrub_saturated[0] >= 3 && scrub_saturated[1] >= 3, "every scrub forced after three epoch ends in lanes 0 and 1");
    final_sample = -1;
  endtask

  task automatic background_traffic(int cycles);
    generator = GEN_WORKLOAD;
    drain_rate = 60;
    drain_queue_limit = 64;
    counter_reads_on = 1;
    run_cycles(cycles);
  endtask

  task automatic test_clk_reset();
    bit [31:0] data;
    bit [1:0] resp;
    model.clear_stats();
    fill_pools(1'b0);
    for (int attempt = 0; attempt < 3; attempt++) begin
      int resets_before;
      background_traffic(1200);
      counter_reads_on = 0;
      wait_axi();

      // a counter read and a quantum write, then rst_n while they wait on the clk domain
      axi_pair(16'h0100 + 16'(4 * 17), 32'd33333, count_address(attempt, 0, 5));
      if (attempt == 0) begin
        clk_reset_assert();
      end else begin
        int waited;
        waited = 0;
        while (!(read_busy && ar_taken) && waited < 1000) begin
          tick();
          waited++;
        end
        run_cycles(attempt - 1);
        clk_reset_assert();
      end
      resets_before = slverr_seen;
      // accesses offered during the reset wait for the sweep to end
      axi_read(16'h0200 + 16'(4 * 5));
      axi_write(16'h0100 + 16'(4 * 18), 32'd20000);
      axi_read(16'h0100 + 16'(4 * 18));
      run_cycles(20 + 7 * attempt);
      clk_reset_release();
      run_cycles(SWEEP_CYCLES + 60);
      wait_axi();
      $display("NOTE clk reset %0d: %0d SLVERR responses for the waiting requests", attempt, slverr_seen - resets_before);
    end
    background_traffic(1500);
    print_stats();
    final_sample = -1;
  endtask

  task automatic test_axi_reset();
    model.clear_stats();
    fill_pools(1'b0);
    for (int attempt = 0; attempt < 3; attempt++) begin
      background_traffic(1000);
      counter_reads_on = 0;
      wait_axi();
      axi_read(count_address(attempt + 2, 1, 9));
      if (attempt == 2) begin
        axi_write(16'h0100 + 16'(4 * 30), 32'd45000);
      end
      while (!(read_busy && ar_taken)) begin
        tick();
      end
      axi_reset_assert();
      read_ops.delete();
      write_ops.delete();
      run_cycles(16 + 3 * attempt);
      // offered in the first cycle after the release
      axi_read(16'h0200 + 16'(4 * 9));
      axi_write(16'h0100 + 16'(4 * 31), 32'(30000 + attempt));
      axi_reset_release();
      wait_axi();
      axi_read(16'h0100 + 16'(4 * 31));
      axi_read(16'h0100 + 16'(4 * 30));
      wait_axi();
    end
    background_traffic(1000);
    print_stats();
    final_sample = -1;
  endtask

  // the slave outputs that an AXI-domain reset holds low
  function automatic void axi_outputs_low(string moment, string where);
    string high;
    high = "";
    if (s_axi_awready) begin
      high = {high, " s_axi_awready"};
    end
    if (s_axi_wready) begin
      high = {high, " s_axi_wready"};
    end
    if (s_axi_arready) begin
      high = {high, " s_axi_arready"};
    end
    if (s_axi_bvalid) begin
      high = {high, s_axi_bready ? " s_axi_bvalid (taken)" : " s_axi_bvalid"};
    end
    if (s_axi_rvalid) begin
      high = {high, s_axi_rready ? " s_axi_rvalid (taken)" : " s_axi_rvalid"};
    end
    axi_reset_outputs_low: assert (high == "")
      else fail($sformatf("%s high at %s, %s", high.substr(1, high.len() - 1), moment, where));
  endfunction

  function automatic void axi_responses_low(string moment, string where);
    axi_dropped_response: assert (!s_axi_bvalid && !s_axi_rvalid)
      else fail($sformatf("bvalid %b rvalid %b at %s, %s", s_axi_bvalid, s_axi_rvalid, moment, where));
  endfunction

  // a read accepted, then dropped by axi_rst_n low for 6 aclk cycles
  task automatic axi_reset_drop(bit [15:0] address, int delay, bit ready_high, inout int cases, inout int owed);
    string where;
    string level;
    int edge_index;
    bit [31:0] data;
    bit [1:0] resp;
    level = ready_high ? "high" : "low";
    where = $sformatf("read 0x%04h, fall %0d clk cycles after its address, bready and rready %s in reset", address,
                      delay, level);

    axi_read(address);
    while (!(read_busy && ar_taken)) begin
      tick();
    end

    // rready stays low until the fall, so the response is still owed when the reset starts
    rready_hold = AXI_TIMEOUT;
    run_cycles(delay);
    require(read_busy, $sformatf("response still owed at the fall, %s", where));
    if (r_held) begin
      owed++;
    end
    cases++;
    ready_in_axi_reset = ready_high;
    axi_reset_assert();
    read_ops.delete();
    write_ops.delete();

    // every aclk edge with axi_rst_n low
    edge_index = 0;
    while (1) begin
      if (aclk == 1'b0) begin
        edge_index++;
        axi_outputs_low($sformatf("aclk edge %0d after axi_rst_n fell", edge_index), where);
      end
      if (edge_index == 6) begin
        break;
      end
      tick();
    end

    // the edges of the synchronized release
    axi_reset_release();
    ready_in_axi_reset = 1'b0;
    edge_index = 1;
    axi_outputs_low("aclk edge 1 after axi_rst_n rose", where);
    while (edge_index < AXI_RELEASE_EDGES) begin
      tick();
      if (aclk == 1'b0) begin
        edge_index++;
        axi_outputs_low($sformatf("aclk edge %0d after axi_rst_n rose", edge_index), where);
      end
    end

    // no late response for the dropped read
    while (edge_index < 10) begin
      tick();
      if (aclk == 1'b0) begin
        edge_index++;
        axi_responses_low($sformatf("aclk edge %0d after axi_rst_n rose", edge_index), where);
      end
    end

    read_now_value(ADDR_INFO, data, resp);
    axi_info_after_reset: assert (resp == 2'b00 && data == INFO_VALUE)
      else fail($sformatf("INFO after the reset: response %0d data 0x%08h, %s", resp, data, where));
    axi_read(address);
    wait_axi();
  endtask

  task automatic test_axi_reset_outputs();
    bit [15:0] address;
    int cases;
    int owed;
    model.clear_stats();
    fill_pools(1'b0);
    background_traffic(300);
    counter_reads_on = 0;
    wait_axi();
    cases = 0;
    owed = 0;
    for (int ready_high = 0; ready_high < 2; ready_high++) begin
      for (int delay = 0; delay <= 6; delay++) begin
        for (int target = 0; target < 4; target++) begin
          case (target)
            0: address = ADDR_INFO;
            1: address = ADDR_TEST_CONTROL;
            2: address = 16'h0200 + 16'(4 * random_range(0, QUEUES - 1));
            default: address = count_address(0, random_range(0, 2), random_range(0, QUEUES - 1));
          endcase
          axi_reset_drop(address, delay, ready_high[0], cases, owed);
        end
      end
    end
    $display("NOTE %0d of %0d dropped reads had rvalid up and waiting when axi_rst_n fell", owed, cases);
    require(owed > 0, "a read response waiting when axi_rst_n fell");
    print_stats();
    final_sample = -1;
  endtask

  // scan clock cycle in test mode: sample at the low phase, then one rising edge
  // p2 rises as scan_clk falls, so the readies are sampled a quarter period later
  task automatic scan_cycle();
    #(2.5ns);
    scan_sample();
    #(2.5ns);
    scan_clk = 1'b1;
    #(5ns);
    scan_clk = 1'b0;
  endtask

  // every phase pulses in capture with the full mask, so the reset and the sweep run on the phases
  function automatic void scan_sample();
    bit [LANES:0] readies;
    readies = {drain_ready, desc_ready};
    scan_cycles++;
    if (scan_watch == 1 && scan_cycles > RESET_LATENCY + 1) begin
      test_mode_reset_low: assert (readies == '0)
        else fail($sformatf("test mode: ready high %0d scan cycles after rst_n fell: desc_ready %b drain_ready %b",
                            scan_cycles, desc_ready, drain_ready));
    end
    if (scan_watch == 2) begin
      test_mode_ready_held: assert ((scan_readies_up & ~readies) == '0)
        else fail($sformatf("test mode: ready fell after the sweep: desc_ready %b drain_ready %b", desc_ready,
                            drain_ready));
      test_mode_sweep_length: assert ((readies & ~scan_readies_up) == '0 || scan_cycles >= SWEEP_CYCLES)
        else fail($sformatf("test mode: ready rose %0d scan cycles after rst_n rose: desc_ready %b drain_ready %b",
                            scan_cycles, desc_ready, drain_ready));
      scan_readies_up |= readies;
      if (scan_readies_up == '1 && scan_ready_rise < 0) begin
        scan_ready_rise = scan_cycles;
      end
    end
  endfunction

  task automatic scan_write_attempt(bit [15:0] address, bit [31:0] data);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int n = 0; n < 24; n++) begin
      #(2.5ns);
      aw_done |= s_axi_awvalid && s_axi_awready;
      w_done |= s_axi_wvalid && s_axi_wready;
      #(2.5ns);
      scan_clk = 1'b1;
      #(1ns);
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
      end
      #(4ns);
      scan_clk = 1'b0;
    end
    $display("NOTE test mode write 0x%08h: address %0s, data %0s", data, aw_done ? "taken" : "not taken",
             w_done ? "taken" : "not taken");
  endtask

  // wait for a point where clk and aclk are both low before an aclk rising edge
  task automatic clocks_low_point();
    do begin
      @(negedge clk);
    end while (aclk != 1'b0);
  endtask

  task automatic test_test_control();
    bit [31:0] written;
    model.clear_stats();
    background_traffic(400);
    generator = GEN_NONE;
    drain_rate = 0;
    counter_reads_on = 0;
    run_until_idle();
    wait_axi();
    written = {24'd0, 4'b1111, 1'b0, test_control_default[2:0] ^ 3'b101};
    axi_write(ADDR_TEST_CONTROL, written);
    axi_read(ADDR_TEST_CONTROL);
    wait_axi();
    run_cycles(8);

    // test mode with capture on every phase: writes and both resets must leave TEST_CONTROL alone
    cycling = 1'b0;
    clocks_low_point();
    test_mode = 1'b1;
    scan_en = 1'b0;
    clk_phase = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    desc_valid = '0;
    drain_valid = 1'b0;
    repeat (4) scan_cycle();
    scan_write_attempt(ADDR_TEST_CONTROL, 32'h0000_0052);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_rst_n = 1'b0;
    rst_n = 1'b0;
    scan_watch = 1;
    scan_cycles = 0;
    repeat (8) scan_cycle();
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    scan_watch = 2;
    scan_cycles = 0;
    scan_ready_rise = -1;
    scan_readies_up = '0;
    repeat (200) scan_cycle();
    scan_watch = 0;
    $display("NOTE test mode: every ready up %0d scan cycles after rst_n rose", scan_ready_rise);
    test_mode_sweep: assert (scan_ready_rise >= SWEEP_CYCLES && scan_ready_rise <= READY_TIMEOUT)
      else fail($sformatf("test mode: readies %b up by %0d scan cycles after rst_n rose, expected all within %0d",
                          scan_readies_up, scan_ready_rise, READY_TIMEOUT));
    scan_write_attempt(ADDR_TEST_CONTROL, 32'h0000_0061);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) scan_cycle();
    clocks_low_point();
    test_mode = 1'b0;
    cycling = 1'b1;

    // back in functional mode: the value written before test mode must read back
    clk_phase = 3;
    clk_reset_rise = edge_count - SWEEP_CYCLES;
    ready_deadline = edge_count + 4;
    lane_up = '0;
    drain_up = 1'b0;
    axi_ready_up = 1'b1;
    model.reset();
    epochs_seen = 0;
    clear_set_accesses();
    test_control_shadow = written;
    run_cycles(4);
    axi_read(ADDR_TEST_CONTROL);
    axi_read(ADDR_STATUS);
    wait_axi();
    while (clk_phase != 1) begin
      tick();
    end

    // a clk reset outside test mode restores the reset value
    clk_reset_assert();
    run_cycles(20);
    clk_reset_release();
    run_cycles(SWEEP_CYCLES + 40);
    axi_read(ADDR_TEST_CONTROL);
    wait_axi();

    // reset in test mode, sweep finished on clk
    // every queue is at round 1 first. test mode writes no SRAM, so leaving it at the sweep's midpoint
    // leaves every queue-state word to the second half of the sweep, which writes each word once
    for (int q = 0; q < QUEUES; q++) begin
      drain(q, 1);
    end
    run_until_idle();
    cycling = 1'b0;
    clocks_low_point();
    test_mode = 1'b1;
    clk_phase = 0;
    rst_n = 1'b0;
    scan_watch = 1;
    scan_cycles = 0;
    repeat (8) scan_cycle();
    rst_n = 1'b1;
    scan_watch = 2;
    scan_cycles = 0;
    scan_ready_rise = -1;
    scan_readies_up = '0;
    repeat (RELEASE_LATENCY - SWEEP_CYCLES / 2) scan_cycle();
    scan_watch = 0;
    clocks_low_point();
    test_mode = 1'b0;
    begin
      int edges;
      int lanes_up;
      int rise[LANES];
      edges = 0;
      lanes_up = 0;
      rise = '{default: -1};
      while (lanes_up < LANES && edges < READY_TIMEOUT) begin
        @(negedge clk);
        edges++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (desc_ready[lane] && rise[lane] < 0) begin
            rise[lane] = edges;
            lanes_up++;
          end
        end
      end
      // partitions 2 and 3 run on the inverted phases, so they left the reset half a scan cycle earlier
      // and their sweep is one address ahead. their queue 0 keeps round 1 and is not sent to them below
      foreach (rise[lane]) begin
        sweep_split: assert (rise[lane] == SWEEP_CYCLES / 2 - lane / 4)
          else fail($sformatf("lane %0d: desc_ready rose %0d clk edges after test mode, expected %0d", lane,
                              rise[lane], SWEEP_CYCLES / 2 - lane / 4));
      end
    end
    cycling = 1'b1;
    clk_phase = 3;
    clk_reset_rise = edge_count - SWEEP_CYCLES;
    ready_deadline = edge_count + 8;
    lane_up = '0;
    drain_up = 1'b0;
    axi_ready_up = 1'b0;
    model.reset();
    epochs_seen = 0;
    clear_set_accesses();
    while (clk_phase != 1) begin
      tick();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = lane / 4; q < QUEUES; q++) begin
        send_expect(lane, q, make_hash(q + 64 * (lane % 2), 40 + lane), 100, KIND_ADMIT, 0);
      end
    end
    run_until_idle();
    reset_between_cases();

    background_traffic(600);
    print_stats();
    final_sample = -1;
  endtask

  // clocks
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  endtask

  initial begin
    longint limit_cycles;
    clk = 1'b0;
    aclk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    desc_valid = '0;
    desc_data = '0;
    drain_valid = 1'b0;
    drain_queue = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    model = new();
    init_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15;
    foreach (test_name[i]) begin
      random_state = random_state * 31 + 64'(test_name[i]);
    end
    case (test_name)
      "workload": limit_cycles = 80000;
      "wrap": limit_cycles = 160000;
      default: limit_cycles = 60000;
    endcase

    fork
      run_clocks();
      begin
        #(real'(limit_cycles) * period_ns * 1ns);
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, limit_cycles);
        stop_run();
      end
    join_none

    cycling = 1'b1;
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "flow": test_flow();
      "sets": test_sets();
      "horizon": test_horizon();
      "drain": test_drain();
      "wrap": test_wrap();
      "clk_reset": test_clk_reset();
      "axi_reset": test_axi_reset();
      "axi_reset_outputs": test_axi_reset_outputs();
      "registers": test_registers();
      "test_control": test_test_control();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks(final_sample);

    $display("NOTE %s: %0d edges, %0d decisions checked, %0d reads, %0d writes", test_name, edge_count,
             decisions_seen, reads_done, writes_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
