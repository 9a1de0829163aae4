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
  int gated_pulses = 0;

  // Bench copy of the counter
  logic [1:0] model_count;
  bit model_known = 1'b0;
  bit model_sync = 1'b0;
  bit decode_mac = 1'b0;
  bit decode_fab = 1'b0;
  bit expect_mac = 1'b0;
  bit expect_fab = 1'b0;
  int root_edges = 0;
  int checked_from = 32'h7fffffff;
  int clear_edges [$];
  logic [1:0] clear_counts [$];

  // Divided clock edges, as root edge numbers
  realtime root_rise = -1.0;
  realtime mac_rise = -1.0;
  realtime fab_rise = -1.0;
  int mac_rises [$];
  int fab_rises [$];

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
      if (errors <= 20)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Step the counter copy at every root edge
  // The gates pass a root edge to both divided clocks where the count leaves 3, and to clk_mac where it
  // leaves 1 with no registered pulse. scan_mode opens both gates, and the counter runs on scan_clk.
  always @(posedge clk_core_root) begin
    root_edges++;
    root_rise = $realtime;
    decode_mac = model_known && (model_count == 2'd3 || (model_count == 2'd1 && !model_sync));
    decode_fab = model_known && model_count == 2'd3;
    expect_mac = scan_mode || decode_mac;
    expect_fab = scan_mode || decode_fab;
    if (model_sync) begin
      clear_edges.push_back(root_edges);
      clear_counts.push_back(model_known ? model_count : 2'bxx);
      model_count = 2'd0;
      model_known = 1'b1;
    end
    else
      model_count = model_count + 2'd1;
    model_sync = div_sync;
  end

  always @(posedge clk_mac_out) mac_rise = $realtime;
  always @(posedge clk_fab_out) fab_rise = $realtime;
  always @(posedge gated_clock) gated_pulses++;

  // Check each divided high phase
  // A gated pulse is a root pulse, so it lasts half a core period.
  always @(negedge clk_mac_out)
    if (!scan_mode && root_edges > checked_from)
      check($realtime - mac_rise > CORE_PERIOD / 2 - 0.001 && $realtime - mac_rise < CORE_PERIOD / 2 + 0.001,
            $sformatf("clk_mac high for %0.3f ns", $realtime - mac_rise));

  always @(negedge clk_fab_out)
    if (!scan_mode && root_edges > checked_from)
      check($realtime - fab_rise > CORE_PERIOD / 2 - 0.001 && $realtime - fab_rise < CORE_PERIOD / 2 + 0.001,
            $sformatf("clk_fab high for %0.3f ns", $realtime - fab_rise));

  // Check edges, periods and phase flags in the middle of every root cycle
  // checked_from skips the edges after power-up, a mode change or a reset of the copy.
  always @(negedge clk_core_root) begin
    bit mac_now;
    bit fab_now;
    string mac_seen;
    string fab_seen;

    mac_now = mac_rise == root_rise;
    fab_now = fab_rise == root_rise;
    mac_seen = mac_now ? "rose" : "did not rise";
    fab_seen = fab_now ? "rose" : "did not rise";
    if (model_known && root_edges > checked_from) begin
      check(mac_now == expect_mac, $sformatf("clk_mac %s at root edge %0d", mac_seen, root_edges));
      check(fab_now == expect_fab, $sformatf("clk_fab %s at root edge %0d", fab_seen, root_edges));
      check(core_mac_phase === decode_mac, $sformatf("core_mac_phase %b at root edge %0d", core_mac_phase,
                                                     root_edges));
      check(core_fab_phase === decode_fab, $sformatf("core_fab_phase %b at root edge %0d", core_fab_phase,
                                                     root_edges));
      if (!scan_mode && mac_now) begin
        if (mac_rises.size() > 0)
          check(root_edges - mac_rises[$] >= 2, $sformatf("clk_mac cycle of %0d core periods at root edge %0d",
                                                          root_edges - mac_rises[$], root_edges));
        mac_rises.push_back(root_edges);
      end
      if (!scan_mode && fab_now) begin
        if (fab_rises.size() > 0)
          check(root_edges - fab_rises[$] >= 4, $sformatf("clk_fab cycle of %0d core periods at root edge %0d",
                                                          root_edges - fab_rises[$], root_edges));
        fab_rises.push_back(root_edges);
      end
    end
  end

  // Give the cycle of clk_mac, or of clk_fab, that holds root edge `at`, in core periods
  function automatic int cycle_over(bit fab, int at);
    int count;
    int rise;
    int previous;

    count = fab ? fab_rises.size() : mac_rises.size();
    for (int index = 1; index < count; index++) begin
      rise = fab ? fab_rises[index] : mac_rises[index];
      previous = fab ? fab_rises[index - 1] : mac_rises[index - 1];
      if (rise > at)
        return rise - previous;
    end
    return -1;
  endfunction

  // Give the clk_mac and clk_fab cycles that hold a pulse of `cycles` finding `count`
  // Each further cycle of a pulse holds the count at 0 for one more core period.
  function automatic int mac_stretch(int count, int cycles);
    int base [4] = '{3, 4, 3, 2};
    return base[count] + cycles - 1;
  endfunction

  function automatic int fab_stretch(int count, int cycles);
    int base [4] = '{5, 6, 7, 4};
    return base[count] + cycles - 1;
  endfunction

  // Pulse div_sync so that the registered pulse first finds the counter at `count`
  // Then check the divided cycles that hold the pulse against the table.
  task automatic sync_from(input int count, input int cycles);
    int first_clear;
    int last_clear;
    int mac_cycle;
    int fab_cycle;

    while (model_count != 2'((count + 3) % 4))
      @(negedge clk_core);
    clear_edges.delete();
    clear_counts.delete();
    div_sync = 1'b1;
    repeat (cycles) @(negedge clk_core);
    div_sync = 1'b0;
    repeat (12) @(negedge clk_core);

    check(clear_edges.size() == cycles, $sformatf("the pulse cleared the counter at %0d edges", clear_edges.size()));
    check(clear_counts[0] == 2'(count), $sformatf("the pulse found the counter at %0d", clear_counts[0]));
    first_clear = clear_edges[0];
    last_clear = clear_edges[$];
    mac_cycle = cycle_over(1'b0, count == 3 ? first_clear : first_clear - 1);
    fab_cycle = cycle_over(1'b1, count == 3 ? first_clear : first_clear - 1);
    $display("div_sync of %0d cycles at count %0d: clk_mac cycle %0d, clk_fab cycle %0d core periods", cycles, count,
             mac_cycle, fab_cycle);
    check(mac_cycle == mac_stretch(count, cycles), $sformatf("clk_mac cycle of %0d core periods, expected %0d",
                                                             mac_cycle, mac_stretch(count, cycles)));
    check(fab_cycle == fab_stretch(count, cycles), $sformatf("clk_fab cycle of %0d core periods, expected %0d",
                                                             fab_cycle, fab_stretch(count, cycles)));

    // Check that the first edges after the pulse fall where they fall without one
    check(mac_rises[$] > last_clear && (mac_rises[$] - last_clear) % 2 == 0, "clk_mac out of phase after the pulse");
    check(fab_rises[$] > last_clear && (fab_rises[$] - last_clear) % 4 == 0, "clk_fab out of phase after the pulse");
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

  // Change scan_mode while clk_core and scan_clk are both low, as the chip's rules require
  task automatic set_scan_mode(input bit value);
    @(negedge scan_clk);
    if (clk_core)
      @(negedge clk_core);
    scan_mode = value;
    checked_from = root_edges + 1;
    mac_rises.delete();
    fab_rises.delete();
  endtask

  initial begin
    // Initialize as the chip does after power-up
    $display("initialization sequence");
    repeat (3) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    checked_from = root_edges + 2;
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

    // Reset each domain alone
    for (int which = 0; which < 3; which++) begin
      reset_alone(which);
      repeat (8) @(negedge clk_core);
    end

    // Pulse div_sync for one to four cycles from every counter state, with the resets asserted
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    for (int count = 0; count < 4; count++)
      for (int cycles = 1; cycles <= 4; cycles++)
        sync_from(count, cycles);
    check(core_reset === 1'b1 && mac_reset === 1'b1 && fab_reset === 1'b1, "resets not held through the pulses");
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (8) @(negedge clk_core);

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
    // scan_mode opens both gates, and the counter and phase flags go on running on scan_clk, as the
    // edge checks above see. A div_sync pulse in scan mode clears the counter and leaves the clocks alone.
    $display("scan mode");
    set_scan_mode(1'b1);
    repeat (20) begin
      @(scan_clk);
      #1.0;
      check(clk_core_root === scan_clk && clk_mac_out === scan_clk && clk_fab_out === scan_clk,
            "tree does not follow scan_clk");
    end
    @(negedge scan_clk);
    div_sync = 1'b1;
    @(negedge scan_clk);
    div_sync = 1'b0;
    repeat (8) begin
      @(scan_clk);
      #1.0;
      check(clk_mac_out === scan_clk && clk_fab_out === scan_clk, "div_sync moved a divided clock in scan mode");
    end
    check(root_edges > checked_from + 12, "too few scan_clk edges checked");

    // Leave scan mode with the counter where scan_clk left it
    $display("functional mode after scan");
    set_scan_mode(1'b0);
    repeat (16) @(negedge clk_core);
    check(mac_rises.size() >= 7 && fab_rises.size() >= 3, "divided clocks not running after scan mode");

    // Initialize again after scan
    $display("initialization after scan");
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (16) @(negedge clk_core);
    check(core_reset === 1'b0 && mac_reset === 1'b0 && fab_reset === 1'b0, "resets not released");
    $display("%0d root edges, %0d clk_mac and %0d clk_fab edges in the last stretch", root_edges, mac_rises.size(),
             fab_rises.size());

    if (errors == 0)
      $display("PASS clocking_tb");
    else
      $display("FAIL clocking_tb: %0d errors", errors);
    $finish;
  end

endmodule
