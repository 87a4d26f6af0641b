// Sequencer: timebase, search and track modes, buffer swaps and lock monitor

// The frame counter defines every boundary. Eighteen cycles before each
// boundary (frame 4,074) the sequencer plans it: the record of the windows that
// close there, the move of the replica, and what the next period belongs to.
// The plan takes the settings of a new sweep or block, it is committed at
// frame 4,091, and the record is presented in the boundary cycle. Swaps,
// detection, track entry and the lock monitor follow the events that the
// profile, detector and track units report back.

module ralt_sequencer #(
  parameter int LAGS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic [11:0] frame,

  // control and settings
  input  logic        start_request,
  input  logic        abort_request,
  input  logic        track_en,
  input  logic        freeze,
  input  logic [3:0]  periods_minus_1,
  input  logic [5:0]  positions,
  input  logic [9:0]  start_bin,
  input  logic [3:0]  power_shift,
  input  logic [7:0]  lock_blocks,
  input  logic [11:0] gain_up_ratio,
  input  logic [11:0] gain_down_ratio,

  // replica and track loop
  output logic        move_en,
  output logic [10:0] move_delay,
  output logic        loop_enable,
  output logic        loop_clear,
  output logic        tracking_enable,
  output logic        altitude_enable,

  // profile
  output logic        close_valid,
  output logic        close_first,
  output logic        close_last,
  output logic [10:0] close_base,
  output logic        close_buffer,
  output logic [3:0]  close_shift,
  input  logic        record_written,
  output logic        swap,
  output logic [10:0] swap_lo,
  output logic [10:0] swap_hi,
  output logic        sweep_abort,

  // detector
  output logic        detect_start,
  input  logic        detect_done,
  input  logic        detect_found,
  input  logic [9:0]  detect_bin,
  input  logic [31:0] detect_threshold,

  // lock monitor
  input  logic        prompt_valid,
  input  logic [31:0] prompt_power,

  // gain
  output logic        gain_boundary,
  input  logic        gain_up,
  input  logic        gain_down,

  // status and interrupt events
  output logic [1:0]  mode,
  output logic        alt_valid,
  output logic [7:0]  seq,
  output logic [31:0] lock_sum,
  output logic [7:0]  lock_low_count,
  output logic [31:0] lock_threshold,
  output logic        sweep_done,
  output logic        track_entered,
  output logic        lock_lost
);

  localparam int M = LAGS / 2;
  localparam logic [11:0] FRAME_LAST = 12'd4091;
  // Planning at frame 4,074 sets move_en from frame 4,075, 17 cycles ahead of
  // the boundary, which the replica needs to build its LFSR state
  localparam logic [11:0] FRAME_PLAN = 12'd4074;
  localparam logic [11:0] FRAME_CLEAR = 12'd4090;
  // Tracking lanes stay clocked after leaving track until their last dumps
  // have passed the squaring pipelines
  localparam logic [11:0] FRAME_TRACKING_OFF = 12'd127;
  // A boundary planned at frame 4,074 lies 18 cycles ahead, so an entry plan
  // 3,054 cycles after the swap gives the 3,072 cycles that detection needs
  localparam logic [11:0] ENTRY_AGE = 12'd3054;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;
  localparam logic [1:0] MODE_WAIT = 2'd3;

  typedef enum logic [2:0] {
    ACTION_NONE,
    ACTION_CONTINUE,
    ACTION_NEXT_POSITION,
    ACTION_NEW_SWEEP,
    ACTION_NEW_BLOCK,
    ACTION_ENTER,
    ACTION_WAIT
  } action_t;

  logic        plan_cycle;
  logic        commit_cycle;
  logic        boundary;
  logic        reset_active;

  // Timebase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (frame == FRAME_LAST) begin
      frame <= '0;
    end else begin
      frame <= frame + 12'd1;
    end
  end

  assign plan_cycle = frame == FRAME_PLAN;
  assign commit_cycle = frame == FRAME_LAST;
  assign boundary = frame == 12'd0;

  // The clock gates also open while the reset is asserted, so that a
  // simulation whose reset starts low without an edge still loads the reset
  // values
  assign reset_active = !rst_n;

  // ---------------------------------------------------------------- state

  action_t     action;
  logic        sweep_request;
  logic        abort_accept;
  logic        freeze_wait;
  logic        freeze_drop;
  logic        record_seen;
  logic        detect_dropped;

  // current sweep or block
  logic [3:0]  current_periods_minus_1;
  logic [5:0]  current_positions;
  logic [3:0]  current_shift;
  logic [10:0] current_lo;
  logic [10:0] current_hi;

  // windows integrating in this period
  logic        run_valid;
  logic        run_track;
  logic [3:0]  run_period;
  logic [5:0]  run_position;
  logic [10:0] run_base;

  // the finished sweep or block waiting for its last write
  logic        pending_swap;
  logic        pending_written;
  logic        pending_track;
  logic [10:0] pending_lo;
  logic [10:0] pending_hi;

  // track entry
  logic        entry_candidate;
  logic [11:0] swap_age;

  // lock monitor
  logic        lock_lost_pending;
  logic        expect_prompt;
  logic        prompt_first;
  logic        prompt_last;
  logic [31:0] lock_accumulator;
  logic        add_high_pending;
  logic        add_carry;
  logic [15:0] prompt_high;
  logic        compare_pending;
  logic        scale_pending;
  logic        scale_up;
  logic        scale_busy;
  logic        scale_high;
  logic        scale_carry;
  logic [3:0]  scale_count;
  logic [11:0] scale_ratio;
  logic [35:0] scale_product;

  // ---------------------------------------------------------------- plan

  action_t     plan_action;
  logic        run_last_period;
  logic        run_last_position;
  logic        record_last;
  logic        record_kept;
  logic        entry_ready;
  logic [10:0] entry_delay;
  logic [11:0] sweep_end;
  logic [11:0] block_end;

  assign run_last_period = run_period == current_periods_minus_1;
  assign run_last_position = run_position == current_positions - 6'd1;
  assign record_last = run_last_period && (run_track || run_last_position);
  assign entry_ready = entry_candidate && swap_age >= ENTRY_AGE;

  // Entry puts the prompt lane (tap M) on the detected bin
  assign entry_delay = (detect_bin >= 10'(M)) ? 11'(detect_bin - 10'(M)) : 11'(detect_bin) + 11'(2046 - M);

  assign sweep_end = 12'(move_delay) + 12'(current_positions) * 12'(LAGS);
  assign block_end = 12'(move_delay) + 12'(LAGS);

  always_comb begin
    plan_action = ACTION_NONE;
    case (mode)
      MODE_IDLE: begin
        if (sweep_request) begin
          plan_action = ACTION_NEW_SWEEP;
        end
      end
      MODE_SEARCH: begin
        if (entry_ready) begin
          plan_action = ACTION_ENTER;
        end else if (run_valid) begin
          if (!run_last_period) begin
            plan_action = ACTION_CONTINUE;
          end else if (!run_last_position) begin
            plan_action = ACTION_NEXT_POSITION;
          end else if (freeze) begin
            plan_action = ACTION_WAIT;
          end else begin
            plan_action = ACTION_NEW_SWEEP;
          end
        end else if (sweep_request) begin
          plan_action = ACTION_NEW_SWEEP;
        end
      end
      MODE_TRACK: begin
        if (lock_lost_pending) begin
          plan_action = ACTION_NEW_SWEEP;
        end else if (run_last_period) begin
          plan_action = ACTION_NEW_BLOCK;
        end else begin
          plan_action = ACTION_CONTINUE;
        end
      end
      default: begin
        plan_action = ACTION_NONE;
      end
    endcase
  end

  // Windows of a sweep or block that is abandoned at this boundary are not written
  assign record_kept = run_valid && plan_action != ACTION_ENTER && !(run_track && plan_action == ACTION_NEW_SWEEP);

  assign abort_accept = abort_request && mode != MODE_IDLE;

  // ---------------------------------------------------------------- plan and commit

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      action <= ACTION_NONE;
      sweep_request <= 1'b0;
      run_valid <= 1'b0;
      run_track <= 1'b0;
      move_en <= 1'b0;
      gain_boundary <= 1'b0;
      close_valid <= 1'b0;
      loop_enable <= 1'b0;
      loop_clear <= 1'b0;
      tracking_enable <= 1'b0;
      altitude_enable <= 1'b0;
      track_entered <= 1'b0;
      sweep_abort <= 1'b0;
    end else begin
      loop_clear <= 1'b0;
      track_entered <= 1'b0;
      sweep_abort <= 1'b0;

      if (abort_accept) begin
        mode <= MODE_IDLE;
        action <= ACTION_NONE;
        sweep_request <= 1'b0;
        run_valid <= 1'b0;
        move_en <= 1'b0;
        gain_boundary <= 1'b0;
        close_valid <= 1'b0;
        loop_enable <= 1'b0;
        loop_clear <= 1'b1;
        altitude_enable <= 1'b0;
        sweep_abort <= 1'b1;
      end else begin
        // start, idle until the first boundary
        if (start_request && mode == MODE_IDLE) begin
          sweep_request <= 1'b1;
        end

        // freeze released after a finished sweep
        if (mode == MODE_WAIT && swap) begin
          mode <= MODE_SEARCH;
          sweep_request <= 1'b1;
        end

        // plan
        if (plan_cycle) begin
          action <= plan_action;
          case (plan_action)
            ACTION_NEXT_POSITION: begin
              move_en <= 1'b1;
            end
            ACTION_NEW_SWEEP: begin
              move_en <= 1'b1;
              gain_boundary <= 1'b1;
            end
            ACTION_NEW_BLOCK: begin
              gain_boundary <= 1'b1;
            end
            ACTION_ENTER: begin
              move_en <= 1'b1;
            end
            default: begin
            end
          endcase
        end

        // The loop restarts from the nominal rate in the last cycle before a
        // boundary that enters or leaves track
        if (frame == FRAME_CLEAR && (action == ACTION_ENTER || (mode == MODE_TRACK && action == ACTION_NEW_SWEEP))) begin
          loop_clear <= 1'b1;
        end

        // commit at the end of the last frame cycle
        if (commit_cycle) begin
          close_valid <= run_valid && action != ACTION_ENTER && !(run_track && action == ACTION_NEW_SWEEP);
          case (action)
            ACTION_NEW_SWEEP: begin
              mode <= MODE_SEARCH;
              run_valid <= 1'b1;
              run_track <= 1'b0;
              sweep_request <= 1'b0;
              if (mode == MODE_TRACK) begin
                loop_enable <= 1'b0;
                altitude_enable <= 1'b0;
              end
            end
            ACTION_ENTER: begin
              mode <= MODE_TRACK;
              run_valid <= 1'b1;
              run_track <= 1'b1;
              tracking_enable <= 1'b1;
              altitude_enable <= 1'b1;
              track_entered <= 1'b1;
            end
            ACTION_WAIT: begin
              mode <= MODE_WAIT;
              run_valid <= 1'b0;
            end
            default: begin
            end
          endcase
        end

        // boundary
        if (boundary) begin
          action <= ACTION_NONE;
          move_en <= 1'b0;
          gain_boundary <= 1'b0;
          close_valid <= 1'b0;
          if (mode == MODE_TRACK) begin
            loop_enable <= 1'b1;
          end
        end

        // FREEZE set after the plan of a finished sweep
        if (freeze_wait) begin
          mode <= MODE_WAIT;
          run_valid <= 1'b0;
        end
      end

      if (frame == FRAME_TRACKING_OFF && mode != MODE_TRACK) begin
        tracking_enable <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- plan and commit registers

  logic plan_load;
  logic plan_clk;
  logic commit_load;
  logic commit_clk;
  logic record_swap;

  assign plan_load = plan_cycle && !abort_accept;
  assign commit_load = commit_cycle && !abort_accept;

  // A track block that ends while FREEZE is set is not swapped, and the next
  // block overwrites it
  assign record_swap = run_valid && record_last && record_kept && !(run_track && freeze);

  ralt_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (plan_load || reset_active),
    .test_enable (test_enable),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_delay <= '0;
      close_first <= 1'b0;
      close_last <= 1'b0;
      close_base <= '0;
      close_shift <= '0;
      pending_track <= 1'b0;
      pending_lo <= '0;
      pending_hi <= '0;
      current_periods_minus_1 <= '0;
      current_positions <= 6'd1;
      current_shift <= '0;
    end else begin
      close_first <= run_period == 4'd0;
      close_last <= record_last;
      close_base <= run_base;
      close_shift <= current_shift;
      // The plan and the commit's range alone read the current settings, so
      // they take the new ones here.
      case (plan_action)
        ACTION_NEXT_POSITION: begin
          move_delay <= run_base + 11'(LAGS);
        end
        ACTION_NEW_SWEEP: begin
          move_delay <= 11'(start_bin);
          current_periods_minus_1 <= periods_minus_1;
          current_positions <= positions;
          current_shift <= power_shift;
        end
        ACTION_NEW_BLOCK: begin
          current_periods_minus_1 <= periods_minus_1;
          current_shift <= power_shift;
        end
        ACTION_ENTER: begin
          move_delay <= entry_delay;
          current_periods_minus_1 <= periods_minus_1;
          current_shift <= power_shift;
        end
        default: begin
        end
      endcase
      if (record_swap) begin
        pending_track <= run_track;
        pending_lo <= current_lo;
        pending_hi <= current_hi;
      end
    end
  end

  ralt_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_load || reset_active),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_lo <= '0;
      current_hi <= '0;
      run_period <= '0;
      run_position <= '0;
      run_base <= '0;
    end else begin
      case (action)
        ACTION_CONTINUE: begin
          run_period <= run_period + 4'd1;
        end
        ACTION_NEXT_POSITION: begin
          run_position <= run_position + 6'd1;
          run_period <= '0;
          run_base <= move_delay;
        end
        ACTION_NEW_SWEEP: begin
          run_position <= '0;
          run_period <= '0;
          run_base <= move_delay;
          current_lo <= move_delay;
          current_hi <= (sweep_end > 12'd1024) ? 11'd1024 : 11'(sweep_end);
        end
        ACTION_NEW_BLOCK: begin
          run_period <= '0;
        end
        ACTION_ENTER: begin
          run_period <= '0;
          run_base <= move_delay;
          current_lo <= move_delay;
          current_hi <= (block_end > 12'd1024) ? 11'd1024 : 11'(block_end);
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- swaps

  logic acc_buffer;
  logic swap_now;
  logic swap_clk;

  assign close_buffer = acc_buffer;

  // No swap while FREEZE is set. A finished sweep then waits and the sweep
  // that has started after it is given up, and a finished track block is
  // dropped, so the next block overwrites it.
  assign swap_now = !abort_accept && pending_swap && pending_written && !freeze;
  assign freeze_wait = !abort_accept && mode == MODE_SEARCH && action == ACTION_NONE
    && pending_swap && !pending_track && freeze;
  assign freeze_drop = !abort_accept && pending_swap && pending_track && freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_swap <= 1'b0;
      pending_written <= 1'b0;
      record_seen <= 1'b0;
      detect_dropped <= 1'b0;
      swap <= 1'b0;
      sweep_done <= 1'b0;
      detect_start <= 1'b0;
      entry_candidate <= 1'b0;
      swap_age <= '0;
    end else begin
      record_seen <= record_written;
      swap <= 1'b0;
      sweep_done <= 1'b0;
      detect_start <= sweep_done && !abort_accept;

      if (swap_age != 12'hfff) begin
        swap_age <= swap_age + 12'd1;
      end

      // A run that was under way at an ABORT makes no entry, even if a new
      // START has put the chip back in search before it finishes.
      if (abort_accept) begin
        detect_dropped <= 1'b1;
      end else if (detect_start) begin
        detect_dropped <= 1'b0;
      end

      if (detect_done && detect_found && track_en && mode == MODE_SEARCH && !detect_dropped) begin
        entry_candidate <= 1'b1;
      end
      if (plan_cycle && mode == MODE_SEARCH && entry_ready) begin
        entry_candidate <= 1'b0;
      end

      if (abort_accept) begin
        pending_swap <= 1'b0;
        pending_written <= 1'b0;
        entry_candidate <= 1'b0;
      end else begin
        if (plan_cycle && record_swap) begin
          pending_swap <= 1'b1;
          pending_written <= 1'b0;
        end

        // The swap comes two cycles after the last write, so a FREEZE write
        // that the core takes in the cycle after that write still stops it.
        if (pending_swap && record_seen) begin
          pending_written <= 1'b1;
        end

        if (freeze_drop) begin
          pending_swap <= 1'b0;
          pending_written <= 1'b0;
        end

        if (swap_now) begin
          pending_swap <= 1'b0;
          pending_written <= 1'b0;
          swap <= 1'b1;
          if (!pending_track) begin
            sweep_done <= 1'b1;
            swap_age <= '0;
            entry_candidate <= 1'b0;
          end
        end

      end
    end
  end

  ralt_clock_gate u_gate_swap (
    .clk         (clk),
    .enable      (swap_now || reset_active),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_buffer <= 1'b0;
      swap_lo <= '0;
      swap_hi <= '0;
      seq <= '0;
    end else begin
      acc_buffer <= !acc_buffer;
      swap_lo <= pending_lo;
      swap_hi <= pending_hi;
      seq <= seq + 8'd1;
    end
  end

  // ---------------------------------------------------------------- lock monitor

  logic [16:0] sum_low_half;
  logic [16:0] sum_high_half;
  logic [7:0]  low_count_next;
  logic        sum_low;
  logic        prompt_take;
  logic        threshold_load;
  logic        lock_update;
  logic        lock_clk;

  // The saturating sum takes two cycles, a half word in each
  assign sum_low_half = 17'(prompt_first ? 16'd0 : lock_accumulator[15:0]) + 17'(prompt_power[15:0]);
  assign sum_high_half = 17'(lock_accumulator[31:16]) + 17'(prompt_high) + 17'(add_carry);
  assign sum_low = lock_accumulator < lock_threshold;
  assign low_count_next = (lock_low_count == 8'hff) ? 8'hff : lock_low_count + 8'd1;
  assign prompt_take = expect_prompt && prompt_valid;
  assign threshold_load = commit_cycle && action == ACTION_ENTER;

  // The sum's two halves and the compare load a cycle apart, so they share a
  // gate with the low count
  assign lock_update = !abort_accept && (threshold_load || prompt_take || add_high_pending || compare_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_prompt <= 1'b0;
      prompt_first <= 1'b0;
      prompt_last <= 1'b0;
      add_high_pending <= 1'b0;
      compare_pending <= 1'b0;
      lock_lost_pending <= 1'b0;
      lock_lost <= 1'b0;
      alt_valid <= 1'b0;
    end else begin
      lock_lost <= 1'b0;

      if (abort_accept) begin
        expect_prompt <= 1'b0;
        add_high_pending <= 1'b0;
        compare_pending <= 1'b0;
        lock_lost_pending <= 1'b0;
        alt_valid <= 1'b0;
      end else begin
        // the prompt window of each kept track period closes just after its boundary
        if (commit_cycle) begin
          expect_prompt <= run_valid && run_track && action != ACTION_NEW_SWEEP;
          prompt_first <= run_period == 4'd0;
          prompt_last <= close_last;
          if (action == ACTION_ENTER) begin
            alt_valid <= 1'b1;
          end
          if (action == ACTION_NEW_SWEEP) begin
            lock_lost_pending <= 1'b0;
          end
        end

        if (prompt_take) begin
          expect_prompt <= 1'b0;
          add_high_pending <= 1'b1;
        end

        if (add_high_pending) begin
          add_high_pending <= 1'b0;
          compare_pending <= prompt_last;
        end

        if (compare_pending) begin
          compare_pending <= 1'b0;
          if (sum_low && low_count_next >= lock_blocks) begin
            lock_lost_pending <= 1'b1;
            lock_lost <= 1'b1;
            alt_valid <= 1'b0;
          end
        end
      end
    end
  end

  ralt_clock_gate u_gate_lock (
    .clk         (clk),
    .enable      (lock_update || reset_active),
    .test_enable (test_enable),
    .gated_clk   (lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_accumulator <= '0;
      add_carry <= 1'b0;
      prompt_high <= '0;
      lock_sum <= '0;
      lock_low_count <= '0;
    end else begin
      if (threshold_load) begin
        lock_low_count <= '0;
      end

      if (prompt_take) begin
        add_carry <= sum_low_half[16];
        prompt_high <= prompt_power[31:16];
        lock_accumulator[15:0] <= sum_low_half[15:0];
        if (prompt_first) begin
          lock_accumulator[31:16] <= '0;
        end
      end

      if (add_high_pending) begin
        if (sum_high_half[16]) begin
          lock_accumulator <= '1;
        end else begin
          lock_accumulator[31:16] <= sum_high_half[15:0];
        end
      end

      if (compare_pending) begin
        lock_sum <= lock_accumulator;
        if (sum_low) begin
          lock_low_count <= low_count_next;
        end else begin
          lock_low_count <= '0;
        end
      end
    end
  end

  // Lock threshold. A gain step in track scales it by the ratio with a
  // shift-and-add multiply, after the block that ended at the step has been
  // compared with the old threshold. Each step adds in two cycles, a half word
  // in each. The product keeps only the bits from 2^8 up, because the eight
  // fraction bits are dropped and no carry comes from them.
  logic [31:0] scale_addend;
  logic [16:0] scale_low_sum;
  logic [16:0] scale_high_sum;
  logic        scale_cancel;
  logic        scale_start;
  logic        scale_done;
  logic        scale_update;
  logic        scale_clk;

  assign scale_addend = scale_ratio[0] ? lock_threshold : 32'd0;
  assign scale_low_sum = 17'(scale_product[19:4]) + 17'(scale_addend[15:0]);
  assign scale_high_sum = 17'(scale_product[35:20]) + 17'(scale_addend[31:16]) + 17'(scale_carry);
  assign scale_cancel = abort_accept || (commit_cycle && mode == MODE_TRACK && action == ACTION_NEW_SWEEP);
  assign scale_start = scale_pending && !expect_prompt && !add_high_pending && !compare_pending;
  assign scale_done = scale_busy && scale_count == 4'd12;
  assign scale_update = !scale_cancel && (threshold_load || scale_start || scale_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
      scale_up <= 1'b0;
      scale_busy <= 1'b0;
    end else if (scale_cancel) begin
      scale_pending <= 1'b0;
      scale_busy <= 1'b0;
    end else begin
      if (mode == MODE_TRACK && (gain_up || gain_down)) begin
        scale_pending <= 1'b1;
        scale_up <= gain_up;
      end

      if (scale_start) begin
        scale_pending <= 1'b0;
        scale_busy <= 1'b1;
      end

      if (scale_done) begin
        scale_busy <= 1'b0;
      end
    end
  end

  ralt_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (scale_update || reset_active),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= '0;
      scale_high <= 1'b0;
      scale_carry <= 1'b0;
      scale_count <= '0;
      scale_ratio <= '0;
      scale_product <= '0;
    end else begin
      if (threshold_load) begin
        lock_threshold <= detect_threshold;
      end

      if (scale_start) begin
        scale_high <= 1'b0;
        scale_count <= '0;
        scale_ratio <= scale_up ? gain_up_ratio : gain_down_ratio;
        scale_product <= '0;
      end

      if (scale_done) begin
        lock_threshold <= (scale_product[35:32] != 4'd0) ? 32'hffff_ffff : scale_product[31:0];
      end else if (scale_busy && !scale_high) begin
        scale_high <= 1'b1;
        scale_carry <= scale_low_sum[16];
        scale_product[19:4] <= scale_low_sum[15:0];
      end else if (scale_busy) begin
        scale_high <= 1'b0;
        scale_product <= {scale_high_sum, scale_product[19:1]};
        scale_ratio <= scale_ratio >> 1;
        scale_count <= scale_count + 4'd1;
      end
    end
  end

endmodule
