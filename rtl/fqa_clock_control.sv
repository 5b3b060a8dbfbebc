module fqa_clock_control
  import fqa_pkg::*;
(
  input  logic              clk,
  input  logic              aclk,
  input  logic              rst_n,
  input  logic              axi_rst_n,

  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [2:0]        stagger_tap,
  input  logic [3:0]        capture_mask,

  output logic              top_clk,
  output logic              top_aclk,
  output logic [PAIRS-1:0]  pair_clk,
  output logic              rst,
  output logic              arst
);

  logic [3:0] phase;
  logic [3:0] capture_enable;
  logic [3:0] test_clk;
  logic       rst_sync_n;
  logic       arst_sync_n;

  // stagger phases
  assign phase[0] = scan_clk;

  fqa_clock_inv u_phase2_inv (
    .clk   (phase[0]),
    .clk_n (phase[2])
  );

  fqa_delay_line u_delay_line (
    .clk         (phase[0]),
    .tap         (stagger_tap),
    .clk_delayed (phase[1])
  );

  fqa_clock_inv u_phase3_inv (
    .clk   (phase[1]),
    .clk_n (phase[3])
  );

  // capture gates
  // test enable is tied low because capture picks the phases through the enable and
  // shift opens every gate through scan_en
  for (genvar k = 0; k < 4; k++) begin : g_phase
    assign capture_enable[k] = scan_en | capture_mask[k];

    fqa_clock_gate u_capture_gate (
      .clk         (phase[k]),
      .enable      (capture_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (test_clk[k])
    );
  end

  // clock muxes
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    fqa_clock_mux u_pair_mux (
      .clk0   (clk),
      .clk1   (test_clk[k]),
      .select (test_mode),
      .clk    (pair_clk[k])
    );
  end

  fqa_clock_mux u_clk_mux (
    .clk0   (clk),
    .clk1   (test_clk[0]),
    .select (test_mode),
    .clk    (top_clk)
  );

  fqa_clock_mux u_aclk_mux (
    .clk0   (aclk),
    .clk1   (test_clk[0]),
    .select (test_mode),
    .clk    (top_aclk)
  );

  // reset synchronizers
  fqa_sync u_rst_sync (
    .clk (top_clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // the AXI domain's reset is asserted with the pin, so that the slave's ready and
  // valid outputs fall at once, and released through the synchronizer
  fqa_reset_sync u_arst_sync (
    .clk        (top_aclk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (arst_sync_n)
  );

  assign rst = ~rst_sync_n;
  assign arst = ~arst_sync_n;

endmodule
