// Egress port

module mdp_egress (
  input  logic         clock,
  input  logic         mac_reset,
  input  logic         core_reset_in_mac,
  input  logic         egress_ready,
  output logic         egress_valid,
  output logic [511:0] egress_data,
  output logic [1:0]   egress_count,
  output logic         read_enable,
  output logic [6:0]   read_pointer,
  input  logic [511:0] read_data,
  input  logic         read_closed,
  input  logic [6:0]   commit_pointer,
  input  logic         read_stop
);

  // The macro outputs hold the row read last, a stage ahead of the output register
  // A closed half row was written with zeros, so a single-record row is passed on as it is.
  logic reset;
  logic row_valid;
  logic row_single;
  logic take;
  logic available;
  logic valid_q;

  assign reset = mac_reset | core_reset_in_mac;
  assign available = ~read_stop & (commit_pointer != read_pointer);
  assign take = row_valid & (~valid_q | egress_ready);
  assign read_enable = ~reset & available & (~row_valid | take);

  // Read the next committed row
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= 7'd0;
      row_valid <= 1'b0;
      row_single <= 1'b0;
    end
    else if (read_enable) begin
      read_pointer <= read_pointer + 7'd1;
      row_valid <= 1'b1;
      row_single <= read_closed;
    end
    else if (take) begin
      row_valid <= 1'b0;
    end
  end

  // Load the output register
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= 1'b0;
      egress_count <= 2'd0;
    end
    else if (take) begin
      valid_q <= 1'b1;
      egress_count <= row_single ? 2'd1 : 2'd2;
    end
    else if (egress_ready) begin
      valid_q <= 1'b0;
    end
  end

  // Drop valid in the first cycle of a reset
  // The reset registers rise at the same edge as the one that would end a transfer, so valid is gated
  // by them to keep the port from completing a transfer while the logic behind it is in reset.
  assign egress_valid = valid_q & ~reset;

  always_ff @(posedge clock) begin
    if (take)
      egress_data <= read_data;
  end

endmodule
