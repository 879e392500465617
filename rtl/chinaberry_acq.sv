// Chinaberry-ACQ top

module chinaberry_acq #(
  parameter int LANES = 104
) (
  input  logic        acq_clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        done,

  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched after placement, so scan_in has no reader in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic rst_sync_n;

  // Search control and configuration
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

  // Status
  logic [15:0] stat_discards;
  logic [15:0] stat_ms;
  logic [7:0]  stat_windows;
  logic [15:0] stat_waits;
  logic        res_busy;
  logic        search_end;

  // Sample pairs
  logic        pair_valid;
  logic [7:0]  pair_data;
  logic        pair_last;
  logic        pair_set;
  logic        pair_win_first;
  logic        pair_win_last;
  logic        pair_search_last;

  // Wiped samples
  logic              wipe_valid;
  logic signed [4:0] wipe_i0;
  logic signed [4:0] wipe_q0;
  logic signed [4:0] wipe_i1;
  logic signed [4:0] wipe_q1;
  logic              wipe_last;
  logic              wipe_set;
  logic              wipe_win_first;
  logic              wipe_win_last;
  logic              wipe_search_last;

  // Code
  logic       code_ready;
  logic       code_shift;
  logic [1:0] code_bits;

  // Lane drain
  logic        chain_free;
  logic        drain_valid;
  logic        drain_take;
  logic [15:0] drain_i;
  logic [15:0] drain_q;
  logic [6:0]  drain_lane;
  logic        drain_set;
  logic        drain_win_first;
  logic        drain_win_last;
  logic        drain_search_last;

  // Accumulate requests
  logic             acc_req;
  logic             acc_set;
  logic [6:0]       acc_lane;
  logic             acc_half;
  logic             acc_win_first;
  logic             acc_win_last;
  logic             acc_search_last;
  logic             acc_take;
  logic [3:0][31:0] acc_wdata;

  // Dump requests
  logic dump_start;
  logic dump_set;
  logic dump_first;
  logic dump_peak;

  // Scheduled operations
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

  // Noncoherent operation fields shared by both banks
  logic        nc_add;
  logic [3:0]  nc_mask;
  logic [15:0] power;

  // Bank slices and macros
  logic [3:0][31:0] coh_rdata;
  logic [3:0][31:0] coh_mem_rdata;
  logic [3:0]       coh_we;
  logic [3:0][8:0]  coh_waddr;
  logic [3:0][3:0]  coh_wmask;
  logic [3:0][31:0] coh_wdata;
  logic [1:0][31:0] nc_wdata;
  logic [1:0][31:0] nc_mem_rdata;
  logic [1:0]       nc_we;
  logic [1:0][8:0]  nc_waddr;
  logic [1:0][3:0]  nc_wmask;
  logic [1:0][31:0] nc_mem_wdata;

  assign scan_out = 16'd0;

  acq_reset_sync u_reset_sync (
    .clk        (acq_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_sync_n)
  );

  // Front end
  acq_stream_port #(
    .QUEUE_WORDS (32)
  ) u_stream_port (
    .clk                (acq_clk),
    .rst_n              (rst_sync_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .search_start_sched (search_start_sched),
    .search_abort_sched (search_abort_sched),
    .cfg_header_taken   (cfg_header_taken),
    .cfg_prn            (cfg_prn),
    .cfg_windows        (cfg_windows),
    .cfg_coh_shift      (cfg_coh_shift),
    .cfg_carrier_step   (cfg_carrier_step),
    .cfg_code_rate      (cfg_code_rate),
    .cfg_start_chip     (cfg_start_chip),
    .cfg_start_frac     (cfg_start_frac),
    .cfg_nc_shift       (cfg_nc_shift),
    .cfg_tag            (cfg_tag),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_last          (pair_last),
    .pair_set           (pair_set),
    .pair_win_first     (pair_win_first),
    .pair_win_last      (pair_win_last),
    .pair_search_last   (pair_search_last),
    .code_ready         (code_ready),
    .chain_free         (chain_free),
    .stat_discards      (stat_discards),
    .stat_ms            (stat_ms),
    .stat_windows       (stat_windows),
    .stat_waits         (stat_waits),
    .res_busy           (res_busy),
    .search_end         (search_end)
  );

  acq_wipeoff u_wipeoff (
    .clk              (acq_clk),
    .rst_n            (rst_sync_n),
    .search_start     (search_start),
    .search_abort     (search_abort),
    .cfg_carrier_step (cfg_carrier_step),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_last        (pair_last),
    .pair_set         (pair_set),
    .pair_win_first   (pair_win_first),
    .pair_win_last    (pair_win_last),
    .pair_search_last (pair_search_last),
    .wipe_valid       (wipe_valid),
    .wipe_i0          (wipe_i0),
    .wipe_q0          (wipe_q0),
    .wipe_i1          (wipe_i1),
    .wipe_q1          (wipe_q1),
    .wipe_last        (wipe_last),
    .wipe_set         (wipe_set),
    .wipe_win_first   (wipe_win_first),
    .wipe_win_last    (wipe_win_last),
    .wipe_search_last (wipe_search_last)
  );

  acq_code_replica #(
    .LANES (LANES)
  ) u_code_replica (
    .clk            (acq_clk),
    .rst_n          (rst_sync_n),
    .search_start   (search_start),
    .search_abort   (search_abort),
    .cfg_prn        (cfg_prn),
    .cfg_code_rate  (cfg_code_rate),
    .cfg_start_chip (cfg_start_chip),
    .cfg_start_frac (cfg_start_frac),
    .pair_valid     (pair_valid),
    .code_ready     (code_ready),
    .code_shift     (code_shift),
    .code_bits      (code_bits)
  );

  acq_corr_array #(
    .LANES (LANES)
  ) u_corr_array (
    .clk               (acq_clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .search_abort      (search_abort),
    .wipe_valid        (wipe_valid),
    .wipe_i0           (wipe_i0),
    .wipe_q0           (wipe_q0),
    .wipe_i1           (wipe_i1),
    .wipe_q1           (wipe_q1),
    .wipe_last         (wipe_last),
    .wipe_set          (wipe_set),
    .wipe_win_first    (wipe_win_first),
    .wipe_win_last     (wipe_win_last),
    .wipe_search_last  (wipe_search_last),
    .code_shift        (code_shift),
    .code_bits         (code_bits),
    .chain_free        (chain_free),
    .drain_valid       (drain_valid),
    .drain_take        (drain_take),
    .drain_i           (drain_i),
    .drain_q           (drain_q),
    .drain_lane        (drain_lane),
    .drain_set         (drain_set),
    .drain_win_first   (drain_win_first),
    .drain_win_last    (drain_win_last),
    .drain_search_last (drain_search_last)
  );

  // Back end
  acq_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk               (acq_clk),
    .rst_n             (rst_sync_n),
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

  acq_bank_sched #(
    .LANES (LANES)
  ) u_bank_sched (
    .clk                (acq_clk),
    .rst_n              (rst_sync_n),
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
    .search_start       (search_start_sched),
    .search_abort       (search_abort_sched),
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
    .clk                (acq_clk),
    .rst_n              (rst_sync_n),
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

  // Coherent banks
  acq_bank_slice #(
    .COHERENT (1'b1)
  ) u_coh_slice0 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (coh_valid[0]),
    .op_add    (coh_acc[0]),
    .op_mask   (4'b1111),
    .op_addr   (coh_addr[0]),
    .operand   (acc_wdata[0]),
    .mem_rdata (coh_mem_rdata[0]),
    .dump_data (coh_rdata[0]),
    .mem_we    (coh_we[0]),
    .mem_waddr (coh_waddr[0]),
    .mem_wmask (coh_wmask[0]),
    .mem_wdata (coh_wdata[0])
  );

  acq_sram_512x32 u_coh0 (
    .clk          (acq_clk),
    .write_enable (coh_we[0]),
    .write_addr   (coh_waddr[0]),
    .write_mask   (coh_wmask[0]),
    .write_data   (coh_wdata[0]),
    .read_enable  (coh_valid[0]),
    .read_addr    (coh_addr[0]),
    .read_data    (coh_mem_rdata[0])
  );

  acq_bank_slice #(
    .COHERENT (1'b1)
  ) u_coh_slice1 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (coh_valid[1]),
    .op_add    (coh_acc[1]),
    .op_mask   (4'b1111),
    .op_addr   (coh_addr[1]),
    .operand   (acc_wdata[1]),
    .mem_rdata (coh_mem_rdata[1]),
    .dump_data (coh_rdata[1]),
    .mem_we    (coh_we[1]),
    .mem_waddr (coh_waddr[1]),
    .mem_wmask (coh_wmask[1]),
    .mem_wdata (coh_wdata[1])
  );

  acq_sram_512x32 u_coh1 (
    .clk          (acq_clk),
    .write_enable (coh_we[1]),
    .write_addr   (coh_waddr[1]),
    .write_mask   (coh_wmask[1]),
    .write_data   (coh_wdata[1]),
    .read_enable  (coh_valid[1]),
    .read_addr    (coh_addr[1]),
    .read_data    (coh_mem_rdata[1])
  );

  acq_bank_slice #(
    .COHERENT (1'b1)
  ) u_coh_slice2 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (coh_valid[2]),
    .op_add    (coh_acc[2]),
    .op_mask   (4'b1111),
    .op_addr   (coh_addr[2]),
    .operand   (acc_wdata[2]),
    .mem_rdata (coh_mem_rdata[2]),
    .dump_data (coh_rdata[2]),
    .mem_we    (coh_we[2]),
    .mem_waddr (coh_waddr[2]),
    .mem_wmask (coh_wmask[2]),
    .mem_wdata (coh_wdata[2])
  );

  acq_sram_512x32 u_coh2 (
    .clk          (acq_clk),
    .write_enable (coh_we[2]),
    .write_addr   (coh_waddr[2]),
    .write_mask   (coh_wmask[2]),
    .write_data   (coh_wdata[2]),
    .read_enable  (coh_valid[2]),
    .read_addr    (coh_addr[2]),
    .read_data    (coh_mem_rdata[2])
  );

  acq_bank_slice #(
    .COHERENT (1'b1)
  ) u_coh_slice3 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (coh_valid[3]),
    .op_add    (coh_acc[3]),
    .op_mask   (4'b1111),
    .op_addr   (coh_addr[3]),
    .operand   (acc_wdata[3]),
    .mem_rdata (coh_mem_rdata[3]),
    .dump_data (coh_rdata[3]),
    .mem_we    (coh_we[3]),
    .mem_waddr (coh_waddr[3]),
    .mem_wmask (coh_wmask[3]),
    .mem_wdata (coh_wdata[3])
  );

  acq_sram_512x32 u_coh3 (
    .clk          (acq_clk),
    .write_enable (coh_we[3]),
    .write_addr   (coh_waddr[3]),
    .write_mask   (coh_wmask[3]),
    .write_data   (coh_wdata[3]),
    .read_enable  (coh_valid[3]),
    .read_addr    (coh_addr[3]),
    .read_data    (coh_mem_rdata[3])
  );

  // Noncoherent banks, one half of the word a set
  assign nc_add = ~nc_first;
  assign nc_mask = nc_set ? 4'b1100 : 4'b0011;

  acq_bank_slice #(
    .COHERENT (1'b0)
  ) u_nc_slice0 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (nc_valid[0]),
    .op_add    (nc_add),
    .op_mask   (nc_mask),
    .op_addr   (nc_addr[0]),
    .operand   ({power, power}),
    .mem_rdata (nc_mem_rdata[0]),
    .dump_data (nc_wdata[0]),
    .mem_we    (nc_we[0]),
    .mem_waddr (nc_waddr[0]),
    .mem_wmask (nc_wmask[0]),
    .mem_wdata (nc_mem_wdata[0])
  );

  acq_sram_512x32 u_nc0 (
    .clk          (acq_clk),
    .write_enable (nc_we[0]),
    .write_addr   (nc_waddr[0]),
    .write_mask   (nc_wmask[0]),
    .write_data   (nc_mem_wdata[0]),
    .read_enable  (nc_valid[0]),
    .read_addr    (nc_addr[0]),
    .read_data    (nc_mem_rdata[0])
  );

  acq_bank_slice #(
    .COHERENT (1'b0)
  ) u_nc_slice1 (
    .clk       (acq_clk),
    .rst_n     (rst_sync_n),
    .op_valid  (nc_valid[1]),
    .op_add    (nc_add),
    .op_mask   (nc_mask),
    .op_addr   (nc_addr[1]),
    .operand   ({power, power}),
    .mem_rdata (nc_mem_rdata[1]),
    .dump_data (nc_wdata[1]),
    .mem_we    (nc_we[1]),
    .mem_waddr (nc_waddr[1]),
    .mem_wmask (nc_wmask[1]),
    .mem_wdata (nc_mem_wdata[1])
  );

  acq_sram_512x32 u_nc1 (
    .clk          (acq_clk),
    .write_enable (nc_we[1]),
    .write_addr   (nc_waddr[1]),
    .write_mask   (nc_wmask[1]),
    .write_data   (nc_mem_wdata[1]),
    .read_enable  (nc_valid[1]),
    .read_addr    (nc_addr[1]),
    .read_data    (nc_mem_rdata[1])
  );

endmodule
