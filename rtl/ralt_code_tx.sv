// Transmit code, code clock divider and transmitter output registers

// The transmit LFSR steps once a chip (four cycles) and returns to all ones at
// every boundary, because 4,092 cycles are exactly one code period. code_clk is
// high in chip cycles 0 and 1, and every other output changes only at the end
// of chip cycle 0, one core cycle after code_clk rises. The SDC relies on that
// for the multicycle path to the transmitter.

module ralt_code_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] frame,
  input  logic        tx_enable,
  input  logic [4:0]  gain_value,
  output logic        code_clk,
  output logic        code_out,
  output logic        tr_gate,
  output logic [4:0]  gain,
  output logic        gain_stb
);

  // Reset values equal the first frame's outputs, so nothing changes before
  // code_clk first rises
  localparam logic [4:0] GAIN_RESET = 5'd16;

  logic [9:0] lfsr;
  logic       lfsr_clk;
  logic       reset_active;
  logic       chip_start;
  logic       chip_end;
  logic       boundary;

  assign chip_start = frame[1:0] == 2'd0;
  assign chip_end = frame[1:0] == 2'd3;
  assign boundary = frame == 12'd0;

  // The gate also opens while the reset is asserted, so that a simulation
  // whose reset starts low without an edge still loads the reset values
  assign reset_active = !rst_n;

  // Divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_clk <= 1'b1;
    end else begin
      code_clk <= !(frame[1] ^ frame[0]);
    end
  end

  // Code, x^10 + x^3 + 1
  ralt_clock_gate u_gate_lfsr (
    .clk         (clk),
    .enable      (chip_end || reset_active),
    .test_enable (test_enable),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '1;
    end else begin
      lfsr <= {lfsr[3] ^ lfsr[0], lfsr[9:1]};
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_out <= 1'b1;
      tr_gate <= 1'b0;
      gain <= GAIN_RESET;
      gain_stb <= 1'b0;
    end else if (chip_start) begin
      code_out <= lfsr[0];
      gain_stb <= boundary && gain_value != gain;
      if (boundary) begin
        tr_gate <= tx_enable;
        gain <= gain_value;
      end
    end
  end

  // The outputs change only in the cycle after code_clk rises. The first cycle
  // after reset is left out, because its past values predate the reset. The
  // property is a plain expression, without an implication operator, so that
  // Icarus can read the file.
  output_change: assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(rst_n) && $changed({code_out, tr_gate, gain, gain_stb})) || ($past(code_clk) && !$past(code_clk, 2))
  );

endmodule
