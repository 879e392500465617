// Late term proof

module late_term_proof #(
  parameter int LANES = 104
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             search_start,
  input  logic             search_abort,

  input  logic             acc_req,
  input  logic             acc_set,
  input  logic [6:0]       acc_lane,
  input  logic             acc_half,
  input  logic             acc_win_first,
  input  logic             acc_win_last,
  input  logic             acc_search_last,

  input  logic             cfg_header_taken,
  input  logic [7:0]       cfg_windows,
  input  logic [4:0]       cfg_nc_shift,
  input  logic [7:0]       cfg_tag,
  input  logic [15:0]      stat_discards,
  input  logic [15:0]      stat_ms,
  input  logic [7:0]       stat_windows,
  input  logic [15:0]      stat_waits,
  input  logic [3:0][31:0] coh_rdata,
  input  logic [1:0][31:0] nc_wdata,
  input  logic             res_ready
);

  localparam logic [6:0] LAST_LANE = 7'(LANES - 1);

  logic            acc_take;
  logic            dump_start;
  logic            dump_set;
  logic            dump_first;
  logic            dump_peak;
  logic [3:0]      coh_valid;
  logic [3:0]      coh_acc;
  logic [3:0][8:0] coh_addr;
  logic            dump_valid;
  logic [9:0]      dump_cell;
  logic            dump_set_out;
  logic            dump_peak_out;
  logic [1:0]      nc_valid;
  logic [1:0][8:0] nc_addr;
  logic            nc_set;
  logic            nc_first;
  logic            landed;
  logic            landed_set;
  logic            landed_search_last;
  logic            dump_done;
  logic [15:0]     power;
  logic            res_valid;
  logic [31:0]     res_data;
  logic            res_busy;
  logic            search_end;
  logic            done;

  // Scheduler and dump unit, wired as in the top
  acq_bank_sched #(
    .LANES (LANES)
  ) u_bank_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .acc_req            (acc_req),
    .acc_set            (acc_set),
    .acc_lane           (acc_lane),
    .acc_half           (acc_half),
    .acc_win_first      (acc_win_first),
    .acc_win_last       (acc_win_last),
    .acc_search_last    (acc_search_last),
    .acc_take           (acc_take),
    .dump_start         (dump_start),
    .dump_set           (dump_set),
    .dump_first         (dump_first),
    .dump_peak          (dump_peak),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .coh_valid          (coh_valid),
    .coh_acc            (coh_acc),
    .coh_addr           (coh_addr),
    .dump_valid         (dump_valid),
    .dump_cell          (dump_cell),
    .dump_set_out       (dump_set_out),
    .dump_peak_out      (dump_peak_out),
    .nc_valid           (nc_valid),
    .nc_addr            (nc_addr),
    .nc_set             (nc_set),
    .nc_first           (nc_first),
    .landed             (landed),
    .landed_set         (landed_set),
    .landed_search_last (landed_search_last),
    .dump_done          (dump_done)
  );

  acq_dump u_dump (
    .clk                (clk),
    .rst_n              (rst_n),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .cfg_header_taken   (cfg_header_taken),
    .cfg_windows        (cfg_windows),
    .cfg_nc_shift       (cfg_nc_shift),
    .cfg_tag            (cfg_tag),
    .stat_discards      (stat_discards),
    .stat_ms            (stat_ms),
    .stat_windows       (stat_windows),
    .stat_waits         (stat_waits),
    .landed             (landed),
    .landed_set         (landed_set),
    .landed_search_last (landed_search_last),
    .dump_done          (dump_done),
    .dump_start         (dump_start),
    .dump_set           (dump_set),
    .dump_first         (dump_first),
    .dump_peak          (dump_peak),
    .dump_valid         (dump_valid),
    .dump_cell          (dump_cell),
    .dump_set_out       (dump_set_out),
    .dump_peak_out      (dump_peak_out),
    .coh_rdata          (coh_rdata),
    .power              (power),
    .nc_wdata           (nc_wdata),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_ready          (res_ready),
    .res_busy           (res_busy),
    .search_end         (search_end),
    .done               (done)
  );

  // Reset in the first cycle only
  // Later resets are left out. The reset synchronizer resets every unit at once, which returns
  // the block to this first state.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    assume (rst_n == reset_done);
  end

  // Track the position of the next accumulate in the rotator's order
  logic       ms_open;
  logic [6:0] next_lane;
  logic       next_half;
  logic       ms_first;
  logic       ms_last;
  logic       window_open;
  logic       window_set;
  logic [2:0] windows_owed;
  logic       ms_end;
  logic       window_end;

  assign ms_end = acc_take & acc_half & (acc_lane == LAST_LANE);
  assign window_end = ms_end & acc_win_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_open <= 1'b0;
      next_lane <= 7'd0;
      next_half <= 1'b0;
      ms_first <= 1'b0;
      ms_last <= 1'b0;
      window_open <= 1'b0;
      window_set <= 1'b0;
    end else if (search_start || search_abort) begin
      ms_open <= 1'b0;
      next_lane <= 7'd0;
      next_half <= 1'b0;
      window_open <= 1'b0;
      window_set <= 1'b0;
    end else if (acc_take) begin
      ms_open <= ~ms_end;
      next_half <= ~acc_half;
      if (acc_half) begin
        next_lane <= ms_end ? 7'd0 : acc_lane + 7'd1;
      end
      if (!ms_open) begin
        ms_first <= acc_win_first;
        ms_last <= acc_win_last;
      end
      if (ms_end) begin
        window_open <= ~acc_win_last;
        window_set <= window_set ^ acc_win_last;
      end
    end
  end

  // Count the windows whose last accumulate was taken and whose dump is not done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_owed <= 3'd0;
    end else if (search_abort) begin
      windows_owed <= 3'd0;
    end else if (window_end && !dump_done && windows_owed != 3'd7) begin
      windows_owed <= windows_owed + 3'd1;
    end else if (dump_done && !window_end && windows_owed != 3'd0) begin
      windows_owed <= windows_owed - 3'd1;
    end
  end

  // Keep the stream port's pulses apart
  // Both pulses come from decodes of one stream word, one for a header and one for a payload.
  always_comb begin
    assume (!(search_start && search_abort));
  end

  // Start a search only on an idle block
  // The stream port starts a search only after reset, after an abort or after the result of the
  // last window, so no request is held and every landed window has been dumped.
  always_comb begin
    if (search_start) begin
      assume (!acc_req && !ms_open && !window_open && windows_owed == 3'd0);
    end
  end

  // Offer lanes in order, with the flags of the window and millisecond
  // Each millisecond brings lane 0 to L - 1, each as half 0 then half 1. Every accumulate of a
  // millisecond has the same flags, and win_first is set on the first millisecond of a window only.
  // The set is the window count's low bit, so it is 0 for the first window of a search and
  // alternates. Requests after an abort start a new window, as a new search would.
  always_comb begin
    if (acc_req) begin
      assume (acc_lane == next_lane && acc_half == next_half && acc_set == window_set);
      if (ms_open) begin
        assume (acc_win_first == ms_first && acc_win_last == ms_last);
      end else begin
        assume (acc_win_first == ~window_open);
      end
    end
  end

`ifndef LATE_TERM_ONLY
  // Strengthen the induction
  // These invariants are proved with the term. Without them, induction reaches states that the
  // block can't reach, such as a pending dump beside an idle scheduler.
  logic       sched_busy;
  logic       land_busy;
  logic [2:0] windows_undumped;

  assign sched_busy = dump_start | u_bank_sched.dump_run | (|u_bank_sched.done_flag) | dump_done;
  assign land_busy = (|u_bank_sched.land_flag) | landed;
  assign windows_undumped = 3'($countones({u_bank_sched.land_flag, landed, u_bank_sched.dirty}));

  always_comb begin
    if (reset_done) begin
      // Check the position counters
      assert (next_lane <= LAST_LANE);
      assert (ms_open || (next_lane == 7'd0 && !next_half));

      // Check one dump at a time, the same in both units
      assert ($countones({dump_start, u_bank_sched.dump_run, u_bank_sched.done_flag, dump_done}) <= 1);
      assert (u_dump.dump_busy == sched_busy);

      // Check that every dump and pending window holds its set dirty
      if (dump_start) assert (u_bank_sched.dirty[dump_set]);
      if (u_bank_sched.dump_run) assert (u_bank_sched.dirty[u_bank_sched.dump_set_q]);
      for (int i = 0; i < 8; i++) begin
        if (u_bank_sched.done_flag[i]) assert (u_bank_sched.dirty[u_bank_sched.done_set[i]]);
      end
      if (dump_done) assert (u_bank_sched.dirty[u_bank_sched.done_set[8]]);
      if (u_dump.dump_pending) assert (u_bank_sched.dirty[u_dump.pending_set]);

      // Check that a started window's set is clean
      if (ms_open || window_open) assert (!u_bank_sched.dirty[window_set]);

      // Check that a landing window is alone, of the other set, and not dirty
      assert ($countones({u_bank_sched.land_flag, landed}) <= 1);
      if (land_busy) assert (!window_open && next_lane <= 7'd3);
      for (int i = 0; i < 4; i++) begin
        if (u_bank_sched.land_flag[i]) begin
          assert (u_bank_sched.land_set[i] != window_set && !u_bank_sched.dirty[u_bank_sched.land_set[i]]);
        end
      end
      if (landed) assert (landed_set != window_set && !u_bank_sched.dirty[landed_set]);

      // Check the count of windows not yet dumped
      assert (windows_owed == windows_undumped);

      // Check that a pending window waits behind a dump of the next window's set, which has not
      // started
      if (u_dump.dump_pending) begin
        assert (!dump_start && !land_busy && !ms_open && !window_open);
        assert (u_dump.pending_set != window_set);
        if (u_bank_sched.dump_run) assert (u_bank_sched.dump_set_q == window_set);
        for (int i = 0; i < 8; i++) begin
          if (u_bank_sched.done_flag[i]) assert (u_bank_sched.done_set[i] == window_set);
        end
        if (dump_done) assert (u_bank_sched.done_set[8] == window_set);
      end
    end
  end

`endif

  // Check that no window lands in the cycle that a pending dump issues
  always_comb begin
    if (reset_done) begin
      late_term : assert (!(u_dump.dump_pending && u_dump.u_late_count.pending_seen && u_dump.dump_start));
    end
  end

`ifdef LATE_TERM_REACH
  // Claim that no window is ever pending, which must fail
  always_comb begin
    if (reset_done) begin
      no_pending : assert (!u_dump.dump_pending);
    end
  end
`endif

endmodule
