// Queue gate proof top

module queue_gate_top;

  // toggle the clock on every step
  reg clk = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // drive free inputs, changing on any step
  wire        rst_n      = $anyseq;
  wire        scan_en    = $anyseq;
  wire        in_valid   = $anyseq;
  wire [31:0] in_data    = $anyseq;
  wire        code_ready = $anyseq;
  wire        chain_free = $anyseq;
  wire        res_busy   = $anyseq;
  wire        search_end = $anyseq;

  queue_gate_miter u_miter (
    .clk        (clk),
    .started    (started),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .code_ready (code_ready),
    .chain_free (chain_free),
    .res_busy   (res_busy),
    .search_end (search_end)
  );

endmodule
