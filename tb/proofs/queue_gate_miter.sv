// Queue gate miter

`define QUEUE_GATE_STATE(unit) { \
  unit.link_valid, unit.link_ready, unit.link_data, \
  unit.write_pointer, unit.read_pointer, unit.queue_count, unit.in_ready, \
  unit.aligned, unit.align_match, unit.payload_left, unit.payload_type, \
  unit.stage_prn, unit.stage_window_ms, unit.stage_windows, unit.stage_coh_shift, \
  unit.stage_carrier_step, unit.stage_code_rate, unit.stage_start_chip, unit.stage_start_frac, \
  unit.cfg_prn, unit.cfg_window_ms, unit.cfg_windows, unit.cfg_coh_shift, \
  unit.cfg_carrier_step, unit.cfg_code_rate, unit.cfg_start_chip, unit.cfg_start_frac, \
  unit.cfg_nc_shift, unit.cfg_tag, \
  unit.search_state, unit.search_start, unit.search_abort, \
  unit.search_start_sched, unit.search_abort_sched, unit.cfg_header_taken, \
  unit.sample_rest, unit.sample_left, \
  unit.pair_in_ms, unit.ms_in_window, unit.stat_ms, unit.stat_windows, unit.stat_waits, \
  unit.discard_count, unit.stat_discards, \
  unit.pair_valid, unit.pair_data, unit.pair_last, unit.pair_set, \
  unit.pair_win_first, unit.pair_win_last, unit.pair_search_last }

module queue_gate_miter #(
  parameter int QUEUE_WORDS = 32
) (
  input  logic        clk,
  input  logic        started,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        code_ready,
  input  logic        chain_free,
  input  logic        res_busy,
  input  logic        search_end
);

  localparam int POINTER_BITS = $clog2(QUEUE_WORDS);
  localparam int COUNT_BITS   = $clog2(QUEUE_WORDS + 1);

  // port outputs of each copy
  typedef struct packed {
    logic        in_ready;
    logic        search_start;
    logic        search_abort;
    logic        search_start_sched;
    logic        search_abort_sched;
    logic        cfg_header_taken;
    logic [4:0]  cfg_prn;
    logic [7:0]  cfg_windows;
    logic [3:0]  cfg_coh_shift;
    logic [31:0] cfg_carrier_step;
    logic [31:0] cfg_code_rate;
    logic [9:0]  cfg_start_chip;
    logic [31:0] cfg_start_frac;
    logic [4:0]  cfg_nc_shift;
    logic [7:0]  cfg_tag;
    logic        pair_valid;
    logic [7:0]  pair_data;
    logic        pair_last;
    logic        pair_set;
    logic        pair_win_first;
    logic        pair_win_last;
    logic        pair_search_last;
    logic [15:0] stat_discards;
    logic [15:0] stat_ms;
    logic [7:0]  stat_windows;
    logic [15:0] stat_waits;
  } port_outputs_t;

  port_outputs_t design_out;
  port_outputs_t mutant_out;

  acq_stream_port #(
    .QUEUE_WORDS (QUEUE_WORDS)
  ) u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (design_out.in_ready),
    .search_start       (design_out.search_start),
    .search_abort       (design_out.search_abort),
    .search_start_sched (design_out.search_start_sched),
    .search_abort_sched (design_out.search_abort_sched),
    .cfg_header_taken   (design_out.cfg_header_taken),
    .cfg_prn            (design_out.cfg_prn),
    .cfg_windows        (design_out.cfg_windows),
    .cfg_coh_shift      (design_out.cfg_coh_shift),
    .cfg_carrier_step   (design_out.cfg_carrier_step),
    .cfg_code_rate      (design_out.cfg_code_rate),
    .cfg_start_chip     (design_out.cfg_start_chip),
    .cfg_start_frac     (design_out.cfg_start_frac),
    .cfg_nc_shift       (design_out.cfg_nc_shift),
    .cfg_tag            (design_out.cfg_tag),
    .pair_valid         (design_out.pair_valid),
    .pair_data          (design_out.pair_data),
    .pair_last          (design_out.pair_last),
    .pair_set           (design_out.pair_set),
    .pair_win_first     (design_out.pair_win_first),
    .pair_win_last      (design_out.pair_win_last),
    .pair_search_last   (design_out.pair_search_last),
    .code_ready         (code_ready),
    .chain_free         (chain_free),
    .stat_discards      (design_out.stat_discards),
    .stat_ms            (design_out.stat_ms),
    .stat_windows       (design_out.stat_windows),
    .stat_waits         (design_out.stat_waits),
    .res_busy           (res_busy),
    .search_end         (search_end)
  );

  acq_stream_port_mutant #(
    .QUEUE_WORDS (QUEUE_WORDS)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (mutant_out.in_ready),
    .search_start       (mutant_out.search_start),
    .search_abort       (mutant_out.search_abort),
    .search_start_sched (mutant_out.search_start_sched),
    .search_abort_sched (mutant_out.search_abort_sched),
    .cfg_header_taken   (mutant_out.cfg_header_taken),
    .cfg_prn            (mutant_out.cfg_prn),
    .cfg_windows        (mutant_out.cfg_windows),
    .cfg_coh_shift      (mutant_out.cfg_coh_shift),
    .cfg_carrier_step   (mutant_out.cfg_carrier_step),
    .cfg_code_rate      (mutant_out.cfg_code_rate),
    .cfg_start_chip     (mutant_out.cfg_start_chip),
    .cfg_start_frac     (mutant_out.cfg_start_frac),
    .cfg_nc_shift       (mutant_out.cfg_nc_shift),
    .cfg_tag            (mutant_out.cfg_tag),
    .pair_valid         (mutant_out.pair_valid),
    .pair_data          (mutant_out.pair_data),
    .pair_last          (mutant_out.pair_last),
    .pair_set           (mutant_out.pair_set),
    .pair_win_first     (mutant_out.pair_win_first),
    .pair_win_last      (mutant_out.pair_win_last),
    .pair_search_last   (mutant_out.pair_search_last),
    .code_ready         (code_ready),
    .chain_free         (chain_free),
    .stat_discards      (mutant_out.stat_discards),
    .stat_ms            (mutant_out.stat_ms),
    .stat_windows       (mutant_out.stat_windows),
    .stat_waits         (mutant_out.stat_waits),
    .res_busy           (res_busy),
    .search_end         (search_end)
  );

  // hold the functional mode
  // The scan enable opens every queue gate, and the mutant's word 10 would then load at the
  // falling edge while it holds the head. Functional runs hold it low.
  always_comb begin
    assume (!scan_en);
  end

  // start both copies alike, in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (`QUEUE_GATE_STATE(u_design) == `QUEUE_GATE_STATE(u_mutant));
      assume (u_design.queue_word == u_mutant.queue_word);
    end
  end

  // compare the ports
  always_comb begin
    if (started) begin
      assert (design_out == mutant_out);
    end
  end

`ifndef QUEUE_GATE_OUTPUTS_ONLY

  // match every register outside the queue
  always_comb begin
    if (started) begin
      assert (`QUEUE_GATE_STATE(u_design) == `QUEUE_GATE_STATE(u_mutant));
    end
  end

  // bound the queue
  // A word is taken only with link_ready, which is in_ready one cycle late, so the count never
  // passes 32 and no word that holds an entry is written.
  always_comb begin
    if (started) begin
      assert (u_design.queue_count <= COUNT_BITS'(QUEUE_WORDS));
      assert (!u_design.link_ready || u_design.queue_count <= COUNT_BITS'(QUEUE_WORDS - 1));
      assert (!u_design.in_ready || u_design.queue_count <= COUNT_BITS'(QUEUE_WORDS - 2));
      assert (u_design.write_pointer == u_design.read_pointer + POINTER_BITS'(u_design.queue_count));
    end
  end

  // match every word that holds an entry
  for (genvar word = 0; word < QUEUE_WORDS; word++) begin : g_word
    logic [POINTER_BITS-1:0] depth;
    assign depth = POINTER_BITS'(word) - u_design.read_pointer;

    always_comb begin
      if (started && COUNT_BITS'(depth) < u_design.queue_count) begin
        assert (u_design.queue_word[word] == u_mutant.queue_word[word]);
      end
    end
  end

`endif

endmodule
