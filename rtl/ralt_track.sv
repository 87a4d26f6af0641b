// Code-delay loop and altitude

// From the early and late powers of each tracked period the loop forms
// e = early - late, moves the clamped integrator by e >>> KI_SHIFT and sets the
// rate to 2^23 + integ + (e >>> KP_SHIFT), clamped. The five stages after the
// late power finish ten cycles after the late window closes. The NCO works one
// cycle ahead, so the new rate goes into a register that shows the rate of the
// next cycle from cycle B + 2(m+1) + 11 on. At each boundary in track the
// altitude takes the prompt delay.

module ralt_track #(
  parameter int LAGS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] frame,

  input  logic        power_valid,
  input  logic [1:0]  power_kind,
  input  logic [31:0] power,

  input  logic        loop_enable,
  input  logic        loop_clear,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        altitude_enable,
  input  logic [10:0] rep_half_index,
  input  logic [23:0] rep_phase,

  output logic [23:0] nco_rate,
  output logic [23:0] nco_rate_next,
  output logic        prompt_valid,
  output logic [31:0] prompt_power,
  output logic [24:0] altitude,
  output logic        altitude_update
);

  localparam int M = LAGS / 2;
  localparam logic [1:0] KIND_EARLY = 2'd1;
  localparam logic [1:0] KIND_PROMPT = 2'd2;
  localparam logic [1:0] KIND_LATE = 2'd3;
  localparam logic [11:0] LOAD_FRAME = 12'(2 * (M + 1) + 10);
  localparam logic [23:0] NOMINAL_RATE = 24'h800000;
  localparam logic signed [23:0] LIMIT = 24'sd762600;

  // A shifted error that fits 23 bits is added at 24 bits, and a larger one
  // clamps the sum whatever the operand holds.
  typedef struct packed {
    logic               high;
    logic               low;
    logic signed [22:0] value;
  } step_t;

  // room between an operand and the limits: LIMIT - base and -LIMIT - base
  typedef struct packed {
    logic signed [22:0] up;
    logic signed [22:0] down;
  } room_t;

  function automatic step_t narrow(logic signed [32:0] shifted);
    step_t step;
    step.high = !shifted[32] && (shifted[31:22] != 10'd0);
    step.low = shifted[32] && (shifted[31:22] != 10'h3FF);
    step.value = shifted[22:0];
    return step;
  endfunction

  function automatic room_t room_of(logic signed [20:0] base);
    room_t room;
    room.up = 23'(LIMIT) - 23'(base);
    room.down = -23'(LIMIT) - 23'(base);
    return room;
  endfunction

  // clamp(base + step, -LIMIT, LIMIT)
  function automatic logic signed [20:0] clamp_sum(logic signed [20:0] base, step_t step, room_t room);
    if (step.high || (!step.low && (step.value > room.up))) begin
      return 21'(LIMIT);
    end else if (step.low || (step.value < room.down)) begin
      return 21'(-LIMIT);
    end
    return 21'(24'(base) + 24'(step.value));
  endfunction

  logic               update_armed;
  logic [31:0]        early;
  logic               early_arrived;
  logic               late_arrived;
  logic               update_active;
  logic               update_clk;
  logic               reset_active;

  logic               error_valid;
  logic signed [32:0] error;
  logic               step_valid;
  step_t              step_integral;
  step_t              step_proportional;
  room_t              integral_room;
  logic               integrated_valid;
  logic signed [20:0] integ;
  logic               bounded_valid;
  room_t              proportional_room;
  logic               rate_ready;
  logic [23:0]        rate_pending;
  logic [23:0]        rate_following;
  logic signed [20:0] offset;

  logic signed [11:0] prompt_half;
  logic               altitude_load;
  logic               altitude_clk;

  // prompt power for the lock monitor
  assign prompt_valid = power_valid && (power_kind == KIND_PROMPT);
  assign prompt_power = power;

  // The loop takes only periods whose boundary saw loop_enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_armed <= 1'b0;
    end else if (loop_clear) begin
      update_armed <= 1'b0;
    end else if (frame == 12'd0) begin
      update_armed <= loop_enable;
    end
  end

  // The clock gates also open while the reset is asserted, so that a
  // simulation whose reset starts low without an edge still loads the reset
  // values
  assign reset_active = !rst_n;

  assign early_arrived = power_valid && (power_kind == KIND_EARLY);
  assign late_arrived = power_valid && (power_kind == KIND_LATE) && update_armed;

  // update clock
  // One gate clocks the whole update, since its stages load one cycle apart.
  // No register on it changes while every term is clear, and each keeps its
  // own enable.
  assign update_active = loop_clear || early_arrived || late_arrived || error_valid || step_valid
    || integrated_valid || bounded_valid || (frame == LOAD_FRAME);

  ralt_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_active || reset_active),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
    end else if (early_arrived) begin
      early <= power;
    end
  end

  // discriminator, shifts, integrator, rate
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error <= '0;
      step_valid <= 1'b0;
      step_integral <= '0;
      step_proportional <= '0;
      integral_room <= '0;
      integrated_valid <= 1'b0;
      integ <= '0;
      bounded_valid <= 1'b0;
      proportional_room <= '0;
      rate_ready <= 1'b0;
      rate_pending <= NOMINAL_RATE;
    end else if (loop_clear) begin
      error_valid <= 1'b0;
      step_valid <= 1'b0;
      integrated_valid <= 1'b0;
      integ <= '0;
      bounded_valid <= 1'b0;
      rate_ready <= 1'b0;
    end else begin
      error_valid <= late_arrived;
      if (late_arrived) begin
        error <= $signed({1'b0, early}) - $signed({1'b0, power});
      end

      step_valid <= error_valid;
      if (error_valid) begin
        step_integral <= narrow(error >>> ki_shift);
        step_proportional <= narrow(error >>> kp_shift);
        integral_room <= room_of(integ);
      end

      integrated_valid <= step_valid;
      if (step_valid) begin
        integ <= clamp_sum(integ, step_integral, integral_room);
      end

      bounded_valid <= integrated_valid;
      if (integrated_valid) begin
        proportional_room <= room_of(integ);
      end

      // 2^23 + offset is offset with its sign bit inverted.
      if (bounded_valid) begin
        rate_ready <= 1'b1;
        rate_pending <= {~offset[20], {3{offset[20]}}, offset[19:0]};
      end else if (frame == LOAD_FRAME) begin
        rate_ready <= 1'b0;
      end
    end
  end

  assign offset = clamp_sum(integ, step_proportional, proportional_room);

  // rate of the next cycle, and of this one
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_following <= NOMINAL_RATE;
    end else if (loop_clear) begin
      rate_following <= NOMINAL_RATE;
    end else if (rate_ready && (frame == LOAD_FRAME)) begin
      rate_following <= rate_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_rate <= NOMINAL_RATE;
    end else begin
      nco_rate <= loop_clear ? NOMINAL_RATE : rate_following;
    end
  end

  assign nco_rate_next = rate_following;

  // altitude
  // ((m - H) * 2^24 - phase) mod (2046 * 2^24), shifted right by 10: the
  // integer part borrows one whenever the phase is not zero.
  assign prompt_half = 12'(M) - {1'b0, rep_half_index} - {11'd0, (rep_phase != 24'd0)};

  assign altitude_load = (frame == 12'd0) && altitude_enable;

  ralt_clock_gate u_gate_altitude (
    .clk         (clk),
    .enable      (altitude_load || reset_active),
    .test_enable (test_enable),
    .gated_clk   (altitude_clk)
  );

  always_ff @(posedge altitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      altitude <= '0;
    end else begin
      altitude[24:14] <= (prompt_half < 0) ? 11'(prompt_half + 12'sd2046) : 11'(prompt_half);
      altitude[13:0] <= 14'((24'd0 - rep_phase) >> 10);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      altitude_update <= 1'b0;
    end else begin
      altitude_update <= altitude_load;
    end
  end

endmodule
