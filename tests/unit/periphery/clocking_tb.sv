// Clocking unit bench
`timescale 1ns / 1ps

module clocking_tb;

  localparam realtime CORE_PERIOD = 1.111;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;

  logic clk_core_root;
  logic clk_mac_out;
  logic clk_fab_out;
  logic core_reset;
  logic mac_reset;
  logic fab_reset;
  logic core_mac_phase;
  logic core_fab_phase;
  logic mac_reset_in_core;
  logic core_reset_in_mac;
  logic gated_clock;

  int errors = 0;
  bit aligned = 1'b0;
  int cycles_since_sync = 0;
  int gated_pulses = 0;
  realtime core_rise = -1.0;
  realtime mac_rise = -1.0;
  realtime fab_rise = -1.0;
  realtime mac_change = 0.0;
  realtime fab_change = 0.0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  mdp_clocking dut (
    .clk_core          (clk_core),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .div_sync          (div_sync),
    .rst_core_n        (rst_core_n),
    .rst_mac_n         (rst_mac_n),
    .rst_fab_n         (rst_fab_n),
    .clk_core_root     (clk_core_root),
    .clk_mac_out       (clk_mac_out),
    .clk_fab_out       (clk_fab_out),
    .core_reset        (core_reset),
    .mac_reset         (mac_reset),
    .fab_reset         (fab_reset),
    .core_mac_phase    (core_mac_phase),
    .core_fab_phase    (core_fab_phase),
    .mac_reset_in_core (mac_reset_in_core),
    .core_reset_in_mac (core_reset_in_mac)
  );

  mdp_clock_gate u_gate (
    .clock       (clk_core_root),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clock (gated_clock)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Record clock edges
  always @(posedge clk_core_root) begin
    core_rise = $realtime;
    if (div_sync === 1'b1)
      cycles_since_sync = -1;
    else
      cycles_since_sync++;
  end

  always @(posedge clk_mac_out) mac_rise = $realtime;
  always @(posedge clk_fab_out) fab_rise = $realtime;
  always @(posedge gated_clock) gated_pulses++;

  // Check that no divided clock level is shorter than a core period
  always @(clk_mac_out) begin
    if (aligned && !scan_mode)
      check($realtime - mac_change > CORE_PERIOD - 0.01, "clk_mac level shorter than a core period");
    mac_change = $realtime;
  end

  always @(clk_fab_out) begin
    if (aligned && !scan_mode)
      check($realtime - fab_change > CORE_PERIOD - 0.01, "clk_fab level shorter than a core period");
    fab_change = $realtime;
  end

  // Check edges and phases in the middle of every core cycle
  // Cycle k counts core cycles from the edge at which the registered pulse clears the counter.
  always @(negedge clk_core) begin
    if (aligned && !scan_mode && cycles_since_sync >= 1) begin
      check((mac_rise == core_rise) == (cycles_since_sync % 2 == 0), "clk_mac edge out of place");
      check((fab_rise == core_rise) == (cycles_since_sync % 4 == 0), "clk_fab edge out of place");
      check(core_mac_phase === (cycles_since_sync % 2 == 0), "core_mac_phase wrong");
      check(core_fab_phase === (cycles_since_sync % 4 == 0), "core_fab_phase wrong");
    end
  end

  // Pulse div_sync so that the counter holds `count` at the edge where the pulse acts
  task automatic sync_from(input int count);
    int edges;
    bit mac_before;
    bit fab_before;
    edges = 0;
    while ({~clk_fab_out, ~clk_mac_out} != 2'((count + 3) % 4)) begin
      @(negedge clk_core);
      edges++;
      if (edges > 8) begin
        check(1'b0, "divider does not count");
        return;
      end
    end
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    check({~clk_fab_out, ~clk_mac_out} == 2'(count), "counter not at the expected state");
    mac_before = clk_mac_out;
    fab_before = clk_fab_out;
    @(negedge clk_core);
    check({~clk_fab_out, ~clk_mac_out} == 2'd0, "pulse did not clear the counter");
    check((mac_rise == core_rise) == (mac_before == 1'b0), "clk_mac edge at the clearing edge");
    check((fab_rise == core_rise) == (fab_before == 1'b0), "clk_fab edge at the clearing edge");
    check(core_mac_phase === 1'b1 && core_fab_phase === 1'b1, "phases not set after the clearing edge");
  endtask

  // Count rising edges of a clock until a reset output falls
  task automatic expect_release(input int which);
    int edges;
    edges = 0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      case (which)
        0: @(posedge clk_core_root);
        1: @(posedge clk_mac_out);
        default: @(posedge clk_fab_out);
      endcase
      edges++;
      #0.1;
      if ((which == 0 && core_reset === 1'b0) || (which == 1 && mac_reset === 1'b0) ||
          (which == 2 && fab_reset === 1'b0))
        break;
    end
    check(edges == 2, $sformatf("reset %0d released after %0d edges of its clock", which, edges));
  endtask

  // Hold one reset pin for 16 core cycles while the others stay released
  task automatic reset_alone(input int which);
    $display("reset %0d alone", which);
    @(negedge clk_core);
    #0.2;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_mac_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    repeat (16) begin
      @(negedge clk_core);
      check(which == 0 || core_reset === 1'b0, "core reset followed another pin");
      check(which == 1 || mac_reset === 1'b0, "mac reset followed another pin");
      check(which == 2 || fab_reset === 1'b0, "fab reset followed another pin");
    end
    check(which != 0 || core_reset === 1'b1, "core reset not asserted");
    check(which != 1 || mac_reset === 1'b1, "mac reset not asserted");
    check(which != 2 || fab_reset === 1'b1, "fab reset not asserted");
    check(core_reset_in_mac === (which == 0), "mac view of the core reset wrong");
    check(mac_reset_in_core === (which == 1), "core view of the mac reset wrong");
    #0.2;
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_mac_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    expect_release(which);
  endtask

  initial begin
    // Initialize as the chip does after power-up
    $display("initialization sequence");
    repeat (3) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    aligned = 1'b1;
    repeat (16) @(negedge clk_core);
    check(core_reset === 1'b1 && mac_reset === 1'b1 && fab_reset === 1'b1, "resets not asserted");

    // Release all three resets together, between edges
    #0.3;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    fork
      expect_release(0);
      expect_release(1);
      expect_release(2);
    join
    repeat (8) @(negedge clk_core);

    // Pulse div_sync from every counter state
    for (int count = 0; count < 4; count++) begin
      $display("div_sync with the counter at %0d", count);
      sync_from(count);
      repeat (8) @(negedge clk_core);
    end

    // Pulse div_sync in two cycles running
    $display("div_sync for two cycles");
    @(negedge clk_core);
    div_sync = 1'b1;
    repeat (2) @(negedge clk_core);
    div_sync = 1'b0;
    repeat (8) @(negedge clk_core);

    // Reset each domain alone
    for (int which = 0; which < 3; which++) begin
      reset_alone(which);
      repeat (8) @(negedge clk_core);
    end

    // Gate the root clock
    $display("clock gate");
    @(negedge clk_core);
    gated_pulses = 0;
    repeat (5) @(negedge clk_core);
    check(gated_pulses == 0, "gated clock ran while disabled");
    gate_enable = 1'b1;
    repeat (5) @(negedge clk_core);
    gate_enable = 1'b0;
    check(gated_pulses == 5, $sformatf("gate passed %0d of 5 pulses", gated_pulses));
    gate_test_enable = 1'b1;
    repeat (3) @(negedge clk_core);
    gate_test_enable = 1'b0;
    check(gated_pulses == 8, "test enable did not open the gate");

    // Put scan_clk on every tree
    $display("scan mode");
    @(negedge clk_core);
    aligned = 1'b0;
    scan_mode = 1'b1;
    repeat (20) begin
      @(scan_clk);
      #1.0;
      check(clk_core_root === scan_clk && clk_mac_out === scan_clk && clk_fab_out === scan_clk,
            "tree does not follow scan_clk");
    end
    scan_mode = 1'b0;

    // Initialize again after scan
    $display("initialization after scan");
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    aligned = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (16) @(negedge clk_core);
    check(core_reset === 1'b0 && mac_reset === 1'b0 && fab_reset === 1'b0, "resets not released");

    if (errors == 0)
      $display("PASS clocking_tb");
    else
      $display("FAIL clocking_tb: %0d errors", errors);
    $finish;
  end

endmodule
