// C/A code replica

module acq_code_replica #(
  parameter int LANES = 104
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic        search_abort,
  input  logic [4:0]  cfg_prn,
  input  logic [31:0] cfg_code_rate,
  input  logic [9:0]  cfg_start_chip,
  input  logic [31:0] cfg_start_frac,

  input  logic        pair_valid,
  output logic        code_ready,
  output logic        code_shift,
  output logic [1:0]  code_bits
);

  localparam int         PRELOAD_STEPS = LANES / 2;
  localparam int         JUMP_CHIPS    = 32;
  localparam logic [9:0] JUMP_SIZE     = 10'(JUMP_CHIPS);

  typedef enum logic [1:0] {
    CODE_IDLE,
    CODE_SEEK,
    CODE_PRELOAD,
    CODE_RUN
  } code_state_t;

  code_state_t code_state;
  logic [9:0]  seek_left;
  logic [6:0]  preload_left;

  // Stage j of each register is bit j, as in IS-GPS-200.
  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] tap_mask;
  logic [31:0] code_fraction;

  logic [10:1] g1_one;
  logic [10:1] g2_one;
  logic [10:1] g1_two;
  logic [10:1] g2_two;
  logic [10:1] g1_jump;
  logic [10:1] g2_jump;
  logic        carry_one;
  logic [33:0] fraction_two;
  logic        chip_now;
  logic        chip_next;
  logic        step;

  function automatic logic [10:1] g1_shift(input logic [10:1] state);
    return {state[9:1], state[3] ^ state[10]};
  endfunction

  function automatic logic [10:1] g2_shift(input logic [10:1] state);
    return {state[9:1], state[2] ^ state[3] ^ state[6] ^ state[8] ^ state[9] ^ state[10]};
  endfunction

  function automatic logic [10:1] g1_shift_jump(input logic [10:1] state);
    logic [10:1] result;
    result = state;
    for (int index = 0; index < JUMP_CHIPS; index++) begin
      result = g1_shift(result);
    end
    return result;
  endfunction

  function automatic logic [10:1] g2_shift_jump(input logic [10:1] state);
    logic [10:1] result;
    result = state;
    for (int index = 0; index < JUMP_CHIPS; index++) begin
      result = g2_shift(result);
    end
    return result;
  endfunction

  // G2 phase-select taps of IS-GPS-200 table 3-Ia, by PRN number less one
  function automatic logic [10:1] taps(input logic [4:0] prn_index);
    logic [10:1] mask;
    case (prn_index)
      5'd0:    mask = 10'b0000100010;
      5'd1:    mask = 10'b0001000100;
      5'd2:    mask = 10'b0010001000;
      5'd3:    mask = 10'b0100010000;
      5'd4:    mask = 10'b0100000001;
      5'd5:    mask = 10'b1000000010;
      5'd6:    mask = 10'b0010000001;
      5'd7:    mask = 10'b0100000010;
      5'd8:    mask = 10'b1000000100;
      5'd9:    mask = 10'b0000000110;
      5'd10:   mask = 10'b0000001100;
      5'd11:   mask = 10'b0000110000;
      5'd12:   mask = 10'b0001100000;
      5'd13:   mask = 10'b0011000000;
      5'd14:   mask = 10'b0110000000;
      5'd15:   mask = 10'b1100000000;
      5'd16:   mask = 10'b0000001001;
      5'd17:   mask = 10'b0000010010;
      5'd18:   mask = 10'b0000100100;
      5'd19:   mask = 10'b0001001000;
      5'd20:   mask = 10'b0010010000;
      5'd21:   mask = 10'b0100100000;
      5'd22:   mask = 10'b0000000101;
      5'd23:   mask = 10'b0000101000;
      5'd24:   mask = 10'b0001010000;
      5'd25:   mask = 10'b0010100000;
      5'd26:   mask = 10'b0101000000;
      5'd27:   mask = 10'b1010000000;
      5'd28:   mask = 10'b0000100001;
      5'd29:   mask = 10'b0001000010;
      5'd30:   mask = 10'b0010000100;
      default: mask = 10'b0100001000;
    endcase
    return mask;
  endfunction

  // step the generators by one, two or a jump of chips
  assign g1_one  = g1_shift(g1);
  assign g2_one  = g2_shift(g2);
  assign g1_two  = g1_shift(g1_one);
  assign g2_two  = g2_shift(g2_one);
  assign g1_jump = g1_shift_jump(g1);
  assign g2_jump = g2_shift_jump(g2);

  // advance the code phase by one and two samples
  assign carry_one    = (code_fraction > ~cfg_code_rate);
  assign fraction_two = {2'b00, code_fraction} + {1'b0, cfg_code_rate, 1'b0};

  // bits of the two generator indices of this step
  assign chip_now  = g1[10] ^ (^(g2 & tap_mask));
  assign chip_next = carry_one ? (g1_one[10] ^ (^(g2_one & tap_mask))) : chip_now;

  assign step = (code_state == CODE_PRELOAD) | ((code_state == CODE_RUN) & pair_valid);

  // generator and code phase
  always_ff @(posedge clk) begin
    if (search_start) begin
      g1            <= '1;
      g2            <= '1;
      tap_mask      <= taps(cfg_prn);
      code_fraction <= cfg_start_frac;
    end else if (code_state == CODE_SEEK) begin
      if (seek_left >= JUMP_SIZE) begin
        g1 <= g1_jump;
        g2 <= g2_jump;
      end else if (seek_left >= 10'd2) begin
        g1 <= g1_two;
        g2 <= g2_two;
      end else if (seek_left == 10'd1) begin
        g1 <= g1_one;
        g2 <= g2_one;
      end
    end else if (step) begin
      code_fraction <= fraction_two[31:0];
      if (fraction_two[33]) begin
        g1 <= g1_two;
        g2 <= g2_two;
      end else if (fraction_two[32]) begin
        g1 <= g1_one;
        g2 <= g2_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      code_bits <= {chip_next, chip_now};
    end
  end

  // seek, preload, then one step a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_state   <= CODE_IDLE;
      seek_left    <= 10'd0;
      preload_left <= 7'd0;
      code_ready   <= 1'b0;
      code_shift   <= 1'b0;
    end else if (search_start) begin
      code_state   <= CODE_SEEK;
      seek_left    <= cfg_start_chip;
      preload_left <= 7'(PRELOAD_STEPS);
      code_ready   <= 1'b0;
      code_shift   <= 1'b0;
    end else if (search_abort) begin
      code_state <= CODE_IDLE;
      code_ready <= 1'b0;
      code_shift <= 1'b0;
    end else begin
      code_shift <= step;
      case (code_state)
        CODE_SEEK: begin
          if (seek_left >= JUMP_SIZE) begin
            seek_left <= seek_left - JUMP_SIZE;
          end else if (seek_left >= 10'd2) begin
            seek_left <= seek_left - 10'd2;
          end else if (seek_left == 10'd1) begin
            seek_left <= 10'd0;
          end else begin
            code_state <= CODE_PRELOAD;
          end
        end
        CODE_PRELOAD: begin
          preload_left <= preload_left - 7'd1;
          if (preload_left == 7'd1) begin
            code_state <= CODE_RUN;
            code_ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
