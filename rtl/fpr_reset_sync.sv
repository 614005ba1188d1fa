module fpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // both edges of the reset are taken on clk, so no register or macro
  // input of this domain changes between clock edges when it asserts
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // in test mode the reset comes straight from a port, never from a
  // register that a scan chain shifts through
  assign rst_out_n = scan_mode ? test_rst_n : stage2;

endmodule
