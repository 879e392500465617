// Winning set cone miter

module win_cone_miter #(
  parameter int HIGH = -1
) (
  input  logic [40:0] in_bits,
  output logic        differ
);

  logic [15:0] peak0;
  logic [15:0] peak1;
  logic [7:0]  windows;
  logic        search_abort;
  logic        rtl_d;
  logic        netlist_d;

  // Interleave the peak bits from the least significant up, window count first. The inputs keep
  // this order in the AIG, and it serves as the BDD variable order, under which both scores
  // stay small.
  assign windows[3:0] = in_bits[3:0];
  assign windows[7:4] = (HIGH < 0) ? in_bits[7:4] : HIGH[3:0];
  assign search_abort = in_bits[8];
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_peak
    assign peak0[bit_index] = in_bits[9 + 2 * bit_index];
    assign peak1[bit_index] = in_bits[10 + 2 * bit_index];
  end

  win_cone_rtl u_rtl (
    .peak0        (peak0),
    .peak1        (peak1),
    .windows      (windows),
    .search_abort (search_abort),
    .d            (rtl_d)
  );

  win_cone_netlist u_netlist (
    .peak0        (peak0),
    .peak1        (peak1),
    .windows      (windows),
    .search_abort (search_abort),
    .d            (netlist_d)
  );

  assign differ = rtl_d != netlist_d;

endmodule
