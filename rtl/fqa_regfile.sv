module fqa_regfile
  import fqa_pkg::*;
#(
  parameter logic [2:0] TAP_RESET = 3'd3
) (
  input  logic               aclk,
  input  logic               arst,
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [15:0]        s_axi_awaddr,
  input  logic [2:0]         s_axi_awprot,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [15:0]        s_axi_araddr,
  input  logic [2:0]         s_axi_arprot,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  input  logic               ready,

  output logic               quantum_valid,
  output logic [QUEUE_W-1:0] quantum_queue,
  output logic [15:0]        quantum_value,
  input  logic               quantum_accept,

  output logic [QUEUE_W-1:0] round_queue,
  input  logic [15:0]        round_value,

  output logic               counter_read_valid,
  output logic [2:0]         counter_read_lane,
  output logic [QUEUE_W-1:0] counter_read_queue,
  input  logic               counter_read_done,
  input  logic [63:0]        counter_read_data,

  output logic [2:0]         full_count_lane,
  input  logic [31:0]        full_count_value,

  output logic [2:0]         stagger_tap,
  output logic [3:0]         capture_mask
);

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_INFO,
    TARGET_STATUS,
    TARGET_TEST,
    TARGET_QUANTUM,
    TARGET_ROUND,
    TARGET_FULL,
    TARGET_COUNT
  } target_t;

  // register map, byte offset ignored
  function automatic target_t decode(input logic [15:2] address);
    if (address[15:4] == '0) begin
      case (address[3:2])
        2'd0: decode = TARGET_INFO;
        2'd1: decode = TARGET_STATUS;
        2'd2: decode = TARGET_TEST;
        default: decode = TARGET_NONE;
      endcase
    end else if (address[15:8] == 8'h01) begin
      decode = TARGET_QUANTUM;
    end else if (address[15:8] == 8'h02) begin
      decode = TARGET_ROUND;
    end else if (address[15:5] == 11'h018) begin
      decode = TARGET_FULL;
    end else if (address[15:13] == 3'b010 && address[9:8] != 2'b11) begin
      decode = TARGET_COUNT;
    end else begin
      decode = TARGET_NONE;
    end
  endfunction

  localparam logic [31:0] INFO_VALUE = {16'd0, 8'(QUEUES), 4'(LANES), 4'(WAYS)};

  logic               clk_up;

  logic               read_address_ready;
  logic               read_data_valid;
  logic               write_address_ready;
  logic               write_data_ready;
  logic               write_response_valid;

  logic               read_decode;
  logic               read_request;
  logic [15:2]        read_address;
  target_t            read_target;
  logic               read_remote;
  logic               read_error;
  logic               read_busy;
  logic               read_ack;
  logic               read_start;
  logic [QUEUE_W-1:0] read_queue;
  logic [31:0]        read_value;
  logic [31:0]        read_result;

  logic               address_held;
  logic               data_held;
  logic               write_request;
  logic [15:2]        write_address;
  logic [15:0]        write_data;
  logic               write_strobe_full;
  target_t            write_target;
  logic               write_allowed;
  logic               write_error;
  logic               write_busy;
  logic               write_ack;
  logic               write_start;
  logic               test_write;

  logic [15:0]        shadow_data;
  logic [QUEUES-1:0]  shadow_clock;
  logic [15:0]        quantum_shadow [QUEUES];
  logic               test_clock;

  // requests to the clk domain use a four-phase handshake of levels, because a
  // clk pulse can fall between aclk edges. every request answered while the clk
  // domain is seen in reset gets SLVERR, and a waiting one is withdrawn while
  // ready is low, so the clk side never starts it after the sweep. a new
  // address is accepted only when the clk side is idle, which also covers an
  // aclk reset alone
  assign clk_up = ready && !rst;

  // arst follows axi_rst_n down without waiting for aclk, so these outputs are low
  // from the start of an AXI-domain reset until its synchronized release
  assign s_axi_arready = read_address_ready && !arst;
  assign s_axi_rvalid = read_data_valid && !arst;
  assign s_axi_awready = write_address_ready && !arst;
  assign s_axi_wready = write_data_ready && !arst;
  assign s_axi_bvalid = write_response_valid && !arst;

  // read address channel
  assign read_target = decode(read_address);
  assign read_remote = read_target != TARGET_NONE && read_target != TARGET_INFO && read_target != TARGET_STATUS;

  always_ff @(posedge aclk) begin
    if (arst) begin
      read_address_ready <= 1'b0;
      read_decode <= 1'b0;
      read_request <= 1'b0;
      read_data_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_address_ready <= clk_up && !read_busy && !read_ack && !read_decode && !read_request && !read_data_valid
                            && !(s_axi_arvalid && read_address_ready);

      if (s_axi_arvalid && read_address_ready) begin
        read_decode <= 1'b1;
      end

      if (read_decode) begin
        read_decode <= 1'b0;
        read_request <= read_remote;
        read_data_valid <= !read_remote;
        read_error <= read_target == TARGET_NONE || !clk_up;
      end

      if (read_request && (read_ack || !clk_up)) begin
        read_request <= 1'b0;
        read_data_valid <= 1'b1;
        read_error <= !read_ack;
      end

      if (read_data_valid && s_axi_rready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_arvalid && read_address_ready) begin
      read_address <= s_axi_araddr[15:2];
    end

    if (read_decode) begin
      case (read_target)
        TARGET_INFO: s_axi_rdata <= clk_up ? INFO_VALUE : '0;
        TARGET_STATUS: s_axi_rdata <= {31'd0, clk_up};
        default: s_axi_rdata <= '0;
      endcase
    end

    if (read_request) begin
      s_axi_rdata <= read_ack ? read_result : '0;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

  // write address and data channels
  assign write_target = decode(write_address);
  assign write_allowed = write_strobe_full
                         && (write_target == TARGET_TEST || (write_target == TARGET_QUANTUM && write_data >= DEFAULT_QUANTUM));

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_request <= 1'b0;
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_address_ready <= clk_up && !write_busy && !write_ack && !address_held
                             && !(s_axi_awvalid && write_address_ready);
      write_data_ready <= clk_up && !write_busy && !write_ack && !data_held && !(s_axi_wvalid && write_data_ready);

      if (s_axi_awvalid && write_address_ready) begin
        address_held <= 1'b1;
      end

      if (s_axi_wvalid && write_data_ready) begin
        data_held <= 1'b1;
      end

      if (address_held && data_held && !write_request && !write_response_valid) begin
        write_request <= write_allowed;
        write_response_valid <= !write_allowed;
        write_error <= !write_allowed;
      end

      if (write_request && (write_ack || !clk_up)) begin
        write_request <= 1'b0;
        write_response_valid <= 1'b1;
        write_error <= !write_ack;
      end

      if (write_response_valid && s_axi_bready) begin
        write_response_valid <= 1'b0;
        address_held <= 1'b0;
        data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && write_address_ready) begin
      write_address <= s_axi_awaddr[15:2];
    end

    if (s_axi_wvalid && write_data_ready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe_full <= &s_axi_wstrb;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // clk side of reads
  // the value is taken at the end of the first busy cycle. a write started in
  // the same cycle takes effect at that edge at the earliest, so a read and a
  // write accepted together return the old value
  assign read_start = read_request && !read_busy && !read_ack && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_ack <= 1'b0;
      counter_read_valid <= 1'b0;
    end else begin
      if (read_start) begin
        read_busy <= 1'b1;
        counter_read_valid <= read_target == TARGET_COUNT;
      end

      if (read_busy && (read_target != TARGET_COUNT || counter_read_done)) begin
        read_busy <= 1'b0;
        read_ack <= 1'b1;
        counter_read_valid <= 1'b0;
      end

      if (read_ack && !read_request) begin
        read_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_queue <= read_address[7:2];
      counter_read_lane <= read_address[12:10];
    end

    if (read_busy) begin
      read_result <= read_value;
    end
  end

  assign round_queue = read_queue;
  assign counter_read_queue = read_queue;
  assign full_count_lane = read_queue[2:0];

  always_comb begin
    case (read_target)
      TARGET_TEST: read_value = {24'd0, capture_mask, 1'b0, stagger_tap};
      TARGET_QUANTUM: read_value = {16'd0, quantum_shadow[read_queue]};
      TARGET_ROUND: read_value = {16'd0, round_value};
      TARGET_FULL: read_value = full_count_value;
      default: begin
        case (read_address[9:8])
          2'd0: read_value = 32'(counter_read_data[ADMIT_COUNT_W-1:0]);
          2'd1: read_value = 32'(counter_read_data[ADMIT_COUNT_W+:DEFER_COUNT_W]);
          default: read_value = 32'(counter_read_data[63-:DROP_COUNT_W]);
        endcase
      end
    endcase
  end

  // clk side of writes
  assign write_start = write_request && !write_busy && !write_ack && ready;
  assign test_write = write_busy && write_target == TARGET_TEST;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
      write_ack <= 1'b0;
      quantum_valid <= 1'b0;
    end else begin
      if (write_start) begin
        write_busy <= 1'b1;
        quantum_valid <= write_target == TARGET_QUANTUM;
      end

      if (test_write || quantum_accept) begin
        write_busy <= 1'b0;
        write_ack <= 1'b1;
        quantum_valid <= 1'b0;
      end

      if (write_ack && !write_request) begin
        write_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      quantum_queue <= write_address[7:2];
      quantum_value <= write_data;
    end
  end

  // quanta shadow, loaded with the default during the clk reset
  assign shadow_data = rst ? DEFAULT_QUANTUM : quantum_value;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_shadow
    fqa_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (quantum_accept && quantum_queue == QUEUE_W'(queue))),
      .test_enable (test_mode),
      .gated_clk   (shadow_clock[queue])
    );

    logic [15:0] quantum;

    always_ff @(posedge shadow_clock[queue]) begin
      quantum <= shadow_data;
    end

    assign quantum_shadow[queue] = quantum;
  end

  // test control, frozen in test mode: the gate opens only for a reset or a write, and
  // never while test_mode is 1
  fqa_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (!test_mode && (rst || test_write)),
    .test_enable (1'b0),
    .gated_clk   (test_clock)
  );

  always_ff @(posedge test_clock) begin
    if (rst) begin
      stagger_tap <= TAP_RESET;
      capture_mask <= 4'b1111;
    end else if (test_write) begin
      stagger_tap <= write_data[2:0];
      capture_mask <= write_data[7:4];
    end
  end

endmodule
