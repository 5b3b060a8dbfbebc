module fqa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta;

  // asserted with the pin, released on the second edge after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_sync_n <= meta;
    end
  end

endmodule
