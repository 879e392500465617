// Correlator array

module acq_corr_array #(
  parameter int LANES = 104
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              search_abort,

  input  logic              wipe_valid,
  input  logic signed [4:0] wipe_i0,
  input  logic signed [4:0] wipe_q0,
  input  logic signed [4:0] wipe_i1,
  input  logic signed [4:0] wipe_q1,
  input  logic              wipe_last,
  input  logic              wipe_set,
  input  logic              wipe_win_first,
  input  logic              wipe_win_last,
  input  logic              wipe_search_last,
  input  logic              code_shift,
  input  logic [1:0]        code_bits,

  output logic              chain_free,

  output logic              drain_valid,
  input  logic              drain_take,
  output logic [15:0]       drain_i,
  output logic [15:0]       drain_q,
  output logic [6:0]        drain_lane,
  output logic              drain_set,
  output logic              drain_win_first,
  output logic              drain_win_last,
  output logic              drain_search_last
);

  localparam int         GROUPS    = LANES / 8;
  localparam logic [6:0] LANE_LAST = 7'(LANES - 1);

  // entry of group 0
  logic signed [5:0] entry_sum_i;
  logic signed [5:0] entry_diff_i;
  logic signed [5:0] entry_sum_q;
  logic signed [5:0] entry_diff_q;

  // group stages
  // The valid and shift registers are packed vectors so that every reader
  // names bit k after group k, as the netlist does.
  logic [GROUPS-1:0] stage_valid;
  logic [GROUPS-1:0] stage_shift;
  logic              stage_last  [GROUPS];
  logic signed [5:0] stage_sum_i [GROUPS];
  logic signed [5:0] stage_diff_i [GROUPS];
  logic signed [5:0] stage_sum_q [GROUPS];
  logic signed [5:0] stage_diff_q [GROUPS];
  logic [9:0]        stage_code  [GROUPS];
  logic              stage_clk   [GROUPS];
  logic              acc_clk     [GROUPS];
  logic              chain_clk   [GROUPS];
  logic              load        [GROUPS];

  // lanes and chain
  logic [31:0] shadow [LANES + 1];
  logic        drain_shift;
  logic        loading;
  logic        chain_loaded;
  logic        entry_boundary;
  logic        loading_next;
  logic        drain_valid_next;

  // form the sum and difference of the pair once for every lane
  assign entry_sum_i  = 6'(wipe_i0) + 6'(wipe_i1);
  assign entry_diff_i = 6'(wipe_i0) - 6'(wipe_i1);
  assign entry_sum_q  = 6'(wipe_q0) + 6'(wipe_q1);
  assign entry_diff_q = 6'(wipe_q0) - 6'(wipe_q1);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    logic              upstream_valid;
    logic              upstream_shift;
    logic              upstream_last;
    logic signed [5:0] upstream_sum_i;
    logic signed [5:0] upstream_diff_i;
    logic signed [5:0] upstream_sum_q;
    logic signed [5:0] upstream_diff_q;
    logic [1:0]        upstream_code;
    logic              last;
    logic signed [5:0] sum_i;
    logic signed [5:0] diff_i;
    logic signed [5:0] sum_q;
    logic signed [5:0] diff_q;
    logic [9:0]        code;

    // take the pair from the wipe-off or from the group before
    if (group == 0) begin : g_entry
      assign upstream_valid  = wipe_valid;
      assign upstream_shift  = code_shift;
      assign upstream_last   = wipe_last;
      assign upstream_sum_i  = entry_sum_i;
      assign upstream_diff_i = entry_diff_i;
      assign upstream_sum_q  = entry_sum_q;
      assign upstream_diff_q = entry_diff_q;
      assign upstream_code   = code_bits;
    end else begin : g_follow
      assign upstream_valid  = stage_valid[group-1];
      assign upstream_shift  = stage_shift[group-1];
      assign upstream_last   = stage_last[group-1];
      assign upstream_sum_i  = stage_sum_i[group-1];
      assign upstream_diff_i = stage_diff_i[group-1];
      assign upstream_sum_q  = stage_sum_q[group-1];
      assign upstream_diff_q = stage_diff_q[group-1];
      assign upstream_code   = {stage_code[group-1][8], stage_code[group-1][9]};
    end

    // gate the stage, the lanes and the chain
    acq_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (upstream_shift),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[group])
    );

    acq_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (stage_shift[group]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[group])
    );

    acq_clock_gate u_chain_gate (
      .clk       (clk),
      .enable    (load[group] | drain_shift),
      .scan_en   (scan_en),
      .gated_clk (chain_clk[group])
    );

    // move the valid and shift bits every cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[group] <= 1'b0;
        stage_shift[group] <= 1'b0;
      end else begin
        stage_valid[group] <= upstream_valid & ~search_abort;
        stage_shift[group] <= upstream_shift & ~search_abort;
      end
    end

    // Bit j of the code window is the code of generator index 2p + LANES + 1
    // - 8 group - j, so two new bits enter at the bottom with each step.
    always_ff @(posedge stage_clk[group]) begin
      last   <= upstream_last;
      sum_i  <= upstream_sum_i;
      diff_i <= upstream_diff_i;
      sum_q  <= upstream_sum_q;
      diff_q <= upstream_diff_q;
      code   <= {code[7:0], upstream_code[0], upstream_code[1]};
    end

    assign stage_last[group]   = last;
    assign stage_sum_i[group]  = sum_i;
    assign stage_diff_i[group] = diff_i;
    assign stage_sum_q[group]  = sum_q;
    assign stage_diff_q[group] = diff_q;
    assign stage_code[group]   = code;

    assign load[group] = stage_valid[group] & stage_last[group];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      acq_corr_lane u_lane (
        .acc_clk    (acc_clk[group]),
        .chain_clk  (chain_clk[group]),
        .sum_i      (stage_sum_i[group]),
        .diff_i     (stage_diff_i[group]),
        .sum_q      (stage_sum_q[group]),
        .diff_q     (stage_diff_q[group]),
        .code_even  (stage_code[group][lane+2]),
        .code_odd   (stage_code[group][lane+1]),
        .accumulate (stage_valid[group] & ~stage_last[group]),
        .load       (load[group]),
        .shadow_in  (shadow[group*8+lane+1]),
        .shadow_out (shadow[group*8+lane])
      );
    end

  end

  // The chain end shifts in zeros.
  assign shadow[LANES] = 32'd0;

  assign drain_i = shadow[0][15:0];
  assign drain_q = shadow[0][31:16];

  // drain control
  assign drain_shift      = drain_take & drain_valid;
  assign entry_boundary   = wipe_valid & wipe_last;
  assign chain_loaded     = load[GROUPS-1];
  assign loading_next     = (loading | entry_boundary) & ~chain_loaded;
  assign drain_valid_next = chain_loaded | (drain_valid & ~(drain_shift & (drain_lane == LANE_LAST)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      drain_valid <= 1'b0;
      drain_lane  <= 7'd0;
      chain_free  <= 1'b1;
    end else if (search_abort) begin
      loading     <= 1'b0;
      drain_valid <= 1'b0;
      drain_lane  <= 7'd0;
      chain_free  <= 1'b1;
    end else begin
      loading     <= loading_next;
      drain_valid <= drain_valid_next;
      chain_free  <= ~loading_next & ~drain_valid_next;
      if (chain_loaded) begin
        drain_lane <= 7'd0;
      end else if (drain_shift) begin
        drain_lane <= drain_lane + 7'd1;
      end
    end
  end

  // The tags are taken as the boundary enters, when the chain is already free.
  always_ff @(posedge clk) begin
    if (entry_boundary) begin
      drain_set         <= wipe_set;
      drain_win_first   <= wipe_win_first;
      drain_win_last    <= wipe_win_last;
      drain_search_last <= wipe_search_last;
    end
  end

endmodule
