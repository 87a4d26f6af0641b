// Correlator bank: lag lanes, tracking lanes and the dump chain

// Lane k integrates the samples against tap k and dumps exactly 2k cycles
// after each boundary, timed by a token that moves one lane every two cycles.
// The dump loads the lane's stage of a chain that moves one stage a cycle
// toward the squaring pipelines, so lane values leave it in lane order. The
// early, prompt and late lanes on taps m-1, m and m+1 run on a clock gated in
// search and hand their sums, folded for the squarer, straight to it.

module ralt_corr_bank #(
  parameter int LAGS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [11:0]           frame,
  input  logic                  tracking_enable,
  input  logic [LAGS-1:0]       taps,
  input  logic [10:0]           meas_i,
  input  logic [10:0]           meas_q,
  output logic                  chain_valid,
  output logic [21:0]           chain_i,
  output logic [21:0]           chain_q,
  output logic [2:0]            track_valid,
  output logic [2:0][21:0]      track_i,
  output logic [2:0][21:0]      track_q
);

  localparam int GROUPS = (LAGS + 7) / 8;
  localparam int M = LAGS / 2;
  localparam logic [11:0] LAST_FRAME = 12'd4091;
  localparam logic [11:0] CHAIN_LAST = 12'(2 * LAGS - 1);

  logic [10:0]             sample_next;
  logic [GROUPS-1:0][10:0] group_sample;
  logic [GROUPS-1:0]       group_latch;

  logic [LAGS-1:0]         token;
  logic [LAGS-2:0]         token_half;
  logic                    chain_enable;
  logic                    chain_clk;
  logic [LAGS-1:0]         stage_valid;
  logic [LAGS-1:0][21:0]   stage_i;
  logic [LAGS-1:0][21:0]   stage_q;

  logic                    track_clk;
  logic [10:0]             track_sample;
  logic                    track_latch;

  // sample and I-cycle flag, one copy per group of eight lanes
  // The I sample is taken in even cycles and the Q sample in odd cycles.
  assign sample_next = frame[0] ? meas_q : meas_i;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_sample[g] <= '0;
        group_latch[g] <= 1'b1;
      end else begin
        group_sample[g] <= sample_next;
        group_latch[g] <= frame[0];
      end
    end
  end

  // dump tokens
  // Cycle 0 after reset is a boundary, so lane 0's token and the chain clock
  // come out of reset set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= {{(LAGS - 1){1'b0}}, 1'b1};
      token_half <= '0;
    end else begin
      token[0] <= (frame == LAST_FRAME);
      token_half <= token[LAGS-2:0];
      token[LAGS-1:1] <= token_half;
    end
  end

  // dump chain, clocked from the first dump until the last value has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_enable <= 1'b1;
    end else begin
      chain_enable <= (frame == LAST_FRAME) || (frame < CHAIN_LAST);
    end
  end

  ralt_clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  for (genvar k = 0; k < LAGS; k++) begin : g_lane
    logic        valid_in;
    logic [21:0] chain_in_i;
    logic [21:0] chain_in_q;

    if (k == 0) begin : g_head
      assign valid_in = 1'b0;
      assign chain_in_i = '0;
      assign chain_in_q = '0;
    end else begin : g_follow
      assign valid_in = stage_valid[k-1];
      assign chain_in_i = stage_i[k-1];
      assign chain_in_q = stage_q[k-1];
    end

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        // A dump must never meet a value moving into its stage.
        assert (!(token[k] && valid_in));
        stage_valid[k] <= token[k] || valid_in;
      end
    end

    ralt_corr_lane u_lane (
      .clk        (clk),
      .chain_clk  (chain_clk),
      .rst_n      (rst_n),
      .latch_chip (group_latch[k/8]),
      .tap        (taps[k]),
      .sample     (group_sample[k/8]),
      .dump       (token[k]),
      .chain_in_i (chain_in_i),
      .chain_in_q (chain_in_q),
      .stage_i    (stage_i[k]),
      .stage_q    (stage_q[k])
    );
  end

  assign chain_valid = stage_valid[LAGS-1];
  assign chain_i = stage_i[LAGS-1];
  assign chain_q = stage_q[LAGS-1];

  // tracking lanes
  ralt_clock_gate u_gate_track (
    .clk         (clk),
    .enable      (tracking_enable),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_sample <= '0;
      track_latch <= 1'b1;
    end else begin
      track_sample <= sample_next;
      track_latch <= frame[0];
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_track
    ralt_corr_lane #(.FOLD(1'b1)) u_lane (
      .clk        (track_clk),
      .chain_clk  (track_clk),
      .rst_n      (rst_n),
      .latch_chip (track_latch),
      .tap        (taps[M-1+j]),
      .sample     (track_sample),
      .dump       (token[M-1+j]),
      .chain_in_i (track_i[j]),
      .chain_in_q (track_q[j]),
      .stage_i    (track_i[j]),
      .stage_q    (track_q[j])
    );
  end

  // The valid flags stay on the free clock, so a gate closing right after a
  // dump cannot leave one set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= token[M+1:M-1] & {3{tracking_enable}};
    end
  end

endmodule
