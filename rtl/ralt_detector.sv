// Detector: noise floor, threshold and earliest crossing

// The detector sums the noise window of the completed buffer, forms the
// threshold from the floor with an eight-step shift-and-add multiply and then
// scans the written range upward for the first bin above it. Reads go out one a
// cycle through the profile's readout port and come back in order, so both
// passes take about 2,100 cycles at most. The 42-bit sum is kept in two halves,
// the upper one taking the lower one's carry a cycle later.

module ralt_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        detect_start,
  input  logic [9:0]  noise_start,
  input  logic [3:0]  noise_log2,
  input  logic [7:0]  thresh_factor,
  input  logic [10:0] completed_lo,
  input  logic [10:0] completed_hi,

  output logic        scan_request,
  output logic [9:0]  scan_bin,
  input  logic        scan_ready,
  input  logic        scan_valid,
  input  logic [31:0] scan_data,

  output logic        detect_busy,
  output logic        detect_done,
  output logic        detect_found,
  output logic        detect_noise_invalid,
  output logic [9:0]  detect_bin,
  output logic [31:0] detect_floor,
  output logic [31:0] detect_threshold,
  output logic [31:0] detect_peak
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    NOISE,
    NOISE_END,
    FLOOR,
    MULTIPLY,
    MULTIPLY_END,
    THRESHOLD,
    SCAN,
    FINISH
  } state_t;

  state_t      state;
  logic        detector_clk;

  logic [10:0] range_lo;
  logic [10:0] range_hi;
  logic [9:0]  window_start;
  logic [3:0]  window_log2;
  logic [7:0]  factor;
  logic [11:0] window_end;
  logic        window_inside;
  logic [39:0] multiplicand;

  logic [10:0] issue_bin;
  logic [10:0] issue_left;
  logic [10:0] return_bin;
  logic [10:0] return_left;
  logic [2:0]  outstanding;
  logic [2:0]  multiply_step;
  logic        issue;
  logic        searching;

  logic        noise_phase;
  logic        multiply_phase;
  logic        noise_add;
  logic        multiply_add;
  logic [39:0] addend;
  logic [24:0] low_sum;
  logic [23:0] total_low;
  logic [17:0] total_high;
  logic [15:0] pending_high;
  logic        pending_carry;
  logic [41:0] total;

  logic        compare_valid;
  logic        compare_above;
  logic [9:0]  compare_bin;
  logic [31:0] compare_data;

  assign window_end = {2'd0, noise_start} + (12'd1 << noise_log2);
  assign searching = (state == NOISE) || ((state == SCAN) && !detect_found);
  assign scan_request = searching && (issue_left != 11'd0);
  assign scan_bin = issue_bin[9:0];
  assign issue = scan_request && scan_ready;
  assign detect_busy = (state != IDLE);

  ralt_clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (detect_start || (state != IDLE)),
    .test_enable (test_enable),
    .gated_clk   (detector_clk)
  );

  // two-stage accumulator, adding zero when idle
  // The noise and multiply phases have flags of their own beside the state, so
  // the operand select of the adder comes straight from a flop.
  assign noise_add = noise_phase && scan_valid;
  assign multiply_add = multiply_phase && factor[0];
  assign addend = ({40{noise_add}} & {8'd0, scan_data}) | ({40{multiply_add}} & multiplicand);

  assign low_sum = {1'b0, total_low} + {1'b0, addend[23:0]};
  assign total = {total_high, total_low};

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_low <= '0;
      total_high <= '0;
      pending_high <= '0;
      pending_carry <= 1'b0;
    end else if ((state == CHECK) || (state == FLOOR)) begin
      total_low <= '0;
      total_high <= '0;
      pending_high <= '0;
      pending_carry <= 1'b0;
    end else begin
      total_low <= low_sum[23:0];
      pending_high <= addend[39:24];
      pending_carry <= low_sum[24];
      total_high <= total_high + {2'd0, pending_high} + {17'd0, pending_carry};
    end
  end

  // comparison with the threshold, one cycle behind the read data
  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_above <= 1'b0;
      compare_bin <= '0;
      compare_data <= '0;
    end else begin
      compare_valid <= (state == SCAN) && scan_valid && !detect_found;
      compare_above <= scan_data > detect_threshold;
      compare_bin <= return_bin[9:0];
      compare_data <= scan_data;
    end
  end

  // sequence
  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      range_lo <= '0;
      range_hi <= '0;
      window_start <= '0;
      window_log2 <= '0;
      factor <= '0;
      noise_phase <= 1'b0;
      multiply_phase <= 1'b0;
      window_inside <= 1'b0;
      multiplicand <= '0;
      issue_bin <= '0;
      issue_left <= '0;
      return_bin <= '0;
      return_left <= '0;
      outstanding <= '0;
      multiply_step <= '0;
      detect_found <= 1'b0;
      detect_noise_invalid <= 1'b0;
      detect_bin <= '0;
      detect_floor <= '0;
      detect_threshold <= '0;
      detect_peak <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, scan_valid && (state != IDLE)};
      if (issue) begin
        issue_bin <= issue_bin + 11'd1;
        issue_left <= issue_left - 11'd1;
      end

      case (state)
        IDLE: begin
          if (detect_start) begin
            state <= CHECK;
            range_lo <= completed_lo;
            range_hi <= completed_hi;
            window_start <= noise_start;
            window_log2 <= noise_log2;
            factor <= thresh_factor;
            window_inside <= ({1'b0, noise_start} >= completed_lo) && (window_end <= {1'b0, completed_hi});
            outstanding <= '0;
            detect_found <= 1'b0;
            detect_noise_invalid <= 1'b0;
            detect_bin <= '0;
            detect_floor <= '0;
            detect_threshold <= '0;
            detect_peak <= '0;
          end
        end

        // noise window inside the written range
        CHECK: begin
          if (!window_inside) begin
            detect_noise_invalid <= 1'b1;
            state <= FINISH;
          end else begin
            issue_bin <= {1'b0, window_start};
            issue_left <= 11'd1 << window_log2;
            return_left <= 11'd1 << window_log2;
            noise_phase <= 1'b1;
            state <= NOISE;
          end
        end

        NOISE: begin
          if (scan_valid) begin
            return_left <= return_left - 11'd1;
            if (return_left == 11'd1) begin
              noise_phase <= 1'b0;
              state <= NOISE_END;
            end
          end
        end

        // the last carry reaches the upper half
        NOISE_END: begin
          state <= FLOOR;
        end

        FLOOR: begin
          detect_floor <= 32'(total >> window_log2);
          multiplicand <= {8'd0, 32'(total >> window_log2)};
          multiply_step <= '0;
          multiply_phase <= 1'b1;
          state <= MULTIPLY;
        end

        // floor times factor, one factor bit a cycle from the least significant
        MULTIPLY: begin
          multiplicand <= {multiplicand[38:0], 1'b0};
          factor <= {1'b0, factor[7:1]};
          multiply_step <= multiply_step + 3'd1;
          if (multiply_step == 3'd7) begin
            multiply_phase <= 1'b0;
            state <= MULTIPLY_END;
          end
        end

        MULTIPLY_END: begin
          state <= THRESHOLD;
        end

        THRESHOLD: begin
          detect_threshold <= (total[41:36] != 6'd0) ? 32'hFFFF_FFFF : total[35:4];
          issue_bin <= range_lo;
          issue_left <= range_hi - range_lo;
          return_bin <= range_lo;
          state <= SCAN;
        end

        // Reads issued past the crossing still come back and are dropped.
        SCAN: begin
          if (scan_valid) begin
            return_bin <= return_bin + 11'd1;
          end
          if (compare_valid && compare_above && !detect_found) begin
            detect_found <= 1'b1;
            detect_bin <= compare_bin;
            detect_peak <= compare_data;
          end
          if (((issue_left == 11'd0) || detect_found) && (outstanding == 3'd0) && !compare_valid) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // done pulse on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_done <= 1'b0;
    end else begin
      detect_done <= (state == FINISH);
    end
  end

endmodule
