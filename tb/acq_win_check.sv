// Winning set operand check

module acq_win_check (
  input logic        clk,
  input logic        rst_n,
  input logic        result_pending,
  input logic        sending,
  input logic        search_abort,
  input logic [15:0] peak0,
  input logic [15:0] peak1,
  input logic [7:0]  windows
);

  localparam longint MAX_PRINTED = 20;

  logic        normal_load;
  logic [15:0] peak0_last;
  logic [15:0] peak1_last;
  logic [7:0]  windows_last;

  // A normal packet loads packet_win with the compare of these operands
  assign normal_load = result_pending & ~sending & ~search_abort;

  longint cycle = 0;
  longint loads = 0;
  longint failures = 0;

  // Check that no operand changed at the edge before a normal load, which the two-cycle path needs
  always @(posedge clk) begin
    cycle++;
    if (rst_n && normal_load) begin
      loads++;
      if (peak0 !== peak0_last || peak1 !== peak1_last || windows !== windows_last) begin
        failures++;
        if (failures <= MAX_PRINTED) begin
          $display("WIN FAIL cycle %0d (%0.3f ns): operands changed before the load: peak0 %0d was %0d, peak1 %0d was %0d, windows %0d was %0d",
                   cycle, $realtime, peak0, peak0_last, peak1, peak1_last, windows, windows_last);
          $error("win check: operands changed before a load");
        end
      end
    end
    peak0_last <= peak0;
    peak1_last <= peak1;
    windows_last <= windows;
  end

  // Report the loads checked
  final begin
    if (failures == 0) begin
      $display("win check: passed, %0d normal loads checked", loads);
    end else begin
      $display("win check: failed, %0d of %0d normal loads", failures, loads);
      $error("win check failed");
    end
  end

endmodule

bind acq_dump acq_win_check u_win_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .result_pending (result_pending),
  .sending        (sending),
  .search_abort   (search_abort),
  .peak0          (peaks[0][0].power),
  .peak1          (peaks[1][0].power),
  .windows        (cfg_windows)
);
