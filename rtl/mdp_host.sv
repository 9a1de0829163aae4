// AHB-Lite host port

module mdp_host
  import mdp_pkg::*;
#(
  parameter int SLOT_COUNT = 8,
  parameter int COUNTERS = 12
) (
  input  logic                         clk_fab,
  input  logic                         fab_reset,

  input  logic                         ahb_hsel,
  input  logic [15:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  input  logic                         core_in_reset,
  input  logic                         mac_reset,
  input  logic [COUNTERS-1:0][31:0]    counter_values,
  input  logic [VENUES-1:0][31:0]      venue_values,

  output table_request_t               host_request,
  output logic                         host_request_register,
  input  logic                         host_done,
  input  logic [127:0]                 host_read_entry
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_5000 + 32'(SLOT_COUNT);
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] CONTROL_WORD = 6'h02;
  localparam logic [5:0] VENUE_WORD = 6'h08;
  localparam logic [5:0] COUNTER_WORD = 6'h10;

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_READY,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_DATA,
    STATE_WAIT
  } state_t;

  // Address phase decode
  logic        transfer;
  logic        register_area;
  logic [5:0]  register_word;
  logic        table_mapped;
  logic [3:0]  table_id;
  logic [3:0]  table_slot;
  logic [7:0]  table_index;
  logic [1:0]  table_word;
  logic [1:0]  table_last_word;
  logic        register_mapped;
  logic        register_writable;
  logic [31:0] register_value;
  logic        request_error;
  logic        stage_write;
  logic        waited_access;
  logic [3:0]  slot_number;
  logic [2:0]  venue_number;
  logic [3:0]  counter_number;

  // Address phase register, kept through rst_fab_n
  logic        phase_valid;
  logic        phase_write;
  logic        phase_register;
  logic        phase_stage;
  logic [3:0]  phase_table;
  logic [3:0]  phase_slot;
  logic [7:0]  phase_index;
  logic [1:0]  phase_word;
  logic [1:0]  phase_last_word;

  state_t       state;
  state_t       state_next;
  state_t       address_next;
  logic [31:0]  staging [3];
  logic [127:0] write_entry;
  logic         scale_refused;
  logic         held_done;
  logic [31:0]  read_word;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign register_area = ahb_haddr[15:8] == 8'h00;
  assign register_word = ahb_haddr[7:2];
  assign slot_number = ahb_haddr[13:10];
  assign venue_number = ahb_haddr[4:2];
  assign counter_number = ahb_haddr[5:2];

  always_comb begin
    table_mapped = 1'b0;
    table_id = TABLE_DIRECTORY0;
    table_slot = 4'd0;
    table_index = ahb_haddr[10:3];
    table_word = {1'b0, ahb_haddr[2]};
    table_last_word = 2'd1;
    case (ahb_haddr[15:12])
      4'h1: begin
        table_mapped = 1'b1;
        table_id = ahb_haddr[11] ? TABLE_DIRECTORY1 : TABLE_DIRECTORY0;
      end
      4'h2: begin
        table_mapped = ahb_haddr[11:10] == 2'd0;
        table_id = TABLE_PROGRAM;
        table_index = ahb_haddr[9:2];
        table_word = 2'd0;
        table_last_word = 2'd0;
      end
      4'h4, 4'h5, 4'h6, 4'h7: begin
        table_mapped = 32'(slot_number) < SLOT_COUNT;
        table_id = TABLE_SLOT;
        table_slot = slot_number;
        table_index = ahb_haddr[9:2];
        table_word = 2'd0;
        table_last_word = 2'd0;
      end
      4'h8: begin
        table_mapped = ahb_haddr[11] == 1'b0;
        table_id = ahb_haddr[10] ? TABLE_CONSTANT1 : TABLE_CONSTANT0;
        table_index = {1'b0, ahb_haddr[9:3]};
      end
      4'hC, 4'hD: begin
        table_mapped = 1'b1;
        table_id = ahb_haddr[12] ? TABLE_REMAP1 : TABLE_REMAP0;
        table_index = ahb_haddr[11:4];
        table_word = ahb_haddr[3:2];
        table_last_word = 2'd3;
      end
      default: begin
        table_mapped = 1'b0;
      end
    endcase
  end

  // Decode the registers and their read values
  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b0;
    register_value = 32'd0;
    if (register_word == ID_WORD)
      register_value = ID_VALUE;
    else if (register_word == STATUS_WORD)
      register_value = {30'd0, mac_reset, core_in_reset};
    else if (register_word == CONTROL_WORD)
      register_writable = 1'b1;
    else if (register_word[5:3] == VENUE_WORD[5:3]) begin
      register_writable = 1'b1;
      register_value = venue_values[venue_number];
    end
    else if (register_word[5:4] == COUNTER_WORD[5:4] && 32'(counter_number) < COUNTERS)
      register_value = counter_values[counter_number];
    else
      register_mapped = 1'b0;
  end

  // Sort the transfer into ERROR, a staged word, a waited access or a plain response
  always_comb begin
    request_error = 1'b0;
    stage_write = 1'b0;
    waited_access = 1'b0;
    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0)
      request_error = 1'b1;
    else if (register_area) begin
      if (!register_mapped || (ahb_hwrite && !register_writable))
        request_error = 1'b1;
      else
        waited_access = ahb_hwrite;
    end
    else if (!table_mapped)
      request_error = 1'b1;
    else if (ahb_hwrite && table_word != table_last_word)
      stage_write = 1'b1;
    else
      waited_access = 1'b1;
  end

  // Register the address phase
  always_ff @(posedge clk_fab) begin
    if (ahb_hready) begin
      phase_valid <= transfer;
      phase_write <= ahb_hwrite;
      phase_register <= register_area;
      phase_stage <= transfer & stage_write;
      phase_table <= table_id;
      phase_slot <= table_slot;
      phase_index <= register_area ? {2'b00, register_word} : table_index;
      phase_word <= table_word;
      phase_last_word <= register_area ? 2'd0 : table_last_word;
    end
  end

  // Assemble the entry from the staged words and the last word
  always_comb begin
    case (phase_last_word)
      2'd0: write_entry = {96'd0, ahb_hwdata};
      2'd1: write_entry = {64'd0, ahb_hwdata, staging[0]};
      default: write_entry = {ahb_hwdata, staging[2], staging[1], staging[0]};
    endcase
  end

  // Refuse a scaling instruction wider than 4 bytes on slots 0 and 1
  assign scale_refused = phase_write && !phase_register && phase_table == TABLE_SLOT && phase_slot < 4'd2 &&
                         ahb_hwdata[20:17] != 4'd0 && ahb_hwdata[9:7] >= 3'd4;

  assign read_word = host_read_entry[32 * phase_word +: 32];

  // Step the response
  always_comb begin
    if (!transfer)
      address_next = STATE_READY;
    else if (request_error)
      address_next = STATE_ERROR_FIRST;
    else if (waited_access)
      address_next = STATE_DATA;
    else
      address_next = STATE_READY;
  end

  always_comb begin
    state_next = state;
    case (state)
      // Finish a transfer that waited through the reset
      // A request raised before the reset was kept, so the core may have done it, and only an access the
      // core never did may end with ERROR.
      STATE_RESET: begin
        if (!phase_valid)
          state_next = address_next;
        else if (held_done)
          state_next = STATE_READY;
        else if (host_request.valid)
          state_next = STATE_WAIT;
        else
          state_next = STATE_ERROR_FIRST;
      end
      STATE_READY, STATE_ERROR_SECOND: begin
        if (ahb_hready)
          state_next = address_next;
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      // Refuse a waited access while the core is in reset
      // host_done is low here: it follows the request level down within three core cycles, and a new
      // access reaches this state at least two clk_fab cycles after the last one ended.
      STATE_DATA: begin
        if (scale_refused || core_in_reset)
          state_next = STATE_ERROR_FIRST;
        else
          state_next = STATE_WAIT;
      end
      STATE_WAIT: begin
        if (host_done)
          state_next = STATE_READY;
        else if (core_in_reset)
          state_next = STATE_ERROR_FIRST;
      end
      default: begin
        state_next = STATE_READY;
      end
    endcase
  end

  // Drive the response from registers
  // STATE_RESET holds ahb_hreadyout low for the whole reset. A transfer still in its data phase when the
  // reset ends gets ERROR unless its request was raised before the reset.
  // AHB-Lite lets no wait state follow the first cycle of an ERROR response, so a response in that cycle
  // when the reset arrives takes its second cycle then, and its transfer ends with ERROR. The state goes to
  // STATE_RESET all the same, which answers the address phase taken at the end of that cycle after the reset.
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      state <= STATE_RESET;
      ahb_hreadyout <= state == STATE_ERROR_FIRST;
      ahb_hresp <= state == STATE_ERROR_FIRST;
    end
    else begin
      state <= state_next;
      ahb_hreadyout <= state_next == STATE_READY || state_next == STATE_ERROR_SECOND;
      ahb_hresp <= state_next == STATE_ERROR_FIRST || state_next == STATE_ERROR_SECOND;
    end
  end

  // Return read data
  always_ff @(posedge clk_fab) begin
    if (fab_reset)
      ahb_hrdata <= 32'd0;
    else if (state != STATE_WAIT && transfer && register_area)
      ahb_hrdata <= register_value;
    else if ((state == STATE_WAIT && host_done) || (state == STATE_RESET && held_done))
      ahb_hrdata <= read_word;
  end

  // Keep the staged words of wide entries
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      staging[0] <= 32'd0;
      staging[1] <= 32'd0;
      staging[2] <= 32'd0;
    end
    else if (state == STATE_READY && phase_valid && phase_stage && ahb_hready)
      staging[phase_word] <= ahb_hwdata;
  end

  // Hold the request level until the core answers, through a fab reset too
  // The request may already be with the core when the reset reaches this side, two clk_fab edges after
  // rst_fab_n falls. Dropping it would leave a table or register written under an ERROR response, so the
  // request is kept until the core answers or refuses it, and the answer is held for the end of the reset.
  always_ff @(posedge clk_fab) begin
    if (fab_reset)
      host_request.valid <= phase_valid & host_request.valid & ~host_done & ~core_in_reset;
    else
      host_request.valid <= state_next == STATE_WAIT;
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset)
      held_done <= phase_valid & (held_done | (host_request.valid & host_done));
    else
      held_done <= 1'b0;
  end

  always_ff @(posedge clk_fab) begin
    if (state == STATE_DATA) begin
      host_request.write <= phase_write;
      host_request.table_id <= phase_table;
      host_request.slot <= phase_slot;
      host_request.index <= phase_index;
      host_request.data <= write_entry;
      host_request_register <= phase_register;
    end
  end

endmodule
