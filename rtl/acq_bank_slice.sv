// Bank slice

module acq_bank_slice #(
  parameter bit COHERENT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic        op_add,
  input  logic [3:0]  op_mask,
  input  logic [8:0]  op_addr,
  input  logic [31:0] operand,

  input  logic [31:0] mem_rdata,
  output logic [31:0] dump_data,

  output logic        mem_we,
  output logic [8:0]  mem_waddr,
  output logic [3:0]  mem_wmask,
  output logic [31:0] mem_wdata
);

  // Operation pipeline, G + 1 and G + 2
  logic       valid_d1;
  logic       valid_d2;
  logic       add_d1;
  logic       add_d2;
  logic [3:0] mask_d1;
  logic [3:0] mask_d2;
  logic [8:0] addr_d1;
  logic [8:0] addr_d2;

  // Read data at G + 2 and operand aligned with it
  logic [31:0] read_data;
  logic [31:0] operand_d2;

  // Half sums
  logic [16:0] sum_low;
  logic [16:0] sum_high;
  logic [15:0] sat_low;
  logic [15:0] sat_high;
  logic [31:0] new_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= op_valid;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    add_d1 <= op_add;
    add_d2 <= add_d1;
    mask_d1 <= op_mask;
    mask_d2 <= mask_d1;
    addr_d1 <= op_addr;
    addr_d2 <= addr_d1;
  end

  // Register the read data beside the macro at G + 2
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  if (COHERENT) begin : g_coherent

    logic [31:0] operand_d1;

    // Hold the addend from G to G + 2
    always_ff @(posedge clk) begin
      operand_d1 <= operand;
      operand_d2 <= operand_d1;
    end

    // Add I and Q with signed saturation
    assign sum_low = {read_data[15], read_data[15:0]} + {operand_d2[15], operand_d2[15:0]};
    assign sum_high = {read_data[31], read_data[31:16]} + {operand_d2[31], operand_d2[31:16]};
    assign sat_low = (sum_low[16] == sum_low[15]) ? sum_low[15:0] : {sum_low[16], {15{~sum_low[16]}}};
    assign sat_high = (sum_high[16] == sum_high[15]) ? sum_high[15:0] : {sum_high[16], {15{~sum_high[16]}}};

    // Accumulate or clear
    assign new_word = add_d2 ? {sat_high, sat_low} : 32'd0;

    // Offer the read data to the dump unit
    assign dump_data = read_data;

  end else begin : g_noncoherent

    // Take the power as it arrives at G + 2
    assign operand_d2 = operand;

    // Add both halves with unsigned saturation, the mask keeps one
    assign sum_low = {1'b0, read_data[15:0]} + {1'b0, operand_d2[15:0]};
    assign sum_high = {1'b0, read_data[31:16]} + {1'b0, operand_d2[31:16]};
    assign sat_low = sum_low[16] ? 16'hFFFF : sum_low[15:0];
    assign sat_high = sum_high[16] ? 16'hFFFF : sum_high[15:0];

    // Add, or replace in the set's first window
    assign new_word = add_d2 ? {sat_high, sat_low} : operand_d2;

    // Offer the new sum to the dump unit for the peaks
    assign dump_data = mem_wdata;

  end

  // Register the write at G + 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_we <= 1'b0;
    end else begin
      mem_we <= valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d2) begin
      mem_waddr <= addr_d2;
      mem_wmask <= mask_d2;
      mem_wdata <= new_word;
    end
  end

endmodule
