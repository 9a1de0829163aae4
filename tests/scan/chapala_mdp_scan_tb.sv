// Scan shift bench

`timescale 1ns/1ps

module chapala_mdp_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 128;
  localparam int REPORT_LIMIT = 5;

  logic         clk_core;
  logic         div_sync;
  logic         rst_core_n;
  logic         rst_mac_n;
  logic         rst_fab_n;
  logic         ingress_valid;
  wire          ingress_ready;
  logic [511:0] ingress_data;
  logic         ingress_start;
  logic         ingress_end;
  logic [6:0]   ingress_bytes;
  logic [2:0]   ingress_venue;
  wire          egress_valid;
  logic         egress_ready;
  wire  [511:0] egress_data;
  wire  [1:0]   egress_count;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  chapala_mdp dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_mac_n),
    .rst_fab_n     (rst_fab_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_start (ingress_start),
    .ingress_end   (ingress_end),
    .ingress_bytes (ingress_bytes),
    .ingress_venue (ingress_venue),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_count  (egress_count),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  logic [31:0] lagging [CHAINS];
  int longest;
  int errors = 0;

  // Step a chain's pattern by one bit
  function automatic logic [31:0] next_state(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    // Read the chain lengths and seed the patterns
    // The second copy of each pattern starts with the first and lags it by the chain's length.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value) || value < 1) begin
        $display("scan: no length for chain %0d", chain);
        errors++;
        value = 1;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = (32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1))) | 32'd1;
      lagging[chain] = state[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Drive every input to rest in functional mode
    clk_core = 1'b0;
    div_sync = 1'b0;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_fab_n = 1'b1;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_start = 1'b0;
    ingress_end = 1'b0;
    ingress_bytes = 7'd0;
    ingress_venue = 3'd0;
    egress_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    #(PERIOD_NS);

    // Check that scan_out is held at 0 outside scan mode
    if (scan_out !== 16'h0) begin
      $display("scan: scan_out is %b while scan_mode is 0", scan_out);
      errors++;
    end

    // Enter scan shift
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD_NS);
    $display("scan: shifting %0d cycles, longest chain %0d flops", longest + EXTRA_CYCLES, longest);

    // Shift a pattern of its own into each chain
    // Each cycle drives scan_in before the rising edge and samples scan_out at its end, after both edges, so
    // a chain whose falling-edge flops come first has the same latency as one of rising-edge flops alone.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      #(PERIOD_NS / 4.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(PERIOD_NS / 4.0);

      // Compare each output with the input of length cycles before
      // SDFH and SDFL have only QN, and the flow joins QN to the next SI, so a chain of odd length inverts.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          logic expected;

          expected = lagging[chain][0] ^ length[chain][0];
          lagging[chain] = next_state(lagging[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT)
              $display("scan: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;

      polarity = length[chain][0] ? "inverting" : "not inverting";
      $display("scan: chain %0d, %0d flops, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
               polarity, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_CYCLES)
        errors++;
    end

    if (errors == 0) begin
      $display("scan: every chain shifted its pattern intact");
      $display("SCAN BENCH PASS");
    end
    else begin
      $display("scan: %0d failed checks", errors);
      $display("SCAN BENCH FAIL");
    end
    $finish;
  end

endmodule
