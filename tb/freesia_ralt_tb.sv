// freesia-ralt top-level testbench
`timescale 1ns/1ps

module freesia_ralt_tb;

  // Pins
  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       adc_clk;
  logic [9:0] adc_i;
  logic [9:0] adc_q;
  logic       adc_ovr;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       alt_irq;
  logic       code_clk;
  logic       code_out;
  logic       tr_gate;
  logic [4:0] gain;
  logic       gain_stb;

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

  // Run state
  string  test_name;
  int     seed;
  int     failures = 0;
  int     checks = 0;
  realtime clk_period;
  realtime clk_half;

  // Clocks
  // adc_clk toggles on every falling edge of clk, so its rising edges come
  // exactly half a clk period after a clk rising edge and stay locked to it.
  // Clock edge k of clk is at (k + 0.5) periods after the clocks start,
  // adc_clk edges at odd periods.
  logic   clocks_on = 1'b0;
  logic   clk_stopped;
  longint clk_edges;

  // Directed runs may take adc_clk over to run it off frequency or stop it
  logic adc_clk_locked;
  logic adc_clk_directed;
  logic adc_clk_taken;

  assign adc_clk = adc_clk_taken ? adc_clk_directed : adc_clk_locked;

  // A directed run may hold clk low after a falling edge, which stops the
  // locked adc_clk as well.
  initial begin
    clk = 1'b0;
    adc_clk_locked = 1'b0;
    clk_stopped = 1'b0;
    clk_edges = 0;
    wait (clocks_on);
    forever begin
      wait (!clk_stopped);
      #(clk_half);
      clk = 1'b1;
      #(clk_half);
      clk = 1'b0;
      adc_clk_locked = ~adc_clk_locked;
    end
  end

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // Core cycle count
  // Cycle 0 is the first cycle with the core reset released. It starts at the
  // second clk edge after rst_n rises. release_edge holds the count of edges
  // before the one that precedes the release.
  longint core_cycle;
  longint release_edge;

  always @(posedge clk) begin
    if (rst_n)
      core_cycle <= clk_edges - release_edge - 2;
    else
      core_cycle <= -1000;
  end

  // Returns in the time step of the clk edge that opens `cycle`
  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(core_cycle);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset
  // rst_n rises a quarter clk period after the clk edge of an even index, a
  // quarter period before an adc_clk edge. The case harness assumes this
  // phase, so every reset of a case run goes through this task.
  task automatic chip_reset(input int low_edges);
    longint edge_index;
    @(posedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    if (clk_edges % 2 != 0)
      @(posedge clk);
    edge_index = clk_edges;
    #(clk_period / 4);
    release_edge = edge_index;
    rst_n = 1'b1;
  endtask

  // Checks
  task automatic check_value(input string what, input longint expected, input longint actual);
    checks = checks + 1;
    if (expected !== actual) begin
      failures++;
      $display("FAIL %s: expected 0x%0h, got 0x%0h (cycle %0d)", what, expected, actual, core_cycle);
    end
  endtask

  task automatic fail(input string what);
    failures++;
    $display("FAIL %s (cycle %0d)", what, core_cycle);
  endtask

  // SPI master, mode 0 at 20 MHz
  localparam realtime SCLK_HALF = 25.0;

  task automatic spi_bit(input logic mosi_bit, output logic miso_bit);
    spi_mosi = mosi_bit;
    #(SCLK_HALF);
    miso_bit = spi_miso;
    spi_sclk = 1'b1;
    #(SCLK_HALF);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_begin();
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
  endtask

  // Chip select rises with the last falling edge, 25 ns after the last rising
  // edge, and stays high 25 ns, the shortest gap the interface allows.
  task automatic spi_end();
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCLK_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    logic unused;
    frame = {1'b0, address, data};
    spi_begin();
    for (int i = 39; i >= 0; i--)
      spi_bit(frame[i], unused);
    spi_end();
  endtask

  task automatic spi_read_burst(input logic [6:0] address, input int count, output logic [31:0] data [$]);
    logic [31:0] word;
    logic        miso_bit;
    data = {};
    spi_begin();
    for (int i = 7; i >= 0; i--)
      spi_bit(i == 7 ? 1'b1 : address[i], miso_bit);
    for (int i = 0; i < 8; i++)
      spi_bit(1'b0, miso_bit);
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) begin
        spi_bit(1'b0, miso_bit);
        word[i] = miso_bit;
      end
      data.push_back(word);
    end
    spi_end();
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [31:0] words [$];
    spi_read_burst(address, 1, words);
    data = words[0];
  endtask

  // Watchdog
  realtime watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 20.0e6;
    wait (clocks_on);
    #(watchdog_ns);
    $display("FAIL watchdog: run %s still going at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ADC word player
  // Word w of a case is presented for the w-th adc_clk rising edge after the
  // release of rst_n. It is driven on the falling edge before that edge.
  localparam int ADC_WORDS_MAX = 1 << 18;

  logic [20:0] adc_words [ADC_WORDS_MAX];
  int          adc_word_count;
  int          adc_index;
  logic        adc_player_on;

  task automatic adc_drive(input int index);
    if (index >= 0 && index < adc_word_count)
      {adc_ovr, adc_i, adc_q} = adc_words[index];
    else
      {adc_ovr, adc_i, adc_q} = '0;
  endtask

  always @(posedge adc_clk) adc_index <= adc_index + 1;

  always @(negedge adc_clk)
    if (adc_player_on)
      adc_drive(adc_index);

  // Scheduled adc_clk
  // A case folder with adc_clk.txt gives adc_clk as the quarter clk periods
  // from rst_n rising to word 0 and from each word to the next. Every edge
  // then falls a quarter period after a clk edge, clear of clk's own edges,
  // and the case's model sees the same edges.
  int     schedule_words [$];
  int     schedule_spacings [$];
  int     schedule_first;
  bit     schedule_on = 1'b0;
  bit     schedule_running = 1'b0;
  longint schedule_quarter;
  longint schedule_next;
  int     schedule_word;
  int     schedule_step;

  task automatic adc_schedule_load(input string folder);
    string line;
    int    file;
    int    word;
    int    spacing;
    schedule_words = {};
    schedule_spacings = {};
    file = $fopen({folder, "/adc_clk.txt"}, "r");
    if (file == 0)
      return;
    void'($fgets(line, file));
    void'($fgets(line, file));
    if ($fscanf(file, "%d", schedule_first) != 1)
      fail($sformatf("%s/adc_clk.txt: no first edge", folder));
    while ($fscanf(file, "%d %d", word, spacing) == 2) begin
      schedule_words.push_back(word);
      schedule_spacings.push_back(spacing);
    end
    $fclose(file);
    if (schedule_words.size() == 0 || schedule_words[0] != 0) begin
      fail($sformatf("%s/adc_clk.txt: no spacing for word 0", folder));
      return;
    end
    adc_clk_directed = 1'b0;
    adc_clk_taken = 1'b1;
    schedule_on = 1'b1;
  endtask

  task automatic adc_schedule_stop();
    schedule_on = 1'b0;
    schedule_running = 1'b0;
    adc_clk_taken = 1'b0;
  endtask

  // Quarters count from rst_n rising, a quarter period after a clk edge
  always @(posedge rst_n) begin
    if (schedule_on) begin
      schedule_quarter = -1;
      schedule_next = schedule_first;
      schedule_word = 0;
      schedule_step = 0;
      schedule_running = 1'b1;
    end
  end

  always @(clk) begin
    if (schedule_running) begin
      adc_clk_directed = 1'b0;
      schedule_quarter += 2;
      if (schedule_quarter + 1 == schedule_next) begin
        #(clk_half / 2);
        adc_clk_directed = 1'b1;
        while (schedule_step + 1 < schedule_words.size() && schedule_words[schedule_step + 1] <= schedule_word)
          schedule_step++;
        schedule_next += schedule_spacings[schedule_step];
        schedule_word++;
      end
    end
  end

  // Transmit code checker
  // code_out shows chip c of the period in frame cycles 4c+1 to 4c+4. It is
  // checked while tr_gate is high, so a part that holds code_out low with
  // the transmitter off passes as well.
  logic [1022:0] code_chips;
  logic          code_check_on;
  int            code_errors;

  task automatic build_code();
    logic [9:0] state;
    state = 10'h3ff;
    for (int chip = 0; chip < 1023; chip++) begin
      code_chips[chip] = state[0];
      state = {state[3] ^ state[0], state[9:1]};
    end
  endtask

  always @(posedge clk) begin
    if (code_check_on && rst_n && core_cycle >= 1 && tr_gate) begin
      automatic int frame = int'((core_cycle - 1) % 4092);
      if (code_out !== code_chips[frame / 4]) begin
        code_errors++;
        if (code_errors <= 5)
          fail($sformatf("code_out in cycle %0d: expected %0b, got %0b",
                         core_cycle, code_chips[frame / 4], code_out));
      end
    end
  end

  // alt_irq against the model
  // alt_irq.txt of a case gives the model's alt_irq from each listed cycle on,
  // or 2 where the model leaves it open. The pin is compared in the middle of
  // every core cycle of the case.
  longint irq_step_cycles [$];
  int     irq_step_values [$];
  bit     irq_compare_on = 1'b0;
  int     irq_errors;
  longint irq_cycles_compared;

  always @(negedge clk) begin
    if (irq_compare_on && rst_n && core_cycle >= 0 && irq_step_cycles.size() > 0) begin
      while (irq_step_cycles.size() > 1 && irq_step_cycles[1] <= core_cycle) begin
        void'(irq_step_cycles.pop_front());
        void'(irq_step_values.pop_front());
      end
      if (irq_step_values[0] != 2) begin
        irq_cycles_compared++;
        if (alt_irq !== irq_step_values[0][0]) begin
          irq_errors++;
          if (irq_errors <= 5)
            fail($sformatf("alt_irq in cycle %0d: model %0d, pin %b", core_cycle, irq_step_values[0], alt_irq));
        end
      end
    end
  end

  function automatic bit load_alt_irq(input string folder);
    int     file;
    string  line;
    longint cycle;
    int     value;
    irq_step_cycles = {};
    irq_step_values = {};
    file = $fopen({folder, "/alt_irq.txt"}, "r");
    if (file == 0)
      return 1'b0;
    void'($fgets(line, file));
    void'($fgets(line, file));
    while ($fscanf(file, "%d %d", cycle, value) == 2) begin
      irq_step_cycles.push_back(cycle);
      irq_step_values.push_back(value);
    end
    $fclose(file);
    return irq_step_cycles.size() > 0;
  endfunction

  // Hold after a write to IRQ_STATUS, in every run
  // The core takes a request in the third clk cycle after the one in which
  // its rising edge arrives, or the fourth for an edge just ahead of clk, and
  // the hold covers the eight cycles after it. So alt_irq must be low in the
  // fifth to the eleventh cycle after rising edge 40 of such a write.
  int         hold_sclk_edges = 0;
  logic [7:0] hold_command;
  longint     hold_first [$];
  longint     hold_last [$];
  int         hold_errors = 0;

  always @(posedge spi_sclk) begin
    if (rst_n !== 1'b1 || spi_cs_n !== 1'b0) begin
      hold_sclk_edges = 0;
    end else begin
      hold_sclk_edges++;
      if (hold_sclk_edges <= 8)
        hold_command = {hold_command[6:0], spi_mosi};
      if (hold_sclk_edges == 40 && hold_command == 8'h03) begin
        hold_first.push_back(clk_edges + 5);
        hold_last.push_back(clk_edges + 11);
      end
    end
  end

  always @(posedge spi_cs_n)
    hold_sclk_edges = 0;

  // A reset may drop the write, and holds alt_irq low itself
  always @(negedge rst_n) begin
    hold_sclk_edges = 0;
    hold_first = {};
    hold_last = {};
  end

  always @(negedge clk) begin
    while (hold_last.size() > 0 && hold_last[0] < clk_edges) begin
      void'(hold_first.pop_front());
      void'(hold_last.pop_front());
      checks++;
    end
    if (hold_first.size() > 0 && clk_edges >= hold_first[0] && alt_irq !== 1'b0) begin
      hold_errors++;
      if (hold_errors <= 5)
        fail($sformatf("alt_irq %b in the hold, %0d cycles after rising edge 40 of a write to IRQ_STATUS",
                       alt_irq, clk_edges - hold_first[0] + 5));
    end
  end

  // Register names for messages
  function automatic string register_name(input logic [6:0] address);
    case (address)
      7'h00: return "ID";
      7'h01: return "CTRL";
      7'h02: return "STATUS";
      7'h03: return "IRQ_STATUS";
      7'h04: return "IRQ_ENABLE";
      7'h05: return "SWEEP";
      7'h06: return "PROCESS";
      7'h07: return "DETECT";
      7'h08: return "LOOP";
      7'h09: return "GAIN_CTRL";
      7'h0a: return "MAG_LOW";
      7'h0b: return "MAG_HIGH";
      7'h0c: return "GAIN_RATIO";
      7'h10: return "DET_RESULT";
      7'h11: return "DET_FLOOR";
      7'h12: return "DET_THRESHOLD";
      7'h13: return "DET_PEAK";
      7'h14: return "ALTITUDE";
      7'h15: return "NCO_RATE";
      7'h16: return "LOCK_SUM";
      7'h17: return "LOCK_STATUS";
      7'h18: return "FIFO_SLIPS";
      7'h19: return "LOCK_THRESHOLD";
      7'h1c: return "PROFILE_ADDR";
      7'h1d: return "PROFILE_DATA";
      7'h1e: return "PROFILE_RANGE";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  // Case player
  // events.txt holds one event a line, "kind cycle address mask value", with
  // the cycle in decimal and the rest in hex. Frames start 1 ns after the clk
  // edge that opens their cycle, as the generator assumes.
  //
  // Kind 7 is the altitude check, "7 last first bound bin". The bench takes
  // the ALTITUDE values that it read in frames from cycle first to cycle
  // last, and fails when their mean lies more than bound from bin, both in
  // ALTITUDE's units of 2^-14 half chip.
  longint altitude_cycles [$];
  real    altitude_values [$];

  task automatic altitude_check(input string name, input longint first, input longint last,
                                input logic [31:0] bound, input logic [31:0] bin);
    real total;
    real mean;
    real target;
    real limit;
    int  count;
    total = 0.0;
    count = 0;
    foreach (altitude_cycles[i]) begin
      if (altitude_cycles[i] >= first && altitude_cycles[i] <= last) begin
        total += altitude_values[i];
        count++;
      end
    end
    target = real'(bin) / 16384.0;
    limit = real'(bound) / 16384.0;
    checks = checks + 1;
    if (count == 0) begin
      fail($sformatf("%s: no ALTITUDE read in cycles %0d to %0d", name, first, last));
      return;
    end
    mean = total / count;
    $display("case %s: mean ALTITUDE %.4f over %0d reads in cycles %0d to %0d, bin %.4f, error %.4f",
             name, mean, count, first, last, target, mean - target);
    if (mean - target > limit || target - mean > limit)
      fail($sformatf("%s: mean ALTITUDE %.4f is more than %.3f half chip from bin %.4f",
                     name, mean, limit, target));
  endtask

  task automatic frame_at(input longint cycle, input string what);
    if (core_cycle > cycle)
      fail($sformatf("%s due in cycle %0d starts late", what, cycle));
    wait_cycle(cycle);
    #1ns;
  endtask

  task automatic play_case(input string name);
    string       cases;
    string       folder;
    string       line;
    int          file;
    int          kind;
    longint      cycle;
    logic [31:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] words [$];
    int          case_failures;
    int          first_bin;

    // A patched copy of the design gives the folder of its own cases
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/";
    end
    folder = {cases, name};
    file = $fopen({folder, "/events.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s/events.txt", name, folder));
      return;
    end
    void'($fgets(line, file));
    void'($fgets(line, file));
    if ($fscanf(file, "%d %d %h %h %h", kind, cycle, address, mask, value) != 5 || kind != 5) begin
      fail($sformatf("case %s: no word count", name));
      $fclose(file);
      return;
    end
    adc_word_count = value;
    if (adc_word_count > ADC_WORDS_MAX) begin
      fail($sformatf("case %s: %0d ADC words is over the player's %0d", name, adc_word_count, ADC_WORDS_MAX));
      adc_word_count = ADC_WORDS_MAX;
    end
    $readmemh({folder, "/adc.hex"}, adc_words, 0, adc_word_count - 1);
    if (!load_alt_irq(folder)) begin
      fail($sformatf("case %s: cannot read %s/alt_irq.txt", name, folder));
      $fclose(file);
      return;
    end
    $display("case %s: %0d ADC words", name, adc_word_count);
    case_failures = failures;
    altitude_cycles = {};
    altitude_values = {};
    adc_schedule_load(folder);

    // Reset with the player driving word 0 at the release
    adc_player_on = 1'b0;
    {adc_ovr, adc_i, adc_q} = '0;
    chip_reset(8);
    adc_index = 0;
    adc_drive(0);
    adc_player_on = 1'b1;
    code_errors = 0;
    code_check_on = 1'b1;
    irq_errors = 0;
    irq_cycles_compared = 0;
    irq_compare_on = 1'b1;

    while ($fscanf(file, "%d %d %h %h %h", kind, cycle, address, mask, value) == 5) begin
      case (kind)
        0: begin
          frame_at(cycle, $sformatf("write of %s", register_name(address[6:0])));
          spi_write(address[6:0], value);
        end
        1: begin
          frame_at(cycle, $sformatf("read of %s", register_name(address[6:0])));
          spi_read(address[6:0], data);
          check_value($sformatf("%s %s read in cycle %0d", name, register_name(address[6:0]), cycle),
                      value & mask, data & mask);
          if (address[6:0] == 7'h14) begin
            altitude_cycles.push_back(cycle);
            altitude_values.push_back(real'(data[24:0]) / 16384.0);
          end
        end
        2: begin
          frame_at(cycle, "profile burst");
          spi_read_burst(address[6:0], int'(value), words);
          for (int i = 0; i < int'(value); i++) begin
            if ($fscanf(file, "%d %d %h %h %h", kind, cycle, address, mask, data) != 5 || kind != 3) begin
              fail($sformatf("case %s: burst list cut short", name));
              break;
            end
            check_value($sformatf("%s PROFILE_DATA bin %0d", name, address), data & mask, words[i] & mask);
          end
        end
        4: begin
          automatic longint first = cycle;
          automatic longint latest = mask;
          automatic int periods = address;
          wait_cycle(value);
          while (!alt_irq && core_cycle <= latest)
            @(posedge clk);
          if (!alt_irq) begin
            fail($sformatf("%s: no SWEEP_DONE interrupt by cycle %0d", name, latest));
          end else begin
            automatic longint done = core_cycle;
            checks = checks + 1;
            $display("case %s: sweep from cycle %0d completed in cycle %0d", name, first, done);
            $display("FIGURE period_cycles %0d", (done - first + periods - 1) / periods);
          end
        end
        6: wait_cycle(cycle);
        7: altitude_check(name, longint'(address), cycle, mask, value);
        8: begin
          wait_cycle(cycle);
          @(posedge clk);
          check_value($sformatf("%s gain pins in cycle %0d", name, cycle), value, {gain_stb, gain});
        end
        default: fail($sformatf("case %s: unknown event kind %0d", name, kind));
      endcase
    end
    $fclose(file);
    adc_schedule_stop();
    code_check_on = 1'b0;
    irq_compare_on = 1'b0;
    checks = checks + 1;
    $display("case %s: alt_irq compared with the model in %0d cycles, %0d differ", name,
             irq_cycles_compared, irq_errors);
    adc_player_on = 1'b0;
    adc_word_count = 0;
    $display("case %s: %0s", name, failures == case_failures ? "pass" : "FAIL");
  endtask

  task automatic play_cases(input string names [$]);
    foreach (names[i])
      play_case(names[i]);
  endtask

  // Power-up
  // Flops start from random values in gate-level runs, and the simulator
  // applies an asynchronous reset only on its falling edge. rst_n is low at
  // time zero, where clocks leaving their random start values make edges,
  // and is then raised and dropped again before any clock runs. spi_cs_n is
  // low meanwhile so that the SPI frame reset, which spi_cs_n also holds,
  // falls too.
  task automatic power_up();
    rst_n = 1'b0;
    spi_cs_n = 1'b0;
    #1ns;
    rst_n = 1'b1;
    #1ns;
    rst_n = 1'b0;
    #1ns;
    spi_cs_n = 1'b1;
  endtask

  // Idle pins
  task automatic pins_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 2'b00;
    adc_i = '0;
    adc_q = '0;
    adc_ovr = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  `include "ralt_tb_directed.svh"
  `include "ralt_tb_rearm.svh"
  `include "ralt_tb_coverage.svh"
  `include "ralt_tb_mutants.svh"
  `include "ralt_tb_overrange.svh"
  `include "ralt_tb_mend.svh"

  // Run dispatch
  initial begin
    real period_ns;
    release_edge = 0;
    core_cycle = -1000;
    rst_n = 1'b0;
    pins_idle();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2727;
    clk_period = period_ns * 1.0ns;
    clk_half = clk_period / 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    code_check_on = 1'b0;
    adc_player_on = 1'b0;
    adc_word_count = 0;
    adc_index = 0;
    build_code();

    power_up();
    clocks_on = 1'b1;

    case (test_name)
      "profile":   play_cases('{"profile_p2n2", "stale_echo", "full_sweep"});
      "workload":  play_cases('{"workload_p16n2"});
      "track":     play_cases('{"track_odd", "track_even", "altitude_quarter", "altitude_half",
                                "altitude_three_quarters"});
      "lock":      play_cases('{"hold_p1", "hold_p16", "defaults_nominal"});
      "lock_loss": play_cases('{"loss_fixed_gain", "loss_gain_rising"});
      "sweeps":    play_cases('{"sweep_wrap", "gain_step"});
      "research":  play_cases('{"search_after_track"});
      "reset_traffic": directed_reset_traffic();
      "reset_sweep": begin
        directed_reset_sweep();
        held_request_checks();
        settings_at_plan();
      end
      "spi_regs": begin
        directed_spi_regs();
        overrange_checks();
      end
      "fifo_slip": begin
        directed_fifo_slip();
        offset_leak_zero();
      end
      "freeze_swap":   directed_freeze_swap();
      default:     fail($sformatf("unknown run '%s'", test_name));
    endcase
    coverage_report();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
