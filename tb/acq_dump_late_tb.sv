// Late count unit testbench

`timescale 1ns / 1ps

module acq_dump_late_tb;

  localparam int MaxLines = 1 << 18;
  localparam int MaxSearches = 64;
  localparam int MaxPrinted = 20;
  localparam int ResetCycles = 4;
  localparam int DrainCycles = 200;
  localparam int LateLimit = 63;
  localparam int HeaderLead = 7;

  // Ports
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             search_start = 1'b0;
  logic             search_abort = 1'b0;
  logic             cfg_header_taken = 1'b0;
  logic [7:0]       cfg_windows = 8'd1;
  logic [4:0]       cfg_nc_shift = 5'd14;
  logic [7:0]       cfg_tag = '0;
  logic [15:0]      stat_discards = '0;
  logic [15:0]      stat_ms = '0;
  logic [7:0]       stat_windows = '0;
  logic [15:0]      stat_waits = '0;
  logic             landed = 1'b0;
  logic             landed_set = 1'b0;
  logic             landed_search_last = 1'b0;
  logic             dump_done = 1'b0;
  logic             dump_start;
  logic             dump_set;
  logic             dump_first;
  logic             dump_peak;
  logic             dump_valid = 1'b0;
  logic [9:0]       dump_cell = '0;
  logic             dump_set_out = 1'b0;
  logic             dump_peak_out = 1'b0;
  logic [3:0][31:0] coh_rdata = '0;
  logic [15:0]      power;
  logic [1:0][31:0] nc_wdata = '0;
  logic             res_valid;
  logic [31:0]      res_data;
  logic             res_ready = 1'b1;
  logic             res_busy;
  logic             search_end;
  logic             done;

  acq_dump u_dut (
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

  // Trace
  string trace_name = "";
  string cases_dir = "tests/cases";
  logic [127:0] trace [0:MaxLines-1];
  logic [31:0] meta [0:1];
  int line_count = 0;
  real period_ns = 12.218;
  int misses = 0;
  longint cycle = 0;

  // Searches found in the trace: windows, and whether each ends in an abort
  int search_count = 0;
  int search_windows [MaxSearches];
  bit search_aborted [MaxSearches];
  bit header_line [int];

  // Reference count, from the landed and dump_done pulses alone
  bit active = 1'b0;
  int search_index = -1;
  int landed_count = 0;
  int done_count = 0;
  int late_count = 0;
  int late_landed [$];
  int late_started = 0;
  int late_started_before [2] = '{0, 0};
  int starts_seen = 0;
  int final_late = -1;
  int searches_ended = 0;
  int aborts_seen = 0;

  // Cycles in which each term of the late condition holds
  int first_term_cycles = 0;
  int second_term_cycles = 0;

  // Result packets at the port
  int packet_position = 0;
  int packet_length = 0;
  bit packet_aborted = 1'b0;
  int normal_packets = 0;
  int aborted_packets = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Report a miss
  task automatic miss(input string text);
    misses++;
    if (misses <= MaxPrinted)
      $display("MISS cycle %0d: %s", cycle, text);
    else if (misses == MaxPrinted + 1)
      $display("MISS cycle %0d: further misses are counted but not printed", cycle);
  endtask

  task automatic finish_run(input string reason);
    $display("%s: %0d cycles, %0d searches, %0d normal and %0d aborted packets, %0d misses", reason, cycle,
             search_count, normal_packets, aborted_packets, misses);
    $display("late condition: first term held in %0d cycles, second term in %0d", first_term_cycles,
             second_term_cycles);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d misses", trace_name, misses);
    end
    $finish;
  endtask

  function automatic int limited(input int count);
    return (count > LateLimit) ? LateLimit : count;
  endfunction

  // Find each search's window count and the lines that take its configuration header
  task automatic scan_trace();
    int windows;
    int last_start;
    int last_abort;
    last_start = -1;
    last_abort = -1;
    windows = 0;
    for (int t = 0; t < line_count; t++) begin

      // An abort takes the next search's header, or the header comes a few cycles before the start
      if (trace[t][17]) begin
        if (search_count == MaxSearches) begin
          miss($sformatf("more than %0d searches in the trace", MaxSearches));
          finish_run("bad trace");
        end
        search_windows[search_count] = 0;
        search_aborted[search_count] = 1'b0;
        if (last_abort < 0 || t - last_abort > HeaderLead)
          header_line[(t >= HeaderLead) ? t - HeaderLead : 0] = 1'b1;
        search_count++;
        last_start = t;
        windows = 0;
      end
      if (trace[t][18]) begin
        header_line[t] = 1'b1;
        last_abort = t;
        if (last_start >= 0)
          search_aborted[search_count - 1] = 1'b1;
        last_start = -1;
      end
      if (last_start >= 0 && trace[t][112]) begin
        windows++;
        if (trace[t][114])
          search_windows[search_count - 1] = windows;
      end
    end
    for (int s = 0; s < search_count; s++) begin
      if (!search_aborted[s] && (search_windows[s] < 1 || search_windows[s] > 255)) begin
        miss($sformatf("search %0d of the trace ends without a last window", s));
        finish_run("bad trace");
      end
      $display("search %0d: %s", s, search_aborted[s] ? "aborted" : $sformatf("%0d windows", search_windows[s]));
    end
  endtask

  // Apply the inputs of one line
  task automatic apply(input int t);
    logic [127:0] line;
    line = trace[t];
    search_start = line[17];
    search_abort = line[18];
    cfg_header_taken = header_line.exists(t);
    landed = line[112];
    landed_set = line[113];
    landed_search_last = line[114];
    dump_done = line[115];
    dump_valid = line[77];
    dump_cell = line[87:78];
    dump_set_out = line[88];
    dump_peak_out = line[89];
    if (line[17]) begin
      cfg_windows = search_aborted[search_index + 1] ? 8'd255 : 8'(search_windows[search_index + 1]);
      cfg_tag = 8'(search_index + 1);
    end
  endtask

  task automatic apply_idle();
    search_start = 1'b0;
    search_abort = 1'b0;
    cfg_header_taken = 1'b0;
    landed = 1'b0;
    landed_search_last = 1'b0;
    dump_done = 1'b0;
    dump_valid = 1'b0;
  endtask

  // Step the reference count by the pulses of this cycle
  task automatic step_reference(input int t);
    if (search_start) begin
      active = 1'b1;
      search_index++;
      landed_count = 0;
      done_count = 0;
      late_count = 0;
      late_started = 0;
      late_started_before = '{0, 0};
      starts_seen = 0;
      late_landed.delete();
      return;
    end
    if (search_abort) begin
      if (active)
        aborts_seen++;
      active = 1'b0;
      return;
    end
    if (!active)
      return;

    // Dumps of the unit: one after each landed, one at a time
    if (dump_start) begin
      if (starts_seen >= landed_count)
        miss($sformatf("dump %0d started before its window landed", starts_seen));
      if (starts_seen > done_count)
        miss($sformatf("dump %0d started while dump %0d runs", starts_seen, done_count));
      if (late_landed.size() > late_started && starts_seen == late_landed[late_started])
        late_started++;
      starts_seen++;
    end

    // A window is late when an earlier window's dump has not finished by its landed pulse
    if (dump_done) begin
      if (done_count >= starts_seen && !dump_start)
        miss($sformatf("dump_done %0d arrived with no dump of the unit running", done_count));
      done_count++;
    end
    if (landed) begin
      if (landed_count > 0 && done_count < landed_count) begin
        late_count++;
        late_landed.push_back(landed_count);
        $display("cycle %0d: window %0d landed with %0d of %0d earlier dumps done, late count %0d", t,
                 landed_count, done_count, landed_count, late_count);
      end
      landed_count++;
    end
    if (dump_done && search_index >= 0 && done_count == search_windows[search_index]
        && !search_aborted[search_index]) begin
      final_late = limited(late_count);
      searches_ended++;
      $display("cycle %0d: search %0d ended, %0d windows, %0d late, count %0d", t, search_index,
               landed_count, late_count, final_late);
    end
  endtask

  // Compare the count with the windows known late: no later than its landed pulse, no earlier
  // than a cycle after its dump starts, because either is a correct place to count it
  task automatic check_count();
    int low;
    int high;
    if (!active || search_start)
      return;
    high = limited(late_count);
    low = limited(late_started_before[1]);
    if ($isunknown(u_dut.late_windows) || int'(u_dut.late_windows) < low || int'(u_dut.late_windows) > high)
      miss($sformatf("late_windows %0d, expected %0d to %0d (%0d late windows landed, %0d of their dumps started)",
                     u_dut.late_windows, low, high, late_count, late_started));
  endtask

  // Count the cycles of each late term
  // The second term needs a window to land in the cycle of the dump_done that starts the pending
  // dump, which is the dump of the window two before it. The scheduler holds that window's first
  // drain until this dump_done has cleared its set, so a trace in window order keeps the term at 0.
  task automatic count_terms();
    if (u_dut.u_late_count.dump_pending !== 1'b1)
      return;
    if (u_dut.u_late_count.pending_seen === 1'b0)
      first_term_cycles++;
    else if (u_dut.u_late_count.dump_start === 1'b1)
      second_term_cycles++;
  endtask

  // Check the late field of every packet taken at the port
  task automatic check_packet();
    if ($isunknown(res_valid)) begin
      miss("res_valid unknown");
      return;
    end
    if (!res_valid)
      return;
    if (packet_position == 0) begin
      if (res_data[31:16] != 16'hCB5A || !(res_data[15:12] inside {4'h8, 4'h9})) begin
        miss($sformatf("result header %h", res_data));
        return;
      end
      packet_aborted = (res_data[15:12] == 4'h9);
      packet_length = int'(res_data[11:8]) + 1;
    end else if (packet_position == packet_length - 2) begin
      if (packet_aborted) begin
        if (res_data[29:24] !== 6'd0)
          miss($sformatf("aborted packet with late field %0d", res_data[29:24]));
        aborted_packets++;
      end else begin
        if (final_late < 0)
          miss("normal packet before its search ended");
        else if (res_data[29:24] !== 6'(final_late))
          miss($sformatf("normal packet with late field %0d, expected %0d", res_data[29:24], final_late));
        else
          $display("cycle %0d: packet %0d, late field %0d", cycle, normal_packets, res_data[29:24]);
        final_late = -1;
        normal_packets++;
      end
    end
    packet_position++;
    if (packet_position == packet_length)
      packet_position = 0;
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("no +trace=NAME given");
      misses++;
      finish_run("no trace");
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Load the trace
    meta[0] = 'x;
    meta[1] = 'x;
    $readmemh({cases_dir, "/", trace_name, ".meta.hex"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MaxLines) begin
      $display("trace %s has no usable meta file", trace_name);
      misses++;
      finish_run("no trace");
    end
    line_count = int'(meta[0]);
    $readmemh({cases_dir, "/", trace_name, ".trace.hex"}, trace, 0, line_count - 1);
    for (int t = 0; t < line_count; t++)
      if ($isunknown(trace[t])) begin
        miss($sformatf("line %0d of the trace is not readable", t));
        finish_run("bad trace");
      end
    $display("trace %s: %0d cycles, period %0.3f ns", trace_name, line_count, period_ns);
    scan_trace();

    // Hold reset over the rising edge before line 0
    repeat (ResetCycles)
      @(negedge clk);

    // Replay the pulses, then let the last packet out
    for (int t = 0; t < line_count + DrainCycles; t++) begin
      if (t == 0)
        rst_n = 1'b1;
      if (t < line_count)
        apply(t);
      else
        apply_idle();
      #(period_ns / 4.0);
      step_reference(t);
      check_count();
      count_terms();
      check_packet();
      late_started_before[1] = late_started_before[0];
      late_started_before[0] = late_started;
      cycle = longint'(t) + 1;
      if (t % 8192 == 8191)
        $display("cycle %0d of %0d, %0d misses", t + 1, line_count, misses);
      @(negedge clk);
    end

    // Every search must have given its packet
    if (normal_packets != searches_ended || aborted_packets != aborts_seen)
      miss($sformatf("%0d normal and %0d aborted packets, expected %0d and %0d", normal_packets,
                     aborted_packets, searches_ended, aborts_seen));
    if (searches_ended + aborts_seen != search_count)
      miss($sformatf("%0d of %0d searches ended or aborted", searches_ended + aborts_seen, search_count));
    finish_run("end of trace");
  end

endmodule
