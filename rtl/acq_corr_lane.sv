// Correlator lane

module acq_corr_lane (
  input  logic              acc_clk,
  input  logic              chain_clk,
  input  logic signed [5:0] sum_i,
  input  logic signed [5:0] diff_i,
  input  logic signed [5:0] sum_q,
  input  logic signed [5:0] diff_q,
  input  logic              code_even,
  input  logic              code_odd,
  input  logic              accumulate,
  input  logic              load,
  input  logic [31:0]       shadow_in,
  output logic [31:0]       shadow_out
);

  logic [15:0] acc_i;
  logic [15:0] acc_q;
  logic [5:0]  term_i;
  logic [5:0]  term_q;
  logic [15:0] total_i;
  logic [15:0] total_q;

  // Equal code bits take the sum of the two samples, unequal ones the
  // difference. A code bit of 1 on the even sample negates it, done as an
  // inversion here and a carry into the adder.
  assign term_i = ((code_even ^ code_odd) ? diff_i : sum_i) ^ {6{code_even}};
  assign term_q = ((code_even ^ code_odd) ? diff_q : sum_q) ^ {6{code_even}};

  assign total_i = acc_i + {{10{term_i[5]}}, term_i} + {15'd0, code_even};
  assign total_q = acc_q + {{10{term_q[5]}}, term_q} + {15'd0, code_even};

  // accumulate, or restart from zero
  always_ff @(posedge acc_clk) begin
    acc_i <= accumulate ? total_i : 16'd0;
    acc_q <= accumulate ? total_q : 16'd0;
  end

  // load the millisecond's sums, or shift the chain
  always_ff @(posedge chain_clk) begin
    shadow_out <= load ? {total_q, total_i} : shadow_in;
  end

endmodule
