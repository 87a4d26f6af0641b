// Arbiter, skid buffer and power pipelines

// Each rail is folded to its sign and a 21-bit magnitude y, so that x*x is y*y
// plus 2y + 1 for a negative x, and y*y is formed from six 7-bit partial
// products. A carry-save tree reduces the products of both rails to two rows,
// which are added in two halves before the shift by POWER_SHIFT and the
// saturation to 32 bits. The tracking lanes deliver in fixed frame cycles and
// enter the product stage straight from their lanes, so the arbiter leaves that
// stage free for them and parks lag values in a four-entry skid buffer that
// keeps their order.

module ralt_square #(
  parameter int LAGS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [11:0]              frame,
  input  logic [3:0]               close_shift,
  input  logic                     chain_valid,
  input  logic [21:0]              chain_i,
  input  logic [21:0]              chain_q,
  input  logic [2:0]               track_valid,
  input  logic [2:0][21:0]         track_i,
  input  logic [2:0][21:0]         track_q,
  output logic                     power_valid,
  output logic [1:0]               power_kind,
  output logic [$clog2(LAGS)-1:0]  power_lag,
  output logic [31:0]              power
);

  localparam int LAG_BITS = $clog2(LAGS);
  localparam int M = LAGS / 2;
  localparam logic [1:0] KIND_LAG = 2'd0;
  // Tracking values arrive in frame cycles 2m - 1, 2m + 1 and 2m + 3, so the
  // arbiter register stays empty in frame cycles 2m - 2, 2m and 2m + 2.
  localparam logic [11:0] RESERVE_EARLY = 12'(2 * M - 3);
  localparam logic [11:0] RESERVE_PROMPT = 12'(2 * M - 1);
  localparam logic [11:0] RESERVE_LATE = 12'(2 * M + 1);
  localparam int TERMS = 14;
  localparam int LEVELS = 6;
  localparam int LOW = 26;
  localparam int HIGH = 44 - LOW;

  typedef struct packed {
    logic                valid;
    logic [1:0]          kind;
    logic [LAG_BITS-1:0] lag;
  } tag_t;

  // six 7-bit partial products and the correction for a negative value
  typedef struct packed {
    logic [13:0] high_high;
    logic [13:0] high_middle;
    logic [13:0] middle_middle;
    logic [13:0] high_low;
    logic [13:0] middle_low;
    logic [13:0] low_low;
    logic [21:0] correction;
  } products_t;

  // rows left after a number of carry-save levels, from 14 down to 2
  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // sign and magnitude bits inverted by it
  function automatic logic [21:0] fold(logic [21:0] x);
    return {x[21], x[20:0] ^ {21{x[21]}}};
  endfunction

  function automatic products_t partial_products(logic [21:0] folded);
    logic [20:0] y;
    products_t p;
    y = folded[20:0];
    p.high_high = 14'(y[20:14] * y[20:14]);
    p.high_middle = 14'(y[20:14] * y[13:7]);
    p.middle_middle = 14'(y[13:7] * y[13:7]);
    p.high_low = 14'(y[20:14] * y[6:0]);
    p.middle_low = 14'(y[13:7] * y[6:0]);
    p.low_low = 14'(y[6:0] * y[6:0]);
    p.correction = folded[21] ? {y, 1'b1} : 22'd0;
    return p;
  endfunction

  logic                 square_clk;
  logic                 square_enable;
  logic [3:0]           shift;
  logic [LAG_BITS-1:0]  lag_count;

  logic [3:0][21:0]     skid_i;
  logic [3:0][21:0]     skid_q;
  logic [1:0]           skid_read;
  logic [1:0]           skid_write;
  logic [2:0]           skid_count;
  logic                 skid_push;
  logic                 skid_pop;
  logic                 track_any;
  logic                 reserve;
  logic                 lag_out;

  tag_t                 select_tag;
  logic [21:0]          select_i;
  logic [21:0]          select_q;
  tag_t                 entry_tag;
  logic [1:0][21:0]     entry_value;

  tag_t                 arbiter_tag;
  logic [1:0][21:0]     arbiter_value;
  tag_t                 product_tag;
  products_t [1:0]      products;
  tag_t                 carry_save_tag;
  logic [1:0][43:0]     carry_save;
  tag_t                 low_tag;
  logic [LOW:0]         low_sum;
  logic [1:0][HIGH-1:0] high_rows;
  logic [HIGH-1:0]      high_sum;
  logic [43:0]          total;
  logic [43:0]          scaled;

  // power shift of the windows that close after this boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (frame == 12'd0) begin
      shift <= close_shift;
    end
  end

  // arbiter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= 1'b0;
    end else begin
      // The early lane's slot is kept free, but no lag value can wait there:
      // lane k reaches the arbiter in frame cycle LAGS + k, two cycles after
      // the slot. This checks it in every run, since no pin shows it.
      assert (!(frame == RESERVE_EARLY + 12'd1 && (chain_valid || skid_count != 3'd0)));
      reserve <= (frame == RESERVE_EARLY) || (frame == RESERVE_PROMPT) || (frame == RESERVE_LATE);
    end
  end

  assign track_any = |track_valid;
  assign skid_push = chain_valid && (reserve || (skid_count != 3'd0));
  assign skid_pop = !reserve && (skid_count != 3'd0);
  assign lag_out = !reserve && ((skid_count != 3'd0) || chain_valid);

  always_comb begin
    select_tag.valid = lag_out;
    select_tag.kind = KIND_LAG;
    select_tag.lag = lag_count;
    if (skid_count != 3'd0) begin
      select_i = skid_i[skid_read];
      select_q = skid_q[skid_read];
    end else begin
      select_i = chain_i;
      select_q = chain_q;
    end
  end

  // entry to the product stage
  always_comb begin
    entry_tag = arbiter_tag;
    entry_value = arbiter_value;
    for (int j = 0; j < 3; j++) begin
      if (track_valid[j]) begin
        entry_tag.valid = 1'b1;
        entry_tag.kind = 2'(j + 1);
        entry_tag.lag = '0;
        entry_value[0] = track_i[j];
        entry_value[1] = track_q[j];
      end
    end
  end

  // Lag numbers restart at every boundary, long before the first lag value of
  // that boundary reaches the arbiter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_count <= '0;
    end else if (frame == 12'd0) begin
      lag_count <= '0;
    end else if (lag_out) begin
      lag_count <= lag_count + 1'b1;
    end
  end

  // pipeline clock, open while any value is in flight
  assign square_enable = chain_valid || track_any || (skid_count != 3'd0) || arbiter_tag.valid
    || product_tag.valid || carry_save_tag.valid || low_tag.valid || power_valid;

  ralt_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  // skid buffer
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_i <= '0;
      skid_q <= '0;
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
    end else begin
      assert (!(skid_push && !skid_pop && (skid_count == 3'd4)));
      assert (!(track_any && arbiter_tag.valid));
      if (skid_push) begin
        skid_i[skid_write] <= chain_i;
        skid_q[skid_write] <= chain_q;
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  // arbiter register
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      arbiter_tag <= '0;
      arbiter_value <= '0;
    end else begin
      arbiter_tag <= select_tag;
      arbiter_value[0] <= fold(select_i);
      arbiter_value[1] <= fold(select_q);
    end
  end

  // partial products
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      products <= '0;
    end else begin
      product_tag <= entry_tag;
      for (int r = 0; r < 2; r++) begin
        products[r] <= partial_products(entry_value[r]);
      end
    end
  end

  // carry-save tree over both rails
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][43:0] row;

    if (level == 0) begin : g_products
      for (genvar r = 0; r < 2; r++) begin : g_rail
        assign row[7*r]     = {2'd0, products[r].high_high, 28'd0};
        assign row[7*r + 1] = {8'd0, products[r].high_middle, 22'd0};
        assign row[7*r + 2] = {16'd0, products[r].middle_middle, 14'd0};
        assign row[7*r + 3] = {15'd0, products[r].high_low, 15'd0};
        assign row[7*r + 4] = {22'd0, products[r].middle_low, 8'd0};
        assign row[7*r + 5] = {30'd0, products[r].low_low};
        assign row[7*r + 6] = {22'd0, products[r].correction};
      end
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);
      for (genvar g = 0; g < ABOVE / 3; g++) begin : g_group
        logic [43:0] a;
        logic [43:0] b;
        logic [43:0] c;
        assign a = g_level[level - 1].row[3*g];
        assign b = g_level[level - 1].row[3*g + 1];
        assign c = g_level[level - 1].row[3*g + 2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g + 1] = {(a[42:0] & b[42:0]) | (a[42:0] & c[42:0]) | (b[42:0] & c[42:0]), 1'b0};
      end
      for (genvar k = 0; k < ABOVE % 3; k++) begin : g_pass
        assign row[2 * (ABOVE / 3) + k] = g_level[level - 1].row[3 * (ABOVE / 3) + k];
      end
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_save_tag <= '0;
      carry_save <= '0;
    end else begin
      carry_save_tag <= product_tag;
      carry_save[0] <= g_level[LEVELS].row[0];
      carry_save[1] <= g_level[LEVELS].row[1];
    end
  end

  // low half of the sum
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_tag <= '0;
      low_sum <= '0;
      high_rows <= '0;
    end else begin
      low_tag <= carry_save_tag;
      low_sum <= {1'b0, carry_save[0][LOW-1:0]} + {1'b0, carry_save[1][LOW-1:0]};
      high_rows[0] <= carry_save[0][43:LOW];
      high_rows[1] <= carry_save[1][43:LOW];
    end
  end

  // high half, shift and saturation
  assign high_sum = high_rows[0] + high_rows[1] + {{(HIGH - 1){1'b0}}, low_sum[LOW]};
  assign total = {high_sum, low_sum[LOW-1:0]};
  assign scaled = total >> shift;

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_kind <= '0;
      power_lag <= '0;
      power <= '0;
    end else begin
      power_valid <= low_tag.valid;
      power_kind <= low_tag.kind;
      power_lag <= low_tag.lag;
      power <= (scaled[43:32] != 12'd0) ? 32'hFFFF_FFFF : scaled[31:0];
    end
  end

endmodule
