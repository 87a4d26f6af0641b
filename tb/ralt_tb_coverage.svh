// Functional coverage from the pins and the SPI frames on them
// Bins and crosses follow "Creating High Fidelity Cross Coverage Models",
// sections Tracking Transfer Sizes (value ranges, with edge values in bins of
// their own), Tracking ALU Input Register Pairs (full matrices) and CPU
// Coverage (a cross that lists only the legal combinations). Counters stand in
// for covergroups.

  // Bin labels
  localparam int COVERAGE_PERIOD_BINS   = 5;
  localparam int COVERAGE_POSITION_BINS = 5;
  localparam int COVERAGE_RESET_KINDS   = 4;
  localparam int COVERAGE_LEVEL_BINS    = 6;
  localparam int COVERAGE_COMMANDS      = 4;
  localparam int COVERAGE_CLASSES       = 7;
  localparam int COVERAGE_OUTCOMES      = 5;
  localparam int COVERAGE_BUFFERS       = 2;
  localparam int COVERAGE_CHANGES       = 11;

  localparam int KIND_RST_N           = 0;
  localparam int KIND_CAPTURE_RESTART = 1;
  localparam int KIND_ABORT           = 2;
  localparam int KIND_CHIP_SELECT     = 3;

  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_READ  = 1;
  localparam int COMMAND_BURST = 2;
  localparam int COMMAND_CUT   = 3;

  localparam int OUTCOME_NOISE_INVALID = 0;
  localparam int OUTCOME_NOT_FOUND     = 1;
  localparam int OUTCOME_FIRST_BIN     = 2;
  localparam int OUTCOME_INSIDE        = 3;
  localparam int OUTCOME_LAST_BIN      = 4;

  // Hit counters
  int coverage_sweeps  [COVERAGE_PERIOD_BINS][COVERAGE_POSITION_BINS];
  int coverage_resets  [COVERAGE_RESET_KINDS][COVERAGE_LEVEL_BINS];
  int coverage_access  [COVERAGE_COMMANDS][COVERAGE_CLASSES];
  int coverage_detect  [COVERAGE_OUTCOMES][COVERAGE_BUFFERS];
  int coverage_changes [COVERAGE_CHANGES];
  int coverage_resets_unsampled;
  int coverage_changes_other [4][4][4];
  int coverage_frames_short;

  // Mode changes: from, to, and whether ABORT or rst_n caused a change to idle
  int coverage_change_from  [COVERAGE_CHANGES] = '{0, 1, 2, 1, 3, 1, 2, 3, 1, 2, 3};
  int coverage_change_to    [COVERAGE_CHANGES] = '{1, 2, 1, 3, 1, 0, 0, 0, 0, 0, 0};
  int coverage_change_cause [COVERAGE_CHANGES] = '{0, 0, 0, 0, 0, 1, 1, 1, 2, 2, 2};

  // Frame decoder state
  bit          coverage_in_frame;
  bit          coverage_frame_reset;
  int          coverage_edges;
  logic [39:0] coverage_mosi;
  logic [31:0] coverage_miso;
  logic [7:0]  coverage_command;
  int          coverage_words;

  // What the host has seen
  int          coverage_mode = -1;
  int          coverage_sequence = -1;
  int          coverage_level = -1;
  realtime     coverage_level_time;
  int          coverage_lags = 32;
  logic [31:0] coverage_sweep_written = 32'h0000_200F;
  logic [31:0] coverage_sweep_running = 32'h0000_200F;
  int          coverage_range_low = 0;
  int          coverage_range_high = 0;
  int          coverage_range_sequence = -1;
  int          coverage_detect_sequence = -1;
  bit          coverage_abort_seen;
  bit          coverage_reset_seen;

  // Start state, set here because gate-level runs randomise the rest
  initial begin
    foreach (coverage_sweeps[row, column])
      coverage_sweeps[row][column] = 0;
    foreach (coverage_resets[row, column])
      coverage_resets[row][column] = 0;
    foreach (coverage_access[row, column])
      coverage_access[row][column] = 0;
    foreach (coverage_detect[row, column])
      coverage_detect[row][column] = 0;
    foreach (coverage_changes[change])
      coverage_changes[change] = 0;
    foreach (coverage_changes_other[from, to, cause])
      coverage_changes_other[from][to][cause] = 0;
    coverage_resets_unsampled = 0;
    coverage_frames_short = 0;
    coverage_in_frame = 1'b0;
    coverage_frame_reset = 1'b0;
    coverage_abort_seen = 1'b0;
    coverage_reset_seen = 1'b0;
    coverage_edges = 0;
    coverage_words = 0;
    coverage_command = '0;
  end

  function automatic int coverage_period_bin(input int periods);
    if (periods <= 2)
      return periods - 1;
    if (periods <= 8)
      return 2;
    if (periods <= 15)
      return 3;
    return 4;
  endfunction

  function automatic int coverage_position_bin(input int positions);
    int maximum;
    maximum = (1024 + coverage_lags - 1) / coverage_lags;
    if (positions <= 2)
      return positions - 1;
    if (positions <= 8)
      return 2;
    if (positions < maximum)
      return 3;
    return 4;
  endfunction

  function automatic int coverage_level_bin(input int level);
    if (level == 0)
      return 0;
    if (level <= 2)
      return 1;
    if (level <= 5)
      return level - 1;
    return 5;
  endfunction

  function automatic int coverage_class(input logic [6:0] address);
    case (address)
      7'h00: return 0;
      7'h01: return 1;
      7'h02, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18, 7'h19, 7'h1E:
        return 2;
      7'h03: return 3;
      7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h1C:
        return 4;
      7'h1D: return 5;
      default: return 6;
    endcase
  endfunction

  // Samples
  task automatic coverage_reset_event(input int kind);
    if (coverage_level >= 0 && $realtime - coverage_level_time < 20000.0)
      coverage_resets[kind][coverage_level_bin(coverage_level)]++;
    else
      coverage_resets_unsampled++;
  endtask

  task automatic coverage_mode_change(input int mode);
    int cause;
    bit matched;
    if (coverage_mode >= 0 && mode != coverage_mode) begin
      cause = 0;
      if (mode == 0)
        cause = coverage_reset_seen ? 2 : coverage_abort_seen ? 1 : 3;
      matched = 1'b0;
      for (int change = 0; change < COVERAGE_CHANGES; change++)
        if (coverage_change_from[change] == coverage_mode && coverage_change_to[change] == mode
            && coverage_change_cause[change] == cause) begin
          coverage_changes[change]++;
          matched = 1'b1;
        end
      if (!matched)
        coverage_changes_other[coverage_mode][mode][cause]++;
    end
    coverage_mode = mode;
    coverage_abort_seen = 1'b0;
    coverage_reset_seen = 1'b0;
  endtask

  // A sweep is counted when SEQ moves in search, as STATUS or DET_RESULT
  // shows it, with the SWEEP value that was in force at its start; the next
  // sweep takes the value written since.
  task automatic coverage_sequence_seen(input logic [7:0] sequence_number);
    int completed;
    if (coverage_sequence >= 0 && sequence_number != coverage_sequence
        && (coverage_mode == 1 || coverage_mode == 3)) begin
      completed = (sequence_number - coverage_sequence + 256) % 256;
      coverage_sweeps[coverage_period_bin(coverage_sweep_running[3:0] + 1)]
                     [coverage_position_bin(coverage_sweep_running[13:8])] += completed;
      coverage_sweep_running = coverage_sweep_written;
    end
    coverage_sequence = sequence_number;
  endtask

  task automatic coverage_status(input logic [31:0] value);
    coverage_sequence_seen(value[23:16]);
    coverage_level = value[12:8];
    coverage_level_time = $realtime;
    coverage_mode_change(value[1:0]);
  endtask

  // The range of the scanned buffer comes from a PROFILE_RANGE read of the
  // same SEQ, else from the SWEEP value of the sweep that filled it.
  task automatic coverage_detector(input logic [31:0] value);
    int low;
    int high;
    int outcome;
    if (!value[18] || value[31:24] == coverage_detect_sequence)
      return;
    coverage_sequence_seen(value[31:24]);
    coverage_detect_sequence = value[31:24];
    if (coverage_range_sequence == value[31:24]) begin
      low = coverage_range_low;
      high = coverage_range_high;
    end else begin
      low = coverage_sweep_running[25:16];
      high = low + coverage_sweep_running[13:8] * coverage_lags;
      if (high > 1024)
        high = 1024;
    end
    if (value[17])
      outcome = OUTCOME_NOISE_INVALID;
    else if (!value[16])
      outcome = OUTCOME_NOT_FOUND;
    else if (value[9:0] == low)
      outcome = OUTCOME_FIRST_BIN;
    else if (value[9:0] == high - 1)
      outcome = OUTCOME_LAST_BIN;
    else
      outcome = OUTCOME_INSIDE;
    coverage_detect[outcome][value[24] ? 0 : 1]++;
  endtask

  task automatic coverage_read_word(input logic [6:0] address, input logic [31:0] value);
    case (address)
      7'h00:
        if (value[15:8] >= 24 && value[15:8] <= 40)
          coverage_lags = value[15:8];
      7'h02: coverage_status(value);
      7'h05: coverage_sweep_written = value;
      7'h10: coverage_detector(value);
      7'h1E: begin
        coverage_range_low = value[10:0];
        coverage_range_high = value[26:16];
        coverage_range_sequence = coverage_sequence;
      end
      default: ;
    endcase
  endtask

  task automatic coverage_write_word(input logic [6:0] address, input logic [31:0] value);
    if (address == 7'h05)
      coverage_sweep_written = value;
    if (address == 7'h01) begin
      if (value[0] && (coverage_mode <= 0 || coverage_abort_seen))
        coverage_sweep_running = coverage_sweep_written;
      if (value[1]) begin
        coverage_abort_seen = 1'b1;
        coverage_reset_event(KIND_ABORT);
      end
      if (value[6])
        coverage_reset_event(KIND_CAPTURE_RESTART);
    end
  endtask

  // Frame decoder
  always @(negedge spi_cs_n) begin
    coverage_in_frame = 1'b1;
    coverage_frame_reset = (rst_n !== 1'b1);
    coverage_edges = 0;
    coverage_words = 0;
    coverage_mosi = '0;
    coverage_miso = '0;
    coverage_command = '0;
  end

  always @(posedge spi_sclk) begin
    if (coverage_in_frame && spi_cs_n === 1'b0) begin
      coverage_edges++;
      coverage_mosi = {coverage_mosi[38:0], spi_mosi};
      if (coverage_edges == 8)
        coverage_command = coverage_mosi[7:0];
      if (!coverage_frame_reset && coverage_edges == 40 && !coverage_command[7])
        coverage_write_word(coverage_command[6:0], coverage_mosi[31:0]);
      if (coverage_command[7] && coverage_edges >= 17) begin
        coverage_miso = {coverage_miso[30:0], spi_miso};
        if ((coverage_edges - 16) % 32 == 0) begin
          coverage_words++;
          if (!coverage_frame_reset)
            coverage_read_word(coverage_command[6:0], coverage_miso);
        end
      end
    end
  end

  always @(posedge spi_cs_n) begin
    int command;
    if (coverage_in_frame && !coverage_frame_reset) begin
      if (coverage_edges < 8) begin
        coverage_frames_short++;
        coverage_reset_event(KIND_CHIP_SELECT);
      end else begin
        if (!coverage_command[7])
          command = (coverage_edges >= 40) ? COMMAND_WRITE : COMMAND_CUT;
        else
          command = (coverage_words == 0) ? COMMAND_CUT : (coverage_words == 1) ? COMMAND_READ
                                                                                : COMMAND_BURST;
        coverage_access[command][coverage_class(coverage_command[6:0])]++;
        if (command == COMMAND_CUT)
          coverage_reset_event(KIND_CHIP_SELECT);
      end
    end
    coverage_in_frame = 1'b0;
  end

  always @(negedge rst_n) begin
    if (clocks_on)
      coverage_reset_event(KIND_RST_N);
    coverage_frame_reset = coverage_in_frame;
    coverage_reset_seen = 1'b1;
    coverage_sequence = -1;
    coverage_detect_sequence = -1;
    coverage_range_sequence = -1;
    coverage_sweep_written = {16'h0, 2'b0, 6'((1024 + coverage_lags - 1) / coverage_lags), 8'h0F};
    coverage_sweep_running = coverage_sweep_written;
  end

  // Report
  task automatic coverage_matrix(input string title, input string rows [$], input string columns [$],
                                 input int counts [$]);
    string line;
    string holes;
    int    hit;
    hit = 0;
    holes = "";
    foreach (counts[index])
      if (counts[index] > 0)
        hit++;
      else
        holes = {holes, " ", rows[index / columns.size()], "/", columns[index % columns.size()]};
    $display("COVERAGE %s: %0d of %0d bins hit", title, hit, counts.size());
    line = $sformatf("  %-16s", "");
    foreach (columns[column])
      line = {line, $sformatf(" %9s", columns[column])};
    $display("%s", line);
    foreach (rows[row]) begin
      line = $sformatf("  %-16s", rows[row]);
      foreach (columns[column])
        line = {line, $sformatf(" %9d", counts[row * columns.size() + column])};
      $display("%s", line);
    end
    $display("  holes:%s", hit == counts.size() ? " none" : holes);
  endtask

  task automatic coverage_report();
    int    counts [$];
    string names [$];
    string holes;
    int    hit;
    string maximum;
    string modes [4];
    modes = '{"idle", "search", "track", "wait"};
    maximum = $sformatf("%0d", (1024 + coverage_lags - 1) / coverage_lags);

    counts = {};
    foreach (coverage_sweeps[row, column])
      counts.push_back(coverage_sweeps[row][column]);
    coverage_matrix("sweeps, periods x positions", '{"P=1", "P=2", "P=3-8", "P=9-15", "P=16"},
                    '{"N=1", "N=2", "N=3-8", $sformatf("N=9-%0d", (1024 + coverage_lags - 1) / coverage_lags - 1),
                      {"N=", maximum}}, counts);

    counts = {};
    foreach (coverage_resets[row, column])
      counts.push_back(coverage_resets[row][column]);
    coverage_matrix("FIFO level when a reset was applied",
                    '{"rst_n", "CAPTURE_RESTART", "ABORT", "spi_cs_n"},
                    '{"0", "1-2", "3", "4", "5", "6-16"}, counts);
    $display("  resets with no STATUS read in the 20 us before: %0d", coverage_resets_unsampled);

    counts = {};
    foreach (coverage_access[row, column])
      counts.push_back(coverage_access[row][column]);
    coverage_matrix("SPI command x register class", '{"write", "read", "burst read", "cut short"},
                    '{"ID", "CTRL", "status", "IRQ W1C", "config", "profile", "unmapped"}, counts);
    $display("  frames cut before the command byte: %0d", coverage_frames_short);

    counts = {};
    foreach (coverage_detect[row, column])
      counts.push_back(coverage_detect[row][column]);
    coverage_matrix("detector outcome x buffer scanned",
                    '{"noise invalid", "not found", "at first bin", "inside", "at last bin"},
                    '{"A", "B"}, counts);

    names = '{"idle>search", "search>track", "track>search", "search>wait", "wait>search",
              "search>idle ABORT", "track>idle ABORT", "wait>idle ABORT",
              "search>idle rst_n", "track>idle rst_n", "wait>idle rst_n"};
    hit = 0;
    holes = "";
    foreach (coverage_changes[change])
      if (coverage_changes[change] > 0)
        hit++;
      else
        holes = {holes, " ", names[change]};
    $display("COVERAGE mode changes seen in STATUS: %0d of %0d bins hit", hit, COVERAGE_CHANGES);
    foreach (coverage_changes[change])
      $display("  %-20s %0d", names[change], coverage_changes[change]);
    foreach (coverage_changes_other[from, to, cause])
      if (coverage_changes_other[from][to][cause] > 0)
        $display("  outside the model: %s>%s%s %0d", modes[from], modes[to],
                 cause == 3 ? " with no ABORT or rst_n" : "", coverage_changes_other[from][to][cause]);
    $display("  holes:%s", hit == COVERAGE_CHANGES ? " none" : holes);
  endtask
