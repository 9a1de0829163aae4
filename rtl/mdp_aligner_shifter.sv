// View byte shifter

module mdp_aligner_shifter (
  input  logic          clk,
  input  logic [1023:0] source,
  input  logic [5:0]    position,
  output logic [511:0]  view
);

  logic [767:0] shift32;
  logic [639:0] shift16;
  logic [575:0] coarse;
  logic [575:0] coarse_q;
  logic [2:0]   fine_q;
  logic [543:0] shift4;
  logic [527:0] shift2;

  // Shift by whole 8-byte groups
  // Each stage keeps only the bytes that later stages can still reach.
  assign shift32 = position[5] ? source[256 +: 768] : source[0 +: 768];
  assign shift16 = position[4] ? shift32[128 +: 640] : shift32[0 +: 640];
  assign coarse = position[3] ? shift16[64 +: 576] : shift16[0 +: 576];

  // Register the coarse result
  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    fine_q <= position[2:0];
  end

  // Shift by the remaining bytes
  assign shift4 = fine_q[2] ? coarse_q[32 +: 544] : coarse_q[0 +: 544];
  assign shift2 = fine_q[1] ? shift4[16 +: 528] : shift4[0 +: 528];
  assign view = fine_q[0] ? shift2[8 +: 512] : shift2[0 +: 512];

endmodule
