// freesia-ralt core: units, resets and test-mode synchronizers

module ralt_core #(
  parameter int LAGS = 24
) (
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

  localparam int LAG_BITS = $clog2(LAGS);

  // ---------------------------------------------------------------- test mode and resets

  logic test_enable;
  logic test_mode_sync;
  logic core_rst_n;
  logic adc_rst_n;
  logic adc_reset_clk;
  logic capture_hold;

  // These two synchronizers stay off the scan chains
  ralt_sync #(.WIDTH(1)) u_sync_scan_en (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (test_enable)
  );

  ralt_sync #(.WIDTH(1)) u_sync_test_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  ralt_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .test_mode  (test_mode_sync),
    .sync_rst_n (core_rst_n)
  );

  ralt_clock_mux u_adc_reset_clock_mux (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode_sync),
    .muxed_clk (adc_reset_clk)
  );

  // A capture restart holds the capture domain in reset
  ralt_reset_sync u_reset_sync_adc (
    .clk        (adc_reset_clk),
    .rst_n      (rst_n),
    .clear      (capture_hold),
    .test_mode  (test_mode_sync),
    .sync_rst_n (adc_rst_n)
  );

  // Scan outputs. The chain ends are tied low here, and the scan insertion
  // connects each to the last flop of its chain.
  ralt_scan_out u_scan_out_0 (
    .test_mode (test_mode_sync),
    .chain_end (1'b0),
    .scan_out  (scan_out[0])
  );

  ralt_scan_out u_scan_out_1 (
    .test_mode (test_mode_sync),
    .chain_end (1'b0),
    .scan_out  (scan_out[1])
  );

  // ---------------------------------------------------------------- nets

  logic [11:0]             frame;

  // capture and FIFO
  logic [20:0]             capture_word;
  logic                    capture_valid;
  logic                    capture_restart;
  logic                    fifo_slot;
  logic                    fifo_real;
  logic [9:0]              fifo_i;
  logic [9:0]              fifo_q;
  logic                    fifo_ovr;
  logic [4:0]              fifo_level;
  logic                    fifo_running;
  logic [7:0]              slip_inserted;
  logic [7:0]              slip_dropped;
  logic [7:0]              slip_overflow;
  logic                    slip_event;

  // offset
  logic                    meas_valid;
  logic                    meas_real;
  logic [10:0]             meas_i;
  logic [10:0]             meas_q;
  logic                    meas_ovr;

  // replica and bank
  logic                    move_en;
  logic [10:0]             move_delay;
  logic [10:0]             rep_half_index;
  logic [23:0]             rep_phase;
  logic [LAGS-1:0]         taps;
  logic                    tracking_enable;
  logic                    chain_valid;
  logic [21:0]             chain_i;
  logic [21:0]             chain_q;
  logic [2:0]              track_valid;
  logic [2:0][21:0]        track_i;
  logic [2:0][21:0]        track_q;

  // power and profile
  logic                    power_valid;
  logic [1:0]              power_kind;
  logic [LAG_BITS-1:0]     power_lag;
  logic [31:0]             power;
  logic                    close_valid;
  logic                    close_first;
  logic                    close_last;
  logic [10:0]             close_base;
  logic                    close_buffer;
  logic [3:0]              close_shift;
  logic                    record_written;
  logic                    swap;
  logic [10:0]             swap_lo;
  logic [10:0]             swap_hi;
  logic                    sweep_abort;
  logic                    completed_buffer;
  logic [10:0]             completed_lo;
  logic [10:0]             completed_hi;
  logic                    readout_req;
  logic [9:0]              readout_addr;
  logic                    readout_ack;
  logic [31:0]             readout_data;

  // detector
  logic                    detect_start;
  logic                    scan_request;
  logic [9:0]              scan_bin;
  logic                    scan_ready;
  logic                    scan_valid;
  logic [31:0]             scan_data;
  logic                    detect_busy;
  logic                    detect_done;
  logic                    detect_found;
  logic                    detect_noise_invalid;
  logic [9:0]              detect_bin;
  logic [31:0]             detect_floor;
  logic [31:0]             detect_threshold;
  logic [31:0]             detect_peak;

  // track loop
  logic                    loop_enable;
  logic                    loop_clear;
  logic                    altitude_enable;
  logic [23:0]             nco_rate;
  logic [23:0]             nco_rate_next;
  logic                    prompt_valid;
  logic [31:0]             prompt_power;
  logic [24:0]             altitude;
  logic                    altitude_update;

  // gain
  logic                    gain_boundary;
  logic                    gain_up;
  logic                    gain_down;
  logic [4:0]              gain_value;
  logic [10:0]             overranges;
  logic                    overrange_event;

  // sequencer status
  logic [1:0]              mode;
  logic                    alt_valid;
  logic [7:0]              seq;
  logic [31:0]             lock_sum;
  logic [7:0]              lock_low_count;
  logic [31:0]             lock_threshold;
  logic                    sweep_done;
  logic                    track_entered;
  logic                    lock_lost;

  // SPI requests
  logic                    request;
  logic                    request_read;
  logic [6:0]              request_address;
  logic [31:0]             request_data;
  logic                    response;
  logic [31:0]             response_data;

  // registers
  logic                    start_request;
  logic                    abort_request;
  logic                    track_en;
  logic                    freeze;
  logic                    tx_enable;
  logic                    gain_auto;
  logic [3:0]              periods_minus_1;
  logic [5:0]              positions;
  logic [9:0]              start_bin;
  logic [3:0]              power_shift;
  logic [3:0]              dc_leak;
  logic [9:0]              noise_start;
  logic [3:0]              noise_log2;
  logic [7:0]              thresh_factor;
  logic [4:0]              kp_shift;
  logic [4:0]              ki_shift;
  logic [7:0]              lock_blocks;
  logic [4:0]              gain_manual;
  logic [11:0]             ovr_limit;
  logic [23:0]             mag_low;
  logic [23:0]             mag_high;
  logic [11:0]             gain_up_ratio;
  logic [11:0]             gain_down_ratio;

  // ---------------------------------------------------------------- sample path

  ralt_capture u_capture (
    .adc_clk    (adc_clk),
    .clk        (clk),
    .test_mode  (test_mode_sync),
    .rst_n      (adc_rst_n),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .adc_ovr    (adc_ovr),
    .word       (capture_word),
    .word_valid (capture_valid)
  );

  ralt_sample_fifo u_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode_sync),
    .odd_cycle       (frame[0]),
    .capture_restart (capture_restart),
    .capture_hold    (capture_hold),
    .adc_clk         (adc_clk),
    .adc_rst_n       (adc_rst_n),
    .word            (capture_word),
    .word_valid      (capture_valid),
    .fifo_slot       (fifo_slot),
    .fifo_real       (fifo_real),
    .fifo_i          (fifo_i),
    .fifo_q          (fifo_q),
    .fifo_ovr        (fifo_ovr),
    .fifo_level      (fifo_level),
    .fifo_running    (fifo_running),
    .slip_inserted   (slip_inserted),
    .slip_dropped    (slip_dropped),
    .slip_overflow   (slip_overflow),
    .slip_event      (slip_event)
  );

  ralt_offset u_offset (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .frame       (frame),
    .dc_leak     (dc_leak),
    .fifo_slot   (fifo_slot),
    .fifo_real   (fifo_real),
    .fifo_i      (fifo_i),
    .fifo_q      (fifo_q),
    .fifo_ovr    (fifo_ovr),
    .meas_valid  (meas_valid),
    .meas_real   (meas_real),
    .meas_i      (meas_i),
    .meas_q      (meas_q),
    .meas_ovr    (meas_ovr)
  );

  // ---------------------------------------------------------------- replica and correlators

  ralt_replica #(.LAGS(LAGS)) u_replica (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .frame          (frame),
    .nco_rate_next  (nco_rate_next),
    .loop_clear     (loop_clear),
    .move_en        (move_en),
    .move_delay     (move_delay),
    .rep_half_index (rep_half_index),
    .rep_phase      (rep_phase),
    .taps           (taps)
  );

  ralt_corr_bank #(.LAGS(LAGS)) u_bank (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .frame           (frame),
    .tracking_enable (tracking_enable),
    .taps            (taps),
    .meas_i          (meas_i),
    .meas_q          (meas_q),
    .chain_valid     (chain_valid),
    .chain_i         (chain_i),
    .chain_q         (chain_q),
    .track_valid     (track_valid),
    .track_i         (track_i),
    .track_q         (track_q)
  );

  ralt_square #(.LAGS(LAGS)) u_square (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .frame       (frame),
    .close_shift (close_shift),
    .chain_valid (chain_valid),
    .chain_i     (chain_i),
    .chain_q     (chain_q),
    .track_valid (track_valid),
    .track_i     (track_i),
    .track_q     (track_q),
    .power_valid (power_valid),
    .power_kind  (power_kind),
    .power_lag   (power_lag),
    .power       (power)
  );

  // ---------------------------------------------------------------- profile, detector, track loop

  ralt_profile #(.LAGS(LAGS)) u_profile (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .frame            (frame),
    .close_valid      (close_valid),
    .close_first      (close_first),
    .close_last       (close_last),
    .close_base       (close_base),
    .close_buffer     (close_buffer),
    .abort            (sweep_abort),
    .record_written   (record_written),
    .swap             (swap),
    .swap_lo          (swap_lo),
    .swap_hi          (swap_hi),
    .completed_buffer (completed_buffer),
    .completed_lo     (completed_lo),
    .completed_hi     (completed_hi),
    .power_valid      (power_valid),
    .power_kind       (power_kind),
    .power_lag        (power_lag),
    .power            (power),
    .readout_req      (readout_req),
    .readout_addr     (readout_addr),
    .readout_ack      (readout_ack),
    .readout_data     (readout_data),
    .scan_request     (scan_request),
    .scan_bin         (scan_bin),
    .scan_ready       (scan_ready),
    .scan_valid       (scan_valid),
    .scan_data        (scan_data)
  );

  ralt_detector u_detector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .detect_start         (detect_start),
    .noise_start          (noise_start),
    .noise_log2           (noise_log2),
    .thresh_factor        (thresh_factor),
    .completed_lo         (completed_lo),
    .completed_hi         (completed_hi),
    .scan_request         (scan_request),
    .scan_bin             (scan_bin),
    .scan_ready           (scan_ready),
    .scan_valid           (scan_valid),
    .scan_data            (scan_data),
    .detect_busy          (detect_busy),
    .detect_done          (detect_done),
    .detect_found         (detect_found),
    .detect_noise_invalid (detect_noise_invalid),
    .detect_bin           (detect_bin),
    .detect_floor         (detect_floor),
    .detect_threshold     (detect_threshold),
    .detect_peak          (detect_peak)
  );

  ralt_track #(.LAGS(LAGS)) u_track (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .frame           (frame),
    .power_valid     (power_valid),
    .power_kind      (power_kind),
    .power           (power),
    .loop_enable     (loop_enable),
    .loop_clear      (loop_clear),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .altitude_enable (altitude_enable),
    .rep_half_index  (rep_half_index),
    .rep_phase       (rep_phase),
    .nco_rate        (nco_rate),
    .nco_rate_next   (nco_rate_next),
    .prompt_valid    (prompt_valid),
    .prompt_power    (prompt_power),
    .altitude        (altitude),
    .altitude_update (altitude_update)
  );

  // ---------------------------------------------------------------- control

  ralt_sequencer #(.LAGS(LAGS)) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .frame            (frame),
    .start_request    (start_request),
    .abort_request    (abort_request),
    .track_en         (track_en),
    .freeze           (freeze),
    .periods_minus_1  (periods_minus_1),
    .positions        (positions),
    .start_bin        (start_bin),
    .power_shift      (power_shift),
    .lock_blocks      (lock_blocks),
    .gain_up_ratio    (gain_up_ratio),
    .gain_down_ratio  (gain_down_ratio),
    .move_en          (move_en),
    .move_delay       (move_delay),
    .loop_enable      (loop_enable),
    .loop_clear       (loop_clear),
    .tracking_enable  (tracking_enable),
    .altitude_enable  (altitude_enable),
    .close_valid      (close_valid),
    .close_first      (close_first),
    .close_last       (close_last),
    .close_base       (close_base),
    .close_buffer     (close_buffer),
    .close_shift      (close_shift),
    .record_written   (record_written),
    .swap             (swap),
    .swap_lo          (swap_lo),
    .swap_hi          (swap_hi),
    .sweep_abort      (sweep_abort),
    .detect_start     (detect_start),
    .detect_done      (detect_done),
    .detect_found     (detect_found),
    .detect_bin       (detect_bin),
    .detect_threshold (detect_threshold),
    .prompt_valid     (prompt_valid),
    .prompt_power     (prompt_power),
    .gain_boundary    (gain_boundary),
    .gain_up          (gain_up),
    .gain_down        (gain_down),
    .mode             (mode),
    .alt_valid        (alt_valid),
    .seq              (seq),
    .lock_sum         (lock_sum),
    .lock_low_count   (lock_low_count),
    .lock_threshold   (lock_threshold),
    .sweep_done       (sweep_done),
    .track_entered    (track_entered),
    .lock_lost        (lock_lost)
  );

  ralt_gain u_gain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .frame         (frame),
    .meas_valid    (meas_valid),
    .meas_i        (meas_i),
    .meas_q        (meas_q),
    .meas_ovr      (meas_ovr),
    .gain_auto     (gain_auto),
    .gain_manual   (gain_manual),
    .ovr_limit     (ovr_limit),
    .mag_low       (mag_low),
    .mag_high      (mag_high),
    .gain_boundary (gain_boundary),
    .gain_value    (gain_value),
    .gain_up       (gain_up),
    .gain_down     (gain_down),
    .overranges      (overranges),
    .overrange_event (overrange_event)
  );

  ralt_code_tx u_code_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .frame       (frame),
    .tx_enable   (tx_enable),
    .gain_value  (gain_value),
    .code_clk    (code_clk),
    .code_out    (code_out),
    .tr_gate     (tr_gate),
    .gain        (gain),
    .gain_stb    (gain_stb)
  );

  // ---------------------------------------------------------------- host interface

  ralt_spi u_spi (
    .rst_n           (rst_n),
    .test_mode       (test_mode_sync),
    .test_enable     (test_enable),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .request_read    (request_read),
    .request_address (request_address),
    .request_data    (request_data),
    .response        (response),
    .response_data   (response_data)
  );

  // STATUS.COMPLETED and PROFILE_RANGE come from the sequencer, which changes
  // them with SEQ. The profile's copies follow a cycle later, and a readout
  // starts a cycle after its request, so PROFILE_DATA changes in the same
  // request cycle as the status fields.
  ralt_regs #(.LAGS(LAGS)) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .request              (request),
    .request_read         (request_read),
    .request_address      (request_address),
    .request_data         (request_data),
    .response             (response),
    .response_data        (response_data),
    .start_request        (start_request),
    .abort_request        (abort_request),
    .capture_restart      (capture_restart),
    .track_en             (track_en),
    .freeze               (freeze),
    .tx_enable            (tx_enable),
    .gain_auto            (gain_auto),
    .periods_minus_1      (periods_minus_1),
    .positions            (positions),
    .start_bin            (start_bin),
    .power_shift          (power_shift),
    .dc_leak              (dc_leak),
    .noise_start          (noise_start),
    .noise_log2           (noise_log2),
    .thresh_factor        (thresh_factor),
    .kp_shift             (kp_shift),
    .ki_shift             (ki_shift),
    .lock_blocks          (lock_blocks),
    .gain_manual          (gain_manual),
    .ovr_limit            (ovr_limit),
    .mag_low              (mag_low),
    .mag_high             (mag_high),
    .gain_up_ratio        (gain_up_ratio),
    .gain_down_ratio      (gain_down_ratio),
    .mode                 (mode),
    .alt_valid            (alt_valid),
    .completed_buffer     (!close_buffer),
    .detect_busy          (detect_busy),
    .fifo_running         (fifo_running),
    .fifo_level           (fifo_level),
    .seq                  (seq),
    .detect_start         (detect_start),
    .detect_done          (detect_done),
    .detect_found         (detect_found),
    .detect_noise_invalid (detect_noise_invalid),
    .detect_bin           (detect_bin),
    .detect_floor         (detect_floor),
    .detect_threshold     (detect_threshold),
    .detect_peak          (detect_peak),
    .altitude             (altitude),
    .altitude_update      (altitude_update),
    .nco_rate             (nco_rate),
    .lock_sum             (lock_sum),
    .lock_low_count       (lock_low_count),
    .lock_threshold       (lock_threshold),
    .gain_value           (gain_value),
    .overranges           (overranges),
    .slip_inserted        (slip_inserted),
    .slip_dropped         (slip_dropped),
    .slip_overflow        (slip_overflow),
    .completed_lo         (swap_lo),
    .completed_hi         (swap_hi),
    .sweep_done           (sweep_done),
    .track_entered        (track_entered),
    .lock_lost            (lock_lost),
    .slip_event           (slip_event),
    .overrange_event      (overrange_event),
    .alt_irq              (alt_irq),
    .readout_req          (readout_req),
    .readout_addr         (readout_addr),
    .readout_ack          (readout_ack),
    .readout_data         (readout_data)
  );

endmodule
