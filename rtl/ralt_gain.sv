// Receiver gain control

// Each period from boundary to boundary counts the overranged samples and sums
// |I| + |Q| of the corrected samples, tagged by the sample's cycle. At a gain
// boundary the counts of the period before the last one are compared with the
// limits, because the last period is still in flight, and the gain steps by one.
// The new gain is set at the end of frame 4,091, so the output register of the
// transmit code takes it at the boundary itself.

module ralt_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [11:0]        frame,

  input  logic               meas_valid,
  input  logic signed [10:0] meas_i,
  input  logic signed [10:0] meas_q,
  input  logic               meas_ovr,

  input  logic               gain_auto,
  input  logic [4:0]         gain_manual,
  input  logic [11:0]        ovr_limit,
  input  logic [23:0]        mag_low,
  input  logic [23:0]        mag_high,
  input  logic               gain_boundary,

  output logic [4:0]         gain_value,
  output logic               gain_up,
  output logic               gain_down,
  output logic [10:0]        overranges,
  output logic               overrange_event
);

  localparam logic [4:0] GAIN_RESET = 5'd16;
  localparam logic [4:0] GAIN_MAX = 5'd31;

  logic [10:0] magnitude_i;
  logic [10:0] magnitude_q;
  logic [11:0] sample_magnitude;
  logic        sample_overrange;
  logic        sample_first;
  logic [22:0] period_sum;
  logic [10:0] period_overranges;
  logic [22:0] last_sum;
  logic [10:0] last_overranges;
  logic        step_down;
  logic        step_up;
  logic        period_end;
  logic        last_clk;
  logic        reset_active;

  assign magnitude_i = meas_i[10] ? 11'(-meas_i) : 11'(meas_i);
  assign magnitude_q = meas_q[10] ? 11'(-meas_q) : 11'(meas_q);
  assign period_end = frame == 12'd4091;
  assign overranges = last_overranges;
  assign overrange_event = sample_first && 12'(period_overranges) > ovr_limit;

  // The gate also opens while the reset is asserted, so that a simulation
  // whose reset starts low without an edge still loads the reset values
  assign reset_active = !rst_n;

  // Sample stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_magnitude <= '0;
      sample_overrange <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_magnitude <= meas_valid ? 12'(magnitude_i) + 12'(magnitude_q) : 12'd0;
      sample_overrange <= meas_valid && meas_ovr;
      sample_first <= frame == 12'd0;
    end
  end

  // Period counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_sum <= '0;
      period_overranges <= '0;
    end else if (sample_first) begin
      period_sum <= 23'(sample_magnitude);
      period_overranges <= 11'(sample_overrange);
    end else begin
      period_sum <= period_sum + 23'(sample_magnitude);
      period_overranges <= period_overranges + 11'(sample_overrange);
    end
  end

  // Counts of the last period
  ralt_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (sample_first || reset_active),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sum <= '0;
      last_overranges <= '0;
    end else begin
      last_sum <= period_sum;
      last_overranges <= period_overranges;
    end
  end

  // Decision, stable long before the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_down <= 1'b0;
      step_up <= 1'b0;
    end else begin
      step_down <= 12'(last_overranges) > ovr_limit || 24'(last_sum) > mag_high;
      step_up <= 24'(last_sum) < mag_low;
    end
  end

  // Gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_value <= GAIN_RESET;
      gain_up <= 1'b0;
      gain_down <= 1'b0;
    end else begin
      gain_up <= 1'b0;
      gain_down <= 1'b0;
      if (period_end) begin
        if (!gain_auto) begin
          gain_value <= gain_manual;
        end else if (gain_boundary && step_down) begin
          if (gain_value != 5'd0) begin
            gain_value <= gain_value - 5'd1;
            gain_down <= 1'b1;
          end
        end else if (gain_boundary && step_up) begin
          if (gain_value != GAIN_MAX) begin
            gain_value <= gain_value + 5'd1;
            gain_up <= 1'b1;
          end
        end
      end
    end
  end

endmodule
