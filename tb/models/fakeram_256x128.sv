// fakeram_256x128 simulation model

// Shared by every model, declared by whichever is read first
`ifndef MACRO_CHECK_PKG
`define MACRO_CHECK_PKG
package macro_check_pkg;
  bit shift_active = 1'b0;
  int enabled_edges = 0;
  string first_edge = "";

  // Register file read clocks, which carry clk_mac
  bit clock_checks_on = 1'b0;
  realtime core_period = 0.0;
  int read_clock_pins = 0;
  int read_clock_rises = 0;
  realtime read_clock_unknown_at = -1.0;
  int clock_faults = 0;
  string last_clock_fault = "";

  task automatic count_enabled_edge(string where);
    if (enabled_edges == 0)
      first_edge = where;
    enabled_edges++;
  endtask

  task automatic count_clock_fault(string what);
    last_clock_fault = what;
    clock_faults++;
  endtask
endpackage
`endif

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import macro_check_pkg::*;

  logic [127:0] memory [256];

  // Read the old word, then write
  // An unknown enable or address makes the read data unknown, and the whole array too when a write
  // may happen, so that four-state runs see it.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++)
          memory[row] <= 'x;
      end
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

  // Count clock edges with the macro enabled in scan shift
  // The testbench raises shift_active in scan shift, where the wrappers must hold every enable low.
  always @(posedge clk)
    if (shift_active && ce_in !== 1'b0)
      count_enabled_edge($sformatf("%m at %0.3f ns", $realtime));

endmodule
