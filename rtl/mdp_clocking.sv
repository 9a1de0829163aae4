// Clock division and reset synchronizers

module mdp_clocking (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_fab_n,
  output logic clk_core_root,
  output logic clk_mac_out,
  output logic clk_fab_out,
  output logic core_reset,
  output logic mac_reset,
  output logic fab_reset,
  output logic core_mac_phase,
  output logic core_fab_phase,
  output logic mac_reset_in_core,
  output logic core_reset_in_mac
);

  logic       sync_q;
  logic [1:0] divide_count;
  logic       mac_enable;
  logic       fab_enable;
  logic       core_reset_n_synced;
  logic       mac_reset_n_synced;
  logic       fab_reset_n_synced;

  // Select the root clock
  mdp_clock_mux u_root_mux (
    .select    (scan_mode),
    .clock_a   (clk_core),
    .clock_b   (scan_clk),
    .clock_out (clk_core_root)
  );

  // Register the sync pulse
  always_ff @(posedge clk_core_root) begin
    sync_q <= div_sync;
  end

  // Count core cycles
  // Only sync_q clears the counter, so that a domain reset never stops or shifts a clock.
  always_ff @(posedge clk_core_root) begin
    if (sync_q)
      divide_count <= 2'd0;
    else
      divide_count <= divide_count + 2'd1;
  end

  // Decode the division enables
  // A gate passes the core edge at which the count goes from 3 to 0 (both clocks) or from 1 to 2 (clk_mac). A
  // sync pulse that clears the count anywhere else only stretches a divided cycle, and never shortens one.
  assign fab_enable = divide_count == 2'd3;
  assign mac_enable = fab_enable || (divide_count == 2'd1 && !sync_q);

  // Gate the divided clocks
  // scan_mode opens both gates, so in scan shift and capture every flop runs on the root clock.
  mdp_clock_gate u_mac_gate (
    .clock       (clk_core_root),
    .enable      (mac_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_mac_out)
  );

  mdp_clock_gate u_fab_gate (
    .clock       (clk_core_root),
    .enable      (fab_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_fab_out)
  );

  // Flag the core cycles that begin with a divided edge
  always_ff @(posedge clk_core_root) begin
    core_mac_phase <= mac_enable;
    core_fab_phase <= fab_enable;
  end

  // Synchronize the resets
  mdp_sync u_core_reset_sync (
    .clock    (clk_core_root),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_synced)
  );

  mdp_sync u_mac_reset_sync (
    .clock    (clk_mac_out),
    .data_in  (rst_mac_n),
    .data_out (mac_reset_n_synced)
  );

  mdp_sync u_fab_reset_sync (
    .clock    (clk_fab_out),
    .data_in  (rst_fab_n),
    .data_out (fab_reset_n_synced)
  );

  assign core_reset = ~core_reset_n_synced;
  assign mac_reset = ~mac_reset_n_synced;
  assign fab_reset = ~fab_reset_n_synced;

  // Show each domain the other's reset
  // The core copy changes only on edges that are not clk_mac edges, so the mac side samples it as the
  // silicon does.
  logic core_reset_hold;

  always_ff @(posedge clk_core_root) begin
    if (core_mac_phase)
      core_reset_hold <= core_reset;
  end

  always_ff @(posedge clk_mac_out) begin
    core_reset_in_mac <= core_reset_hold;
  end

  always_ff @(posedge clk_core_root) begin
    mac_reset_in_core <= mac_reset;
  end

endmodule
