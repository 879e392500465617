// Wipe-off as the array reads it

module acq_wipeoff_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              search_start,
  input  logic              search_abort,
  input  logic [31:0]       cfg_carrier_step,

  input  logic              pair_valid,
  input  logic [7:0]        pair_data,
  input  logic              pair_last,
  input  logic              pair_set,
  input  logic              pair_win_first,
  input  logic              pair_win_last,
  input  logic              pair_search_last,

  output logic              wipe_valid,
  output logic signed [4:0] wipe_i0,
  output logic signed [4:0] wipe_q0,
  output logic signed [4:0] wipe_i1,
  output logic signed [4:0] wipe_q1,
  output logic              wipe_last,
  output logic              wipe_set_read,
  output logic              wipe_win_first,
  output logic              wipe_win_last,
  output logic              wipe_search_last
);

  logic wipe_set;

  acq_wipeoff u_wipeoff (
    .clk              (clk),
    .rst_n            (rst_n),
    .search_start     (search_start),
    .search_abort     (search_abort),
    .cfg_carrier_step (cfg_carrier_step),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_last        (pair_last),
    .pair_set         (pair_set),
    .pair_win_first   (pair_win_first),
    .pair_win_last    (pair_win_last),
    .pair_search_last (pair_search_last),
    .wipe_valid       (wipe_valid),
    .wipe_i0          (wipe_i0),
    .wipe_q0          (wipe_q0),
    .wipe_i1          (wipe_i1),
    .wipe_q1          (wipe_q1),
    .wipe_last        (wipe_last),
    .wipe_set         (wipe_set),
    .wipe_win_first   (wipe_win_first),
    .wipe_win_last    (wipe_win_last),
    .wipe_search_last (wipe_search_last)
  );

  // The correlator array reads wipe_set only where drain_set loads it, on entry_boundary
  // (wipe_valid & wipe_last), so show it only there.
  assign wipe_set_read = wipe_valid & wipe_last & wipe_set;

endmodule
