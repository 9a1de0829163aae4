// Microsequencer

module mdp_sequencer
  import mdp_pkg::*;
#(
  parameter int SLOT_COUNT = 8
)
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            fifo_flush,
  input  logic            scan_shift,

  input  logic            head_valid,
  input  logic            head_bad,
  input  logic [7:0]      head_tag,
  input  logic [7:0]      head_start,
  input  logic [7:0]      head_type,
  input  logic [2:0]      head_venue,
  input  logic [15:0]     head_length,
  input  logic [17:0]     head_body,
  input  logic [16:0]     head_remaining,
  input  logic [7:0]      head_repeat,
  input  logic [15:0]     head_birth_cycle,
  input  logic [15:0]     head_birth_epoch,
  output logic            head_pop,
  input  logic            list0_valid,
  input  logic [17:0]     list0_need_end,
  input  logic            list1_valid,
  input  logic [17:0]     list1_need_end,
  input  logic [17:0]     written_end,

  output logic [17:0]     cont_view_pos,
  output logic            view_to_cont,
  output logic            view_second,
  output logic            view_load,
  output logic            run_active,
  output logic [17:0]     run_need,

  output word_context_t   word,
  output logic [31:0]     slot_instruction [SLOT_COUNT],
  input  logic            field_error_valid,
  input  logic [7:0]      field_error_tag,
  input  message_status_t message_status,
  input  logic [7:0]      free_half_rows,
  input  logic            record_retired,

  input  table_request_t  table_request,
  output table_response_t table_response,

  input  logic [15:0]     cycle_count,
  input  logic [15:0]     epoch_count,
  output logic            exempt_event
);

  // Egress room margin in half rows
  // Two issued words whose emit bit is not yet counted, one for free_half_rows lagging
  // record_retired by a cycle, and one for a half row that the back closes in the meantime.
  localparam logic [8:0] ROOM_MARGIN = 9'd5;

  logic [31:0]   program_word;
  logic [1:0]    kind;
  logic [7:0]    next_field;
  logic          emit_bit;
  logic          count_bit;
  logic [6:0]    advance;

  // Pipeline state
  logic          issued_q;
  logic          pending_q;
  logic [7:0]    pending_address_q;
  logic          kill_q;
  logic          c0_q;
  logic          c1_q;
  logic [16:0]   remaining_q;
  logic [7:0]    repeat_q;
  logic          start_ready_q;
  logic          cont_ready_q;
  logic          start_match_q;
  logic          cont_match_q;
  logic          room_ok_q;
  logic [7:0]    in_flight_q;
  word_context_t word_q;

  // Running program
  logic [7:0]    tag_q;
  logic [2:0]    venue_q;
  logic [7:0]    type_q;
  logic [15:0]   length_q;
  logic [17:0]   body_q;
  logic [15:0]   birth_cycle_q;
  logic [15:0]   birth_epoch_q;
  logic [15:0]   cand_view_q;
  logic [17:0]   cand_position_q;
  logic          cand_same_q;
  logic [6:0]    advance_a_q;
  logic [6:0]    advance_b_q;
  logic [17:0]   run_need_q;

  logic          word_ends;
  logic [7:0]    branch_target;
  logic          pending_live;
  logic          continue_cand;
  logic [7:0]    cont_address;
  logic          hold_cont;
  logic          hold_start;
  logic          start_cand;
  logic          cont_now;
  logic          skip_now;
  logic          start_now;
  logic          issue;
  logic          idle_busy;
  logic          host_program;
  logic          host_slot;
  logic          host_select;
  logic          host_busy_q;
  logic          host_program_q;
  logic [3:0]    host_slot_q;
  logic [7:0]    memory_address;
  logic [16:0]   remaining_next;
  logic [7:0]    repeat_next;
  logic [16:0]   view_a;
  logic [16:0]   view_b;
  logic [17:0]   window_ahead;
  logic          ready_a;
  logic          ready_b;
  logic [15:0]   clamped_view;
  logic          kill_running;
  logic          kill_head;
  logic          predict_cont;
  logic          predict_cont_issue;
  logic          predict_start_issue;
  logic          predict_pop;

  function automatic logic view_fits(input logic [16:0] view, input logic [15:0] length,
                                     input logic [17:0] ahead);
    logic [17:0] view_end;
    view_end = {1'b0, view} + 18'd64;
    return view >= {1'b0, length} || view_end <= ahead || {2'd0, length} <= ahead;
  endfunction

  function automatic logic position_before(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return difference[17];
  endfunction

  function automatic logic kill_match(input logic [7:0] tag, input logic error_valid,
                                      input logic [7:0] error_tag, input message_status_t status);
    return (error_valid && error_tag == tag) || (status.valid && !status.good && status.tag == tag);
  endfunction

  // Word in its data cycle
  assign kind = program_word[9:8];
  assign next_field = program_word[7:0];
  assign emit_bit = program_word[10];
  assign count_bit = program_word[11];
  assign advance = program_word[18:12];

  // Multiway branch
  // Conditions c0 and c1 are registered, so the loop is the macro's read data, this select and
  // the address pins of every VLIW memory.
  assign word_ends = kill_q || kind == KIND_END || (kind == KIND_LOOP && !c0_q);
  assign branch_target = kind == KIND_MULTIWAY ? {next_field[7:2], c1_q, c0_q} : next_field;
  assign pending_live = pending_q && !kill_q;
  assign continue_cand = issued_q ? !word_ends : pending_live;
  assign cont_address = issued_q ? branch_target : pending_address_q;

  // Holds and issue
  assign hold_cont = !cont_ready_q || !(cand_same_q || cont_match_q) || !room_ok_q;
  assign hold_start = !start_ready_q || !start_match_q || !room_ok_q;
  assign start_cand = !continue_cand && head_valid && !fifo_flush;
  assign cont_now = continue_cand && !hold_cont && !fifo_flush;
  assign skip_now = start_cand && head_bad;
  assign start_now = start_cand && !head_bad && !hold_start;
  assign issue = cont_now || start_now;
  assign head_pop = skip_now || start_now;

  // Table access when idle or holding
  // The decision uses registers only, so it stays out of the branch loop. A word held in a cycle
  // with an access is read again when it issues.
  assign host_program = table_request.valid && table_request.table_id == TABLE_PROGRAM;
  assign host_slot = table_request.valid && table_request.table_id == TABLE_SLOT;
  assign idle_busy = !fifo_flush && (pending_live ? !hold_cont : (head_valid && (head_bad || !hold_start)));
  assign host_select = (host_program || host_slot) && !host_busy_q && !issued_q && !idle_busy;

  assign memory_address = host_select ? table_request.index
                          : (continue_cand ? cont_address : head_start);

  // VLIW memories
  mdp_ram_256x32 u_vliw_seq (
    .clk        (clk),
    .scan_shift (scan_shift),
    .enable     (host_select ? host_program : issue),
    .write      (host_select && table_request.write),
    .address    (memory_address),
    .write_data (table_request.data[31:0]),
    .read_data  (program_word)
  );

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot_memory
    mdp_ram_256x32 u_vliw_slot (
      .clk        (clk),
      .scan_shift (scan_shift),
      .enable     (host_select ? (host_slot && table_request.slot == 4'(s)) : issue),
      .write      (host_select && table_request.write),
      .address    (memory_address),
      .write_data (table_request.data[31:0]),
      .read_data  (slot_instruction[s])
    );
  end

  // Issue state
  always_ff @(posedge clk) begin
    if (core_reset || fifo_flush) begin
      issued_q <= 1'b0;
      pending_q <= 1'b0;
      kill_q <= 1'b0;
    end
    else begin
      issued_q <= issue;
      pending_q <= continue_cand && !cont_now;
      if (start_now)
        kill_q <= kill_head;
      else
        kill_q <= kill_q || kill_running;
    end
    if (continue_cand)
      pending_address_q <= cont_address;
  end

  assign kill_running = kill_match(tag_q, field_error_valid, field_error_tag, message_status);
  assign kill_head = kill_match(head_tag, field_error_valid, field_error_tag, message_status);

  // Conditions for the next word
  assign remaining_next = remaining_q[16] ? remaining_q : remaining_q - {10'd0, advance};
  assign repeat_next = (count_bit && repeat_q != 8'd0) ? repeat_q - 8'd1 : repeat_q;

  always_ff @(posedge clk) begin
    if (start_now) begin
      remaining_q <= head_remaining;
      c0_q <= !head_remaining[16];
      repeat_q <= head_repeat;
      c1_q <= head_repeat == 8'd0;
    end
    else if (issued_q && !word_ends) begin
      remaining_q <= remaining_next;
      c0_q <= !remaining_next[16];
      repeat_q <= repeat_next;
      c1_q <= repeat_next == 8'd0;
    end
  end

  // Delayed view advance
  // Word n views body byte V_n + i with V_n = A_(n-2). Advance a holds the advance of word n-1
  // and advance b that of word n-2, where n is the next word to issue.
  always_ff @(posedge clk) begin
    if (start_now) begin
      tag_q <= head_tag;
      venue_q <= head_venue;
      type_q <= head_type;
      length_q <= head_length;
      body_q <= head_body;
      birth_cycle_q <= head_birth_cycle;
      birth_epoch_q <= head_birth_epoch;
      cand_view_q <= 16'd0;
      cand_position_q <= head_body;
      cand_same_q <= 1'b1;
      advance_b_q <= 7'd0;
    end
    else if (cont_now) begin
      cand_view_q <= ({1'b0, cand_view_q} + {10'd0, advance_b_q} > 17'h0ffff) ? 16'hffff
                     : cand_view_q + {9'd0, advance_b_q};
      cand_position_q <= cand_position_q + {11'd0, advance_b_q};
      cand_same_q <= advance_b_q == 7'd0;
      advance_b_q <= issued_q ? advance : advance_a_q;
    end
    else if (issued_q)
      advance_a_q <= advance;
  end

  // Oldest byte that the running program can still read
  assign clamped_view = cand_view_q < length_q ? cand_view_q : length_q;

  always_ff @(posedge clk) begin
    if (start_now)
      run_need_q <= head_body;
    else
      run_need_q <= body_q + {2'd0, clamped_view};
  end

  // View readiness for the next cycle
  // The shifters read the window in this cycle, so the flags use the window as it is now.
  assign window_ahead = written_end - body_q;
  assign view_a = {1'b0, cand_view_q};
  assign view_b = view_a + {10'd0, advance_b_q};
  assign ready_a = cand_same_q || view_fits(view_a, length_q, window_ahead);
  assign ready_b = advance_b_q == 7'd0 || view_fits(view_b, length_q, window_ahead);

  always_ff @(posedge clk) begin
    if (core_reset || fifo_flush) begin
      start_ready_q <= 1'b0;
      cont_ready_q <= 1'b0;
      start_match_q <= 1'b0;
      cont_match_q <= 1'b0;
      room_ok_q <= 1'b0;
      in_flight_q <= 8'd0;
    end
    else begin
      if (head_pop)
        start_ready_q <= list1_valid && !position_before(written_end, list1_need_end);
      else
        start_ready_q <= list0_valid && !position_before(written_end, list0_need_end);
      start_match_q <= !view_to_cont && predict_pop == head_pop;
      cont_match_q <= view_to_cont && predict_cont_issue == cont_now;
      if (start_now)
        cont_ready_q <= 1'b1;
      else
        cont_ready_q <= cont_now ? ready_b : ready_a;
      room_ok_q <= {1'b0, in_flight_q} + ROOM_MARGIN <= {1'b0, free_half_rows};
      in_flight_q <= in_flight_q + {7'd0, issued_q && emit_bit} - {7'd0, record_retired};
    end
  end

  // Shifter target for the next cycle
  // The target must be known early, since it fans out to the whole shifter, but the branch that
  // decides the next word comes late. So the target follows a prediction from registers: a
  // program's first word ends, as a one-word program does, and later words continue. A word whose
  // view does not move keeps the view copies and needs no shifter, so the shifter then builds the
  // head's first view. A word that finds its view unprepared holds for a cycle; with one-word
  // programs the prediction always holds.
  assign predict_cont = issued_q ? !word_q.first : pending_live;
  assign predict_cont_issue = predict_cont && cont_ready_q && (cand_same_q || cont_match_q) && room_ok_q;
  assign predict_start_issue = !predict_cont && head_valid && !head_bad && start_ready_q && start_match_q
                               && room_ok_q;
  assign predict_pop = predict_start_issue || (!predict_cont && head_valid && head_bad);
  assign view_to_cont = predict_cont && (predict_cont_issue ? advance_b_q != 7'd0 : !cand_same_q);
  assign view_second = predict_pop;
  assign cont_view_pos = predict_cont_issue ? cand_position_q + {11'd0, advance_b_q} : cand_position_q;
  assign view_load = start_now || (cont_now && !cand_same_q);
  assign run_active = issued_q || pending_q;
  assign run_need = run_need_q;

  // Word context
  always_ff @(posedge clk) begin
    if (core_reset || fifo_flush)
      word_q.valid <= 1'b0;
    else
      word_q.valid <= issue;
    if (issue) begin
      word_q.emit <= 1'b0;
      word_q.last <= 1'b0;
      word_q.tag <= start_now ? head_tag : tag_q;
      word_q.first <= start_now;
      word_q.venue <= start_now ? head_venue : venue_q;
      word_q.record_type <= start_now ? head_type : type_q;
      word_q.length <= start_now ? head_length : length_q;
      word_q.view_offset <= start_now ? 16'd0 : cand_view_q;
    end
  end

  always_comb begin
    word = word_q;
    word.emit = word_q.valid && emit_bit;
    word.last = word_q.valid && (kind == KIND_END || (kind == KIND_LOOP && !c0_q));
  end

  // Table answers one cycle after the access
  // The answer is not cleared by a core reset, because an access can still be taken in its first cycle.
  always_ff @(posedge clk) begin
    host_busy_q <= host_select;
    if (host_select) begin
      host_program_q <= host_program;
      host_slot_q <= table_request.slot;
    end
  end

  always_comb begin
    table_response = '0;
    table_response.done = host_busy_q;
    if (host_busy_q && !table_request.write) begin
      if (host_program_q)
        table_response.data[31:0] = program_word;
      else
        for (int s = 0; s < SLOT_COUNT; s++)
          if (host_slot_q == 4'(s))
            table_response.data[31:0] = slot_instruction[s];
    end
  end

  // Exempt events for the first-field check
  assign exempt_event = cont_now || skip_now || (!room_ok_q && (continue_cand || start_cand));

  // First-field rule
  // The back registers a word's first field SLOT_STAGES cycles after its data cycle, so the data
  // cycle of a first word may lie at most 8 - SLOT_STAGES cycles after its prefix was written.
  always_ff @(posedge clk) begin
    if (!core_reset && word_q.valid && word_q.first && epoch_count == birth_epoch_q)
      assert (cycle_count - birth_cycle_q <= 16'(8 - SLOT_STAGES))
      else $error("first field of message %0d late: prefix written in cycle %0d, data cycle %0d",
                  word_q.tag, birth_cycle_q, cycle_count);
  end

endmodule
