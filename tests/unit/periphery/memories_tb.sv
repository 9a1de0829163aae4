// SRAM wrapper and model bench
`timescale 1ns / 1ps

module memories_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam int RANDOM_CYCLES = 4000;

  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic clk_core_root;
  logic clk_mac_out;
  logic clk_fab_out;
  logic core_reset;
  logic mac_reset;
  logic fab_reset;
  logic core_mac_phase;
  logic core_fab_phase;
  logic mac_reset_in_core;
  logic core_reset_in_mac;

  // Stimulus, driven at the falling core edge
  logic         scan_shift = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic         row_write = 1'b0;
  logic [5:0]   row_write_address = '0;
  logic [63:0]  row_mask = '0;
  logic         row_read = 1'b0;
  logic [5:0]   row_read_address = '0;

  logic [63:0]  read_256x64;
  logic [31:0]  read_256x32;
  logic [63:0]  read_128x64;
  logic [127:0] read_256x128;
  logic [63:0]  row_read_data;

  // Reference contents and expected read data
  logic [63:0]  model_256x64 [256];
  logic [31:0]  model_256x32 [256];
  logic [63:0]  model_128x64 [128];
  logic [127:0] model_256x128 [256];
  logic [63:0]  model_rows [64];
  logic [63:0]  expect_256x64;
  logic [31:0]  expect_256x32;
  logic [63:0]  expect_128x64;
  logic [127:0] expect_256x128;
  logic [63:0]  expect_row;
  bit           ram_known = 1'b0;
  bit           row_known = 1'b0;

  int errors = 0;
  int seed = 11;
  int reads_checked = 0;
  int shift_blocked = 0;
  int row_collisions = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Note each clk_mac edge
  // clk_mac is a gated root pulse, so it is always low at the falling core edge where the stimulus changes.
  bit mac_rose = 1'b0;
  int mac_edges = 0;

  always @(posedge clk_mac_out) begin
    mac_rose = 1'b1;
    mac_edges++;
  end

  mdp_clocking u_clocking (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .div_sync          (div_sync),
    .rst_core_n        (1'b1),
    .rst_mac_n         (1'b1),
    .rst_fab_n         (1'b1),
    .clk_core_root     (clk_core_root),
    .clk_mac_out       (clk_mac_out),
    .clk_fab_out       (clk_fab_out),
    .core_reset        (core_reset),
    .mac_reset         (mac_reset),
    .fab_reset         (fab_reset),
    .core_mac_phase    (core_mac_phase),
    .core_fab_phase    (core_fab_phase),
    .mac_reset_in_core (mac_reset_in_core),
    .core_reset_in_mac (core_reset_in_mac)
  );

  mdp_ram_256x64 u_ram_256x64 (
    .clk        (clk_core_root),
    .scan_shift (scan_shift),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_256x64)
  );

  mdp_ram_256x32 u_ram_256x32 (
    .clk        (clk_core_root),
    .scan_shift (scan_shift),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[31:0]),
    .read_data  (read_256x32)
  );

  mdp_ram_128x64 u_ram_128x64 (
    .clk        (clk_core_root),
    .scan_shift (scan_shift),
    .enable     (enable),
    .write      (write),
    .address    (address[6:0]),
    .write_data (write_data[63:0]),
    .read_data  (read_128x64)
  );

  mdp_ram_256x128 u_ram_256x128 (
    .clk        (clk_core_root),
    .scan_shift (scan_shift),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_256x128)
  );

  // Write on the core clock and read on the mac clock, as the egress FIFO does
  mdp_regfile_64x64 u_regfile (
    .write_clock   (clk_core_root),
    .read_clock    (clk_mac_out),
    .scan_shift    (scan_shift),
    .write_enable  (row_write),
    .write_address (row_write_address),
    .write_data    (write_data[63:0]),
    .write_mask    (row_mask),
    .read_enable   (row_read),
    .read_address  (row_read_address),
    .read_data     (row_read_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  // Apply the core edge that has just passed to the reference
  task automatic settle_edge(input bit mac_edge);
    if (enable && !scan_shift) begin
      expect_256x64 = model_256x64[address];
      expect_256x32 = model_256x32[address];
      expect_128x64 = model_128x64[address[6:0]];
      expect_256x128 = model_256x128[address];
      ram_known = 1'b1;
      if (write) begin
        model_256x64[address] = write_data[63:0];
        model_256x32[address] = write_data[31:0];
        model_128x64[address[6:0]] = write_data[63:0];
        model_256x128[address] = write_data;
      end
    end
    if (scan_shift && enable && write)
      shift_blocked++;

    if (mac_edge && row_read && !scan_shift) begin
      expect_row = model_rows[row_read_address];
      row_known = 1'b1;
      if (row_write && row_write_address == row_read_address)
        row_collisions++;
    end
    if (row_write && !scan_shift)
      model_rows[row_write_address] = (model_rows[row_write_address] & ~row_mask) | (write_data[63:0] & row_mask);
  endtask

  task automatic compare();
    if (ram_known) begin
      check(read_256x64 === expect_256x64, $sformatf("256x64 read %h, expected %h", read_256x64, expect_256x64));
      check(read_256x32 === expect_256x32, $sformatf("256x32 read %h, expected %h", read_256x32, expect_256x32));
      check(read_128x64 === expect_128x64, $sformatf("128x64 read %h, expected %h", read_128x64, expect_128x64));
      check(read_256x128 === expect_256x128,
            $sformatf("256x128 read %h, expected %h", read_256x128, expect_256x128));
      reads_checked++;
    end
    if (row_known)
      check(row_read_data === expect_row, $sformatf("64x64 read %h, expected %h", row_read_data, expect_row));
  endtask

  initial begin
    // Align the divider
    $display("divider sync");
    repeat (2) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (4) @(negedge clk_core);
    mac_rose = 1'b0;

    // Fill every table with known words
    $display("fill");
    for (int row = 0; row < 256; row++) begin
      enable = 1'b1;
      write = 1'b1;
      address = 8'(row);
      write_data = {random_word(), random_word(), random_word(), random_word()};
      row_write = row < 64;
      row_write_address = 6'(row);
      row_mask = '1;
      @(negedge clk_core);
      settle_edge(mac_rose);
      mac_rose = 1'b0;
    end
    row_write = 1'b0;

    // Run random accesses on few rows, so that reads meet writes
    $display("random accesses");
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      scan_shift = random_word() % 8 == 0;
      enable = random_word() % 4 != 0;
      write = random_word() % 2 == 0;
      address = random_word() % 16 == 0 ? 8'(random_word()) : 8'(random_word() % 4);
      write_data = {random_word(), random_word(), random_word(), random_word()};
      row_write = random_word() % 3 != 0;
      row_write_address = 6'(random_word() % 4);
      row_mask = {random_word(), random_word()};
      row_read = random_word() % 3 != 0;
      row_read_address = 6'(random_word() % 4);
      @(negedge clk_core);
      settle_edge(mac_rose);
      mac_rose = 1'b0;
      compare();
    end

    $display("%0d reads checked, %0d writes blocked in shift, %0d same-row reads and writes, %0d clk_mac edges",
             reads_checked, shift_blocked, row_collisions, mac_edges);
    check(shift_blocked > 0 && row_collisions > 0, "random run missed a case");
    if (errors == 0)
      $display("PASS memories_tb");
    else
      $display("FAIL memories_tb: %0d errors", errors);
    $finish;
  end

endmodule
