// Control and status registers

// Requests come from the SPI slave one at a time. A write loads its register
// group through the group's own clock gate, and a read answers in the request
// cycle from the read multiplexer, except PROFILE_DATA, which waits for the
// profile readout port and then advances PROFILE_ADDR.

module ralt_regs #(
  parameter int LAGS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SPI requests
  input  logic        request,
  input  logic        request_read,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        response,
  output logic [31:0] response_data,

  // CTRL
  output logic        start_request,
  output logic        abort_request,
  output logic        capture_restart,
  output logic        track_en,
  output logic        freeze,
  output logic        tx_enable,
  output logic        gain_auto,

  // settings
  output logic [3:0]  periods_minus_1,
  output logic [5:0]  positions,
  output logic [9:0]  start_bin,
  output logic [3:0]  power_shift,
  output logic [3:0]  dc_leak,
  output logic [9:0]  noise_start,
  output logic [3:0]  noise_log2,
  output logic [7:0]  thresh_factor,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [7:0]  lock_blocks,
  output logic [4:0]  gain_manual,
  output logic [11:0] ovr_limit,
  output logic [23:0] mag_low,
  output logic [23:0] mag_high,
  output logic [11:0] gain_up_ratio,
  output logic [11:0] gain_down_ratio,

  // status
  input  logic [1:0]  mode,
  input  logic        alt_valid,
  input  logic        completed_buffer,
  input  logic        detect_busy,
  input  logic        fifo_running,
  input  logic [4:0]  fifo_level,
  input  logic [7:0]  seq,
  input  logic        detect_start,
  input  logic        detect_done,
  input  logic        detect_found,
  input  logic        detect_noise_invalid,
  input  logic [9:0]  detect_bin,
  input  logic [31:0] detect_floor,
  input  logic [31:0] detect_threshold,
  input  logic [31:0] detect_peak,
  input  logic [24:0] altitude,
  input  logic        altitude_update,
  input  logic [23:0] nco_rate,
  input  logic [31:0] lock_sum,
  input  logic [7:0]  lock_low_count,
  input  logic [31:0] lock_threshold,
  input  logic [4:0]  gain_value,
  input  logic [10:0] overranges,
  input  logic [7:0]  slip_inserted,
  input  logic [7:0]  slip_dropped,
  input  logic [7:0]  slip_overflow,
  input  logic [10:0] completed_lo,
  input  logic [10:0] completed_hi,

  // interrupt events
  input  logic        sweep_done,
  input  logic        track_entered,
  input  logic        lock_lost,
  input  logic        slip_event,
  input  logic        overrange_event,
  output logic        alt_irq,

  // profile readout
  output logic        readout_req,
  output logic [9:0]  readout_addr,
  input  logic        readout_ack,
  input  logic [31:0] readout_data
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_SWEEP = 7'h05;
  localparam logic [6:0] ADDRESS_PROCESS = 7'h06;
  localparam logic [6:0] ADDRESS_DETECT = 7'h07;
  localparam logic [6:0] ADDRESS_LOOP = 7'h08;
  localparam logic [6:0] ADDRESS_GAIN_CTRL = 7'h09;
  localparam logic [6:0] ADDRESS_MAG_LOW = 7'h0a;
  localparam logic [6:0] ADDRESS_MAG_HIGH = 7'h0b;
  localparam logic [6:0] ADDRESS_GAIN_RATIO = 7'h0c;
  localparam logic [6:0] ADDRESS_DET_RESULT = 7'h10;
  localparam logic [6:0] ADDRESS_DET_FLOOR = 7'h11;
  localparam logic [6:0] ADDRESS_DET_THRESHOLD = 7'h12;
  localparam logic [6:0] ADDRESS_DET_PEAK = 7'h13;
  localparam logic [6:0] ADDRESS_ALTITUDE = 7'h14;
  localparam logic [6:0] ADDRESS_NCO_RATE = 7'h15;
  localparam logic [6:0] ADDRESS_LOCK_SUM = 7'h16;
  localparam logic [6:0] ADDRESS_LOCK_STATUS = 7'h17;
  localparam logic [6:0] ADDRESS_FIFO_SLIPS = 7'h18;
  localparam logic [6:0] ADDRESS_LOCK_THRESHOLD = 7'h19;
  localparam logic [6:0] ADDRESS_PROFILE_ADDR = 7'h1c;
  localparam logic [6:0] ADDRESS_PROFILE_DATA = 7'h1d;
  localparam logic [6:0] ADDRESS_PROFILE_RANGE = 7'h1e;

  localparam int POSITIONS_MAX = (1024 + LAGS - 1) / LAGS;

  logic write;
  logic profile_read;
  logic reset_active;

  assign write = request && !request_read;
  assign profile_read = request && request_read && request_address == ADDRESS_PROFILE_DATA;

  // The group clock gates also open while the reset is asserted, so that a
  // simulation whose reset starts low without an edge still loads the reset
  // values, which are not all zero
  assign reset_active = !rst_n;

  // ---------------------------------------------------------------- CTRL

  logic ctrl_write;
  logic ctrl_clk;

  assign ctrl_write = write && request_address == ADDRESS_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
      capture_restart <= 1'b0;
    end else begin
      start_request <= ctrl_write && request_data[0];
      abort_request <= ctrl_write && request_data[1];
      capture_restart <= ctrl_write && request_data[6];
    end
  end

  ralt_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write || reset_active),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_en <= 1'b0;
      freeze <= 1'b0;
      tx_enable <= 1'b0;
      gain_auto <= 1'b0;
    end else begin
      track_en <= request_data[2];
      freeze <= request_data[3];
      tx_enable <= request_data[4];
      gain_auto <= request_data[5];
    end
  end

  // ---------------------------------------------------------------- interrupts

  logic [6:0] irq_status;
  logic [6:0] irq_enable;
  logic [6:0] irq_events;
  logic [6:0] irq_clear;
  logic       irq_enable_clk;

  assign irq_events = {overrange_event, slip_event, lock_lost, altitude_update, track_entered, detect_done, sweep_done};
  assign irq_clear = (write && request_address == ADDRESS_IRQ_STATUS) ? request_data[6:0] : 7'd0;

  // Interrupt re-arm
  logic       irq_status_write;
  logic [2:0] irq_hold_count;
  logic       irq_hold;

  assign irq_status_write = write && request_address == ADDRESS_IRQ_STATUS;
  assign irq_hold = irq_status_write || irq_hold_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_hold_count <= '0;
    end else if (irq_status_write) begin
      irq_hold_count <= 3'd7;
    end else if (irq_hold_count != 3'd0) begin
      irq_hold_count <= irq_hold_count - 3'd1;
    end
  end

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      alt_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      alt_irq <= !irq_hold && |(irq_status & irq_enable);
    end
  end

  ralt_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_IRQ_ENABLE) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= request_data[6:0];
    end
  end

  // ---------------------------------------------------------------- SWEEP

  logic       sweep_clk;
  logic [5:0] positions_written;

  assign positions_written = request_data[13:8];

  ralt_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_SWEEP) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      periods_minus_1 <= 4'd15;
      positions <= 6'(POSITIONS_MAX);
      start_bin <= '0;
    end else begin
      periods_minus_1 <= request_data[3:0];
      if (positions_written == 6'd0) begin
        positions <= 6'd1;
      end else if (positions_written > 6'(POSITIONS_MAX)) begin
        positions <= 6'(POSITIONS_MAX);
      end else begin
        positions <= positions_written;
      end
      start_bin <= request_data[25:16];
    end
  end

  // ---------------------------------------------------------------- PROCESS

  logic process_clk;

  ralt_clock_gate u_process_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_PROCESS) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (process_clk)
  );

  always_ff @(posedge process_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_shift <= 4'd8;
      dc_leak <= 4'd8;
    end else begin
      power_shift <= request_data[3:0];
      dc_leak <= request_data[11:8];
    end
  end

  // ---------------------------------------------------------------- DETECT

  logic detect_clk;

  ralt_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_DETECT) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_start <= 10'd896;
      noise_log2 <= 4'd7;
      thresh_factor <= 8'h40;
    end else begin
      noise_start <= request_data[9:0];
      noise_log2 <= (request_data[19:16] > 4'd10) ? 4'd10 : request_data[19:16];
      thresh_factor <= request_data[31:24];
    end
  end

  // ---------------------------------------------------------------- LOOP

  logic loop_clk;

  ralt_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_LOOP) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= 5'd19;
      ki_shift <= 5'd21;
      lock_blocks <= 8'd4;
    end else begin
      kp_shift <= request_data[4:0];
      ki_shift <= request_data[12:8];
      lock_blocks <= (request_data[23:16] == 8'd0) ? 8'd1 : request_data[23:16];
    end
  end

  // ---------------------------------------------------------------- gain settings

  logic gain_ctrl_clk;
  logic mag_low_clk;
  logic mag_high_clk;
  logic gain_ratio_clk;

  ralt_clock_gate u_gain_ctrl_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_GAIN_CTRL) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (gain_ctrl_clk)
  );

  always_ff @(posedge gain_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_manual <= 5'd16;
      ovr_limit <= 12'd20;
    end else begin
      gain_manual <= request_data[4:0];
      ovr_limit <= request_data[27:16];
    end
  end

  ralt_clock_gate u_mag_low_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_MAG_LOW) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (mag_low_clk)
  );

  always_ff @(posedge mag_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_low <= 24'h040000;
    end else begin
      mag_low <= request_data[23:0];
    end
  end

  ralt_clock_gate u_mag_high_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_MAG_HIGH) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (mag_high_clk)
  );

  always_ff @(posedge mag_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_high <= 24'h0c0000;
    end else begin
      mag_high <= request_data[23:0];
    end
  end

  ralt_clock_gate u_gain_ratio_gate (
    .clk         (clk),
    .enable      ((write && request_address == ADDRESS_GAIN_RATIO) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (gain_ratio_clk)
  );

  always_ff @(posedge gain_ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_up_ratio <= 12'h195;
      gain_down_ratio <= 12'h0a1;
    end else begin
      gain_up_ratio <= request_data[11:0];
      gain_down_ratio <= request_data[27:16];
    end
  end

  // ---------------------------------------------------------------- results

  logic        detect_finished;
  logic [7:0]  detect_seq;
  logic        detect_result_clk;
  logic [24:0] altitude_held;
  logic        altitude_clk;

  // DONE and the scanned buffer's SEQ
  ralt_clock_gate u_detect_result_gate (
    .clk         (clk),
    .enable      (detect_start || detect_done || reset_active),
    .test_enable (test_enable),
    .gated_clk   (detect_result_clk)
  );

  always_ff @(posedge detect_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_finished <= 1'b0;
      detect_seq <= '0;
    end else if (detect_start) begin
      detect_finished <= 1'b0;
      detect_seq <= seq;
    end else if (detect_done) begin
      detect_finished <= 1'b1;
    end
  end

  ralt_clock_gate u_altitude_gate (
    .clk         (clk),
    .enable      (altitude_update || reset_active),
    .test_enable (test_enable),
    .gated_clk   (altitude_clk)
  );

  always_ff @(posedge altitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      altitude_held <= '0;
    end else begin
      altitude_held <= altitude;
    end
  end

  // ---------------------------------------------------------------- profile port

  logic [9:0] profile_address;
  logic       profile_done;
  logic       profile_address_write;
  logic       profile_address_clk;

  assign readout_addr = profile_address;
  assign profile_done = readout_req && readout_ack;
  assign profile_address_write = write && request_address == ADDRESS_PROFILE_ADDR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_req <= 1'b0;
    end else begin
      if (profile_read) begin
        readout_req <= 1'b1;
      end
      if (profile_done) begin
        readout_req <= 1'b0;
      end
    end
  end

  ralt_clock_gate u_profile_address_gate (
    .clk         (clk),
    .enable      (profile_done || profile_address_write || reset_active),
    .test_enable (test_enable),
    .gated_clk   (profile_address_clk)
  );

  always_ff @(posedge profile_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_address <= '0;
    end else if (profile_done) begin
      profile_address <= profile_address + 10'd1;
    end else begin
      profile_address <= request_data[9:0];
    end
  end

  // ---------------------------------------------------------------- read

  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID:             read_value = {16'h5241, 8'(LAGS), 8'h02};
      ADDRESS_CTRL:           read_value = {26'd0, gain_auto, tx_enable, freeze, track_en, 2'd0};
      ADDRESS_STATUS:         read_value = {8'd0, seq, 3'd0, fifo_level, 2'd0, fifo_running, detect_busy, completed_buffer, alt_valid, mode};
      ADDRESS_IRQ_STATUS:     read_value = {25'd0, irq_status};
      ADDRESS_IRQ_ENABLE:     read_value = {25'd0, irq_enable};
      ADDRESS_SWEEP:          read_value = {6'd0, start_bin, 2'd0, positions, 4'd0, periods_minus_1};
      ADDRESS_PROCESS:        read_value = {20'd0, dc_leak, 4'd0, power_shift};
      ADDRESS_DETECT:         read_value = {thresh_factor, 4'd0, noise_log2, 6'd0, noise_start};
      ADDRESS_LOOP:           read_value = {8'd0, lock_blocks, 3'd0, ki_shift, 3'd0, kp_shift};
      ADDRESS_GAIN_CTRL:      read_value = {4'd0, ovr_limit, 11'd0, gain_manual};
      ADDRESS_MAG_LOW:        read_value = {8'd0, mag_low};
      ADDRESS_MAG_HIGH:       read_value = {8'd0, mag_high};
      ADDRESS_GAIN_RATIO:     read_value = {4'd0, gain_down_ratio, 4'd0, gain_up_ratio};
      ADDRESS_DET_RESULT:     read_value = {detect_seq, 5'd0, detect_finished, detect_noise_invalid, detect_found, 6'd0, detect_bin};
      ADDRESS_DET_FLOOR:      read_value = detect_floor;
      ADDRESS_DET_THRESHOLD:  read_value = detect_threshold;
      ADDRESS_DET_PEAK:       read_value = detect_peak;
      ADDRESS_ALTITUDE:       read_value = {7'd0, altitude_held};
      ADDRESS_NCO_RATE:       read_value = {8'd0, nco_rate};
      ADDRESS_LOCK_SUM:       read_value = lock_sum;
      ADDRESS_LOCK_STATUS:    read_value = {5'd0, overranges, lock_low_count, 3'd0, gain_value};
      ADDRESS_FIFO_SLIPS:     read_value = {slip_overflow, 8'h00, slip_dropped, slip_inserted};
      ADDRESS_LOCK_THRESHOLD: read_value = lock_threshold;
      ADDRESS_PROFILE_ADDR:   read_value = {22'd0, profile_address};
      ADDRESS_PROFILE_RANGE:  read_value = {5'd0, completed_hi, 5'd0, completed_lo};
      default:                read_value = 32'd0;
    endcase
  end

  // Every request is answered, writes too, so the acknowledge toggle follows
  // the request toggle
  assign response = (request && !profile_read) || (readout_req && readout_ack);
  assign response_data = readout_req ? readout_data : read_value;

endmodule
