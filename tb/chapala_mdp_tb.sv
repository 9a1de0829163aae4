// Chapala-MDP top-level testbench

module chapala_mdp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register and table addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_VENUE = 16'h0020;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;
  localparam logic [15:0] ADDRESS_DIRECTORY_WAY0 = 16'h1000;
  localparam logic [15:0] ADDRESS_DIRECTORY_WAY1 = 16'h1800;
  localparam logic [15:0] ADDRESS_SEQUENCER = 16'h2000;
  localparam logic [15:0] ADDRESS_SLOTS = 16'h4000;
  localparam logic [15:0] ADDRESS_CONSTANTS0 = 16'h8000;
  localparam logic [15:0] ADDRESS_CONSTANTS1 = 16'h8400;
  localparam logic [15:0] ADDRESS_REMAP_WAY0 = 16'hC000;
  localparam logic [15:0] ADDRESS_REMAP_WAY1 = 16'hD000;
  localparam logic [27:0] ID_PREFIX = 28'h4D44500;

  // Counter order in the register map
  localparam int COUNTER_TOTAL = 12;
  localparam int PAYLOADS = 0;
  localparam int MESSAGES = 1;
  localparam int RECORDS = 2;
  localparam int MAC_RESET_DROPS = 8;
  localparam int FIFO_FLUSHES = 9;
  localparam int BEATS = 11;

  // Expected host responses
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  // Ingress stream items
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_WINDOW_START = 2;
  localparam int ITEM_WINDOW_STOP = 3;

  // Case line kinds
  localparam int LINE_HOST = 1;
  localparam int LINE_INGRESS = 2;

  // Reset selections
  localparam int RESET_CORE = 0;
  localparam int RESET_MAC = 1;
  localparam int RESET_FAB = 2;
  localparam int RESET_ALL = 3;

  // Built-in traffic: 32-byte messages of one venue and template, one VLIW word a message
  localparam logic [2:0] TRAFFIC_VENUE = 3'd3;
  localparam logic [7:0] TRAFFIC_TEMPLATE = 8'h2A;
  localparam logic [7:0] TRAFFIC_START = 8'h40;
  localparam logic [7:0] TRAFFIC_TYPE = 8'hC5;
  localparam logic [15:0] TRAFFIC_LENGTH = 16'd30;
  localparam logic [7:0] SPARE_WORDS = 8'hF0;

  // Input timing after each clk_core edge
  localparam realtime RESET_DELAY = 0.05;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime READY_DELAY = 0.15;

  localparam int STALL_LIMIT = 3000;
  localparam int ERROR_LIMIT = 20;

  string counter_names [COUNTER_TOTAL] = '{"PAYLOADS", "MESSAGES", "RECORDS", "DIR_MISS", "SHORT_LENGTH",
                                           "TRUNCATED", "FIELD_ERROR", "ORPHAN_BEATS", "MAC_RESET_DROPS",
                                           "FIFO_FLUSHES", "REMAP_MISS", "BEATS"};

  // Design ports
  logic         clk_core;
  logic         scan_clk;
  logic         div_sync;
  logic         rst_core_n;
  logic         rst_mac_n;
  logic         rst_fab_n;
  logic         ingress_valid;
  logic         ingress_ready;
  logic [511:0] ingress_data;
  logic         ingress_start;
  logic         ingress_end;
  logic [6:0]   ingress_bytes;
  logic [2:0]   ingress_venue;
  logic         egress_valid;
  logic         egress_ready;
  logic [511:0] egress_data;
  logic [1:0]   egress_count;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  chapala_mdp dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name;
  real period_ns;
  int error_count = 0;
  bit agents_on = 0;
  bit trace = 0;
  bit built_in_traffic = 0;
  bit scan_clocking = 0;
  longint unsigned core_cycle = 0;

  always @(scan_mode, scan_en)
    macro_check_pkg::shift_active = scan_mode === 1'b1 && scan_en === 1'b1;

  always @(scan_mode)
    macro_check_pkg::clock_checks_on = scan_mode === 1'b0;

  // Bench copy of the divider
  logic [1:0] divide_count;
  bit divide_count_known = 0;
  bit sync_registered = 0;
  bit mac_rising = 0;
  bit fab_rising = 0;
  int mac_edge_count = 0;
  int fab_edge_count = 0;
  realtime mac_edge_time = 0;
  int pin_rises_at_edge = 0;
  bit pin_check_due = 0;
  int pin_edges_checked = 0;
  int clock_faults_seen = 0;
  event core_edge;
  event mac_edge;
  event fab_edge;

  // Outputs sampled just before each clk_core edge
  logic         sampled_ingress_ready;
  logic         sampled_egress_valid;
  logic [511:0] sampled_egress_data;
  logic [1:0]   sampled_egress_count;
  logic         sampled_hreadyout;
  logic         sampled_hresp;
  logic [31:0]  sampled_hrdata;

  // Port timing and reset windows
  bit timing_checks_on = 0;
  bit output_checks_on = 0;
  logic [515:0] mac_outputs_before;
  logic [33:0]  fab_outputs_before;
  int mac_output_changes = 0;
  int fab_output_changes = 0;
  int mac_quiet_first = 0;
  int mac_quiet_last = 0;
  int fab_quiet_first = 0;
  int fab_quiet_last = 0;
  int stability_exempt_until = 0;
  int fab_reset_pulses = 0;
  int reset_fall_fab_edge = 0;
  int reset_rise_fab_edge = 0;
  int stall_cycles = 0;

  // Host requests and their results, in issue order
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          response;
    bit          check_data;
    logic [31:0] expected_data;
    int          line_number;
    int          wait_limit;
  } host_request_t;

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] read_data;
    int          wait_states;
    int          address_fab_edge;
    int          end_fab_edge;
  } host_result_t;

  host_request_t host_requests [$];
  host_result_t  host_results [$];
  int host_next_issue = 0;
  int host_completed = 0;
  bit host_idle_patterns = 0;

  // AHB master state
  localparam int PHASE_NONE = 0;
  localparam int PHASE_TRANSFER = 1;
  localparam int PHASE_SELECTED_IDLE = 2;
  localparam int PHASE_OTHER_SLAVE = 3;
  int host_address_kind = 0;
  int host_address_request = 0;
  int host_data_kind = 0;
  int host_data_request = 0;
  bit host_error_first = 0;
  int host_wait_states = 0;
  int host_idle_step = 0;
  int host_fab_pulses_at_address = 0;

  // Ingress stream
  typedef struct {
    int           kind;
    logic [511:0] data;
    bit           start;
    bit           finish;
    logic [6:0]   bytes;
    logic [2:0]   venue;
    int           count;
    longint unsigned first_sequence;
    int           line_number;
  } ingress_item_t;

  ingress_item_t ingress_queue [$];
  ingress_item_t ingress_current;
  bit ingress_offering = 0;
  int ingress_gap_left = 0;
  int beats_accepted = 0;
  bit window_open = 0;
  int window_beats = 0;
  realtime window_start_time = 0;
  realtime window_stop_time = 0;
  bit window_measured = 0;
  logic [63:0] junk_state;

  // Egress checking
  logic [255:0] expected_records [$];
  int expected_lines [$];
  int expected_index = 0;
  int pinned_beats [int];
  int pause_after [$];
  int pause_length [$];
  int pause_records_before [$];
  int pause_segment [$];
  int pause_index = 0;
  bit pause_armed = 0;
  int pause_beats_left = 0;
  int pause_hold_left = 0;
  int current_segment = 0;
  bit egress_was_stalled = 0;
  logic [511:0] stalled_data;
  logic [1:0] stalled_count;
  int records_received = 0;
  int egress_beats = 0;

  // Built-in traffic generator and its rules
  longint unsigned next_sequence = 0;
  bit traffic_on = 0;
  int traffic_payload_beats = 0;
  int traffic_payloads_left = 0;
  bit payload_open = 0;
  int payload_beat_index = 0;
  int payload_length = 0;
  bit abandon_pending = 0;
  int abandon_kind = 0;
  bit hold_egress = 0;
  longint unsigned last_sequence_seen = 0;
  longint unsigned last_sequence_accepted = 0;
  longint unsigned restart_sequences [$];
  longint unsigned floor_sequence = 0;
  longint unsigned core_floor_sequence = 0;
  int core_floor_allowance = 0;
  int tally_payloads = 0;
  int tally_beats = 0;
  int tally_records = 0;
  int beats_at_assert = 0;
  int payloads_at_release = 0;
  int beats_at_release = 0;
  logic [31:0] spare_values [16];
  int slot_count = 0;

  // Reporting

  task automatic finish_run();
    if (macro_check_pkg::clock_faults != clock_faults_seen) begin
      error_count++;
      $display("%0.3f ns ERROR: %0d clk_mac faults at the FIFO read clock pins, the last: %s", $realtime,
               macro_check_pkg::clock_faults - clock_faults_seen, macro_check_pkg::last_clock_fault);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (window_measured)
      $display("FIGURE throughput_gbps %0.2f", 512.0 * window_beats / (window_stop_time - window_start_time));
    if (error_count == 0) begin
      $display("%0.3f ns: %0d records in %0d egress beats, %0d ingress beats, %0d host transfers", $realtime,
               records_received, egress_beats, beats_accepted, host_completed);
      $display("BENCH PASS");
    end
    else begin
      $display("%0.3f ns: %0d errors", $realtime, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("%0.3f ns ERROR: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  function automatic string hex32(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // Clocks

  // Step the agents on scan_clk in scan mode
  // scan_mode puts scan_clk on the root and opens both division gates, so each of its rising edges is a
  // clk_core, clk_mac and clk_fab edge. clk_core is held low meanwhile.
  initial begin : scan_clock
    scan_clk = 1'b0;
    forever begin
      #5.0;
      if (scan_clocking && !scan_clk) begin
        sample_outputs();
        pin_rises_at_edge = macro_check_pkg::read_clock_rises;
      end
      if (scan_clocking && scan_clk) begin
        pin_check_due = 1'b1;
        check_mac_pins(1'b1);
      end
      scan_clk = ~scan_clk;
      if (scan_clocking && scan_clk) begin
        mac_rising = 1'b1;
        fab_rising = 1'b1;
        timing_checks_on = 1'b0;
        core_cycle++;
        mac_edge_count++;
        mac_edge_time = $realtime;
        fab_edge_count++;
        -> core_edge;
        -> mac_edge;
        -> fab_edge;
      end
    end
  end

  // Check port timing against the bench copy of the divider
  // Registered outputs of a divided domain may change only after a rising edge of its own clock, so
  // a change after any other clk_core edge shows a divided clock out of phase.
  task automatic sample_outputs();
    logic [515:0] mac_outputs;
    logic [33:0] fab_outputs;

    mac_outputs = {ingress_ready, egress_valid, egress_count, egress_data};
    fab_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    if (timing_checks_on && output_checks_on) begin
      if (mac_outputs !== mac_outputs_before) begin
        mac_output_changes++;
        if (!mac_rising)
          fail("a clk_mac output changed after a clk_core edge that is not a clk_mac edge");
      end
      if (fab_outputs !== fab_outputs_before) begin
        fab_output_changes++;
        if (!fab_rising)
          fail("a clk_fab output changed after a clk_core edge that is not a clk_fab edge");
      end
    end
    mac_outputs_before = mac_outputs;
    fab_outputs_before = fab_outputs;

    sampled_ingress_ready = ingress_ready;
    sampled_egress_valid = egress_valid;
    sampled_egress_data = egress_data;
    sampled_egress_count = egress_count;
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;

    if (output_checks_on) begin
      if ($isunknown({ingress_ready, egress_valid, egress_count, ahb_hreadyout, ahb_hresp, scan_out}))
        fail("unknown value on a control output");
      if (scan_mode === 1'b0 && scan_out !== 16'h0000)
        fail($sformatf("scan_out is %04h with scan_mode low", scan_out));
    end
  endtask

  // Step the divider copy as the block does
  // div_sync is registered, and the registered pulse clears the count at the next edge. The gates pass an
  // edge to both divided clocks where the count leaves 3, and to clk_mac where it leaves 1 with no
  // registered pulse, so a pulse that finds the count at 0 to 2 delays the next divided edges.
  task automatic step_divider();
    logic [1:0] previous;

    previous = divide_count;
    mac_rising = divide_count_known && (previous == 2'd3 || (previous == 2'd1 && !sync_registered));
    fab_rising = divide_count_known && previous == 2'd3;
    timing_checks_on = divide_count_known;
    if (sync_registered) begin
      check_sync_rule(previous);
      divide_count = 2'd0;
      divide_count_known = 1'b1;
    end
    else
      divide_count = previous + 2'd1;
    sync_registered = div_sync;
  endtask

  // Flag a div_sync pulse that breaks the chip's rule
  // A pulse may find the count at 0 to 2, or at an unknown count, only while all three resets are asserted.
  task automatic check_sync_rule(logic [1:0] count);
    if (divide_count_known && count == 2'd3)
      return;
    if (rst_core_n !== 1'b0 || rst_mac_n !== 1'b0 || rst_fab_n !== 1'b0)
      fail($sformatf("chip rule broken: div_sync found the divider at %s with resets %b%b%b",
                     divide_count_known ? $sformatf("count %0d", count) : "an unknown count",
                     rst_core_n, rst_mac_n, rst_fab_n));
  endtask

  // Match the rises at the FIFO read clock pins with the bench copy of the divider
  // Every pin carries clk_mac, and in scan mode scan_clk. The register file model also checks each
  // cycle there against the core period, and its faults are reported here.
  task automatic check_mac_pins(bit expected);
    int rises;
    int pins;
    string edge_name;

    rises = macro_check_pkg::read_clock_rises - pin_rises_at_edge;
    pins = macro_check_pkg::read_clock_pins;
    edge_name = expected ? "a clk_mac edge" : "no clk_mac edge";
    if (pin_check_due) begin
      if (rises != (expected ? pins : 0))
        fail($sformatf("%0d of %0d FIFO read clock pins rose where the bench expects %s", rises, pins, edge_name));
      else if (expected)
        pin_edges_checked++;
    end
    if (macro_check_pkg::clock_faults != clock_faults_seen) begin
      fail($sformatf("%0d clk_mac faults at the FIFO read clock pins, the last: %s",
                     macro_check_pkg::clock_faults - clock_faults_seen, macro_check_pkg::last_clock_fault));
      clock_faults_seen = macro_check_pkg::clock_faults;
    end
  endtask

  initial begin : core_clock
    longint unsigned edge_number;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1111;
    macro_check_pkg::core_period = period_ns;
    clk_core = 1'b0;
    edge_number = 0;
    forever begin
      #((edge_number + 1) * period_ns - $realtime);
      edge_number++;
      if (scan_clocking)
        continue;
      sample_outputs();
      pin_rises_at_edge = macro_check_pkg::read_clock_rises;
      clk_core = 1'b1;
      step_divider();
      pin_check_due = timing_checks_on;
      core_cycle++;
      if (mac_rising) begin
        mac_edge_count++;
        mac_edge_time = $realtime;
      end
      if (fab_rising)
        fab_edge_count++;
      -> core_edge;
      if (mac_rising)
        -> mac_edge;
      if (fab_rising)
        -> fab_edge;
      #(period_ns / 2.0);
      check_mac_pins(mac_rising);
      clk_core = 1'b0;
    end
  end

  // Check outputs held low by a reset
  always @(mac_edge) begin
    if (mac_edge_count >= mac_quiet_first && mac_edge_count <= mac_quiet_last) begin
      if (sampled_ingress_ready !== 1'b0 || sampled_egress_valid !== 1'b0)
        fail($sformatf("ingress_ready %b, egress_valid %b in reset or scan mode", sampled_ingress_ready,
                       sampled_egress_valid));
    end
  end

  // The slave's outputs go low at the third clk_fab edge after rst_fab_n falls, which the sample at the
  // fourth shows, except that an ERROR response in its first cycle there takes its second cycle first. At
  // power-up the state before the reset is random, so that second cycle may follow any first cycle in the
  // window. The host agent checks the shape of a response to a transfer.
  bit fab_error_first_sampled = 1'b0;

  always @(fab_edge) begin
    if (fab_edge_count >= fab_quiet_first && fab_edge_count <= fab_quiet_last) begin
      if (sampled_hreadyout !== 1'b0 && !(fab_error_first_sampled && sampled_hresp === 1'b1))
        fail("ahb_hreadyout is high in a clk_fab reset");
    end
    fab_error_first_sampled = sampled_hreadyout === 1'b0 && sampled_hresp === 1'b1;
  end

  // Stop a run that makes no progress
  always @(mac_edge) begin
    if (agents_on) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d clk_mac cycles: %0d ingress items queued, %0d host requests open, %0d records expected",
                       STALL_LIMIT, ingress_queue.size() + ingress_offering, host_requests.size() - host_completed,
                       expected_records.size() - expected_index));
        finish_run();
      end
    end
  end

  // Resets

  // Assert resets for a number of clk_core cycles
  // Called just after a clk_core edge, and the pins rise release_delay after the last edge counted. Only
  // the pins that the call pulled low rise, so that a test may hold another reset around it.
  // The windows in which the ports must be idle start a few edges in, after the two-flop
  // synchronizers. The fab side leaves reset after the second clk_fab edge past the rise, so
  // ahb_hreadyout is checked low up to the sample taken just before the third.
  task automatic hold_reset(int which, int cycles, realtime release_delay);
    reset_fall_fab_edge = fab_edge_count;
    if (which == RESET_CORE || which == RESET_ALL)
      rst_core_n = 1'b0;
    if (which == RESET_MAC || which == RESET_ALL)
      rst_mac_n = 1'b0;
    if (which == RESET_FAB || which == RESET_ALL) begin
      rst_fab_n = 1'b0;
      fab_reset_pulses++;
    end
    beats_at_assert = tally_beats;
    stability_exempt_until = 32'h7fffffff;
    if (which != RESET_FAB) begin
      mac_quiet_first = mac_edge_count + 5;
      mac_quiet_last = mac_edge_count + 9;
    end
    if (which == RESET_FAB) begin
      fab_quiet_first = fab_edge_count + 4;
      fab_quiet_last = 32'h7fffffff;
    end

    repeat (cycles) @(core_edge);
    #(release_delay);
    reset_rise_fab_edge = fab_edge_count;
    if (which == RESET_CORE || which == RESET_ALL)
      rst_core_n = 1'b1;
    if (which == RESET_MAC || which == RESET_ALL)
      rst_mac_n = 1'b1;
    if (which == RESET_FAB || which == RESET_ALL)
      rst_fab_n = 1'b1;
    if (which == RESET_FAB)
      fab_quiet_last = fab_edge_count + 3;
    stability_exempt_until = mac_edge_count + 4;
    payloads_at_release = tally_payloads;
    beats_at_release = tally_beats;
    if (which != RESET_FAB) begin
      abandon_pending = 1'b1;
      abandon_kind = which;
    end
  endtask

  // Assert resets for exactly 16 clk_core cycles
  task automatic pulse_reset(int which);
    hold_reset(which, 16, RESET_DELAY);
  endtask

  // Pulse div_sync so that the registered pulse first finds the divider at count_state
  // Any state will do when count_state is negative. Called just after a clk_core edge.
  task automatic pulse_div_sync(int count_state, int pulse_cycles);
    if (count_state >= 0) begin
      while (divide_count != 2'(count_state - 1))
        @(core_edge);
    end
    #(RESET_DELAY);
    div_sync = 1'b1;
    repeat (pulse_cycles) @(core_edge);
    #(RESET_DELAY);
    div_sync = 1'b0;
  endtask

  // Run the initialization sequence
  // All three resets are asserted, div_sync is pulsed so that the pulse finds the divider at
  // count_state (any state when negative), and the resets are released exactly 20 clk_core cycles
  // after the pulse ends.
  task automatic initialize(int count_state, int pulse_cycles, int lead_cycles);
    @(core_edge);
    #(RESET_DELAY);
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_reset_pulses++;
    stability_exempt_until = 32'h7fffffff;
    repeat (lead_cycles) @(core_edge);
    pulse_div_sync(count_state, pulse_cycles);
    mac_quiet_first = mac_edge_count + 1;
    mac_quiet_last = 32'h7fffffff;
    fab_quiet_first = fab_edge_count + 1;
    fab_quiet_last = 32'h7fffffff;

    repeat (20) @(core_edge);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    mac_quiet_last = mac_edge_count + 1;
    fab_quiet_last = fab_edge_count + 1;
    stability_exempt_until = mac_edge_count + 4;
    output_checks_on = 1'b1;
    payloads_at_release = tally_payloads;
    beats_at_release = tally_beats;
    abandon_pending = 1'b1;
    abandon_kind = RESET_ALL;
    mac_output_changes = 0;
    fab_output_changes = 0;
  endtask

  // AHB-Lite master

  function automatic int host_push(bit write, logic [15:0] address, logic [31:0] data, int response,
                                   bit check_data, logic [31:0] expected_data, int line_number,
                                   logic [2:0] size);
    host_request_t request;
    host_result_t result;

    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.response = response;
    request.check_data = check_data;
    request.expected_data = expected_data;
    request.line_number = line_number;
    request.wait_limit = -1;
    result = '{default: 0};
    host_requests.push_back(request);
    host_results.push_back(result);
    return host_requests.size() - 1;
  endfunction

  function automatic int host_push_write(logic [15:0] address, logic [31:0] data, int response);
    return host_push(1'b1, address, data, response, 1'b0, 32'h0, 0, 3'd2);
  endfunction

  function automatic int host_push_read(logic [15:0] address, int response, bit check_data,
                                        logic [31:0] expected_data);
    return host_push(1'b0, address, 32'h0, response, check_data, expected_data, 0, 3'd2);
  endfunction

  task automatic host_wait(int index);
    while (!host_results[index].done)
      @(fab_edge);
  endtask

  task automatic host_wait_all();
    while (host_completed < host_requests.size())
      @(fab_edge);
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    host_wait(host_push_write(address, data, EXPECT_OKAY));
  endtask

  task automatic host_read(logic [15:0] address, logic [31:0] expected_data);
    host_wait(host_push_read(address, EXPECT_OKAY, 1'b1, expected_data));
  endtask

  function automatic string host_describe(int index);
    host_request_t request;

    string direction;

    request = host_requests[index];
    direction = request.write ? "write" : "read";
    if (request.line_number > 0)
      return $sformatf("line %0d: %s %04h", request.line_number, direction, request.address);
    return $sformatf("%s %04h", direction, request.address);
  endfunction

  // Tell the accesses that the interface guide says complete with no wait state
  function automatic bit zero_wait_access(host_request_t request);
    logic [15:0] address;

    address = request.address;
    if (request.size != 3'd2 || address[1:0] != 2'b00)
      return 1'b0;
    if (!request.write)
      return address == ADDRESS_ID || address == ADDRESS_STATUS || (address >= 16'h0040 && address <= 16'h006C);
    if ((address >= 16'h1000 && address <= 16'h1FFF) || (address >= 16'h8000 && address <= 16'h87FF))
      return address[2] == 1'b0;
    if (address >= 16'hC000 && address <= 16'hDFFF)
      return address[3:2] != 2'b11;
    return 1'b0;
  endfunction

  task automatic host_complete(bit error, logic [31:0] read_data);
    host_request_t request;

    request = host_requests[host_data_request];
    host_results[host_data_request].done = 1'b1;
    host_results[host_data_request].error = error;
    host_results[host_data_request].read_data = read_data;
    host_results[host_data_request].wait_states = host_wait_states;
    host_results[host_data_request].end_fab_edge = fab_edge_count;
    host_completed++;
    stall_cycles = 0;
    if (trace)
      $display("%0.3f ns: host %s: %s %s after %0d wait states", $realtime, host_describe(host_data_request),
               error ? "ERROR" : "OKAY", hex32(read_data), host_wait_states);

    if (error && !host_error_first)
      fail($sformatf("%s: ERROR response without its first cycle", host_describe(host_data_request)));
    if (!error && host_error_first)
      fail($sformatf("%s: ERROR first cycle followed by OKAY", host_describe(host_data_request)));
    if (request.response == EXPECT_OKAY && error)
      fail($sformatf("%s: expected OKAY, got ERROR", host_describe(host_data_request)));
    if (request.response == EXPECT_ERROR && !error)
      fail($sformatf("%s: expected ERROR, got OKAY", host_describe(host_data_request)));
    if (!error && !request.write && $isunknown(read_data))
      fail($sformatf("%s: unknown read data", host_describe(host_data_request)));
    if (!error && request.check_data && read_data !== request.expected_data)
      fail($sformatf("%s: expected %s, read %s", host_describe(host_data_request), hex32(request.expected_data),
                     hex32(read_data)));
    if (request.wait_limit >= 0 && host_wait_states > request.wait_limit)
      fail($sformatf("%s: %0d wait states, over the case's limit of %0d", host_describe(host_data_request),
                     host_wait_states, request.wait_limit));
    if (!error && zero_wait_access(request) && host_wait_states != 0
        && host_fab_pulses_at_address == fab_reset_pulses && rst_fab_n)
      fail($sformatf("%s: %0d wait states where none are allowed", host_describe(host_data_request),
                     host_wait_states));
  endtask

  // Drive an idle address phase
  // Between transfers the master alternates a selected IDLE, which must get a zero-wait OKAY, with
  // a write of 1 to CONTROL addressed to another slave, which must change nothing.
  task automatic host_drive_idle();
    host_idle_step++;
    if (host_idle_patterns && host_idle_step[0]) begin
      host_address_kind = PHASE_OTHER_SLAVE;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = ADDRESS_CONTROL;
      ahb_hsize = 3'd2;
    end
    else if (host_idle_patterns) begin
      host_address_kind = PHASE_SELECTED_IDLE;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b1;
      ahb_haddr = ADDRESS_SEQUENCER + 16'(4 * SPARE_WORDS);
      ahb_hsize = 3'd2;
    end
    else begin
      host_address_kind = PHASE_NONE;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = 16'(junk_state[15:0]);
      ahb_hsize = 3'd2;
    end
  endtask

  task automatic host_step();
    bit bus_ready;
    bit data_started;
    host_request_t request;

    bus_ready = ahb_hready;
    data_started = 1'b0;

    // Close or extend the data phase
    if (host_data_kind == PHASE_TRANSFER || host_data_kind == PHASE_SELECTED_IDLE) begin
      if (sampled_hreadyout !== bus_ready)
        fail("ahb_hreadyout changed inside a clk_fab cycle");
      if (sampled_hreadyout !== 1'b1) begin
        if (sampled_hresp === 1'b1) begin
          if (host_error_first)
            fail("ERROR response held low for more than one cycle");
          host_error_first = 1'b1;
        end
        else if (host_error_first)
          fail("ERROR first cycle followed by a wait state");
        host_wait_states++;
        if (host_data_kind == PHASE_SELECTED_IDLE && rst_fab_n && host_fab_pulses_at_address == fab_reset_pulses)
          fail("IDLE transfer got a wait state");
      end
      else begin
        if (host_data_kind == PHASE_TRANSFER)
          host_complete(sampled_hresp, sampled_hrdata);
        else if (sampled_hresp !== 1'b0 || host_error_first)
          fail("IDLE transfer got an ERROR response");
        host_data_kind = PHASE_NONE;
      end
    end
    else
      host_data_kind = PHASE_NONE;

    // Take the address phase
    if (bus_ready) begin
      if (host_address_kind != PHASE_NONE) begin
        host_data_kind = host_address_kind;
        host_data_request = host_address_request;
        host_error_first = 1'b0;
        host_wait_states = 0;
        host_fab_pulses_at_address = fab_reset_pulses;
        data_started = 1'b1;
        if (host_address_kind == PHASE_TRANSFER)
          host_results[host_address_request].address_fab_edge = fab_edge_count;
      end
      host_address_kind = PHASE_NONE;
    end

    #(DRIVE_DELAY);

    // Drive write data
    if (data_started && host_data_kind == PHASE_TRANSFER)
      ahb_hwdata = host_requests[host_data_request].write ? host_requests[host_data_request].data : ~junk_state[31:0];
    else if (data_started && host_data_kind == PHASE_OTHER_SLAVE)
      ahb_hwdata = 32'h1;
    else if (data_started)
      ahb_hwdata = junk_state[63:32];

    // Present the next address phase
    if (host_address_kind == PHASE_NONE || host_address_kind == PHASE_SELECTED_IDLE) begin
      if (host_next_issue < host_requests.size()) begin
        request = host_requests[host_next_issue];
        host_address_kind = PHASE_TRANSFER;
        host_address_request = host_next_issue;
        host_next_issue++;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        if (data_started && host_data_kind == PHASE_TRANSFER
            && request.address == host_requests[host_data_request].address + 16'd4
            && request.write == host_requests[host_data_request].write && request.size == 3'd2)
          ahb_htrans = 2'b11;
        ahb_haddr = request.address;
        ahb_hwrite = request.write;
        ahb_hsize = request.size;
      end
      else if (host_address_kind == PHASE_NONE)
        host_drive_idle();
    end

    #(READY_DELAY - DRIVE_DELAY);
    if (host_data_kind == PHASE_TRANSFER || host_data_kind == PHASE_SELECTED_IDLE)
      ahb_hready = ahb_hreadyout;
    else
      ahb_hready = 1'b1;
  endtask

  always @(fab_edge) begin
    if (agents_on)
      host_step();
  end

  // Ingress driver

  task automatic step_junk();
    junk_state = {junk_state[62:0], junk_state[63] ^ junk_state[62] ^ junk_state[60] ^ junk_state[59]};
  endtask

  task automatic ingress_drive_idle();
    ingress_valid = 1'b0;
    ingress_data = {8{junk_state}};
    ingress_start = junk_state[3];
    ingress_end = junk_state[7];
    ingress_bytes = junk_state[14:8];
    ingress_venue = junk_state[18:16];
  endtask

  task automatic ingress_step();
    ingress_item_t item;

    // Count an accepted beat
    if (ingress_valid && sampled_ingress_ready === 1'b1) begin
      ingress_offering = 1'b0;
      beats_accepted++;
      stall_cycles = 0;
      if (trace)
        $display("%0.3f ns: ingress beat %0d: start %b end %b bytes %0d venue %0d", $realtime, beats_accepted - 1,
                 ingress_current.start, ingress_current.finish, ingress_current.bytes, ingress_current.venue);
      if (window_open)
        window_beats++;
      if (built_in_traffic) begin
        tally_beats++;
        if (ingress_current.start)
          tally_payloads++;
        last_sequence_accepted = ingress_current.first_sequence + 1;
      end
    end

    #(DRIVE_DELAY);
    step_junk();
    if (built_in_traffic && abandon_pending)
      traffic_abandon();

    if (ingress_offering)
      return;
    while (1) begin
      if (ingress_gap_left > 0) begin
        ingress_gap_left--;
        stall_cycles = 0;
        ingress_drive_idle();
        break;
      end
      if (built_in_traffic && ingress_queue.size() == 0)
        traffic_next_beat();
      if (ingress_queue.size() == 0) begin
        ingress_drive_idle();
        break;
      end
      item = ingress_queue.pop_front();
      if (item.kind == ITEM_BEAT) begin
        ingress_current = item;
        ingress_offering = 1'b1;
        ingress_valid = 1'b1;
        ingress_data = item.data;
        ingress_start = item.start;
        ingress_end = item.finish;
        ingress_bytes = item.bytes;
        ingress_venue = item.venue;
        break;
      end
      else if (item.kind == ITEM_GAP)
        ingress_gap_left = item.count;
      else if (item.kind == ITEM_WINDOW_START) begin
        window_open = 1'b1;
        window_beats = 0;
        window_start_time = mac_edge_time;
      end
      else begin
        window_open = 1'b0;
        window_stop_time = mac_edge_time;
        window_measured = 1'b1;
      end
    end
  endtask

  always @(mac_edge) begin
    if (agents_on)
      ingress_step();
  end

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_offering && ingress_gap_left == 0;
  endfunction

  // Egress monitor

  task automatic check_case_record(logic [255:0] record);
    if (expected_index >= expected_records.size())
      fail($sformatf("unexpected record %0d: %h", records_received, record));
    else begin
      if (record !== expected_records[expected_index])
        fail($sformatf("record %0d (line %0d): expected %h, seen %h", expected_index,
                       expected_lines[expected_index], expected_records[expected_index], record));
      expected_index++;
    end
  endtask

  // Check a beat whose first record the case pins to a record count
  task automatic check_pinned_beat();
    int second;

    second = expected_index + 1;
    if (pinned_beats.exists(expected_index) && sampled_egress_count != 2'(pinned_beats[expected_index]))
      fail($sformatf("record %0d (line %0d): expected in a beat of %0d records, seen in one of %0d", expected_index,
                     expected_lines[expected_index], pinned_beats[expected_index], sampled_egress_count));
    else if (sampled_egress_count == 2'd2 && pinned_beats.exists(second))
      fail($sformatf("record %0d (line %0d): expected to start a beat, seen second in one", second,
                     expected_lines[second]));
  endtask

  task automatic egress_step();
    bit taken;
    bit exempt;

    taken = sampled_egress_valid === 1'b1 && egress_ready === 1'b1;
    exempt = !rst_core_n || !rst_mac_n || mac_edge_count <= stability_exempt_until;

    // Check the held beat
    if (egress_was_stalled && !exempt) begin
      if (sampled_egress_valid !== 1'b1)
        fail("egress_valid fell while egress_ready was low");
      else if (sampled_egress_data !== stalled_data || sampled_egress_count !== stalled_count)
        fail("egress beat changed while egress_ready was low");
    end

    // Check the beat format
    if (sampled_egress_valid === 1'b1) begin
      if (sampled_egress_count != 2'd1 && sampled_egress_count != 2'd2)
        fail($sformatf("egress_count is %0d in a valid beat", sampled_egress_count));
      else if (sampled_egress_count == 2'd1 && sampled_egress_data[511:256] !== 256'h0)
        fail("egress_data[511:256] is not 0 in a beat of one record");
    end

    // Check the records taken
    // Records are checked in order. How they pair into beats depends on timing, so a beat is checked
    // only where a case pins it.
    if (taken) begin
      egress_beats++;
      stall_cycles = 0;
      if (trace)
        $display("%0.3f ns: egress beat %0d: %0d records, %h", $realtime, egress_beats - 1, sampled_egress_count,
                 sampled_egress_data);
      if (pause_armed && pause_beats_left > 0)
        pause_beats_left--;
      if (!built_in_traffic)
        check_pinned_beat();
      for (int record = 0; record < 2; record++) begin
        if (record < sampled_egress_count) begin
          if (built_in_traffic)
            check_traffic_record(sampled_egress_data[256 * record +: 256], record == 0);
          else
            check_case_record(sampled_egress_data[256 * record +: 256]);
          records_received++;
        end
      end
    end

    egress_was_stalled = sampled_egress_valid === 1'b1 && egress_ready !== 1'b1;
    stalled_data = sampled_egress_data;
    stalled_count = sampled_egress_count;

    #(DRIVE_DELAY);

    // Apply back-pressure
    // A pause line counts its beats from the point where the records listed before it have left
    // and its own segment has started.
    if (built_in_traffic)
      egress_ready = !hold_egress;
    else begin
      while (pause_hold_left == 0) begin
        if (!pause_armed && pause_index < pause_after.size() && expected_index >= pause_records_before[pause_index]
            && current_segment >= pause_segment[pause_index]) begin
          pause_armed = 1'b1;
          pause_beats_left = pause_after[pause_index];
        end
        if (!pause_armed || pause_beats_left > 0)
          break;
        pause_hold_left = pause_length[pause_index];
        pause_armed = 1'b0;
        pause_index++;
      end
      if (pause_hold_left > 0) begin
        pause_hold_left--;
        stall_cycles = 0;
        egress_ready = 1'b0;
      end
      else
        egress_ready = 1'b1;
    end
  endtask

  always @(mac_edge) begin
    if (agents_on)
      egress_step();
  end

  // Wait until the egress has been idle for a number of clk_mac cycles
  task automatic wait_egress_quiet(int cycles);
    int quiet;

    quiet = 0;
    while (quiet < cycles) begin
      @(mac_edge);
      if (sampled_egress_valid === 1'b1)
        quiet = 0;
      else begin
        quiet++;
        stall_cycles = 0;
      end
    end
  endtask

  // Case files

  function automatic void split_line(string line, output string tokens [$]);
    string token;

    tokens = {};
    token = "";
    for (int index = 0; index < line.len(); index++) begin
      byte character;

      character = line.getc(index);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (token.len() > 0)
          tokens.push_back(token);
        token = "";
      end
      else
        token = {token, string'(character)};
    end
    if (token.len() > 0)
      tokens.push_back(token);
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [511:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > digits)
      return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      byte character;
      logic [3:0] digit;

      character = text.getc(index);
      if (character >= "0" && character <= "9")
        digit = 4'(int'(character) - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(int'(character) - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(int'(character) - "A" + 10);
      else
        return 1'b0;
      value = {value[507:0], digit};
    end
    return 1'b1;
  endfunction

  // Read a case into per-segment host and ingress lists
  typedef struct {
    int kind;
    int segment;
    int line_number;
    host_request_t request;
    ingress_item_t item;
  } case_line_t;

  case_line_t case_lines [$];
  int segment_records [$];

  task automatic read_case(string path, output bit ok);
    int file;
    int line_number;
    int segment;
    string line;
    string tokens [$];

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    segment = 0;
    while ($fgets(line, file) > 0) begin
      case_line_t entry;
      logic [511:0] value [6];
      bit good;

      line_number++;
      split_line(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#")
        continue;
      entry = '{default: 0};
      entry.segment = segment;
      entry.line_number = line_number;
      good = 1'b0;

      if (tokens[0] == "S" && tokens.size() == 1) begin
        segment_records.push_back(expected_records.size());
        segment++;
        good = 1'b1;
      end
      else if (tokens[0] == "T" && tokens.size() == 2 && (tokens[1] == "START" || tokens[1] == "STOP")) begin
        entry.kind = LINE_INGRESS;
        entry.item.kind = tokens[1] == "START" ? ITEM_WINDOW_START : ITEM_WINDOW_STOP;
        case_lines.push_back(entry);
        good = 1'b1;
      end
      else if (tokens[0] == "I" && tokens.size() == 7 && tokens[1] == "B") begin
        good = parse_hex(tokens[2], 1, value[0]) && parse_hex(tokens[3], 1, value[1])
               && parse_hex(tokens[4], 2, value[2]) && parse_hex(tokens[5], 1, value[3])
               && tokens[6].len() == 128 && parse_hex(tokens[6], 128, value[4])
               && value[0] <= 1 && value[1] <= 1 && value[2] <= 127 && value[3] <= 7;
        entry.kind = LINE_INGRESS;
        entry.item.kind = ITEM_BEAT;
        entry.item.start = value[0][0];
        entry.item.finish = value[1][0];
        entry.item.bytes = value[2][6:0];
        entry.item.venue = value[3][2:0];
        entry.item.data = value[4];
        entry.item.line_number = line_number;
        if (good)
          case_lines.push_back(entry);
      end
      else if (tokens[0] == "I" && tokens.size() == 3 && tokens[1] == "G") begin
        good = parse_hex(tokens[2], 8, value[0]);
        entry.kind = LINE_INGRESS;
        entry.item.kind = ITEM_GAP;
        entry.item.count = int'(value[0][31:0]);
        if (good)
          case_lines.push_back(entry);
      end
      else if (tokens[0] == "O" && tokens.size() == 3 && tokens[1] == "X") begin
        good = tokens[2].len() == 64 && parse_hex(tokens[2], 64, value[0]);
        if (good) begin
          expected_records.push_back(value[0][255:0]);
          expected_lines.push_back(line_number);
        end
      end
      else if (tokens[0] == "O" && tokens.size() == 3 && tokens[1] == "C") begin
        good = parse_hex(tokens[2], 1, value[0]) && (value[0] == 1 || value[0] == 2);
        if (good)
          pinned_beats[expected_records.size()] = int'(value[0][1:0]);
      end
      else if (tokens[0] == "O" && tokens.size() == 4 && tokens[1] == "P") begin
        good = parse_hex(tokens[2], 8, value[0]) && parse_hex(tokens[3], 8, value[1]);
        if (good) begin
          pause_after.push_back(int'(value[0][31:0]));
          pause_length.push_back(int'(value[1][31:0]));
          pause_records_before.push_back(expected_records.size());
          pause_segment.push_back(segment);
        end
      end
      else if (tokens[0] == "H" && tokens.size() >= 3) begin
        entry.kind = LINE_HOST;
        entry.request.size = 3'd2;
        entry.request.line_number = line_number;
        entry.request.wait_limit = -1;
        if ((tokens[1] == "W" || tokens[1] == "WE") && tokens.size() == 4) begin
          good = parse_hex(tokens[2], 4, value[0]) && parse_hex(tokens[3], 8, value[1]);
          entry.request.write = 1'b1;
          entry.request.address = value[0][15:0];
          entry.request.data = value[1][31:0];
          entry.request.response = tokens[1] == "W" ? EXPECT_OKAY : EXPECT_ERROR;
        end
        else if (tokens[1] == "R" && (tokens.size() == 4 || tokens.size() == 5)) begin
          good = parse_hex(tokens[2], 4, value[0]) && parse_hex(tokens[3], 8, value[1]);
          if (tokens.size() == 5) begin
            good = good && parse_hex(tokens[4], 8, value[2]);
            entry.request.wait_limit = int'(value[2][31:0]);
          end
          entry.request.address = value[0][15:0];
          entry.request.response = EXPECT_OKAY;
          entry.request.check_data = 1'b1;
          entry.request.expected_data = value[1][31:0];
        end
        else if (tokens[1] == "RE" && tokens.size() == 3) begin
          good = parse_hex(tokens[2], 4, value[0]);
          entry.request.address = value[0][15:0];
          entry.request.response = EXPECT_ERROR;
        end
        else if (tokens[1] == "SE" && tokens.size() == 6) begin
          good = parse_hex(tokens[2], 4, value[0]) && parse_hex(tokens[3], 1, value[1])
                 && parse_hex(tokens[4], 1, value[2]) && parse_hex(tokens[5], 8, value[3])
                 && value[1] <= 7 && value[2] <= 1;
          entry.request.address = value[0][15:0];
          entry.request.size = value[1][2:0];
          entry.request.write = value[2][0];
          entry.request.data = value[3][31:0];
          entry.request.response = EXPECT_ERROR;
        end
        if (good)
          case_lines.push_back(entry);
      end

      if (!good) begin
        fail($sformatf("%s line %0d is not understood: %s", path, line_number, line));
        $fclose(file);
        return;
      end
    end
    $fclose(file);
    segment_records.push_back(expected_records.size());
    ok = 1'b1;
    $display("%0.3f ns: read %s: %0d lines, %0d segments, %0d records expected", $realtime, path, line_number,
             segment + 1, expected_records.size());
  endtask

  // Run a case segment by segment
  task automatic run_case(string name);
    string path;
    bit ok;
    int line_index;
    int segments;

    path = {"tests/cases/", name, ".case"};
    read_case(path, ok);
    if (!ok)
      return;

    line_index = 0;
    segments = segment_records.size();
    for (int segment = 0; segment < segments; segment++) begin
      int host_lines;
      int ingress_lines;

      // Start the segment's host and ingress lines
      current_segment = segment;
      host_lines = 0;
      ingress_lines = 0;
      while (line_index < case_lines.size() && case_lines[line_index].segment == segment) begin
        if (case_lines[line_index].kind == LINE_HOST) begin
          host_request_t request;
          int index;

          request = case_lines[line_index].request;
          index = host_push(request.write, request.address, request.data, request.response, request.check_data,
                            request.expected_data, request.line_number, request.size);
          host_requests[index].wait_limit = request.wait_limit;
          host_lines++;
        end
        else begin
          ingress_queue.push_back(case_lines[line_index].item);
          ingress_lines++;
        end
        line_index++;
      end

      // Wait for the segment to finish
      host_wait_all();
      while (!ingress_idle())
        @(mac_edge);
      wait_egress_quiet(200);
      if (expected_index != segment_records[segment])
        fail($sformatf("segment %0d: %0d records expected by its end, %0d seen", segment, segment_records[segment],
                       expected_index));
      $display("%0.3f ns: segment %0d done: %0d host lines, %0d ingress lines, %0d records so far", $realtime,
               segment, host_lines, ingress_lines, records_received);
    end
    if (records_received != expected_records.size())
      fail($sformatf("%0d records expected in all, %0d seen", expected_records.size(), records_received));
  endtask

  // Built-in traffic

  // Build one 32-byte message around its message number
  // The body holds the template ID, the message number (big-endian), and two words derived from it.
  function automatic logic [63:0] traffic_word_a(longint unsigned number);
    return number * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic logic [63:0] traffic_word_b(longint unsigned number);
    return ~number ^ {number[31:0], number[63:32]} ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [255:0] traffic_message(longint unsigned number);
    logic [255:0] message;
    logic [63:0] number_bits;
    logic [63:0] word_a;
    logic [63:0] word_b;

    number_bits = number;
    word_a = traffic_word_a(number);
    word_b = traffic_word_b(number);
    message = '0;
    message[7:0] = TRAFFIC_LENGTH[15:8];
    message[15:8] = TRAFFIC_LENGTH[7:0];
    message[23:16] = TRAFFIC_TEMPLATE;
    for (int index = 0; index < 8; index++) begin
      message[8 * (3 + index) +: 8] = number_bits[8 * (7 - index) +: 8];
      message[8 * (11 + index) +: 8] = word_a[8 * index +: 8];
      message[8 * (19 + index) +: 8] = word_b[8 * index +: 8];
    end
    for (int index = 0; index < 5; index++)
      message[8 * (27 + index) +: 8] = number_bits[7:0] ^ 8'(8'h5B * index);
    return message;
  endfunction

  // Give the record of one message
  // Slot 0 takes body bytes 1 to 8 big-endian, slot 1 bytes 9 to 16 little-endian, slot 2 bytes
  // 17 to 24 big-endian, into record bytes 8, 16 and 24.
  function automatic logic [255:0] traffic_record(longint unsigned number);
    logic [255:0] record;
    logic [63:0] word_b;

    word_b = traffic_word_b(number);
    record = '0;
    record[7:0] = TRAFFIC_TYPE;
    record[15:8] = {5'b0, TRAFFIC_VENUE};
    record[31:16] = TRAFFIC_LENGTH;
    record[127:64] = number;
    record[191:128] = traffic_word_a(number);
    for (int index = 0; index < 8; index++)
      record[192 + 8 * index +: 8] = word_b[8 * (7 - index) +: 8];
    return record;
  endfunction

  function automatic logic [31:0] slot_instruction(int offset, int width, bit little, int destination);
    return 32'(1 | (offset << 1) | ((width - 1) << 7) | (int'(little) << 10) | (destination << 11));
  endfunction

  task automatic traffic_next_beat();
    ingress_item_t item;

    if (!payload_open) begin
      if (!traffic_on || traffic_payloads_left == 0)
        return;
      if (traffic_payloads_left > 0)
        traffic_payloads_left--;
      payload_open = 1'b1;
      payload_beat_index = 0;
      payload_length = traffic_payload_beats;
    end
    item = '{default: 0};
    item.kind = ITEM_BEAT;
    item.data = {traffic_message(next_sequence + 1), traffic_message(next_sequence)};
    item.first_sequence = next_sequence;
    item.start = payload_beat_index == 0;
    item.finish = payload_beat_index == payload_length - 1;
    item.bytes = 7'd64;
    item.venue = TRAFFIC_VENUE;
    next_sequence += 2;
    payload_beat_index++;
    if (item.finish)
      payload_open = 1'b0;
    ingress_queue.push_back(item);
  endtask

  // Restart the stream after a reset of the core or mac side
  // A payload that had a beat taken is abandoned, and the next record after the reset must be the
  // first message of the payload that starts afresh.
  task automatic traffic_abandon();
    longint unsigned restart;

    abandon_pending = 1'b0;
    if (ingress_offering && ingress_current.start)
      restart = ingress_current.first_sequence;
    else begin
      ingress_offering = 1'b0;
      ingress_queue.delete();
      payload_open = 1'b0;
      restart = next_sequence;
    end
    restart_sequences.push_back(restart);
    if (abandon_kind == RESET_CORE) begin
      core_floor_sequence = restart;
      core_floor_allowance = 1;
    end
    else
      floor_sequence = restart;
  endtask

  // Check a record of the built-in traffic
  // Records come in order. A gap is allowed only where a reset restarted the stream. After a mac
  // reset no older record may appear, and after a core reset only the beat that the egress register
  // held.
  task automatic check_traffic_record(logic [255:0] record, bit first_of_beat);
    longint unsigned number;
    bit restart_found;

    number = record[127:64];
    if (record !== traffic_record(number)) begin
      fail($sformatf("record %0d: expected %h, seen %h", records_received, traffic_record(number), record));
      return;
    end
    if (number <= last_sequence_seen) begin
      fail($sformatf("record %0d: message %0d after message %0d", records_received, number, last_sequence_seen));
      return;
    end
    if (number < floor_sequence)
      fail($sformatf("record %0d: message %0d, flushed by a mac reset, was sent", records_received, number));
    if (number < core_floor_sequence) begin
      if (first_of_beat)
        core_floor_allowance--;
      if (core_floor_allowance < 0)
        fail($sformatf("record %0d: message %0d left after a core reset", records_received, number));
    end
    if (number != last_sequence_seen + 1) begin
      restart_found = 1'b0;
      foreach (restart_sequences[index])
        if (restart_sequences[index] == number)
          restart_found = 1'b1;
      if (!restart_found)
        fail($sformatf("record %0d: message %0d follows message %0d with no reset between", records_received,
                       number, last_sequence_seen));
    end
    last_sequence_seen = number;
    tally_records++;
  endtask

  task automatic traffic_start(int payload_beats, int payloads);
    traffic_payload_beats = payload_beats;
    traffic_payloads_left = payloads;
    traffic_on = 1'b1;
  endtask

  // Finish the open payload and wait until every record has left
  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (payload_open || !ingress_idle())
      @(mac_edge);
    wait_egress_quiet(64);
    if (last_sequence_seen != last_sequence_accepted)
      fail($sformatf("the last record seen is message %0d, the last message sent is %0d", last_sequence_seen,
                     last_sequence_accepted));
  endtask

  // Wait for a clk_fab edge inside a long payload
  task automatic wait_inside_payload();
    do
      @(fab_edge);
    while (!(payload_open && payload_beat_index >= 4 && payload_beat_index <= payload_length - 8));
  endtask

  task automatic tally_clear();
    tally_payloads = 0;
    tally_beats = 0;
    tally_records = 0;
    beats_at_assert = 0;
    payloads_at_release = 0;
    beats_at_release = 0;
  endtask

  // Clear the counters and check that they read 0
  task automatic counters_clear();
    int unsigned zeros [COUNTER_TOTAL];

    host_write(ADDRESS_CONTROL, 32'h1);
    tally_clear();
    zeros = '{default: 0};
    check_counters(zeros, zeros);
  endtask

  task automatic check_counters(int unsigned low [COUNTER_TOTAL], int unsigned high [COUNTER_TOTAL]);
    int first;

    first = host_requests.size();
    for (int counter = 0; counter < COUNTER_TOTAL; counter++)
      void'(host_push_read(ADDRESS_COUNTERS + 16'(4 * counter), EXPECT_OKAY, 1'b0, 32'h0));
    host_wait_all();
    for (int counter = 0; counter < COUNTER_TOTAL; counter++) begin
      logic [31:0] value;

      value = host_results[first + counter].read_data;
      if (value < low[counter] || value > high[counter]) begin
        if (low[counter] == high[counter])
          fail($sformatf("%s is %0d, expected %0d", counter_names[counter], value, low[counter]));
        else
          fail($sformatf("%s is %0d, expected %0d to %0d", counter_names[counter], value, low[counter],
                         high[counter]));
      end
    end
  endtask

  // Give the counters of traffic with no loss
  task automatic counters_exact(int payloads, int beats, output int unsigned low [COUNTER_TOTAL],
                                output int unsigned high [COUNTER_TOTAL]);
    low = '{default: 0};
    low[PAYLOADS] = payloads;
    low[BEATS] = beats;
    low[MESSAGES] = 2 * beats;
    low[RECORDS] = 2 * beats;
    high = low;
  endtask

  // Load the tables of the built-in traffic
  task automatic traffic_setup();
    int index;
    logic [63:0] entry;

    index = host_push_read(ADDRESS_ID, EXPECT_OKAY, 1'b0, 32'h0);
    host_wait(index);
    slot_count = int'(host_results[index].read_data[3:0]);
    if (host_results[index].read_data[31:4] != ID_PREFIX || slot_count < 6 || slot_count > 9) begin
      fail($sformatf("ID reads %s", hex32(host_results[index].read_data)));
      slot_count = 8;
    end

    // Directory entry in way 0 and an invalid entry in way 1
    entry = '0;
    entry[0] = 1'b1;
    entry[3:1] = TRAFFIC_VENUE;
    entry[11:4] = TRAFFIC_TEMPLATE;
    entry[19:12] = TRAFFIC_START;
    entry[27:20] = TRAFFIC_TYPE;
    void'(host_push_write(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE), entry[31:0], EXPECT_OKAY));
    void'(host_push_write(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE + 4), entry[63:32], EXPECT_OKAY));
    void'(host_push_write(ADDRESS_DIRECTORY_WAY1 + 16'(8 * TRAFFIC_TEMPLATE), 32'h0, EXPECT_OKAY));
    void'(host_push_write(ADDRESS_DIRECTORY_WAY1 + 16'(8 * TRAFFIC_TEMPLATE + 4), 32'h0, EXPECT_OKAY));

    // One emitting END word, and three slots
    void'(host_push_write(ADDRESS_SEQUENCER + 16'(4 * TRAFFIC_START), 32'h0000_0400, EXPECT_OKAY));
    for (int slot = 0; slot < slot_count; slot++) begin
      logic [31:0] instruction;

      instruction = 32'h0;
      if (slot == 0)
        instruction = slot_instruction(1, 8, 1'b0, 0);
      else if (slot == 1)
        instruction = slot_instruction(9, 8, 1'b1, 8);
      else if (slot == 2)
        instruction = slot_instruction(17, 8, 1'b0, 16);
      void'(host_push_write(ADDRESS_SLOTS + 16'(1024 * slot + 4 * TRAFFIC_START), instruction, EXPECT_OKAY));
    end

    // Spare sequencer words for accesses around resets
    for (int spare = 0; spare < 16; spare++) begin
      spare_values[spare] = 32'h5EC0_0000 + 32'(spare * 32'h0101);
      void'(host_push_write(ADDRESS_SEQUENCER + 16'(4 * (int'(SPARE_WORDS) + spare)), spare_values[spare], EXPECT_OKAY));
    end

    // Read back the program
    void'(host_push_read(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE), EXPECT_OKAY, 1'b1, entry[31:0]));
    void'(host_push_read(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE + 4), EXPECT_OKAY, 1'b1, entry[63:32]));
    void'(host_push_read(ADDRESS_SEQUENCER + 16'(4 * TRAFFIC_START), EXPECT_OKAY, 1'b1, 32'h0000_0400));
    void'(host_push_read(ADDRESS_SLOTS + 16'(1024 + 4 * TRAFFIC_START), EXPECT_OKAY, 1'b1,
                         slot_instruction(9, 8, 1'b1, 8)));
    host_wait_all();
    $display("%0.3f ns: tables loaded for %0d slots", $realtime, slot_count);
  endtask

  function automatic logic [15:0] spare_address(int spare);
    return ADDRESS_SEQUENCER + 16'(4 * (int'(SPARE_WORDS) + spare));
  endfunction

  // Settle a spare word written in an access that may have failed
  task automatic check_spare_write(int index, int spare, logic [31:0] data);
    host_wait(index);
    if (!host_results[index].error)
      spare_values[spare] = data;
    host_read(spare_address(spare), spare_values[spare]);
  endtask

  // Issue a table access and return just after the clk_fab edge at which it is seen waiting
  task automatic make_pending(bit write, int spare, logic [31:0] data, int response, output int index);
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(fab_edge);
      if (write)
        index = host_push_write(spare_address(spare), data, response);
      else
        index = host_push_read(spare_address(spare), response, 1'b1, spare_values[spare]);
      while (host_results[index].address_fab_edge == 0) begin
        @(fab_edge);
        #(RESET_DELAY);
      end
      @(fab_edge);
      #(RESET_DELAY);
      if (!host_results[index].done)
        return;
      if (write && !host_results[index].error)
        spare_values[spare] = data;
    end
    fail("no table access could be held waiting by traffic");
  endtask

  // Resets run

  // Core reset with a table write waiting as it asserts
  task automatic reset_core_pending();
    int pending;
    int after;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: core reset with a table write waiting", $realtime);
    counters_clear();
    traffic_start(16, -1);
    repeat (24) @(mac_edge);
    wait_inside_payload();
    make_pending(1'b1, 0, 32'hC0DE_0001, EXPECT_ANY, pending);
    pulse_reset(RESET_CORE);
    after = host_push_read(spare_address(1), EXPECT_ANY, 1'b1, spare_values[1]);
    repeat (40) @(mac_edge);
    traffic_stop();

    host_wait(pending);
    if (!host_results[pending].error && host_results[pending].end_fab_edge > host_results[pending].address_fab_edge + 3)
      fail("a table write waiting through a core reset ended with OKAY");
    check_spare_write(pending, 0, 32'hC0DE_0001);
    host_wait(after);
    counters_exact(tally_payloads - payloads_at_release, tally_beats - beats_at_release, low, high);
    check_counters(low, high);
  endtask

  // Core reset with records held in the FIFO, and ID, STATUS and counter reads during it
  task automatic reset_core_reads();
    int first_read;
    int after;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: core reset with records held, reads during it", $realtime);
    counters_clear();
    hold_egress = 1'b1;
    traffic_start(2, 1);
    while (traffic_payloads_left != 0 || payload_open || !ingress_idle())
      @(mac_edge);
    repeat (64) @(mac_edge);
    traffic_start(16, 1);
    wait_inside_payload();

    // Read ID, STATUS and BEATS in the second to fourth clk_fab cycles of the reset
    #(RESET_DELAY);
    first_read = host_requests.size();
    void'(host_push_read(ADDRESS_ID, EXPECT_OKAY, 1'b1, {ID_PREFIX, 4'(slot_count)}));
    void'(host_push_read(ADDRESS_STATUS, EXPECT_OKAY, 1'b1, 32'h1));
    void'(host_push_read(ADDRESS_COUNTERS + 16'(4 * BEATS), EXPECT_OKAY, 1'b1, 32'h0));
    pulse_reset(RESET_CORE);
    hold_egress = 1'b0;
    after = host_push_read(spare_address(2), EXPECT_ANY, 1'b1, spare_values[2]);
    for (int read = 0; read < 3; read++) begin
      host_wait(first_read + read);
      if (host_results[first_read + read].end_fab_edge - host_results[first_read + read].address_fab_edge != 1)
        fail("a register read during a core reset took wait states");
    end

    traffic_start(4, 3);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    host_wait(after);
    counters_exact(tally_payloads - payloads_at_release, tally_beats - beats_at_release, low, high);
    check_counters(low, high);
  endtask

  // Core resets with a table write, a configuration write and a table read addressed during them
  task automatic reset_core_accesses();
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: core resets with accesses addressed during them", $realtime);
    host_write(ADDRESS_VENUE + 16'(4 * 5), 32'h0033_0A05);
    host_read(ADDRESS_VENUE + 16'(4 * 5), 32'h0033_0A05);
    counters_clear();
    traffic_start(16, -1);
    for (int pulse = 0; pulse < 3; pulse++) begin
      repeat (24) @(mac_edge);
      wait_inside_payload();
      #(RESET_DELAY);
      fork
        pulse_reset(RESET_CORE);
        begin
          @(fab_edge);
          if (pulse == 0)
            void'(host_push_write(spare_address(3), 32'hC0DE_0003, EXPECT_ERROR));
          else if (pulse == 1)
            void'(host_push_write(ADDRESS_VENUE + 16'(4 * 6), 32'h0011_0203, EXPECT_ERROR));
          else
            void'(host_push_read(spare_address(4), EXPECT_ERROR, 1'b0, 32'h0));
        end
      join
      void'(host_push_read(spare_address(5), EXPECT_ANY, 1'b1, spare_values[5]));
    end
    repeat (40) @(mac_edge);
    traffic_stop();

    host_wait_all();
    host_read(spare_address(3), spare_values[3]);
    host_read(ADDRESS_VENUE + 16'(4 * 5), 32'h0);
    host_read(ADDRESS_VENUE + 16'(4 * 6), 32'h0);
    counters_exact(tally_payloads - payloads_at_release, tally_beats - beats_at_release, low, high);
    check_counters(low, high);
  endtask

  // Mac reset with a table write waiting as it asserts
  task automatic reset_mac_pending();
    int pending;
    int after;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: mac reset with a table write waiting", $realtime);
    counters_clear();
    traffic_start(16, -1);
    repeat (24) @(mac_edge);
    wait_inside_payload();
    make_pending(1'b1, 6, 32'hC0DE_0006, EXPECT_OKAY, pending);
    pulse_reset(RESET_MAC);
    after = host_push_read(spare_address(7), EXPECT_OKAY, 1'b1, spare_values[7]);
    repeat (40) @(mac_edge);
    traffic_stop();

    check_spare_write(pending, 6, 32'hC0DE_0006);
    host_wait(after);
    low = '{default: 0};
    high = '{default: 0};
    low[PAYLOADS] = tally_payloads;
    high[PAYLOADS] = tally_payloads;
    low[BEATS] = beats_at_assert - 3 + tally_beats - beats_at_release;
    high[BEATS] = tally_beats;
    low[MESSAGES] = tally_records;
    high[MESSAGES] = 2 * tally_beats;
    low[RECORDS] = tally_records;
    high[RECORDS] = 2 * tally_beats;
    low[MAC_RESET_DROPS] = 1;
    high[MAC_RESET_DROPS] = 1;
    low[FIFO_FLUSHES] = 1;
    high[FIFO_FLUSHES] = 1;
    check_counters(low, high);
  endtask

  // Mac reset with records held in the FIFO, asserted between clk_mac edges, STATUS read during it
  // Reset the mac side while records wait behind a held egress
  // The aligner takes no beat while fifo_flush is high, but no run can show that test removed. The skid
  // buffer empties at the first clk_mac edge after fifo_flush rises, and that edge opens the first core
  // cycle in which the aligner may take a beat, so the two never meet.
  task automatic reset_mac_flush();
    int status;
    int held_records;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: mac reset with records held", $realtime);
    counters_clear();
    hold_egress = 1'b1;
    traffic_start(2, 1);
    while (traffic_payloads_left != 0 || payload_open || !ingress_idle())
      @(mac_edge);
    repeat (64) @(mac_edge);
    held_records = 4;
    traffic_start(16, 1);
    wait_inside_payload();
    do
      @(core_edge);
    while (divide_count != 2'd1);
    #(RESET_DELAY);
    fork
      pulse_reset(RESET_MAC);
      begin
        repeat (2) @(fab_edge);
        status = host_push_read(ADDRESS_STATUS, EXPECT_OKAY, 1'b1, 32'h2);
      end
    join
    hold_egress = 1'b0;

    traffic_start(4, 3);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    host_wait(status);
    host_read(ADDRESS_STATUS, 32'h0);
    low = '{default: 0};
    high = '{default: 0};
    low[PAYLOADS] = tally_payloads;
    high[PAYLOADS] = tally_payloads;
    low[BEATS] = beats_at_assert - 3 + tally_beats - beats_at_release;
    high[BEATS] = tally_beats;
    low[MESSAGES] = tally_records + held_records;
    high[MESSAGES] = 2 * tally_beats;
    low[RECORDS] = tally_records + held_records;
    high[RECORDS] = 2 * tally_beats;
    low[MAC_RESET_DROPS] = 1;
    high[MAC_RESET_DROPS] = 1;
    low[FIFO_FLUSHES] = 1;
    high[FIFO_FLUSHES] = 1;
    check_counters(low, high);
  endtask

  // Fab reset with a table read waiting as it asserts
  task automatic reset_fab_pending();
    int pending;
    int after;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: fab reset with a table read waiting", $realtime);
    host_write(ADDRESS_VENUE + 16'(4 * 5), 32'h0044_0B06);
    counters_clear();
    traffic_start(16, -1);
    repeat (24) @(mac_edge);
    wait_inside_payload();
    make_pending(1'b0, 8, 32'h0, EXPECT_ANY, pending);
    pulse_reset(RESET_FAB);
    after = host_push_read(spare_address(9), EXPECT_ANY, 1'b1, spare_values[9]);
    repeat (40) @(mac_edge);
    traffic_stop();

    host_wait(pending);
    host_wait(after);
    host_read(ADDRESS_VENUE + 16'(4 * 5), 32'h0044_0B06);
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);
  endtask

  // Fab reset with a table write addressed during it
  task automatic reset_fab_accesses();
    int after;
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    $display("%0.3f ns: fab reset with a table write addressed during it", $realtime);
    counters_clear();
    traffic_start(16, -1);
    repeat (24) @(mac_edge);
    wait_inside_payload();
    #(RESET_DELAY);
    fork
      pulse_reset(RESET_FAB);
      begin
        repeat (2) @(fab_edge);
        void'(host_push_write(spare_address(10), 32'hC0DE_000A, EXPECT_ERROR));
      end
    join
    after = host_push_write(spare_address(11), 32'hC0DE_000B, EXPECT_ANY);
    repeat (40) @(mac_edge);
    traffic_stop();

    host_wait_all();
    host_read(spare_address(10), spare_values[10]);
    check_spare_write(after, 11, 32'hC0DE_000B);
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);
  endtask

  task automatic run_resets();
    built_in_traffic = 1'b1;
    traffic_setup();
    reset_core_pending();
    reset_core_reads();
    reset_core_accesses();
    reset_mac_pending();
    reset_mac_flush();
    reset_fab_pending();
    reset_fab_accesses();
  endtask

  // Reset windows run
  // A host transfer whose address phase falls near the edges of a core or fab reset must end either with
  // ERROR and the old content, or with OKAY and the new content, and the clk_fab edge of its address
  // phase, counted from each pin change, decides which. Edge 1 is the first clk_fab edge after the change
  // and edge 0 the last one before it. The pin falls 300 ps after a core edge, at offset core cycles from
  // the clk_fab edge F that samples the address phase. The master drives no idle patterns here, so
  // ahb_hready stays high through a fab reset unless this slave has a data phase open. +sweep=core,
  // +sweep=fab or +sweep=error runs one part.

  localparam logic [7:0] WINDOW_INDEX = 8'h9C;
  localparam logic [6:0] WINDOW_CONSTANT_INDEX = 7'h5D;
  localparam logic [6:0] WINDOW_STAGED_INDEX = 7'h5E;
  localparam logic [7:0] WINDOW_WORD = 8'hD0;
  localparam int WINDOW_VENUE = 6;
  localparam realtime WINDOW_PIN_DELAY = 0.3;
  localparam int WINDOW_CORE_CYCLES = 24;

  // Targets of the window writes
  localparam int TARGET_DIRECTORY0 = 0;
  localparam int TARGET_DIRECTORY1 = 1;
  localparam int TARGET_PROGRAM = 2;
  localparam int TARGET_SLOT = 3;
  localparam int TARGET_CONSTANTS0 = 4;
  localparam int TARGET_CONSTANTS1 = 5;
  localparam int TARGET_REMAP0 = 6;
  localparam int TARGET_REMAP1 = 7;
  localparam int TARGET_VENUE = 8;
  localparam int TARGET_CONTROL = 9;
  localparam int TARGET_TOTAL = 10;

  string target_names [TARGET_TOTAL] = '{"directory way 0", "directory way 1", "sequencer program",
                                         "slot instructions", "slot 0 constants", "slot 1 constants",
                                         "remap way 0", "remap way 1", "VENUE", "CONTROL"};

  typedef struct {
    logic [15:0]  address;
    int           words;
    logic [127:0] mask;
    string        name;
  } window_target_t;

  logic [31:0] window_shadow [logic [15:0]];
  logic [31:0] window_seed = 32'h1F2E_3D4C;
  int window_okay = 0;
  int window_error = 0;
  int window_first_edge = 0;
  int window_answered_in_reset = 0;
  int window_held_in_reset = 0;
  int window_held_past_reset = 0;

  // Place a target's entry, with its stored bits
  function automatic window_target_t window_target(int target, int slot);
    window_target_t entry;

    entry.words = 1;
    entry.name = target_names[target];
    case (target)
      TARGET_DIRECTORY0, TARGET_DIRECTORY1: begin
        entry.address = (target == TARGET_DIRECTORY0 ? ADDRESS_DIRECTORY_WAY0 : ADDRESS_DIRECTORY_WAY1)
                        + 16'(8 * WINDOW_INDEX);
        entry.words = 2;
        entry.mask = (128'd1 << 44) - 128'd1;
      end
      TARGET_PROGRAM: begin
        entry.address = ADDRESS_SEQUENCER + 16'(4 * WINDOW_WORD);
        entry.mask = (128'd1 << 19) - 128'd1;
      end
      TARGET_SLOT: begin
        entry.address = ADDRESS_SLOTS + 16'(1024 * slot + 4 * WINDOW_WORD);
        entry.mask = (128'd1 << 17) - 128'd1;
        entry.name = $sformatf("slot %0d instructions", slot);
      end
      TARGET_CONSTANTS0, TARGET_CONSTANTS1: begin
        entry.address = (target == TARGET_CONSTANTS0 ? ADDRESS_CONSTANTS0 : ADDRESS_CONSTANTS1)
                        + 16'(8 * WINDOW_CONSTANT_INDEX);
        entry.words = 2;
        entry.mask = (128'd1 << 64) - 128'd1;
      end
      TARGET_REMAP0, TARGET_REMAP1: begin
        entry.address = (target == TARGET_REMAP0 ? ADDRESS_REMAP_WAY0 : ADDRESS_REMAP_WAY1) + 16'(16 * WINDOW_INDEX);
        entry.words = 4;
        entry.mask = (128'd1 << 100) - 128'd1;
      end
      TARGET_VENUE: begin
        entry.address = ADDRESS_VENUE + 16'(4 * WINDOW_VENUE);
        entry.mask = 128'h00FF_0F3F;
      end
      default: begin
        entry.address = ADDRESS_CONTROL;
        entry.mask = 128'h1;
      end
    endcase
    return entry;
  endfunction

  function automatic logic [127:0] window_expected(window_target_t entry);
    logic [127:0] value;

    value = '0;
    for (int word = 0; word < entry.words; word++)
      value[32 * word +: 32] = window_shadow[entry.address + 16'(4 * word)];
    return value;
  endfunction

  function automatic void window_remember(window_target_t entry, logic [127:0] value);
    for (int word = 0; word < entry.words; word++)
      window_shadow[entry.address + 16'(4 * word)] = value[32 * word +: 32];
  endfunction

  function automatic logic [31:0] window_random();
    window_seed = window_seed * 32'd1664525 + 32'd1013904223;
    return window_seed;
  endfunction

  // Make a value that differs from the old one in bit 0 of every word
  function automatic logic [127:0] window_new_value(window_target_t entry, logic [127:0] old);
    logic [127:0] change;

    for (int word = 0; word < 4; word++)
      change[32 * word +: 32] = window_random() | 32'h1;
    return (old ^ change) & entry.mask;
  endfunction

  function automatic string window_offset_text(int offset);
    return offset < 0 ? $sformatf("F%0d", offset) : $sformatf("F+%0d", offset);
  endfunction

  function automatic string window_edge_text(int fall_edge, int rise_edge);
    return $sformatf("edge %0d from the fall, %0d from the rise", fall_edge, rise_edge);
  endfunction

  function automatic string window_entry_text(window_target_t entry, logic [127:0] value);
    string text;

    text = hex32(value[32 * (entry.words - 1) +: 32]);
    for (int word = entry.words - 2; word >= 0; word--)
      text = {text, "_", hex32(value[32 * word +: 32])};
    return text;
  endfunction

  // Give the response due at the address phase's edges
  // A write addressed before a core reset falls may be done or refused, since an owner may take it before
  // the refusal reaches the host, and the documents leave that open. Either answer is taken there unless
  // the write ended before the pin fell. The fab sweeps never reset the core, so every write served there
  // is done.
  function automatic int window_response(int which, bit waited, int fall_edge, int rise_edge, bit ended_early);
    if (which == RESET_CORE) begin
      if (rise_edge >= 1)
        return EXPECT_OKAY;
      if (fall_edge >= 1)
        return EXPECT_ERROR;
      return ended_early ? EXPECT_OKAY : EXPECT_ANY;
    end
    if (fall_edge >= (waited ? 2 : 3) && rise_edge <= 2)
      return EXPECT_ERROR;
    return EXPECT_OKAY;
  endfunction

  function automatic bit window_response_met(int response, bit error);
    return response == EXPECT_ANY || error == (response == EXPECT_ERROR);
  endfunction

  function automatic string window_answer_text(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string window_response_text(int response, bit control);
    if (response == EXPECT_OKAY)
      return control ? "OKAY with the counters cleared" : "OKAY with the new content";
    if (response == EXPECT_ERROR)
      return control ? "ERROR with the counters kept" : "ERROR with the old content";
    return "either consistent pair";
  endfunction

  // Write and read back a target with no reset near
  task automatic window_load(int target, int slot);
    window_target_t entry;
    logic [127:0] value;

    entry = window_target(target, slot);
    value = window_new_value(entry, '0);
    for (int word = 0; word < entry.words; word++)
      host_write(entry.address + 16'(4 * word), value[32 * word +: 32]);
    for (int word = 0; word < entry.words; word++)
      host_read(entry.address + 16'(4 * word), value[32 * word +: 32]);
    window_remember(entry, value);
  endtask

  // Give every counter a value and return them
  // Two beats of built-in traffic raise PAYLOADS, MESSAGES, RECORDS and BEATS. Nothing moves the
  // counters afterwards until the next call.
  task automatic window_counters_raise(output logic [31:0] values [COUNTER_TOTAL]);
    traffic_start(2, 1);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    window_counters_read(values);
    if (values[PAYLOADS] == 0)
      fail("PAYLOADS is 0 after traffic");
  endtask

  task automatic window_counters_read(output logic [31:0] values [COUNTER_TOTAL]);
    int first;

    first = host_requests.size();
    for (int counter = 0; counter < COUNTER_TOTAL; counter++)
      void'(host_push_read(ADDRESS_COUNTERS + 16'(4 * counter), EXPECT_OKAY, 1'b0, 32'h0));
    host_wait_all();
    for (int counter = 0; counter < COUNTER_TOTAL; counter++)
      values[counter] = host_results[first + counter].read_data;
  endtask

  // Drive one transfer addressed at F with a reset pin falling offset core cycles from F
  // Returns once both domains have left reset.
  task automatic window_transfer(int which, int cycles, int offset, bit write, logic [15:0] address,
                                 logic [31:0] data, output int index);
    int lead;
    int address_edge;
    longint unsigned address_core_edge;
    int request;

    // Place F far enough ahead for a pin that falls before it
    @(fab_edge);
    lead = offset < 0 ? 2 + (-offset + 3) / 4 : 2;
    address_edge = fab_edge_count + lead;
    address_core_edge = core_cycle + 64'(4 * lead);

    fork
      begin
        while (core_cycle < address_core_edge + 64'(offset))
          @(core_edge);
        #(WINDOW_PIN_DELAY);
        hold_reset(which, cycles, WINDOW_PIN_DELAY);
      end
      begin
        // Queue the transfer after the master's step at F-2, so that it is driven at F-1
        while (fab_edge_count < address_edge - 2)
          @(fab_edge);
        #(READY_DELAY + 0.05);
        if (write)
          request = host_push_write(address, data, EXPECT_ANY);
        else
          request = host_push_read(address, EXPECT_ANY, 1'b1, data);
        host_wait(request);
      end
    join

    // Wait for both domains to leave reset
    repeat (4) @(fab_edge);
    index = request;
    if (host_results[index].address_fab_edge != address_edge)
      fail($sformatf("%s: address phase at clk_fab edge %0d, planned for %0d", host_describe(index),
                     host_results[index].address_fab_edge, address_edge));
  endtask

  // Write one target with a reset pin falling at offset core cycles from F, then check the outcome
  task automatic window_attempt(int target, int slot, int which, int cycles, int offset);
    window_target_t entry;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] seen;
    logic [31:0] counters_before [COUNTER_TOTAL];
    logic [31:0] counters_after [COUNTER_TOTAL];
    logic [15:0] address;
    int index;
    int first;
    int fall_edge;
    int rise_edge;
    int response;
    bit control;
    bit error;
    bit match_old;
    bit match_new;
    string pin;
    string outcome;

    host_wait_all();
    entry = window_target(target, slot);
    control = target == TARGET_CONTROL;
    pin = which == RESET_CORE ? "rst_core_n" : $sformatf("rst_fab_n (%0d cycles)", cycles);
    if (control) begin
      window_counters_raise(counters_before);
      old_value = 128'(counters_before[PAYLOADS]);
      new_value = 128'h0;
    end
    else begin
      old_value = window_expected(entry);
      new_value = window_new_value(entry, old_value);
    end

    // Stage the leading words of a wide entry
    for (int word = 0; word < entry.words - 1; word++)
      host_write(entry.address + 16'(4 * word), new_value[32 * word +: 32]);

    address = entry.address + 16'(4 * (entry.words - 1));
    window_transfer(which, cycles, offset, 1'b1, address,
                    control ? 32'h1 : new_value[32 * (entry.words - 1) +: 32], index);

    // Find the response due
    error = host_results[index].error;
    fall_edge = host_results[index].address_fab_edge - reset_fall_fab_edge;
    rise_edge = host_results[index].address_fab_edge - reset_rise_fab_edge;
    response = window_response(which, 1'b1, fall_edge, rise_edge,
                               host_results[index].end_fab_edge <= reset_fall_fab_edge);
    if (error)
      window_error++;
    else
      window_okay++;

    // Count the writes whose request meets the fab reset
    // The slave ends such a write at the fourth clk_fab edge after the rise when the core answered
    // within the reset, and later when the answer came after it.
    if (which == RESET_FAB && fall_edge == 1) begin
      window_first_edge++;
      if (host_results[index].end_fab_edge == reset_rise_fab_edge + 4)
        window_answered_in_reset++;
    end

    // Read back the entry or the counters
    if (control) begin
      window_counters_read(counters_after);
      match_old = 1'b1;
      match_new = 1'b1;
      foreach (counters_after[counter]) begin
        if (counters_after[counter] !== counters_before[counter])
          match_old = 1'b0;
        if (counters_after[counter] !== 32'h0)
          match_new = 1'b0;
      end
      seen = 128'(counters_after[PAYLOADS]);
    end
    else begin
      first = host_requests.size();
      for (int word = 0; word < entry.words; word++)
        void'(host_push_read(entry.address + 16'(4 * word), EXPECT_OKAY, 1'b0, 32'h0));
      host_wait_all();
      seen = '0;
      for (int word = 0; word < entry.words; word++)
        seen[32 * word +: 32] = host_results[first + word].read_data;
      match_old = seen === old_value;
      match_new = seen === new_value;
      window_remember(entry, seen);
    end

    if ((error ? !match_old : !match_new) || !window_response_met(response, error)) begin
      if (match_new)
        outcome = control ? "the counters cleared" : "the new content";
      else if (match_old)
        outcome = control ? "the counters kept" : "the old content";
      else
        outcome = "neither old nor new content";
      if (control)
        fail($sformatf("%s falls at %s, CONTROL clear at %s: %s with %s, due %s, PAYLOADS %0d before and %0d after",
                       pin, window_offset_text(offset), window_edge_text(fall_edge, rise_edge),
                       window_answer_text(error), outcome, window_response_text(response, 1'b1),
                       counters_before[PAYLOADS], counters_after[PAYLOADS]));
      else
        fail($sformatf("%s falls at %s, %s write %04h at %s: %s with %s, due %s, reads %s, old %s, new %s",
                       pin, window_offset_text(offset), entry.name, address, window_edge_text(fall_edge, rise_edge),
                       window_answer_text(error), outcome, window_response_text(response, 1'b0),
                       window_entry_text(entry, seen), window_entry_text(entry, old_value),
                       window_entry_text(entry, new_value)));
    end
  endtask

  // Address a staged word or ID with a fab reset pin falling at offset core cycles from F
  // A staged word is then settled by writing its entry's last word, which must take the staged word if
  // it was written after the reset, and 0 otherwise, since rst_fab_n clears the staging registers.
  task automatic window_zero_wait_attempt(bit staged, int cycles, int offset);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] last_word;
    logic [31:0] kept;
    int index;
    int first;
    int fall_edge;
    int rise_edge;
    int response;
    bit error;
    string pin;
    string name;
    string due;

    host_wait_all();
    pin = $sformatf("rst_fab_n (%0d cycles)", cycles);
    if (staged) begin
      address = ADDRESS_CONSTANTS0 + 16'(8 * WINDOW_STAGED_INDEX);
      data = window_random();
      name = $sformatf("staged word write %04h", address);
    end
    else begin
      address = ADDRESS_ID;
      data = {ID_PREFIX, 4'(slot_count)};
      name = "ID read";
    end
    window_transfer(RESET_FAB, cycles, offset, staged, address, data, index);

    error = host_results[index].error;
    fall_edge = host_results[index].address_fab_edge - reset_fall_fab_edge;
    rise_edge = host_results[index].address_fab_edge - reset_rise_fab_edge;
    response = window_response(RESET_FAB, 1'b0, fall_edge, rise_edge, 1'b0);
    if (error)
      window_error++;
    else
      window_okay++;
    if (!window_response_met(response, error) || (!error && host_results[index].wait_states != 0)) begin
      due = response == EXPECT_ERROR ? "ERROR" : "OKAY with no wait state";
      fail($sformatf("%s falls at %s, %s at %s: %s after %0d wait states, due %s", pin,
                     window_offset_text(offset), name, window_edge_text(fall_edge, rise_edge),
                     window_answer_text(error), host_results[index].wait_states, due));
      return;
    end

    // Settle the staged word
    if (staged) begin
      last_word = window_random();
      kept = !error && rise_edge >= 3 ? data : 32'h0;
      host_write(address + 16'd4, last_word);
      first = host_requests.size();
      void'(host_push_read(address, EXPECT_OKAY, 1'b0, 32'h0));
      void'(host_push_read(address + 16'd4, EXPECT_OKAY, 1'b1, last_word));
      host_wait_all();
      if (host_results[first].read_data !== kept)
        fail($sformatf("%s falls at %s, %s at %s: OKAY, then the entry took word 0 %s, due %s", pin,
                       window_offset_text(offset), name, window_edge_text(fall_edge, rise_edge),
                       hex32(host_results[first].read_data), hex32(kept)));
    end
  endtask

  // Sweep a core reset across a table write
  // The pin falls from 36 cycles before F, which puts F 12 cycles after the rise, to 24 after F. The
  // slot instruction writes go to each slot in turn.
  task automatic window_core_sweep(int target);
    int attempt;

    window_okay = 0;
    window_error = 0;
    attempt = 0;
    for (int offset = -WINDOW_CORE_CYCLES - 12; offset <= 24; offset++) begin
      window_attempt(target, attempt % slot_count, RESET_CORE, WINDOW_CORE_CYCLES, offset);
      attempt++;
    end
    $display("%0.3f ns: core reset, %s: %0d writes, %0d OKAY, %0d ERROR", $realtime, target_names[target],
             attempt, window_okay, window_error);
  endtask

  // Sweep a fab reset across a write, from 12 cycles before its fall to 16 after its rise
  // With busy set, built-in traffic keeps the core from answering at once, so that a write whose request
  // meets the reset can be answered after the reset as well as within it.
  task automatic window_fab_sweep(int target, int cycles, bit busy);
    int attempt;
    string name;

    // Reload VENUE, which every core reset clears
    if (target == TARGET_VENUE)
      window_load(target, 0);

    window_okay = 0;
    window_error = 0;
    window_first_edge = 0;
    window_answered_in_reset = 0;
    attempt = 0;
    if (busy)
      traffic_start(16, -1);
    for (int offset = 12; offset >= -cycles - 16; offset--) begin
      window_attempt(target, 0, RESET_FAB, cycles, offset);
      attempt++;
    end
    if (busy)
      traffic_stop();

    name = busy ? {target_names[target], " under traffic"} : target_names[target];
    $display("%0.3f ns: fab reset of %0d cycles, %s: %0d writes, %0d OKAY, %0d ERROR, %0d at edge 1 from the fall, %0d of them answered in the reset",
             $realtime, cycles, name, attempt, window_okay, window_error, window_first_edge,
             window_answered_in_reset);
    if (window_first_edge == 0)
      fail($sformatf("fab reset of %0d cycles, %s: no write addressed at edge 1 from the fall", cycles, name));
    window_held_in_reset += window_answered_in_reset;
    window_held_past_reset += window_first_edge - window_answered_in_reset;
  endtask

  // Sweep a fab reset across the staged word writes and the ID reads
  task automatic window_zero_wait_sweep(int cycles);
    int attempt;
    string name;

    for (int kind = 0; kind < 2; kind++) begin
      window_okay = 0;
      window_error = 0;
      attempt = 0;
      for (int offset = 12; offset >= -cycles - 16; offset--) begin
        window_zero_wait_attempt(kind == 0, cycles, offset);
        attempt++;
      end
      name = kind == 0 ? "staged words" : "ID reads";
      $display("%0.3f ns: fab reset of %0d cycles, %s: %0d transfers, %0d OKAY, %0d ERROR", $realtime, cycles,
               name, attempt, window_okay, window_error);
    end
  endtask

  // Sweep a fab reset across transfers that end with ERROR
  // The pin falls from 8 core cycles before F to 12 after it, so that the reset reaches the slave before
  // the address phase, in its data phase, in each cycle of the ERROR response and after it. Every transfer
  // must end with ERROR, and the host agent checks the response's shape at every clk_fab edge: no wait
  // state after the first ERROR cycle, and no OKAY. Each kind must meet the reset in the first cycle of its
  // response at least once, which ends the transfer at the fourth clk_fab edge after the fall. The refused
  // slot instructions must leave their entries as they were. The table reads are made with rst_core_n low
  // from 40 core cycles before each attempt.
  localparam int ERROR_KINDS = 6;
  string error_kind_names [ERROR_KINDS] = '{"read of unmapped register 000c", "write of ID",
                                            "misaligned read of STATUS", "refused slot 0 instruction",
                                            "refused slot 1 instruction", "table read with the core in reset"};

  task automatic window_error_sweep(int kind);
    window_target_t entry;
    logic [127:0] old_value;
    logic [15:0] address;
    logic [31:0] data;
    bit write;
    int index;
    int attempt;
    int first;
    int cut_point;

    host_wait_all();
    write = kind == 1 || kind == 3 || kind == 4;
    data = 32'h0;
    if (kind == 0)
      address = 16'h000C;
    else if (kind == 1) begin
      address = ADDRESS_ID;
      data = 32'h1234_5678;
    end
    else if (kind == 2)
      address = ADDRESS_STATUS + 16'd2;
    else if (kind == 3 || kind == 4) begin
      // scale 3 and width 4 on slot 0, scale 2 and width 5 on slot 1, both enabled
      entry = window_target(TARGET_SLOT, kind - 3);
      old_value = window_expected(entry);
      address = entry.address;
      data = kind == 3 ? 32'h0006_0201 : 32'h0004_0281;
    end
    else
      address = window_target(TARGET_DIRECTORY0, 0).address;

    window_error = 0;
    attempt = 0;
    cut_point = 0;
    for (int offset = -8; offset <= 12; offset++) begin
      if (kind == 5) begin
        @(core_edge);
        #(RESET_DELAY);
        rst_core_n = 1'b0;
        repeat (40) @(core_edge);
      end
      window_transfer(RESET_FAB, WINDOW_CORE_CYCLES, offset, write, address, data, index);
      if (kind == 5) begin
        @(core_edge);
        #(RESET_DELAY);
        rst_core_n = 1'b1;
        repeat (8) @(fab_edge);
      end
      if (host_results[index].error)
        window_error++;
      else
        fail($sformatf("rst_fab_n (%0d cycles) falls at %s, %s at %s: OKAY, due ERROR", WINDOW_CORE_CYCLES,
                       window_offset_text(offset), error_kind_names[kind],
                       window_edge_text(host_results[index].address_fab_edge - reset_fall_fab_edge,
                                        host_results[index].address_fab_edge - reset_rise_fab_edge)));
      if (host_results[index].end_fab_edge == reset_fall_fab_edge + 4)
        cut_point++;
      attempt++;
    end
    if (cut_point == 0)
      fail($sformatf("%s: no response was in its first ERROR cycle when the fab reset reached the slave",
                     error_kind_names[kind]));

    // The refused instructions changed nothing
    if (kind == 3 || kind == 4) begin
      first = host_requests.size();
      void'(host_push_read(address, EXPECT_OKAY, 1'b0, 32'h0));
      host_wait_all();
      if (host_results[first].read_data !== old_value[31:0])
        fail($sformatf("%s: the entry reads %s after the sweep, due %s", error_kind_names[kind],
                       hex32(host_results[first].read_data), hex32(old_value[31:0])));
    end
    $display("%0.3f ns: fab reset of %0d cycles, %s: %0d transfers, %0d ERROR, %0d ended at edge 4 from the fall",
             $realtime, WINDOW_CORE_CYCLES, error_kind_names[kind], attempt, window_error, cut_point);
  endtask

  task automatic run_reset_windows();
    string sweep;

    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "all";

    // Run the resets sequence first, since this run takes its place among the bench's twelve
    run_resets();

    // Load the swept tables
    $display("%0.3f ns: reset windows, sweep %s", $realtime, sweep);
    for (int target = TARGET_DIRECTORY0; target <= TARGET_REMAP1; target++) begin
      if (target == TARGET_SLOT)
        for (int slot = 0; slot < slot_count; slot++)
          window_load(target, slot);
      else
        window_load(target, 0);
    end

    if (sweep == "all" || sweep == "core")
      for (int target = TARGET_DIRECTORY0; target <= TARGET_REMAP1; target++)
        window_core_sweep(target);
    if (sweep == "all" || sweep == "fab") begin
      for (int cycles = 24; cycles <= 56; cycles += 32) begin
        window_fab_sweep(TARGET_PROGRAM, cycles, 1'b0);
        window_fab_sweep(TARGET_VENUE, cycles, 1'b0);
        window_fab_sweep(TARGET_CONTROL, cycles, 1'b0);
        window_zero_wait_sweep(cycles);
      end
      window_fab_sweep(TARGET_PROGRAM, 16, 1'b1);

      // Check that both ends of a request kept through the reset were reached
      if (window_held_in_reset == 0 || window_held_past_reset == 0)
        fail($sformatf("writes at edge 1 from the fall: %0d answered in the reset and %0d after it, where both must occur",
                       window_held_in_reset, window_held_past_reset));
    end
    if (sweep == "all" || sweep == "error")
      for (int kind = 0; kind < ERROR_KINDS; kind++)
        window_error_sweep(kind);
  endtask

  // Divider sync run
  // Pulses of one and of three cycles find the divider at each count, in the initialization sequence as the
  // chip's rules require. clk_mac is checked at every FIFO read clock pin throughout, and clk_fab by the
  // AHB outputs, which may change only after its edges.

  task automatic run_divsync();
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    built_in_traffic = 1'b1;
    traffic_setup();
    for (int state = 0; state < 4; state++) begin
      for (int pulse_cycles = 1; pulse_cycles <= 3; pulse_cycles += 2) begin
        host_write(ADDRESS_VENUE + 16'(4 * 5), 32'h0022_0904);
        $display("%0.3f ns: div_sync pulse of %0d cycles at divider count %0d", $realtime, pulse_cycles, state);
        initialize(state, pulse_cycles, 16);
        tally_clear();
        repeat (8) @(fab_edge);

        // Check the reset values
        host_read(ADDRESS_ID, {ID_PREFIX, 4'(slot_count)});
        host_read(ADDRESS_STATUS, 32'h0);
        host_read(ADDRESS_VENUE + 16'(4 * 5), 32'h0);
        low = '{default: 0};
        check_counters(low, low);

        // Run traffic and check every record
        traffic_start(state + pulse_cycles, 3);
        while (traffic_payloads_left != 0)
          @(mac_edge);
        traffic_stop();
        counters_exact(tally_payloads, tally_beats, low, high);
        check_counters(low, high);
        if (mac_output_changes == 0 || fab_output_changes == 0)
          fail("no output change was seen to check the divided clock phase");
      end
    end

    // Pulse div_sync in traffic where it finds the count at 3
    // The chip's rules allow this pulse, and it must change nothing: every record arrives, and the pins
    // and outputs see each divided edge where the bench expects it.
    counters_clear();
    traffic_start(8, 3);
    repeat (12) @(mac_edge);
    $display("%0.3f ns: div_sync pulse of 1 cycle at divider count 3 in traffic", $realtime);
    pulse_div_sync(3, 1);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);
    $display("%0.3f ns: %0d clk_mac edges matched at each of %0d FIFO read clock pins", $realtime,
             pin_edges_checked, macro_check_pkg::read_clock_pins);
  endtask

  // Scan run

  // Spare entries kept through the shift
  localparam logic [7:0] SCAN_DIRECTORY_INDEX = 8'hE7;
  localparam logic [7:0] SCAN_WORD = 8'hE0;
  localparam logic [6:0] SCAN_CONSTANT_INDEX = 7'h7E;
  localparam logic [7:0] SCAN_REMAP_SET = 8'hE1;

  typedef struct {
    logic [15:0]  address;
    int           words;
    logic [127:0] kept;
    logic [127:0] lost;
  } scan_entry_t;

  scan_entry_t scan_entries [$];

  // Add a spare entry
  // The value written during the shift differs from the kept one in every stored bit. Reserved bits
  // stay 0 in both.
  function automatic void scan_entry_add(logic [15:0] address, int words, int bits);
    scan_entry_t entry;
    logic [127:0] mask;
    logic [127:0] pattern;

    mask = (128'd1 << bits) - 128'd1;
    pattern = {32'h3C5A_96E1, 32'hD24B_0F78, 32'h69A5_C31E, 32'hB487_2DF0}
              ^ {4{32'(scan_entries.size() * 32'h0101_0101)}};
    entry.address = address;
    entry.words = words;
    entry.kept = pattern & mask;
    entry.lost = ~pattern & mask;
    scan_entries.push_back(entry);
  endfunction

  function automatic void scan_entries_make();
    scan_entries.delete();
    scan_entry_add(ADDRESS_DIRECTORY_WAY0 + 16'(8 * SCAN_DIRECTORY_INDEX), 2, 44);
    scan_entry_add(ADDRESS_DIRECTORY_WAY1 + 16'(8 * SCAN_DIRECTORY_INDEX), 2, 44);
    scan_entry_add(ADDRESS_SEQUENCER + 16'(4 * SCAN_WORD), 1, 19);
    for (int slot = 0; slot < slot_count; slot++)
      scan_entry_add(ADDRESS_SLOTS + 16'(1024 * slot + 4 * SCAN_WORD), 1, 17);
    scan_entry_add(ADDRESS_CONSTANTS0 + 16'(8 * SCAN_CONSTANT_INDEX), 2, 64);
    scan_entry_add(ADDRESS_CONSTANTS1 + 16'(8 * SCAN_CONSTANT_INDEX), 2, 64);
    scan_entry_add(ADDRESS_REMAP_WAY0 + 16'(16 * SCAN_REMAP_SET), 4, 100);
    scan_entry_add(ADDRESS_REMAP_WAY1 + 16'(16 * SCAN_REMAP_SET), 4, 100);
  endfunction

  function automatic logic [31:0] scan_venue_value(int venue);
    return {8'd0, 8'(8'h1D * venue + 8'h42), 4'd0, 4'(venue * 5 + 3), 2'd0, 6'(venue * 7 + 9)};
  endfunction

  // Write a word in scan mode
  // Four idle cycles follow each waited access, because the load engine lowers its answer up to three
  // core cycles after the request falls, and a clk_fab cycle is one core cycle in scan mode.
  task automatic scan_host_write(logic [15:0] address, logic [31:0] data);
    host_write(address, data);
    repeat (4) @(fab_edge);
  endtask

  // Assert all three resets, then hand every clock to scan_clk
  task automatic enter_scan_mode();
    host_idle_patterns = 1'b0;
    @(core_edge);
    #(RESET_DELAY);
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_reset_pulses++;
    stability_exempt_until = 32'h7fffffff;
    repeat (16) @(core_edge);

    // Switch while both clocks are low
    @(negedge scan_clk);
    if (clk_core)
      @(negedge clk_core);
    scan_clocking = 1'b1;
    scan_mode = 1'b1;
    $display("%0.3f ns: scan_mode set, all domains on scan_clk", $realtime);

    // Hold the resets for 16 scan_clk cycles and check that the ports stay idle
    // ingress_ready and egress_valid must stay low until the shift, after the resets too.
    @(core_edge);
    mac_quiet_first = mac_edge_count + 3;
    mac_quiet_last = 32'h7fffffff;
    fab_quiet_first = fab_edge_count + 4;
    fab_quiet_last = 32'h7fffffff;
    repeat (16) @(core_edge);
    #(RESET_DELAY);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_quiet_last = fab_edge_count + 1;
    stability_exempt_until = mac_edge_count + 4;
    repeat (8) @(core_edge);
    host_idle_patterns = 1'b1;
  endtask

  // Read STATUS on consecutive scan_clk edges and check the edge at which it changes
  // A register read takes STATUS at the edge of its address phase, so reads addressed before change_edge
  // must return old_value, and the others new_value.
  task automatic scan_status_reads(int change_edge, logic [31:0] old_value, logic [31:0] new_value);
    int first_index;
    int early_reads;

    first_index = host_requests.size();
    for (int number = 0; number < 6; number++)
      void'(host_push_read(ADDRESS_STATUS, EXPECT_OKAY, 1'b0, 32'h0));
    host_wait_all();
    early_reads = 0;
    for (int index = first_index; index < first_index + 6; index++) begin
      logic [31:0] expected;

      expected = host_results[index].address_fab_edge < change_edge ? old_value : new_value;
      if (host_results[index].address_fab_edge < change_edge)
        early_reads++;
      if (host_results[index].read_data !== expected)
        fail($sformatf("STATUS read %0d edges after the reset pin changed: %s, expected %s",
                       host_results[index].address_fab_edge - change_edge + 3, hex32(host_results[index].read_data),
                       hex32(expected)));
    end
    if (early_reads == 0 || early_reads == 6)
      fail("STATUS reads do not span the edge at which the reset reaches STATUS");
  endtask

  // Check each domain on scan_clk with scan_en low
  task automatic scan_mode_checks();
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    // Read the registers after the reset
    host_read(ADDRESS_ID, {ID_PREFIX, 4'(slot_count)});
    host_read(ADDRESS_STATUS, 32'h0);
    low = '{default: 0};
    check_counters(low, low);

    // Write every venue register, then read each twice in a row
    // Two reads on consecutive edges see the register in both halves of a clk_mac period.
    for (int venue = 0; venue < 8; venue++)
      scan_host_write(ADDRESS_VENUE + 16'(4 * venue), scan_venue_value(venue));
    for (int venue = 0; venue < 8; venue++) begin
      void'(host_push_read(ADDRESS_VENUE + 16'(4 * venue), EXPECT_OKAY, 1'b1, scan_venue_value(venue)));
      void'(host_push_read(ADDRESS_VENUE + 16'(4 * venue), EXPECT_OKAY, 1'b1, scan_venue_value(venue)));
    end
    host_wait_all();
    repeat (4) @(fab_edge);

    // Pulse the mac reset
    // The port stays closed in scan mode, so STATUS shows the reset. Its two synchronizer flops run on
    // scan_clk, so STATUS changes for a read addressed at the third edge after the pin changes.
    @(mac_edge);
    #(RESET_DELAY);
    rst_mac_n = 1'b0;
    scan_status_reads(fab_edge_count + 3, 32'h0, 32'h2);
    repeat (8) @(mac_edge);
    #(RESET_DELAY);
    rst_mac_n = 1'b1;
    scan_status_reads(fab_edge_count + 3, 32'h2, 32'h0);

    // Pulse the fab reset
    // ahb_hreadyout is registered behind the two synchronizer flops, so it must be low before the
    // fourth scan_clk edge.
    host_idle_patterns = 1'b0;
    @(fab_edge);
    if (sampled_hreadyout !== 1'b1)
      fail("ahb_hreadyout is low in scan mode before a fab reset");
    #(RESET_DELAY);
    rst_fab_n = 1'b0;
    fab_reset_pulses++;
    fab_quiet_first = fab_edge_count + 4;
    fab_quiet_last = fab_edge_count + 16;
    while (fab_edge_count < fab_quiet_last)
      @(fab_edge);
    #(RESET_DELAY);
    rst_fab_n = 1'b1;
    repeat (8) @(fab_edge);
    host_idle_patterns = 1'b1;

    // Offer beats, which the closed port must refuse
    // The quiet window checks ingress_ready at every edge, and the counters show that no beat got in.
    host_idle_patterns = 1'b0;
    repeat (4) @(fab_edge);
    agents_on = 1'b0;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(mac_edge);
      #(DRIVE_DELAY);
      step_junk();
      ingress_valid = 1'b1;
      ingress_data = {8{junk_state}};
      ingress_start = cycle % 3 == 0;
      ingress_end = cycle % 3 == 2;
      ingress_bytes = 7'd64;
      ingress_venue = 3'(cycle);
    end
    @(mac_edge);
    #(DRIVE_DELAY);
    ingress_drive_idle();
    repeat (8) @(mac_edge);
    agents_on = 1'b1;
    host_idle_patterns = 1'b1;
    $display("%0.3f ns: 24 beats offered in scan mode", $realtime);

    // Check the flush, the refused beats and the venue registers
    low = '{default: 0};
    low[FIFO_FLUSHES] = 1;
    check_counters(low, low);
    for (int venue = 0; venue < 8; venue++)
      host_read(ADDRESS_VENUE + 16'(4 * venue), scan_venue_value(venue));
  endtask

  // Drive a write straight onto the AHB pins
  // Nothing is judged. On the scan-stitched netlist the shift scrambles the host, so the data phase
  // is given up after 16 cycles.
  task automatic shift_write(logic [15:0] address, logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
    @(posedge scan_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int cycle = 0; cycle < 16; cycle++) begin
      #(READY_DELAY - DRIVE_DELAY);
      ahb_hready = ahb_hreadyout;
      @(posedge scan_clk);
      #(DRIVE_DELAY);
      if (ahb_hready === 1'b1)
        break;
    end
    ahb_hready = 1'b1;
    repeat (4) @(posedge scan_clk);
    #(DRIVE_DELAY);
  endtask

  // Fail on any macro enable seen in scan shift
  task automatic check_shift_enables();
    if (macro_check_pkg::enabled_edges != 0)
      fail($sformatf("%0d macro clock edges with an enable high in scan shift, the first in %s",
                     macro_check_pkg::enabled_edges, macro_check_pkg::first_edge));
    else
      $display("%0.3f ns: no macro enabled in the shift", $realtime);
    macro_check_pkg::enabled_edges = 0;
  endtask

  // Shift with table writes on the host port
  // The RAM wrappers hold their enables low while scan_en is high, so none of these writes may land,
  // and the macro checks see no enable. Reads are judged at the macro pins alone. A read in the shift
  // changes only a macro's read data, which the reset after the shift hides from every port, and the
  // egress registers that could show it during the shift are on the chains of a stitched netlist, where
  // this run must pass too.
  task automatic scan_shift();
    int shift_start;

    host_idle_patterns = 1'b0;
    repeat (4) @(fab_edge);
    agents_on = 1'b0;
    output_checks_on = 1'b0;
    ingress_drive_idle();

    // End the quiet window, since the shift moves the egress registers of a stitched netlist
    mac_quiet_last = mac_edge_count;
    @(posedge scan_clk);
    #(RESET_DELAY);
    scan_en = 1'b1;
    shift_start = mac_edge_count;
    $display("%0.3f ns: scan_en set", $realtime);
    @(posedge scan_clk);
    #(DRIVE_DELAY);
    foreach (scan_entries[index])
      for (int word = 0; word < scan_entries[index].words; word++)
        shift_write(scan_entries[index].address + 16'(4 * word), scan_entries[index].lost[32 * word +: 32]);
    repeat (16) @(posedge scan_clk);
    #(RESET_DELAY);
    scan_en = 1'b0;
    $display("%0.3f ns: scan_en cleared after %0d cycles", $realtime, mac_edge_count - shift_start);
    check_shift_enables();
  endtask

  // Return the clocks to clk_core and run the initialization sequence
  task automatic leave_scan_mode();
    @(posedge scan_clk);
    #(RESET_DELAY);
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_reset_pulses++;
    stability_exempt_until = 32'h7fffffff;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_clocking = 1'b0;
    divide_count_known = 1'b0;
    sync_registered = 1'b0;
    $display("%0.3f ns: scan_mode cleared", $realtime);
    initialize(-1, 1, 24);

    // Restart the agents from an idle port
    host_address_kind = PHASE_NONE;
    host_data_kind = PHASE_NONE;
    host_error_first = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    repeat (8) @(fab_edge);
    host_idle_patterns = 1'b1;
    agents_on = 1'b1;
  endtask

  // Enter shift while the egress still reads the FIFO
  // In silicon the shift fills the egress registers with chain data, so the FIFO's read enable can be
  // high in any shift cycle. The RTL has no chains, so the run gets the same enable another way. The
  // resets are asserted about one core cycle before scan_mode and scan_en rise together, and the egress
  // goes on taking rows until the mac reset has passed its synchronizer on scan_clk. Only the wrappers
  // then keep the FIFO macros idle. The outputs are not judged, since they are not defined in scan mode.
  task automatic scan_shift_reading();
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    // Fill the FIFO behind a held egress
    $display("%0.3f ns: filling the FIFO for a shift with the egress reading", $realtime);
    counters_clear();
    hold_egress = 1'b1;
    traffic_start(2, 16);
    while (traffic_payloads_left != 0 || payload_open || !ingress_idle())
      @(mac_edge);
    repeat (32) @(mac_edge);

    // Release the egress, then stop the agents with rows still to read
    host_idle_patterns = 1'b0;
    hold_egress = 1'b0;
    repeat (4) @(fab_edge);
    agents_on = 1'b0;
    traffic_on = 1'b0;

    // Assert the resets 1 ns before scan_clk falls, and switch as it falls
    // At most one clk_mac edge passes in between, so the mac reset has not passed its synchronizer when
    // scan_clk first rises, and the egress reads at that edge.
    @(posedge scan_clk);
    #4.0;
    output_checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    fab_reset_pulses++;
    stability_exempt_until = 32'h7fffffff;
    @(negedge scan_clk);
    if (clk_core)
      @(negedge clk_core);
    scan_clocking = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("%0.3f ns: scan_mode and scan_en set with egress_valid %b", $realtime, egress_valid);
    if (egress_valid !== 1'b1)
      fail("the egress had no row left to send as the shift began");

    repeat (32) @(posedge scan_clk);
    #(RESET_DELAY);
    scan_en = 1'b0;
    check_shift_enables();
    leave_scan_mode();

    // Check that traffic runs again
    counters_clear();
    traffic_start(2, 2);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);
  endtask

  task automatic scan_entries_write();
    foreach (scan_entries[index])
      for (int word = 0; word < scan_entries[index].words; word++)
        void'(host_push_write(scan_entries[index].address + 16'(4 * word), scan_entries[index].kept[32 * word +: 32],
                              EXPECT_OKAY));
    host_wait_all();
  endtask

  task automatic scan_entries_check();
    foreach (scan_entries[index])
      for (int word = 0; word < scan_entries[index].words; word++)
        void'(host_push_read(scan_entries[index].address + 16'(4 * word), EXPECT_OKAY, 1'b1,
                             scan_entries[index].kept[32 * word +: 32]));
    host_wait_all();
  endtask

  task automatic run_scan();
    int unsigned low [COUNTER_TOTAL];
    int unsigned high [COUNTER_TOTAL];

    built_in_traffic = 1'b1;
    traffic_setup();
    scan_entries_make();
    scan_entries_write();
    scan_entries_check();

    // Traffic before the scan test
    counters_clear();
    traffic_start(2, 2);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);

    enter_scan_mode();
    scan_mode_checks();
    scan_shift();
    leave_scan_mode();

    // Tables after the scan test
    $display("%0.3f ns: reading the tables back", $realtime);
    scan_entries_check();
    for (int spare = 0; spare < 16; spare++)
      host_read(spare_address(spare), spare_values[spare]);
    for (int venue = 0; venue < 8; venue++)
      host_read(ADDRESS_VENUE + 16'(4 * venue), 32'h0);

    // Traffic after the scan test
    counters_clear();
    traffic_start(3, 2);
    while (traffic_payloads_left != 0)
      @(mac_edge);
    traffic_stop();
    counters_exact(tally_payloads, tally_beats, low, high);
    check_counters(low, high);

    scan_shift_reading();
  endtask

  // Test sequence

  initial begin : main
    int timeout_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 2000;
    trace = $test$plusargs("trace");

    // Drive the inputs to rest
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    junk_state = 64'hACE1_F00D_1234_5678;
    ingress_drive_idle();
    egress_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    host_address_kind = PHASE_NONE;
    host_data_kind = PHASE_NONE;
    host_idle_patterns = test_name != "resets" && test_name != "reset_windows" && test_name != "divsync";
    next_sequence = 1;
    mac_quiet_first = 32'h7fffffff;
    fab_quiet_first = 32'h7fffffff;

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("time-out after %0d us", timeout_us));
        finish_run();
      end
    join_none

    $display("%0.3f ns: run %s, clk_core period %0.4f ns", $realtime, test_name, period_ns);
    initialize(-1, 1, 24);
    abandon_pending = 1'b0;
    repeat (8) @(fab_edge);
    agents_on = 1'b1;
    $display("%0.3f ns: initialized, clk_mac checked at %0d FIFO read clock pins", $realtime,
             macro_check_pkg::read_clock_pins);
    if (macro_check_pkg::read_clock_pins == 0)
      fail("no FIFO read clock pin to check clk_mac at");

    if (test_name == "resets")
      run_resets();
    else if (test_name == "reset_windows")
      run_reset_windows();
    else if (test_name == "divsync")
      run_divsync();
    else if (test_name == "scan")
      run_scan();
    else
      run_case(test_name);
    finish_run();
  end

endmodule
