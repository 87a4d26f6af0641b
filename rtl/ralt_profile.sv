// Profile accumulator: bin updates, buffers and readout port

// The power of lag k goes to bin D + k of the record latched at its boundary,
// which is word bin / 4 of SRAM bin mod 4 in the record's buffer, and bins from
// 1,024 on are dropped. Bin updates run on a clock that is open only while a
// power is in flight. Reads of the completed buffer for the SPI port and the
// detector run on a clock of their own, opened by any pending request, and
// return zero outside the buffer's written range.

module ralt_profile #(
  parameter int LAGS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [11:0]             frame,

  input  logic                    close_valid,
  input  logic                    close_first,
  input  logic                    close_last,
  input  logic [10:0]             close_base,
  input  logic                    close_buffer,
  input  logic                    abort,
  output logic                    record_written,

  input  logic                    swap,
  input  logic [10:0]             swap_lo,
  input  logic [10:0]             swap_hi,
  output logic                    completed_buffer,
  output logic [10:0]             completed_lo,
  output logic [10:0]             completed_hi,

  input  logic                    power_valid,
  input  logic [1:0]              power_kind,
  input  logic [$clog2(LAGS)-1:0] power_lag,
  input  logic [31:0]             power,

  input  logic                    readout_req,
  input  logic [9:0]              readout_addr,
  output logic                    readout_ack,
  output logic [31:0]             readout_data,

  input  logic                    scan_request,
  input  logic [9:0]              scan_bin,
  output logic                    scan_ready,
  output logic                    scan_valid,
  output logic [31:0]             scan_data
);

  localparam int LAG_BITS = $clog2(LAGS);
  localparam logic [1:0] KIND_LAG = 2'd0;
  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  typedef struct packed {
    logic       valid;
    logic       spi;
    logic       in_range;
  } readout_tag_t;

  logic         record_valid;
  logic         record_first;
  logic         record_last;
  logic [10:0]  record_base;
  logic         record_buffer;
  logic         record_clk;
  logic         completed_clk;
  logic         reset_active;

  logic         lag_power;
  logic [11:0]  bin;
  logic         acc_clk;
  logic         acc_enable;
  logic         readout_clk;
  logic         readout_enable;
  logic         data_clk;

  logic         update_valid;
  logic [1:0]   update_pair;
  logic [7:0]   update_address;
  logic [31:0]  update_power;
  logic         update_first;
  logic         update_buffer;
  logic [3:0]   pair_busy;
  logic [3:0]   written;

  logic         spi_busy;
  logic         spi_issue;
  logic         scan_issue;
  logic [9:0]   issue_bin;
  readout_tag_t issue_tag;
  logic [1:0]   issue_pair;
  logic [7:0]   issue_address;
  logic         issue_buffer;
  readout_tag_t request_tag;
  readout_tag_t access_tag;
  readout_tag_t return_tag;
  logic [3:0][31:0] pair_word;
  logic [31:0]  returned;

  // The record and completed-buffer gates also open while the reset is
  // asserted, so that a simulation whose reset starts low without an edge
  // still loads the reset values
  assign reset_active = !rst_n;

  // record of the windows closing after this boundary
  ralt_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (abort || (frame == 12'd0) || reset_active),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_first <= 1'b0;
      record_last <= 1'b0;
      record_base <= '0;
      record_buffer <= 1'b0;
    end else if (abort) begin
      record_valid <= 1'b0;
    end else if (frame == 12'd0) begin
      record_valid <= close_valid;
      record_first <= close_first;
      record_last <= close_last;
      record_base <= close_base;
      record_buffer <= close_buffer;
    end
  end

  // bin of each lag power
  assign lag_power = power_valid && (power_kind == KIND_LAG);
  assign bin = {1'b0, record_base} + {{(12 - LAG_BITS){1'b0}}, power_lag};

  // update clock
  assign acc_enable = lag_power || update_valid || (|pair_busy);

  ralt_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_pair <= '0;
      update_address <= '0;
      update_power <= '0;
      update_first <= 1'b0;
      update_buffer <= 1'b0;
    end else begin
      update_valid <= lag_power && record_valid && (bin[11:10] == 2'd0) && !abort;
      update_pair <= bin[1:0];
      update_address <= bin[9:2];
      update_power <= power;
      update_first <= record_first;
      update_buffer <= record_buffer;
    end
  end

  // record written
  // The last lag of a record is written four cycles after its power arrives,
  // whether or not its bin was dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      record_written <= 1'b0;
    end else if (abort) begin
      written <= '0;
      record_written <= 1'b0;
    end else begin
      written <= {written[2:0], lag_power && (power_lag == LAST_LAG) && record_valid && record_last};
      record_written <= written[3];
    end
  end

  // completed buffer
  // After reset buffer A accumulates, so buffer B is the completed one.
  ralt_clock_gate u_gate_completed (
    .clk         (clk),
    .enable      (swap || reset_active),
    .test_enable (test_enable),
    .gated_clk   (completed_clk)
  );

  always_ff @(posedge completed_clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_buffer <= 1'b1;
      completed_lo <= '0;
      completed_hi <= '0;
    end else begin
      completed_buffer <= !completed_buffer;
      completed_lo <= swap_lo;
      completed_hi <= swap_hi;
    end
  end

  // readout arbitration, SPI first
  assign spi_issue = readout_req && !spi_busy;
  assign scan_ready = !spi_issue;
  assign scan_issue = scan_request && !spi_issue;
  assign issue_bin = spi_issue ? readout_addr : scan_bin;

  // readout clock
  assign readout_enable = readout_req || scan_request || issue_tag.valid || request_tag.valid
    || access_tag.valid || return_tag.valid || readout_ack || scan_valid;

  ralt_clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (test_enable),
    .gated_clk   (readout_clk)
  );

  // SRAM output flops serve both paths
  ralt_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (acc_enable || readout_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // readout pipeline: issue, pair request, SRAM access, output flops
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy <= 1'b0;
      issue_tag <= '0;
      issue_pair <= '0;
      issue_address <= '0;
      issue_buffer <= 1'b0;
      request_tag <= '0;
      access_tag <= '0;
      return_tag <= '0;
    end else begin
      spi_busy <= spi_issue || (spi_busy && !readout_ack);
      issue_tag.valid <= spi_issue || scan_issue;
      issue_tag.spi <= spi_issue;
      issue_tag.in_range <= ({1'b0, issue_bin} >= completed_lo) && ({1'b0, issue_bin} < completed_hi);
      issue_pair <= issue_bin[1:0];
      issue_address <= issue_bin[9:2];
      issue_buffer <= completed_buffer;
      request_tag <= issue_tag;
      access_tag <= request_tag;
      return_tag <= access_tag;
    end
  end

  assign returned = {32{return_tag.in_range}} & (pair_word[0] | pair_word[1] | pair_word[2] | pair_word[3]);

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_ack <= 1'b0;
      readout_data <= '0;
      scan_valid <= 1'b0;
      scan_data <= '0;
    end else begin
      readout_ack <= return_tag.valid && return_tag.spi;
      scan_valid <= return_tag.valid && !return_tag.spi;
      scan_data <= returned;
      if (return_tag.valid && return_tag.spi) begin
        readout_data <= returned;
      end
    end
  end

  // SRAM pairs
  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic [1:0]       sram_enable;
    logic [1:0]       sram_write;
    logic [1:0]       sram_read;
    logic [1:0][7:0]  sram_address;
    logic [31:0]      sram_write_data;
    logic [1:0][31:0] sram_read_data;

    ralt_profile_pair u_pair (
      .acc_clk         (acc_clk),
      .readout_clk     (readout_clk),
      .data_clk        (data_clk),
      .rst_n           (rst_n),
      .abort           (abort),
      .acc_request     (update_valid && (update_pair == 2'(i))),
      .acc_address     (update_address),
      .acc_power       (update_power),
      .acc_first       (update_first),
      .acc_buffer      (update_buffer),
      .acc_busy        (pair_busy[i]),
      .readout_request (issue_tag.valid && (issue_pair == 2'(i))),
      .readout_address (issue_address),
      .readout_buffer  (issue_buffer),
      .readout_word    (pair_word[i]),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_read       (sram_read),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .sram_read_data  (sram_read_data)
    );

    ralt_sram u_sram_a (
      .clk        (clk),
      .enable     (sram_enable[0]),
      .write      (sram_write[0]),
      .read       (sram_read[0]),
      .address    (sram_address[0]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[0])
    );

    ralt_sram u_sram_b (
      .clk        (clk),
      .enable     (sram_enable[1]),
      .write      (sram_write[1]),
      .read       (sram_read[1]),
      .address    (sram_address[1]),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[1])
    );
  end

endmodule
