// Swaps against FREEZE and STATUS, settings sampled at frame 4,074, DC_LEAK 0

  // Requests taken in a chosen cycle
  // A frame starts 1 ns after the clk edge that opens its cycle. Edge 8 or 40
  // then arrives about 5 ns into a cycle, clear of the next clk edge, and the
  // core takes the request three cycles later.
  function automatic int take_latency(input int edge_number);
    return int'($floor(((2 * edge_number - 1) * SPI_HALF_PERIOD + 1.0) / clk_period)) + 3;
  endfunction

  function automatic string boundary_offset(input int offset, input string boundary = "B");
    return $sformatf("%s %s %0d", boundary, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic frame_for_take(input longint cycle, input int edge_number, input string what);
    longint start;
    start = cycle - take_latency(edge_number);
    if (directed_cycle >= start)
      directed_fail($sformatf("%s to be taken in frame cycle %0d starts late", what, frame_cycle_of(cycle)));
    wait_until(start - 1);
    while (directed_cycle < start) begin
      @(posedge clk);
      #1ns;
    end
  endtask

  task automatic write_taken(input longint cycle, input logic [6:0] address, input logic [31:0] data);
    frame_for_take(cycle, 40, $sformatf("write of %s", register_name(address)));
    spi_write(address, data);
  endtask

  task automatic read_taken(input longint cycle, input logic [6:0] address, output logic [31:0] value);
    frame_for_take(cycle, 8, $sformatf("read of %s", register_name(address)));
    spi_read(address, value);
  endtask

  // A write to IRQ_STATUS taken in cycle t holds alt_irq low from t + 1, so
  // with an enabled bit set the pin shows where the write was taken
  task automatic check_take_cycle(input longint cycle);
    logic pin_taken;
    logic pin_next;
    fork
      write_taken(cycle, REGISTER_IRQ_STATUS, 32'h0);
      begin
        wait_until(cycle);
        pin_taken = alt_irq;
        wait_until(cycle + 1);
        pin_next = alt_irq;
      end
    join
    directed_check_true($sformatf("write taken in the cycle planned: alt_irq %b in it and %b after, expected 1 and 0",
                                  pin_taken, pin_next),
                        pin_taken === 1'b1 && pin_next === 1'b0);
  endtask

  // START taken in frame 2,000, and STATUS taken in B0 + probe, where MODE
  // leaves idle in B0. A probe of -1 and one of 0 fix the read timing.
  task automatic start_probed(input int probe, output longint first_boundary, output logic [31:0] status);
    longint arrival;
    arrival = next_cycle_at_frame(directed_cycle + write_latency() + 8, 2000);
    write_taken(arrival, REGISTER_CTRL, directed_ctrl | CTRL_START);
    first_boundary = arrival + FRAME_CYCLES - 2000;
    read_taken(first_boundary + probe, REGISTER_STATUS, status);
    directed_check({"MODE in STATUS taken in ", boundary_offset(probe, "B0")}, probe < 0 ? 32'h0 : 32'h1,
                   status, 32'h3);
  endtask

  // Buffer B is completed after reset with SEQ at 0, and each swap moves both
  task automatic check_completed(input string what, input logic [31:0] status);
    directed_check_true($sformatf("%s: COMPLETED %0d with SEQ %0d", what, status[3], status[23:16]),
                        status[3] === !status[16]);
  endtask

  function automatic logic [31:0] range_word(input int low, input int high);
    return 32'(high) << 16 | 32'(low);
  endfunction

  task automatic expect_bin(input string what, input int bin, input logic [31:0] expected);
    logic [31:0] value;
    spi_write(REGISTER_PROFILE_ADDR, 32'(bin));
    spi_read(REGISTER_PROFILE_DATA, value);
    directed_check($sformatf("%s, bin %0d", what, bin), expected, value);
  endtask

  // Constant ADC words
  // Every word reads I = 200 and Q = -100. A window holds one code period,
  // whose 2,046 samples' chips sum to -2, so with nothing removed every bin of
  // a period gets ((2 * 200)^2 + (2 * 100)^2) >> POWER_SHIFT, 781 at shift 8.
  localparam int CONSTANT_I = 200;
  localparam int CONSTANT_Q = -100;

  function automatic logic [31:0] constant_bin(input int shift, input int periods);
    longint power;
    power = longint'(4 * CONSTANT_I * CONSTANT_I) + longint'(4 * CONSTANT_Q * CONSTANT_Q);
    return 32'(periods * (power >> shift));
  endfunction

  task automatic constant_adc(input bit on);
    directed_echo_on = 1'b0;
    adc_i = on ? 10'(CONSTANT_I) : '0;
    adc_q = on ? 10'(CONSTANT_Q) : '0;
    adc_ovr = 1'b0;
  endtask

  // DC_LEAK 0 is written while the ADC still reads 0, so that the estimate
  // is zero from rst_n on
  task automatic constant_start(input string run);
    directed_begin(run, 1'b0);
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    wait_until(directed_cycle + 20);
    constant_adc(1'b1);
  endtask

  // ---------------------------------------------------------------------
  // freeze_swap: STATUS, PROFILE_RANGE and PROFILE_DATA across a swap

  // One-period sweeps run back to back, and START_BIN alternates between 240
  // and 240 + LAGS, so each swap moves PROFILE_RANGE and moves bin 240 between
  // 781 and 0. One read lands near each swap. STATUS is taken in each cycle
  // from B + 2 * LAGS + 7 to B + 2 * LAGS + 19, around the swap, and then each
  // profile register in the cycle before SEQ moved and in the cycle it did.
  task automatic swap_consistency(output int new_seq_take);
    longint      first_boundary;
    longint      boundary;
    int          start_bins [2];
    int          first_take;
    int          span;
    int          change;
    int          sweep;
    int          step;
    int          take;
    int          old_seq;
    bit          later;
    bit          moved [$];
    string       what;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    constant_start("freeze_swap STATUS across a swap");
    spi_write(REGISTER_IRQ_ENABLE, 32'h01);
    start_bins = '{240, 240 + directed_lags};
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, start_bins[0]));
    directed_ctrl = CTRL_TX_EN;
    start_probed(-1, first_boundary, status);
    check_completed("STATUS before the first swap", status);

    first_take = 2 * directed_lags + 7;
    span = 13;
    change = -1;
    new_seq_take = -1;
    moved = {};
    for (int period = 0; period < span + 6; period++) begin
      boundary = first_boundary + period * FRAME_CYCLES;
      sweep = period - 1;
      step = period - 2;
      if (step >= span && change < 0)
        break;

      // STATUS near the swap of the sweep that ends at this boundary
      if (step >= 0 && step < span) begin
        take = first_take + step;
        old_seq = status[23:16] + sweep;
        what = $sformatf("STATUS taken in %s", boundary_offset(take));
        read_taken(boundary + take, REGISTER_STATUS, value);
        directed_check_true($sformatf("%s: SEQ %0d, expected %0d or %0d", what, value[23:16], 8'(old_seq),
                                      8'(old_seq + 1)),
                            value[23:16] == 8'(old_seq) || value[23:16] == 8'(old_seq + 1));
        check_completed(what, value);
        moved.push_back(value[23:16] == 8'(old_seq + 1));
      end

      if (step == span - 1) begin
        foreach (moved[index])
          if (change < 0 && moved[index])
            change = index;
        if (change >= 0)
          new_seq_take = first_take + change;
        directed_check_true($sformatf("SEQ moves inside %s to %s", boundary_offset(first_take),
                                      boundary_offset(first_take + span - 1)),
                            !moved[0] && moved[span - 1]);
        foreach (moved[index])
          if (change >= 0 && index > change && !moved[index]) begin
            directed_fail($sformatf("SEQ moved in %s but not in %s", boundary_offset(first_take + change),
                                    boundary_offset(first_take + index)));
            break;
          end
      end

      // Profile registers in the cycle before SEQ moves and in the cycle it does
      if (step >= span) begin
        later = (step - span) % 2 == 1;
        take = first_take + change - (later ? 0 : 1);
        if (step < span + 2) begin
          old_value = range_word(start_bins[(sweep + 1) % 2], start_bins[(sweep + 1) % 2] + directed_lags);
          new_value = range_word(start_bins[sweep % 2], start_bins[sweep % 2] + directed_lags);
          read_taken(boundary + take, REGISTER_PROFILE_RANGE, value);
          directed_check($sformatf("PROFILE_RANGE taken in %s, SEQ moved in %s", boundary_offset(take),
                                   boundary_offset(first_take + change)),
                         later ? new_value : old_value, value);
        end else begin
          old_value = (sweep % 2 == 0) ? 32'h0 : constant_bin(8, 1);
          new_value = (sweep % 2 == 0) ? constant_bin(8, 1) : 32'h0;
          read_taken(boundary + take, REGISTER_PROFILE_DATA, value);
          directed_check($sformatf("PROFILE_DATA of bin %0d taken in %s, SEQ moved in %s", start_bins[0],
                                   boundary_offset(take), boundary_offset(first_take + change)),
                         later ? new_value : old_value, value);
        end
      end

      // Next sweep's START_BIN, PROFILE_ADDR for a data read, write timing
      write_taken(boundary + 1000, REGISTER_SWEEP, sweep_word(1, 1, start_bins[(period + 1) % 2]));
      if (step + 1 >= span + 2)
        write_taken(boundary + 2500, REGISTER_PROFILE_ADDR, 32'(start_bins[0]));
      if (period == 1)
        check_take_cycle(boundary + 3000);
    end
    abort_now();
  endtask

  // ---------------------------------------------------------------------
  // freeze_swap: FREEZE set after frame 4,074, before the swap

  // Each trial starts a one-period sweep and sets FREEZE after the plan cycle
  // of its boundary. SEQ changes at the end of the swap's cycle, so a read
  // first shows it one cycle after the swap. The latest take is two cycles
  // before that read, which sets FREEZE in the swap's own cycle.
  task automatic freeze_after_plan(input int new_seq_take);
    longint      first_boundary;
    longint      boundary;
    int          offsets [3];
    int          probes [3];
    int          sequence_number;
    logic [31:0] status;
    logic [31:0] value;

    offsets = '{-16, directed_lags, new_seq_take - 2};
    probes = '{0, -1, 0};
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 100));
    foreach (offsets[trial]) begin
      if (trial == 2 && new_seq_take < 0)
        break;
      directed_step = $sformatf("freeze_swap FREEZE taken in %s", boundary_offset(offsets[trial]));
      abort_now();
      directed_ctrl = CTRL_TX_EN;
      spi_write(REGISTER_IRQ_STATUS, 32'h3F);
      start_probed(probes[trial], first_boundary, status);
      sequence_number = status[23:16];
      boundary = first_boundary + FRAME_CYCLES;

      write_taken(boundary + offsets[trial], REGISTER_CTRL, CTRL_TX_EN | CTRL_FREEZE);
      directed_ctrl = CTRL_TX_EN | CTRL_FREEZE;
      read_at(boundary + 600, REGISTER_STATUS, value);
      directed_check("finished sweep waits without a swap", 32'(sequence_number) << 16 | 32'h3, value,
                     32'h00FF_0003);
      check_completed("STATUS while waiting", value);
      expect_register("no SWEEP_DONE while waiting", REGISTER_IRQ_STATUS, 32'h0, 32'h1);

      // Release
      ctrl_set(CTRL_FREEZE, 1'b0);
      spi_read(REGISTER_STATUS, value);
      directed_check("swap at the release", 32'((sequence_number + 1) % 256) << 16, value, 32'h00FF_0000);
      directed_check_true($sformatf("MODE %0d after the release", value[1:0]), value[1:0] != 2'd3);
      check_completed("STATUS after the release", value);
      expect_register("SWEEP_DONE at the release", REGISTER_IRQ_STATUS, 32'h1, 32'h1);
    end
    abort_now();
  endtask

  // In track with one-period blocks, FREEZE set after the plan cycle of a
  // block's end keeps that block from swapping, and FREEZE cleared in the
  // next block lets the next one swap
  task automatic freeze_after_plan_track(input int crossing);
    longint      first_boundary;
    longint      boundary;
    int          offsets [2];
    int          low;
    int          sequence_number;
    logic [31:0] value;

    directed_step = "freeze_swap FREEZE in track";
    low = (crossing >= directed_lags / 2) ? crossing - directed_lags / 2 : 0;
    abort_now();
    directed_echo_on = 1'b1;
    spi_write(REGISTER_LOOP, 32'h00C8_1513);
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, low));
    spi_write(REGISTER_DETECT, detect_word(low, 3, 8'h40));
    directed_ctrl = CTRL_TRACK_EN | CTRL_TX_EN;
    start_search(first_boundary);
    boundary = first_boundary + 3 * FRAME_CYCLES;
    read_at(boundary - 1500, REGISTER_STATUS, value);
    directed_check("in track before the first block ends", 32'h6, value, 32'h7);
    sequence_number = value[23:16];

    offsets = '{-16, directed_lags};
    foreach (offsets[trial]) begin
      directed_step = $sformatf("freeze_swap FREEZE taken in track in %s", boundary_offset(offsets[trial]));
      write_taken(boundary + offsets[trial], REGISTER_CTRL, directed_ctrl | CTRL_FREEZE);
      directed_ctrl |= CTRL_FREEZE;
      read_at(boundary + 600, REGISTER_STATUS, value);
      directed_check("block ended under FREEZE is not swapped", 32'(sequence_number) << 16 | 32'h6, value,
                     32'h00FF_0007);
      check_completed("STATUS in track under FREEZE", value);
      ctrl_set(CTRL_FREEZE, 1'b0);
      sequence_number = (value[23:16] + 1) % 256;
      read_at(boundary + FRAME_CYCLES + 600, REGISTER_STATUS, value);
      directed_check("next block swapped", 32'(sequence_number) << 16 | 32'h6, value, 32'h00FF_0007);
      check_completed("STATUS in track after FREEZE", value);
      sequence_number = value[23:16];
      boundary += 2 * FRAME_CYCLES;
    end
    abort_now();
    constant_adc(1'b0);
    spi_write(REGISTER_LOOP, reset_value(REGISTER_LOOP));
  endtask

  // A sweep that waits on FREEZE is released in frame 3,400, so its detector
  // run is still under way at the next boundary. An ABORT during the run and a
  // START before that boundary put the chip back in search while the run goes
  // on, and the run's crossing must not enter track. The sweep covers every
  // bin and the noise window all 1,024, so the run lasts well past the
  // boundary.
  task automatic abort_during_detection(input int crossing);
    longint      first_boundary;
    longint      boundary;
    longint      clear;
    logic [31:0] value;

    directed_step = "freeze_swap ABORT and START during a detector run";
    abort_now();
    directed_echo_on = 1'b1;
    spi_write(REGISTER_IRQ_STATUS, 32'h7F);
    spi_write(REGISTER_SWEEP, sweep_word(1, directed_positions_max, 0));
    spi_write(REGISTER_DETECT, detect_word(0, 10, 8'h40));
    directed_ctrl = CTRL_TRACK_EN | CTRL_TX_EN | CTRL_FREEZE;
    start_search(first_boundary);
    boundary = first_boundary + (directed_positions_max + 1) * FRAME_CYCLES;
    read_at(boundary - 1000, REGISTER_STATUS, value);
    directed_check("sweep waits on FREEZE", 32'h3, value, 32'h3);

    clear = boundary + 3400;
    directed_ctrl = CTRL_TRACK_EN | CTRL_TX_EN;
    write_taken(clear, REGISTER_CTRL, directed_ctrl);
    write_taken(clear + 300, REGISTER_CTRL, directed_ctrl | CTRL_ABORT);
    write_taken(clear + 600, REGISTER_CTRL, directed_ctrl | CTRL_START);
    read_taken(boundary + FRAME_CYCLES, REGISTER_STATUS, value);
    directed_check("search again at the boundary, with the detector still busy", 32'h11, value, 32'h13);

    // Later runs find no noise window, so only the old run could enter track
    spi_write(REGISTER_DETECT, detect_word(1000, 3, 8'h40));
    read_at(boundary + 2 * FRAME_CYCLES + 600, REGISTER_STATUS, value);
    directed_check("no entry from the run under way at the ABORT", 32'h1, value, 32'h3);
    expect_register("no TRACK_ENTERED", REGISTER_IRQ_STATUS, 32'h0, 32'h4);
    abort_now();
    spi_write(REGISTER_DETECT, reset_value(REGISTER_DETECT));
    spi_write(REGISTER_SWEEP, reset_value(REGISTER_SWEEP));
  endtask

  task automatic freeze_swap_meetings(input int crossing);
    int new_seq_take;
    swap_consistency(new_seq_take);
    freeze_after_plan(new_seq_take);
    freeze_after_plan_track(crossing);
    abort_during_detection(crossing);
  endtask

  // ---------------------------------------------------------------------
  // reset_sweep: SWEEP and POWER_SHIFT written after frame 4,074

  // One-period, one-position sweeps from bin 100 run back to back. POWER_SHIFT
  // 5 is taken in frame 4,080 before sweep 2 and SWEEP with START_BIN 101, two
  // positions and two periods in frame 4,074 before sweep 3. Each belongs to
  // the sweep after.
  task automatic settings_at_plan();
    longint      first_boundary;
    longint      boundary;
    int          sequence_number;
    logic [31:0] value;

    constant_start("reset_sweep settings after frame 4,074");
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 100));
    spi_write(REGISTER_IRQ_ENABLE, 32'h01);
    directed_ctrl = CTRL_TX_EN;
    start_search(first_boundary);

    // Sweep 0 and the write timing
    boundary = first_boundary + FRAME_CYCLES;
    check_take_cycle(boundary + 800);
    spi_read(REGISTER_STATUS, value);
    sequence_number = value[23:16];
    expect_bin("sweep 0 at POWER_SHIFT 8", 100, constant_bin(8, 1));

    boundary += FRAME_CYCLES;
    write_taken(boundary - 12, REGISTER_PROCESS, 32'h0000_0005);
    boundary += FRAME_CYCLES;
    write_taken(boundary - 18, REGISTER_SWEEP, sweep_word(2, 2, 101));

    // Sweep 2 keeps POWER_SHIFT 8
    read_at(boundary + 300, REGISTER_STATUS, value);
    directed_check("sweeps 1 and 2 swapped", 32'((sequence_number + 2) % 256) << 16, value, 32'h00FF_0000);
    expect_bin("sweep 2, POWER_SHIFT 5 taken in frame 4,080 before it", 100, constant_bin(8, 1));

    // Sweep 3 keeps the old SWEEP, at the new POWER_SHIFT
    boundary += FRAME_CYCLES;
    read_at(boundary + 300, REGISTER_STATUS, value);
    directed_check("sweep 3, SWEEP taken in frame 4,074 before it, swaps after one period",
                   32'((sequence_number + 3) % 256) << 16, value, 32'h00FF_0000);
    expect_register("sweep 3 range", REGISTER_PROFILE_RANGE, range_word(100, 100 + directed_lags));
    expect_bin("sweep 3 at POWER_SHIFT 5", 100, constant_bin(5, 1));

    // Sweep 4 takes the new SWEEP: two positions of two periods
    boundary += 4 * FRAME_CYCLES;
    read_at(boundary - 300, REGISTER_STATUS, value);
    directed_check("sweep 4 runs four periods", 32'((sequence_number + 3) % 256) << 16, value, 32'h00FF_0000);
    read_at(boundary + 300, REGISTER_STATUS, value);
    directed_check("sweep 4 swapped", 32'((sequence_number + 4) % 256) << 16, value, 32'h00FF_0000);
    expect_register("sweep 4 range", REGISTER_PROFILE_RANGE, range_word(101, 101 + 2 * directed_lags));
    expect_bin("sweep 4, two periods at POWER_SHIFT 5", 101, constant_bin(5, 2));
    expect_bin("sweep 4", 100, 32'h0);
    abort_now();
    constant_adc(1'b0);
  endtask

  // ---------------------------------------------------------------------
  // fifo_slip: offset removal with DC_LEAK 0

  task automatic leak_zero_sweep(input string what);
    longint      first_boundary;
    logic [31:0] words [$];
    start_search(first_boundary);
    wait_until(first_boundary + FRAME_CYCLES + 300);
    abort_now();
    read_profile(100, directed_lags, words);
    foreach (words[index])
      directed_check($sformatf("%s, bin %0d", what, 100 + index), constant_bin(8, 1), words[index]);
  endtask

  // The same sweep from rst_n and after two periods at DC_LEAK 3, which
  // settle the estimate on the offset
  task automatic offset_leak_zero();
    constant_start("fifo_slip DC_LEAK 0");
    spi_write(REGISTER_SWEEP, sweep_word(1, 1, 100));
    directed_ctrl = CTRL_TX_EN;
    leak_zero_sweep("DC_LEAK 0 from rst_n");
    spi_write(REGISTER_PROCESS, 32'h0000_0308);
    wait_until(directed_cycle + 2 * FRAME_CYCLES);
    spi_write(REGISTER_PROCESS, 32'h0000_0008);
    leak_zero_sweep("DC_LEAK 0 after DC_LEAK 3");
    constant_adc(1'b0);
  endtask
