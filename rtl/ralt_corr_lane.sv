// One correlator lane

// The lane latches its tap in the I cycle and adds or subtracts the I sample in
// the next cycle and the Q sample in the cycle after, so both rails meet the
// same chip. One adder serves both rails, whose sums rotate through active_sum
// and parked_sum every cycle (active_sum holds I in odd cycles). The dump comes
// in the even cycle that closes the window, while the last Q sample is added,
// and loads the finished I sum and the adder's output into the chain stage.

module ralt_corr_lane #(
  parameter bit FOLD = 1'b0
) (
  input  logic        clk,
  input  logic        chain_clk,
  input  logic        rst_n,
  input  logic        latch_chip,
  input  logic        tap,
  input  logic [10:0] sample,
  input  logic        dump,
  input  logic [21:0] chain_in_i,
  input  logic [21:0] chain_in_q,
  output logic [21:0] stage_i,
  output logic [21:0] stage_q
);

  logic        chip;
  logic [21:0] active_sum;
  logic [21:0] parked_sum;
  logic [21:0] addend;
  logic [21:0] sum;
  logic [21:0] dump_i;
  logic [21:0] dump_q;

  // product of the sample with the chip, as a one's complement plus carry in
  assign addend = {{11{sample[10] ^ chip}}, sample ^ {11{chip}}};
  assign sum = active_sum + addend + {21'd0, chip};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= 1'b0;
      active_sum <= '0;
      parked_sum <= '0;
    end else begin
      if (latch_chip) begin
        chip <= tap;
      end
      active_sum <= dump ? '0 : parked_sum;
      parked_sum <= dump ? '0 : sum;
    end
  end

  // chain stage
  // Tracking lanes feed the squarer directly, so they store each sum as its
  // sign and the magnitude bits inverted by it, the form the squarer takes.
  if (FOLD) begin : g_fold
    assign dump_i = {parked_sum[21], parked_sum[20:0] ^ {21{parked_sum[21]}}};
    assign dump_q = {sum[21], sum[20:0] ^ {21{sum[21]}}};
  end else begin : g_plain
    assign dump_i = parked_sum;
    assign dump_q = sum;
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_i <= '0;
      stage_q <= '0;
    end else begin
      stage_i <= dump ? dump_i : chain_in_i;
      stage_q <= dump ? dump_q : chain_in_q;
    end
  end

endmodule
