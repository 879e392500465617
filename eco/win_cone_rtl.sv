// Winning set rule, reference for the cone proof

module win_cone_rtl (
  input  logic [15:0] peak0,
  input  logic [15:0] peak1,
  input  logic [7:0]  windows,
  input  logic        search_abort,
  output logic        d
);

  logic [7:0]  set0_count;
  logic [6:0]  set1_count;
  logic [23:0] set0_score;
  logic [23:0] set1_score;
  logic        set1_wins;

  // Same widths and expressions as win_rule.patch
  assign set0_count = {1'b0, windows[7:1]} + {7'd0, windows[0]};
  assign set1_count = windows[7:1];
  assign set0_score = peak0 * set1_count;
  assign set1_score = peak1 * set0_count;
  assign set1_wins = set1_score > set0_score;

  assign d = ~search_abort & set1_wins;

endmodule
