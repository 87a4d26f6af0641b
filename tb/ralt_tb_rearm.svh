// Interrupt re-arm: the alt_irq hold after writes to IRQ_STATUS, cycle by cycle

  // Two SPI writes come about 280 core cycles apart, so a second write can
  // only meet the hold if clk stops in between. We stop clk in cycle s and send
  // the write. Its rising edge 40 then arrives long before the clk edge that
  // ends s, so the core takes it in cycle s + 3 when clk runs again.
  // OVERRANGE and FIFO_SLIP are the bits we set, since both stay set until
  // cleared and the first comes at a known frame cycle.

  localparam logic [31:0] IRQ_FIFO_SLIP_BIT = 32'h20;
  localparam logic [31:0] IRQ_OVERRANGE_BIT = 32'h40;

  localparam int REARM_NONE  = 0;
  localparam int REARM_WRITE = 1;
  localparam int REARM_RESET = 2;

  bit   rearm_recording;
  logic rearm_pin [longint];

  initial rearm_recording = 1'b0;

  always @(negedge clk)
    if (rearm_recording)
      rearm_pin[directed_cycle] = alt_irq;

  function automatic string rearm_offset(input longint offset);
    return $sformatf("t %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // alt_irq in cycles t + first to t + last
  task automatic rearm_expect(input string what, input longint taken, input int first, input int last,
                              input logic value);
    wait_until(taken + last + 1);
    checks++;
    for (longint cycle = taken + first; cycle <= taken + last; cycle++) begin
      if (!rearm_pin.exists(cycle) || rearm_pin[cycle] !== value) begin
        directed_fail($sformatf("%s: alt_irq %b in cycle %s, expected %b from %s to %s", what,
                                rearm_pin.exists(cycle) ? rearm_pin[cycle] : 1'bx,
                                rearm_offset(cycle - taken), value, rearm_offset(first), rearm_offset(last)));
        return;
      end
    end
  endtask

  // Stops clk after the falling edge in `cycle`. Call it in the first half of
  // that cycle or in an earlier cycle.
  task automatic rearm_stop_in(input longint cycle);
    while (directed_cycle < cycle) begin
      @(posedge clk);
      #(clk_period / 4);
    end
    clk_stopped = 1'b1;
    @(negedge clk);
    directed_check_true($sformatf("clk stopped in cycle %0d, wanted %0d", directed_cycle, cycle),
                        directed_cycle == cycle);
  endtask

  task automatic rearm_start_clk();
    #(100.0);
    clk_stopped = 1'b0;
  endtask

  // A write to IRQ_STATUS with alt_irq high. The core took it in cycle t, the
  // one before alt_irq falls. Then a second write to `address` is taken in
  // cycle t + delta, or rst_n falls in the first half of that cycle.
  task automatic rearm_writes(input string what, input logic [31:0] data, input int action,
                              input int delta, input logic [6:0] address, input logic [31:0] second,
                              output longint taken);
    longint start;
    bit     fell;
    rearm_pin.delete();
    directed_check_true({what, ": alt_irq high before the write"}, alt_irq === 1'b1);
    start = directed_cycle;
    fell = 1'b0;
    taken = -1;
    fork
      spi_write(REGISTER_IRQ_STATUS, data);
      begin
        while (!fell && directed_cycle < start + 400) begin
          @(posedge clk);
          #(clk_period / 4);
          fell = (alt_irq === 1'b0);
        end
        if (fell) begin
          taken = directed_cycle - 1;
          if (action == REARM_WRITE) begin
            rearm_stop_in(taken + delta - 3);
          end else if (action == REARM_RESET) begin
            while (directed_cycle < taken + delta) begin
              @(posedge clk);
              #(clk_period / 4);
            end
            reset_pulse(RESET_MINIMUM);
          end
        end
      end
    join
    if (!fell) begin
      directed_fail({what, ": alt_irq did not fall after the write"});
      return;
    end
    if (action == REARM_WRITE) begin
      spi_write(address, second);
      rearm_start_clk();
    end
    rearm_expect(what, taken, -4, 0, 1'b1);
  endtask

  // Writes of IRQ_STATUS that clear nothing, the second taken `delta` cycles
  // after the first, or none with `delta` 0
  task automatic rearm_restart(input string what, input int delta);
    longint taken;
    rearm_writes(what, 32'h0, delta > 0 ? REARM_WRITE : REARM_NONE, delta, REGISTER_IRQ_STATUS, 32'h0,
                 taken);
    if (taken < 0)
      return;
    if (delta <= 8) begin
      rearm_expect(what, taken, 1, delta + 8, 1'b0);
    end else begin
      rearm_expect(what, taken, 1, 8, 1'b0);
      rearm_expect(what, taken, 9, delta, 1'b1);
      rearm_expect(what, taken, delta + 1, delta + 8, 1'b0);
    end
    rearm_expect(what, taken, delta + 9, delta + 40, 1'b1);
  endtask

  // Overranged words from frame cycle 1,000 for 200 cycles set OVERRANGE at
  // the end of frame cycle 1 of the next period, which starts at `boundary`.
  // adc_ovr changes on rising edges of clk, half a period away from those of
  // adc_clk.
  task automatic rearm_overrange(output longint boundary);
    wait_until(next_cycle_at_frame(directed_cycle + 10, 1000));
    @(posedge clk);
    adc_ovr = 1'b1;
    repeat (200)
      @(posedge clk);
    adc_ovr = 1'b0;
    boundary = next_cycle_at_frame(directed_cycle, 0);
  endtask

  // With OVERRANGE clear and enabled, alt_irq rises in frame cycle 3
  task automatic rearm_overrange_rise(input string what);
    longint boundary;
    rearm_overrange(boundary);
    rearm_pin.delete();
    rearm_expect({what, ", OVERRANGE set in frame cycle 1"}, boundary, -4, 2, 1'b0);
    rearm_expect({what, ", OVERRANGE set in frame cycle 1"}, boundary, 3, 40, 1'b1);
  endtask

  // A W1C of OVERRANGE taken in frame cycle 0, 1 or 2, where the event in frame
  // cycle 1 sets it. alt_irq is low before, since the bit is clear.
  task automatic rearm_event_meeting(input int offset);
    longint      boundary;
    longint      taken;
    logic [31:0] value;
    string       what;
    what = $sformatf("W1C of OVERRANGE in frame cycle %0d, event in frame cycle 1", offset);
    spi_write(REGISTER_IRQ_STATUS, IRQ_OVERRANGE_BIT);
    rearm_overrange(boundary);
    taken = boundary + offset;
    rearm_pin.delete();
    wait_until(taken - 10);
    rearm_stop_in(taken - 3);
    spi_write(REGISTER_IRQ_STATUS, IRQ_OVERRANGE_BIT);
    rearm_start_clk();
    if (offset < 2) begin
      rearm_expect(what, taken, -5 - offset, 8, 1'b0);
      rearm_expect(what, taken, 9, 40, 1'b1);
    end else begin
      rearm_expect(what, taken, -7, 40, 1'b0);
    end
    spi_read(REGISTER_IRQ_STATUS, value);
    directed_check({what, ", IRQ_STATUS"}, (offset < 2) ? IRQ_OVERRANGE_BIT : 32'h0, value, 32'h7F);
  endtask

  task automatic interrupt_rearm();
    longint taken;
    longint boundary;

    directed_step = "spi_regs re-arm set-up";
    wait_lock();
    rearm_recording = 1'b1;
    adc_ovr = 1'b0;
    spi_write(REGISTER_IRQ_ENABLE, IRQ_OVERRANGE_BIT);
    spi_write(REGISTER_IRQ_STATUS, 32'h7F);
    rearm_overrange_rise("set-up");

    // Single writes at four phases of the frame against clk
    directed_step = "spi_regs re-arm single write";
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk);
      #(phase * clk_period / 4 + 0.5);
      rearm_restart($sformatf("write at phase %0d/4", phase), 0);
    end

    directed_step = "spi_regs re-arm write in the hold";
    rearm_restart("second write in t + 4", 4);
    rearm_restart("second write in the hold's last cycle", 8);
    rearm_restart("second write in the first cycle after the hold", 9);
    expect_register("writes that clear nothing leave OVERRANGE", REGISTER_IRQ_STATUS, IRQ_OVERRANGE_BIT);

    // IRQ_ENABLE written in the hold is stored at once, and alt_irq follows it
    // from the end of the hold
    directed_step = "spi_regs re-arm IRQ_ENABLE in the hold";
    rearm_writes("IRQ_ENABLE cleared in t + 4", 32'h0, REARM_WRITE, 4, REGISTER_IRQ_ENABLE, 32'h0, taken);
    rearm_expect("IRQ_ENABLE cleared in t + 4", taken, 1, 40, 1'b0);
    expect_register("IRQ_ENABLE written in the hold", REGISTER_IRQ_ENABLE, 32'h0);
    spi_write(REGISTER_IRQ_ENABLE, IRQ_OVERRANGE_BIT);
    check_irq_pin("OVERRANGE enabled again", 1'b1);

    // One slip sets FIFO_SLIP, which is not enabled yet
    adc_stop();
    #(300.0);
    adc_give_back();
    wait_until(directed_cycle + 100);
    expect_register("FIFO_SLIP and OVERRANGE set", REGISTER_IRQ_STATUS, IRQ_FIFO_SLIP_BIT | IRQ_OVERRANGE_BIT);
    rearm_writes("OVERRANGE cleared, FIFO_SLIP enabled in t + 4", IRQ_OVERRANGE_BIT, REARM_WRITE, 4,
                 REGISTER_IRQ_ENABLE, IRQ_FIFO_SLIP_BIT, taken);
    rearm_expect("OVERRANGE cleared, FIFO_SLIP enabled in t + 4", taken, 1, 8, 1'b0);
    rearm_expect("OVERRANGE cleared, FIFO_SLIP enabled in t + 4", taken, 9, 40, 1'b1);
    expect_register("IRQ_STATUS after the W1C of OVERRANGE", REGISTER_IRQ_STATUS, IRQ_FIFO_SLIP_BIT);

    // The enable of the hold's last cycle acts one cycle after the hold, as
    // any enable does
    rearm_overrange(boundary);
    wait_until(boundary + 40);
    rearm_writes("FIFO_SLIP cleared, OVERRANGE enabled in t + 8", IRQ_FIFO_SLIP_BIT, REARM_WRITE, 8,
                 REGISTER_IRQ_ENABLE, IRQ_OVERRANGE_BIT, taken);
    rearm_expect("FIFO_SLIP cleared, OVERRANGE enabled in t + 8", taken, 1, 9, 1'b0);
    rearm_expect("FIFO_SLIP cleared, OVERRANGE enabled in t + 8", taken, 10, 40, 1'b1);
    expect_register("IRQ_ENABLE written in the hold's last cycle", REGISTER_IRQ_ENABLE, IRQ_OVERRANGE_BIT);

    directed_step = "spi_regs re-arm W1C against the event";
    for (int offset = 0; offset < 3; offset++)
      rearm_event_meeting(offset);

    // rst_n in t + 3 ends the hold, and alt_irq stays low until a bit is set
    // and enabled again. The next write then holds it for 8 cycles as usual.
    directed_step = "spi_regs re-arm rst_n in the hold";
    rearm_overrange_rise("before rst_n");
    rearm_writes("rst_n in t + 3", 32'h0, REARM_RESET, 3, REGISTER_IRQ_STATUS, 32'h0, taken);
    rearm_expect("rst_n in t + 3", taken, 1, 200, 1'b0);
    wait_lock();
    expect_register("IRQ_STATUS after rst_n in the hold", REGISTER_IRQ_STATUS, 32'h0);
    expect_register("IRQ_ENABLE after rst_n in the hold", REGISTER_IRQ_ENABLE, 32'h0);
    spi_write(REGISTER_IRQ_ENABLE, IRQ_OVERRANGE_BIT);
    rearm_overrange_rise("after rst_n");
    rearm_restart("first write after rst_n in the hold", 0);

    rearm_recording = 1'b0;
    rearm_pin.delete();
    spi_write(REGISTER_IRQ_STATUS, 32'h7F);
  endtask
