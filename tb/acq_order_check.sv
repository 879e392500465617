// Scheduler input order check

module acq_order_check #(
  parameter int LANES = 104
) (
  input logic       clk,
  input logic       rst_n,
  input logic       search_start,
  input logic       search_abort,
  input logic       acc_req,
  input logic       acc_set,
  input logic [6:0] acc_lane,
  input logic       acc_half,
  input logic       acc_win_first,
  input logic       acc_win_last,
  input logic       acc_take,
  input logic       dump_done
);

  localparam logic [6:0] LAST_LANE = 7'(LANES - 1);
  localparam longint MAX_PRINTED = 20;

  // Position of the next accumulate in the rotator's order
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

  // Follow the order as the late term proof does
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

  // Count the landed windows without their dump_done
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

  // Counts for the summary
  longint cycle = 0;
  longint requests = 0;
  longint request_cycles = 0;
  longint windows = 0;
  longint searches = 0;
  longint aborts = 0;
  longint failures = 0;

  function automatic void fail(input string rule, input string text);
    failures++;
    if (failures <= MAX_PRINTED) begin
      $display("ORDER FAIL cycle %0d (%0.3f ns): %s: %s", cycle, $realtime, rule, text);
      $error("order check: %s", rule);
    end else if (failures == MAX_PRINTED + 1) begin
      $display("ORDER FAIL cycle %0d: further failures are counted but not printed", cycle);
    end
  endfunction

  // Check the inputs in every cycle out of reset
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (search_start && search_abort) begin
        fail("A1", "search_start and search_abort together");
      end

      if (search_start && (acc_req || ms_open || window_open || windows_owed != 3'd0)) begin
        fail("A2", $sformatf("search_start with acc_req %0b, millisecond open %0b, window open %0b, %0d windows owed",
                             acc_req, ms_open, window_open, windows_owed));
      end

      if (acc_req) begin
        request_cycles++;
        if (acc_lane != next_lane || acc_half != next_half || acc_set != window_set) begin
          fail("A3", $sformatf("request lane %0d half %0b set %0b, expected lane %0d half %0b set %0b",
                               acc_lane, acc_half, acc_set, next_lane, next_half, window_set));
        end
        if (ms_open && (acc_win_first != ms_first || acc_win_last != ms_last)) begin
          fail("A3", $sformatf("lane %0d half %0b has win_first %0b win_last %0b, the millisecond began with %0b %0b",
                               acc_lane, acc_half, acc_win_first, acc_win_last, ms_first, ms_last));
        end
        if (!ms_open && acc_win_first != !window_open) begin
          fail("A3", $sformatf("millisecond starts with win_first %0b while a window is %s",
                               acc_win_first, window_open ? "open" : "not open"));
        end
      end

      if (acc_take) requests++;
      if (window_end) windows++;
      if (search_start) searches++;
      if (search_abort) aborts++;
    end
  end

  // Report the counts, and fail a run that checked no request
  final begin
    if (failures == 0 && requests > 0) begin
      $display("order check: passed, %0d requests taken in %0d request cycles, %0d windows, %0d searches, %0d aborts",
               requests, request_cycles, windows, searches, aborts);
    end else begin
      if (requests == 0) begin
        $display("ORDER FAIL cycle %0d: no request was checked", cycle);
      end
      $display("order check: failed, %0d failures, %0d requests taken in %0d request cycles, %0d windows, %0d searches, %0d aborts",
               failures, requests, request_cycles, windows, searches, aborts);
      $error("order check failed");
    end
  end

endmodule

bind chinaberry_acq acq_order_check #(
  .LANES (LANES)
) u_order_check (
  .clk           (u_bank_sched.clk),
  .rst_n         (u_bank_sched.rst_n),
  .search_start  (u_bank_sched.search_start),
  .search_abort  (u_bank_sched.search_abort),
  .acc_req       (u_bank_sched.acc_req),
  .acc_set       (u_bank_sched.acc_set),
  .acc_lane      (u_bank_sched.acc_lane),
  .acc_half      (u_bank_sched.acc_half),
  .acc_win_first (u_bank_sched.acc_win_first),
  .acc_win_last  (u_bank_sched.acc_win_last),
  .acc_take      (u_bank_sched.acc_take),
  .dump_done     (u_bank_sched.dump_done)
);
