// Scan capture on the chip netlist: load, one capture clock, unload

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_PATTERNS = 64;
  localparam int SYNC_EDGES = 2;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [1:0] scan_in = 2'b00;
  logic       adc_clk = 1'b0;
  logic [9:0] adc_i = 10'd0;
  logic [9:0] adc_q = 10'd0;
  logic       adc_ovr = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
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

  always #20 clk = ~clk;

  int    length [CHAINS];
  int    longest;
  int    patterns;
  bit    loaded [MAX_PATTERNS][CHAINS][1:MAX_LENGTH];
  bit    unloaded [MAX_PATTERNS][CHAINS][1:MAX_LENGTH];
  string pins [MAX_PATTERNS][SYNC_EDGES + 1];
  logic [24:0] functional [MAX_PATTERNS];
  string srams [MAX_PATTERNS][$];

  function automatic string pin_values();
    return $sformatf("clk=%b rst_n=%b scan_en=%b test_mode=%b scan_in=%b adc_clk=%b adc_i=%b adc_q=%b adc_ovr=%b spi_sclk=%b spi_cs_n=%b spi_mosi=%b",
                     clk, rst_n, scan_en, test_mode, scan_in, adc_clk, adc_i, adc_q,
                     adc_ovr, spi_sclk, spi_cs_n, spi_mosi);
  endfunction

  // SRAM read data, one line per macro, from the list that the run script writes
  task automatic record_srams(int pattern);
    `include "scan_capture_srams.svh"
  endtask

  // The rising edge at which pattern p is captured. Each load takes the
  // longest chain's length in edges, and the next load shifts while the
  // last response is unloaded.
  function automatic int capture_edge(int pattern);
    return longest + pattern * (longest + 1);
  endfunction

  initial begin
    string record_path;
    string pattern_path;
    int    record;
    int    source;
    int    last_edge;

    if (!$value$plusargs("record=%s", record_path) || !$value$plusargs("patterns=%s", pattern_path)) begin
      $display("scan_capture: FAIL (give +patterns=FILE and +record=FILE)");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_capture: FAIL (no length for chain %0d, give +chain%0d=N)", chain, chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Loads and pin values come from the reference's pattern file.
    source = $fopen(pattern_path, "r");
    if (source == 0 || $fscanf(source, "patterns %d\n", patterns) != 1 || patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("scan_capture: FAIL (%s holds no pattern count from 1 to %0d)", pattern_path, MAX_PATTERNS);
      $finish;
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      logic [9:0] adc_i_value;
      logic [9:0] adc_q_value;
      logic       adc_clk_value;
      logic       adc_ovr_value;
      logic       spi_sclk_value;
      logic       spi_cs_n_value;
      logic       spi_mosi_value;
      if ($fscanf(source, "pins %b %b %b %b %b %b %b\n", adc_clk_value, adc_i_value, adc_q_value, adc_ovr_value,
                  spi_sclk_value, spi_cs_n_value, spi_mosi_value) != 7) begin
        $display("scan_capture: FAIL (no pin values for pattern %0d in %s)", pattern, pattern_path);
        $finish;
      end
      functional[pattern] = {adc_clk_value, adc_i_value, adc_q_value, adc_ovr_value,
                             spi_sclk_value, spi_cs_n_value, spi_mosi_value};
      for (int chain = 0; chain < CHAINS; chain++) begin
        int    index;
        string bits;
        if ($fscanf(source, "load %d %s\n", index, bits) != 2 || index != chain || bits.len() != length[chain]) begin
          $display("scan_capture: FAIL (no load of chain %0d for pattern %0d in %s)", chain, pattern, pattern_path);
          $finish;
        end
        for (int position = 1; position <= length[chain]; position++)
          loaded[pattern][chain][position] = bits[position - 1] == "1";
      end
    end
    $fclose(source);

    // rst_n clears every flop, and the scan_en and test_mode synchronizers
    // need two edges after it ends.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Inputs change after a falling edge and act at the next rising one.
    // The flops' scan enable is scan_en two edges late, so scan_en drops
    // for one cycle two edges before the capture edge: the two edges
    // between still shift and the capture edge is the only one without
    // scan enable.
    last_edge = capture_edge(patterns - 1) + longest;
    for (int edge_index = 0; edge_index <= last_edge; edge_index++) begin
      automatic int next = 0;
      while (capture_edge(next) < edge_index)
        next++;

      if (next > 0) begin
        automatic int previous = next - 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int step = edge_index - 1 - capture_edge(previous);
          if (step < length[chain])
            unloaded[previous][chain][length[chain] - step] = scan_out[chain];
        end
      end

      if (next < patterns) begin
        automatic int ahead = capture_edge(next) - edge_index;
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = ahead >= 1 && ahead <= length[chain] ? loaded[next][chain][ahead] : 1'b0;
        scan_en = ahead != SYNC_EDGES;
        if (ahead == SYNC_EDGES)
          {adc_clk, adc_i, adc_q, adc_ovr, spi_sclk, spi_cs_n, spi_mosi} = functional[next];
        if (ahead <= SYNC_EDGES) begin
          #1;
          pins[next][ahead] = pin_values();
          if (ahead == 0)
            record_srams(next);
        end
      end else begin
        scan_in = 2'b00;
        scan_en = 1'b1;
      end

      @(negedge clk);
    end

    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("scan_capture: FAIL (cannot write %s)", record_path);
      $finish;
    end
    $fdisplay(record, "chains %0d %0d", length[0], length[1]);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $fdisplay(record, "pattern %0d", pattern);
      for (int age = SYNC_EDGES; age >= 0; age--)
        $fdisplay(record, "pins %0d %s", age, pins[pattern][age]);
      foreach (srams[pattern][line])
        $fdisplay(record, "%s", srams[pattern][line]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(record, "load %0d ", chain);
        for (int position = 1; position <= length[chain]; position++)
          $fwrite(record, "%b", loaded[pattern][chain][position]);
        $fwrite(record, "\nunload %0d ", chain);
        for (int position = 1; position <= length[chain]; position++)
          $fwrite(record, "%b", unloaded[pattern][chain][position]);
        $fwrite(record, "\n");
      end
    end
    $fdisplay(record, "end");
    $fclose(record);
    $display("scan capture record: %0d patterns, %0d edges, %s", patterns, last_edge + 1, record_path);
    $finish;
  end

endmodule
