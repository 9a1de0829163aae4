`timescale 1ns / 1ps
// Back pipeline bench

module back_tb;
  import mdp_pkg::*;

  localparam int SLOT_COUNT = 8;
  localparam realtime CORE_PERIOD = 1.111;
  localparam int CAPACITY = 125;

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

  // Word bus and tables, driven by the bench as the front and the load engine would
  word_context_t                 word = '0;
  logic [511:0]                  view = '0;
  logic [SLOT_COUNT-1:0][31:0]   instruction = '0;
  message_status_t               message_status = '0;
  table_request_t                table_request = '0;
  logic                          egress_ready = 1'b0;

  table_response_t               slot_response [SLOT_COUNT];
  table_response_t               remap_response;
  table_response_t               table_response;
  logic [SLOT_COUNT-1:0]         slot_error;
  logic [SLOT_COUNT-1:0]         field_valid;
  logic [SLOT_COUNT-1:0]         field_key;
  logic [SLOT_COUNT-1:0][4:0]    field_dest;
  logic [SLOT_COUNT-1:0][3:0]    field_length;
  logic [SLOT_COUNT-1:0][63:0]   field;
  logic [SLOT_COUNT-1:0]         scaled_valid;
  logic [SLOT_COUNT-1:0][4:0]    scaled_dest;
  logic [SLOT_COUNT-1:0][3:0]    scaled_length;
  logic [SLOT_COUNT-1:0][63:0]   scaled_field;
  logic [31:0]                   remap_global;
  logic                          remap_miss;
  logic                          field_error_valid;
  logic [7:0]                    field_error_tag;
  logic                          record_pending;
  logic [7:0]                    next_record_tag;
  logic                          record_valid;
  logic                          record_emit;
  logic                          record_last;
  logic                          record_error;
  logic                          record_killed;
  logic [7:0]                    record_tag;
  logic [7:0]                    record_type;
  logic [2:0]                    record_venue;
  logic [15:0]                   record_length;
  logic [255:0]                  record;
  logic [7:0]                    free_half_rows;
  logic                          record_retired;
  back_events_t                  back_events;
  logic                          read_enable;
  logic [6:0]                    read_pointer;
  logic [511:0]                  read_data;
  logic                          read_closed;
  logic [6:0]                    commit_pointer;
  logic                          read_stop;
  logic                          egress_valid;
  logic [511:0]                  egress_data;
  logic [1:0]                    egress_count;

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    mdp_slot #(.SLOT(slot)) u_slot (
      .clock          (clk_core_root),
      .reset          (core_reset),
      .scan_shift     (1'b0),
      .word           (word),
      .view           (view),
      .instruction    (instruction[slot]),
      .table_request  (table_request),
      .table_response (slot_response[slot]),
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

  // OR the table responses as the top does
  always_comb begin
    table_response = remap_response;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      table_response.done = table_response.done | slot_response[slot].done;
      table_response.data = table_response.data | slot_response[slot].data;
    end
  end

  // Reference tables
  logic [63:0]  constant_model [2][128];
  logic [127:0] remap_model [2][256];
  logic [63:0]  remap_keys [8][$];
  int           remap_key_widths [8][$];

  // Words and messages of the reference model
  class Word;
    logic [31:0]  instruction [SLOT_COUNT];
    logic [511:0] view;
    logic [15:0]  view_offset;
    bit           emit;
    bit           last;
    bit           fault;
  endclass

  class Message;
    int           tag;
    int           venue;
    int           record_type;
    int           length;
    bit           good;
    int           fault_word;
    int           status_when;
    int           status_delay;
    Word          words [$];
    logic [255:0] records [$];
    logic [255:0] error_record;
    int           position;
    int           misses;
  endclass

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endfunction

  // Extract one slot's field from a word, unscaled
  function automatic logic [63:0] extract(input Word item, input logic [31:0] slot_word, output int bytes);
    logic [5:0]  offset;
    logic [2:0]  width;
    logic [63:0] value;
    offset = slot_word[6:1];
    width = slot_word[9:7];
    value = '0;
    for (int index = 0; index <= int'(width); index++) begin
      logic [7:0] data;
      int position;
      position = int'(offset) + index;
      data = position < 64 ? item.view[8 * position +: 8] : 8'd0;
      if (slot_word[10])
        value[8 * index +: 8] = data;
      else
        value[8 * (int'(width) - index) +: 8] = data;
    end
    bytes = int'(width) + 1;
    return value;
  endfunction

  function automatic bit field_past_end(input Word item, input logic [31:0] slot_word, input int length);
    return slot_word[0] && (int'(item.view_offset) + int'(slot_word[6:1]) + int'(slot_word[9:7]) + 1 > length);
  endfunction

  function automatic logic [7:0] fold(input logic [63:0] value, input int venue);
    logic [7:0] index;
    index = 8'(venue << 5);
    for (int position = 0; position < 8; position++)
      index = index ^ value[8 * position +: 8];
    return index;
  endfunction

  // Build the record of an emitting word
  function automatic logic [255:0] build_record(input Message message, input Word item, output bit miss);
    logic [255:0] result;
    int           key_slot;
    logic [31:0]  global_id;
    key_slot = -1;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (item.instruction[slot][0] && item.instruction[slot][16])
        key_slot = slot;
    end
    miss = 1'b0;
    global_id = 32'd0;
    if (key_slot >= 0) begin
      int          unused_bytes;
      logic [63:0] lookup;
      logic [7:0]  index;
      bit          hit;
      lookup = extract(item, item.instruction[key_slot], unused_bytes);
      index = fold(lookup, message.venue);
      hit = 1'b0;
      for (int way = 0; way < 2; way++) begin
        logic [127:0] entry;
        entry = remap_model[way][index];
        if (!hit && entry[99] && entry[98:96] == 3'(message.venue) && entry[95:32] == lookup) begin
          hit = 1'b1;
          global_id = entry[31:0];
        end
      end
      miss = !hit;
    end
    result = '0;
    result[7:0] = 8'(message.record_type);
    result[10:8] = 3'(message.venue);
    result[11] = miss;
    result[31:16] = 16'(message.length);
    result[63:32] = global_id;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      logic [31:0] slot_word;
      logic [63:0] value;
      int          bytes;
      slot_word = item.instruction[slot];
      if (!slot_word[0] || slot == key_slot)
        continue;
      value = extract(item, slot_word, bytes);
      if (slot < 2 && slot_word[20:17] != 4'd0) begin
        logic [63:0] constant;
        constant = constant_model[slot][{3'(message.venue), slot_word[20:17]}];
        value = 64'(value[31:0]) * 64'(constant[31:0]);
        bytes = 8;
      end
      for (int index = 0; index < bytes; index++) begin
        int position;
        position = 8 + int'(slot_word[15:11]) + index;
        if (position < 32)
          result[8 * position +: 8] = value[8 * index +: 8];
      end
    end
    return result;
  endfunction

  // Generation settings of the running phase
  int  setting_max_words = 3;
  int  setting_long_words = 0;
  int  setting_emit_percent = 60;
  int  setting_bad_percent = 10;
  int  setting_fault_percent = 10;
  int  setting_gap_percent = 20;
  int  setting_ready_percent = 80;
  bit  setting_allow_forced = 1'b0;
  bit  setting_one_word = 1'b0;
  int  setting_venue_limit = 7;
  bit  setting_status_early = 1'b0;
  int  setting_last_emit_percent = 85;
  int  setting_status_delay = -1;
  bit  setting_pause_verdict = 1'b0;
  int  setting_room_margin = 1;
  int  hold_cycles = 0;


  // Make a word of a message
  function automatic Word make_word(input Message message, input int index, input bit fault, input bit last);
    Word item;
    int  room;
    int  key_slot;
    item = new();
    item.fault = fault;
    item.last = last;
    item.emit = last ? ($urandom % 100 < setting_last_emit_percent) : ($urandom % 100 < setting_emit_percent);
    if (setting_one_word)
      item.emit = 1'b1;
    for (int part = 0; part < 16; part++)
      item.view[32 * part +: 32] = $urandom;
    if (fault)
      item.view_offset = 16'(message.length > 56 ? message.length - 56 + $urandom % 56 : $urandom % message.length);
    else if (index == 0)
      item.view_offset = 16'd0;
    else
      item.view_offset = 16'($urandom % message.length);
    room = message.length - int'(item.view_offset);
    key_slot = -1;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      logic [31:0] slot_word;
      int          width;
      int          offset;
      int          limit;
      slot_word = $urandom;
      slot_word[0] = ($urandom % 100) < 70;
      width = $urandom % 8;
      if (width + 1 > room)
        width = room - 1;
      limit = room - width - 1;
      if (limit > 63)
        limit = 63;
      if (width < 0 || limit < 0) begin
        slot_word[0] = 1'b0;
        width = 0;
        limit = 0;
      end
      offset = $urandom % (limit + 1);
      slot_word[6:1] = 6'(offset);
      slot_word[9:7] = 3'(width);
      slot_word[16] = ($urandom % 100) < 15;
      if (slot >= 2 || ($urandom % 100) < 50)
        slot_word[20:17] = 4'd0;
      if (setting_one_word)
        slot_word[0] = 1'b1;
      item.instruction[slot] = slot_word;
      if (slot_word[0] && slot_word[16])
        key_slot = slot;
    end
    if (fault) begin
      int slot;
      int width;
      int low;
      slot = $urandom % SLOT_COUNT;
      width = $urandom % 8;
      low = room - width;
      if (low < 0)
        low = 0;
      item.instruction[slot][0] = 1'b1;
      item.instruction[slot][9:7] = 3'(width);
      item.instruction[slot][6:1] = 6'(low + $urandom % (64 - low));
    end
    if (key_slot >= 0 && remap_keys[message.venue].size() > 0 && ($urandom % 100) < 60 &&
        !field_past_end(item, item.instruction[key_slot], message.length)) begin
      int          choice;
      logic [63:0] value;
      int          width;
      int          offset;
      choice = $urandom % remap_keys[message.venue].size();
      value = remap_keys[message.venue][choice];
      width = remap_key_widths[message.venue][choice] - 1;
      offset = int'(item.instruction[key_slot][6:1]);
      if (offset + width <= 63 && int'(item.view_offset) + offset + width + 1 <= message.length) begin
        item.instruction[key_slot][9:7] = 3'(width);
        for (int index = 0; index <= width; index++) begin
          if (item.instruction[key_slot][10])
            item.view[8 * (offset + index) +: 8] = value[8 * index +: 8];
          else
            item.view[8 * (offset + index) +: 8] = value[8 * (width - index) +: 8];
        end
      end
    end
    return item;
  endfunction

  int tag_counter = 0;

  function automatic Message make_message(input int words);
    Message message;
    message = new();
    message.tag = tag_counter;
    tag_counter = (tag_counter + 1) % 256;
    message.venue = $urandom % (setting_venue_limit + 1);
    message.record_type = $urandom % 256;
    message.length = setting_one_word ? 30 : 16 + $urandom % 240;
    message.good = ($urandom % 100) >= setting_bad_percent;
    message.fault_word = ($urandom % 100) < setting_fault_percent ? $urandom % words : -1;
    message.status_when = setting_pause_verdict ? 3 : setting_status_early ? 0 : setting_status_delay >= 0 ? 2 :
                          $urandom % 3;
    message.status_delay = setting_status_delay >= 0 ? setting_status_delay : $urandom % 12;
    message.position = 0;
    message.misses = 0;
    for (int index = 0; index < words; index++)
      message.words.push_back(make_word(message, index, index == message.fault_word, index == words - 1));
    for (int index = 0; index < words; index++) begin
      bit miss;
      if (index == message.fault_word)
        break;
      if (message.words[index].emit) begin
        message.records.push_back(build_record(message, message.words[index], miss));
        message.misses += int'(miss);
        expected_misses += int'(miss);
      end
    end
    message.error_record = '0;
    message.error_record[7:0] = 8'(message.record_type);
    message.error_record[10:8] = 3'(message.venue);
    message.error_record[12] = 1'b1;
    message.error_record[31:16] = 16'(message.length);
    return message;
  endfunction

  // Front model state
  Message expected [$];
  Message current;
  int     word_index = 0;
  bit     status_sent = 1'b0;
  int     status_wait = 0;
  bit     stopped = 1'b0;
  int     in_flight = 0;
  int     messages_left = 0;
  Word    next_item;
  bit     next_issue = 1'b0;
  bit     next_first = 1'b0;
  int     next_tag = 0;
  int     next_venue = 0;
  int     next_type = 0;
  int     next_length = 0;
  int     core_reset_cycles = 0;
  int     last_status_cycle = 0;
  int     cycle_count = 0;
  int     room_holds = 0;
  int     words_issued = 0;
  int     faults_issued = 0;

  // Egress and counter bookkeeping
  int records_seen = 0;
  int beats_seen = 0;
  int event_records = 0;
  int event_field_errors = 0;
  int event_remap_misses = 0;
  int expected_misses = 0;
  int event_flushes = 0;
  int forced_messages = 0;

  // Load engine model
  typedef struct {
    bit           write;
    logic [3:0]   table_id;
    logic [7:0]   index;
    logic [127:0] data;
  } access_t;

  access_t      accesses [$];
  bit           access_busy = 1'b0;
  access_t      access_now;
  int           accesses_done = 0;
  int           access_wait = 0;
  int           access_wait_limit = 0;

  function automatic logic [127:0] model_entry(input access_t access);
    case (access.table_id)
      TABLE_CONSTANT0: return 128'(constant_model[0][access.index[6:0]]);
      TABLE_CONSTANT1: return 128'(constant_model[1][access.index[6:0]]);
      TABLE_REMAP0: return remap_model[0][access.index];
      default: return remap_model[1][access.index];
    endcase
  endfunction

  function automatic void update_model(input access_t access);
    case (access.table_id)
      TABLE_CONSTANT0: constant_model[0][access.index[6:0]] = access.data[63:0];
      TABLE_CONSTANT1: constant_model[1][access.index[6:0]] = access.data[63:0];
      TABLE_REMAP0: remap_model[0][access.index] = access.data;
      default: remap_model[1][access.index] = access.data;
    endcase
  endfunction

  // Match one record against the expected messages
  function automatic void take_record(input logic [255:0] value);
    forever begin
      Message message;
      if (expected.size() == 0) begin
        fail($sformatf("record %h with no message expected", value[63:0]));
        return;
      end
      message = expected[0];
      if (message.good && message.fault_word < 0) begin
        if (message.position >= message.records.size()) begin
          void'(expected.pop_front());
          continue;
        end
        if (value !== message.records[message.position])
          fail($sformatf("message %0d record %0d: got %h, expected %h", message.tag, message.position, value,
                         message.records[message.position]));
        message.position++;
        if (message.position == message.records.size())
          void'(expected.pop_front());
        return;
      end
      if (message.position < message.records.size() && value === message.records[message.position]) begin
        if (message.position == 0) begin
          forced_messages++;
          if (!setting_allow_forced)
            fail($sformatf("dropped message %0d sent a record", message.tag));
        end
        message.position++;
        return;
      end
      if (message.position > 0) begin
        if (value !== message.error_record)
          fail($sformatf("dropped message %0d: got %h after %0d records, expected its error record", message.tag,
                         value, message.position));
        void'(expected.pop_front());
        return;
      end
      void'(expected.pop_front());
    end
  endfunction

  // One core cycle of the front, the load engine and the egress
  // Everything is sampled and driven at the falling edge, so that no value races a clock edge.
  task automatic cycle();
    bit reset_seen;
    bit pausing;
    @(negedge clk_core_root);
    cycle_count++;
    reset_seen = core_reset || core_reset_in_mac || mac_reset || mac_reset_in_core;

    // Count the back's events
    if (!core_reset) begin
      event_records += int'(back_events.records);
      event_field_errors += int'(back_events.field_error);
      event_remap_misses += int'(back_events.remap_miss);
      event_flushes += int'(back_events.fifo_flush);
    end

    // Drive the word chosen in the previous cycle
    if (next_issue) begin
      word.valid <= 1'b1;
      word.tag <= 8'(next_tag);
      word.first <= next_first;
      word.last <= next_item.last;
      word.emit <= next_item.emit;
      word.venue <= 3'(next_venue);
      word.record_type <= 8'(next_type);
      word.length <= 16'(next_length);
      word.view_offset <= next_item.view_offset;
      view <= next_item.view;
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        instruction[slot] <= next_item.instruction[slot];
    end
    else begin
      word <= '0;
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        instruction[slot] <= $urandom;
    end

    // Track records in flight as the sequencer does
    in_flight = in_flight + int'(next_issue && next_item.emit) - int'(record_retired);
    if (in_flight < 0)
      fail("more records retired than issued");
    next_issue = 1'b0;
    message_status <= '0;

    // Follow the back's field errors
    if (field_error_valid && current != null && field_error_tag == 8'(current.tag))
      stopped = 1'b1;

    // Drop every open message while a reset is seen, as the front does
    if (reset_seen) begin
      if (core_reset) begin
        in_flight = 0;
        tag_counter = 0;
      end
      current = null;
      expected.delete();
    end
    else begin
      // Start a message once the previous verdict is out
      if (current == null && messages_left > 0 && ($urandom % 100) >= setting_gap_percent) begin
        current = make_message(setting_long_words > 0 ? setting_long_words : 1 + $urandom % setting_max_words);
        expected.push_back(current);
        messages_left--;
        word_index = 0;
        status_sent = 1'b0;
        stopped = 1'b0;
        status_wait = current.status_delay;
        hold_cycles = 0;
      end

      if (current != null) begin
        // Send the verdict before, during or after the words
        if (word_index == current.words.size() || stopped)
          status_wait--;
        if (!status_sent && (current.status_when == 0 ||
                             (current.status_when == 1 && word_index > current.words.size() / 2) ||
                             (current.status_when == 3 && word_index >= current.words.size() / 2 &&
                              hold_cycles >= 20) ||
                             status_wait < 0)) begin
          message_status <= '{valid: 1'b1, tag: 8'(current.tag), good: current.good};
          status_sent = 1'b1;

          // End the program at a bad verdict, as the front may
          if (!current.good && (current.status_when == 3 || ($urandom % 2) == 0))
            stopped = 1'b1;
        end

        // Hold in mid-message until the verdict, as a view hold would
        hold_cycles++;
        pausing = current.status_when == 3 && !status_sent && word_index >= current.words.size() / 2;

        // Issue the next word when the FIFO has room for its record
        if (!pausing && !stopped && word_index < current.words.size() && ($urandom % 100) >= setting_gap_percent / 2) begin
          Word item;
          item = current.words[word_index];
          if (item.emit && in_flight + setting_room_margin > int'(free_half_rows)) begin
            room_holds++;
          end
          else begin
            next_item = item;
            next_issue = 1'b1;
            next_first = word_index == 0;
            next_tag = current.tag;
            next_venue = current.venue;
            next_type = current.record_type;
            next_length = current.length;
            words_issued++;
            if (item.fault)
              faults_issued++;
            word_index++;
            hold_cycles = 0;
          end
        end

        if (status_sent && (stopped || word_index == current.words.size()))
          current = null;
      end
    end

    // Serve the load engine's queue
    if (access_busy) begin
      access_wait++;
      if (table_response.done) begin
        if (!access_now.write && table_response.data !== model_entry(access_now))
          fail($sformatf("table %0d entry %0d read %h, expected %h", access_now.table_id, access_now.index,
                         table_response.data, model_entry(access_now)));
        if (access_now.write)
          update_model(access_now);
        if (access_wait > access_wait_limit)
          access_wait_limit = access_wait;
        access_busy = 1'b0;
        accesses_done++;
        table_request <= '0;
      end
    end
    else if (accesses.size() > 0 && !core_reset) begin
      access_now = accesses.pop_front();
      access_busy = 1'b1;
      access_wait = 0;
      table_request <= '{valid: 1'b1, write: access_now.write, table_id: access_now.table_id, slot: 4'd0,
                         index: access_now.index, data: access_now.data};
    end

    // Check that the egress is quiet in a core reset
    core_reset_cycles = core_reset_in_mac ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles > 2 && egress_valid)
      fail("egress_valid during a core reset");

    // Take an egress beat at the clk_mac edge that ends this cycle
    if (!core_mac_phase) begin
      bit ready;
      ready = ($urandom % 100) < setting_ready_percent;

      egress_ready <= ready;
      if (egress_valid && ready && !reset_seen) begin
        beats_seen++;
        if (egress_count == 2'd1) begin
          if (egress_data[511:256] !== '0)
            fail("single-record beat with a non-zero second record");
          take_record(egress_data[255:0]);
          records_seen++;
        end
        else if (egress_count == 2'd2) begin
          take_record(egress_data[255:0]);
          take_record(egress_data[511:256]);
          records_seen += 2;
        end
        else begin
          fail($sformatf("egress_count %0d", egress_count));
        end
      end
    end
  endtask

  // Run until every message has gone and the FIFO is empty
  task automatic drain(input string phase);
    int idle;
    int stalled;
    int beats_before;
    idle = 0;
    stalled = 0;
    beats_before = beats_seen;
    while (idle < 400) begin
      cycle();
      if (messages_left == 0 && current == null && in_flight == 0 && !egress_valid && !access_busy &&
          accesses.size() == 0)
        idle++;
      else
        idle = 0;

      // Stop on a hang, which a full FIFO that is never force committed would cause
      stalled = beats_seen == beats_before && idle == 0 ? stalled + 1 : 0;
      beats_before = beats_seen;
      if (cycle_count > 2000000 || stalled > 20000) begin
        fail($sformatf("%s did not drain", phase));
        $display("FAIL back_tb (%0d errors)", errors);
        $finish;
      end
    end
    while (expected.size() > 0) begin
      Message message;
      message = expected.pop_front();
      if (message.good && message.fault_word < 0 && message.position < message.records.size())
        fail($sformatf("%s: message %0d sent %0d of %0d records", phase, message.tag, message.position,
                       message.records.size()));
      if (!(message.good && message.fault_word < 0) && message.position > 0)
        fail($sformatf("%s: dropped message %0d sent records but no error record", phase, message.tag));
    end
    if (int'(free_half_rows) != CAPACITY)
      fail($sformatf("%s: free_half_rows %0d after draining", phase, free_half_rows));
  endtask

  task automatic run_messages(input string phase, input int count);
    int start_records;
    int start_events;
    int start_faults;
    int start_field_errors;
    start_records = records_seen;
    start_events = event_records;
    start_faults = faults_issued;
    start_field_errors = event_field_errors;
    $display("back_tb: %s, %0d messages", phase, count);
    messages_left = count;
    drain(phase);
    if (event_records - start_events != records_seen - start_records)
      fail($sformatf("%s: %0d records counted, %0d seen", phase, event_records - start_events,
                     records_seen - start_records));
    if (event_field_errors - start_field_errors != faults_issued - start_faults)
      fail($sformatf("%s: %0d field errors counted, %0d issued", phase, event_field_errors - start_field_errors,
                     faults_issued - start_faults));
    $display("back_tb: %s done, %0d records, %0d beats so far, %0d room holds", phase,
             records_seen - start_records, beats_seen, room_holds);
  endtask

  // Initialization sequence of the specification
  task automatic initialize();
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (3) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (8) cycle();
  endtask

  // Load the tables through the table port
  task automatic load_tables();
    access_t access;
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 128; index++) begin
        access.write = 1'b1;
        access.table_id = slot == 0 ? TABLE_CONSTANT0 : TABLE_CONSTANT1;
        access.index = 8'(index);
        access.data = {64'd0, ($urandom % 4 == 0) ? 64'd10 ** ($urandom % 10) : {$urandom, $urandom}};
        accesses.push_back(access);
      end
    end
    for (int venue = 0; venue < 8; venue++) begin
      for (int count = 0; count < 24; count++) begin
        logic [63:0]  value;
        int           width;
        logic [7:0]   index;
        int           way;
        width = 1 + $urandom % 8;
        value = {$urandom, $urandom};
        if (width < 8)
          value = value & ((64'd1 << (8 * width)) - 64'd1);
        index = fold(value, venue);
        way = $urandom % 2;
        access.write = 1'b1;
        access.table_id = way == 0 ? TABLE_REMAP0 : TABLE_REMAP1;
        access.index = index;
        access.data = {28'd0, 1'b1, 3'(venue), value, $urandom};
        accesses.push_back(access);

        // Put some keys in both ways, so that way 0 must win
        if (count % 4 == 0) begin
          access.table_id = way == 0 ? TABLE_REMAP1 : TABLE_REMAP0;
          access.data[31:0] = $urandom;
          accesses.push_back(access);
        end
        remap_keys[venue].push_back(value);
        remap_key_widths[venue].push_back(width);
      end
    end
    while (accesses.size() > 0 || access_busy)
      cycle();
  endtask

  // Read back a sample of every table
  task automatic read_tables(input int count);
    access_t access;
    for (int number = 0; number < count; number++) begin
      access.write = 1'b0;
      access.table_id = 4'(4 + $urandom % 4);
      access.index = 8'($urandom);
      if (access.table_id < 4'd6)
        access.index[7] = 1'b0;
      access.data = '0;
      accesses.push_back(access);
    end
  endtask

  // Assert a domain reset for a number of core cycles
  task automatic pulse_reset(input bit core, input int cycles);
    if (core)
      rst_core_n = 1'b0;
    else
      rst_mac_n = 1'b0;
    repeat (cycles) cycle();
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    while (core_reset || core_reset_in_mac || mac_reset || mac_reset_in_core)
      cycle();
  endtask

  // Check the sequencer rule on every cycle
  always @(negedge clk_core_root) begin
    if (!core_reset && in_flight > CAPACITY)
      fail($sformatf("%0d records in flight", in_flight));
  end

  initial begin
    int flushes_before;
    $display("back_tb: initialize");
    initialize();
    if (egress_valid !== 1'b0 || free_half_rows !== 8'(CAPACITY) || record_retired !== 1'b0)
      fail("outputs after reset");

    $display("back_tb: load tables");
    load_tables();
    read_tables(64);
    while (accesses.size() > 0 || access_busy)
      cycle();

    // Random short messages
    run_messages("random traffic", 1500);

    // Table reads between lookups
    read_tables(200);
    run_messages("table reads during traffic", 800);

    // New constants for venue 7 while other venues run, then traffic that uses them
    setting_venue_limit = 6;
    begin
      access_t access;
      for (int slot = 0; slot < 2; slot++) begin
        for (int scale = 1; scale < 16; scale++) begin
          access.write = 1'b1;
          access.table_id = slot == 0 ? TABLE_CONSTANT0 : TABLE_CONSTANT1;
          access.index = {1'b0, 3'd7, 4'(scale)};
          access.data = {64'd0, $urandom, $urandom};
          accesses.push_back(access);
        end
      end
    end
    run_messages("constant writes during traffic", 300);
    setting_venue_limit = 7;
    run_messages("traffic on new constants", 300);

    // One-word messages back to back with the egress always ready
    setting_one_word = 1'b1;
    setting_status_early = 1'b1;
    setting_gap_percent = 0;
    setting_ready_percent = 100;
    setting_bad_percent = 0;
    setting_fault_percent = 0;
    setting_max_words = 1;
    begin
      int start_cycle;
      int start_words;
      int start_holds;
      int start_beats;
      int start_misses;
      int start_miss_events;
      start_misses = expected_misses;
      start_miss_events = event_remap_misses;
      start_beats = beats_seen;
      start_cycle = cycle_count;
      start_words = words_issued;
      start_holds = room_holds;
      run_messages("line rate", 3000);
      $display("back_tb: line rate: %0d words in %0d cycles, %0d beats", words_issued - start_words,
               cycle_count - start_cycle, beats_seen - start_beats);
      if (room_holds != start_holds)
        fail("the FIFO held back words at line rate");
      if (cycle_count - start_cycle > 3000 + 500)
        fail("words were not issued one a cycle");
      if (beats_seen - start_beats > 1500 + 50)
        fail("records did not pair into beats at line rate");
      if (event_remap_misses - start_miss_events != expected_misses - start_misses)
        fail($sformatf("line rate: %0d remap misses counted, %0d expected", event_remap_misses - start_miss_events,
                       expected_misses - start_misses));
    end
    setting_status_early = 1'b0;

    // Stalled egress: the FIFO fills, the front holds, nothing is forced
    setting_one_word = 1'b0;
    setting_gap_percent = 10;
    setting_ready_percent = 0;
    setting_max_words = 3;
    setting_bad_percent = 10;
    setting_fault_percent = 5;
    messages_left = 200;
    repeat (3000) cycle();
    if (free_half_rows !== 8'd0)
      fail($sformatf("free_half_rows %0d with the egress stalled", free_half_rows));
    setting_ready_percent = 70;
    drain("stalled egress");

    // Long messages that need the force commit
    setting_allow_forced = 1'b1;
    setting_long_words = 300;
    setting_gap_percent = 5;
    setting_emit_percent = 100;
    setting_bad_percent = 0;
    setting_fault_percent = 0;
    run_messages("long good messages", 3);
    setting_bad_percent = 100;
    run_messages("long truncated messages", 3);
    setting_bad_percent = 0;
    setting_fault_percent = 100;
    run_messages("long messages with a field error", 3);
    if (forced_messages == 0)
      fail("no message was force committed");
    $display("back_tb: %0d dropped messages were partly committed", forced_messages);

    // Long messages behind the microsequencer's room margin
    // The microsequencer holds a word while its in-flight count plus five exceeds free_half_rows, so
    // the FIFO never reports 0 free and must force the commit before that.
    setting_room_margin = 5;
    setting_fault_percent = 0;
    setting_bad_percent = 0;
    run_messages("long good messages, room margin 5", 2);
    setting_bad_percent = 100;
    begin
      int forced_before;
      forced_before = forced_messages;
      run_messages("long truncated messages, room margin 5", 2);
      if (forced_messages == forced_before)
        fail("no message was force committed with a room margin of 5");
    end
    setting_bad_percent = 0;
    setting_room_margin = 1;

    // A forced message dropped behind a stalled egress
    // Two rows wait in the egress stages, so the next message fills every other row. Its records reach an
    // odd count, the force commit and a close follow, and the drop then writes the error record and closes
    // its half row. This takes every half row of the reserve.
    setting_ready_percent = 0;
    setting_gap_percent = 0;
    setting_long_words = 4;
    setting_last_emit_percent = 100;
    setting_fault_percent = 0;
    setting_bad_percent = 0;
    messages_left = 1;
    while (messages_left > 0 || current != null)
      cycle();
    repeat (40) cycle();
    setting_long_words = CAPACITY + 1;
    setting_last_emit_percent = 0;
    setting_bad_percent = 100;
    setting_status_delay = 60;
    begin
      int forced_before;
      forced_before = forced_messages;
      messages_left = 1;
      repeat (2 * CAPACITY + 200) cycle();
      setting_ready_percent = 100;
      drain("forced message dropped at full");
      if (forced_messages != forced_before + 1)
        fail("the message at full was not force committed");
    end
    setting_status_delay = -1;

    // Verdicts that arrive while a program waits in mid-message
    // A bad verdict ends the program there, so the message has no last word and its records are
    // dropped at the write stage without one. The egress first stalls, so one message is force committed.
    setting_pause_verdict = 1'b1;
    setting_long_words = 0;
    setting_max_words = 6;
    setting_last_emit_percent = 85;
    setting_emit_percent = 80;
    setting_bad_percent = 50;
    setting_gap_percent = 0;
    setting_ready_percent = 70;
    run_messages("verdicts in mid-message", 100);
    setting_ready_percent = 0;
    setting_long_words = 2 * CAPACITY;
    setting_emit_percent = 100;
    setting_bad_percent = 100;
    begin
      int forced_before;
      forced_before = forced_messages;
      messages_left = 1;
      repeat (4 * CAPACITY) cycle();
      setting_ready_percent = 100;
      drain("verdict in mid-message at full");
      if (forced_messages != forced_before + 1)
        fail("the message held at full was not force committed");
    end
    setting_pause_verdict = 1'b0;
    setting_max_words = 3;
    setting_last_emit_percent = 85;
    setting_ready_percent = 70;
    setting_long_words = 0;
    setting_emit_percent = 60;
    setting_allow_forced = 1'b0;
    setting_fault_percent = 10;
    setting_bad_percent = 10;

    // Mac reset in mid-traffic, then a word in the first cycle after it
    $display("back_tb: mac reset in traffic");
    flushes_before = event_flushes;
    setting_ready_percent = 60;
    messages_left = 400;
    repeat (300) cycle();
    setting_gap_percent = 0;
    pulse_reset(1'b0, 20);
    drain("after mac reset");
    if (event_flushes != flushes_before + 1)
      fail($sformatf("%0d flushes counted for one mac reset", event_flushes - flushes_before));
    setting_gap_percent = 20;

    // Core reset in mid-traffic, then a word in the first cycle after it
    $display("back_tb: core reset in traffic");
    messages_left = 400;
    repeat (300) cycle();
    setting_gap_percent = 0;
    pulse_reset(1'b1, 20);
    drain("after core reset");
    setting_gap_percent = 20;
    run_messages("traffic after resets", 500);

    $display("back_tb: %0d words, %0d records, %0d faults, %0d field error events, %0d remap misses counted",
             words_issued, records_seen, faults_issued, event_field_errors, event_remap_misses);
    $display("back_tb: %0d table accesses, longest wait %0d cycles", accesses_done, access_wait_limit);
    if (errors == 0)
      $display("PASS back_tb");
    else
      $display("FAIL back_tb (%0d errors)", errors);
    $finish;
  end

endmodule
