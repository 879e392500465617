// Carrier wipe-off

module acq_wipeoff (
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
  output logic              wipe_set,
  output logic              wipe_win_first,
  output logic              wipe_win_last,
  output logic              wipe_search_last
);

  logic [31:0] phase_even;
  logic [31:0] phase_odd;
  logic [31:0] pair_step;

  logic signed [4:0] mixed_i0;
  logic signed [4:0] mixed_q0;
  logic signed [4:0] mixed_i1;
  logic signed [4:0] mixed_q1;

  // Sample bits {I sign, I magnitude, Q sign, Q magnitude} give +-1 or +-3.
  function automatic logic signed [2:0] sample_value(input logic sign, input logic magnitude);
    logic signed [2:0] value;
    value = magnitude ? 3'sd3 : 3'sd1;
    return sign ? -value : value;
  endfunction

  function automatic logic signed [2:0] cos_value(input logic [2:0] phase);
    case (phase)
      3'd0:    return 3'sd2;
      3'd1:    return 3'sd1;
      3'd2:    return -3'sd1;
      3'd3:    return -3'sd2;
      3'd4:    return -3'sd2;
      3'd5:    return -3'sd1;
      3'd6:    return 3'sd1;
      default: return 3'sd2;
    endcase
  endfunction

  function automatic logic signed [2:0] sin_value(input logic [2:0] phase);
    case (phase)
      3'd0:    return 3'sd1;
      3'd1:    return 3'sd2;
      3'd2:    return 3'sd2;
      3'd3:    return 3'sd1;
      3'd4:    return -3'sd1;
      3'd5:    return -3'sd2;
      3'd6:    return -3'sd2;
      default: return -3'sd1;
    endcase
  endfunction

  // WI = I cos + Q sin
  function automatic logic signed [4:0] mix_i(input logic [3:0] sample, input logic [2:0] phase);
    logic signed [4:0] i_value;
    logic signed [4:0] q_value;
    i_value = 5'(sample_value(sample[3], sample[2]));
    q_value = 5'(sample_value(sample[1], sample[0]));
    return 5'(i_value * 5'(cos_value(phase)) + q_value * 5'(sin_value(phase)));
  endfunction

  // WQ = Q cos - I sin
  function automatic logic signed [4:0] mix_q(input logic [3:0] sample, input logic [2:0] phase);
    logic signed [4:0] i_value;
    logic signed [4:0] q_value;
    i_value = 5'(sample_value(sample[3], sample[2]));
    q_value = 5'(sample_value(sample[1], sample[0]));
    return 5'(q_value * 5'(cos_value(phase)) - i_value * 5'(sin_value(phase)));
  endfunction

  // step both phases by two samples a pair
  assign pair_step = {cfg_carrier_step[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (search_start) begin
      phase_even <= 32'd0;
      phase_odd  <= cfg_carrier_step;
    end else if (pair_valid) begin
      phase_even <= phase_even + pair_step;
      phase_odd  <= phase_odd + pair_step;
    end
  end

  // mix both samples
  assign mixed_i0 = mix_i(pair_data[3:0], phase_even[31:29]);
  assign mixed_q0 = mix_q(pair_data[3:0], phase_even[31:29]);
  assign mixed_i1 = mix_i(pair_data[7:4], phase_odd[31:29]);
  assign mixed_q1 = mix_q(pair_data[7:4], phase_odd[31:29]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_valid <= 1'b0;
    end else begin
      wipe_valid <= pair_valid & ~search_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      wipe_i0          <= mixed_i0;
      wipe_q0          <= mixed_q0;
      wipe_i1          <= mixed_i1;
      wipe_q1          <= mixed_q1;
      wipe_last        <= pair_last;
      wipe_set         <= pair_set;
      wipe_win_first   <= pair_win_first;
      wipe_win_last    <= pair_win_last;
      wipe_search_last <= pair_search_last;
    end
  end

endmodule
