// Record assembler

module mdp_assembler
  import mdp_pkg::*;
#(
  parameter int SLOT_COUNT = 8
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        fifo_flush,
  input  word_context_t               word,
  input  logic [SLOT_COUNT-1:0]       slot_error,
  input  logic [SLOT_COUNT-1:0]       field_valid,
  input  logic [SLOT_COUNT-1:0]       field_key,
  input  logic [SLOT_COUNT-1:0][4:0]  field_dest,
  input  logic [SLOT_COUNT-1:0][3:0]  field_length,
  input  logic [SLOT_COUNT-1:0][63:0] field,
  input  logic [1:0]                  scaled_valid,
  input  logic [1:0][4:0]             scaled_dest,
  input  logic [1:0][3:0]             scaled_length,
  input  logic [1:0][63:0]            scaled_field,
  input  logic [31:0]                 remap_global,
  input  logic                        remap_miss,
  output logic                        field_error_valid,
  output logic [7:0]                  field_error_tag,
  output logic                        record_pending,
  output logic [7:0]                  next_record_tag,
  output logic                        record_valid,
  output logic                        record_emit,
  output logic                        record_last,
  output logic                        record_error,
  output logic                        record_killed,
  output logic [7:0]                  record_tag,
  output logic [7:0]                  record_type,
  output logic [2:0]                  record_venue,
  output logic [15:0]                 record_length,
  output logic [255:0]                record
);

  // Word context, one register a cycle from the data cycle to the record
  // killed marks a word of a message that has already failed, or a word seen during a flush.
  localparam int LAST_STAGE = 7;

  logic [LAST_STAGE:1]       stage_valid;
  logic [LAST_STAGE:1]       stage_killed;
  logic [LAST_STAGE:1]       stage_error;
  logic [LAST_STAGE:1]       stage_emit;
  logic [LAST_STAGE:1]       stage_last;
  logic [LAST_STAGE:1][7:0]  stage_tag;
  logic [LAST_STAGE:1][7:0]  stage_type;
  logic [LAST_STAGE:1][2:0]  stage_venue;
  logic [LAST_STAGE:1][15:0] stage_length;

  // Find the first failing word of a message
  logic       failed_valid;
  logic [7:0] failed_tag;
  logic       same_message;
  logic       killed1;
  logic       fault;

  assign same_message = failed_valid & (stage_tag[1] == failed_tag);
  assign killed1 = stage_killed[1] | same_message | fifo_flush;
  assign fault = stage_valid[1] & ~killed1 & (|slot_error);

  always_ff @(posedge clock) begin
    if (reset || fifo_flush)
      failed_valid <= 1'b0;
    else if (fault)
      failed_valid <= 1'b1;
    else if (stage_valid[1] && !same_message)
      failed_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (fault)
      failed_tag <= stage_tag[1];
  end

  always_ff @(posedge clock) begin
    if (reset)
      field_error_valid <= 1'b0;
    else
      field_error_valid <= fault;
    field_error_tag <= stage_tag[1];
  end

  // Advance the word context
  always_ff @(posedge clock) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LAST_STAGE-1:1], word.valid};
  end

  always_ff @(posedge clock) begin
    stage_killed <= {stage_killed[LAST_STAGE-1:2] | {(LAST_STAGE - 2){fifo_flush}}, killed1, fifo_flush};
    stage_error <= {stage_error[LAST_STAGE-1:2], fault, 1'b0};
    stage_emit <= {stage_emit[LAST_STAGE-1:1], word.emit};
    stage_last <= {stage_last[LAST_STAGE-1:1], word.last};
    stage_tag <= {stage_tag[LAST_STAGE-1:1], word.tag};
    stage_type <= {stage_type[LAST_STAGE-1:1], word.record_type};
    stage_venue <= {stage_venue[LAST_STAGE-1:1], word.venue};
    stage_length <= {stage_length[LAST_STAGE-1:1], word.length};
  end

  // Report records still on their way to the FIFO
  assign record_pending = (word.valid & word.emit) |
                          (|(stage_valid[LAST_STAGE-1:1] & stage_emit[LAST_STAGE-1:1] &
                             ~stage_killed[LAST_STAGE-1:1]));

  assign next_record_tag = stage_tag[LAST_STAGE-1];

  // Leave out the key slot, the highest slot with the remap flag
  logic [SLOT_COUNT-1:0] placed;

  always_comb begin
    logic higher_key;
    higher_key = 1'b0;
    for (int slot = SLOT_COUNT - 1; slot >= 0; slot--) begin
      placed[slot] = field_valid[slot] & ~(field_key[slot] & ~higher_key);
      higher_key = higher_key | field_key[slot];
    end
  end

  // Place one field in the record body
  function automatic logic [23:0][7:0] shift_field(input logic [63:0] value, input logic [4:0] dest);
    logic [31:0][7:0] shifted;
    shifted = 256'(value) << (8 * dest);
    return shifted[23:0];
  endfunction

  function automatic logic [23:0] shift_mask(input logic [3:0] length, input logic [4:0] dest);
    logic [8:0]  run;
    logic [31:0] mask;
    run = (9'd1 << length) - 9'd1;
    mask = 32'(run) << dest;
    return mask[23:0];
  endfunction

  // Merge the unscaled slots as soon as their fields are registered
  // Slots 0 and 1 are the lowest in priority, so the merged upper slots simply cover their scaled fields
  // three cycles later, and no upper field has to wait in its own slot.
  logic [23:0][7:0] upper_body;
  logic [23:0]      upper_mask;

  always_comb begin
    upper_body = '0;
    upper_mask = '0;
    for (int slot = 2; slot < SLOT_COUNT; slot++) begin
      logic [23:0][7:0] shifted;
      logic [23:0]      mask;
      shifted = shift_field(field[slot], field_dest[slot]);
      mask = placed[slot] ? shift_mask(field_length[slot], field_dest[slot]) : 24'd0;
      for (int position = 0; position < 24; position++) begin
        if (mask[position])
          upper_body[position] = shifted[position];
      end
      upper_mask = upper_mask | mask;
    end
  end

  logic [2:0][23:0][7:0] upper_body_delay;
  logic [2:0][23:0]      upper_mask_delay;
  logic [2:0][1:0]       lower_placed_delay;

  always_ff @(posedge clock) begin
    upper_body_delay <= {upper_body_delay[1:0], upper_body};
    upper_mask_delay <= {upper_mask_delay[1:0], upper_mask};
    lower_placed_delay <= {lower_placed_delay[1:0], placed[1:0]};
  end

  // Place the scaling slots under the merged upper slots
  logic [23:0][7:0] body;

  always_comb begin
    body = '0;
    for (int slot = 0; slot < 2; slot++) begin
      logic [23:0][7:0] shifted;
      logic [23:0]      mask;
      shifted = shift_field(scaled_field[slot], scaled_dest[slot]);
      mask = (scaled_valid[slot] & lower_placed_delay[2][slot]) ?
             shift_mask(scaled_length[slot], scaled_dest[slot]) : 24'd0;
      for (int position = 0; position < 24; position++) begin
        if (mask[position])
          body[position] = shifted[position];
      end
    end
    for (int position = 0; position < 24; position++) begin
      if (upper_mask_delay[2][position])
        body[position] = upper_body_delay[2][position];
    end
  end

  // Register the record
  always_ff @(posedge clock) begin
    record[7:0] <= stage_type[LAST_STAGE-1];
    record[10:8] <= stage_venue[LAST_STAGE-1];
    record[11] <= remap_miss;
    record[15:12] <= 4'd0;
    record[31:16] <= stage_length[LAST_STAGE-1];
    record[63:32] <= remap_global;
    record[255:64] <= body;
  end

  assign record_valid = stage_valid[LAST_STAGE];
  assign record_emit = stage_emit[LAST_STAGE];
  assign record_last = stage_last[LAST_STAGE];
  assign record_error = stage_error[LAST_STAGE];
  assign record_killed = stage_killed[LAST_STAGE];
  assign record_tag = stage_tag[LAST_STAGE];
  assign record_type = stage_type[LAST_STAGE];
  assign record_venue = stage_venue[LAST_STAGE];
  assign record_length = stage_length[LAST_STAGE];

endmodule
