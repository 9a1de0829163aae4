// Chapala-MDP shared types
package mdp_pkg;

  // Sizes
  localparam int BEAT_BYTES = 64;
  localparam int VIEW_BYTES = 64;
  localparam int MAX_SLOTS = 9;
  localparam int VENUES = 8;
  localparam int VIEW_COPIES = 3;
  localparam int SLOT_STAGES = 3;
  localparam int FIFO_HALF_ROWS = 128;

  // Tables reached by the load engine
  localparam logic [3:0] TABLE_DIRECTORY0 = 4'd0;
  localparam logic [3:0] TABLE_DIRECTORY1 = 4'd1;
  localparam logic [3:0] TABLE_PROGRAM = 4'd2;
  localparam logic [3:0] TABLE_SLOT = 4'd3;
  localparam logic [3:0] TABLE_CONSTANT0 = 4'd4;
  localparam logic [3:0] TABLE_CONSTANT1 = 4'd5;
  localparam logic [3:0] TABLE_REMAP0 = 4'd6;
  localparam logic [3:0] TABLE_REMAP1 = 4'd7;

  // Sequencer word kinds
  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_GOTO = 2'd1;
  localparam logic [1:0] KIND_LOOP = 2'd2;
  localparam logic [1:0] KIND_MULTIWAY = 2'd3;

  // Per-venue configuration
  typedef struct packed {
    logic [7:0] directory_base;
    logic [3:0] template_offset;
    logic [5:0] header_length;
  } venue_config_t;

  // Load engine request, held until the owning unit answers
  typedef struct packed {
    logic valid;
    logic write;
    logic [3:0] table_id;
    logic [3:0] slot;
    logic [7:0] index;
    logic [127:0] data;
  } table_request_t;

  // Owning unit's answer, done for one cycle
  typedef struct packed {
    logic done;
    logic [127:0] data;
  } table_response_t;

  // Issued word, valid in the cycle its slot instructions leave the memories
  typedef struct packed {
    logic valid;
    logic [7:0] tag;
    logic first;
    logic last;
    logic emit;
    logic [2:0] venue;
    logic [7:0] record_type;
    logic [15:0] length;
    logic [15:0] view_offset;
  } word_context_t;

  // Framing verdict, one per dispatched message, in message order
  typedef struct packed {
    logic valid;
    logic [7:0] tag;
    logic good;
  } message_status_t;

  // Counter events of the front end
  typedef struct packed {
    logic payload;
    logic message;
    logic directory_miss;
    logic short_length;
    logic truncated;
    logic orphan_beat;
    logic mac_reset_drop;
    logic beat;
  } front_events_t;

  // Counter events of the back end
  typedef struct packed {
    logic [7:0] records;
    logic field_error;
    logic fifo_flush;
    logic remap_miss;
  } back_events_t;

endpackage
