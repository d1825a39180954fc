// ============================================================================
// pfe_mem_acc_footprint.v
// Accumulation footprint macro wrapper, 64 x 64 two-port
// ============================================================================

module pfe_mem_acc_footprint (
  input  wire        clk,
  input  wire        reset,

  input  wire        write_enable,
  input  wire [5:0]  write_row,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask,

  input  wire        read_enable,
  input  wire [5:0]  read_row,
  output wire [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

  // A read of the row written on the same edge has no defined result in the
  // macro, so the retire engine never issues one.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_enable && read_enable && write_row == read_row))
        else $error("footprint row %0d read and written in one cycle", read_row);
    end
  end

endmodule
