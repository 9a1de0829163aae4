// Merged clock gate bench

`timescale 1ns/1ps

module chapala_mdp_merged_gates_tb;

  localparam real PERIOD_NS = 1.1111;
  localparam real DRIVE_DELAY = 0.1;
  localparam real READY_DELAY = 0.15;
  localparam real JUDGE_DELAY = PERIOD_NS / 4.0;
  localparam int LEAD_CYCLES = 16;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 64;
  localparam int DRAIN_LIMIT = 2000;
  localparam int FAULT_LIMIT = 20;
  localparam int CYCLE_LIMIT = 40000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_VENUE = 16'h0020;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;
  localparam logic [15:0] ADDRESS_DIRECTORY_WAY0 = 16'h1000;
  localparam logic [15:0] ADDRESS_DIRECTORY_WAY1 = 16'h1800;
  localparam logic [15:0] ADDRESS_SEQUENCER = 16'h2000;
  localparam logic [15:0] ADDRESS_SLOTS = 16'h4000;
  localparam int COUNTER_TOTAL = 12;

  // Built-in traffic of the top-level testbench
  localparam logic [2:0] TRAFFIC_VENUE = 3'd3;
  localparam logic [7:0] TRAFFIC_TEMPLATE = 8'h2A;
  localparam logic [7:0] TRAFFIC_START = 8'h40;
  localparam logic [7:0] TRAFFIC_TYPE = 8'hC5;
  localparam logic [15:0] TRAFFIC_LENGTH = 16'd30;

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

  // Merged gates and division gate copies of the netlist
  `include "merged_gates.svh"

  // Bench copy of the divider
  logic [1:0] divide_count = 2'bxx;
  bit         count_known = 1'b0;
  bit         sync_registered = 1'b0;
  bit         mac_rising = 1'b0;
  bit         fab_rising = 1'b0;
  int         cycle = 0;
  realtime    edge_time = 0.0;
  event       core_edge;
  event       mac_edge;
  event       fab_edge;

  // Port values just ahead of the last core edge
  logic       sampled_ingress_ready;
  logic       sampled_egress_valid;
  logic [1:0] sampled_egress_count;
  logic       sampled_hreadyout;
  logic       sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic [MERGED_GROUPS-1:0] sampled_enable;

  // Sample the ports, raise clk_core, then step the divider copy as the block does
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      sampled_ingress_ready = ingress_ready;
      sampled_egress_valid = egress_valid;
      sampled_egress_count = egress_count;
      sampled_hreadyout = ahb_hreadyout;
      sampled_hresp = ahb_hresp;
      sampled_hrdata = ahb_hrdata;
      sampled_enable = functional_enable;
      clk_core = 1'b1;
      mac_rising = count_known && (divide_count == 2'd3 || (divide_count == 2'd1 && !sync_registered));
      fab_rising = count_known && divide_count == 2'd3;
      if (sync_registered) begin
        divide_count = 2'd0;
        count_known = 1'b1;
      end
      else
        divide_count = divide_count + 2'd1;
      sync_registered = div_sync;
      cycle++;
      edge_time = $realtime;
      -> core_edge;
      if (mac_rising)
        -> mac_edge;
      if (fab_rising)
        -> fab_edge;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // Merged gate watch

  bit      checking = 1'b0;
  int      faults = 0;
  bit      merged_rose [MERGED_GATES];
  realtime merged_rise_time [MERGED_GATES];
  int      merged_pulses [MERGED_GATES];
  int      merged_unknown [MERGED_GATES];
  bit      division_rose [2];
  int      division_pulses [2];
  int      group_held [MERGED_GROUPS];
  int      group_faults [MERGED_GROUPS];
  string   clock_names [2] = '{"clk_mac", "clk_fab"};

  for (genvar index = 0; index < MERGED_GATES; index++) begin : merged_watch
    always @(posedge merged_clock[index]) begin
      merged_rose[index] = 1'b1;
      merged_rise_time[index] = $realtime;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : division_watch
    always @(posedge division_clock[index])
      division_rose[index] = 1'b1;
  end

  task automatic fault(string message);
    if (faults < FAULT_LIMIT)
      $display("merged gates: core cycle %0d, %s", cycle, message);
    faults++;
  endtask

  // Judge each core cycle a quarter period after its edge
  // Every gate output has settled by then and is still high if it passed the edge. A rise is charged to the
  // cycle whose edge came at or before it, so a rise between edges is caught too.
  task automatic judge_cycle();
    bit reference [2];
    bit expected [2];
    logic value;

    expected[0] = mac_rising;
    expected[1] = fab_rising;
    for (int clock = 0; clock < 2; clock++) begin
      reference[clock] = division_rose[clock] && division_clock[clock] === 1'b1;
      if (checking) begin
        if (division_clock[clock] !== 1'b0 && division_clock[clock] !== 1'b1)
          fault($sformatf("%s is %b at %s", clock_names[clock], division_clock[clock], division_name[clock]));
        else if (reference[clock] != expected[clock])
          fault($sformatf("%s %s at %s, and the divider copy (count %0d) says it %s", clock_names[clock],
                          pick(reference[clock], "rose", "did not rise"), division_name[clock], divide_count,
                          pick(expected[clock], "rises", "does not")));
        if (reference[clock])
          division_pulses[clock]++;
      end
      division_rose[clock] = 1'b0;
    end

    for (int index = 0; index < MERGED_GATES; index++) begin
      value = merged_clock[index];
      if (checking && (merged_rose[index] || value !== 1'b0)) begin
        if (!reference[merged_divided[index]]) begin
          fault($sformatf("%s is %b with no %s edge", merged_name[index], value,
                          clock_names[merged_divided[index]]));
          group_faults[merged_group[index]]++;
        end
        else if (merged_rose[index] && merged_rise_time[index] < edge_time) begin
          fault($sformatf("%s rose at %0.3f ns, between core edges", merged_name[index], merged_rise_time[index]));
          group_faults[merged_group[index]]++;
        end
        else if (value === 1'b1)
          merged_pulses[index]++;
        else
          merged_unknown[index]++;
      end
      merged_rose[index] = 1'b0;
    end

    // Count the edges at which the division enable alone kept a gate closed
    for (int group = 0; group < MERGED_GROUPS; group++)
      if (checking && sampled_enable[group] === 1'b1 && !expected[group_divided[group]])
        group_held[group]++;
  endtask

  always @(core_edge) begin
    #(JUDGE_DELAY);
    judge_cycle();
  end

  // Icarus pads the shorter string of a ?: to the longer one's width
  function automatic string pick(bit condition, string chosen, string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  function automatic int pulses_so_far();
    int total = 0;

    foreach (merged_pulses[index])
      total += merged_pulses[index];
    return total;
  endfunction

  // AHB-Lite master

  int host_transfers = 0;

  task automatic host_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
  endtask

  // One transfer, address phase then data phase, with ahb_hready following this slave alone
  task automatic host_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;

    @(fab_edge);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
    @(fab_edge);
    #(DRIVE_DELAY);
    host_idle();
    ahb_hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      #(READY_DELAY - DRIVE_DELAY);
      ahb_hready = ahb_hreadyout;
      @(fab_edge);
      if (sampled_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fault($sformatf("host %s %04h waited %0d clk_fab cycles", pick(write, "write", "read"), address, waits));
        break;
      end
      #(DRIVE_DELAY);
    end
    read_data = sampled_hrdata;
    if (sampled_hresp !== 1'b0)
      fault($sformatf("host %s %04h got ERROR", pick(write, "write", "read"), address));
    #(DRIVE_DELAY);
    ahb_hready = 1'b1;
    host_transfers++;
  endtask

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;

    host_transfer(1'b1, address, data, unused);
  endtask

  task automatic host_read(logic [15:0] address, output logic [31:0] data);
    host_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic read_counters();
    logic [31:0] value;

    for (int counter = 0; counter < COUNTER_TOTAL; counter++)
      host_read(ADDRESS_COUNTERS + 16'(4 * counter), value);
  endtask

  function automatic logic [31:0] slot_instruction(int offset, int width, bit little, int destination);
    return 32'(1 | (offset << 1) | ((width - 1) << 7) | (int'(little) << 10) | (destination << 11));
  endfunction

  // Load the tables of the built-in traffic
  // The entries are those of the top-level testbench, so that every message of venue 3 gives a record.
  task automatic load_tables();
    logic [31:0] id;
    logic [63:0] entry;
    int slot_count;

    host_read(ADDRESS_ID, id);
    slot_count = int'(id[3:0]);
    if (slot_count < 1 || slot_count > 9)
      slot_count = 8;
    entry = '0;
    entry[0] = 1'b1;
    entry[3:1] = TRAFFIC_VENUE;
    entry[11:4] = TRAFFIC_TEMPLATE;
    entry[19:12] = TRAFFIC_START;
    entry[27:20] = TRAFFIC_TYPE;
    host_write(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE), entry[31:0]);
    host_write(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE + 4), entry[63:32]);
    host_write(ADDRESS_DIRECTORY_WAY1 + 16'(8 * TRAFFIC_TEMPLATE), 32'h0);
    host_write(ADDRESS_DIRECTORY_WAY1 + 16'(8 * TRAFFIC_TEMPLATE + 4), 32'h0);
    host_write(ADDRESS_SEQUENCER + 16'(4 * TRAFFIC_START), 32'h0000_0400);
    for (int slot = 0; slot < slot_count; slot++) begin
      logic [31:0] instruction;

      instruction = 32'h0;
      if (slot == 0)
        instruction = slot_instruction(1, 8, 1'b0, 0);
      else if (slot == 1)
        instruction = slot_instruction(9, 8, 1'b1, 8);
      else if (slot == 2)
        instruction = slot_instruction(17, 8, 1'b0, 16);
      host_write(ADDRESS_SLOTS + 16'(1024 * slot + 4 * TRAFFIC_START), instruction);
    end
    host_read(ADDRESS_DIRECTORY_WAY0 + 16'(8 * TRAFFIC_TEMPLATE), id);
    $display("merged gates: core cycle %0d, tables loaded for %0d slots, %0d merged pulses so far", cycle, slot_count,
             pulses_so_far());
  endtask

  // Ingress driver and egress sink

  bit          agents_on = 1'b0;
  int          payloads_left = 0;
  int          payload_beats = 1;
  int          beat_index = 0;
  bit          offering = 1'b0;
  longint      next_message = 0;
  int          beats_in = 0;
  int          records_out = 0;
  logic [63:0] junk = 64'h1234_5678_9ABC_DEF1;

  function automatic logic [255:0] traffic_message(longint unsigned number);
    logic [255:0] message;
    logic [63:0] number_bits;
    logic [63:0] word_a;
    logic [63:0] word_b;

    number_bits = number;
    word_a = number * 64'h9E37_79B9_7F4A_7C15;
    word_b = ~number ^ {number[31:0], number[63:32]} ^ 64'h0123_4567_89AB_CDEF;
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

  always @(mac_edge) begin
    if (agents_on) begin
      if (ingress_valid && sampled_ingress_ready === 1'b1) begin
        offering = 1'b0;
        beats_in++;
        beat_index++;
        if (beat_index == payload_beats) begin
          beat_index = 0;
          payloads_left--;
        end
      end
      if (sampled_egress_valid === 1'b1 && egress_ready)
        records_out += sampled_egress_count;
      #(DRIVE_DELAY);
      junk = {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]};

      // Offer the next beat, two messages of 32 bytes
      if (!offering && payloads_left > 0) begin
        offering = 1'b1;
        ingress_valid = 1'b1;
        ingress_data = {traffic_message(next_message + 1), traffic_message(next_message)};
        ingress_start = beat_index == 0;
        ingress_end = beat_index == payload_beats - 1;
        ingress_bytes = 7'd64;
        ingress_venue = TRAFFIC_VENUE;
        next_message += 2;
      end
      else if (!offering) begin
        ingress_valid = 1'b0;
        ingress_data = {8{junk}};
        ingress_start = junk[3];
        ingress_end = junk[7];
      end

      // Hold egress_ready low at about one clk_mac edge in four
      egress_ready = junk[5:4] != 2'b00;
    end
  end

  task automatic start_traffic(int beats, int payloads);
    payload_beats = beats;
    payloads_left = payloads;
    beat_index = 0;
  endtask

  // Wait until every payload is taken, then let the records drain
  task automatic finish_traffic();
    int idle;

    idle = 0;
    while ((payloads_left > 0 || offering) && idle < DRAIN_LIMIT) begin
      @(mac_edge);
      idle++;
    end
    if (payloads_left > 0 || offering)
      fault($sformatf("%0d payloads not taken", payloads_left));
    repeat (64) @(mac_edge);
  endtask

  // Resets and div_sync

  task automatic pulse_div_sync(int count_state, int pulse_cycles);
    if (count_state >= 0) begin
      while (divide_count != 2'(count_state - 1))
        @(core_edge);
    end
    #(DRIVE_DELAY);
    div_sync = 1'b1;
    repeat (pulse_cycles) @(core_edge);
    #(DRIVE_DELAY);
    div_sync = 1'b0;
  endtask

  // Assert all resets, pulse div_sync where it finds the count at count_state, release the resets 16 core
  // cycles after the pulse
  task automatic initialize(int count_state, int pulse_cycles);
    @(core_edge);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (LEAD_CYCLES) @(core_edge);
    pulse_div_sync(count_state, pulse_cycles);
    repeat (RESET_CYCLES) @(core_edge);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  task automatic report();
    int copies [MERGED_GROUPS];
    int pulses [MERGED_GROUPS];
    int fewest [MERGED_GROUPS];
    int unknown [MERGED_GROUPS];
    int clock_pulses [2];
    int clock_gates [2];
    int silent;
    int unheld;

    for (int group = 0; group < MERGED_GROUPS; group++) begin
      copies[group] = 0;
      pulses[group] = 0;
      fewest[group] = 32'h7fffffff;
      unknown[group] = 0;
    end
    clock_pulses[0] = 0;
    clock_pulses[1] = 0;
    clock_gates[0] = 0;
    clock_gates[1] = 0;
    silent = 0;
    unheld = 0;
    for (int index = 0; index < MERGED_GATES; index++) begin
      int group;

      group = merged_group[index];
      copies[group]++;
      pulses[group] += merged_pulses[index];
      unknown[group] += merged_unknown[index];
      if (merged_pulses[index] < fewest[group])
        fewest[group] = merged_pulses[index];
      clock_pulses[merged_divided[index]] += merged_pulses[index];
      if (merged_pulses[index] == 0) begin
        if (silent < FAULT_LIMIT)
          $display("merged gates: %s never pulsed", merged_name[index]);
        silent++;
      end
    end
    for (int group = 0; group < MERGED_GROUPS; group++) begin
      clock_gates[group_divided[group]]++;
      if (group_held[group] == 0) begin
        $display("merged gates: %s never had its functional enable high at a core edge other than a %s edge",
                 group_name[group], clock_names[group_divided[group]]);
        unheld++;
      end
      $display("merged gates: %s on %s, %0d %s, %0d pulses checked, fewest on a copy %0d, %0d unknown, %0d off its clock's edges, %0d other core edges with the functional enable high",
               group_name[group], clock_names[group_divided[group]], copies[group],
               pick(copies[group] == 1, "copy", "copies"), pulses[group], fewest[group], unknown[group],
               group_faults[group], group_held[group]);
    end
    for (int clock = 0; clock < 2; clock++)
      $display("merged gates: %s, %0d merged gates, %0d pulses checked against %0d edges of %s", clock_names[clock],
               clock_gates[clock], clock_pulses[clock], division_pulses[clock], division_name[clock]);
    $display("merged gates: %0d ingress beats taken, %0d records out, %0d host transfers", beats_in, records_out,
             host_transfers);
    if (faults != 0)
      $display("MERGED GATES BENCH FAIL: %0d faults", faults);
    else if (silent != 0)
      $display("MERGED GATES BENCH FAIL: %0d merged gate copies never pulsed", silent);
    else if (unheld != 0)
      $display("MERGED GATES BENCH FAIL: the division enable was never seen holding %0d merged gates closed", unheld);
    else
      $display("MERGED GATES BENCH PASS");
  endtask

  initial begin
    logic [31:0] value;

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
    host_idle();
    ahb_hwdata = 32'h0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    $display("merged gates: %0d merged gate copies in %0d gates, references %s and %s", MERGED_GATES, MERGED_GROUPS,
             division_name[0], division_name[1]);

    // Start the divider, then watch every core cycle from the release on
    initialize(-1, 1);
    checking = 1'b1;
    agents_on = 1'b1;
    repeat (8) @(fab_edge);
    $display("merged gates: core cycle %0d, resets released, checking from here", cycle);
    load_tables();
    start_traffic(4, 3);
    finish_traffic();
    read_counters();
    $display("merged gates: core cycle %0d, first traffic done, %0d merged pulses so far", cycle, pulses_so_far());

    // Pulse div_sync of one and of three cycles at each count, then run traffic and host accesses
    for (int state = 0; state < 4; state++) begin
      for (int pulse_cycles = 1; pulse_cycles <= 3; pulse_cycles += 2) begin
        host_write(ADDRESS_VENUE + 16'(4 * 5), 32'h0022_0904);
        initialize(state, pulse_cycles);
        repeat (8) @(fab_edge);
        host_read(ADDRESS_ID, value);
        host_read(ADDRESS_STATUS, value);
        start_traffic(state + pulse_cycles, 3);
        finish_traffic();
        read_counters();
        host_write(ADDRESS_CONTROL, 32'h1);
        $display("merged gates: core cycle %0d, div_sync pulse of %0d %s at count %0d done, %0d merged pulses so far",
                 cycle, pulse_cycles, pick(pulse_cycles == 1, "cycle", "cycles"), state, pulses_so_far());
      end
    end

    // Pulse div_sync in traffic where it finds the count at 3, which the chip's rules allow
    start_traffic(8, 3);
    repeat (12) @(mac_edge);
    pulse_div_sync(3, 1);
    finish_traffic();
    $display("merged gates: core cycle %0d, div_sync pulse at count 3 in traffic done, %0d merged pulses so far", cycle,
             pulses_so_far());

    report();
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * CYCLE_LIMIT);
    $display("merged gates: time-out after %0d core cycles", CYCLE_LIMIT);
    $display("MERGED GATES BENCH FAIL: time-out");
    $finish;
  end

endmodule
