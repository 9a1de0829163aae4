// Extract slot

module mdp_slot
  import mdp_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_shift,
  input  word_context_t   word,
  input  logic [511:0]    view,
  input  logic [31:0]     instruction,
  input  table_request_t  table_request,
  output table_response_t table_response,
  output logic            field_error,
  output logic            field_valid,
  output logic            field_key,
  output logic [4:0]      field_dest,
  output logic [3:0]      field_length,
  output logic [63:0]     field,
  output logic            scaled_valid,
  output logic [4:0]      scaled_dest,
  output logic [3:0]      scaled_length,
  output logic [63:0]     scaled_field
);

  localparam bit SCALING = SLOT < 2;
  localparam logic [3:0] CONSTANT_TABLE = SLOT == 0 ? TABLE_CONSTANT0 : TABLE_CONSTANT1;

  // Instruction fields
  logic       enable;
  logic [5:0] offset;
  logic [2:0] width;
  logic       little;
  logic [4:0] dest;
  logic       remap;
  logic [3:0] scale;

  assign enable = instruction[0];
  assign offset = instruction[6:1];
  assign width = instruction[9:7];
  assign little = instruction[10];
  assign dest = instruction[15:11];
  assign remap = instruction[16];
  assign scale = SCALING ? instruction[20:17] : 4'd0;

  // Stage 1: coarse byte select and end-of-message check
  logic [567:0]  view_padded;
  logic [119:0]  window;
  logic          active;

  assign active = word.valid & enable;

  // Read view bytes past byte 63 as zeros, for a field that runs off the end of the view
  assign view_padded = {56'd0, view};
  assign window = view_padded[64 * offset[5:3] +: 120];

  // Form the last allowed offset for every width from the word context
  // These limits do not wait for the instruction, so only a select and a six-bit compare follow the
  // slot memory's output.
  logic [7:0]      limit_negative;
  logic [7:0]      limit_beyond;
  logic [7:0][5:0] limit;
  logic            past_end;

  always_comb begin
    for (int size = 0; size < 8; size++) begin
      logic signed [17:0] value;
      value = 18'(word.length) - 18'(word.view_offset) - 18'(size + 1);
      limit_negative[size] = value < 0;
      limit_beyond[size] = value > 62;
      limit[size] = value[5:0];
    end
  end

  assign past_end = limit_negative[width] | (~limit_beyond[width] & (offset > limit[width]));

  logic          active1;
  logic          error1;
  logic [119:0]  window1;
  logic [2:0]    fine1;
  logic [2:0]    width1;
  logic          little1;
  logic [4:0]    dest1;
  logic          remap1;
  logic [3:0]    scale1;
  logic [2:0]    venue1;

  always_ff @(posedge clock) begin
    if (reset) begin
      active1 <= 1'b0;
      error1 <= 1'b0;
    end
    else begin
      active1 <= active;
      error1 <= active & past_end;
    end
  end

  always_ff @(posedge clock) begin
    window1 <= window;
    fine1 <= offset[2:0];
    width1 <= width;
    little1 <= little;
    dest1 <= dest;
    remap1 <= remap;
    scale1 <= scale;
    venue1 <= word.venue;
  end

  assign field_error = error1;

  // Stage 2: fine byte select and width mask
  logic [7:0][7:0] picked;
  logic [7:0][7:0] bytes2;
  logic            active2;
  logic            scaled2;
  logic [2:0]      width2;
  logic            little2;
  logic [4:0]      dest2;
  logic            remap2;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (3'(index) <= width1)
        picked[index] = window1[8 * (32'(fine1) + index) +: 8];
      else
        picked[index] = 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      active2 <= 1'b0;
    else
      active2 <= active1;
  end

  always_ff @(posedge clock) begin
    bytes2 <= picked;
    scaled2 <= scale1 != 4'd0;
    width2 <= width1;
    little2 <= little1;
    dest2 <= dest1;
    remap2 <= remap1;
  end

  // Stage 3: byte order
  logic [7:0][7:0] ordered;
  logic            active3;
  logic            scaled3;
  logic [2:0]      width3;
  logic [4:0]      dest3;
  logic            remap3;
  logic [63:0]     field3;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (little2)
        ordered[index] = bytes2[index];
      else if (3'(index) <= width2)
        ordered[index] = bytes2[width2 - 3'(index)];
      else
        ordered[index] = 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      active3 <= 1'b0;
    else
      active3 <= active2;
  end

  always_ff @(posedge clock) begin
    field3 <= ordered;
    scaled3 <= scaled2;
    width3 <= width2;
    dest3 <= dest2;
    remap3 <= remap2;
  end

  assign field_valid = active3;
  assign field_key = active3 & remap3;
  assign field_dest = dest3;
  assign field_length = 4'(width3) + 4'd1;
  assign field = field3;

  if (SCALING) begin : g_scaling

    // Constant table port
    // A host access takes the table only in a cycle in which the word in stage 1 does not scale.
    logic        uses;
    logic        serve;
    logic        busy;
    logic        served;
    logic        served_read;
    logic        done;
    logic        done_read;
    logic [63:0] constant_data;
    logic [63:0] constant_q;
    logic [63:0] product;

    assign uses = active1 & (scale1 != 4'd0);
    assign busy = served | done;
    assign serve = table_request.valid & (table_request.table_id == CONSTANT_TABLE) & ~busy & ~uses;

    mdp_ram_128x64 u_const (
      .clk        (clock),
      .scan_shift (scan_shift),
      .enable     (uses | serve),
      .write      (serve & table_request.write),
      .address    (serve ? table_request.index[6:0] : {venue1, scale1}),
      .write_data (table_request.data[63:0]),
      .read_data  (constant_data)
    );

    // Answer a served access even through a core reset
    // The load engine still presents an access in the first cycle of a reset. Once the table has been
    // written, the answer must reach the host, or the host reports ERROR for a write that was done.
    always_ff @(posedge clock) begin
      served <= serve;
      served_read <= serve & ~table_request.write;
      done <= served;
      done_read <= served_read;
    end

    // Capture the constant for the multiplier and for host reads
    always_ff @(posedge clock) begin
      constant_q <= constant_data;
    end

    assign table_response.done = done;
    assign table_response.data = {64'd0, constant_q & {64{done_read}}};

    // Scale the low 32 bits
    mdp_multiplier u_multiplier (
      .clock        (clock),
      .multiplicand (field3[31:0]),
      .multiplier   (constant_q[31:0]),
      .product      (product)
    );

    // Delay the unscaled field to meet the product
    logic [2:0]       active_delay;
    logic [2:0]       scaled_delay;
    logic [2:0][3:0]  length_delay;
    logic [2:0][4:0]  dest_delay;
    logic [2:0][63:0] field_delay;

    always_ff @(posedge clock) begin
      if (reset)
        active_delay <= 3'd0;
      else
        active_delay <= {active_delay[1:0], active3};
    end

    always_ff @(posedge clock) begin
      scaled_delay <= {scaled_delay[1:0], scaled3};
      length_delay <= {length_delay[1:0], scaled3 ? 4'd8 : 4'(width3) + 4'd1};
      dest_delay <= {dest_delay[1:0], dest3};
      field_delay <= {field_delay[1:0], field3};
    end

    assign scaled_valid = active_delay[2];
    assign scaled_dest = dest_delay[2];
    assign scaled_length = length_delay[2];
    assign scaled_field = scaled_delay[2] ? product : field_delay[2];

  end
  else begin : g_plain

    assign table_response = '0;
    assign scaled_valid = 1'b0;
    assign scaled_dest = 5'd0;
    assign scaled_length = 4'd0;
    assign scaled_field = 64'd0;

  end

endmodule
