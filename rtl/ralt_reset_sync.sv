// Reset synchronizer: asynchronous assertion, two-stage release

module ralt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_rst_n;
  logic stage_1;
  logic stage_2;

  // The clear input is ignored in test mode, because it comes from a scan flop
  // and would reset this chain segment while it shifts.
  assign stage_rst_n = rst_n & (test_mode | ~clear);

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test bypass
  assign sync_rst_n = test_mode ? rst_n : stage_2;

endmodule
