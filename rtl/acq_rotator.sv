// Doppler bin rotator

module acq_rotator #(
  parameter int LANES = 104
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              search_start,
  input  logic              search_abort,
  input  logic [3:0]        cfg_coh_shift,

  input  logic              drain_valid,
  output logic              drain_take,
  input  logic signed [15:0] drain_i,
  input  logic signed [15:0] drain_q,
  input  logic [6:0]        drain_lane,
  input  logic              drain_set,
  input  logic              drain_win_first,
  input  logic              drain_win_last,
  input  logic              drain_search_last,

  output logic              acc_req,
  output logic              acc_set,
  output logic [6:0]        acc_lane,
  output logic              acc_half,
  output logic              acc_win_first,
  output logic              acc_win_last,
  output logic              acc_search_last,
  input  logic              acc_take,

  output logic [3:0][31:0]  acc_wdata
);

  localparam logic [6:0] LAST_LANE = 7'(LANES - 1);

  // Nearest integers to 127 cos(2 pi j / 64), read at j - 16 for 127 sin(2 pi j / 64)
  localparam logic signed [7:0] COS_TABLE [64] = '{
     8'sd127,  8'sd126,  8'sd125,  8'sd122,  8'sd117,  8'sd112,  8'sd106,  8'sd98,
     8'sd90,   8'sd81,   8'sd71,   8'sd60,   8'sd49,   8'sd37,   8'sd25,   8'sd12,
     8'sd0,   -8'sd12,  -8'sd25,  -8'sd37,  -8'sd49,  -8'sd60,  -8'sd71,  -8'sd81,
    -8'sd90,  -8'sd98,  -8'sd106, -8'sd112, -8'sd117, -8'sd122, -8'sd125, -8'sd126,
    -8'sd127, -8'sd126, -8'sd125, -8'sd122, -8'sd117, -8'sd112, -8'sd106, -8'sd98,
    -8'sd90,  -8'sd81,  -8'sd71,  -8'sd60,  -8'sd49,  -8'sd37,  -8'sd25,  -8'sd12,
     8'sd0,    8'sd12,   8'sd25,   8'sd37,   8'sd49,   8'sd60,   8'sd71,   8'sd81,
     8'sd90,   8'sd98,   8'sd106,  8'sd112,  8'sd117,  8'sd122,  8'sd125,  8'sd126
  };

  // Request fields carried with each lane
  typedef struct packed {
    logic       set;
    logic [6:0] lane;
    logic       half;
    logic       win_first;
    logic       win_last;
    logic       search_last;
  } tag_t;

  // Bin phases and the coefficients of their phasors
  logic        [15:0] phase [8];
  logic signed [7:0]  phasor_cos [8];
  logic signed [7:0]  phasor_sin [8];
  logic signed [7:0]  coef_cos [8];
  logic signed [8:0]  coef_diff [8];
  logic signed [8:0]  coef_nsum [8];

  // Lane register, bins 0 to 3 then bins 4 to 7
  logic               lane_valid;
  tag_t               lane_tag;
  logic signed [15:0] lane_i;
  logic signed [15:0] lane_q;
  logic signed [16:0] lane_sum;

  // Three products a bin
  logic                     prod_valid;
  tag_t                     prod_tag;
  logic signed [23:0]       prod_sum [4];
  logic signed [23:0]       prod_i [4];
  logic signed [23:0]       prod_q [4];

  // Rotated sums before shift
  logic signed [23:0]       rot_i [4];
  logic signed [23:0]       rot_q [4];

  // Shifted and saturated addends
  logic        [3:0][31:0]  addend;

  // Skid buffer, head and spare entry
  logic                     head_valid;
  tag_t                     head_tag;
  logic        [3:0][31:0]  head_addend;
  logic                     spare_valid;
  tag_t                     spare_tag;
  logic        [3:0][31:0]  spare_addend;

  logic flow;
  logic lane_step;

  // Hold the pipeline while the spare entry is full
  assign flow = ~spare_valid;
  assign drain_take = (~lane_valid | lane_tag.half) & flow;
  assign lane_step = flow & lane_valid & lane_tag.half & (lane_tag.lane == LAST_LANE);

  // Step the bin phases once a millisecond
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (search_start) begin
        phase[b] <= 16'd0;
      end else if (lane_step) begin
        phase[b] <= phase[b] + 16'((2 * b - 7) * 1638);
      end
    end
  end

  // Look up the phasors, constant over a drain
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      phasor_cos[b] = COS_TABLE[phase[b][15:10]];
      phasor_sin[b] = COS_TABLE[6'(phase[b][15:10] - 6'd16)];
    end
  end

  // Form C, C - S and -(C + S) for the three-product rotation
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      coef_cos[b] <= phasor_cos[b];
      coef_diff[b] <= phasor_cos[b] - phasor_sin[b];
      coef_nsum[b] <= -(phasor_cos[b] + phasor_sin[b]);
    end
  end

  // Take a lane from the drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (search_abort) begin
      lane_valid <= 1'b0;
    end else if (drain_take && drain_valid) begin
      lane_valid <= 1'b1;
    end else if (flow && lane_tag.half) begin
      lane_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take && drain_valid) begin
      lane_i <= drain_i;
      lane_q <= drain_q;
      lane_sum <= drain_i + drain_q;
      lane_tag.set <= drain_set;
      lane_tag.lane <= drain_lane;
      lane_tag.half <= 1'b0;
      lane_tag.win_first <= drain_win_first;
      lane_tag.win_last <= drain_win_last;
      lane_tag.search_last <= drain_search_last;
    end else if (flow && lane_valid) begin
      lane_tag.half <= 1'b1;
    end
  end

  // Multiply one half lane for four bins
  // Each bin takes three products instead of four:
  // RI = C (SI + SQ) - SQ (C - S) and RQ = C (SI + SQ) - SI (C + S).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else if (search_abort) begin
      prod_valid <= 1'b0;
    end else if (flow) begin
      prod_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow && lane_valid) begin
      prod_tag <= lane_tag;
      for (int k = 0; k < 4; k++) begin
        prod_sum[k] <= lane_sum * coef_cos[{lane_tag.half, 2'(k)}];
        prod_i[k] <= lane_i * coef_nsum[{lane_tag.half, 2'(k)}];
        prod_q[k] <= lane_q * coef_diff[{lane_tag.half, 2'(k)}];
      end
    end
  end

  // Add, shift and saturate to 16 bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rot_i[k] = prod_sum[k] - prod_q[k];
      rot_q[k] = prod_sum[k] + prod_i[k];
      addend[k] = {saturate(rot_q[k] >>> cfg_coh_shift), saturate(rot_i[k] >>> cfg_coh_shift)};
    end
  end

  // Offer requests through the skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (search_abort) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= ~acc_take;
    end else if (prod_valid) begin
      spare_valid <= head_valid & ~acc_take;
      head_valid <= 1'b1;
    end else if (acc_take) begin
      head_valid <= 1'b0;
    end
  end

  // Fill the free spare entry every cycle, so that only the head waits for the grant
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_tag <= prod_tag;
      spare_addend <= addend;
    end
    if (spare_valid) begin
      if (acc_take) begin
        head_tag <= spare_tag;
        head_addend <= spare_addend;
      end
    end else if (prod_valid && (!head_valid || acc_take)) begin
      head_tag <= prod_tag;
      head_addend <= addend;
    end
  end

  assign acc_req = head_valid;
  assign acc_set = head_tag.set;
  assign acc_lane = head_tag.lane;
  assign acc_half = head_tag.half;
  assign acc_win_first = head_tag.win_first;
  assign acc_win_last = head_tag.win_last;
  assign acc_search_last = head_tag.search_last;

  // Register the head's addends, which hold the granted ones after edge G
  always_ff @(posedge clk) begin
    acc_wdata <= head_addend;
  end

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
