// Sample FIFO between adc_clk and clk

// Captured words are written on adc_clk into sixteen words of storage under a
// 5-bit Gray write pointer, and the read side on clk regulates the level: in
// every I cycle it pops one word, inserts a zero sample when the level is low
// or drops a word when it is high, so the latency never drifts. A capture
// restart holds the adc_clk reset and the read side for eight clk cycles.

module ralt_sample_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        odd_cycle,
  input  logic        capture_restart,
  output logic        capture_hold,

  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [20:0] word,
  input  logic        word_valid,

  output logic        fifo_slot,
  output logic        fifo_real,
  output logic [9:0]  fifo_i,
  output logic [9:0]  fifo_q,
  output logic        fifo_ovr,

  output logic [4:0]  fifo_level,
  output logic        fifo_running,
  output logic [7:0]  slip_inserted,
  output logic [7:0]  slip_dropped,
  output logic [7:0]  slip_overflow,
  output logic        slip_event
);

  localparam int WORDS = 16;
  localparam int GROUPS = 3;
  localparam int GROUP_BITS = 7;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    gray_to_binary[4] = gray[4];
    gray_to_binary[3] = gray[4] ^ gray[3];
    gray_to_binary[2] = gray[4] ^ gray[3] ^ gray[2];
    gray_to_binary[1] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // ---------------------------------------------------------------- adc_clk side

  logic                    control_clk;
  logic                    read_sync_upper_clk;
  logic                    read_sync_lower_clk;
  logic [4:0]              write_gray;
  logic [4:0]              write_binary;
  logic [4:0]              read_gray;
  logic [4:0]              read_gray_adc;
  logic                    write_full;
  logic                    write_enable;
  logic                    overflow_toggle;
  logic [WORDS-1:0][20:0]  storage;

  ralt_clock_mux u_control_clock_mux (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (control_clk)
  );

  // The read pointer synchronizer is split in two to keep each leaf cluster
  // within eight flops. Its bits are synchronized independently in any case.
  ralt_clock_mux u_read_sync_upper_clock_mux (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (read_sync_upper_clk)
  );

  ralt_sync #(.WIDTH(3)) u_read_sync_upper (
    .clk   (read_sync_upper_clk),
    .rst_n (adc_rst_n),
    .d     (read_gray[4:2]),
    .q     (read_gray_adc[4:2])
  );

  ralt_clock_mux u_read_sync_lower_clock_mux (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (read_sync_lower_clk)
  );

  ralt_sync #(.WIDTH(2)) u_read_sync_lower (
    .clk   (read_sync_lower_clk),
    .rst_n (adc_rst_n),
    .d     (read_gray[1:0]),
    .q     (read_gray_adc[1:0])
  );

  // Full when the pointers differ by exactly sixteen words
  assign write_binary = gray_to_binary(write_gray);
  assign write_full = (write_gray[4:3] == ~read_gray_adc[4:3]) && (write_gray[2:0] == read_gray_adc[2:0]);
  assign write_enable = word_valid && !write_full;

  // Write pointer and overflow toggle
  always_ff @(posedge control_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_gray <= binary_to_gray(write_binary + 5'd1);
      end
      if (word_valid && write_full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Storage, three leaf clusters a word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_select;

    assign word_select = write_enable && (write_binary[3:0] == w[3:0]);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                  group_clk;
      logic [GROUP_BITS-1:0] part;

      ralt_clock_mux u_clock_mux (
        .func_clk  (adc_clk),
        .test_clk  (clk),
        .test_mode (test_mode),
        .muxed_clk (group_clk)
      );

      always_ff @(posedge group_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
          part <= '0;
        end else if (word_select) begin
          part <= word[g*GROUP_BITS +: GROUP_BITS];
        end
      end

      assign storage[w][g*GROUP_BITS +: GROUP_BITS] = part;
    end
  end

  // ---------------------------------------------------------------- clk side

  logic [4:0]  write_gray_clk;
  logic [4:0]  write_binary_clk;
  logic        overflow_toggle_clk;
  logic        overflow_seen;
  logic        overflow_event;
  logic [2:0]  hold_count;
  logic [4:0]  read_binary;
  logic [4:0]  level;
  logic        act;
  logic        pop_one;
  logic        pop_two;
  logic        insert;
  logic [3:0]  read_address;
  logic [20:0] first_word;
  logic [20:0] second_word;

  ralt_sync #(.WIDTH(5)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  ralt_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_clk)
  );

  // Restart hold, eight cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_hold <= 1'b0;
      hold_count <= '0;
    end else if (capture_restart) begin
      capture_hold <= 1'b1;
      hold_count <= '0;
    end else if (capture_hold) begin
      hold_count <= hold_count + 3'd1;
      if (hold_count == 3'd7) begin
        capture_hold <= 1'b0;
      end
    end
  end

  // Level regulation
  assign write_binary_clk = gray_to_binary(write_gray_clk);
  assign level = write_binary_clk - read_binary;
  assign act = !odd_cycle && (fifo_running || level >= 5'd4);
  assign insert = act && level <= 5'd2;
  assign pop_one = act && level >= 5'd3 && level <= 5'd5;
  assign pop_two = act && level >= 5'd6;
  assign overflow_event = overflow_toggle_clk != overflow_seen;

  // Both candidate words depend only on the read pointer
  assign read_address = read_binary[3:0];
  assign first_word = storage[read_address];
  assign second_word = storage[read_address + 4'd1];

  // Read pointer. The Gray copy for adc_clk moves one word per cycle, so a
  // double pop reaches it in the following Q cycle and never changes two bits
  // at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_running <= 1'b0;
    end else if (capture_hold) begin
      read_binary <= '0;
      read_gray <= '0;
      fifo_running <= 1'b0;
    end else begin
      if (pop_one) begin
        read_binary <= read_binary + 5'd1;
      end
      if (pop_two) begin
        read_binary <= read_binary + 5'd2;
      end
      read_gray <= binary_to_gray((pop_one || pop_two) ? read_binary + 5'd1 : read_binary);
      if (act) begin
        fifo_running <= 1'b1;
      end
    end
  end

  // Sample out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_slot <= 1'b0;
      fifo_real <= 1'b0;
      fifo_i <= '0;
      fifo_q <= '0;
      fifo_ovr <= 1'b0;
      fifo_level <= '0;
    end else begin
      fifo_slot <= act && !capture_hold;
      fifo_real <= (pop_one || pop_two) && !capture_hold;
      {fifo_ovr, fifo_q, fifo_i} <= pop_two ? second_word : first_word;
      fifo_level <= level;
    end
  end

  // Slip counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_inserted <= '0;
      slip_dropped <= '0;
      slip_overflow <= '0;
      slip_event <= 1'b0;
      overflow_seen <= 1'b0;
    end else if (capture_hold) begin
      slip_inserted <= '0;
      slip_dropped <= '0;
      slip_overflow <= '0;
      slip_event <= 1'b0;
      overflow_seen <= overflow_toggle_clk;
    end else begin
      if (insert && slip_inserted != 8'hff) begin
        slip_inserted <= slip_inserted + 8'd1;
      end
      if (pop_two && slip_dropped != 8'hff) begin
        slip_dropped <= slip_dropped + 8'd1;
      end
      if (overflow_event && slip_overflow != 8'hff) begin
        slip_overflow <= slip_overflow + 8'd1;
      end
      slip_event <= insert || pop_two || overflow_event;
      overflow_seen <= overflow_toggle_clk;
    end
  end

endmodule
