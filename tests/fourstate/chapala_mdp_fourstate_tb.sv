// Four-state reset bench

`timescale 1ns/1ps

// Shared with the macro models, declared by whichever is read first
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

module chapala_mdp_fourstate_tb;

  localparam real PERIOD_NS = 1.1111;
  localparam real INPUT_DELAY_NS = 0.1;
  localparam int LEAD_CYCLES = 8;
  localparam int HOLD_CYCLES = 20;
  localparam int WATCH_CYCLES = 64;

  logic         clk_core;
  logic         div_sync;
  logic         rst_core_n;
  logic         rst_mac_n;
  logic         rst_fab_n;
  logic         ingress_valid;
  wire          ingress_ready;
  logic [511:0] ingress_data;
  logic         ingress_start;
  logic         ingress_end;
  logic [6:0]   ingress_bytes;
  logic [2:0]   ingress_venue;
  wire          egress_valid;
  logic         egress_ready;
  wire  [511:0] egress_data;
  wire  [1:0]   egress_count;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  chapala_mdp dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_mac_n),
    .rst_fab_n     (rst_fab_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_start (ingress_start),
    .ingress_end   (ingress_end),
    .ingress_bytes (ingress_bytes),
    .ingress_venue (ingress_venue),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_count  (egress_count),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int clock_errors = 0;
  int cycle = 0;
  realtime clock_known_from;

  // Free-running root clock
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cycle++;

  // Wait for a core edge, then let the inputs settle after it
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(INPUT_DELAY_NS);
  endtask

  // Report an output that holds an X or a Z bit
  task automatic check_output(string name, logic [15:0] value, int width, string when);
    string bits;

    if (^value === 1'bx) begin
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        bits = {bits, $sformatf("%b", value[bit_index])};
      if (errors < 20)
        $display("fourstate: %s at core cycle %0d, %s is %s", when, cycle, name, bits);
      errors++;
    end
  endtask

  task automatic check_outputs(string when);
    check_output("ingress_ready", 16'(ingress_ready), 1, when);
    check_output("egress_valid", 16'(egress_valid), 1, when);
    check_output("egress_count", 16'(egress_count), 2, when);
    check_output("ahb_hreadyout", 16'(ahb_hreadyout), 1, when);
    check_output("ahb_hresp", 16'(ahb_hresp), 1, when);
    check_output("scan_out", scan_out, 16, when);
  endtask

  function automatic string outputs();
    return $sformatf("ingress_ready %b, egress_valid %b, egress_count %b, ahb_hreadyout %b, ahb_hresp %b, scan_out %h",
                     ingress_ready, egress_valid, egress_count, ahb_hreadyout, ahb_hresp, scan_out);
  endfunction

  initial begin
    // Drive every input to rest with all resets asserted
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_start = 1'b0;
    ingress_end = 1'b0;
    ingress_bytes = 7'd0;
    ingress_venue = 3'd0;
    egress_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    $display("fourstate: resets asserted, inputs at rest");

    // Let the unknown counter run before the pulse
    core_cycles(LEAD_CYCLES);
    $display("fourstate: core cycle %0d, before div_sync: %s", cycle, outputs());

    // Pulse div_sync for one core cycle
    // The registered pulse clears the counter at the second edge after div_sync falls, and the division
    // gates take known enables from then on, so clk_mac must be known from the third edge.
    div_sync = 1'b1;
    core_cycles(1);
    div_sync = 1'b0;
    clock_known_from = $realtime - INPUT_DELAY_NS + 1.75 * PERIOD_NS;
    $display("fourstate: core cycle %0d, div_sync pulsed", cycle);

    // Hold the resets, then release them
    core_cycles(HOLD_CYCLES);
    $display("fourstate: core cycle %0d, at release: %s", cycle, outputs());
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("fourstate: core cycle %0d, resets released", cycle);

    // Check the control outputs in every core cycle after the release
    for (int step = 0; step < WATCH_CYCLES; step++) begin
      check_outputs("after release");
      core_cycles(1);
    end
    check_outputs("at the end");
    $display("fourstate: core cycle %0d, at the end: %s", cycle, outputs());

    // Check clk_mac at the FIFO read clock pins
    if (macro_check_pkg::read_clock_pins == 0) begin
      $display("fourstate: no FIFO read clock pin to check clk_mac at");
      clock_errors++;
    end
    else if (macro_check_pkg::read_clock_unknown_at >= clock_known_from) begin
      $display("fourstate: clk_mac unknown at a FIFO read clock pin at %0.3f ns, after the div_sync pulse",
               macro_check_pkg::read_clock_unknown_at);
      clock_errors++;
    end
    else if (macro_check_pkg::read_clock_unknown_at < 0.0)
      $display("fourstate: clk_mac known at the %0d FIFO read clock pins throughout", macro_check_pkg::read_clock_pins);
    else
      $display("fourstate: clk_mac last unknown at the %0d FIFO read clock pins at %0.3f ns, known from %0.3f ns",
               macro_check_pkg::read_clock_pins, macro_check_pkg::read_clock_unknown_at, clock_known_from);

    if (errors == 0 && clock_errors == 0) begin
      $display("fourstate: no control output is X or Z in %0d core cycles after release", WATCH_CYCLES);
      $display("FOURSTATE BENCH PASS");
    end
    else begin
      if (errors != 0)
        $display("fourstate: %0d unknown control output samples", errors);
      $display("FOURSTATE BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * (LEAD_CYCLES + HOLD_CYCLES + WATCH_CYCLES + 64));
    $display("fourstate: time-out");
    $display("FOURSTATE BENCH FAIL");
    $finish;
  end

endmodule
