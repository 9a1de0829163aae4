// 64x64 two-clock register file wrapper

module mdp_regfile_64x64 (
  input  logic        write_clock,
  input  logic        read_clock,
  input  logic        scan_shift,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Hold both enables low in scan shift, so that shifted values write no row
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable & ~scan_shift),
    .ren_in    (read_enable & ~scan_shift),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
