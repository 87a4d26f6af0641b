// SPI request held across rst_n with clk stopped

  // A request made while the core is in reset or clk is stopped is held until
  // the core can take it, in cycle 0. It must therefore land in the same cycle
  // as a request made in the middle of cycle 0, and both reads return the same
  // word. Each pair of trials keeps the reset and the clk restart against
  // adc_clk and moves only edge 8 of the read: 100 ns before clk starts, or
  // half a cycle after its second edge. We keep adc_clk running while clk is
  // stopped, so the FIFO is full when the core leaves reset and STATUS and
  // FIFO_SLIPS change from one cycle to the next.
  localparam realtime HELD_RELEASE_LEAD = 600.0;

  task automatic held_request_trial(input logic [6:0] address, input bit before_restart,
                                    input int phase, output logic [31:0] value);
    realtime     now;
    realtime     restart;
    realtime     frame_start;
    logic [31:0] words [$];

    // Stop clk, adc_clk on its own
    adc_take(1.0);
    clk_stopped = 1'b1;
    @(negedge clk);

    // Restart time at a quarter-period phase of adc_clk
    @(posedge adc_clk);
    now = $realtime;
    restart = now + phase * clk_period / 4;
    while (restart < now + HELD_RELEASE_LEAD + 100.0)
      restart += 2 * clk_period;
    if (before_restart)
      frame_start = restart - 100.0 - 375.0;
    else
      frame_start = restart + 2 * clk_period - 375.0;

    // rst_n, read frame and restart
    fork
      begin
        #(restart - HELD_RELEASE_LEAD - RESET_MINIMUM - now);
        rst_n = 1'b0;
        #(RESET_MINIMUM);
        rst_n = 1'b1;
        directed_ctrl = '0;
      end
      begin
        #(frame_start - now);
        directed_frame({1'b1, address}, '0, 48, SPI_HALF_PERIOD, words);
      end
      begin
        #(restart - now);
        release_edge = clk_edges - 1;
        clk_stopped = 1'b0;
      end
    join
    value = words[0];

    adc_give_back();
    wait_lock();
  endtask

  task automatic held_request_pair(input logic [6:0] address, input int phase);
    logic [31:0] held;
    logic [31:0] in_cycle_zero;
    string       label;
    label = $sformatf("%s read with clk restarted %0d quarter periods after adc_clk rises",
                      register_name(address), phase);
    held_request_trial(address, 1'b1, phase, held);
    held_request_trial(address, 1'b0, phase, in_cycle_zero);
    directed_check({label, ", edge 8 before the restart against edge 8 in cycle 0"}, in_cycle_zero, held);
    if (address == REGISTER_STATUS)
      directed_check({label, ", reset fields"}, reset_value(REGISTER_STATUS), held,
                     ~STATUS_RUNNING_AND_LEVEL);
  endtask

  // Phases 2 and 6 would put adc_clk edges on clk rising edges
  task automatic held_request_checks();
    int phases [$];
    directed_step = "reset_sweep request held across rst_n with clk stopped";
    phases = '{0, 1, 3, 4, 5, 7};
    foreach (phases[index]) begin
      held_request_pair(REGISTER_STATUS, phases[index]);
      held_request_pair(REGISTER_FIFO_SLIPS, phases[index]);
    end
  endtask
