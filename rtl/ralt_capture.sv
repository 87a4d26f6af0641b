// ADC pin registers, in three leaf clusters behind their own test clock muxes

module ralt_capture (
  input  logic        adc_clk,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_ovr,
  output logic [20:0] word,
  output logic        word_valid
);

  logic [20:0] pins;
  logic        group_0_clk;
  logic        group_1_clk;
  logic        group_2_clk;

  assign pins = {adc_ovr, adc_q, adc_i};

  // Leaf clocks
  ralt_clock_mux u_clock_mux_0 (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (group_0_clk)
  );

  ralt_clock_mux u_clock_mux_1 (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (group_1_clk)
  );

  ralt_clock_mux u_clock_mux_2 (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (group_2_clk)
  );

  // I[6:0] and the valid flag. A word counts only from the first edge after
  // the capture domain leaves reset.
  always_ff @(posedge group_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      word[6:0]  <= '0;
      word_valid <= 1'b0;
    end else begin
      word[6:0]  <= pins[6:0];
      word_valid <= 1'b1;
    end
  end

  // I[9:7], Q[3:0]
  always_ff @(posedge group_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      word[13:7] <= '0;
    end else begin
      word[13:7] <= pins[13:7];
    end
  end

  // Q[9:4], overrange
  always_ff @(posedge group_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      word[20:14] <= '0;
    end else begin
      word[20:14] <= pins[20:14];
    end
  end

endmodule
