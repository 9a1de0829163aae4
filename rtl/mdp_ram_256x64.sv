// 256x64 SRAM wrapper

module mdp_ram_256x64 (
  input  logic        clk,
  input  logic        scan_shift,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold ce_in low in scan shift, so that shifted enable and address values write no table
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_shift),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
