// Directed runs: resets, SPI, sample FIFO, freeze and swap

  // Register map
  localparam logic [6:0] REGISTER_ID             = 7'h00;
  localparam logic [6:0] REGISTER_CTRL           = 7'h01;
  localparam logic [6:0] REGISTER_STATUS         = 7'h02;
  localparam logic [6:0] REGISTER_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] REGISTER_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] REGISTER_SWEEP          = 7'h05;
  localparam logic [6:0] REGISTER_PROCESS        = 7'h06;
  localparam logic [6:0] REGISTER_DETECT         = 7'h07;
  localparam logic [6:0] REGISTER_LOOP           = 7'h08;
  localparam logic [6:0] REGISTER_GAIN_CTRL      = 7'h09;
  localparam logic [6:0] REGISTER_MAG_LOW        = 7'h0A;
  localparam logic [6:0] REGISTER_MAG_HIGH       = 7'h0B;
  localparam logic [6:0] REGISTER_GAIN_RATIO     = 7'h0C;
  localparam logic [6:0] REGISTER_DET_RESULT     = 7'h10;
  localparam logic [6:0] REGISTER_DET_FLOOR      = 7'h11;
  localparam logic [6:0] REGISTER_DET_THRESHOLD  = 7'h12;
  localparam logic [6:0] REGISTER_DET_PEAK       = 7'h13;
  localparam logic [6:0] REGISTER_ALTITUDE       = 7'h14;
  localparam logic [6:0] REGISTER_NCO_RATE       = 7'h15;
  localparam logic [6:0] REGISTER_LOCK_SUM       = 7'h16;
  localparam logic [6:0] REGISTER_LOCK_STATUS    = 7'h17;
  localparam logic [6:0] REGISTER_FIFO_SLIPS     = 7'h18;
  localparam logic [6:0] REGISTER_LOCK_THRESHOLD = 7'h19;
  localparam logic [6:0] REGISTER_PROFILE_ADDR   = 7'h1C;
  localparam logic [6:0] REGISTER_PROFILE_DATA   = 7'h1D;
  localparam logic [6:0] REGISTER_PROFILE_RANGE  = 7'h1E;

  // CTRL bits
  localparam logic [31:0] CTRL_START           = 32'h01;
  localparam logic [31:0] CTRL_ABORT           = 32'h02;
  localparam logic [31:0] CTRL_TRACK_EN        = 32'h04;
  localparam logic [31:0] CTRL_FREEZE          = 32'h08;
  localparam logic [31:0] CTRL_TX_EN           = 32'h10;
  localparam logic [31:0] CTRL_GAIN_AUTO       = 32'h20;
  localparam logic [31:0] CTRL_CAPTURE_RESTART = 32'h40;

  // STATUS fields
  localparam logic [31:0] STATUS_RUNNING_AND_LEVEL = 32'h0000_1F20;

  localparam int      FRAME_CYCLES    = 4092;
  localparam realtime RESET_MINIMUM   = 30.0;
  localparam realtime SPI_HALF_PERIOD = 25.0;
  localparam int      ECHO_DELAY      = 40;

  // Run state
  int unsigned directed_random_state;
  int          directed_lags = 32;
  int          directed_positions_max = 32;
  logic [31:0] directed_ctrl;
  string       directed_step;
  bit          directed_frame_done;

  // Cycle and frame state
  longint  directed_cycle = 0;
  longint  directed_frame_origin;
  bit      directed_frame_locked;
  longint  directed_cycle_zero;
  longint  directed_adc_edges = 0;
  realtime directed_release_time;
  int      directed_edges_after_release;
  bit      directed_release_on_edge;
  logic    directed_code [0:1022];

  // Echo state
  bit           directed_echo_on;
  bit           directed_echo_noise;
  int unsigned  directed_noise_state = 32'h2545_F491;
  logic [127:0] directed_echo_line;

  // Pin checker state
  logic       pin_code_clk_1;
  logic       pin_code_clk_2;
  logic [7:0] pin_outputs_1;
  int         pin_reset_high;
  int         pin_ones;
  int         pin_failures;
  bit         pin_strobe_known;
  bit         pin_strobe_expected;

  // Start state, set here because gate-level runs randomise the rest
  initial begin
    directed_random_state = 1;
    directed_ctrl = '0;
    directed_step = "";
    directed_frame_locked = 1'b0;
    directed_frame_origin = 0;
    directed_cycle_zero = 0;
    directed_edges_after_release = 3;
    directed_release_on_edge = 1'b0;
    directed_echo_on = 1'b0;
    directed_echo_noise = 1'b0;
    directed_echo_line = '0;
    directed_frame_done = 1'b0;
    pin_code_clk_1 = 1'b0;
    pin_code_clk_2 = 1'b0;
    pin_outputs_1 = '0;
    pin_reset_high = 0;
    pin_ones = 0;
    pin_failures = 0;
    pin_strobe_known = 1'b0;
    pin_strobe_expected = 1'b0;
  end

  function automatic int unsigned directed_random();
    directed_random_state ^= directed_random_state << 13;
    directed_random_state ^= directed_random_state >> 17;
    directed_random_state ^= directed_random_state << 5;
    return directed_random_state;
  endfunction

  function automatic int directed_range(input int low, input int high);
    return low + int'(directed_random() % (high - low + 1));
  endfunction

  // Cycle count and frame tracking at the pins
  // The frame is recovered from code_out alone: the only run of ten ones in the
  // code is chips 0 to 9, so the tenth one, sampled in frame cycle 40, fixes the
  // frame. Pins are sampled on the falling edge of clk, in the middle of a cycle.

  initial begin
    logic [9:0] state;
    state = '1;
    for (int chip = 0; chip < 1023; chip++) begin
      directed_code[chip] = state[0];
      state = {state[3] ^ state[0], state[9:1]};
    end
  end

  always @(posedge clk) begin
    directed_cycle <= directed_cycle + 1;
    if (rst_n === 1'b1 && directed_edges_after_release < 3) begin
      if (directed_edges_after_release == 0 && $realtime - directed_release_time < 0.001)
        directed_release_on_edge = 1'b1;
      directed_edges_after_release++;
      if (directed_edges_after_release == 2)
        directed_cycle_zero = directed_cycle + 1;
    end
  end

  always @(posedge adc_clk)
    directed_adc_edges++;

  always @(posedge rst_n) begin
    directed_release_time = $realtime;
    directed_edges_after_release = 0;
    directed_release_on_edge = 1'b0;
  end

  function automatic int frame_cycle_of(input longint cycle);
    longint offset;
    offset = (cycle - directed_frame_origin) % FRAME_CYCLES;
    if (offset < 0)
      offset += FRAME_CYCLES;
    return int'(offset);
  endfunction

  function automatic int frame_cycle_now();
    return frame_cycle_of(directed_cycle);
  endfunction

  function automatic longint next_cycle_at_frame(input longint from, input int frame_cycle);
    int offset;
    offset = frame_cycle - frame_cycle_of(from);
    if (offset < 0)
      offset += FRAME_CYCLES;
    return from + offset;
  endfunction

  task automatic wait_until(input longint cycle);
    while (directed_cycle < cycle)
      @(negedge clk);
  endtask

  // Checks
  task automatic directed_fail(input string what);
    failures++;
    $display("FAIL %s: %s (cycle %0d, frame cycle %0d)", directed_step, what,
             directed_cycle - directed_cycle_zero, frame_cycle_now());
  endtask

  task automatic directed_check(input string what, input logic [31:0] expected,
                                input logic [31:0] actual, input logic [31:0] mask = '1);
    checks++;
    if ((actual & mask) !== (expected & mask))
      directed_fail($sformatf("%s: expected 0x%08h, got 0x%08h (mask 0x%08h)", what,
                              expected & mask, actual & mask, mask));
  endtask

  task automatic directed_check_range(input string what, input longint low, input longint high,
                                      input longint actual);
    checks++;
    if (actual < low || actual > high)
      directed_fail($sformatf("%s: expected %0d to %0d, got %0d", what, low, high, actual));
  endtask

  task automatic directed_check_true(input string what, input bit condition);
    checks++;
    if (!condition)
      directed_fail(what);
  endtask

  // Always-on pin checker
  // code_out, tr_gate, gain and gain_stb may change only in the cycle after a
  // rising edge of code_clk, which is the multicycle path of the constraints.
  // While the frame is known the code, code_clk, the frame cycle of tr_gate and
  // gain changes and the length of gain_stb are checked as well.

  task automatic pin_fail(input string what);
    failures++;
    pin_failures++;
    if (pin_failures <= 20)
      $display("FAIL pins: %s (cycle %0d, frame cycle %0d)", what,
               directed_cycle - directed_cycle_zero,
               directed_frame_locked ? frame_cycle_now() : -1);
  endtask

  always @(negedge clk) begin
    logic [7:0] outputs;
    int         frame;
    int         chip;
    outputs = {code_out, tr_gate, gain, gain_stb};
    if (rst_n !== 1'b1) begin
      pin_reset_high = 0;
      pin_ones = 0;
      directed_frame_locked = 1'b0;
      pin_strobe_known = 1'b0;
    end else begin
      pin_reset_high++;

      // Multicycle path
      if (pin_reset_high >= 3 && outputs !== pin_outputs_1
          && !(pin_code_clk_1 === 1'b1 && pin_code_clk_2 === 1'b0))
        pin_fail($sformatf("outputs changed from 0x%02h to 0x%02h without code_clk rising in the cycle before",
                           pin_outputs_1, outputs));

      // Frame lock
      if (!directed_frame_locked && pin_reset_high >= 2
          && code_clk === 1'b1 && pin_code_clk_1 === 1'b0) begin
        pin_ones = (code_out === 1'b1) ? pin_ones + 1 : 0;
        if (pin_ones == 10) begin
          directed_frame_origin = directed_cycle - 40;
          directed_frame_locked = 1'b1;
          checks++;
          if (directed_frame_origin != directed_cycle_zero
              && !(directed_release_on_edge && directed_frame_origin == directed_cycle_zero + 1))
            pin_fail($sformatf("frame 0 is %0d cycles from the second clk edge after rst_n rises",
                               directed_frame_origin - directed_cycle_zero));
        end
      end else if (directed_frame_locked) begin
        frame = frame_cycle_now();
        if (code_clk !== ((frame % 4) < 2))
          pin_fail($sformatf("code_clk is %b in frame cycle %0d", code_clk, frame));
        if (frame % 4 == 0) begin
          chip = (frame / 4 + 1022) % 1023;
          if (code_out !== directed_code[chip])
            pin_fail($sformatf("code_out is %b for chip %0d", code_out, chip));
        end
        if (outputs[6:1] !== pin_outputs_1[6:1] && frame != 1)
          pin_fail($sformatf("tr_gate or gain changed in frame cycle %0d", frame));
        if (frame == 1) begin
          pin_strobe_known = 1'b1;
          pin_strobe_expected = (gain !== pin_outputs_1[5:1]);
        end
        if (pin_strobe_known && frame >= 1 && frame <= 4 && gain_stb !== pin_strobe_expected)
          pin_fail($sformatf("gain_stb is %b in frame cycle %0d, gain %s", gain_stb, frame,
                             pin_strobe_expected ? "changed" : "unchanged"));
        if (pin_strobe_known && (frame < 1 || frame > 4) && gain_stb !== 1'b0)
          pin_fail($sformatf("gain_stb high in frame cycle %0d", frame));
      end
    end
    pin_code_clk_2 = pin_code_clk_1;
    pin_code_clk_1 = code_clk;
    pin_outputs_1 = outputs;
  end

  // A reset with clk stopped has no falling edge of clk inside it
  always @(negedge rst_n) begin
    pin_reset_high = 0;
    pin_ones = 0;
    directed_frame_locked = 1'b0;
    pin_strobe_known = 1'b0;
  end

  task automatic wait_lock();
    longint limit;
    limit = directed_cycle + 400;
    while (!directed_frame_locked && directed_cycle < limit)
      @(negedge clk);
    if (!directed_frame_locked)
      directed_fail("no frame found on code_out within 400 cycles of reset");
  endtask

  // Echo of code_out
  // The ADC word presented after each adc_clk edge is code_out as it was
  // ECHO_DELAY words earlier, +100 on I and +60 on Q for a 0 chip. It changes
  // 1 ns after the edge, the hold time of the ADC bus. Uniform noise of about
  // 200 rms can be added, so that the noise floor, and not the sidelobes of a
  // window cut by a FIFO slip, sets the threshold.

  function automatic int directed_noise();
    directed_noise_state ^= directed_noise_state << 13;
    directed_noise_state ^= directed_noise_state >> 17;
    directed_noise_state ^= directed_noise_state << 5;
    return directed_echo_noise ? int'(directed_noise_state % 693) - 346 : 0;
  endfunction

  always @(posedge adc_clk) begin
    #(1.0);
    directed_echo_line = {directed_echo_line[126:0], code_out};
    if (directed_echo_on) begin
      adc_i = 10'((directed_echo_line[ECHO_DELAY] ? -100 : 100) + directed_noise());
      adc_q = 10'((directed_echo_line[ECHO_DELAY] ? -60 : 60) + directed_noise());
      adc_ovr = 1'b0;
    end
  end

  // adc_clk control
  // The bench's adc_clk is locked to clk. These tasks take it over at a rising
  // edge with the same phase, run it at another period, stop it low, step it,
  // and hand it back when both clocks are low.
  realtime directed_adc_half;
  bit      directed_adc_running;

  initial begin
    adc_clk_directed = 1'b0;
    adc_clk_taken = 1'b0;
    directed_adc_running = 1'b0;
    forever begin
      wait (directed_adc_running);
      #(directed_adc_half);
      if (directed_adc_running)
        adc_clk_directed = ~adc_clk_directed;
    end
  end

  task automatic adc_take(input real ratio);
    directed_adc_half = clk_period * ratio;
    if (!adc_clk_taken) begin
      @(posedge adc_clk_locked);
      adc_clk_directed = 1'b1;
      adc_clk_taken = 1'b1;
      directed_adc_running = 1'b1;
    end else if (!directed_adc_running) begin
      directed_adc_running = 1'b1;
    end
  endtask

  task automatic adc_stop();
    if (!adc_clk_taken) begin
      directed_adc_half = clk_period;
      @(posedge adc_clk_locked);
      adc_clk_directed = 1'b1;
      adc_clk_taken = 1'b1;
      directed_adc_running = 1'b1;
    end
    if (directed_adc_running) begin
      @(negedge adc_clk_directed);
      directed_adc_running = 1'b0;
    end
  endtask

  task automatic adc_step();
    adc_clk_directed = 1'b1;
    #(clk_period);
    adc_clk_directed = 1'b0;
    #(clk_period);
  endtask

  task automatic adc_give_back();
    if (adc_clk_taken) begin
      adc_stop();
      if (adc_clk_locked)
        @(negedge adc_clk_locked);
      adc_clk_taken = 1'b0;
    end
  endtask

  // Raw SPI frame
  // Sends the command and data for the given number of rising edges (zeros
  // after bit 40) and returns the read words that completed. Chip select
  // rises hold_time after the last rising edge and stays high 25 ns.
  task automatic directed_frame(input logic [7:0] command, input logic [31:0] data,
                                input int edges, input realtime hold_time,
                                output logic [31:0] words [$]);
    logic [39:0] bits;
    logic [31:0] word;
    logic        miso_bit;
    bits = {command, data};
    words = {};
    word = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = (edge_number <= 40) ? bits[40 - edge_number] : 1'b0;
      #(SPI_HALF_PERIOD);
      miso_bit = spi_miso;
      spi_sclk = 1'b1;
      if (command[7] && edge_number >= 17) begin
        word = {word[30:0], miso_bit};
        if ((edge_number - 16) % 32 == 0)
          words.push_back(word);
      end
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
      if (edge_number == edges && hold_time > SPI_HALF_PERIOD)
        #(hold_time - SPI_HALF_PERIOD);
    end
    if (edges == 0)
      #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_HALF_PERIOD);
  endtask

  // Register access
  task automatic expect_register(input string what, input logic [6:0] address,
                                 input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    spi_read(address, value);
    directed_check($sformatf("%s, register 0x%02h", what, address), expected, value, mask);
  endtask

  task automatic ctrl_write(input logic [31:0] pulses);
    spi_write(REGISTER_CTRL, directed_ctrl | pulses);
  endtask

  task automatic ctrl_set(input logic [31:0] bits, input bit value);
    directed_ctrl = value ? (directed_ctrl | bits) : (directed_ctrl & ~bits);
    ctrl_write('0);
  endtask

  // Reset pulse and reset values
  // rst_n resets the outputs without a clock edge. The pins are checked
  // 1 ns after it falls, before any edge of clk can have done it.
  task automatic check_pins_in_reset(input string what);
    checks++;
    if (gain !== 5'd16 || tr_gate !== 1'b0 || gain_stb !== 1'b0 || alt_irq !== 1'b0 || spi_miso !== 1'b0)
      directed_fail($sformatf("%s: gain %0d tr_gate %b gain_stb %b alt_irq %b spi_miso %b, expected 16 0 0 0 0",
                              what, gain, tr_gate, gain_stb, alt_irq, spi_miso));
  endtask

  task automatic reset_pulse(input realtime length);
    rst_n = 1'b0;
    #(1.0);
    check_pins_in_reset("pins 1 ns into rst_n");
    #(length - 1.0);
    rst_n = 1'b1;
    release_edge = clk_edges - 1;
    directed_ctrl = '0;
  endtask

  function automatic logic [31:0] sweep_word(input int periods, input int positions,
                                            input int start_bin);
    return {6'd0, 10'(start_bin), 2'd0, 6'(positions), 4'd0, 4'(periods - 1)};
  endfunction

  function automatic logic [31:0] detect_word(input int noise_start, input int noise_log2,
                                             input int factor);
    return {8'(factor), 4'd0, 4'(noise_log2), 6'd0, 10'(noise_start)};
  endfunction

  function automatic logic [31:0] reset_value(input logic [6:0] address);
    case (address)
      REGISTER_ID:          return {16'h5241, 8'(directed_lags), 8'h02};
      REGISTER_STATUS:      return 32'h0000_0008;
      REGISTER_SWEEP:       return sweep_word(16, directed_positions_max, 0);
      REGISTER_PROCESS:     return 32'h0000_0808;
      REGISTER_DETECT:      return 32'h4007_0380;
      REGISTER_LOOP:        return 32'h0004_1513;
      REGISTER_GAIN_CTRL:   return 32'h0014_0010;
      REGISTER_MAG_LOW:     return 32'h0004_0000;
      REGISTER_MAG_HIGH:    return 32'h000C_0000;
      REGISTER_GAIN_RATIO:  return 32'h00A1_0195;
      REGISTER_NCO_RATE:    return 32'h0080_0000;
      REGISTER_LOCK_STATUS: return 32'h0000_0010;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  task automatic read_identity();
    logic [31:0] value;
    spi_read(REGISTER_ID, value);
    directed_check("ID constant fields", 32'h5241_0002, value, 32'hFFFF_00FF);
    checks++;
    if (value[15:8] < 24 || value[15:8] > 40 || value[9:8] != 2'b00) begin
      directed_fail($sformatf("ID reports LAGS = %0d, outside 24 to 40 in steps of 4", value[15:8]));
    end else begin
      directed_lags = value[15:8];
      directed_positions_max = (1024 + directed_lags - 1) / directed_lags;
    end
  endtask

  // Reset values
  // The first read starts at once, so with a frame already waiting it lands
  // in the first frame after rst_n. STATUS running and level depend on
  // adc_clk, so they are checked for consistency with it.
  task automatic check_reset_values(input string label, input bit adc_locked);
    logic [31:0] value;
    logic [6:0]  order [$];
    order = '{REGISTER_STATUS, REGISTER_ID, REGISTER_CTRL, REGISTER_IRQ_STATUS,
              REGISTER_IRQ_ENABLE, REGISTER_SWEEP, REGISTER_PROCESS, REGISTER_DETECT,
              REGISTER_LOOP, REGISTER_GAIN_CTRL, REGISTER_MAG_LOW, REGISTER_MAG_HIGH,
              REGISTER_GAIN_RATIO, 7'h0D, 7'h0E, 7'h0F, REGISTER_DET_RESULT,
              REGISTER_DET_FLOOR, REGISTER_DET_THRESHOLD, REGISTER_DET_PEAK,
              REGISTER_ALTITUDE, REGISTER_NCO_RATE, REGISTER_LOCK_SUM,
              REGISTER_LOCK_STATUS, REGISTER_FIFO_SLIPS, REGISTER_LOCK_THRESHOLD,
              7'h1A, 7'h1B, REGISTER_PROFILE_ADDR, REGISTER_PROFILE_RANGE, 7'h1F,
              REGISTER_PROFILE_DATA};
    foreach (order[index]) begin
      spi_read(order[index], value);
      case (order[index])
        REGISTER_STATUS: begin
          directed_check({label, ", STATUS after rst_n"}, reset_value(REGISTER_STATUS), value,
                         ~STATUS_RUNNING_AND_LEVEL);
          if (adc_locked) begin
            directed_check({label, ", CAPTURE_RUNNING after rst_n"}, 32'h20, value, 32'h20);
            directed_check_range({label, ", FIFO_LEVEL after rst_n"}, 3, 5, value[12:8]);
          end else begin
            directed_check_true($sformatf("%s, FIFO_LEVEL %0d with CAPTURE_RUNNING %0d after rst_n",
                                          label, value[12:8], value[5]),
                                value[5] ? (value[12:8] >= 2 && value[12:8] <= 6) : (value[12:8] <= 3));
          end
        end
        REGISTER_PROFILE_RANGE:
          directed_check_true($sformatf("%s, PROFILE_RANGE 0x%08h is an empty range after rst_n",
                                        label, value),
                              value[31:27] == 0 && value[15:11] == 0 && value[26:16] <= value[10:0]);
        default:
          directed_check($sformatf("%s, reset value", label), reset_value(order[index]), value);
      endcase
    end
    checks++;
    if (alt_irq !== 1'b0 || tr_gate !== 1'b0 || gain_stb !== 1'b0)
      directed_fail($sformatf("%s: pins after rst_n alt_irq %b tr_gate %b gain_stb %b, expected 0",
                              label, alt_irq, tr_gate, gain_stb));
  endtask

  task automatic check_reset_quick(input string label);
    expect_register({label, ", STATUS after rst_n"}, REGISTER_STATUS,
                    reset_value(REGISTER_STATUS), ~STATUS_RUNNING_AND_LEVEL);
    expect_register({label, ", MAG_LOW after rst_n"}, REGISTER_MAG_LOW,
                    reset_value(REGISTER_MAG_LOW));
    expect_register({label, ", CTRL after rst_n"}, REGISTER_CTRL, 32'h0);
    expect_register({label, ", FIFO_SLIPS after rst_n"}, REGISTER_FIFO_SLIPS, 32'h0);
    expect_register({label, ", IRQ_STATUS after rst_n"}, REGISTER_IRQ_STATUS, 32'h0);
  endtask

  // Run start
  task automatic directed_begin(input string run, input bit echo);
    directed_step = run;
    directed_random_state = 32'h9E37_79B9 ^ seed;
    if (directed_random_state == 0)
      directed_random_state = 1;
    directed_echo_on = echo;
    if (!echo) begin
      adc_i = '0;
      adc_q = '0;
      adc_ovr = 1'b0;
    end
    directed_ctrl = '0;
    chip_reset(4);
    wait_lock();
    read_identity();
  endtask

  // SPI latency in clk cycles, from the start of a frame to the request
  // reaching the core (rising edge 8 of a read, 40 of a write).
  function automatic int read_latency();
    return int'(375.0 / clk_period) + 3;
  endfunction

  function automatic int write_latency();
    return int'(1975.0 / clk_period) + 3;
  endfunction

  task automatic read_at(input longint cycle, input logic [6:0] address, output logic [31:0] value);
    wait_until(cycle - read_latency());
    spi_read(address, value);
  endtask

  task automatic write_at(input longint cycle, input logic [6:0] address, input logic [31:0] data);
    wait_until(cycle - write_latency());
    spi_write(address, data);
  endtask

  // Search start
  // START is timed to reach the core in frame cycle 2000, so the first
  // boundary at least 16 cycles after is the next frame 0 with no doubt.
  task automatic start_search(output longint first_boundary);
    longint      arrival;
    logic [31:0] value;
    arrival = next_cycle_at_frame(directed_cycle + write_latency() + 8, 2000);
    wait_until(arrival - write_latency());
    ctrl_write(CTRL_START);
    first_boundary = arrival + FRAME_CYCLES - 2000;
    read_at(first_boundary + 100, REGISTER_STATUS, value);
    directed_check("search running after START", 32'h1, value, 32'h3);
  endtask

  task automatic abort_now();
    ctrl_write(CTRL_ABORT);
  endtask

  // Wait for the detector result of a swap
  task automatic wait_detector(input longint swap_due, input int sequence_number,
                               output logic [31:0] result);
    longint limit;
    limit = swap_due + 128 + 3000 + 2 * read_latency();
    wait_until(swap_due + 128);
    do
      spi_read(REGISTER_DET_RESULT, result);
    while (!(result[18] && result[31:24] == 8'(sequence_number)) && directed_cycle < limit);
    directed_check_true($sformatf("detector done for SEQ %0d within 3,000 cycles of the swap, DET_RESULT 0x%08h",
                                  sequence_number, result),
                        result[18] && result[31:24] == 8'(sequence_number));
  endtask

  // FIFO slip counters
  task automatic read_slips(output logic [31:0] value, output longint slots, output longint adc_edges);
    longint start_cycle;
    longint start_edges;
    start_cycle = directed_cycle;
    start_edges = directed_adc_edges;
    spi_read(REGISTER_FIFO_SLIPS, value);
    slots = (start_cycle + read_latency()) / 2;
    adc_edges = start_edges + (directed_adc_edges - start_edges) * read_latency()
                / (directed_cycle - start_cycle);
  endtask

  // ---------------------------------------------------------------------
  // reset_traffic: rst_n from random busy states, aborts, resets together

  task automatic random_state(output int adc_state);
    logic [31:0] ctrl;
    spi_write(REGISTER_SWEEP, sweep_word(directed_range(1, 2), directed_range(1, 3),
                                         directed_range(0, 900)));
    spi_write(REGISTER_PROCESS, directed_random());
    spi_write(REGISTER_DETECT, directed_random());
    spi_write(REGISTER_LOOP, directed_random());
    spi_write(REGISTER_GAIN_CTRL, directed_random());
    spi_write(REGISTER_MAG_LOW, directed_random());
    spi_write(REGISTER_MAG_HIGH, directed_random());
    spi_write(REGISTER_GAIN_RATIO, directed_random());
    spi_write(REGISTER_IRQ_ENABLE, directed_random());
    spi_write(REGISTER_PROFILE_ADDR, directed_random());
    directed_ctrl = directed_random() & (CTRL_TRACK_EN | CTRL_FREEZE | CTRL_TX_EN | CTRL_GAIN_AUTO);
    ctrl = (directed_range(0, 3) != 0) ? CTRL_START : '0;
    ctrl_write(ctrl);
    adc_state = directed_range(0, 2);
    if (adc_state == 1)
      adc_take(1.0);
    else if (adc_state == 2)
      adc_stop();
    wait_until(directed_cycle + directed_range(0, 6000));
  endtask

  task automatic reset_from_random_state(input int trial);
    int          adc_state;
    realtime     reset_time;
    logic [31:0] status;
    logic [31:0] words [$];
    string       label;
    label = $sformatf("random state %0d", trial);
    random_state(adc_state);
    spi_read(REGISTER_STATUS, status);

    // rst_n lands between the first and the last edge of a write frame
    reset_time = 26.0 + (directed_random() % 1948);
    fork
      directed_frame({1'b0, REGISTER_MAG_LOW}, directed_random(), 40, SPI_HALF_PERIOD, words);
      begin
        #(reset_time);
        reset_pulse(RESET_MINIMUM);
      end
    join
    check_reset_values(label, adc_state != 2);
    adc_give_back();
  endtask

  task automatic long_reset();
    longint      first_boundary;
    logic [31:0] words [$];
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
    start_search(first_boundary);
    wait_until(directed_cycle + 1000);

    // Frames during reset are not taken, and MISO stays low
    rst_n = 1'b0;
    directed_frame({1'b0, REGISTER_MAG_LOW}, 32'h0012_3456, 40, SPI_HALF_PERIOD, words);
    directed_frame({1'b1, REGISTER_ID}, '0, 80, SPI_HALF_PERIOD, words);
    directed_check("MISO during rst_n, first word", 32'h0, words[0]);
    directed_check("MISO during rst_n, second word", 32'h0, words[1]);
    rst_n = 1'b1;
    release_edge = clk_edges - 1;
    directed_ctrl = '0;
    check_reset_quick("long rst_n with frames inside");
  endtask

  task automatic abort_checks();
    longint      first_boundary;
    longint      sweep_cycles;
    logic [31:0] value;
    logic [31:0] idle_status;
    int          sequence_number;

    // ABORT while idle is ignored
    directed_step = "reset_traffic ABORT idle";
    spi_write(REGISTER_SWEEP, sweep_word(1, 2, 0));
    spi_write(REGISTER_DETECT, detect_word(0, 4, 8'h40));
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    spi_read(REGISTER_STATUS, idle_status);
    abort_now();
    expect_register("ABORT while idle leaves STATUS", REGISTER_STATUS, idle_status, ~STATUS_RUNNING_AND_LEVEL);
    expect_register("ABORT while idle leaves SWEEP", REGISTER_SWEEP, sweep_word(1, 2, 0));

    // ABORT in mid-sweep, START while running ignored
    directed_step = "reset_traffic ABORT search";
    sweep_cycles = 2 * FRAME_CYCLES;
    start_search(first_boundary);
    read_at(first_boundary + 4000, REGISTER_STATUS, value);
    directed_check("search running", 32'h1, value, 32'h3);
    sequence_number = value[23:16];
    write_at(first_boundary + 4500, REGISTER_CTRL, directed_ctrl | CTRL_START);
    read_at(first_boundary + sweep_cycles - 400, REGISTER_STATUS, value);
    directed_check("no swap before the sweep ends, START while running ignored", 32'(sequence_number) << 16,
                   value, 32'h00FF_0000);
    read_at(first_boundary + sweep_cycles + 300, REGISTER_STATUS, value);
    directed_check("swap at the sweep end", 32'((sequence_number + 1) % 256) << 16, value, 32'h00FF_0000);
    spi_write(REGISTER_IRQ_STATUS, 32'h3F);
    write_at(first_boundary + sweep_cycles + 4000, REGISTER_CTRL, directed_ctrl | CTRL_ABORT);
    expect_register("ABORT in search goes idle", REGISTER_STATUS,
                    32'((sequence_number + 1) % 256) << 16, 32'h00FF_0007);
    wait_until(first_boundary + 2 * sweep_cycles + 600);
    expect_register("aborted sweep does not swap", REGISTER_STATUS,
                    32'((sequence_number + 1) % 256) << 16, 32'h00FF_0007);
    expect_register("aborted sweep sets no SWEEP_DONE", REGISTER_IRQ_STATUS, 32'h0, 32'h1);
    expect_register("NCO_RATE after ABORT", REGISTER_NCO_RATE, 32'h0080_0000);
    expect_register("ABORT leaves SWEEP", REGISTER_SWEEP, sweep_word(1, 2, 0));
    expect_register("ABORT leaves DETECT", REGISTER_DETECT, detect_word(0, 4, 8'h40));
    expect_register("completed range kept after ABORT", REGISTER_PROFILE_RANGE,
                    32'(2 * directed_lags) << 16);

    // ABORT in track
    directed_step = "reset_traffic ABORT track";
    spi_write(REGISTER_SWEEP, sweep_word(1, (96 + directed_lags - 1) / directed_lags, 0));
    sweep_cycles = ((96 + directed_lags - 1) / directed_lags) * FRAME_CYCLES;
    directed_ctrl = CTRL_TRACK_EN;
    start_search(first_boundary);
    read_at(first_boundary + sweep_cycles + FRAME_CYCLES - 400, REGISTER_STATUS, value);
    directed_check("still in search before the entry boundary", 32'h1, value, 32'h3);
    read_at(first_boundary + sweep_cycles + FRAME_CYCLES + 400, REGISTER_STATUS, value);
    directed_check("track entered at the first boundary 3,072 cycles after the swap", 32'h6, value, 32'h7);
    sequence_number = value[23:16];
    expect_register("TRACK_ENTERED", REGISTER_IRQ_STATUS, 32'h4, 32'h4);
    write_at(first_boundary + sweep_cycles + FRAME_CYCLES + 2000, REGISTER_CTRL,
             directed_ctrl | CTRL_ABORT);
    spi_read(REGISTER_STATUS, value);
    directed_check("ABORT in track goes idle and clears ALT_VALID", 32'h0, value, 32'h7);
    sequence_number = value[23:16];
    expect_register("NCO_RATE nominal after ABORT in track", REGISTER_NCO_RATE, 32'h0080_0000);
    wait_until(directed_cycle + 2 * FRAME_CYCLES + 200);
    expect_register("aborted track block does not swap", REGISTER_STATUS, 32'(sequence_number) << 16,
                    32'h00FF_0007);
    expect_register("ABORT leaves LOOP", REGISTER_LOOP, reset_value(REGISTER_LOOP));

    // rst_n in track: every register returns from a busy state
    directed_step = "reset_traffic rst_n track";
    start_search(first_boundary);
    read_at(first_boundary + sweep_cycles + FRAME_CYCLES + 1500, REGISTER_STATUS, value);
    directed_check("track entered again", 32'h6, value, 32'h7);
    reset_pulse(RESET_MINIMUM);
    check_reset_values("rst_n in track", 1'b1);
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    spi_write(REGISTER_DETECT, detect_word(0, 4, 8'h40));
    sequence_number = 0;

    // ABORT while waiting on FREEZE
    directed_step = "reset_traffic ABORT wait";
    directed_ctrl = CTRL_FREEZE;
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
    start_search(first_boundary);
    read_at(first_boundary + FRAME_CYCLES + 300, REGISTER_STATUS, value);
    directed_check("sweep end with FREEZE set waits", 32'(sequence_number) << 16 | 32'h3, value, 32'h00FF_0003);
    abort_now();
    expect_register("ABORT while waiting goes idle", REGISTER_STATUS, 32'(sequence_number) << 16,
                    32'h00FF_0003);
    ctrl_set(CTRL_FREEZE, 1'b0);
    wait_until(directed_cycle + 300);
    expect_register("FREEZE cleared after ABORT brings no swap", REGISTER_STATUS,
                    32'(sequence_number) << 16, 32'h00FF_0003);

    // rst_n while waiting on FREEZE
    directed_ctrl = CTRL_FREEZE;
    start_search(first_boundary);
    read_at(first_boundary + FRAME_CYCLES + 300, REGISTER_STATUS, value);
    directed_check("waiting again", 32'h3, value, 32'h3);
    reset_pulse(RESET_MINIMUM);
    check_reset_quick("rst_n while waiting on FREEZE");
  endtask

  task automatic resets_together();
    longint      first_boundary;
    logic [31:0] value;
    logic [31:0] words [$];

    // rst_n inside the capture restart hold
    directed_step = "reset_traffic rst_n in CAPTURE_RESTART";
    ctrl_write(CTRL_CAPTURE_RESTART);
    #(clk_period * directed_range(0, 3));
    reset_pulse(RESET_MINIMUM);
    check_reset_quick("rst_n in the capture restart hold");
    expect_register("FIFO running after rst_n in the restart hold", REGISTER_STATUS, 32'h20, 32'h20);

    // ABORT and CAPTURE_RESTART in one write during a sweep
    directed_step = "reset_traffic ABORT with CAPTURE_RESTART";
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
    start_search(first_boundary);
    wait_until(first_boundary + 1500);
    ctrl_write(CTRL_ABORT | CTRL_CAPTURE_RESTART);
    spi_read(REGISTER_STATUS, value);
    directed_check("idle and capturing after ABORT with CAPTURE_RESTART", 32'h20, value, 32'h23);
    directed_check_range("FIFO_LEVEL after CAPTURE_RESTART", 3, 5, value[12:8]);
    expect_register("slip counters after CAPTURE_RESTART", REGISTER_FIFO_SLIPS, 32'h0);

    // rst_n as spi_cs_n rises in mid-frame
    directed_step = "reset_traffic rst_n with spi_cs_n";
    fork
      directed_frame({1'b0, REGISTER_MAG_LOW}, 32'h00AB_CDEF, 20, SPI_HALF_PERIOD, words);
      begin
        #(20 * 50.0);
        reset_pulse(RESET_MINIMUM);
      end
    join
    check_reset_quick("rst_n with a cut frame");
  endtask

  // rst_n with clk stopped
  // Every flop has an asynchronous reset, so rst_n must act with no clock
  // running. The SPI side is released at once, and a write sent before clk
  // starts again must wait for the core and then land whole.
  task automatic reset_clock_stopped();
    logic [31:0] value;
    directed_step = "reset_traffic rst_n with clk stopped";
    spi_write(REGISTER_GAIN_CTRL, 32'h0014_0005);
    spi_write(REGISTER_IRQ_STATUS, 32'h3F);
    spi_write(REGISTER_IRQ_ENABLE, 32'h2A);
    ctrl_set(CTRL_TX_EN, 1'b1);
    adc_stop();
    #(300.0);
    adc_give_back();
    wait_until(directed_cycle + FRAME_CYCLES + 10);
    checks++;
    if (gain !== 5'd5 || tr_gate !== 1'b1 || alt_irq !== 1'b1)
      directed_fail($sformatf("set-up before rst_n: gain %0d tr_gate %b alt_irq %b, expected 5 1 1",
                              gain, tr_gate, alt_irq));

    clk_stopped = 1'b1;
    @(negedge clk);
    #(clk_period);
    rst_n = 1'b0;
    #(1.0);
    check_pins_in_reset("pins 1 ns into rst_n with clk stopped");
    #(RESET_MINIMUM);
    rst_n = 1'b1;
    directed_ctrl = '0;
    spi_write(REGISTER_MAG_LOW, 32'h00AB_CD3F);
    #(100.0);
    check_pins_in_reset("pins after rst_n with clk still stopped");
    release_edge = clk_edges - 1;
    clk_stopped = 1'b0;
    wait_lock();

    expect_register("write sent while clk was stopped after rst_n", REGISTER_MAG_LOW, 32'h00AB_CD3F);
    spi_write(REGISTER_MAG_LOW, reset_value(REGISTER_MAG_LOW));
    check_reset_values("rst_n with clk stopped", 1'b1);
  endtask

  // ABORT in each cycle of the track update
  // Each try enters track on the echo and aborts in one cycle from the late
  // dump to the new rate in the NCO of the first tracked period. Whatever
  // step of the update the ABORT meets, the rate must be nominal after it.
  // The tries go from the latest cycle back, so that every early ABORT
  // follows a loop that has already computed a rate off nominal.
  task automatic abort_in_track_update();
    longint      first_boundary;
    longint      entry_boundary;
    longint      update_boundary;
    logic [31:0] value;
    logic [31:0] result;
    int          positions;
    int          middle;
    int          crossing;
    int          low;
    int          late_dump;

    directed_step = "reset_traffic ABORT in the track update";
    positions = (96 + directed_lags - 1) / directed_lags;
    middle = directed_lags / 2;
    late_dump = 2 * (middle + 1);
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    spi_write(REGISTER_SWEEP, sweep_word(1, positions, 0));
    spi_write(REGISTER_DETECT, detect_word(0, 4, 8'h40));
    spi_write(REGISTER_LOOP, reset_value(REGISTER_LOOP));
    directed_ctrl = '0;
    spi_read(REGISTER_STATUS, value);
    start_search(first_boundary);
    wait_detector(first_boundary + positions * FRAME_CYCLES, (value[23:16] + 1) % 256, result);
    abort_now();
    directed_check("echo found for the track tries", 32'h0001_0000, result, 32'h0003_0000);
    crossing = result[9:0];
    low = (crossing >= middle) ? crossing - middle : 0;

    // One position around the echo, so that track starts two periods after START
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, low));
    spi_write(REGISTER_DETECT, detect_word(low, 3, 8'h40));
    directed_ctrl = CTRL_TRACK_EN;
    for (int offset = late_dump + 12; offset >= late_dump; offset--) begin
      start_search(first_boundary);
      update_boundary = first_boundary + 3 * FRAME_CYCLES;
      read_at(update_boundary - 1500, REGISTER_STATUS, value);
      directed_check("in track before the first update", 32'h6, value, 32'h7);
      write_at(update_boundary + offset, REGISTER_CTRL, directed_ctrl | CTRL_ABORT);
      spi_read(REGISTER_STATUS, value);
      directed_check($sformatf("idle after ABORT at boundary plus %0d", offset), 32'h0, value, 32'h7);
      expect_register($sformatf("NCO_RATE after ABORT at boundary plus %0d", offset), REGISTER_NCO_RATE,
                      32'h0080_0000);
    end

    // ABORT keeps the low block count. The echo stops at the entry, so
    // every block from then on is low and the count passes 8.
    directed_step = "reset_traffic ABORT with low blocks counted";
    spi_write(REGISTER_LOOP, 32'h00C8_120C);
    start_search(first_boundary);
    entry_boundary = first_boundary + 2 * FRAME_CYCLES;
    wait_until(entry_boundary + 100);
    directed_echo_on = 1'b0;
    adc_i = '0;
    adc_q = '0;
    read_at(entry_boundary + 11 * FRAME_CYCLES + 600, REGISTER_LOCK_STATUS, value);
    directed_check_range("low blocks counted after 11 blocks without echo", 8, 12, value[15:8]);
    expect_register("still in track with LOCK_BLOCKS 200", REGISTER_STATUS, 32'h6, 32'h7);
    abort_now();
    expect_register("LOCK_STATUS kept by ABORT", REGISTER_LOCK_STATUS, value);
    directed_echo_on = 1'b1;
    directed_ctrl = '0;
    spi_write(REGISTER_LOOP, reset_value(REGISTER_LOOP));
  endtask

  task automatic directed_reset_traffic();
    directed_begin("reset_traffic", 1'b1);
    check_reset_values("power-up", 1'b1);

    for (int trial = 0; trial < 3; trial++) begin
      directed_step = $sformatf("reset_traffic trial %0d", trial);
      reset_from_random_state(trial);
    end

    directed_step = "reset_traffic long rst_n";
    long_reset();
    abort_checks();
    resets_together();
    reset_clock_stopped();
    abort_in_track_update();
  endtask

  // ---------------------------------------------------------------------
  // reset_sweep: rst_n at every point of a transfer between clocks, cut frames

  task automatic reset_across_write(input int point);
    logic [31:0] words [$];
    logic [31:0] value;
    logic [31:0] marker;
    realtime     reset_time;
    marker = 32'h0050_0000 | point;
    directed_frame_done = 1'b0;
    reset_time = 1975.0 + (point - 4) * clk_period / 4;
    fork
      begin
        directed_frame({1'b0, REGISTER_MAG_LOW}, marker, 40, SPI_HALF_PERIOD, words);
        directed_frame_done = 1'b1;
      end
      begin
        #(reset_time);
        reset_pulse(RESET_MINIMUM);
        wait (directed_frame_done);
        spi_read(REGISTER_MAG_LOW, value);
      end
    join
    directed_check($sformatf("first read after rst_n at write edge 40 plus %0d quarter cycles", point - 4),
                   reset_value(REGISTER_MAG_LOW), value);
    spi_write(REGISTER_MAG_LOW, ~marker & 32'h00FF_FFFF);
    expect_register("write after rst_n", REGISTER_MAG_LOW, ~marker & 32'h00FF_FFFF);
  endtask

  task automatic reset_across_read(input int point, input realtime offset);
    logic [31:0] words [$];
    logic [31:0] value;
    directed_frame_done = 1'b0;
    fork
      begin
        directed_frame({1'b1, REGISTER_MAG_HIGH}, '0, 48, SPI_HALF_PERIOD, words);
        directed_frame_done = 1'b1;
      end
      begin
        #(375.0 + offset);
        reset_pulse(RESET_MINIMUM);
        wait (directed_frame_done);
        spi_read(REGISTER_MAG_HIGH, value);
      end
    join
    directed_check($sformatf("first read after rst_n at read edge 8 plus %.1f ns", offset),
                   reset_value(REGISTER_MAG_HIGH), value);
    spi_write(REGISTER_MAG_HIGH, 32'h0033_0000 | point);
    expect_register("write after rst_n", REGISTER_MAG_HIGH, 32'h0033_0000 | point);
  endtask

  task automatic reset_across_fifo(input int point);
    logic [31:0] value;
    @(posedge adc_clk);
    #(point * clk_period / 4);
    reset_pulse(RESET_MINIMUM);
    spi_read(REGISTER_STATUS, value);
    directed_check($sformatf("STATUS in the first frame after rst_n at adc_clk plus %0d quarter cycles", point),
                   reset_value(REGISTER_STATUS), value, ~STATUS_RUNNING_AND_LEVEL);
    directed_check("CAPTURE_RUNNING after rst_n", 32'h20, value, 32'h20);
    directed_check_range("FIFO_LEVEL after rst_n", 3, 5, value[12:8]);
    expect_register("no FIFO word taken in reset", REGISTER_FIFO_SLIPS, 32'h0);
    expect_register("IRQ_STATUS after rst_n", REGISTER_IRQ_STATUS, 32'h0);
  endtask

  // Cut frames
  // A write needs all 40 edges. A PROFILE_DATA read requests its first word
  // at edge 8 and the next one at edge 17, and each request advances
  // PROFILE_ADDR, even when the frame is then cut.
  task automatic cut_frames();
    logic [31:0] words [$];
    logic [31:0] value;
    int          advance;
    int          edge_counts [$];
    logic [31:0] written;
    written = 32'h0012_3456;
    spi_write(REGISTER_MAG_LOW, written);
    for (int edges = 0; edges <= 42; edges++) begin
      directed_frame({1'b0, REGISTER_MAG_LOW}, 32'h0040_0000 | edges, edges, SPI_HALF_PERIOD, words);
      if (edges >= 40)
        written = 32'h0040_0000 | edges;
      expect_register($sformatf("MAG_LOW after a write frame of %0d edges", edges),
                      REGISTER_MAG_LOW, written);
    end

    edge_counts = '{0, 4, 7, 8, 12, 16, 17, 24, 33, 47, 48};
    foreach (edge_counts[index]) begin
      spi_write(REGISTER_PROFILE_ADDR, 32'd100);
      directed_frame({1'b1, REGISTER_PROFILE_DATA}, '0, edge_counts[index], SPI_HALF_PERIOD, words);
      advance = (edge_counts[index] < 8) ? 0 : (edge_counts[index] < 17) ? 1 : 2;
      expect_register($sformatf("PROFILE_ADDR after a PROFILE_DATA frame of %0d edges",
                                edge_counts[index]),
                      REGISTER_PROFILE_ADDR, 32'(100 + advance));
    end
  endtask

  task automatic directed_reset_sweep();
    directed_begin("reset_sweep", 1'b0);

    directed_step = "reset_sweep write transfer";
    for (int point = 0; point < 28; point++)
      reset_across_write(point);

    directed_step = "reset_sweep read transfer";
    for (int point = 0; point < 28; point++)
      reset_across_read(point, (point - 4) * clk_period / 4);
    for (int point = 0; point < 8; point++)
      reset_across_read(28 + point, 50.0 + point * 47.0);

    directed_step = "reset_sweep FIFO transfer";
    for (int point = 0; point < 16; point++)
      reset_across_fifo(point);

    directed_step = "reset_sweep cut frames";
    cut_frames();
  endtask

  // ---------------------------------------------------------------------
  // spi_regs: register access, clamps, W1C, unmapped, DR-1 frame ends

  function automatic logic [31:0] register_mask(input logic [6:0] address);
    case (address)
      REGISTER_CTRL:         return 32'h0000_003C;
      REGISTER_IRQ_ENABLE:   return 32'h0000_007F;
      REGISTER_SWEEP:        return 32'h03FF_3F0F;
      REGISTER_PROCESS:      return 32'h0000_0F0F;
      REGISTER_DETECT:       return 32'hFF0F_03FF;
      REGISTER_LOOP:         return 32'h00FF_1F1F;
      REGISTER_GAIN_CTRL:    return 32'h0FFF_001F;
      REGISTER_MAG_LOW:      return 32'h00FF_FFFF;
      REGISTER_MAG_HIGH:     return 32'h00FF_FFFF;
      REGISTER_GAIN_RATIO:   return 32'h0FFF_0FFF;
      REGISTER_PROFILE_ADDR: return 32'h0000_03FF;
      default:               return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data & register_mask(address);
    if (address == REGISTER_SWEEP) begin
      if (value[13:8] == 0)
        value[13:8] = 1;
      else if (value[13:8] > directed_positions_max)
        value[13:8] = 6'(directed_positions_max);
    end
    if (address == REGISTER_DETECT && value[19:16] > 10)
      value[19:16] = 10;
    if (address == REGISTER_LOOP && value[23:16] == 0)
      value[23:16] = 1;
    return value;
  endfunction

  task automatic write_and_check(input logic [6:0] address, input logic [31:0] data);
    spi_write(address, data);
    expect_register($sformatf("read back of 0x%08h", data), address, stored_value(address, data));
  endtask

  task automatic register_access();
    logic [6:0]  writable [$];
    logic [31:0] patterns [$];
    logic [31:0] value;
    logic [31:0] values [$];
    logic [31:0] kept [logic [6:0]];
    logic [6:0]  read_only [$];

    // RW registers with patterns
    directed_step = "spi_regs read and write";
    writable = '{REGISTER_IRQ_ENABLE, REGISTER_SWEEP, REGISTER_PROCESS, REGISTER_DETECT,
                 REGISTER_LOOP, REGISTER_GAIN_CTRL, REGISTER_MAG_LOW, REGISTER_MAG_HIGH,
                 REGISTER_GAIN_RATIO, REGISTER_PROFILE_ADDR, REGISTER_CTRL};
    foreach (writable[index]) begin
      expect_register("reset value", writable[index], reset_value(writable[index]));
      patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                   directed_random(), directed_random(), directed_random()};
      foreach (patterns[number]) begin
        if (writable[index] == REGISTER_CTRL)
          patterns[number] &= 32'h3C;
        write_and_check(writable[index], patterns[number]);
      end
    end
    ctrl_write('0);

    // Clamps
    directed_step = "spi_regs clamps";
    for (int positions = 0; positions < 64; positions += (positions < 2 || positions > 29) ? 1 : 9)
      write_and_check(REGISTER_SWEEP, sweep_word(3, positions, 517));
    for (int noise_log2 = 8; noise_log2 < 16; noise_log2++)
      write_and_check(REGISTER_DETECT, detect_word(5, noise_log2, 8'h21));
    foreach (patterns[number])
      write_and_check(REGISTER_LOOP, {8'h0, 8'(number * 97 % 3), 8'h07, 8'h09});
    write_and_check(REGISTER_LOOP, 32'h00FF_0000);

    // Known values for the alias check
    foreach (writable[index]) begin
      value = directed_random();
      if (writable[index] == REGISTER_CTRL)
        value = 32'h0;
      spi_write(writable[index], value);
      kept[writable[index]] = stored_value(writable[index], value);
    end

    // Read-only registers ignore writes
    directed_step = "spi_regs read-only";
    read_only = '{REGISTER_ID, REGISTER_STATUS, REGISTER_DET_RESULT, REGISTER_DET_FLOOR,
                  REGISTER_DET_THRESHOLD, REGISTER_DET_PEAK, REGISTER_ALTITUDE, REGISTER_NCO_RATE,
                  REGISTER_LOCK_SUM, REGISTER_LOCK_STATUS, REGISTER_FIFO_SLIPS,
                  REGISTER_LOCK_THRESHOLD, REGISTER_PROFILE_RANGE};
    values = {};
    foreach (read_only[index]) begin
      spi_read(read_only[index], value);
      values.push_back(value);
      spi_write(read_only[index], 32'hFFFF_FFFF);
    end
    foreach (read_only[index])
      expect_register("read-only after a write", read_only[index], values[index],
                      read_only[index] == REGISTER_STATUS ? ~STATUS_RUNNING_AND_LEVEL : 32'hFFFF_FFFF);
    spi_write(REGISTER_PROFILE_DATA, 32'hFFFF_FFFF);
    expect_register("PROFILE_ADDR after a write to PROFILE_DATA", REGISTER_PROFILE_ADDR,
                    kept[REGISTER_PROFILE_ADDR]);

    // Unmapped addresses read 0 and take no write, also at aliases of the map
    directed_step = "spi_regs unmapped";
    foreach (writable[index])
      for (int alias_bit = 1; alias_bit < 4; alias_bit++)
        spi_write(writable[index] | 7'(alias_bit << 5), 32'hFFFF_FFFF);
    foreach (read_only[index])
      spi_write(read_only[index] | 7'h20, 32'hFFFF_FFFF);
    for (int address = 0; address < 128; address++) begin
      if (reset_value(7'(address)) == 0 && register_mask(7'(address)) == 0
          && !(address inside {REGISTER_STATUS, REGISTER_IRQ_STATUS, REGISTER_DET_RESULT,
                               REGISTER_DET_FLOOR, REGISTER_DET_THRESHOLD, REGISTER_DET_PEAK,
                               REGISTER_ALTITUDE, REGISTER_LOCK_SUM, REGISTER_FIFO_SLIPS,
                               REGISTER_LOCK_THRESHOLD, REGISTER_PROFILE_DATA,
                               REGISTER_PROFILE_RANGE})) begin
        if (address < 32 || address % 3 == 0)
          spi_write(7'(address), 32'hFFFF_FFFF);
        expect_register("unmapped address", 7'(address), 32'h0);
      end
    end
    foreach (writable[index])
      expect_register("unchanged by writes to unmapped addresses", writable[index],
                      kept[writable[index]]);

    // Continued clocking of a register other than PROFILE_DATA
    spi_read_burst(REGISTER_MAG_LOW, 3, values);
    foreach (values[index])
      directed_check($sformatf("burst word %0d of MAG_LOW", index), kept[REGISTER_MAG_LOW], values[index]);
    spi_read_burst(REGISTER_ID, 2, values);
    foreach (values[index])
      directed_check($sformatf("burst word %0d of ID", index), reset_value(REGISTER_ID), values[index]);
  endtask

  task automatic gain_and_gate_pins();
    logic [31:0] value;
    directed_step = "spi_regs pins";
    spi_write(REGISTER_GAIN_CTRL, 32'h0014_0005);
    ctrl_set(CTRL_TX_EN, 1'b1);
    wait_until(directed_cycle + FRAME_CYCLES + 10);
    checks++;
    if (gain !== 5'd5 || tr_gate !== 1'b1)
      directed_fail($sformatf("gain %0d and tr_gate %b one period after GAIN_MANUAL 5 and TX_EN",
                              gain, tr_gate));
    expect_register("current gain in LOCK_STATUS", REGISTER_LOCK_STATUS, 32'h5, 32'h1F);
    spi_write(REGISTER_GAIN_CTRL, 32'h0014_0010);
    ctrl_set(CTRL_TX_EN, 1'b0);
    wait_until(directed_cycle + FRAME_CYCLES + 10);
    checks++;
    if (gain !== 5'd16 || tr_gate !== 1'b0)
      directed_fail($sformatf("gain %0d and tr_gate %b one period after GAIN_MANUAL 16 and TX_EN clear",
                              gain, tr_gate));
  endtask

  task automatic check_irq_pin(input string what, input logic expected);
    wait_until(directed_cycle + 20);
    checks++;
    if (alt_irq !== expected)
      directed_fail($sformatf("alt_irq %b, expected %b, %s", alt_irq, expected, what));
  endtask

  task automatic interrupts();
    longint      first_boundary;
    logic [31:0] value;
    directed_step = "spi_regs interrupts";
    spi_write(REGISTER_IRQ_ENABLE, 32'h0);
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
    spi_write(REGISTER_DETECT, reset_value(REGISTER_DETECT));
    spi_write(REGISTER_IRQ_STATUS, 32'h3F);
    start_search(first_boundary);
    wait_detector(first_boundary + FRAME_CYCLES, 1, value);
    directed_check("noise window outside the range", 32'h0006_0000, value, 32'h0007_0000);
    abort_now();

    // One slip: adc_clk stopped for a few slots
    adc_stop();
    #(300.0);
    adc_give_back();
    wait_until(directed_cycle + 100);

    expect_register("SWEEP_DONE, DETECT_DONE and FIFO_SLIP set", REGISTER_IRQ_STATUS, 32'h23);
    check_irq_pin("no interrupt enabled", 1'b0);
    spi_write(REGISTER_IRQ_ENABLE, 32'h02);
    check_irq_pin("DETECT_DONE enabled", 1'b1);
    spi_write(REGISTER_IRQ_STATUS, 32'h0);
    expect_register("W1C with zeros", REGISTER_IRQ_STATUS, 32'h23);
    spi_write(REGISTER_IRQ_STATUS, 32'h1);
    expect_register("W1C of SWEEP_DONE", REGISTER_IRQ_STATUS, 32'h22);
    check_irq_pin("DETECT_DONE still set", 1'b1);
    spi_write(REGISTER_IRQ_STATUS, 32'h2);
    expect_register("W1C of DETECT_DONE", REGISTER_IRQ_STATUS, 32'h20);
    check_irq_pin("only FIFO_SLIP set, not enabled", 1'b0);
    spi_write(REGISTER_IRQ_ENABLE, 32'h20);
    check_irq_pin("FIFO_SLIP enabled", 1'b1);
    spi_write(REGISTER_IRQ_STATUS, 32'h1C);
    expect_register("W1C of bits not set", REGISTER_IRQ_STATUS, 32'h20);
    spi_write(REGISTER_IRQ_STATUS, 32'h20);
    check_irq_pin("all cleared", 1'b0);
    wait_until(directed_cycle + 300);
    expect_register("FIFO_SLIP stays clear without slips", REGISTER_IRQ_STATUS, 32'h0);
    spi_write(REGISTER_IRQ_ENABLE, 32'h3F);
    check_irq_pin("all enabled, none set", 1'b0);
  endtask

  // Frame ends against clk
  // Every frame here ends with spi_cs_n rising 25 ns after its last rising
  // edge and the next one starting 25 ns later. The first frame of each step
  // starts a sixteenth of a clk period later than in the step before. A write
  // that is taken twice leaves no trace, so the request toggle is also checked
  // with frames that make an odd number of requests: a PROFILE_DATA read cut
  // after edge 12 (one request) and a two-word burst (three requests).
  task automatic frame_end_phases();
    logic [31:0] words [$];
    directed_step = "spi_regs DR-1";
    for (int step = 0; step < 16; step++) begin
      @(posedge clk);
      #(step * clk_period / 16);
      directed_frame({1'b0, REGISTER_MAG_LOW}, 32'h00C0_0000 | (step * 4099), 40, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_MAG_LOW}, '0, 48, SPI_HALF_PERIOD, words);
      directed_check($sformatf("MAG_LOW written at phase %0d/16", step),
                     32'h00C0_0000 | (step * 4099), words[0]);
      directed_frame({1'b0, REGISTER_GAIN_RATIO}, 32'(step * 32'h0011_0101), 40, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_GAIN_RATIO}, '0, 48, SPI_HALF_PERIOD, words);
      directed_check($sformatf("GAIN_RATIO written at phase %0d/16", step),
                     stored_value(REGISTER_GAIN_RATIO, 32'(step * 32'h0011_0101)), words[0]);
      directed_frame({1'b0, REGISTER_PROFILE_ADDR}, 32'(200 + step), 40, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_PROFILE_DATA}, '0, 12, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_PROFILE_ADDR}, '0, 48, SPI_HALF_PERIOD, words);
      directed_check($sformatf("PROFILE_ADDR after one request at phase %0d/16", step),
                     32'(201 + step), words[0]);
      directed_frame({1'b0, REGISTER_PROFILE_ADDR}, 32'(300 + step), 40, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_PROFILE_DATA}, '0, 80, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, REGISTER_PROFILE_ADDR}, '0, 48, SPI_HALF_PERIOD, words);
      directed_check($sformatf("PROFILE_ADDR after a two-word burst at phase %0d/16", step),
                     32'(303 + step), words[0]);
    end
  endtask

  // Every kind of frame on one register of each class: a cut frame changes
  // nothing, continued clocking rereads the same register
  task automatic frame_kinds();
    logic [6:0]  addresses [$];
    logic [31:0] words [$];
    logic [31:0] value;
    directed_step = "spi_regs frame kinds";
    addresses = '{REGISTER_ID, REGISTER_CTRL, REGISTER_STATUS, REGISTER_IRQ_STATUS, REGISTER_SWEEP,
                  REGISTER_PROFILE_DATA, 7'h2A};
    foreach (addresses[index]) begin
      spi_read(addresses[index], value);
      directed_frame({1'b0, addresses[index]}, 32'hFFFF_FFFF, 24, SPI_HALF_PERIOD, words);
      directed_frame({1'b1, addresses[index]}, '0, 30, SPI_HALF_PERIOD, words);
      if (addresses[index] == REGISTER_PROFILE_DATA)
        continue;
      spi_read_burst(addresses[index], 3, words);
      foreach (words[number])
        directed_check($sformatf("word %0d of a burst after cut frames", number), value, words[number],
                       addresses[index] == REGISTER_STATUS ? ~STATUS_RUNNING_AND_LEVEL : 32'hFFFF_FFFF);
    end
  endtask

  task automatic directed_spi_regs();
    directed_begin("spi_regs", 1'b0);
    check_reset_values("power-up", 1'b1);

    // The PROFILE_DATA read above moved PROFILE_ADDR on
    chip_reset(4);
    wait_lock();
    register_access();
    frame_kinds();
    gain_and_gate_pins();
    interrupts();
    interrupt_rearm();
    frame_end_phases();
  endtask

  // ---------------------------------------------------------------------
  // fifo_slip: adc_clk slow, fast, stopped, and capture restarts

  task automatic check_levels(input string what, input int low, input int high, input int count);
    logic [31:0] value;
    for (int read = 0; read < count; read++) begin
      wait_until(directed_cycle + directed_range(0, 300));
      spi_read(REGISTER_STATUS, value);
      directed_check_range({what, ", FIFO_LEVEL"}, low, high, value[12:8]);
      directed_check({what, ", CAPTURE_RUNNING"}, 32'h20, value, 32'h20);
    end
  endtask

  // Off-frequency stretch
  // Over the stretch the counters must balance the words: inserted less
  // dropped equals read slots less adc_clk edges, to within the level swing.
  task automatic off_frequency(input string what, input real ratio, input longint length,
                               input int echo_bin, input longint first_boundary,
                               input longint sweep_cycles);
    logic [31:0] first_slips;
    logic [31:0] last_slips;
    logic [31:0] value;
    longint      slots_before;
    longint      slots_after;
    longint      edges_before;
    longint      edges_after;
    longint      stop_cycle;
    longint      boundary;
    longint      balance;
    int          sequence_number;
    read_slips(first_slips, slots_before, edges_before);
    adc_take(ratio);
    stop_cycle = directed_cycle + length;
    boundary = first_boundary;
    while (boundary < directed_cycle + 1000)
      boundary += sweep_cycles;
    while (boundary + 3200 < stop_cycle) begin
      read_at(boundary - 500, REGISTER_STATUS, value);
      sequence_number = (value[23:16] + 1) % 256;
      wait_detector(boundary, sequence_number, value);
      directed_check({what, ", echo found"}, 32'h0001_0000, value, 32'h0003_0000);
      directed_check_range({what, ", echo bin"}, echo_bin - 1, echo_bin + 1, value[9:0]);
      check_levels(what, 2, 6, 3);
      boundary += sweep_cycles;
    end
    wait_until(stop_cycle);
    read_slips(last_slips, slots_after, edges_after);
    balance = (slots_after - slots_before) - (edges_after - edges_before);
    $display("%s: %0d slots, %0d adc_clk edges, FIFO_SLIPS 0x%08h to 0x%08h", what,
             slots_after - slots_before, edges_after - edges_before, first_slips, last_slips);
    directed_check_range({what, ", inserted less dropped against slots less words"},
                         balance - 5, balance + 5,
                         (longint'(last_slips[7:0]) - first_slips[7:0]) - (longint'(last_slips[15:8]) - first_slips[15:8]));
    directed_check({what, ", no underflow or overflow"}, first_slips & 32'hFFFF_0000, last_slips, 32'hFFFF_0000);
    if (ratio > 1.0) begin
      directed_check({what, ", nothing dropped"}, first_slips, last_slips, 32'h0000_FF00);
      directed_check_true({what, ", inserted counts"}, last_slips[7:0] > first_slips[7:0]);
    end else begin
      directed_check({what, ", nothing inserted"}, first_slips, last_slips, 32'h0000_00FF);
      directed_check_true({what, ", dropped counts"}, last_slips[15:8] > first_slips[15:8]);
    end
  endtask

  // Two extra words at the nominal rate leave the level at 5 in I cycles
  task automatic words_ahead();
    adc_take(0.5);
    #(4 * clk_period);
    directed_adc_half = clk_period;
    #(400.0);
  endtask

  task automatic resets_at_level(input string what);
    logic [31:0] value;
    logic [31:0] words [$];
    spi_read(REGISTER_STATUS, value);
    directed_frame({1'b0, REGISTER_MAG_LOW}, 32'h0, 20, SPI_HALF_PERIOD, words);
    spi_read(REGISTER_STATUS, value);
    abort_now();
    spi_read(REGISTER_STATUS, value);
    ctrl_write(CTRL_CAPTURE_RESTART);
    spi_read(REGISTER_STATUS, value);
    reset_pulse(RESET_MINIMUM);
    expect_register({what, ", STATUS after rst_n"}, REGISTER_STATUS, reset_value(REGISTER_STATUS),
                    ~STATUS_RUNNING_AND_LEVEL);
    expect_register({what, ", MAG_LOW after rst_n"}, REGISTER_MAG_LOW, reset_value(REGISTER_MAG_LOW));
  endtask

  task automatic directed_fifo_slip();
    longint      first_boundary;
    longint      sweep_cycles;
    longint      boundary;
    int          positions;
    int          start_bin;
    int          echo_bin;
    int          sequence_number;
    int          level;
    bit          running;
    int          highest_idle_level;
    logic [31:0] value;
    logic [31:0] result;

    directed_begin("fifo_slip nominal", 1'b1);
    directed_echo_noise = 1'b1;
    positions = (64 + directed_lags - 1) / directed_lags;
    start_bin = 32;
    sweep_cycles = positions * FRAME_CYCLES;
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    spi_write(REGISTER_SWEEP, sweep_word(1, positions, start_bin));
    spi_write(REGISTER_DETECT, detect_word(start_bin + positions * directed_lags - 16, 4, 8'hFF));

    // Nominal rate
    check_levels("nominal adc_clk", 3, 5, 6);
    expect_register("no slips at the nominal rate", REGISTER_FIFO_SLIPS, 32'h0);
    start_search(first_boundary);
    wait_detector(first_boundary + sweep_cycles, 1, result);
    directed_check("echo found at the nominal rate", 32'h0001_0000, result, 32'h0003_0000);
    echo_bin = result[9:0];
    directed_check_true($sformatf("echo bin %0d inside the range, above its first bin", echo_bin),
                        echo_bin > start_bin && echo_bin < start_bin + positions * directed_lags - 16);
    expect_register("no slips in the first sweep", REGISTER_FIFO_SLIPS, 32'h0);

    // Slow
    directed_step = "fifo_slip slow";
    off_frequency("adc_clk 400 ppm slow", 1.0004, 40000, echo_bin, first_boundary, sweep_cycles);
    expect_register("FIFO_SLIP interrupt", REGISTER_IRQ_STATUS, 32'h20, 32'h20);

    // CAPTURE_RESTART in mid-traffic, at the nominal period but another phase
    directed_step = "fifo_slip CAPTURE_RESTART";
    adc_take(1.0);
    boundary = first_boundary;
    while (boundary < directed_cycle + 2500)
      boundary += sweep_cycles;
    read_at(boundary - 2000, REGISTER_STATUS, value);
    sequence_number = value[23:16];
    ctrl_write(CTRL_CAPTURE_RESTART);
    spi_read(REGISTER_STATUS, value);
    directed_check("search keeps running after CAPTURE_RESTART", 32'h21, value, 32'h23);
    directed_check_range("FIFO_LEVEL after CAPTURE_RESTART", 3, 5, value[12:8]);
    expect_register("slip counters cleared by CAPTURE_RESTART", REGISTER_FIFO_SLIPS, 32'h0);
    read_at(boundary + 300, REGISTER_STATUS, value);
    directed_check("swap on time after CAPTURE_RESTART", 32'((sequence_number + 1) % 256) << 16, value,
                   32'h00FF_0000);

    // Fast
    directed_step = "fifo_slip fast";
    off_frequency("adc_clk 400 ppm fast", 0.9996, 40000, echo_bin, first_boundary, sweep_cycles);

    // Overflow: adc_clk far too fast for a short time
    directed_step = "fifo_slip overflow";
    spi_read(REGISTER_FIFO_SLIPS, result);
    adc_take(0.45);
    #(800.0);
    spi_read(REGISTER_STATUS, value);
    directed_check_range("FIFO_LEVEL with adc_clk 2.2 times too fast", 6, 16, value[12:8]);
    adc_give_back();
    spi_read(REGISTER_FIFO_SLIPS, value);
    directed_check_true($sformatf("overflow and dropped count, FIFO_SLIPS 0x%08h to 0x%08h", result, value),
                        value[31:24] > result[31:24] && value[15:8] > result[15:8]);
    directed_check("no underflow with adc_clk fast", 32'h0, value, 32'h00FF_0000);
    check_levels("nominal after overflow", 3, 6, 2);

    // Stopped: the read side inserts zeros at level 2 and saturates the count
    directed_step = "fifo_slip stopped";
    adc_stop();
    #(6000.0);
    spi_read(REGISTER_STATUS, value);
    directed_check("FIFO_LEVEL with adc_clk stopped", 32'h0000_0220, value, 32'h0000_1F20);
    spi_read(REGISTER_FIFO_SLIPS, value);
    directed_check("inserted saturates at 255, no underflow", 32'h0000_00FF, value, 32'h00FF_00FF);
    adc_give_back();
    check_levels("adc_clk restarted", 2, 4, 2);

    // CAPTURE_RESTART with adc_clk stopped, then single edges
    directed_step = "fifo_slip restart stopped";
    adc_stop();
    ctrl_write(CTRL_CAPTURE_RESTART);
    spi_read(REGISTER_STATUS, value);
    directed_check("FIFO empty and idle after CAPTURE_RESTART", 32'h0, value, 32'h1F20);
    #(1000.0);
    expect_register("idle read side counts nothing", REGISTER_FIFO_SLIPS, 32'h0);
    // The first two edges release the capture reset from its synchronizer,
    // the third captures a word and the fourth writes it. A word that the
    // FIFO took at the third edge would be one the pins never presented.
    highest_idle_level = 0;
    running = 1'b0;
    for (int step = 0; step < 16 && !running; step++) begin
      adc_step();
      #(600.0);
      spi_read(REGISTER_STATUS, value);
      running = value[5];
      if (!running) begin
        directed_check_true($sformatf("level %0d after %0d edges, one word an edge at most",
                                      value[12:8], step + 1),
                            value[12:8] >= highest_idle_level && value[12:8] <= highest_idle_level + 1);
        directed_check($sformatf("level after %0d edges, the first word written at the fourth", step + 1),
                       32'((step + 1 > 3) ? step + 1 - 3 : 0) << 8, value, 32'h1F00);
        highest_idle_level = value[12:8];
      end else begin
        directed_check_true($sformatf("read side starts when 4 words are in, level %0d before",
                                      highest_idle_level), highest_idle_level == 3);
        directed_check_true($sformatf("read side starts at the seventh edge, started at edge %0d", step + 1),
                            step + 1 == 7);
        directed_check("level after the start with adc_clk stopped", 32'h200, value, 32'h1F00);
      end
    end
    directed_check_true("read side never started", running);
    spi_read(REGISTER_FIFO_SLIPS, value);
    directed_check_true($sformatf("inserted zeros counted once running, FIFO_SLIPS 0x%08h", value),
                        value[7:0] > 0 && value[23:16] == 0);

    // Back to the locked clock: the latency and the bin return exactly
    directed_step = "fifo_slip locked again";
    adc_give_back();
    ctrl_write(CTRL_CAPTURE_RESTART);
    check_levels("locked adc_clk after CAPTURE_RESTART", 3, 5, 3);
    boundary = first_boundary;
    while (boundary < directed_cycle + 1000)
      boundary += sweep_cycles;
    read_at(boundary - 500, REGISTER_STATUS, value);
    sequence_number = value[23:16];
    wait_detector(boundary + sweep_cycles, (sequence_number + 2) % 256, result);
    directed_check("echo bin after a restart on the locked clock", 32'h0001_0000 | echo_bin, result,
                   32'h0003_03FF);
    expect_register("no slips on the locked clock", REGISTER_FIFO_SLIPS, 32'h0);

    // Each kind of reset at the levels that adc_clk sets up: high with
    // adc_clk far too fast, nominal, 2 when stopped, 0 after a restart
    directed_step = "fifo_slip resets at levels";
    adc_take(0.45);
    #(800.0);
    resets_at_level("adc_clk fast");
    adc_give_back();
    resets_at_level("adc_clk locked");
    words_ahead();
    resets_at_level("adc_clk two words ahead");
    words_ahead();
    spi_read(REGISTER_STATUS, value);
    reset_pulse(RESET_MINIMUM);
    expect_register("two words ahead, STATUS after rst_n", REGISTER_STATUS, reset_value(REGISTER_STATUS),
                    ~STATUS_RUNNING_AND_LEVEL);
    adc_stop();
    #(800.0);
    resets_at_level("adc_clk stopped");
    resets_at_level("adc_clk stopped after rst_n");
    adc_give_back();

    // Exact counts and FIFO_SLIP against the model, on a scheduled adc_clk
    directed_step = "fifo_slip against the model";
    directed_echo_on = 1'b0;
    play_case("slip_counts");
  endtask

  // ---------------------------------------------------------------------
  // freeze_swap: FREEZE across a sweep end, swaps during readout, detector
  // and SPI on one buffer, DR-3 reads, detector outcomes at the range edges

  logic [31:0] directed_profile [int];

  function automatic logic [31:0] profile_value(input int bin, input int low, input int high);
    if (bin < low || bin >= high)
      return 32'h0;
    if (!directed_profile.exists(bin))
      return 32'hxxxx_xxxx;
    return directed_profile[bin];
  endfunction

  // Detector result from the known profile, as DET_RESULT without SEQ and
  // DONE, then floor, threshold and peak. A noise-invalid run leaves all
  // three at 0, since each run clears the last one's results.
  task automatic expected_detection(input int low, input int high, input int noise_start,
                                    input int noise_log2, input int factor,
                                    output logic [31:0] result, output logic [31:0] floor,
                                    output logic [31:0] threshold, output logic [31:0] peak);
    logic [63:0] sum;
    logic [63:0] scaled;
    result = 32'h0;
    floor = 32'h0;
    threshold = 32'h0;
    peak = 32'h0;
    if (noise_start < low || noise_start + (1 << noise_log2) > high) begin
      result[17] = 1'b1;
      return;
    end
    sum = 0;
    for (int bin = noise_start; bin < noise_start + (1 << noise_log2); bin++)
      sum += profile_value(bin, low, high);
    floor = 32'(sum >> noise_log2);
    scaled = (64'(floor) * factor) >> 4;
    threshold = (scaled > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(scaled);
    for (int bin = low; bin < high; bin++)
      if (profile_value(bin, low, high) > threshold) begin
        result[16] = 1'b1;
        result[9:0] = 10'(bin);
        peak = profile_value(bin, low, high);
        return;
      end
  endtask

  task automatic check_detection(input string what, input int sequence_number, input int low, input int high,
                                 input int noise_start, input int noise_log2, input int factor,
                                 input logic [31:0] result);
    logic [31:0] expected;
    logic [31:0] floor;
    logic [31:0] threshold;
    logic [31:0] peak;
    expected_detection(low, high, noise_start, noise_log2, factor, expected, floor, threshold, peak);
    expected[18] = 1'b1;
    expected[31:24] = 8'(sequence_number);
    directed_check({what, ", DET_RESULT"}, expected, result,
                   expected[16] ? 32'hFFFF_FFFF : 32'hFFFF_FC00);
    expect_register({what, ", DET_FLOOR"}, REGISTER_DET_FLOOR, floor);
    expect_register({what, ", DET_THRESHOLD"}, REGISTER_DET_THRESHOLD, threshold);
    expect_register({what, ", DET_PEAK"}, REGISTER_DET_PEAK, peak);
  endtask

  task automatic read_profile(input int first, input int count, output logic [31:0] words [$]);
    spi_write(REGISTER_PROFILE_ADDR, 32'(first));
    spi_read_burst(REGISTER_PROFILE_DATA, count, words);
  endtask

  // One search with its own range and noise window, from idle
  task automatic detector_case(input string what, input int start_bin, input int noise_start,
                               input int noise_log2, input int factor, input int expected_kind,
                               inout int sequence_number);
    longint      first_boundary;
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] floor;
    logic [31:0] threshold;
    logic [31:0] peak;
    logic [31:0] last_floor;
    int          high;
    directed_step = {"freeze_swap detector ", what};
    high = start_bin + directed_lags;
    expected_detection(start_bin, high, noise_start, noise_log2, factor, expected, floor, threshold, peak);
    case (expected_kind)
      0: directed_check_true("case set-up gives noise invalid", expected[17]);
      1: directed_check_true("case set-up gives no crossing", !expected[16] && !expected[17]);
      2: directed_check_true("case set-up gives a crossing at the first bin",
                             expected[16] && expected[9:0] == start_bin);
      default: directed_check_true("case set-up gives a crossing at the last bin",
                                   expected[16] && expected[9:0] == high - 1);
    endcase
    // A noise-invalid run must clear a floor that the run before left
    if (expected_kind == 0) begin
      spi_read(REGISTER_DET_FLOOR, last_floor);
      directed_check_true($sformatf("floor of the run before is not zero, DET_FLOOR 0x%08h", last_floor),
                          last_floor != 0);
    end
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, start_bin));
    spi_write(REGISTER_DETECT, detect_word(noise_start, noise_log2, factor));
    start_search(first_boundary);
    wait_detector(first_boundary + FRAME_CYCLES, (sequence_number + 1) % 256, result);
    sequence_number = (sequence_number + 1) % 256;
    expect_register("PROFILE_RANGE", REGISTER_PROFILE_RANGE, 32'(high) << 16 | 32'(start_bin));
    check_detection(what, sequence_number, start_bin, high, noise_start, noise_log2, factor, result);
    wait_detector(first_boundary + 2 * FRAME_CYCLES, (sequence_number + 1) % 256, result);
    sequence_number = (sequence_number + 1) % 256;
    check_detection({what, ", other buffer"}, sequence_number, start_bin, high, noise_start, noise_log2,
                    factor, result);
    abort_now();
  endtask

  task automatic sweep_shape(input int periods, input int positions, input int start_bin,
                             inout int sequence_number);
    longint      first_boundary;
    longint      sweep_end;
    logic [31:0] value;
    int          high;
    directed_step = $sformatf("freeze_swap sweep of %0d positions at %0d periods", positions, periods);
    high = start_bin + positions * directed_lags;
    if (high > 1024)
      high = 1024;
    spi_write(REGISTER_SWEEP, sweep_word(periods, positions, start_bin));
    start_search(first_boundary);
    sweep_end = first_boundary + positions * periods * FRAME_CYCLES;
    read_at(sweep_end - 300, REGISTER_STATUS, value);
    directed_check("no swap before the sweep ends", 32'(sequence_number) << 16, value, 32'h00FF_0000);
    read_at(sweep_end + 200, REGISTER_STATUS, value);
    sequence_number = (sequence_number + 1) % 256;
    directed_check("swap at the sweep end", 32'(sequence_number) << 16, value, 32'h00FF_0000);
    expect_register("range of the sweep", REGISTER_PROFILE_RANGE, 32'(high) << 16 | 32'(start_bin));
    abort_now();
  endtask

  task automatic directed_freeze_swap();
    longint      first_boundary;
    longint      sweep_cycles;
    longint      boundary;
    longint      release_cycle;
    int          positions;
    int          crossing;
    int          low;
    int          high;
    int          sequence_number;
    int          bin;
    int          offset;
    int          switched;
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] words [$];
    logic [31:0] again [$];

    directed_begin("freeze_swap reference", 1'b1);
    positions = (96 + directed_lags - 1) / directed_lags;
    sweep_cycles = positions * FRAME_CYCLES;
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    spi_write(REGISTER_SWEEP, sweep_word(1, positions, 0));
    spi_write(REGISTER_DETECT, detect_word(0, 4, 8'h40));
    spi_write(REGISTER_IRQ_ENABLE, 32'h3F);

    // Reference sweep, then FREEZE before the next sweep ends
    start_search(first_boundary);
    read_at(first_boundary + sweep_cycles - 300, REGISTER_STATUS, value);
    directed_check("first sweep not yet swapped", 32'h0000_0009, value, 32'h00FF_000B);
    wait_detector(first_boundary + sweep_cycles, 1, result);
    directed_check("echo found in the reference sweep", 32'h0001_0000, result, 32'h0003_0000);
    crossing = result[9:0];
    ctrl_set(CTRL_FREEZE, 1'b1);
    expect_register("completed buffer A after the first swap", REGISTER_STATUS, 32'h0001_0001,
                    32'h00FF_000B);
    directed_check_true($sformatf("echo crossing %0d at least LAGS - 1 bins from the range ends", crossing),
                        crossing >= directed_lags - 1 && crossing + directed_lags < positions * directed_lags);
    if (crossing < directed_lags - 1 || crossing + directed_lags >= positions * directed_lags)
      return;
    read_profile(crossing - directed_lags + 1, 2 * directed_lags, words);
    foreach (words[index])
      directed_profile[crossing - directed_lags + 1 + index] = words[index];
    checks++;
    if (directed_profile[crossing] == 0 || directed_profile[crossing - 8] >= directed_profile[crossing])
      directed_fail($sformatf("profile has no echo at bin %0d: 0x%08h, bin %0d 0x%08h", crossing,
                              directed_profile[crossing], crossing - 8, directed_profile[crossing - 8]));
    read_profile(positions * directed_lags - 2, 4, words);
    directed_check_true($sformatf("last bins of the range hold power, 0x%08h 0x%08h", words[0], words[1]),
                        words[0] != 0 && words[1] != 0);
    directed_check("bins after the range read 0", 32'h0, words[2] | words[3]);

    // Second sweep ends with FREEZE set: waiting, no swap, buffer kept
    directed_step = "freeze_swap FREEZE held";
    boundary = first_boundary + 2 * sweep_cycles;
    read_at(boundary + 400, REGISTER_STATUS, value);
    directed_check("sweep end with FREEZE waits, no swap", 32'h0001_0003, value, 32'h00FF_000B);
    expect_register("IRQ SWEEP_DONE only once", REGISTER_IRQ_STATUS, 32'h1, 32'h1);
    spi_write(REGISTER_IRQ_STATUS, 32'h3F);
    read_profile(crossing - 4, 8, again);
    foreach (again[index])
      directed_check($sformatf("frozen bin %0d", crossing - 4 + index),
                     directed_profile[crossing - 4 + index], again[index]);
    expect_register("frozen PROFILE_RANGE", REGISTER_PROFILE_RANGE, 32'(positions * directed_lags) << 16);
    expect_register("DET_RESULT kept while frozen", REGISTER_DET_RESULT, result);
    read_at(boundary + FRAME_CYCLES + 600, REGISTER_STATUS, value);
    directed_check("still waiting a period after", 32'h0001_0003, value, 32'h00FF_000B);
    expect_register("no SWEEP_DONE while waiting", REGISTER_IRQ_STATUS, 32'h0, 32'h1);

    // Release: swap at once, next sweep at the next boundary. The new range
    // and window take effect there and at the detector run of the swap.
    directed_step = "freeze_swap release";
    low = crossing - 20;
    high = low + directed_lags;
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, low));
    spi_write(REGISTER_DETECT, detect_word(low, 3, 8'h40));
    release_cycle = next_cycle_at_frame(directed_cycle + write_latency() + 8, 1000);
    wait_until(release_cycle - write_latency());
    ctrl_set(CTRL_FREEZE, 1'b0);
    spi_read(REGISTER_STATUS, value);
    directed_check("swap at the release", 32'h0002_0008, value, 32'h00FF_0008);
    directed_check_true($sformatf("MODE %0d after the release", value[1:0]), value[1:0] != 3);
    wait_detector(release_cycle, 2, result);
    directed_check("detector after the release finds the echo", 32'h0001_0000 | crossing, result,
                   32'h0003_03FF);
    read_profile(crossing - 4, 8, again);
    foreach (again[index])
      directed_check($sformatf("bin %0d of the sweep completed while frozen", crossing - 4 + index),
                     directed_profile[crossing - 4 + index], again[index]);
    boundary = release_cycle + FRAME_CYCLES - 1000;
    read_at(boundary + 300, REGISTER_STATUS, value);
    directed_check("next sweep running after the release", 32'h0002_0001, value, 32'h00FF_0003);
    read_at(boundary + FRAME_CYCLES - 300, REGISTER_STATUS, value);
    directed_check("next sweep not yet swapped", 32'h0002_0000, value, 32'h00FF_0000);
    read_at(boundary + FRAME_CYCLES + 200, REGISTER_STATUS, value);
    directed_check("next sweep swapped", 32'h0003_0000, value, 32'h00FF_0000);
    expect_register("range of the new sweep", REGISTER_PROFILE_RANGE, 32'(high) << 16 | 32'(low));
    boundary += FRAME_CYCLES;

    // Detector and SPI on the completed buffer at once: a read lands at a
    // different point of the detector run after each swap
    directed_step = "freeze_swap detector with SPI";
    sequence_number = 3;
    for (int swap = 0; swap < 5; swap++) begin
      boundary += FRAME_CYCLES;
      bin = low + directed_range(0, directed_lags - 1);
      spi_write(REGISTER_PROFILE_ADDR, 32'(bin));
      read_at(boundary + 20 + 48 * swap, REGISTER_PROFILE_DATA, value);
      directed_check($sformatf("bin %0d read %0d cycles after the boundary", bin, 20 + 48 * swap),
                     profile_value(bin, low, high), value);
      sequence_number = (sequence_number + 1) % 256;
      wait_detector(boundary, sequence_number, result);
      check_detection("detector beside an SPI read", sequence_number, low, high, low, 3, 8'h40, result);
    end

    // Profile reads at random times within a period
    directed_step = "freeze_swap DR-3";
    for (int read = 0; read < 24; read++) begin
      bin = low - 8 + directed_range(0, directed_lags + 15);
      spi_write(REGISTER_PROFILE_ADDR, 32'(bin));
      boundary = directed_cycle + read_latency() + directed_range(4, 400);
      offset = frame_cycle_of(boundary);
      read_at(boundary, REGISTER_PROFILE_DATA, value);
      directed_check($sformatf("bin %0d read at frame cycle %0d", bin, offset),
                     profile_value(bin, low, high), value);
    end

    // Bursts, with the wrap of PROFILE_ADDR
    spi_write(REGISTER_PROFILE_ADDR, 32'd1020);
    spi_read_burst(REGISTER_PROFILE_DATA, 8, words);
    foreach (words[index])
      directed_check($sformatf("burst bin %0d", (1020 + index) % 1024),
                     profile_value((1020 + index) % 1024, low, high), words[index]);
    expect_register("PROFILE_ADDR after a burst of 8 from bin 1020", REGISTER_PROFILE_ADDR, 32'd5);
    read_profile(low, directed_lags, words);
    foreach (words[index])
      directed_check($sformatf("burst bin %0d", low + index), profile_value(low + index, low, high),
                     words[index]);

    // Swap during a burst without FREEZE: the range moves by 16 bins at the
    // next sweep, so the words show where the swap came
    directed_step = "freeze_swap swap in readout";
    boundary = next_cycle_at_frame(directed_cycle + 10, 0);
    write_at(boundary + 500, REGISTER_SWEEP, sweep_word(1, 1, low + 16));
    boundary += 2 * FRAME_CYCLES;
    wait_until(boundary - 2600 - read_latency());
    spi_read(REGISTER_STATUS, value);
    sequence_number = value[23:16];
    read_profile(low, 24, words);
    spi_read(REGISTER_STATUS, value);
    directed_check("SEQ changed over the readout", 32'((sequence_number + 1) % 256) << 16, value, 32'h00FF_0000);
    switched = -1;
    foreach (words[index]) begin
      if (switched < 0 && words[index] !== profile_value(low + index, low, high))
        switched = index;
      directed_check($sformatf("word %0d of a readout across a swap", index),
                     (switched < 0) ? profile_value(low + index, low, high)
                                    : profile_value(low + index, low + 16, high + 16),
                     words[index]);
    end
    directed_check_true("readout shows the swap", switched > 0);

    // Detector outcomes at the range edges
    abort_now();
    spi_read(REGISTER_STATUS, value);
    sequence_number = value[23:16];
    detector_case("at the first bin", crossing, crossing + 8, 3, 8'h40, 2, sequence_number);
    detector_case("at the last bin", crossing - directed_lags + 1, crossing - directed_lags + 1, 3,
                  8'h40, 3, sequence_number);
    detector_case("no crossing", crossing - 16, crossing - 4, 3, 8'hFF, 1, sequence_number);
    detector_case("noise invalid", crossing - 16, crossing + 40, 4, 8'h40, 0, sequence_number);

    // Other sweep shapes: the swap comes N * P periods after the start
    sweep_shape(2, 1, 100, sequence_number);
    sweep_shape(3, 3, 500, sequence_number);
    sweep_shape(9, 1, 1000, sequence_number);
    sweep_shape(1, 9, 0, sequence_number);

    // FREEZE and reads against the swap
    freeze_swap_meetings(crossing);
  endtask
