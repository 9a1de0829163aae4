// fakeregfile_64x64 simulation model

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

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import macro_check_pkg::*;

  logic [63:0] memory [64];
  logic [63:0] previous [64];
  realtime written_at [64];

  initial begin
    for (int row = 0; row < 64; row++)
      written_at[row] = -1.0;
  end

  // Write the masked bits
  // The row's old value and the write time are kept because the read clock of this design is
  // divided from the write clock and rises some delta cycles after it in simulation. A read at the
  // same time as a write to its row must still return the old data.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in}) === 1'bx) begin
      for (int row = 0; row < 64; row++)
        memory[row] <= 'x;
    end
    else if (wen_in) begin
      previous[waddr_in] <= memory[waddr_in];
      written_at[waddr_in] <= $realtime;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the row
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && (^{ren_in, raddr_in}) === 1'bx)
      rdata_out <= 'x;
    else if (ren_in && written_at[raddr_in] == $realtime)
      rdata_out <= previous[raddr_in];
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Count clock edges with a port enabled in scan shift
  // The testbench raises shift_active in scan shift, where the wrappers must hold every enable low.
  always @(posedge wclk)
    if (shift_active && wen_in !== 1'b0)
      count_enabled_edge($sformatf("%m at %0.3f ns", $realtime));

  always @(posedge rclk)
    if (shift_active && ren_in !== 1'b0)
      count_enabled_edge($sformatf("%m at %0.3f ns", $realtime));

  // Check every cycle of the read clock
  // The testbench sets core_period and turns the checks on in functional mode, where rclk is clk_mac: no
  // cycle may be shorter than two core periods, and every high phase lasts half a core period. Each rise
  // is counted, so that the bench can match the rises against its copy of the divider.
  realtime read_rise = -1.0;
  bit read_rise_checked = 1'b0;

  initial
    read_clock_pins++;

  always @(posedge rclk) begin
    read_clock_rises++;
    if (clock_checks_on && read_rise_checked && $realtime - read_rise < 2.0 * core_period - 0.002)
      count_clock_fault($sformatf("%m: rclk rose %0.3f ns after its last rise, at %0.3f ns", $realtime - read_rise,
                                  $realtime));
    read_rise = $realtime;
    read_rise_checked = clock_checks_on;
  end

  always @(negedge rclk)
    if (clock_checks_on && read_rise_checked && ($realtime - read_rise < core_period / 2.0 - 0.001
                                                 || $realtime - read_rise > core_period / 2.0 + 0.001))
      count_clock_fault($sformatf("%m: rclk high for %0.3f ns from %0.3f ns", $realtime - read_rise, read_rise));

  // Note when the read clock was last unknown, for the four-state run
  always @(rclk)
    if ($isunknown(rclk))
      read_clock_unknown_at = $realtime;

endmodule
