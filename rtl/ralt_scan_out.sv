// Scan output gate: holds a scan_out pad at 0 outside test mode

module ralt_scan_out (
  input  logic test_mode,
  input  logic chain_end,
  output logic scan_out
);

  sg13g2_and2_1 u_cell (
    .A (test_mode),
    .B (chain_end),
    .X (scan_out)
  );

endmodule
