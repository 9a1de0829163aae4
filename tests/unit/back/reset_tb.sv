`timescale 1ns / 1ps
// Back pipeline reset bench

module reset_tb;
  import mdp_pkg::*;

  localparam int SLOT_COUNT = 8;
  localparam realtime CORE_PERIOD = 1.111;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_fab_n = 1'b0;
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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  mdp_clocking u_clocking (
    .clk_core       (clk_core),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .div_sync       (div_sync),
    .rst_core_n     (rst_core_n),
    .rst_mac_n      (rst_mac_n),
    .rst_fab_n      (rst_fab_n),
    .clk_core_root  (clk_core_root),
    .clk_mac_out    (clk_mac_out),
    .clk_fab_out    (clk_fab_out),
    .core_reset     (core_reset),
    .mac_reset      (mac_reset),
    .fab_reset      (fab_reset),
    .core_mac_phase (core_mac_phase),
    .core_fab_phase (core_fab_phase)
  );

  always_ff @(posedge clk_core_root) mac_reset_in_core <= mac_reset;
  always_ff @(posedge clk_mac_out) core_reset_in_mac <= core_reset;

  // Bench-driven inputs
  word_context_t               word = '0;
  logic [511:0]                view = '0;
  logic [SLOT_COUNT-1:0][31:0] instruction = '0;
  message_status_t             message_status = '0;
  table_request_t              table_request = '0;
  logic                        egress_ready = 1'b1;

  // Outputs and links
  logic [SLOT_COUNT-1:0]       slot_done;
  table_response_t             remap_response;
  logic [SLOT_COUNT-1:0]       slot_error;
  logic [SLOT_COUNT-1:0]       field_valid;
  logic [SLOT_COUNT-1:0]       field_key;
  logic [SLOT_COUNT-1:0][4:0]  field_dest;
  logic [SLOT_COUNT-1:0][3:0]  field_length;
  logic [SLOT_COUNT-1:0][63:0] field;
  logic [SLOT_COUNT-1:0]       scaled_valid;
  logic [SLOT_COUNT-1:0][4:0]  scaled_dest;
  logic [SLOT_COUNT-1:0][3:0]  scaled_length;
  logic [SLOT_COUNT-1:0][63:0] scaled_field;
  logic [31:0]                 remap_global;
  logic                        remap_miss;
  logic                        field_error_valid;
  logic [7:0]                  field_error_tag;
  logic                        record_pending;
  logic [7:0]                  next_record_tag;
  logic                        record_valid;
  logic                        record_emit;
  logic                        record_last;
  logic                        record_error;
  logic                        record_killed;
  logic [7:0]                  record_tag;
  logic [7:0]                  record_type;
  logic [2:0]                  record_venue;
  logic [15:0]                 record_length;
  logic [255:0]                record;
  logic [7:0]                  free_half_rows;
  logic                        record_retired;
  back_events_t                back_events;
  logic                        read_enable;
  logic [6:0]                  read_pointer;
  logic [511:0]                read_data;
  logic                        read_closed;
  logic [6:0]                  commit_pointer;
  logic                        read_stop;
  logic                        egress_valid;
  logic [511:0]                egress_data;
  logic [1:0]                  egress_count;

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    table_response_t response;

    assign slot_done[slot] = response.done;

    mdp_slot #(.SLOT(slot)) u_slot (
      .clock          (clk_core_root),
      .reset          (core_reset),
      .scan_shift     (1'b0),
      .word           (word),
      .view           (view),
      .instruction    (instruction[slot]),
      .table_request  (table_request),
      .table_response (response),
      .field_error    (slot_error[slot]),
      .field_valid    (field_valid[slot]),
      .field_key      (field_key[slot]),
      .field_dest     (field_dest[slot]),
      .field_length   (field_length[slot]),
      .field          (field[slot]),
      .scaled_valid   (scaled_valid[slot]),
      .scaled_dest    (scaled_dest[slot]),
      .scaled_length  (scaled_length[slot]),
      .scaled_field   (scaled_field[slot])
    );
  end

  mdp_remap #(.SLOT_COUNT(SLOT_COUNT)) u_remap (
    .clock          (clk_core_root),
    .reset          (core_reset),
    .scan_shift     (1'b0),
    .word           (word),
    .key_valid      (field_key),
    .key            (field),
    .table_request  (table_request),
    .table_response (remap_response),
    .global_id      (remap_global),
    .miss           (remap_miss)
  );

  mdp_assembler #(.SLOT_COUNT(SLOT_COUNT)) u_assembler (
    .clock             (clk_core_root),
    .reset             (core_reset),
    .fifo_flush        (mac_reset_in_core),
    .word              (word),
    .slot_error        (slot_error),
    .field_valid       (field_valid),
    .field_key         (field_key),
    .field_dest        (field_dest),
    .field_length      (field_length),
    .field             (field),
    .scaled_valid      (scaled_valid[1:0]),
    .scaled_dest       (scaled_dest[1:0]),
    .scaled_length     (scaled_length[1:0]),
    .scaled_field      (scaled_field[1:0]),
    .remap_global      (remap_global),
    .remap_miss        (remap_miss),
    .field_error_valid (field_error_valid),
    .field_error_tag   (field_error_tag),
    .record_pending    (record_pending),
    .next_record_tag   (next_record_tag),
    .record_valid      (record_valid),
    .record_emit       (record_emit),
    .record_last       (record_last),
    .record_error      (record_error),
    .record_killed     (record_killed),
    .record_tag        (record_tag),
    .record_type       (record_type),
    .record_venue      (record_venue),
    .record_length     (record_length),
    .record            (record)
  );

  mdp_egress_fifo u_egress_fifo (
    .clk_core        (clk_core_root),
    .clk_mac         (clk_mac_out),
    .core_reset      (core_reset),
    .fifo_flush      (mac_reset_in_core),
    .core_mac_phase  (core_mac_phase),
    .scan_shift      (1'b0),
    .message_status  (message_status),
    .record_pending  (record_pending),
    .next_record_tag (next_record_tag),
    .record_valid    (record_valid),
    .record_emit     (record_emit),
    .record_last     (record_last),
    .record_error    (record_error),
    .record_killed   (record_killed),
    .record_tag      (record_tag),
    .record_type     (record_type),
    .record_venue    (record_venue),
    .record_length   (record_length),
    .record          (record),
    .free_half_rows  (free_half_rows),
    .record_retired  (record_retired),
    .back_events     (back_events),
    .read_enable     (read_enable),
    .read_pointer    (read_pointer),
    .read_data       (read_data),
    .read_closed     (read_closed),
    .commit_pointer  (commit_pointer),
    .read_stop       (read_stop)
  );

  mdp_egress u_egress (
    .clock             (clk_mac_out),
    .mac_reset         (mac_reset),
    .core_reset_in_mac (core_reset_in_mac),
    .egress_ready      (egress_ready),
    .egress_valid      (egress_valid),
    .egress_data       (egress_data),
    .egress_count      (egress_count),
    .read_enable       (read_enable),
    .read_pointer      (read_pointer),
    .read_data         (read_data),
    .read_closed       (read_closed),
    .commit_pointer    (commit_pointer),
    .read_stop         (read_stop)
  );

  int errors = 0;
  int records_out = 0;
  int beats_out = 0;
  bit watch = 1'b0;

  // Check that no control output is unknown once the resets are out
  always @(negedge clk_core_root) begin
    if (watch) begin
      logic [63:0] control;
      control = {free_half_rows, record_retired, back_events, field_error_valid, egress_valid, egress_count,
                 read_enable, remap_response.done, slot_done, record_pending};
      if ($isunknown(control)) begin
        errors++;
        $display("ERROR at %0t: unknown control output %b", $time, control);
      end
      if (egress_valid && $isunknown(egress_data)) begin
        errors++;
        $display("ERROR at %0t: unknown egress data", $time);
      end
    end
  end

  // Count egress beats at clk_mac edges
  always @(posedge clk_mac_out) begin
    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      beats_out++;
      records_out += int'(egress_count);
    end
  end

  // Issue one message of two emitting words, then its verdict
  task automatic send_message(input int tag);
    @(negedge clk_core_root);
    message_status.valid <= 1'b1;
    message_status.tag <= 8'(tag);
    message_status.good <= 1'b1;
    for (int index = 0; index < 2; index++) begin
      word.valid <= 1'b1;
      word.tag <= 8'(tag);
      word.first <= index == 0;
      word.last <= index == 1;
      word.emit <= 1'b1;
      word.venue <= 3'd2;
      word.record_type <= 8'h5A;
      word.length <= 16'd40;
      word.view_offset <= 16'd0;
      for (int part = 0; part < 16; part++)
        view[32 * part +: 32] <= 32'h0101_0101 * (part + index);
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        instruction[slot] <= {11'd0, 4'd0, 1'b0, 5'(4 * slot), 1'b0, 3'd3, 6'(slot), 1'b1};
      @(negedge clk_core_root);
      message_status <= '0;
    end
    word <= '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core_root);
  endtask

  initial begin
    $display("reset_tb: power up and initialize");
    repeat (3) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    while (core_reset !== 1'b0 || mac_reset !== 1'b0 || mac_reset_in_core !== 1'b0 || core_reset_in_mac !== 1'b0)
      @(negedge clk_core_root);
    watch = 1'b1;

    // A message in the first cycle after the resets end
    $display("reset_tb: first message");
    send_message(0);
    idle(40);
    if (records_out != 2 || beats_out != 1) begin
      errors++;
      $display("ERROR: %0d records in %0d beats after the first message", records_out, beats_out);
    end

    // Mac reset alone with a message in flight
    $display("reset_tb: mac reset");
    send_message(1);
    rst_mac_n = 1'b0;
    idle(20);
    if (egress_valid !== 1'b0) begin
      errors++;
      $display("ERROR: egress_valid in a mac reset");
    end
    rst_mac_n = 1'b1;
    while (mac_reset !== 1'b0 || mac_reset_in_core !== 1'b0)
      @(negedge clk_core_root);
    records_out = 0;
    send_message(2);
    idle(40);
    if (records_out != 2) begin
      errors++;
      $display("ERROR: %0d records after the mac reset", records_out);
    end

    // Core reset alone with a message in flight
    $display("reset_tb: core reset");
    send_message(3);
    rst_core_n = 1'b0;
    idle(20);
    if (egress_valid !== 1'b0) begin
      errors++;
      $display("ERROR: egress_valid in a core reset");
    end
    rst_core_n = 1'b1;
    while (core_reset !== 1'b0 || core_reset_in_mac !== 1'b0)
      @(negedge clk_core_root);
    records_out = 0;
    send_message(0);
    idle(40);
    if (records_out != 2) begin
      errors++;
      $display("ERROR: %0d records after the core reset", records_out);
    end
    if (free_half_rows !== 8'd125) begin
      errors++;
      $display("ERROR: free_half_rows %0d at rest", free_half_rows);
    end

    if (errors == 0)
      $display("PASS reset_tb");
    else
      $display("FAIL reset_tb (%0d errors)", errors);
    $finish;
  end

endmodule
