// Read-select check of the gated macro ports

module acq_read_select_check (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] write_select,
  input logic [5:0] write_gate_enable,
  input logic [5:0] read_select,
  input logic [5:0] read_gate_enable,
  input logic [5:0] read_used,
  input logic       dump_take,
  input logic [1:0] dump_bank
);

  // Each port's gate opens exactly in the cycles that select the port
  always @(posedge clk) begin
    if (rst_n) begin
      assert (write_gate_enable == write_select)
        else $error("read_select_check: write gate enables %b against selects %b", write_gate_enable, write_select);
      assert (read_gate_enable == read_select)
        else $error("read_select_check: read gate enables %b against selects %b", read_gate_enable, read_select);
    end
  end

  // A slice uses the word it registered from dout1 only two cycles after a read select, in the
  // cycle after the macro's clocked read. The model drives dout1 unknown after every edge and
  // holds it while the gate stops the clock, so any other use would read a stale word.
  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    assert property (@(posedge clk) disable iff (!rst_n) read_used[macro] |-> $past(read_select[macro], 2))
      else $error("read_select_check: macro %0d read data used without a read select two cycles before", macro);
  end

  // The dump takes a coherent word only from a slice that is using its read
  assert property (@(posedge clk) disable iff (!rst_n) dump_take |-> read_used[dump_bank])
    else $error("read_select_check: the dump took bank %0d without a read in use", dump_bank);

endmodule

bind chinaberry_acq acq_read_select_check u_read_select_check (
  .clk               (acq_clk),
  .rst_n             (rst_sync_n),
  .write_select      ({~u_nc1.u_sram.csb0, ~u_nc0.u_sram.csb0, ~u_coh3.u_sram.csb0,
                       ~u_coh2.u_sram.csb0, ~u_coh1.u_sram.csb0, ~u_coh0.u_sram.csb0}),
  .write_gate_enable ({u_nc1.u_write_gate.enable, u_nc0.u_write_gate.enable, u_coh3.u_write_gate.enable,
                       u_coh2.u_write_gate.enable, u_coh1.u_write_gate.enable, u_coh0.u_write_gate.enable}),
  .read_select       ({~u_nc1.u_sram.csb1, ~u_nc0.u_sram.csb1, ~u_coh3.u_sram.csb1,
                       ~u_coh2.u_sram.csb1, ~u_coh1.u_sram.csb1, ~u_coh0.u_sram.csb1}),
  .read_gate_enable  ({u_nc1.u_read_gate.enable, u_nc0.u_read_gate.enable, u_coh3.u_read_gate.enable,
                       u_coh2.u_read_gate.enable, u_coh1.u_read_gate.enable, u_coh0.u_read_gate.enable}),
  .read_used         ({u_nc_slice1.valid_d2, u_nc_slice0.valid_d2, u_coh_slice3.valid_d2,
                       u_coh_slice2.valid_d2, u_coh_slice1.valid_d2, u_coh_slice0.valid_d2}),
  .dump_take         (u_dump.op_valid[2]),
  .dump_bank         (u_dump.op_cell[2][1:0])
);
