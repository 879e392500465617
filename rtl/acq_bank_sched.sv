// Bank scheduler

module acq_bank_sched #(
  parameter int LANES = 104
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            acc_req,
  input  logic            acc_set,
  input  logic [6:0]      acc_lane,
  input  logic            acc_half,
  input  logic            acc_win_first,
  input  logic            acc_win_last,
  input  logic            acc_search_last,
  output logic            acc_take,

  input  logic            dump_start,
  input  logic            dump_set,
  input  logic            dump_first,
  input  logic            dump_peak,

  input  logic            search_start,
  input  logic            search_abort,

  output logic [3:0]      coh_valid,
  output logic [3:0]      coh_acc,
  output logic [3:0][8:0] coh_addr,

  output logic            dump_valid,
  output logic [9:0]      dump_cell,
  output logic            dump_set_out,
  output logic            dump_peak_out,

  output logic [1:0]      nc_valid,
  output logic [1:0][8:0] nc_addr,
  output logic            nc_set,
  output logic            nc_first,

  output logic            landed,
  output logic            landed_set,
  output logic            landed_search_last,
  output logic            dump_done
);

  localparam logic [6:0] LAST_LANE = 7'(LANES - 1);
  localparam logic [9:0] LAST_CELL = 10'(8 * LANES - 1);

  // Sweep state
  logic       sweep_wait;
  logic [2:0] sweep_delay;
  logic       sweep_run;
  logic [8:0] sweep_addr;

  // Dump state, next cell in two parts
  logic       dump_run;
  logic [1:0] dump_low;
  logic [7:0] dump_high;
  logic [7:0] dump_high_step;
  logic       dump_set_q;
  logic       dump_first_q;
  logic       dump_peak_q;

  // Sets with a landed window not yet dumped
  logic [1:0] dirty;

  // Dump cell of this cycle, from dump_start or the running dump
  logic       dump_now;
  logic [9:0] cell_now;
  logic       set_now;
  logic       first_now;
  logic       peak_now;

  // Grant decision
  (* keep *) logic take;
  logic       blocked;
  logic       sweep_go;
  logic       dump_go;
  logic [8:0] grant_addr;
  logic [3:0] bank_go;

  // Dump operation pipeline, G + 1 and G + 2
  logic       dump_valid_d1;
  logic       dump_valid_d2;
  logic [9:0] dump_cell_d1;
  logic [9:0] dump_cell_d2;
  logic       dump_set_d1;
  logic       dump_set_d2;
  logic       dump_first_g;
  logic       dump_first_d1;
  logic       dump_first_d2;

  // Completion pipelines
  logic [3:0] land_flag;
  logic [3:0] land_set;
  logic [3:0] land_last;
  logic [7:0] done_flag;
  logic [8:0] done_set;

  // Take the dump's first cell in the cycle of dump_start
  assign dump_now = dump_start | dump_run;
  assign cell_now = dump_start ? 10'd0 : {dump_high, dump_low};
  assign set_now = dump_start ? dump_set : dump_set_q;
  assign first_now = dump_start ? dump_first : dump_first_q;
  assign peak_now = dump_start ? dump_peak : dump_peak_q;

  // Decide the slot
  // Synthesis keeps take as a net of its own, because revision B1 adds its rule at this net.
  assign blocked = search_abort | search_start | sweep_wait | sweep_run | (acc_win_first & dirty[acc_set]);
  assign take = acc_req & ~blocked;
  assign acc_take = take;
  assign sweep_go = sweep_run & ~search_abort;
  assign dump_go = dump_now & ~acc_take & ~sweep_run & ~search_abort;

  // Select the granted address
  always_comb begin
    if (acc_take) begin
      grant_addr = {acc_set, acc_lane, acc_half};
    end else if (sweep_run) begin
      grant_addr = sweep_addr;
    end else begin
      grant_addr = {set_now, cell_now[9:3], cell_now[2]};
    end
  end

  // Enable the granted banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_go[b] = acc_take | sweep_go | (dump_go & (cell_now[1:0] == 2'(b)));
    end
  end

  // Run the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wait <= 1'b0;
      sweep_run <= 1'b0;
    end else if (search_abort) begin
      sweep_wait <= 1'b0;
      sweep_run <= 1'b0;
    end else if (search_start) begin
      sweep_wait <= 1'b1;
      sweep_run <= 1'b0;
    end else if (sweep_wait) begin
      sweep_wait <= sweep_delay != 3'd0;
      sweep_run <= sweep_delay == 3'd0;
    end else if (sweep_run) begin
      sweep_run <= sweep_addr != 9'd511;
    end
  end

  // Count the sweep delay and address
  always_ff @(posedge clk) begin
    if (search_start) begin
      sweep_delay <= 3'd6;
    end else if (sweep_wait) begin
      sweep_delay <= sweep_delay - 3'd1;
    end

    if (sweep_wait) begin
      sweep_addr <= 9'd0;
    end else if (sweep_run) begin
      sweep_addr <= sweep_addr + 9'd1;
    end
  end

  // Run the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_run <= 1'b0;
    end else if (search_abort) begin
      dump_run <= 1'b0;
    end else if (dump_go) begin
      dump_run <= cell_now != LAST_CELL;
    end else if (dump_start) begin
      dump_run <= 1'b1;
    end
  end

  // Step the dump cell
  // The high part takes a sum that trails it by a cycle, so no carry chain follows
  // the grant. It steps at most every fourth cycle, so the sum is always ready.
  always_ff @(posedge clk) begin
    dump_high_step <= dump_high + 8'd1;
    if (dump_start) begin
      dump_low <= {1'b0, dump_go};
      dump_high <= 8'd0;
    end else if (dump_go) begin
      dump_low <= dump_low + 2'd1;
      if (dump_low == 2'd3) begin
        dump_high <= dump_high_step;
      end
    end
    if (dump_start) begin
      dump_set_q <= dump_set;
      dump_first_q <= dump_first;
      dump_peak_q <= dump_peak;
    end
  end

  // Track dirty sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 2'b00;
    end else if (search_abort) begin
      dirty <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (dump_done && done_set[8] == 1'(s)) begin
          dirty[s] <= 1'b0;
        end else if (landed && landed_set == 1'(s)) begin
          dirty[s] <= 1'b1;
        end
      end
    end
  end

  // Register the coherent operations at G
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_valid <= 4'b0000;
    end else begin
      coh_valid <= bank_go;
    end
  end

  always_ff @(posedge clk) begin
    coh_acc <= {4{acc_take}};
    for (int b = 0; b < 4; b++) begin
      if (bank_go[b]) begin
        coh_addr[b] <= grant_addr;
      end
    end
  end

  // Register the dump operation at G and delay it to G + 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_valid_d1 <= 1'b0;
      dump_valid_d2 <= 1'b0;
    end else begin
      dump_valid <= dump_go;
      dump_valid_d1 <= dump_valid;
      dump_valid_d2 <= dump_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_go) begin
      dump_cell <= cell_now;
      dump_set_out <= set_now;
      dump_peak_out <= peak_now;
      dump_first_g <= first_now;
    end
    dump_cell_d1 <= dump_cell;
    dump_cell_d2 <= dump_cell_d1;
    dump_set_d1 <= dump_set_out;
    dump_set_d2 <= dump_set_d1;
    dump_first_d1 <= dump_first_g;
    dump_first_d2 <= dump_first_d1;
  end

  // Issue the noncoherent operations at G + 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nc_valid <= 2'b00;
    end else begin
      nc_valid[0] <= dump_valid_d2 & ~dump_cell_d2[0];
      nc_valid[1] <= dump_valid_d2 & dump_cell_d2[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (dump_valid_d2 && dump_cell_d2[0] == 1'(h)) begin
        nc_addr[h] <= {dump_cell_d2[9:3], dump_cell_d2[2:1]};
      end
    end
    if (dump_valid_d2) begin
      nc_set <= dump_set_d2;
      nc_first <= dump_first_d2;
    end
  end

  // Mark the last accumulate of a window, landed at G + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_flag <= 4'b0000;
      landed <= 1'b0;
    end else if (search_abort) begin
      land_flag <= 4'b0000;
      landed <= 1'b0;
    end else begin
      land_flag <= {land_flag[2:0], acc_take & acc_win_last & acc_half & (acc_lane == LAST_LANE)};
      landed <= land_flag[3];
    end
  end

  always_ff @(posedge clk) begin
    land_set <= {land_set[2:0], acc_set};
    land_last <= {land_last[2:0], acc_search_last};
    landed_set <= land_set[3];
    landed_search_last <= land_last[3];
  end

  // Mark the last cell of a dump, done at G + 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag <= 8'd0;
      dump_done <= 1'b0;
    end else if (search_abort) begin
      done_flag <= 8'd0;
      dump_done <= 1'b0;
    end else begin
      done_flag <= {done_flag[6:0], dump_go & (cell_now == LAST_CELL)};
      dump_done <= done_flag[7];
    end
  end

  always_ff @(posedge clk) begin
    done_set <= {done_set[7:0], set_now};
  end

endmodule
