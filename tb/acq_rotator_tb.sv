// Rotator unit testbench

`timescale 1ns / 1ps

module acq_rotator_tb;

  localparam int Lanes = 104;
  localparam int MaxPrinted = 10;
  localparam int ResetCycles = 4;
  localparam int QuietCycles = 6;

  localparam int StageIdle = 0;
  localparam int StageRunning = 1;
  localparam int StageFlushing = 2;

  // Shared inputs
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              search_start = 1'b0;
  logic              search_abort = 1'b0;
  logic [3:0]        cfg_coh_shift = '0;
  logic              drain_valid = 1'b0;
  logic signed [15:0] drain_i = '0;
  logic signed [15:0] drain_q = '0;
  logic [6:0]        drain_lane = '0;
  logic              drain_set = 1'b0;
  logic              drain_win_first = 1'b0;
  logic              drain_win_last = 1'b0;
  logic              drain_search_last = 1'b0;
  logic              acc_take = 1'b0;

  // Outputs of the rotator under test
  logic              drain_take;
  logic              acc_req;
  logic              acc_set;
  logic [6:0]        acc_lane;
  logic              acc_half;
  logic              acc_win_first;
  logic              acc_win_last;
  logic              acc_search_last;
  logic [3:0][31:0]  acc_wdata;

  // Outputs of the reference
  logic              ref_drain_take;
  logic              ref_acc_req;
  logic              ref_acc_set;
  logic [6:0]        ref_acc_lane;
  logic              ref_acc_half;
  logic              ref_acc_win_first;
  logic              ref_acc_win_last;
  logic              ref_acc_search_last;
  logic [3:0][31:0]  ref_acc_wdata;

  acq_rotator #(
    .LANES (Lanes)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .cfg_coh_shift     (cfg_coh_shift),
    .drain_valid       (drain_valid),
    .drain_take        (drain_take),
    .drain_i           (drain_i),
    .drain_q           (drain_q),
    .drain_lane        (drain_lane),
    .drain_set         (drain_set),
    .drain_win_first   (drain_win_first),
    .drain_win_last    (drain_win_last),
    .drain_search_last (drain_search_last),
    .acc_req           (acc_req),
    .acc_set           (acc_set),
    .acc_lane          (acc_lane),
    .acc_half          (acc_half),
    .acc_win_first     (acc_win_first),
    .acc_win_last      (acc_win_last),
    .acc_search_last   (acc_search_last),
    .acc_take          (acc_take),
    .acc_wdata         (acc_wdata)
  );

  acq_rotator_ref #(
    .LANES (Lanes)
  ) reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .cfg_coh_shift     (cfg_coh_shift),
    .drain_valid       (drain_valid),
    .drain_take        (ref_drain_take),
    .drain_i           (drain_i),
    .drain_q           (drain_q),
    .drain_lane        (drain_lane),
    .drain_set         (drain_set),
    .drain_win_first   (drain_win_first),
    .drain_win_last    (drain_win_last),
    .drain_search_last (drain_search_last),
    .acc_req           (ref_acc_req),
    .acc_set           (ref_acc_set),
    .acc_lane          (ref_acc_lane),
    .acc_half          (ref_acc_half),
    .acc_win_first     (ref_acc_win_first),
    .acc_win_last      (ref_acc_win_last),
    .acc_search_last   (ref_acc_search_last),
    .acc_take          (acc_take),
    .acc_wdata         (ref_acc_wdata)
  );

  // Run settings
  int seed = 1;
  int cycle_limit = 40000;
  real period_ns = 10.0;

  // Counts
  int cycle = 0;
  int misses = 0;
  int cycles_missed = 0;
  int grants = 0;
  int lanes_taken = 0;
  int waits_without_product = 0;
  int searches = 0;
  int aborts = 0;

  // Stimulus state
  logic [31:0] drain_random = 32'h1;
  logic [31:0] grant_random = 32'h2;
  int stage = StageIdle;
  int idle_left = 0;
  int lanes_left = 0;
  int gap_left = 0;
  int abort_at = -1;
  int search_cycle = 0;
  int search_first_cycle = 0;
  int search_lanes = 0;
  int quiet = 0;
  int grant_mode = 0;
  int wait_left = -1;
  logic drain_taken = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic logic [31:0] step_random(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // Draw from low to high, one source for the drain and one for the grants
  function automatic int drain_draw(input int low, input int high);
    drain_random = step_random(drain_random);
    return low + int'(drain_random[31:8]) % (high - low + 1);
  endfunction

  function automatic int grant_draw(input int low, input int high);
    grant_random = step_random(grant_random);
    return low + int'(grant_random[31:8]) % (high - low + 1);
  endfunction

  // Idle cycles before the next offer
  function automatic int draw_gap();
    int roll;
    roll = drain_draw(0, 99);
    if (roll < 45)
      return 0;
    else if (roll < 65)
      return 1;
    else if (roll < 80)
      return drain_draw(2, 3);
    else if (roll < 92)
      return drain_draw(4, 10);
    else
      return drain_draw(11, 40);
  endfunction

  // Stall before the next grant, by the search's grant mode
  function automatic int draw_wait();
    int roll;
    roll = grant_draw(0, 99);
    case (grant_mode)
      0: begin
        if (roll < 70)
          return 0;
        else if (roll < 95)
          return 1;
        else
          return grant_draw(2, 3);
      end
      1: begin
        if (roll < 35)
          return 0;
        else if (roll < 60)
          return 1;
        else if (roll < 80)
          return grant_draw(2, 4);
        else if (roll < 95)
          return grant_draw(5, 12);
        else
          return grant_draw(13, 40);
      end
      default: begin
        if (roll < 15)
          return 0;
        else if (roll < 30)
          return 1;
        else if (roll < 60)
          return grant_draw(2, 8);
        else if (roll < 90)
          return grant_draw(9, 40);
        else
          return grant_draw(41, 150);
      end
    endcase
  endfunction

  // Sample value, full scale at times so that the addends saturate
  function automatic logic [15:0] draw_sample();
    int roll;
    roll = drain_draw(0, 9);
    if (roll == 0)
      return 16'h7FFF;
    else if (roll == 1)
      return 16'h8000;
    else
      return 16'(drain_draw(0, 65535));
  endfunction

  // Offer the next lane, the last lane of the window more often than the rest
  task automatic offer_lane();
    drain_valid = 1'b1;
    drain_i = draw_sample();
    drain_q = draw_sample();
    drain_lane = drain_draw(0, 7) == 0 ? 7'(Lanes - 1) : 7'(drain_draw(0, Lanes - 1));
    drain_set = drain_draw(0, 1) == 1;
    drain_win_first = drain_draw(0, 3) == 0;
    drain_win_last = drain_draw(0, 3) == 0;
    drain_search_last = lanes_left == 1;
  endtask

  task automatic enter_idle();
    stage = StageIdle;
    idle_left = drain_draw(2, 40);
    cfg_coh_shift = 4'(drain_draw(0, 15));
  endtask

  task automatic report_search(input string ending);
    $display("search %0d: cycles %0d to %0d, shift %0d, grant mode %0d, %0d of %0d lanes, %s, %0d mismatches so far",
             searches, search_first_cycle, cycle, cfg_coh_shift, grant_mode, search_lanes - lanes_left,
             search_lanes, ending, misses);
  endtask

  // Drive the inputs of one cycle at the falling edge
  task automatic drive();
    search_start = 1'b0;
    search_abort = 1'b0;
    acc_take = 1'b0;

    // Retire the lane taken at the last edge
    if (drain_taken) begin
      drain_valid = 1'b0;
      lanes_left--;
      lanes_taken++;
      gap_left = draw_gap();
    end

    case (stage)
      StageIdle: begin
        if (idle_left == 0) begin
          search_start = 1'b1;
          searches++;
          search_first_cycle = cycle;
          search_lanes = drain_draw(20, 400);
          lanes_left = search_lanes;
          grant_mode = drain_draw(0, 2);
          abort_at = drain_draw(0, 3) == 0 ? drain_draw(1, 4 * search_lanes) : -1;
          search_cycle = 0;
          gap_left = drain_draw(0, 3);
          stage = StageRunning;
        end else begin
          idle_left--;
        end
      end
      StageRunning: begin
        search_cycle++;
        if (search_cycle == abort_at) begin
          search_abort = 1'b1;
          drain_valid = 1'b0;
          aborts++;
          report_search("aborted");
          enter_idle();
        end else if (!drain_valid) begin
          if (lanes_left == 0) begin
            stage = StageFlushing;
            quiet = 0;
          end else if (gap_left > 0) begin
            gap_left--;
          end else begin
            offer_lane();
          end
        end
      end
      default: begin
        quiet = ref_acc_req ? 0 : quiet + 1;
        if (quiet == QuietCycles) begin
          report_search("complete");
          enter_idle();
        end
      end
    endcase

    // Grant a waiting request after its stall
    if (ref_acc_req && !search_abort) begin
      if (wait_left < 0)
        wait_left = draw_wait();
      if (wait_left == 0) begin
        acc_take = 1'b1;
        grants++;
      end
      wait_left--;
    end else if (search_abort) begin
      wait_left = -1;
    end
  endtask

  // Report a mismatch
  task automatic check(input string port, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      misses++;
      if (misses <= MaxPrinted)
        $display("MISMATCH cycle %0d: %s is 'h%0h, reference 'h%0h", cycle, port, value, expected);
      else if (misses == MaxPrinted + 1)
        $display("MISMATCH cycle %0d: further mismatches are counted but not printed", cycle);
    end
  endtask

  // Compare every output port with the reference's
  task automatic compare();
    int misses_before;
    misses_before = misses;
    check("drain_take", 32'(drain_take), 32'(ref_drain_take));
    check("acc_req", 32'(acc_req), 32'(ref_acc_req));
    check("acc_set", 32'(acc_set), 32'(ref_acc_set));
    check("acc_lane", 32'(acc_lane), 32'(ref_acc_lane));
    check("acc_half", 32'(acc_half), 32'(ref_acc_half));
    check("acc_win_first", 32'(acc_win_first), 32'(ref_acc_win_first));
    check("acc_win_last", 32'(acc_win_last), 32'(ref_acc_win_last));
    check("acc_search_last", 32'(acc_search_last), 32'(ref_acc_search_last));
    for (int bank = 0; bank < 4; bank++)
      check($sformatf("acc_wdata[%0d]", bank), acc_wdata[bank], ref_acc_wdata[bank]);
    if (misses != misses_before)
      cycles_missed++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    drain_random = 32'h9E3779B9 ^ 32'(seed);
    grant_random = 32'h7F4A7C15 ^ (32'(seed) << 7);
    if (drain_random == 0)
      drain_random = 32'h1;
    if (grant_random == 0)
      grant_random = 32'h2;
    $display("rotator against the reference, seed %0d, %0d cycles, period %0.3f ns", seed, cycle_limit, period_ns);
    enter_idle();

    // Apply at the falling edge, compare a quarter period before the rising edge
    while (cycle < cycle_limit) begin
      @(negedge clk);
      rst_n = cycle >= ResetCycles;
      if (rst_n)
        drive();
      #(period_ns / 4.0);
      compare();

      // Note a request that waits with no product behind it, where mutant 102 acts
      if (rst_n && reference.head_valid && !reference.spare_valid && !reference.prod_valid && !acc_take && !search_abort)
        waits_without_product++;

      drain_taken = rst_n && drain_valid && ref_drain_take;
      cycle++;
      if (cycle % 10000 == 0)
        $display("cycle %0d of %0d, %0d grants, %0d mismatches", cycle, cycle_limit, grants, misses);
    end

    $display("end of run: seed %0d, %0d cycles compared, %0d searches (%0d aborted), %0d lanes, %0d grants, %0d waits without a product, %0d ports missed in %0d cycles",
             seed, cycle, searches, aborts, lanes_taken, grants, waits_without_product, misses, cycles_missed);
    if (grants == 0 || waits_without_product == 0)
      $display("the stimulus granted no request or never let a request wait without a product");
    if (misses == 0 && grants > 0 && waits_without_product > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("seed %0d: %0d mismatches", seed, misses);
    end
    $finish;
  end

endmodule
