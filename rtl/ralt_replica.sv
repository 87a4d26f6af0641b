// Replica code generator

// A 24-bit phase accumulator advances the half-chip index H on each carry, the
// replica LFSR steps whenever H becomes even, and every carry shifts the tapped
// delay line. We compute the carry one cycle ahead and register it once per
// group of eight taps, so no strobe net has to cross the bank in the cycle that
// uses it. A move to delay D is built from ten stored jump matrices in frames
// 4081 to 4090 and replaces the update at the end of frame 4091. The lanes see
// the delay line through a dither: in an I cycle they take the line one half
// chip ahead with a probability equal to the NCO phase, so their sums follow
// the fractional delay as well.

module ralt_replica #(
  parameter int LAGS = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [11:0]     frame,
  input  logic [23:0]     nco_rate_next,
  input  logic            loop_clear,
  input  logic            move_en,
  input  logic [10:0]     move_delay,
  output logic [10:0]     rep_half_index,
  output logic [23:0]     rep_phase,
  output logic [LAGS-1:0] taps
);

  localparam int GROUPS = (LAGS + 7) / 8;
  localparam logic [11:0] PREPARE_FRAME = 12'd4080;
  localparam logic [11:0] DECIDE_FRAME = 12'd4090;
  localparam logic [10:0] LAST_HALF = 11'd2045;
  localparam logic [23:0] NOMINAL_RATE = 24'h800000;

  // A matrix over GF(2) is kept as ten 10-bit rows, row r in bits
  // 10r + 9 to 10r, and row r marks the state bits whose sum becomes bit r.
  typedef logic [99:0] matrix_t;

  // one LFSR step
  function automatic matrix_t step_matrix();
    matrix_t m;
    m = '0;
    for (int r = 0; r < 9; r++) begin
      m[10 * r + r + 1] = 1'b1;
    end
    m[90] = 1'b1;
    m[93] = 1'b1;
    return m;
  endfunction

  function automatic matrix_t multiply(matrix_t a, matrix_t b);
    matrix_t p;
    p = '0;
    for (int r = 0; r < 10; r++) begin
      for (int c = 0; c < 10; c++) begin
        if (a[10 * r + c]) begin
          p[10 * r +: 10] = p[10 * r +: 10] ^ b[10 * c +: 10];
        end
      end
    end
    return p;
  endfunction

  function automatic matrix_t jump_matrix(int power_log2);
    matrix_t m;
    m = step_matrix();
    for (int i = 0; i < power_log2; i++) begin
      m = multiply(m, m);
    end
    return m;
  endfunction

  logic [23:0] phase;
  logic [23:0] phase_ahead;
  logic [24:0] rate_sum;
  logic [24:0] nominal_sum;
  logic [24:0] next_sum;
  logic        move_next;
  logic        move_now;
  logic        strobe_next;
  logic        strobe_generator;
  logic [10:0] half_index;
  logic [9:0]  lfsr;
  logic        chip_next;

  logic [10:0] move_half;
  logic [9:0]  move_chip;
  logic [9:0]  jump_state;
  logic [3:0]  jump_index;
  logic        jump_active;
  logic [9:0]  jumped [10];
  logic        jump_clk;
  logic        half_clk;
  logic        lfsr_clk;
  logic        reset_active;

  logic [LAGS-1:0] line;
  logic [16:0]     dither;
  logic            lead_next;
  logic            lead_chip;

  // jump matrices A^(2^i)
  for (genvar i = 0; i < 10; i++) begin : g_jump
    localparam matrix_t JUMP = jump_matrix(i);
    for (genvar r = 0; r < 10; r++) begin : g_row
      assign jumped[i][r] = ^(JUMP[10 * r +: 10] & jump_state);
    end
  end

  assign move_chip = move_half[10:1];

  // The clock gates also open while the reset is asserted, so that a
  // simulation whose reset starts low without an edge still loads the reset
  // values
  assign reset_active = !rst_n;

  // move preparation
  ralt_clock_gate u_gate_jump (
    .clk         (clk),
    .enable      ((frame == PREPARE_FRAME) || jump_active || reset_active),
    .test_enable (test_enable),
    .gated_clk   (jump_clk)
  );

  always_ff @(posedge jump_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_half <= '0;
      jump_state <= '1;
      jump_index <= '0;
      jump_active <= 1'b0;
    end else if (frame == PREPARE_FRAME) begin
      move_half <= (move_delay == '0) ? '0 : 11'd2046 - move_delay;
      jump_state <= '1;
      jump_index <= '0;
      jump_active <= 1'b1;
    end else if (jump_active) begin
      if (move_chip[jump_index]) begin
        jump_state <= jumped[jump_index];
      end
      jump_index <= jump_index + 4'd1;
      jump_active <= (jump_index != 4'd9);
    end
  end

  // NCO, one cycle ahead
  // phase_ahead holds the phase of the next cycle, so the carry registered at
  // the end of this cycle is the strobe of the next one. loop_clear makes the
  // next rate nominal. That sum needs no adder, so loop_clear arrives late and
  // only picks between two finished sums.
  assign rate_sum = {1'b0, phase_ahead} + {1'b0, nco_rate_next};
  assign nominal_sum = {phase_ahead[23], ~phase_ahead[23], phase_ahead[22:0]};
  assign next_sum = loop_clear ? nominal_sum : rate_sum;
  assign move_next = move_en && (frame == DECIDE_FRAME);
  assign strobe_next = move_next || next_sum[24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_ahead <= NOMINAL_RATE;
      move_now <= 1'b0;
    end else begin
      phase <= phase_ahead;
      phase_ahead <= move_next ? '0 : next_sum[23:0];
      move_now <= move_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_generator <= 1'b0;
    end else begin
      strobe_generator <= strobe_next;
    end
  end

  // half-chip index and replica LFSR
  assign chip_next = move_now ? jump_state[0] : (half_index[0] ? lfsr[1] : lfsr[0]);

  ralt_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (move_now || strobe_generator || reset_active),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_index <= '0;
    end else if (move_now) begin
      half_index <= move_half;
    end else begin
      half_index <= (half_index == LAST_HALF) ? '0 : half_index + 11'd1;
    end
  end

  ralt_clock_gate u_gate_lfsr (
    .clk         (clk),
    .enable      (move_now || (strobe_generator && half_index[0]) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '1;
    end else if (move_now) begin
      lfsr <= jump_state;
    end else begin
      lfsr <= {lfsr[3] ^ lfsr[0], lfsr[9:1]};
    end
  end

  assign rep_half_index = half_index;
  assign rep_phase = phase;

  // dither
  // The lanes latch in I cycles only, so the lead is kept low in Q cycles and
  // stays low throughout search, where the phase of every I cycle is zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= '1;
    end else begin
      dither <= {dither[15:0], dither[16] ^ dither[13]};
    end
  end

  assign lead_next = frame[0] && (dither[11:0] < phase_ahead[23:12]);
  assign lead_chip = half_index[0] ? lfsr[1] : lfsr[0];

  // delay line, one strobe and one lead copy per group of eight taps
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 8 * g;
    localparam int LAST = (8 * g + 7 < LAGS - 1) ? 8 * g + 7 : LAGS - 1;

    logic                 strobe;
    logic                 lead;
    logic                 tap_clk;
    logic [LAST:FIRST]    tap;
    logic [LAST:FIRST]    tap_in;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe <= 1'b0;
        lead <= 1'b0;
      end else begin
        strobe <= strobe_next;
        lead <= lead_next;
      end
    end

    for (genvar k = FIRST; k <= LAST; k++) begin : g_tap
      if (k == 0) begin : g_head
        assign tap_in[k] = chip_next;
        assign taps[k] = lead ? lead_chip : line[k];
      end else begin : g_follow
        assign tap_in[k] = line[k-1];
        assign taps[k] = lead ? line[k-1] : line[k];
      end
    end

    ralt_clock_gate u_gate_tap (
      .clk         (clk),
      .enable      (strobe || reset_active),
      .test_enable (test_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else begin
        tap <= tap_in;
      end
    end

    assign line[LAST:FIRST] = tap;
  end

endmodule
