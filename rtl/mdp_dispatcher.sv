// Template dispatcher

module mdp_dispatcher
  import mdp_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            fifo_flush,
  input  logic            scan_shift,

  input  logic            lookup_valid,
  input  logic [7:0]      lookup_index,
  input  logic [7:0]      lookup_template,
  input  logic [2:0]      lookup_venue,
  input  logic [15:0]     lookup_length,
  input  logic [17:0]     lookup_body,
  input  logic [17:0]     lookup_need_end,
  input  logic [15:0]     lookup_birth_cycle,
  input  logic [15:0]     lookup_birth_epoch,
  output logic            lookup_ready,
  input  logic            verdict_valid,
  input  logic            verdict_good,

  output logic            head_valid,
  output logic            head_bad,
  output logic [7:0]      head_tag,
  output logic [7:0]      head_start,
  output logic [7:0]      head_type,
  output logic [2:0]      head_venue,
  output logic [15:0]     head_length,
  output logic [17:0]     head_body,
  output logic [16:0]     head_remaining,
  output logic [7:0]      head_repeat,
  output logic [15:0]     head_birth_cycle,
  output logic [15:0]     head_birth_epoch,
  input  logic            head_pop,
  output logic            list0_valid,
  output logic [17:0]     list0_body,
  output logic [17:0]     list0_need_end,
  output logic            list1_valid,
  output logic [17:0]     list1_body,
  output logic [17:0]     list1_need_end,

  output message_status_t message_status,

  input  table_request_t  table_request,
  output table_response_t table_response,

  output front_events_t   events
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [7:0]  tag;
    logic [7:0]  start;
    logic [7:0]  record_type;
    logic [2:0]  venue;
    logic [15:0] length;
    logic [17:0] body;
    logic [17:0] need_end;
    logic [7:0]  threshold;
    logic [7:0]  repeat_count;
    logic [15:0] birth_cycle;
    logic [15:0] birth_epoch;
  } entry_t;

  // Compare stage: the message whose directory entries are on the read data
  logic        stage_valid_q;
  logic [7:0]  stage_template_q;
  logic [2:0]  stage_venue_q;
  logic [15:0] stage_length_q;
  logic [17:0] stage_body_q;
  logic [17:0] stage_need_end_q;
  logic [15:0] stage_birth_cycle_q;
  logic [15:0] stage_birth_epoch_q;

  entry_t          queue_q [DEPTH];
  logic            bad_q [DEPTH];
  logic [7:0]      tag_of [DEPTH];
  entry_t          new_entry;
  entry_t          head_entry;
  entry_t          second_entry;
  logic [1:0]      read_q;
  logic [1:0]      write_slot;
  logic [2:0]      count_q;
  logic [7:0]      tag_q;
  logic            awaiting_valid_q;
  logic            awaiting_hit_q;
  logic [7:0]      awaiting_tag_q;
  message_status_t status_q;

  logic [63:0] way_data [2];
  logic        way_hit [2];
  logic [63:0] hit_data;
  logic        hit;
  logic        miss;
  logic        pop;
  logic        target_hit;
  logic [7:0]  target_tag;
  logic        stage_bad;
  logic        mark_bad;

  logic        host_directory;
  logic        host_select;
  logic        host_busy_q;
  logic        host_way_q;
  logic [7:0]  directory_address;

  // Directory ways
  // A table access takes a cycle in which the tracker looks nothing up.
  assign host_directory = table_request.valid && !host_busy_q
                          && (table_request.table_id == TABLE_DIRECTORY0
                              || table_request.table_id == TABLE_DIRECTORY1);
  assign host_select = host_directory && !lookup_valid;
  assign directory_address = lookup_valid ? lookup_index : table_request.index;

  mdp_ram_256x64 u_dir_way0 (
    .clk        (clk),
    .scan_shift (scan_shift),
    .enable     (lookup_valid || (host_select && !table_request.table_id[0])),
    .write      (host_select && table_request.write),
    .address    (directory_address),
    .write_data (table_request.data[63:0]),
    .read_data  (way_data[0])
  );

  mdp_ram_256x64 u_dir_way1 (
    .clk        (clk),
    .scan_shift (scan_shift),
    .enable     (lookup_valid || (host_select && table_request.table_id[0])),
    .write      (host_select && table_request.write),
    .address    (directory_address),
    .write_data (table_request.data[63:0]),
    .read_data  (way_data[1])
  );

  // Tag compare, way 0 first
  always_comb begin
    for (int w = 0; w < 2; w++)
      way_hit[w] = way_data[w][0] && way_data[w][3:1] == stage_venue_q
                   && way_data[w][11:4] == stage_template_q;
  end

  assign hit = stage_valid_q && (way_hit[0] || way_hit[1]);
  assign miss = stage_valid_q && !hit;
  assign hit_data = way_hit[0] ? way_data[0] : way_data[1];

  // Verdict of the oldest message still waiting for one
  assign target_hit = awaiting_valid_q ? awaiting_hit_q : hit;
  assign target_tag = awaiting_valid_q ? awaiting_tag_q : tag_q;
  assign stage_bad = verdict_valid && !verdict_good && !awaiting_valid_q;
  assign mark_bad = verdict_valid && !verdict_good && awaiting_valid_q && awaiting_hit_q;

  assign new_entry.tag = tag_q;
  assign new_entry.start = hit_data[19:12];
  assign new_entry.record_type = hit_data[27:20];
  assign new_entry.venue = stage_venue_q;
  assign new_entry.length = stage_length_q;
  assign new_entry.body = stage_body_q;
  assign new_entry.need_end = stage_need_end_q;
  assign new_entry.threshold = hit_data[35:28];
  assign new_entry.repeat_count = hit_data[43:36];
  assign new_entry.birth_cycle = stage_birth_cycle_q;
  assign new_entry.birth_epoch = stage_birth_epoch_q;

  // Dispatch queue
  // A ring of entries: a hit writes at the read pointer plus the count, whatever the sequencer
  // pops in the same cycle, so the late pop moves only the pointer and the count.
  assign pop = head_pop && count_q != 3'd0;
  assign write_slot = read_q + count_q[1:0];

  always_ff @(posedge clk) begin
    if (hit) begin
      queue_q[write_slot] <= new_entry;
      tag_of[write_slot] <= tag_q;
    end
  end

  // Bad verdicts arrive after the entry is written, so the flag has its own register, and the
  // tags a second copy to compare with
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (hit && write_slot == 2'(i))
        bad_q[i] <= stage_bad;
      else if (mark_bad && tag_of[i] == awaiting_tag_q)
        bad_q[i] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || fifo_flush) begin
      read_q <= 2'd0;
      count_q <= 3'd0;
    end
    else begin
      read_q <= read_q + {1'b0, pop};
      count_q <= count_q + {2'd0, hit} - {2'd0, pop};
    end
  end

  // Room for this lookup and the one in the compare stage
  assign lookup_ready = count_q + {2'd0, stage_valid_q} < 3'(DEPTH);

  // Compare stage registers
  always_ff @(posedge clk) begin
    if (core_reset || fifo_flush)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= lookup_valid;
    if (lookup_valid) begin
      stage_template_q <= lookup_template;
      stage_venue_q <= lookup_venue;
      stage_length_q <= lookup_length;
      stage_body_q <= lookup_body;
      stage_need_end_q <= lookup_need_end;
      stage_birth_cycle_q <= lookup_birth_cycle;
      stage_birth_epoch_q <= lookup_birth_epoch;
    end
  end

  // Tags and verdict pairing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_q <= 8'd0;
      awaiting_valid_q <= 1'b0;
      status_q <= '0;
    end
    else if (fifo_flush) begin
      awaiting_valid_q <= 1'b0;
      status_q <= '0;
    end
    else begin
      if (hit)
        tag_q <= tag_q + 8'd1;
      if (verdict_valid && awaiting_valid_q) begin
        awaiting_valid_q <= stage_valid_q;
        awaiting_hit_q <= hit;
        awaiting_tag_q <= tag_q;
      end
      else if (!verdict_valid && stage_valid_q) begin
        awaiting_valid_q <= 1'b1;
        awaiting_hit_q <= hit;
        awaiting_tag_q <= tag_q;
      end
      status_q.valid <= verdict_valid && target_hit;
      status_q.tag <= target_tag;
      status_q.good <= verdict_good;
    end
  end

  assign message_status = status_q;

  // Queue views for the sequencer and the aligner
  assign head_entry = queue_q[read_q];
  assign second_entry = queue_q[read_q + 2'd1];
  assign head_valid = count_q != 3'd0;
  assign head_bad = bad_q[read_q];
  assign head_tag = head_entry.tag;
  assign head_start = head_entry.start;
  assign head_type = head_entry.record_type;
  assign head_venue = head_entry.venue;
  assign head_length = head_entry.length;
  assign head_body = head_entry.body;
  assign head_remaining = {1'b0, head_entry.length} - {9'd0, head_entry.threshold};
  assign head_repeat = head_entry.repeat_count;
  assign head_birth_cycle = head_entry.birth_cycle;
  assign head_birth_epoch = head_entry.birth_epoch;

  always_comb begin
    if (count_q != 3'd0) begin
      list0_valid = 1'b1;
      list0_body = head_entry.body;
      list0_need_end = head_entry.need_end;
    end
    else begin
      list0_valid = stage_valid_q;
      list0_body = stage_body_q;
      list0_need_end = stage_need_end_q;
    end
    if (count_q >= 3'd2) begin
      list1_valid = 1'b1;
      list1_body = second_entry.body;
      list1_need_end = second_entry.need_end;
    end
    else begin
      list1_valid = count_q == 3'd1 && stage_valid_q;
      list1_body = stage_body_q;
      list1_need_end = stage_need_end_q;
    end
  end

  // Table answers one cycle after the access
  // The answer is not cleared by a core reset, because an access can still be taken in its first cycle.
  always_ff @(posedge clk) begin
    host_busy_q <= host_select;
    if (host_select)
      host_way_q <= table_request.table_id[0];
  end

  always_comb begin
    table_response = '0;
    table_response.done = host_busy_q;
    if (host_busy_q && !table_request.write)
      table_response.data = {64'd0, way_data[host_way_q]};
  end

  // Counter events
  always_comb begin
    events = '0;
    events.message = hit;
    events.directory_miss = miss;
  end

endmodule
