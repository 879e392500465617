// Dump unit and result link

module acq_dump (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            search_start,
  input  logic            search_abort,
  input  logic            cfg_header_taken,
  input  logic [7:0]      cfg_windows,
  input  logic [4:0]      cfg_nc_shift,
  input  logic [7:0]      cfg_tag,

  input  logic [15:0]     stat_discards,
  input  logic [15:0]     stat_ms,
  input  logic [7:0]      stat_windows,
  input  logic [15:0]     stat_waits,

  input  logic            landed,
  input  logic            landed_set,
  input  logic            landed_search_last,
  input  logic            dump_done,
  output logic            dump_start,
  output logic            dump_set,
  output logic            dump_first,
  output logic            dump_peak,

  input  logic            dump_valid,
  input  logic [9:0]      dump_cell,
  input  logic            dump_set_out,
  input  logic            dump_peak_out,
  input  logic [3:0][31:0] coh_rdata,
  output logic [15:0]     power,
  input  logic [1:0][31:0] nc_wdata,

  output logic            res_valid,
  output logic [31:0]     res_data,
  input  logic            res_ready,
  output logic            res_busy,
  output logic            search_end,
  output logic            done
);

  // Peak entry
  typedef struct packed {
    logic [15:0] power;
    logic [6:0]  lane;
    logic [2:0]  bin;
  } peak_t;

  // Dump sequencing
  logic       dump_busy;
  logic       dump_pending;
  logic       pending_set;
  logic       last_landed;
  logic [7:0] dump_window;
  logic       dump_issue;
  logic       issue_set;

  // Dump operation pipeline, G + 1 to G + 6
  logic [6:1] op_valid;
  logic [9:0] op_cell [1:6];
  logic [6:1] op_set;
  logic [6:1] op_peak;

  // Power pipeline
  logic signed [15:0] cell_i;
  logic signed [15:0] cell_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic [31:0]        energy;
  logic [31:0]        energy_shifted;

  // Peak lists
  peak_t      peaks [2][4];
  logic [15:0] new_power;
  peak_t      new_peak;
  logic [3:0] above;

  // Result packet
  logic        result_pending;
  logic        sending;
  logic        send_aborted;
  logic [2:0]  send_word;
  logic [1:0]  peak_index;
  logic        send_last;
  logic [31:0] send_data;
  logic        packet_win;
  logic [7:0]  packet_tag;
  logic [7:0]  packet_windows;
  logic [15:0] packet_discards;
  logic [15:0] packet_ms;
  logic [15:0] packet_waits;
  logic        out_last;
  logic        out_normal;
  logic        res_load;
  logic        res_taken_last;
  peak_t       win_peak;

  // Start the dumps in window order
  assign dump_issue = (~dump_busy | dump_done) & (dump_pending | landed);
  assign issue_set = dump_pending ? pending_set : landed_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_busy <= 1'b0;
      dump_pending <= 1'b0;
      last_landed <= 1'b0;
      dump_start <= 1'b0;
    end else if (search_abort || search_start) begin
      dump_busy <= 1'b0;
      dump_pending <= 1'b0;
      last_landed <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      dump_start <= dump_issue;
      if (dump_issue) begin
        dump_busy <= 1'b1;
        dump_pending <= dump_pending & landed;
      end else begin
        dump_busy <= dump_busy & ~dump_done;
        dump_pending <= dump_pending | landed;
      end
      if (landed && landed_search_last) begin
        last_landed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landed) begin
      pending_set <= landed_set;
    end
    if (search_start) begin
      dump_window <= 8'd0;
    end else if (dump_issue) begin
      dump_window <= dump_window + 8'd1;
      dump_set <= issue_set;
      dump_first <= dump_window < 8'd2;
      dump_peak <= {1'b0, dump_window} + 9'd2 >= {1'b0, cfg_windows};
    end
  end

  // Carry each dump operation to its peak update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 6'd0;
    end else if (search_abort) begin
      op_valid <= 6'd0;
    end else begin
      op_valid <= {op_valid[5:1], dump_valid};
    end
  end

  always_ff @(posedge clk) begin
    op_cell[1] <= dump_cell;
    op_set[1] <= dump_set_out;
    op_peak[1] <= dump_peak_out;
    for (int s = 2; s <= 6; s++) begin
      op_cell[s] <= op_cell[s - 1];
      op_set[s] <= op_set[s - 1];
      op_peak[s] <= op_peak[s - 1];
    end
  end

  // Register the coherent cell at G + 3
  always_ff @(posedge clk) begin
    cell_i <= coh_rdata[op_cell[2][1:0]][15:0];
    cell_q <= coh_rdata[op_cell[2][1:0]][31:16];
  end

  // Square at G + 4
  always_ff @(posedge clk) begin
    square_i <= cell_i * cell_i;
    square_q <= cell_q * cell_q;
  end

  // Shift and limit the power at G + 5
  assign energy = {1'b0, square_i} + {1'b0, square_q};
  assign energy_shifted = energy >> cfg_nc_shift;

  always_ff @(posedge clk) begin
    power <= (energy_shifted[31:16] != 16'd0) ? 16'hFFFF : energy_shifted[15:0];
  end

  // Insert the new sum into its set's list at G + 7
  assign new_power = op_set[6] ? nc_wdata[op_cell[6][0]][31:16] : nc_wdata[op_cell[6][0]][15:0];
  assign new_peak = '{power: new_power, lane: op_cell[6][9:3], bin: op_cell[6][2:0]};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      above[e] = new_power > peaks[op_set[6]][e].power;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (search_start) begin
        peaks[s] <= '{default: '0};
      end else if (op_valid[6] && op_peak[6] && op_set[6] == 1'(s)) begin
        if (above[0]) begin
          peaks[s][0] <= new_peak;
        end
        for (int e = 1; e < 4; e++) begin
          if (above[e - 1]) begin
            peaks[s][e] <= peaks[s][e - 1];
          end else if (above[e]) begin
            peaks[s][e] <= new_peak;
          end
        end
      end
    end
  end

  // Queue the result when the last dump is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (dump_done && last_landed && !dump_pending && !search_abort) begin
      result_pending <= 1'b1;
    end else if (!sending) begin
      result_pending <= 1'b0;
    end
  end

  // Load a packet, aborted at once or a result when the link is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (search_abort || (result_pending && !sending)) begin
      sending <= 1'b1;
    end else if (res_load && send_last) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (search_abort || (result_pending && !sending)) begin
      send_aborted <= search_abort;
      packet_win <= ~search_abort & (peaks[1][0].power > peaks[0][0].power);
      packet_tag <= cfg_tag;
      packet_windows <= stat_windows;
      packet_discards <= stat_discards;
      packet_ms <= stat_ms;
      packet_waits <= stat_waits;
    end
  end

  // Step through the words
  always_ff @(posedge clk) begin
    if (search_abort || (result_pending && !sending)) begin
      send_word <= 3'd0;
    end else if (res_load) begin
      send_word <= send_word + 3'd1;
    end
  end

  assign peak_index = 2'(send_word - 3'd1);
  assign win_peak = peaks[packet_win][peak_index];
  assign send_last = send_aborted ? (send_word == 3'd2) : (send_word == 3'd6);

  always_comb begin
    if (send_word == 3'd0) begin
      send_data = {16'hCB5A, send_aborted ? 8'h92 : 8'h86, packet_tag};
    end else if (send_aborted ? (send_word == 3'd1) : (send_word == 3'd5)) begin
      send_data = {send_aborted, packet_win, 6'd0, packet_windows, packet_discards};
    end else if (send_last) begin
      send_data = {packet_ms, packet_waits};
    end else begin
      send_data = {win_peak.power, 1'b0, win_peak.lane, 5'd0, win_peak.bin};
    end
  end

  // Drive the north link, with res_ready on the load enable only
  assign res_load = sending & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (~res_valid | res_ready) begin
      res_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_data <= send_data;
      out_last <= send_last;
      out_normal <= ~send_aborted;
    end
  end

  assign res_taken_last = res_valid & res_ready & out_last;
  assign res_busy = sending | res_valid | result_pending;

  // Report the end of a normal packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_end <= 1'b0;
      done <= 1'b0;
    end else begin
      search_end <= res_taken_last & out_normal;
      if (cfg_header_taken) begin
        done <= 1'b0;
      end else if (res_taken_last && out_normal) begin
        done <= 1'b1;
      end
    end
  end

endmodule
