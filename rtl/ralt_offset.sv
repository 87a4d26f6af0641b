// Offset removal

// Each rail keeps a DC estimate of 10 integer and 16 fraction bits. A popped
// word is corrected by the integer part of the estimate, and the estimate then
// moves toward the word by its error shifted right by DC_LEAK. The result
// leaves three cycles after the FIFO slot, in the I cycle in which the lanes
// take it, and odd cycles without a slot give a zero sample.

module ralt_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] frame,
  input  logic [3:0]  dc_leak,
  input  logic        fifo_slot,
  input  logic        fifo_real,
  input  logic [9:0]  fifo_i,
  input  logic [9:0]  fifo_q,
  input  logic        fifo_ovr,
  output logic        meas_valid,
  output logic        meas_real,
  output logic [10:0] meas_i,
  output logic [10:0] meas_q,
  output logic        meas_ovr
);

  logic        word_slot;
  logic        word_real;
  logic        word_ovr;
  logic        corrected_slot;
  logic        corrected_real;
  logic        corrected_ovr;
  logic        odd_cycle;
  logic [3:0]  leak;
  logic [3:0]  corrected_leak;
  logic [9:0]  rail_in [2];
  logic [10:0] rail_out [2];

  assign odd_cycle = frame[0];
  assign rail_in[0] = fifo_i;
  assign rail_in[1] = fifo_q;

  // slot flags and a local copy of the leak setting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak <= '0;
      word_slot <= 1'b0;
      word_real <= 1'b0;
      word_ovr <= 1'b0;
      corrected_slot <= 1'b0;
      corrected_real <= 1'b0;
      corrected_ovr <= 1'b0;
      corrected_leak <= '0;
    end else begin
      leak <= dc_leak;
      word_slot <= fifo_slot;
      word_real <= fifo_slot && fifo_real;
      word_ovr <= fifo_ovr;
      corrected_slot <= word_slot;
      corrected_real <= word_real;
      corrected_ovr <= word_real && word_ovr;
      corrected_leak <= leak;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic [9:0]  word;
    logic [10:0] corrected;
    logic [26:0] error;
    logic [25:0] step;
    logic [25:0] dc;

    // popped word, correction and estimate error
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        corrected <= '0;
        error <= '0;
      end else begin
        word <= rail_in[r];
        corrected <= {word[9], word} - ((leak == 4'd0) ? 11'd0 : {dc[25], dc[25:16]});
        error <= {word[9], word, 16'd0} - {dc[25], dc};
      end
    end

    // The synthesis settings pick the two subtractions above by their line
    // numbers (81 and 82) for Brent-Kung carry trees, so any line added or
    // removed above them must be made up for

    // estimate update
    // A word's correction and its update take one DC_LEAK, and DC_LEAK = 0
    // clears the estimate.
    assign step = 26'($signed(error) >>> corrected_leak);

    logic dc_clk;

    // The gate also opens while the reset is asserted, so that a simulation
    // whose reset starts low without an edge still loads the reset value
    ralt_clock_gate u_gate_dc (
      .clk         (clk),
      .enable      (corrected_real || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (dc_clk)
    );

    always_ff @(posedge dc_clk or negedge rst_n) begin
      if (!rst_n) begin
        dc <= '0;
      end else begin
        dc <= (corrected_leak == 4'd0) ? 26'd0 : dc + step;
      end
    end

    assign rail_out[r] = corrected;
  end

  logic sample_clk;

  // sample for the lanes, changed at the end of odd cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= odd_cycle && corrected_slot;
    end
  end

  // This gate opens during reset too, like the estimate gates
  ralt_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (odd_cycle || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_real <= 1'b0;
      meas_ovr <= 1'b0;
      meas_i <= '0;
      meas_q <= '0;
    end else begin
      meas_real <= corrected_real;
      meas_ovr <= corrected_ovr;
      meas_i <= corrected_real ? rail_out[0] : '0;
      meas_q <= corrected_real ? rail_out[1] : '0;
    end
  end

endmodule
