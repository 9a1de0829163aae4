// Instrument remap

module mdp_remap
  import mdp_pkg::*;
#(
  parameter int SLOT_COUNT = 8
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_shift,
  input  word_context_t               word,
  input  logic [SLOT_COUNT-1:0]       key_valid,
  input  logic [SLOT_COUNT-1:0][63:0] key,
  input  table_request_t              table_request,
  output table_response_t             table_response,
  output logic [31:0]                 global_id,
  output logic                        miss
);

  // Delay the word to the key stage
  logic [2:0]      emit_delay;
  logic [2:0][2:0] venue_delay;

  always_ff @(posedge clock) begin
    if (reset)
      emit_delay <= 3'd0;
    else
      emit_delay <= {emit_delay[1:0], word.valid & word.emit};
  end

  always_ff @(posedge clock) begin
    venue_delay <= {venue_delay[1:0], word.venue};
  end

  // Pick the highest remap slot
  logic [63:0] lookup_key;
  logic        any_key;
  logic        lookup;
  logic [7:0]  index;

  always_comb begin
    lookup_key = key[0];
    for (int slot = 1; slot < SLOT_COUNT; slot++) begin
      if (key_valid[slot])
        lookup_key = key[slot];
    end
  end

  assign any_key = |key_valid;
  assign lookup = emit_delay[2] & any_key;

  // Fold the key bytes into the set index
  always_comb begin
    index = {venue_delay[2], 5'd0};
    for (int position = 0; position < 8; position++) begin
      index = index ^ lookup_key[8 * position +: 8];
    end
  end

  // Table port
  // A host access takes both ways only in a cycle with no lookup, and touches the way it names.
  logic         host_way0;
  logic         host_way1;
  logic         serve;
  logic         busy;
  logic         served;
  logic         served_read;
  logic         served_way1;
  logic         done;
  logic [127:0] response_data;

  assign host_way0 = table_request.table_id == TABLE_REMAP0;
  assign host_way1 = table_request.table_id == TABLE_REMAP1;
  assign busy = served | done;
  assign serve = table_request.valid & (host_way0 | host_way1) & ~busy & ~lookup;

  logic [127:0] way0_data;
  logic [127:0] way1_data;

  mdp_ram_256x128 u_remap_way0 (
    .clk        (clock),
    .scan_shift (scan_shift),
    .enable     (lookup | (serve & host_way0)),
    .write      (serve & host_way0 & table_request.write),
    .address    (serve ? table_request.index : index),
    .write_data (table_request.data),
    .read_data  (way0_data)
  );

  mdp_ram_256x128 u_remap_way1 (
    .clk        (clock),
    .scan_shift (scan_shift),
    .enable     (lookup | (serve & host_way1)),
    .write      (serve & host_way1 & table_request.write),
    .address    (serve ? table_request.index : index),
    .write_data (table_request.data),
    .read_data  (way1_data)
  );

  // Answer a served access even through a core reset
  // The load engine still presents an access in the first cycle of a reset, and a table that has been
  // written must be answered.
  always_ff @(posedge clock) begin
    served <= serve;
    served_read <= serve & ~table_request.write;
    done <= served;
  end

  always_ff @(posedge clock) begin
    served_way1 <= host_way1;
    if (served_read)
      response_data <= served_way1 ? way1_data : way0_data;
    else
      response_data <= 128'd0;
  end

  assign table_response.done = done;
  assign table_response.data = response_data;

  // Register the key for the compare
  logic        compare;
  logic [63:0] compare_key;
  logic [2:0]  compare_venue;

  always_ff @(posedge clock) begin
    if (reset)
      compare <= 1'b0;
    else
      compare <= lookup;
  end

  always_ff @(posedge clock) begin
    compare_key <= lookup_key;
    compare_venue <= venue_delay[2];
  end

  // Compare both ways, way 0 first
  logic        hit0;
  logic        hit1;
  logic [31:0] found;

  assign hit0 = way0_data[99] & (way0_data[98:96] == compare_venue) & (way0_data[95:32] == compare_key);
  assign hit1 = way1_data[99] & (way1_data[98:96] == compare_venue) & (way1_data[95:32] == compare_key);

  always_comb begin
    if (!compare)
      found = 32'd0;
    else if (hit0)
      found = way0_data[31:0];
    else if (hit1)
      found = way1_data[31:0];
    else
      found = 32'd0;
  end

  // Delay the result to meet the scaled fields
  logic [1:0][31:0] global_delay;
  logic [1:0]       miss_delay;

  always_ff @(posedge clock) begin
    if (reset)
      miss_delay <= 2'd0;
    else
      miss_delay <= {miss_delay[0], compare & ~hit0 & ~hit1};
  end

  always_ff @(posedge clock) begin
    global_delay <= {global_delay[0], found};
  end

  assign global_id = global_delay[1];
  assign miss = miss_delay[1];

endmodule
