// Ingress skid buffer, ready without its reset

module mdp_ingress (
  input  logic         clk_mac,
  input  logic         mac_reset,
  input  logic         core_reset_in_mac,
  input  logic         scan_mode,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [511:0] ingress_data,
  input  logic         ingress_start,
  input  logic         ingress_end,
  input  logic [6:0]   ingress_bytes,
  input  logic [2:0]   ingress_venue,

  input  logic         beat_taken,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_start,
  output logic         head_end,
  output logic [6:0]   head_bytes,
  output logic [2:0]   head_venue
);

  typedef struct packed {
    logic [511:0] data;
    logic         start;
    logic         last;
    logic [6:0]   bytes;
    logic [2:0]   venue;
  } beat_t;

  beat_t pin_beat;
  beat_t entry0_q;
  beat_t entry1_q;
  logic  valid0_q;
  logic  valid1_q;
  logic  ready_q;
  logic  domain_reset;
  logic  pop;
  logic  push;
  logic  refill;
  logic  valid0_d;
  logic  valid1_d;

  // Keep the port closed in scan mode
  // The handoff to the core assumes two core edges to each clk_mac edge, and scan mode clocks all three
  // domains alike, so beats taken there are lost.
  assign domain_reset = mac_reset | core_reset_in_mac | scan_mode;
  assign pin_beat.data = ingress_data;
  assign pin_beat.start = ingress_start;
  assign pin_beat.last = ingress_end;
  assign pin_beat.bytes = ingress_bytes;
  assign pin_beat.venue = ingress_venue;

  // Pop at the mac edge after the core took the head
  assign pop = beat_taken & valid0_q;
  assign push = ingress_valid & ready_q;
  assign refill = pop | ~valid0_q;

  // Next occupancy
  always_comb begin
    if (refill) begin
      valid0_d = valid1_q | push;
      valid1_d = valid1_q & push;
    end
    else begin
      valid0_d = 1'b1;
      valid1_d = valid1_q | push;
    end
  end

  // Occupancy and ready
  // Ready is registered, so it falls only when both entries hold a beat and the beat in
  // flight at that edge still has the second entry.
  always_ff @(posedge clk_mac) begin
    if (domain_reset) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end
    else begin
      valid0_q <= valid0_d;
      valid1_q <= valid1_d;
      ready_q <= ~(valid0_d & valid1_d);
    end
  end

  // Entry data from the pins
  always_ff @(posedge clk_mac) begin
    if (refill)
      entry0_q <= valid1_q ? entry1_q : pin_beat;
    if (push)
      entry1_q <= pin_beat;
  end

  // Drop ready in the first cycle of a reset
  // The reset registers rise at the edge that ends the cycle before, so ready is gated by them to keep
  // a beat from being taken while the logic behind the port is in reset.
  assign ingress_ready = ready_q & ~domain_reset;
  assign head_valid = valid0_q;
  assign head_data = entry0_q.data;
  assign head_start = entry0_q.start;
  assign head_end = entry0_q.last;
  assign head_bytes = entry0_q.bytes;
  assign head_venue = entry0_q.venue;

endmodule
