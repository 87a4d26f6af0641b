// Scan shift through both chains of the chip netlist at the 40 ns test clock

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA = 512;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [1:0] scan_in = 2'b00;
  wire  [1:0] scan_out;
  wire        spi_miso;
  wire        alt_irq;
  wire        code_clk;
  wire        code_out;
  wire        tr_gate;
  wire  [4:0] gain;
  wire        gain_stb;

  freesia_ralt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_clk   (1'b0),
    .adc_i     (10'd0),
    .adc_q     (10'd0),
    .adc_ovr   (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .alt_irq   (alt_irq),
    .code_clk  (code_clk),
    .code_out  (code_out),
    .tr_gate   (tr_gate),
    .gain      (gain),
    .gain_stb  (gain_stb)
  );

  always #20 clk = ~clk;

  int length [CHAINS];
  bit inverting [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_LENGTH + EXTRA];
  bit seen [CHAINS][MAX_LENGTH + EXTRA];
  logic [31:0] lfsr [CHAINS];

  // The first lag at which every bit seen matches the bit sent
  function automatic int matching_lag(int chain);
    for (int lag = 0; lag < cycles - EXTRA / 2; lag++) begin
      bit equal = 1'b1;
      for (int n = lag; n < cycles && equal; n++)
        equal = seen[chain][n] == (sent[chain][n - lag] ^ inverting[chain]);
      if (equal)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    int failures = 0;
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL (no length for chain %0d, give +chain%0d=N)", chain, chain);
        $finish;
      end
      inverting[chain] = $test$plusargs($sformatf("invert%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;
    lfsr[0] = 32'h1ace_b00c;
    lfsr[1] = 32'h5eed_f00d;

    // Reset is applied directly in test mode. The test mode and scan enable
    // synchronizers need two clk edges after it ends.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Each bit is applied after a falling edge and seen after the next rising one.
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][n] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][n] = scan_out[chain];
    end

    // A bit sent before rising edge n shows at scan_out after edge n + L - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = matching_lag(chain);
      if (lag < 0) begin
        $display("chain %0d: the pattern never came out, expected after %0d flops", chain, length[chain]);
        failures++;
      end else begin
        $display("chain %0d: pattern out after %0d flops, expected %0d", chain, lag + 1, length[chain]);
        if (lag + 1 != length[chain])
          failures++;
      end
    end

    if (failures)
      $display("scan_shift: FAIL (%0d chains wrong over %0d shift cycles)", failures, cycles);
    else
      $display("scan_shift: PASS (both chains shift, %0d and %0d flops, over %0d cycles)", length[0], length[1], cycles);
    $finish;
  end

endmodule
