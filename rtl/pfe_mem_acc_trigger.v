// ============================================================================
// pfe_mem_acc_trigger.v
// Accumulation trigger macro wrapper, 64 x 28 single-port
// ============================================================================

module pfe_mem_acc_trigger (
  input  wire        clk,
  input  wire        reset,

  input  wire        write_enable,
  input  wire [5:0]  write_row,
  input  wire [27:0] write_data,

  input  wire        read_enable,
  input  wire [5:0]  read_row,
  output wire [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_row : read_row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // The single port takes one access a cycle. An allocation write has the
  // port, so a retire read in the same cycle would return nothing.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_enable && read_enable))
        else $error("trigger rows %0d and %0d read and written in one cycle", read_row, write_row);
    end
  end

endmodule
