// Overrange count and interrupt, from adc_ovr to LOCK_STATUS, IRQ_STATUS and alt_irq

  localparam int          OVERRANGE_FIRST_FRAME = 2000;
  localparam logic [31:0] OVERRANGE_FIELD       = 32'h07FF_0000;
  localparam logic [31:0] OVERRANGE_BIT         = 32'h0000_0040;
  localparam int          OVERRANGE_ALL_WORDS   = -1;

  // Words with adc_ovr set in each period, by the cycle of its frame 0. A
  // period with n words raises adc_ovr for n adc_clk edges from frame cycle
  // 2,000, so their samples fall well inside the period. OVERRANGE_ALL_WORDS
  // raises it for every word.
  int overrange_plan [longint];
  bit overrange_driven;

  initial overrange_driven = 1'b0;

  // Same timing as the echo: 1 ns after the adc_clk edge
  always @(posedge adc_clk) begin : overrange_pin
    int     frame;
    int     words;
    longint boundary;
    #(1.0);
    if (overrange_driven) begin
      adc_ovr = 1'b0;
      if (directed_frame_locked && rst_n === 1'b1) begin
        frame = frame_cycle_now();
        boundary = directed_cycle - frame;
        words = overrange_plan.exists(boundary) ? overrange_plan[boundary] : 0;
        adc_ovr = (words == OVERRANGE_ALL_WORDS)
                  || (frame >= OVERRANGE_FIRST_FRAME && frame < OVERRANGE_FIRST_FRAME + 2 * words);
      end
    end
  end

  // A write whose cycle matters must not start late
  task automatic overrange_write_at(input longint cycle, input logic [6:0] address, input logic [31:0] data);
    directed_check_true($sformatf("write of %s for cycle %0d starts in time", register_name(address),
                                  cycle - directed_frame_origin),
                        directed_cycle < cycle - write_latency());
    write_at(cycle, address, data);
  endtask

  // OVERRANGES and IRQ_STATUS[6] early in the period that starts at
  // `boundary`, where they show the period before it
  task automatic overrange_expect(input string what, input longint boundary, input int count,
                                  input bit flagged);
    logic [31:0] value;
    read_at(boundary + 600, REGISTER_LOCK_STATUS, value);
    directed_check({what, ", OVERRANGES"}, 32'(count) << 16, value, OVERRANGE_FIELD);
    spi_read(REGISTER_IRQ_STATUS, value);
    directed_check({what, ", IRQ_STATUS OVERRANGE"}, flagged ? OVERRANGE_BIT : 32'h0, value, OVERRANGE_BIT);
  endtask

  function automatic logic [31:0] gain_ctrl_word(input int limit);
    return {4'd0, 12'(limit), 11'd0, 5'd16};
  endfunction

  // Count at the limit and one above, with the pin enabled and masked
  task automatic overrange_limits();
    longint boundary;
    boundary = next_cycle_at_frame(directed_cycle + 10, 0);
    overrange_plan[boundary] = 20;
    overrange_plan[boundary + FRAME_CYCLES] = 21;
    overrange_plan[boundary + 2 * FRAME_CYCLES] = 0;
    overrange_plan[boundary + 3 * FRAME_CYCLES] = 1;
    spi_write(REGISTER_IRQ_ENABLE, OVERRANGE_BIT);

    directed_step = "overrange at OVR_LIMIT 20, GAIN_AUTO clear";
    overrange_expect("20 overranges", boundary + FRAME_CYCLES, 20, 1'b0);
    check_irq_pin("20 overranges against OVR_LIMIT 20", 1'b0);
    overrange_expect("21 overranges", boundary + 2 * FRAME_CYCLES, 21, 1'b1);
    expect_register("only OVERRANGE set", REGISTER_IRQ_STATUS, OVERRANGE_BIT);
    check_irq_pin("OVERRANGE set and enabled", 1'b1);
    spi_write(REGISTER_IRQ_ENABLE, 32'h3F);
    check_irq_pin("OVERRANGE set, every other bit enabled", 1'b0);
    spi_write(REGISTER_IRQ_ENABLE, 32'h7F);
    check_irq_pin("OVERRANGE set, all enabled", 1'b1);
    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
    expect_register("W1C of OVERRANGE", REGISTER_IRQ_STATUS, 32'h0);
    check_irq_pin("OVERRANGE cleared", 1'b0);
    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(0));

    directed_step = "overrange at OVR_LIMIT 0";
    overrange_expect("no overrange", boundary + 3 * FRAME_CYCLES, 0, 1'b0);
    overrange_expect("one overrange", boundary + 4 * FRAME_CYCLES, 1, 1'b1);
    check_irq_pin("one overrange against OVR_LIMIT 0", 1'b1);
    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
  endtask

  // The event is decided in frame cycle 1 with the OVR_LIMIT in force there,
  // and sets its bit at the end of that cycle. A W1C in the same cycle leaves
  // the bit set. Both writes go through the same SPI path, so a write timed
  // one cycle off shows as a failure in one of the two sets of trials.
  task automatic overrange_meetings();
    longint      first;
    longint      boundary;
    logic [31:0] value;
    first = next_cycle_at_frame(directed_cycle + 10, 0) + FRAME_CYCLES;
    for (int period = -1; period < 6; period++)
      overrange_plan[first + period * FRAME_CYCLES] = 30;

    directed_step = "overrange W1C against the event";
    overrange_expect("30 overranges before the W1C trials", first, 30, 1'b1);
    for (int offset = -1; offset <= 1; offset++) begin
      boundary = first + (offset + 2) * FRAME_CYCLES;
      overrange_write_at(boundary + 1 + offset, REGISTER_IRQ_STATUS, OVERRANGE_BIT);
      read_at(boundary + 600, REGISTER_IRQ_STATUS, value);
      directed_check($sformatf("OVERRANGE after a W1C in frame cycle %0d, event in frame cycle 1", 1 + offset),
                     (offset <= 0) ? OVERRANGE_BIT : 32'h0, value, OVERRANGE_BIT);
      check_irq_pin($sformatf("W1C in frame cycle %0d", 1 + offset), offset <= 0);
    end

    directed_step = "overrange OVR_LIMIT written against the event";
    for (int offset = -2; offset <= 0; offset++) begin
      boundary = first + (offset + 6) * FRAME_CYCLES;
      if (offset > -2) begin
        spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
        spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
      end
      overrange_write_at(boundary + 1 + offset, REGISTER_GAIN_CTRL, gain_ctrl_word(40));
      read_at(boundary + 600, REGISTER_IRQ_STATUS, value);
      directed_check($sformatf("OVERRANGE with OVR_LIMIT 40 written in frame cycle %0d, 30 overranges",
                               (offset == -2) ? FRAME_CYCLES - 1 : 1 + offset),
                     (offset < 0) ? 32'h0 : OVERRANGE_BIT, value, OVERRANGE_BIT);
      expect_register("OVERRANGES whatever the limit", REGISTER_LOCK_STATUS, 32'(30) << 16, OVERRANGE_FIELD);
    end
    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(20));
    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
  endtask

  // GAIN_AUTO set: the same count and bit, and in search with MAG_LOW at 0
  // the gain steps down exactly where OVERRANGES was above OVR_LIMIT
  task automatic overrange_gain_auto();
    longint      first;
    logic [31:0] value;
    directed_step = "overrange GAIN_AUTO set";
    spi_write(REGISTER_MAG_LOW, 32'h0);
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 0));
    directed_ctrl = CTRL_GAIN_AUTO;
    ctrl_write('0);
    start_search(first);
    overrange_plan[first] = 21;
    overrange_plan[first + FRAME_CYCLES] = 20;
    overrange_plan[first + 2 * FRAME_CYCLES] = 0;
    overrange_expect("21 overranges in search", first + FRAME_CYCLES, 21, 1'b1);
    expect_register("gain before the first step", REGISTER_LOCK_STATUS, 32'd16, 32'h1F);
    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
    overrange_expect("20 overranges in search", first + 2 * FRAME_CYCLES, 20, 1'b0);
    expect_register("gain stepped down for 21 overranges", REGISTER_LOCK_STATUS, 32'd15, 32'h1F);
    overrange_expect("no overrange in search", first + 3 * FRAME_CYCLES, 0, 1'b0);
    expect_register("gain kept for 20 overranges", REGISTER_LOCK_STATUS, 32'd15, 32'h1F);
    abort_now();
    spi_read(REGISTER_STATUS, value);
    directed_check("idle after the GAIN_AUTO search", 32'h0, value, 32'h3);
  endtask

  // rst_n in mid-period drops the partial count, and the first full period
  // after it is counted from zero
  task automatic overrange_reset();
    longint      boundary;
    logic [31:0] value;
    directed_step = "overrange rst_n in mid-period";
    spi_write(REGISTER_IRQ_ENABLE, OVERRANGE_BIT);
    boundary = next_cycle_at_frame(directed_cycle + 10, 0);
    overrange_plan[boundary] = 30;
    overrange_plan[boundary + FRAME_CYCLES] = 30;
    overrange_expect("30 overranges before rst_n", boundary + FRAME_CYCLES, 30, 1'b1);
    check_irq_pin("OVERRANGE before rst_n", 1'b1);
    wait_until(boundary + FRAME_CYCLES + 3000);
    reset_pulse(RESET_MINIMUM);
    wait_lock();
    boundary = next_cycle_at_frame(directed_cycle, 0);
    overrange_plan[boundary - FRAME_CYCLES] = 25;
    expect_register("LOCK_STATUS after rst_n in mid-period", REGISTER_LOCK_STATUS, 32'h0000_0010);
    expect_register("IRQ_STATUS after rst_n in mid-period", REGISTER_IRQ_STATUS, 32'h0);
    check_irq_pin("after rst_n in mid-period", 1'b0);
    read_at(boundary - 500, REGISTER_LOCK_STATUS, value);
    directed_check("OVERRANGES before the first full period ends", 32'h0, value, OVERRANGE_FIELD);
    overrange_expect("first full period after rst_n", boundary, 25, 1'b1);
    check_irq_pin("IRQ_ENABLE cleared by rst_n", 1'b0);
  endtask

  // Every word overranged: 2,046 samples a period, also with the FIFO
  // dropping words (adc_clk fast) or inserting zero samples (adc_clk slow)
  task automatic overrange_every_word();
    longint      first;
    logic [31:0] slips_locked;
    logic [31:0] slips_fast;
    logic [31:0] slips_slow;
    logic [31:0] value;
    directed_step = "overrange every word";
    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(2045));
    first = next_cycle_at_frame(directed_cycle + 10, 0);
    for (int period = 0; period < 12; period++)
      overrange_plan[first + period * FRAME_CYCLES] = OVERRANGE_ALL_WORDS;
    overrange_expect("2,046 overranges against OVR_LIMIT 2,045", first + 2 * FRAME_CYCLES, 2046, 1'b1);
    spi_write(REGISTER_GAIN_CTRL, gain_ctrl_word(2046));
    spi_write(REGISTER_IRQ_STATUS, OVERRANGE_BIT);
    overrange_expect("2,046 overranges against OVR_LIMIT 2,046", first + 3 * FRAME_CYCLES, 2046, 1'b0);

    directed_step = "overrange every word, adc_clk 2% fast";
    spi_read(REGISTER_FIFO_SLIPS, slips_locked);
    adc_take(0.98);
    overrange_expect("2,046 overranges with words dropped", first + 5 * FRAME_CYCLES, 2046, 1'b0);
    spi_read(REGISTER_FIFO_SLIPS, slips_fast);
    directed_check_true($sformatf("words dropped, FIFO_SLIPS 0x%08h to 0x%08h", slips_locked, slips_fast),
                        slips_fast[15:8] > slips_locked[15:8]);

    directed_step = "overrange every word, adc_clk 2% slow";
    adc_take(1.02);
    read_at(first + 8 * FRAME_CYCLES + 600, REGISTER_LOCK_STATUS, value);
    directed_check_range("OVERRANGES with zero samples inserted, about 4,092 / 2.04 words a period",
                         2000, 2012, value[26:16]);
    spi_read(REGISTER_FIFO_SLIPS, slips_slow);
    directed_check_true($sformatf("zero samples inserted, FIFO_SLIPS 0x%08h to 0x%08h", slips_fast, slips_slow),
                        slips_slow[7:0] > slips_fast[7:0]);
    adc_give_back();
  endtask

  task automatic overrange_checks();
    directed_step = "overrange set-up";
    overrange_plan.delete();
    overrange_driven = 1'b1;
    directed_ctrl = '0;
    chip_reset(4);
    wait_lock();
    expect_register("LOCK_STATUS after rst_n", REGISTER_LOCK_STATUS, 32'h0000_0010);

    overrange_limits();
    overrange_meetings();
    overrange_gain_auto();
    overrange_reset();
    overrange_every_word();

    overrange_driven = 1'b0;
    adc_ovr = 1'b0;

    // OVR_LIMIT written in frame cycles 4,088 to 4,091 with GAIN_AUTO set:
    // IRQ_STATUS, LOCK_STATUS and the gain pins against the model
    play_case("ovr_limit_late");
  endtask
