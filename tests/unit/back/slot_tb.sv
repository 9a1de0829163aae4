`timescale 1ns / 1ps
// Extract slot unit bench

module slot_tb;
  import mdp_pkg::*;

  localparam int WORDS = 3000;

  logic            clock = 1'b0;
  logic            reset = 1'b1;
  word_context_t   word = '0;
  logic [511:0]    view = '0;
  logic [31:0]     instruction = '0;
  table_request_t  table_request = '0;

  table_response_t scaling_response;
  logic            scaling_error;
  logic            scaling_key_valid;
  logic            scaling_field_key;
  logic [4:0]      scaling_early_dest;
  logic [3:0]      scaling_early_length;
  logic [63:0]     scaling_key;
  logic            scaling_valid;
  logic [4:0]      scaling_dest;
  logic [3:0]      scaling_length;
  logic [63:0]     scaling_field;
  table_response_t plain_response;
  logic            plain_error;
  logic            plain_key_valid;
  logic            plain_field_key;
  logic [4:0]      plain_early_dest;
  logic [3:0]      plain_early_length;
  logic [63:0]     plain_key;
  logic            plain_valid;
  logic [4:0]      plain_dest;
  logic [3:0]      plain_length;
  logic [63:0]     plain_field;

  always #0.5555 clock = ~clock;

  // Slot 1 scales, slot 4 does not, and both see the same instruction
  mdp_slot #(.SLOT(1)) u_scaling (
    .clock          (clock),
    .reset          (reset),
    .scan_shift     (1'b0),
    .word           (word),
    .view           (view),
    .instruction    (instruction),
    .table_request  (table_request),
    .table_response (scaling_response),
    .field_error    (scaling_error),
    .field_valid    (scaling_key_valid),
    .field_key      (scaling_field_key),
    .field_dest     (scaling_early_dest),
    .field_length   (scaling_early_length),
    .field          (scaling_key),
    .scaled_valid   (scaling_valid),
    .scaled_dest    (scaling_dest),
    .scaled_length  (scaling_length),
    .scaled_field   (scaling_field)
  );

  mdp_slot #(.SLOT(4)) u_plain (
    .clock          (clock),
    .reset          (reset),
    .scan_shift     (1'b0),
    .word           (word),
    .view           (view),
    .instruction    (instruction),
    .table_request  (table_request),
    .table_response (plain_response),
    .field_error    (plain_error),
    .field_valid    (plain_key_valid),
    .field_key      (plain_field_key),
    .field_dest     (plain_early_dest),
    .field_length   (plain_early_length),
    .field          (plain_key),
    .scaled_valid   (plain_valid),
    .scaled_dest    (plain_dest),
    .scaled_length  (plain_length),
    .scaled_field   (plain_field)
  );

  logic [63:0] constants [128];

  // Expected results by data cycle
  bit          want_valid [WORDS + 16];
  bit          want_error [WORDS + 16];
  bit          want_key [WORDS + 16];
  logic [63:0] want_unscaled [WORDS + 16];
  logic [63:0] want_scaled [WORDS + 16];
  logic [3:0]  want_length [WORDS + 16];
  logic [4:0]  want_dest [WORDS + 16];
  bit          want_scaling [WORDS + 16];

  int errors = 0;
  int host_done = 0;

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Write one constant through the table port and wait for the answer
  task automatic write_constant(input int index, input logic [63:0] value);
    @(negedge clock);
    table_request.valid = 1'b1;
    table_request.write = 1'b1;
    table_request.table_id = TABLE_CONSTANT1;
    table_request.slot = 4'd0;
    table_request.index = 8'(index);
    table_request.data = {64'd0, value};
    do
      @(negedge clock);
    while (scaling_response.done !== 1'b1);
    table_request = '0;
    constants[index] = value;
  endtask

  // Reference extraction
  function automatic logic [63:0] extract(input logic [511:0] data, input logic [31:0] slot_word);
    logic [63:0] value;
    value = '0;
    for (int index = 0; index <= int'(slot_word[9:7]); index++) begin
      int position;
      logic [7:0] byte_value;
      position = int'(slot_word[6:1]) + index;
      byte_value = position < 64 ? data[8 * position +: 8] : 8'd0;
      if (slot_word[10])
        value[8 * index +: 8] = byte_value;
      else
        value[8 * (int'(slot_word[9:7]) - index) +: 8] = byte_value;
    end
    return value;
  endfunction

  initial begin
    int host_reads;
    int deferred;
    $display("slot_tb: load constants");
    repeat (4) @(negedge clock);
    reset = 1'b0;
    for (int index = 0; index < 128; index++)
      write_constant(index, {$urandom, $urandom});

    // Stream words, every fourth one scaling, and read constants back between them
    $display("slot_tb: %0d words", WORDS);
    host_reads = 0;
    deferred = 0;
    for (int cycle = 0; cycle < WORDS + 12; cycle++) begin
      @(negedge clock);

      // Check the results of earlier data cycles
      if (cycle >= 1)
        check(scaling_error === want_error[cycle - 1] && plain_error === want_error[cycle - 1],
              $sformatf("field error of word %0d", cycle - 1));
      if (cycle >= 3) begin
        int past;
        past = cycle - 3;
        check(scaling_key_valid === want_valid[past] && plain_key_valid === want_valid[past],
              $sformatf("early field valid of word %0d", past));
        check(scaling_field_key === (want_valid[past] && want_key[past]) &&
              plain_field_key === (want_valid[past] && want_key[past]), $sformatf("key flag of word %0d", past));
        if (want_valid[past]) begin
          check(scaling_key === want_unscaled[past] && plain_key === want_unscaled[past],
                $sformatf("early field of word %0d: %h, expected %h", past, plain_key, want_unscaled[past]));
          check(plain_early_dest === want_dest[past] && plain_early_length === want_length[past] &&
                scaling_early_dest === want_dest[past] && scaling_early_length === want_length[past],
                $sformatf("early dest or length of word %0d", past));
        end
      end
      if (cycle >= 6) begin
        int past;
        past = cycle - 6;
        check(scaling_valid === want_valid[past], $sformatf("scaled field valid of word %0d", past));
        check(plain_valid === 1'b0 && plain_field === '0, "a plain slot drove a scaled field");
        if (want_valid[past]) begin
          check(scaling_field === (want_scaling[past] ? want_scaled[past] : want_unscaled[past]),
                $sformatf("scaled field of word %0d: %h, expected %h", past, scaling_field,
                          want_scaling[past] ? want_scaled[past] : want_unscaled[past]));
          check(scaling_length === (want_scaling[past] ? 4'd8 : want_length[past]),
                $sformatf("scaled length of word %0d", past));
          check(scaling_dest === want_dest[past], $sformatf("scaled dest of word %0d", past));
        end
      end

      // Answer a host read, and start another one now and then
      if (table_request.valid && scaling_response.done === 1'b1) begin
        check(scaling_response.data === {64'd0, constants[table_request.index[6:0]]},
              $sformatf("host read of constant %0d", table_request.index));
        host_reads++;
        table_request = '0;
      end
      else if (table_request.valid) begin
        deferred++;
      end
      else if ($urandom % 8 == 0) begin
        table_request.valid = 1'b1;
        table_request.write = 1'b0;
        table_request.table_id = TABLE_CONSTANT1;
        table_request.index = 8'($urandom % 128);
      end
      check(plain_response === '0, "a plain slot answered the table port");

      // Drive the next word
      if (cycle < WORDS) begin
        logic [31:0] slot_word;
        int          length;
        slot_word = $urandom;
        slot_word[0] = ($urandom % 8) != 0;
        if ($urandom % 4 != 0)
          slot_word[20:17] = 4'd0;
        length = $urandom % 100;
        word.valid = ($urandom % 6) != 0;
        word.venue = 3'($urandom);
        word.length = 16'(length);
        word.view_offset = 16'($urandom % 40);
        for (int part = 0; part < 16; part++)
          view[32 * part +: 32] = $urandom;
        instruction = slot_word;
        want_valid[cycle] = word.valid && slot_word[0];
        want_error[cycle] = want_valid[cycle] &&
                            (int'(word.view_offset) + int'(slot_word[6:1]) + int'(slot_word[9:7]) + 1 > length);
        want_key[cycle] = slot_word[16];
        want_unscaled[cycle] = extract(view, slot_word);
        want_scaling[cycle] = slot_word[20:17] != 4'd0;
        want_scaled[cycle] = 64'(want_unscaled[cycle][31:0]) *
                             64'(constants[{word.venue, slot_word[20:17]}][31:0]);
        want_length[cycle] = 4'(slot_word[9:7]) + 4'd1;
        want_dest[cycle] = slot_word[15:11];
      end
      else begin
        word = '0;
        instruction = $urandom;
      end
    end
    $display("slot_tb: %0d host reads, %0d cycles deferred", host_reads, deferred);
    check(host_reads > 50, "too few host reads");
    if (errors == 0)
      $display("PASS slot_tb");
    else
      $display("FAIL slot_tb (%0d errors)", errors);
    $finish;
  end

endmodule
