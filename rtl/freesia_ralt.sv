// freesia-ralt chip top: pad ring and core

module freesia_ralt (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic       adc_clk,
  input  logic [9:0] adc_i,
  input  logic [9:0] adc_q,
  input  logic       adc_ovr,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       alt_irq,

  output logic       code_clk,
  output logic       code_out,
  output logic       tr_gate,
  output logic [4:0] gain,
  output logic       gain_stb
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_scan_en;
  logic       core_test_mode;
  logic [1:0] core_scan_in;
  logic [1:0] core_scan_out;
  logic       core_adc_clk;
  logic [9:0] core_adc_i;
  logic [9:0] core_adc_q;
  logic       core_adc_ovr;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_alt_irq;
  logic       core_code_clk;
  logic       core_code_out;
  logic       core_tr_gate;
  logic [4:0] core_gain;
  logic       core_gain_stb;

  ralt_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out),
    .adc_clk   (core_adc_clk),
    .adc_i     (core_adc_i),
    .adc_q     (core_adc_q),
    .adc_ovr   (core_adc_ovr),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .alt_irq   (core_alt_irq),
    .code_clk  (core_code_clk),
    .code_out  (core_code_out),
    .tr_gate   (core_tr_gate),
    .gain      (core_gain),
    .gain_stb  (core_gain_stb)
  );

  // West side, pins 1 to 16, north to south
  (* keep *) sg13g2_IOPadIOVss u_pad_p01_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_p02_iovdd ();
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadIn      u_pad_scan_in_1  (.pad(scan_in[1]),  .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadVss u_pad_p05_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_p06_vdd ();
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadIn      u_pad_scan_in_0  (.pad(scan_in[0]),  .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_p09_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_p10_iovdd ();
  sg13g2_IOPadIn      u_pad_scan_en    (.pad(scan_en),   .p2c(core_scan_en));
  sg13g2_IOPadIn      u_pad_test_mode  (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn      u_pad_rst_n      (.pad(rst_n),     .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadVss u_pad_p14_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_p15_vdd ();
  sg13g2_IOPadIn      u_pad_clk        (.pad(clk),       .p2c(core_clk));

  // South side, pins 17 to 32, west to east
  sg13g2_IOPadOut16mA u_pad_alt_irq    (.pad(alt_irq),   .c2p(core_alt_irq));
  sg13g2_IOPadOut16mA u_pad_spi_miso   (.pad(spi_miso),  .c2p(core_spi_miso));
  sg13g2_IOPadIn      u_pad_spi_mosi   (.pad(spi_mosi),  .p2c(core_spi_mosi));
  sg13g2_IOPadIn      u_pad_spi_cs_n   (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_sclk   (.pad(spi_sclk),  .p2c(core_spi_sclk));
  (* keep *) sg13g2_IOPadIOVdd u_pad_p22_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_p23_iovss ();
  sg13g2_IOPadOut16mA u_pad_code_clk   (.pad(code_clk),  .c2p(core_code_clk));
  sg13g2_IOPadOut16mA u_pad_code_out   (.pad(code_out),  .c2p(core_code_out));
  sg13g2_IOPadOut16mA u_pad_tr_gate    (.pad(tr_gate),   .c2p(core_tr_gate));
  sg13g2_IOPadOut16mA u_pad_gain_stb   (.pad(gain_stb),  .c2p(core_gain_stb));
  sg13g2_IOPadOut16mA u_pad_gain_0     (.pad(gain[0]),   .c2p(core_gain[0]));
  sg13g2_IOPadOut16mA u_pad_gain_1     (.pad(gain[1]),   .c2p(core_gain[1]));
  sg13g2_IOPadOut16mA u_pad_gain_2     (.pad(gain[2]),   .c2p(core_gain[2]));
  sg13g2_IOPadOut16mA u_pad_gain_3     (.pad(gain[3]),   .c2p(core_gain[3]));
  sg13g2_IOPadOut16mA u_pad_gain_4     (.pad(gain[4]),   .c2p(core_gain[4]));

  // East side, pins 33 to 48, south to north
  (* keep *) sg13g2_IOPadIOVdd u_pad_p33_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_p34_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_p35_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_p36_vss ();
  sg13g2_IOPadIn      u_pad_adc_q_0    (.pad(adc_q[0]),  .p2c(core_adc_q[0]));
  sg13g2_IOPadIn      u_pad_adc_q_1    (.pad(adc_q[1]),  .p2c(core_adc_q[1]));
  sg13g2_IOPadIn      u_pad_adc_q_2    (.pad(adc_q[2]),  .p2c(core_adc_q[2]));
  sg13g2_IOPadIn      u_pad_adc_q_3    (.pad(adc_q[3]),  .p2c(core_adc_q[3]));
  sg13g2_IOPadIn      u_pad_adc_q_4    (.pad(adc_q[4]),  .p2c(core_adc_q[4]));
  (* keep *) sg13g2_IOPadVdd u_pad_p42_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_p43_vss ();
  sg13g2_IOPadIn      u_pad_adc_q_5    (.pad(adc_q[5]),  .p2c(core_adc_q[5]));
  sg13g2_IOPadIn      u_pad_adc_q_6    (.pad(adc_q[6]),  .p2c(core_adc_q[6]));
  sg13g2_IOPadIn      u_pad_adc_q_7    (.pad(adc_q[7]),  .p2c(core_adc_q[7]));
  sg13g2_IOPadIn      u_pad_adc_q_8    (.pad(adc_q[8]),  .p2c(core_adc_q[8]));
  sg13g2_IOPadIn      u_pad_adc_q_9    (.pad(adc_q[9]),  .p2c(core_adc_q[9]));

  // North side, pins 49 to 64, east to west
  sg13g2_IOPadIn      u_pad_adc_clk    (.pad(adc_clk),   .p2c(core_adc_clk));
  sg13g2_IOPadIn      u_pad_adc_ovr    (.pad(adc_ovr),   .p2c(core_adc_ovr));
  sg13g2_IOPadIn      u_pad_adc_i_9    (.pad(adc_i[9]),  .p2c(core_adc_i[9]));
  sg13g2_IOPadIn      u_pad_adc_i_8    (.pad(adc_i[8]),  .p2c(core_adc_i[8]));
  sg13g2_IOPadIn      u_pad_adc_i_7    (.pad(adc_i[7]),  .p2c(core_adc_i[7]));
  sg13g2_IOPadIn      u_pad_adc_i_6    (.pad(adc_i[6]),  .p2c(core_adc_i[6]));
  sg13g2_IOPadIn      u_pad_adc_i_5    (.pad(adc_i[5]),  .p2c(core_adc_i[5]));
  (* keep *) sg13g2_IOPadVss u_pad_p56_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_p57_vdd ();
  sg13g2_IOPadIn      u_pad_adc_i_4    (.pad(adc_i[4]),  .p2c(core_adc_i[4]));
  sg13g2_IOPadIn      u_pad_adc_i_3    (.pad(adc_i[3]),  .p2c(core_adc_i[3]));
  sg13g2_IOPadIn      u_pad_adc_i_2    (.pad(adc_i[2]),  .p2c(core_adc_i[2]));
  sg13g2_IOPadIn      u_pad_adc_i_1    (.pad(adc_i[1]),  .p2c(core_adc_i[1]));
  sg13g2_IOPadIn      u_pad_adc_i_0    (.pad(adc_i[0]),  .p2c(core_adc_i[0]));
  (* keep *) sg13g2_IOPadVss u_pad_p63_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_p64_vdd ();

endmodule
