// SPI slave, mode 0, with the toggle handshake into clk

// Rising edges of spi_sclk count the bits and shift MOSI in. The request
// toggles at edge 8 and at edge 17 of every word of a read, or at edge 40 of a
// write, with the command and write data held beside it. The core answers with
// the read word in a held register and an acknowledge toggle, synchronized on
// spi_sclk, and the falling-edge shift register loads the word just before
// edge 17. Every flop sits in a leaf cluster of at most eight behind its own
// test clock mux, with the inverter of the falling-edge clusters ahead of it.

module ralt_spi (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        request,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response,
  input  logic [31:0] response_data
);

  localparam int SHIFT_BITS = 39;
  localparam int SHIFT_GROUPS = 5;
  localparam int DATA_GROUPS = 4;
  localparam int MISO_GROUPS = 4;

  logic        frame_rst_n;
  logic        sclk_inverted;

  // spi_cs_n high clears the frame state, but never in test mode, where these
  // flops must shift
  assign frame_rst_n = rst_n && (test_mode || !spi_cs_n);
  assign sclk_inverted = !spi_sclk;

  // ---------------------------------------------------------------- rising edge

  logic        control_clk;
  logic        command_clk;
  logic        ack_clk;
  logic [5:0]  bit_count;
  logic [5:0]  bit_count_next;
  logic        read_frame;
  logic        request_toggle;
  logic [38:0] shift;
  logic [38:0] shift_next;
  logic [7:0]  held_command;
  logic [31:0] held_data;
  logic        read_request;
  logic        next_word_request;
  logic        write_request;
  logic        ack_toggle;
  logic        ack_toggle_sclk;

  assign read_request = bit_count == 6'd7 && read_frame;
  assign next_word_request = bit_count == 6'd16 && read_frame;
  assign write_request = bit_count == 6'd39 && !read_frame;
  assign shift_next = {shift[37:0], spi_mosi};

  // Reads wrap from bit 47 to the next word, writes stop at bit 40
  always_comb begin
    if (read_frame && bit_count == 6'd47) begin
      bit_count_next = 6'd16;
    end else if (!read_frame && bit_count == 6'd40) begin
      bit_count_next = 6'd40;
    end else begin
      bit_count_next = bit_count + 6'd1;
    end
  end

  ralt_clock_mux u_control_clock_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (control_clk)
  );

  // Bit counter
  always_ff @(posedge control_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      read_frame <= 1'b0;
    end else begin
      bit_count <= bit_count_next;
      if (bit_count == 6'd0) begin
        read_frame <= spi_mosi;
      end
    end
  end

  // Request toggle, cleared by rst_n alone
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (read_request || next_word_request || write_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // Shift register
  for (genvar g = 0; g < SHIFT_GROUPS; g++) begin : g_shift
    localparam int LOW = 8 * g;
    localparam int WIDTH = (SHIFT_BITS - LOW < 8) ? SHIFT_BITS - LOW : 8;

    logic             group_clk;
    logic [WIDTH-1:0] part;

    ralt_clock_mux u_clock_mux (
      .func_clk  (spi_sclk),
      .test_clk  (clk),
      .test_mode (test_mode),
      .muxed_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge frame_rst_n) begin
      if (!frame_rst_n) begin
        part <= '0;
      end else begin
        part <= shift_next[LOW +: WIDTH];
      end
    end

    assign shift[LOW +: WIDTH] = part;
  end

  ralt_clock_mux u_command_clock_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (command_clk)
  );

  // Held command
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_command <= '0;
    end else if (read_request) begin
      held_command <= shift_next[7:0];
    end else if (write_request) begin
      held_command <= shift[38:31];
    end
  end

  // Held write data
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
    logic       group_clk;
    logic [7:0] part;

    ralt_clock_mux u_clock_mux (
      .func_clk  (spi_sclk),
      .test_clk  (clk),
      .test_mode (test_mode),
      .muxed_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        part <= '0;
      end else if (write_request) begin
        part <= shift_next[8*g +: 8];
      end
    end

    assign held_data[8*g +: 8] = part;
  end

  ralt_clock_mux u_ack_clock_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .muxed_clk (ack_clk)
  );

  ralt_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (ack_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_sclk)
  );

  // ---------------------------------------------------------------- falling edge

  logic        word_load;
  logic        word_ready;
  logic [31:0] miso_shift;
  logic [31:0] miso_next;
  logic [31:0] read_word;

  // The word is loaded on the falling edge after edge 16 of each word, and only
  // if the core has acknowledged the request, else MISO stays 0
  assign word_load = read_frame && bit_count == 6'd16;
  assign word_ready = ack_toggle_sclk == request_toggle;
  assign miso_next = word_load ? (word_ready ? read_word : 32'd0) : {miso_shift[30:0], 1'b0};

  for (genvar g = 0; g < MISO_GROUPS; g++) begin : g_miso
    logic       group_clk;
    logic [7:0] part;

    ralt_clock_mux u_clock_mux (
      .func_clk  (sclk_inverted),
      .test_clk  (clk),
      .test_mode (test_mode),
      .muxed_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge frame_rst_n) begin
      if (!frame_rst_n) begin
        part <= '0;
      end else begin
        part <= miso_next[8*g +: 8];
      end
    end

    assign miso_shift[8*g +: 8] = part;
  end

  assign spi_miso = miso_shift[31];

  // ---------------------------------------------------------------- clk side

  logic request_toggle_clk;
  logic request_seen;
  logic response_clk;
  logic reset_active;

  ralt_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_toggle_clk)
  );

  // Request, with the command captured while the held copy is stable
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      request <= 1'b0;
      request_read <= 1'b0;
      request_address <= '0;
    end else begin
      request_seen <= request_toggle_clk;
      request <= request_toggle_clk != request_seen;
      if (request_toggle_clk != request_seen) begin
        request_read <= held_command[7];
        request_address <= held_command[6:0];
      end
    end
  end

  assign request_data = held_data;

  // The gate also opens while the reset is asserted, so that a simulation
  // whose reset starts low without an edge still loads the reset values
  assign reset_active = !core_rst_n;

  // Response
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (response) begin
      ack_toggle <= request_seen;
    end
  end

  ralt_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response || reset_active),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= response_data;
    end
  end

endmodule
