// Revision M1 logic on spare cells

module m1_eco_logic (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       search_start,
  input  logic       dump_pending,
  input  logic       dump_start,
  input  logic       sending,
  input  logic       res_valid,
  input  logic       res_ready,
  input  logic       send_aborted,
  input  logic [2:0] send_word,
  input  logic [5:0] base_bits,
  output logic [5:0] result_bits
);

  logic [5:0] late_windows;
  logic       status_load;

  acq_late_count u_late_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_start (search_start),
    .dump_pending (dump_pending),
    .dump_start   (dump_start),
    .late_windows (late_windows)
  );

  // The base loads res_data[29:24] from base_bits, 0 in a normal status word, and holds them
  // through the same inputs, so the count is added only while a normal status word is loaded
  assign status_load = sending & (~res_valid | res_ready) & ~send_aborted & (send_word == 3'd5);
  assign result_bits = base_bits | (late_windows & {6{status_load}});

endmodule
