// Host port and load engine bench
`timescale 1ns / 1ps

module host_tb
  import mdp_pkg::*;
;

  localparam realtime CORE_PERIOD = 1.111;
  localparam int SLOT_COUNT = 8;
  localparam int COUNTERS = 12;
  localparam int RESPONDERS = 2;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] VENUE_BASE = 16'h0020;
  localparam logic [15:0] COUNTER_BASE = 16'h0040;

  typedef struct packed {
    logic [15:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    bit          okay;
    bit          check_data;
    logic [31:0] expect_data;
    bit          any_response;
  } transfer_t;

  typedef struct packed {
    bit           write;
    logic [3:0]   table_id;
    logic [3:0]   slot;
    logic [7:0]   index;
    logic [127:0] data;
  } access_t;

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

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        slave_data_phase = 1'b0;

  // Host and core side
  table_request_t                   host_request;
  logic                             host_request_register;
  logic                             host_done;
  logic [127:0]                     host_read_entry;
  logic                             core_in_reset;
  table_request_t                   table_request;
  table_response_t [RESPONDERS-1:0] table_responses;
  logic                             table_urgent;
  logic                             register_write;
  logic [7:0]                       register_index;
  logic [31:0]                      register_data;
  front_events_t                    front_events;
  back_events_t                     back_events;
  venue_config_t [VENUES-1:0]       venue_config;
  logic [VENUES-1:0][31:0]          venue_values;
  logic [COUNTERS-1:0][31:0]        counter_values;

  // Bench state
  int          errors = 0;
  int          seed = 5;
  logic [$bits(transfer_t)-1:0] queue [$];
  logic [$bits(access_t)-1:0]   expected_accesses [$];
  logic [127:0] owner_tables [1 << 15];
  logic [127:0] reference [1 << 15];
  logic [31:0] venue_reference [VENUES];
  logic [31:0] counter_reference [COUNTERS];
  int          owner_delay = 6;
  bit          owner_free = 1'b0;
  int          owner_served = 0;
  int          loose_okays = 0;
  bit          events_on = 1'b0;
  int          transfers_done = 0;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  transfer_t   address_item;
  transfer_t   data_item;
  logic [31:0] last_rdata;
  logic        owner_done [RESPONDERS];
  logic [127:0] owner_data [RESPONDERS];

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  mdp_clocking u_clocking (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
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

  mdp_host #(
    .SLOT_COUNT (SLOT_COUNT),
    .COUNTERS   (COUNTERS)
  ) dut_host (
    .clk_fab               (clk_fab_out),
    .fab_reset             (fab_reset),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .core_in_reset         (core_in_reset),
    .mac_reset             (mac_reset),
    .counter_values        (counter_values),
    .venue_values          (venue_values),
    .host_request          (host_request),
    .host_request_register (host_request_register),
    .host_done             (host_done),
    .host_read_entry       (host_read_entry)
  );

  mdp_load_engine #(
    .RESPONDERS (RESPONDERS)
  ) dut_engine (
    .clk_core              (clk_core_root),
    .core_reset            (core_reset),
    .core_mac_phase        (core_mac_phase),
    .host_request          (host_request),
    .host_request_register (host_request_register),
    .host_done             (host_done),
    .host_read_entry       (host_read_entry),
    .core_in_reset         (core_in_reset),
    .table_request         (table_request),
    .table_responses       (table_responses),
    .table_urgent          (table_urgent),
    .register_write        (register_write),
    .register_index        (register_index),
    .register_data         (register_data)
  );

  mdp_host_registers #(
    .COUNTERS (COUNTERS)
  ) dut_registers (
    .clk_core       (clk_core_root),
    .core_reset     (core_reset),
    .core_mac_phase (core_mac_phase),
    .register_write (register_write),
    .register_index (register_index),
    .register_data  (register_data),
    .front_events   (front_events),
    .back_events    (back_events),
    .venue_config   (venue_config),
    .venue_values   (venue_values),
    .counter_values (counter_values)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic int table_key(input logic [3:0] table_id, input logic [3:0] slot, input logic [7:0] index);
    return int'({table_id[2:0], slot, index});
  endfunction

  // Check that what clk_fab samples from the core never changes on a clk_fab edge
  // The divided clocks rise a few delta cycles after the core clock in simulation, so a change on a
  // shared edge would reach clk_fab one cycle earlier than in the netlist. The values are compared with
  // those of the middle of the core cycle before the edge.
  logic [$bits(counter_values) + $bits(venue_values) + 129:0] core_outputs;
  logic [$bits(counter_values) + $bits(venue_values) + 129:0] core_outputs_before;

  assign core_outputs = {counter_values, venue_values, host_done, core_in_reset, host_done ? host_read_entry : 128'd0};

  always @(negedge clk_core_root)
    core_outputs_before = core_outputs;

  always @(posedge clk_fab_out)
    check(core_outputs === core_outputs_before || $realtime < 20.0, "core output to clk_fab changed on a clk_fab edge");

  always @(posedge host_request.valid)
    check(host_done === 1'b0, "request raised while host_done was still high");

  // Bus ready as an interconnect with this one slave makes it
  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fab_out) begin
    if (ahb_hready)
      slave_data_phase <= ahb_hsel & ahb_htrans[1];
  end

  // Run queued transfers, pipelined as AHB allows
  initial begin
    bit take_address;
    bit finish_data;
    forever begin
      @(negedge clk_fab_out);
      take_address = address_busy && ahb_hready;
      finish_data = data_busy && ahb_hready;
      if (finish_data && data_item.any_response) begin
        loose_okays += ahb_hresp ? 0 : 1;
        transfers_done++;
      end
      else if (finish_data) begin
        check(ahb_hresp === !data_item.okay,
              $sformatf("%s %h: %s, expected %s", data_item.write ? "write" : "read", data_item.address,
                        ahb_hresp ? "ERROR" : "OKAY", data_item.okay ? "OKAY" : "ERROR"));
        if (data_item.check_data && data_item.okay)
          check(ahb_hrdata === data_item.expect_data,
                $sformatf("read %h: %h, expected %h", data_item.address, ahb_hrdata, data_item.expect_data));
        last_rdata = ahb_hrdata;
        transfers_done++;
      end
      @(posedge clk_fab_out);
      #0.1;
      if (finish_data)
        data_busy = 1'b0;
      if (take_address) begin
        data_item = address_item;
        data_busy = 1'b1;
        address_busy = 1'b0;
        ahb_hwdata = data_item.write ? data_item.data : 32'hxxxx_xxxx;
      end
      if (!address_busy && queue.size() > 0) begin
        address_item = transfer_t'(queue.pop_front());
        address_busy = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = address_item.address;
        ahb_htrans = 2'b10;
        ahb_hwrite = address_item.write;
        ahb_hsize = address_item.size;
      end
      else if (!address_busy) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 16'hxxxx;
      end
    end
  end

  task automatic push(input logic [15:0] address, input bit write, input logic [31:0] data, input bit okay,
                      input bit check_data = 1'b0, input logic [31:0] expect_data = '0,
                      input logic [2:0] size = 3'd2, input bit any_response = 1'b0);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.size = size;
    item.data = data;
    item.okay = okay;
    item.check_data = check_data;
    item.expect_data = expect_data;
    item.any_response = any_response;
    queue.push_back(item);
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (queue.size() > 0 || address_busy || data_busy) begin
      @(posedge clk_fab_out);
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, "bus hangs");
        queue.delete();
        return;
      end
    end
    repeat (2) @(posedge clk_fab_out);
  endtask

  // Decode a table base for the reference
  task automatic table_of(input logic [15:0] base, output logic [3:0] table_id, output logic [3:0] slot,
                          output int entry_bytes);
    slot = 4'd0;
    case (base[15:12])
      4'h1: begin
        table_id = base[11] ? TABLE_DIRECTORY1 : TABLE_DIRECTORY0;
        entry_bytes = 8;
      end
      4'h2: begin
        table_id = TABLE_PROGRAM;
        entry_bytes = 4;
      end
      4'h4, 4'h5, 4'h6, 4'h7: begin
        table_id = TABLE_SLOT;
        slot = base[13:10];
        entry_bytes = 4;
      end
      4'h8: begin
        table_id = base[10] ? TABLE_CONSTANT1 : TABLE_CONSTANT0;
        entry_bytes = 8;
      end
      default: begin
        table_id = base[12] ? TABLE_REMAP1 : TABLE_REMAP0;
        entry_bytes = 16;
      end
    endcase
  endtask

  // Write an entry, staged words first unless the staging registers already hold them
  task automatic write_entry(input logic [15:0] base, input int index, input logic [127:0] value,
                             input bit last_only = 1'b0, input bit okay = 1'b1);
    logic [3:0] table_id;
    logic [3:0] slot;
    int entry_bytes;
    access_t access;
    table_of(base, table_id, slot, entry_bytes);
    for (int word = 0; word < entry_bytes / 4; word++) begin
      if (!last_only || word == entry_bytes / 4 - 1)
        push(base + 16'(index * entry_bytes + 4 * word), 1'b1, value[32 * word +: 32], okay || word < entry_bytes / 4 - 1);
    end
    access.write = 1'b1;
    access.table_id = table_id;
    access.slot = slot;
    access.index = 8'(index);
    access.data = value & ((128'd1 << (32 * entry_bytes / 4)) - 128'd1);
    expected_accesses.push_back(access);
    reference[table_key(table_id, slot, 8'(index))] = access.data;
  endtask

  // Read every word of an entry and compare with the reference
  task automatic read_entry(input logic [15:0] base, input int index);
    logic [3:0] table_id;
    logic [3:0] slot;
    int entry_bytes;
    logic [127:0] value;
    access_t access;
    table_of(base, table_id, slot, entry_bytes);
    value = reference[table_key(table_id, slot, 8'(index))];
    for (int word = 0; word < entry_bytes / 4; word++) begin
      push(base + 16'(index * entry_bytes + 4 * word), 1'b0, '0, 1'b1, 1'b1, value[32 * word +: 32]);
      access.write = 1'b0;
      access.table_id = table_id;
      access.slot = slot;
      access.index = 8'(index);
      access.data = '0;
      expected_accesses.push_back(access);
    end
  endtask

  for (genvar responder = 0; responder < RESPONDERS; responder++) begin : owners
    assign table_responses[responder].done = owner_done[responder];
    assign table_responses[responder].data = owner_data[responder];
  end

  // Answer table accesses as two owners, after a delay
  // Owner 0 has the directory, program and slot tables, owner 1 the constants and remap tables.
  initial begin
    int countdown [RESPONDERS];
    bit busy [RESPONDERS];
    access_t expected;
    int owner;
    bit reset_before;
    for (int responder = 0; responder < RESPONDERS; responder++) begin
      busy[responder] = 1'b0;
      countdown[responder] = 0;
      owner_done[responder] = 1'b0;
      owner_data[responder] = '0;
    end
    reset_before = 1'b1;
    forever begin
      @(negedge clk_core_root);
      reset_before = core_reset;
      @(posedge clk_core_root);
      #0.05;
      owner = table_request.table_id >= TABLE_CONSTANT0 ? 1 : 0;
      for (int responder = 0; responder < RESPONDERS; responder++) begin
        owner_done[responder] = 1'b0;
        if (reset_before)
          busy[responder] = 1'b0;
        else if (!busy[responder] && table_request.valid && owner == responder) begin
          busy[responder] = 1'b1;
          countdown[responder] = owner_delay;
        end
        else if (busy[responder] && countdown[responder] > 0)
          countdown[responder]--;
        else if (busy[responder] && countdown[responder] == 0 && table_request.valid) begin
          owner_served++;
          check(owner_free || expected_accesses.size() > 0, "table access that no transfer asked for");
          if (!owner_free && expected_accesses.size() > 0) begin
            expected = access_t'(expected_accesses.pop_front());
            check(table_request.write == expected.write && table_request.table_id == expected.table_id &&
                  table_request.slot == expected.slot && table_request.index == expected.index,
                  $sformatf("table access %0d/%0d/%0d/%h, expected %0d/%0d/%0d/%h", table_request.write,
                            table_request.table_id, table_request.slot, table_request.index, expected.write,
                            expected.table_id, expected.slot, expected.index));
            if (expected.write)
              check(table_request.data == expected.data,
                    $sformatf("table data %h, expected %h", table_request.data, expected.data));
          end
          if (table_request.write)
            owner_tables[table_key(table_request.table_id, table_request.slot, table_request.index)] = table_request.data;
          owner_data[responder] = owner_tables[table_key(table_request.table_id, table_request.slot,
                                                         table_request.index)];
          owner_done[responder] = 1'b1;
          busy[responder] = 1'b0;
        end
        else if (busy[responder] && !table_request.valid)
          busy[responder] = 1'b0;
      end
    end
  end

  // Drive counter events and count them
  initial begin
    logic [31:0] word;
    front_events = '0;
    back_events = '0;
    for (int counter = 0; counter < COUNTERS; counter++)
      counter_reference[counter] = 0;
    forever begin
      @(posedge clk_core_root);
      #0.05;
      if (events_on && !core_reset) begin
        word = random_word();
        front_events = word[7:0];
        back_events = word[18:8];
        counter_reference[0] += front_events.payload;
        counter_reference[1] += front_events.message;
        counter_reference[2] += 32'(back_events.records);
        counter_reference[3] += front_events.directory_miss;
        counter_reference[4] += front_events.short_length;
        counter_reference[5] += front_events.truncated;
        counter_reference[6] += back_events.field_error;
        counter_reference[7] += front_events.orphan_beat;
        counter_reference[8] += front_events.mac_reset_drop;
        counter_reference[9] += back_events.fifo_flush;
        counter_reference[10] += back_events.remap_miss;
        counter_reference[11] += front_events.beat;
      end
      else begin
        front_events = '0;
        back_events = '0;
      end
    end
  end

  task automatic read_counters();
    for (int counter = 0; counter < COUNTERS; counter++)
      push(COUNTER_BASE + 16'(4 * counter), 1'b0, '0, 1'b1, 1'b1, counter_reference[counter]);
  endtask

  task automatic clear_reference();
    for (int counter = 0; counter < COUNTERS; counter++)
      counter_reference[counter] = 0;
  endtask

  task automatic write_venue(input int venue, input logic [31:0] value, input bit okay = 1'b1);
    push(VENUE_BASE + 16'(4 * venue), 1'b1, value, okay);
    if (okay)
      venue_reference[venue] = value & 32'h00FF_0F3F;
  endtask

  task automatic read_venues();
    for (int venue = 0; venue < VENUES; venue++)
      push(VENUE_BASE + 16'(4 * venue), 1'b0, '0, 1'b1, 1'b1, venue_reference[venue]);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab_out);
  endtask

  // Read STATUS until it shows the expected value
  task automatic poll_status(input logic [31:0] value);
    int polls;
    polls = 0;
    last_rdata = ~value;
    while (polls < 40 && last_rdata !== value) begin
      push(16'h0004, 1'b0, '0, 1'b1);
      drain();
      polls++;
    end
    check(last_rdata === value, $sformatf("STATUS never read %h", value));
  endtask

  initial begin
    logic [15:0] unmapped [$];
    logic [127:0] value;

    // Initialize the block
    $display("initialization");
    for (int key = 0; key < (1 << 15); key++) begin
      owner_tables[key] = '0;
      reference[key] = '0;
    end
    for (int venue = 0; venue < VENUES; venue++)
      venue_reference[venue] = 0;
    repeat (3) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_fab(4);
    check((^{ahb_hreadyout, ahb_hresp, ahb_hrdata, host_request.valid, table_request.valid, host_done}) !== 1'bx,
          "control output unknown after reset");

    // Read the registers after reset
    $display("registers after reset");
    push(16'h0000, 1'b0, '0, 1'b1, 1'b1, 32'h4D44_5000 + SLOT_COUNT);
    push(16'h0004, 1'b0, '0, 1'b1, 1'b1, 32'd0);
    push(CONTROL, 1'b0, '0, 1'b1, 1'b1, 32'd0);
    read_venues();
    read_counters();
    drain();

    // Write and read the venue registers
    $display("venue registers");
    for (int venue = 0; venue < VENUES; venue++)
      write_venue(venue, venue % 2 != 0 ? 32'hFFFF_FFFF : random_word());
    read_venues();
    drain();
    for (int venue = 0; venue < VENUES; venue++)
      check(venue_config[venue] == {venue_reference[venue][23:16], venue_reference[venue][11:8],
                                    venue_reference[venue][5:0]}, $sformatf("venue %0d fields", venue));

    // Check that a lone last word writes zeros below it
    $display("staging after reset");
    value = {96'd0, 32'h0000_0ABC} << 32;
    write_entry(16'h1800, 0, value, 1'b1);
    read_entry(16'h1800, 0);
    drain();

    // Load and read back every table
    $display("table loads");
    for (int index = 0; index < 6; index++) begin
      write_entry(16'h1000, index * 37, {random_word(), random_word(), random_word(), random_word()});
      write_entry(16'h1800, index * 41, {random_word(), random_word(), random_word(), random_word()});
      write_entry(16'h2000, index * 43, {96'd0, random_word()});
      write_entry(16'h8000, index * 19, {random_word(), random_word(), random_word(), random_word()});
      write_entry(16'h8400, 127 - index, {random_word(), random_word(), random_word(), random_word()});
      write_entry(16'hC000, index * 47, {random_word(), random_word(), random_word(), random_word()});
      write_entry(16'hD000, 255 - index, {random_word(), random_word(), random_word(), random_word()});
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      write_entry(16'h4000 + 16'(slot * 16'h400), slot * 29, {96'd0, random_word() & 32'hFFE1_FFFF});
    for (int index = 0; index < 6; index++) begin
      read_entry(16'h1000, index * 37);
      read_entry(16'h1800, index * 41);
      read_entry(16'h2000, index * 43);
      read_entry(16'h8000, index * 19);
      read_entry(16'h8400, 127 - index);
      read_entry(16'hC000, index * 47);
      read_entry(16'hD000, 255 - index);
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      read_entry(16'h4000 + 16'(slot * 16'h400), slot * 29);
    drain();

    // Refuse other sizes, unaligned and unmapped addresses, and writes to read-only registers
    $display("error responses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push(16'h0000, 1'b0, '0, 1'b0, 1'b0, '0, 3'(size));
        push(VENUE_BASE, 1'b1, 32'hFFFF_FFFF, 1'b0, 1'b0, '0, 3'(size));
        push(16'h1084, 1'b1, 32'hFFFF_FFFF, 1'b0, 1'b0, '0, 3'(size));
        push(16'h2000, 1'b0, '0, 1'b0, 1'b0, '0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      push(VENUE_BASE + 16'(offset), 1'b1, 32'hFFFF_FFFF, 1'b0);
      push(VENUE_BASE + 16'(offset), 1'b0, '0, 1'b0);
      push(16'h1084 + 16'(offset), 1'b1, 32'hFFFF_FFFF, 1'b0);
    end
    unmapped = '{16'h000C, 16'h0010, 16'h001C, 16'h0070, 16'h00FC, 16'h0100, 16'h0FFC, 16'h2400, 16'h3000,
                 16'h3FFC, 16'h4000 + 16'(SLOT_COUNT * 16'h400), 16'h7FFC, 16'h8800, 16'hBFFC, 16'hE000, 16'hFFFC};
    foreach (unmapped[item]) begin
      push(unmapped[item], 1'b1, 32'hFFFF_FFFF, 1'b0);
      push(unmapped[item], 1'b0, '0, 1'b0);
    end
    push(16'h0000, 1'b1, 32'hFFFF_FFFF, 1'b0);
    push(16'h0004, 1'b1, 32'hFFFF_FFFF, 1'b0);
    for (int counter = 0; counter < COUNTERS; counter++)
      push(COUNTER_BASE + 16'(4 * counter), 1'b1, 32'hFFFF_FFFF, 1'b0);
    read_venues();
    read_entry(16'h1000, 37);
    drain();

    // Refuse scaling instructions wider than 4 bytes on slots 0 and 1
    $display("scaling width check");
    write_entry(16'h4000, 32, {96'd0, 32'h0002_0181});
    push(16'h4000 + 16'd128, 1'b1, 32'h0002_0201, 1'b0);
    push(16'h4400 + 16'd128, 1'b1, 32'h001E_0380, 1'b0);
    write_entry(16'h4000, 33, {96'd0, 32'h0000_0381});
    write_entry(16'h4800, 33, {96'd0, 32'h0006_0381});
    read_entry(16'h4000, 32);
    read_entry(16'h4000, 33);
    read_entry(16'h4800, 33);
    drain();

    // Keep staged words through refused writes
    $display("staging and refused writes");
    push(16'hC000 + 16'd144, 1'b1, 32'h0F0F_0F0F, 1'b1);
    push(16'hC000 + 16'd148, 1'b1, 32'h1E1E_1E1E, 1'b1);
    push(16'hC000 + 16'd152, 1'b1, 32'h2D2D_2D2D, 1'b1);
    push(16'hC000 + 16'd145, 1'b1, 32'hFFFF_FFFF, 1'b0);
    push(16'hC000 + 16'd148, 1'b1, 32'hFFFF_FFFF, 1'b0, 1'b0, '0, 3'd0);
    write_entry(16'hC000, 9, {32'h0000_0003, 32'h2D2D_2D2D, 32'h1E1E_1E1E, 32'h0F0F_0F0F}, 1'b1);
    read_entry(16'hC000, 9);
    drain();

    // Count events, then clear with CONTROL
    $display("counters");
    events_on = 1'b1;
    repeat (300) @(posedge clk_core_root);
    events_on = 1'b0;
    wait_fab(4);
    read_counters();
    push(CONTROL, 1'b1, 32'hFFFF_FFFE, 1'b1);
    read_counters();
    drain();
    push(CONTROL, 1'b1, 32'h0000_0001, 1'b1);
    push(CONTROL, 1'b0, '0, 1'b1, 1'b1, 32'd0);
    drain();
    clear_reference();
    read_counters();
    drain();

    // Reset the core alone, with an access waiting and traffic running
    $display("core reset");
    owner_delay = 400;
    events_on = 1'b1;
    push(16'h2000, 1'b0, '0, 1'b0);
    wait_fab(6);
    rst_core_n = 1'b0;
    events_on = 1'b0;
    drain();
    poll_status(32'h0000_0001);
    owner_delay = 6;
    clear_reference();
    for (int venue = 0; venue < VENUES; venue++)
      venue_reference[venue] = 0;
    push(16'h0000, 1'b0, '0, 1'b1, 1'b1, 32'h4D44_5000 + SLOT_COUNT);
    push(16'h0004, 1'b0, '0, 1'b1, 1'b1, 32'h0000_0001);
    read_counters();
    read_venues();
    push(16'h2000, 1'b0, '0, 1'b0);
    push(16'h2000, 1'b1, 32'h1234_5678, 1'b0);
    push(VENUE_BASE, 1'b1, 32'h0000_0001, 1'b0);
    push(CONTROL, 1'b1, 32'h0000_0001, 1'b0);
    push(16'h1000, 1'b1, 32'h5555_5555, 1'b1);
    drain();
    check(expected_accesses.size() == 0, "table access issued during the core reset");

    // Access the tables in the first transfer after STATUS shows the core out of reset
    rst_core_n = 1'b1;
    poll_status(32'h0000_0000);
    read_entry(16'h2000, 43);
    write_entry(16'h1000, 2, {64'd0, 32'h0000_0042, 32'h5555_5555}, 1'b1);
    write_venue(3, 32'h0011_0203);
    read_venues();
    read_entry(16'h1000, 2);
    drain();

    // Hit the tables while the core leaves reset, at every core cycle of a clk_fab period
    // Each access may get ERROR or OKAY, but only those with OKAY may reach a table.
    $display("accesses as the core leaves reset");
    owner_free = 1'b1;
    owner_served = 0;
    loose_okays = 0;
    for (int offset = 0; offset < 16; offset++) begin
      write_venue(offset % VENUES, 32'(offset + 1));
      drain();
      venue_reference[offset % VENUES] = 0;
      repeat (offset) @(posedge clk_core_root);
      #0.2;
      rst_core_n = 1'b0;
      repeat (20) @(posedge clk_core_root);
      for (int access = 0; access < 12; access++)
        push(16'h2000 + 16'(4 * access), 1'b0, '0, 1'b1, 1'b0, '0, 3'd2, 1'b1);
      repeat (offset + 8) @(posedge clk_core_root);
      #0.2;
      rst_core_n = 1'b1;
      drain();
    end
    wait_fab(10);
    check(owner_served == loose_okays, $sformatf("%0d table accesses for %0d OKAY responses", owner_served, loose_okays));
    owner_free = 1'b0;
    poll_status(32'h0000_0000);

    // Reset the core in the cycle in which the owner answers a write, at four phases of the divider
    // The write reaches the table, so the transfer must end with OKAY.
    $display("core reset as a write is answered");
    for (int delay = 10; delay < 14; delay++) begin
      owner_delay = delay;
      write_entry(16'h2000, delay, {96'd0, 32'h600D_0000 + 32'(delay)});
      @(posedge table_request.valid);
      repeat (owner_delay - 1) @(posedge clk_core_root);
      #0.2;
      rst_core_n = 1'b0;
      drain();
      repeat (20) @(posedge clk_core_root);
      rst_core_n = 1'b1;
      poll_status(32'h0000_0000);
    end
    owner_delay = 6;
    for (int venue = 0; venue < VENUES; venue++)
      venue_reference[venue] = 0;
    for (int delay = 10; delay < 14; delay++)
      read_entry(16'h2000, delay);
    read_venues();
    drain();

    // Reset the fab side alone with a write waiting for its table
    // The write was already issued, so it reaches the table, and the transfer keeps its wait states
    // through the reset and ends with OKAY. The next access must then get its own answer.
    $display("fab reset with a waiting write");
    owner_delay = 120;
    write_entry(16'h2000, 7, {96'd0, 32'hCAFE_F00D}, 1'b0, 1'b1);
    wait_fab(4);
    rst_fab_n = 1'b0;
    wait_fab(8);
    check(ahb_hreadyout === 1'b0, "ahb_hreadyout high in fab reset");
    rst_fab_n = 1'b1;
    read_entry(16'h1000, 37);
    drain();
    owner_delay = 6;

    // Address a transfer during a fab reset
    $display("fab reset with a transfer addressed during it");
    rst_fab_n = 1'b0;
    wait_fab(3);
    push(16'h0000, 1'b0, '0, 1'b0);
    wait_fab(6);
    check(ahb_hreadyout === 1'b0, "ahb_hreadyout high in fab reset");
    rst_fab_n = 1'b1;
    drain();

    // Access in the first cycle after the fab reset, and check what it kept and cleared
    while (ahb_hreadyout !== 1'b1)
      @(posedge clk_fab_out);
    push(16'h0000, 1'b0, '0, 1'b1, 1'b1, 32'h4D44_5000 + SLOT_COUNT);
    read_venues();
    read_entry(16'h2000, 7);
    read_entry(16'h1000, 37);
    write_entry(16'h1000, 1, {64'd0, 32'h0000_0099, 32'h0000_0000}, 1'b1);
    read_entry(16'h1000, 1);
    push(16'hC000 + 16'd80, 1'b1, 32'h0000_0011, 1'b1);
    write_entry(16'hC000, 5, {32'h0000_0033, 96'h0000_0000_0000_0000_0000_0011}, 1'b1);
    read_entry(16'hC000, 5);
    drain();

    // Reset the mac side alone
    $display("mac reset");
    rst_mac_n = 1'b0;
    poll_status(32'h0000_0002);
    read_entry(16'h1000, 1);
    drain();
    rst_mac_n = 1'b1;
    poll_status(32'h0000_0000);

    check(expected_accesses.size() == 0, $sformatf("%0d table accesses never came", expected_accesses.size()));
    $display("%0d transfers checked", transfers_done);
    if (errors == 0)
      $display("PASS host_tb");
    else
      $display("FAIL host_tb: %0d errors", errors);
    $finish;
  end

endmodule
