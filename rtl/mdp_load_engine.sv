// Table load engine

module mdp_load_engine
  import mdp_pkg::*;
#(
  parameter int RESPONDERS = 4
) (
  input  logic                             clk_core,
  input  logic                             core_reset,
  input  logic                             core_mac_phase,

  input  table_request_t                   host_request,
  input  logic                             host_request_register,
  output logic                             host_done,
  output logic [127:0]                     host_read_entry,
  output logic                             core_in_reset,

  output table_request_t                   table_request,
  input  table_response_t [RESPONDERS-1:0] table_responses,
  output logic                             table_urgent,

  output logic                             register_write,
  output logic [7:0]                       register_index,
  output logic [31:0]                      register_data
);

  logic         answered;
  logic [127:0] answer_data;
  logic         completed;
  logic         issue;
  logic         issued;
  logic [2:0]   core_reset_delay;
  logic [6:0]   wait_count;

  // Combine the owners' answers
  always_comb begin
    answered = 1'b0;
    answer_data = 128'd0;
    for (int owner = 0; owner < RESPONDERS; owner++) begin
      answered = answered | table_responses[owner].done;
      answer_data = answer_data | (table_responses[owner].done ? table_responses[owner].data : 128'd0);
    end
  end

  // Write a configuration register in a cycle that starts on a clk_mac edge
  // The registers are read from clk_fab, so they must not change on a clk_fab edge.
  assign register_write = host_request.valid & host_request_register & ~completed & ~core_reset & core_mac_phase;
  assign register_index = host_request.index;
  assign register_data = host_request.data[31:0];

  // Issue a table access and hold it until its owner answers
  // An access left behind by a fab reset still runs to its answer, which is then dropped, and the next
  // access waits for it.
  assign issue = host_request.valid & ~host_request_register & ~issued & ~table_request.valid & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      table_request.valid <= 1'b0;
    else if (answered)
      table_request.valid <= 1'b0;
    else if (issue)
      table_request.valid <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      table_request.write <= host_request.write;
      table_request.table_id <= host_request.table_id;
      table_request.slot <= host_request.slot;
      table_request.index <= host_request.index;
      table_request.data <= host_request.data;
    end
  end

  // Count the cycles a table access waits
  always_ff @(posedge clk_core) begin
    if (core_reset || !table_request.valid || answered)
      wait_count <= 7'd0;
    else if (!wait_count[6])
      wait_count <= wait_count + 7'd1;
  end

  assign table_urgent = wait_count[6];

  // Mark the access of the present request level
  // A core reset clears neither flag, so that an access that was answered just as the reset began still
  // ends with OKAY.
  always_ff @(posedge clk_core) begin
    if (!host_request.valid)
      issued <= 1'b0;
    else if (issue)
      issued <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!host_request.valid)
      completed <= 1'b0;
    else if ((answered && issued) || register_write)
      completed <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (answered && issued)
      host_read_entry <= answer_data;
  end

  // Report to clk_fab only on edges that are not clk_fab edges
  // The reset level rises three cycles late, so that it reaches the host no earlier than the answer of an
  // access that an owner took in the first cycle of the reset (the constant and remap tables answer two
  // cycles after they are written). It falls one cycle late, so that a transfer addressed after the reset
  // is served. host_read_entry is stable whenever host_done is high.
  always_ff @(posedge clk_core) begin
    core_reset_delay <= {core_reset_delay[1:0], core_reset};
  end

  always_ff @(posedge clk_core) begin
    if (core_mac_phase) begin
      host_done <= completed;
      core_in_reset <= core_reset_delay[2] & core_reset_delay[0];
    end
  end

endmodule
