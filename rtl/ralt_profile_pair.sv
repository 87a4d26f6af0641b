// Channel logic of one SRAM pair

// Pair i holds bin stripe i of both buffers, in SRAM a for buffer A and SRAM b
// for buffer B. A bin update reads its word, takes the read data into the
// output flops in the next cycle and writes the saturated sum back two cycles
// after the read, so one adder serves whichever buffer accumulates. Readout
// reads of the completed buffer use the same pins and output flops.

module ralt_profile_pair (
  input  logic            acc_clk,
  input  logic            readout_clk,
  input  logic            data_clk,
  input  logic            rst_n,
  input  logic            abort,

  input  logic            acc_request,
  input  logic [7:0]      acc_address,
  input  logic [31:0]     acc_power,
  input  logic            acc_first,
  input  logic            acc_buffer,
  output logic            acc_busy,

  input  logic            readout_request,
  input  logic [7:0]      readout_address,
  input  logic            readout_buffer,
  output logic [31:0]     readout_word,

  output logic [1:0]      sram_enable,
  output logic [1:0]      sram_write,
  output logic [1:0]      sram_read,
  output logic [1:0][7:0] sram_address,
  output logic [31:0]     sram_write_data,
  input  logic [1:0][31:0] sram_read_data
);

  typedef struct packed {
    logic        valid;
    logic [7:0]  address;
    logic [31:0] power;
    logic        first;
    logic        buffer;
  } update_t;

  update_t          read_stage;
  update_t          wait_stage;
  logic             write_valid;
  logic [7:0]       write_address;
  logic [31:0]      write_power;
  logic             write_buffer;
  logic [1:0]       write_stored;

  logic             readout_valid;
  logic [7:0]       readout_stage_address;
  logic             readout_stage_buffer;
  logic [1:0]       readout_waiting;
  logic [1:0]       readout_returning;

  logic [1:0][31:0] word;
  logic [31:0]      stored;
  logic [32:0]      sum;
  logic [1:0]       update_read;
  logic [1:0]       update_write;
  logic [1:0]       readout_read;

  // bin update pipeline
  // Every pair takes the same broadcast power, so flat synthesis would merge
  // these registers into one copy that drives all four channels across the
  // column. Keep one copy in each channel.
  (* keep *)
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      wait_stage <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_power <= '0;
      write_buffer <= 1'b0;
      write_stored <= '0;
    end else begin
      read_stage.valid <= acc_request && !abort;
      read_stage.address <= acc_address;
      read_stage.power <= acc_power;
      read_stage.first <= acc_first;
      read_stage.buffer <= acc_buffer;
      wait_stage <= read_stage;
      wait_stage.valid <= read_stage.valid && !abort;
      write_valid <= wait_stage.valid && !abort;
      write_address <= wait_stage.address;
      write_power <= wait_stage.power;
      write_buffer <= wait_stage.buffer;
      write_stored[0] <= !wait_stage.first && !wait_stage.buffer;
      write_stored[1] <= !wait_stage.first && wait_stage.buffer;
    end
  end

  assign acc_busy = read_stage.valid || wait_stage.valid || write_valid;

  // readout request, then which output flop holds its word
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_stage_address <= '0;
      readout_stage_buffer <= 1'b0;
      readout_waiting <= '0;
      readout_returning <= '0;
    end else begin
      readout_valid <= readout_request;
      readout_stage_address <= readout_address;
      readout_stage_buffer <= readout_buffer;
      readout_waiting <= readout_read;
      readout_returning <= readout_waiting;
    end
  end

  // SRAM output flops, straight from the pins
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= sram_read_data;
    end
  end

  // saturating add
  // A first-period write adds the power to zero, so the stored word is
  // selected together with the first flag and no multiplexer follows the adder.
  assign stored = ({32{write_stored[0]}} & word[0]) | ({32{write_stored[1]}} & word[1]);
  assign sum = {1'b0, stored} + {1'b0, write_power};
  assign sram_write_data = sum[31:0] | {32{sum[32]}};

  // pins
  // A word is never read and written back in the same cycle, and readout only
  // reads the buffer that does not accumulate, so at most one term is active.
  for (genvar x = 0; x < 2; x++) begin : g_port
    assign update_read[x] = read_stage.valid && !read_stage.first && (read_stage.buffer == x[0]);
    assign update_write[x] = write_valid && (write_buffer == x[0]);
    assign readout_read[x] = readout_valid && (readout_stage_buffer == x[0]);

    assign sram_enable[x] = update_read[x] || update_write[x] || readout_read[x];
    assign sram_write[x] = update_write[x];
    assign sram_read[x] = update_read[x] || readout_read[x];
    assign sram_address[x] = ({8{update_write[x]}} & write_address)
                           | ({8{update_read[x]}} & read_stage.address)
                           | ({8{readout_read[x]}} & readout_stage_address);
  end

  // zero unless this pair returns a readout word, so the core can OR the pairs
  assign readout_word = ({32{readout_returning[0]}} & word[0]) | ({32{readout_returning[1]}} & word[1]);

endmodule
