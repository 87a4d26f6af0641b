// Four-state simulation of the chip RTL: no control output is unknown once reset has acted

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 7.2727;
  localparam real ADC_CLK_PERIOD = 14.5454;
  localparam real SPI_HALF_PERIOD = 25.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_LENGTH = 30.0;
  localparam int RUN_CYCLES = 10000;

  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [9:0] adc_i = 10'd0;
  logic [9:0] adc_q = 10'd0;
  logic       adc_ovr = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;

  wire [1:0] scan_out;
  wire       spi_miso;
  wire       alt_irq;
  wire       code_clk;
  wire       code_out;
  wire       tr_gate;
  wire [4:0] gain;
  wire       gain_stb;

  freesia_ralt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_ovr   (adc_ovr),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .alt_irq   (alt_irq),
    .code_clk  (code_clk),
    .code_out  (code_out),
    .tr_gate   (tr_gate),
    .gain      (gain),
    .gain_stb  (gain_stb)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(ADC_CLK_PERIOD / 2) adc_clk = ~adc_clk;

  // ADC words change after each rising edge
  always @(posedge adc_clk) begin
    #2;
    adc_i <= $urandom;
    adc_q <= $urandom;
    adc_ovr <= ($urandom % 64) == 0;
  end

  wire [12:0] controls = {alt_irq, spi_miso, code_clk, code_out, tr_gate, gain, gain_stb, scan_out};
  bit checking = 1'b0;
  int unknowns = 0;

  always @(controls or checking)
    if (checking && $isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0.3f ns: unknown control output: alt_irq %b spi_miso %b code_clk %b code_out %b tr_gate %b gain %b gain_stb %b scan_out %b",
                 $realtime, alt_irq, spi_miso, code_clk, code_out, tr_gate, gain, gain_stb, scan_out);
    end

  // toggles of each output, as evidence of activity
  int toggles [13];
  always @(controls) begin
    logic [12:0] previous;
    for (int index = 0; index < 13; index++)
      toggles[index] += controls[index] !== previous[index];
    previous = controls;
  end

  logic [31:0] read_word;

  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data, input int bits);
    logic [39:0] frame;
    frame = {command, data};
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      spi_mosi = bit_index < 40 ? frame[39 - bit_index] : 1'b0;
      #(SPI_HALF_PERIOD) spi_sclk = 1'b1;
      read_word = {read_word[30:0], spi_miso};
      #(SPI_HALF_PERIOD) spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD) spi_cs_n = 1'b1;
    #(4 * SPI_HALF_PERIOD);
  endtask

  initial begin
    // Every register starts unknown. Reset is held for its minimum length,
    // and every control output must be known from its end on.
    #(RESET_START) rst_n = 1'b0;
    #(RESET_LENGTH) checking = 1'b1;
    #1 rst_n = 1'b1;

    // A one-position sweep of one period with the transmitter on, so that the
    // SRAMs, the detector and the readout run over their unwritten words.
    repeat (20) @(posedge clk);
    spi_frame(8'h04, 32'h0000_003f, 40);
    spi_frame(8'h05, 32'h0000_0100, 40);
    spi_frame(8'h01, 32'h0000_0035, 40);
    repeat (RUN_CYCLES) @(posedge clk);
    spi_frame(8'h82, 32'h0, 48);
    $display("STATUS %h", read_word);
    spi_frame(8'h9e, 32'h0, 48);
    $display("PROFILE_RANGE %h", read_word);
    spi_frame(8'h9d, 32'h0, 80);
    $display("PROFILE_DATA, second word %h", read_word);
    spi_frame(8'h90, 32'h0, 48);
    $display("DET_RESULT %h", read_word);
    repeat (100) @(posedge clk);
    $display("toggles: alt_irq %0d, spi_miso %0d, code_clk %0d, code_out %0d, tr_gate %0d, gain %0d, gain_stb %0d, scan_out %0d",
             toggles[12], toggles[11], toggles[10], toggles[9], toggles[8],
             toggles[7] + toggles[6] + toggles[5] + toggles[4] + toggles[3], toggles[2], toggles[1] + toggles[0]);

    if (unknowns)
      $display("four_state: FAIL (%0d changes to an unknown control output after reset, over %0d ns)", unknowns, $time);
    else
      $display("four_state: PASS (every control output known after reset, over %0d ns)", $time);
    $finish;
  end

endmodule
