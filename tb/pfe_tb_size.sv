// ============================================================================
// pfe_tb_size.sv
// Accumulation-table size of the testbench's design
// ============================================================================

// A second top, given ENTRIES by the simulator, carries the size into the
// design by defparam. The bench instantiates the design without parameters,
// as the sign-off runs need it.
module pfe_tb_size;

  parameter ENTRIES = 96;

  defparam pfe_tb.dut.ENTRIES = ENTRIES;

  initial begin
    pfe_tb.table_entries = ENTRIES;
    $display("SIZE ENTRIES=%0d", pfe_tb.dut.ENTRIES);
  end

endmodule
