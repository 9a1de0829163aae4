`timescale 1ns / 1ps
// Multiplier unit bench

module multiplier_tb;

  localparam int VECTORS = 20000;
  localparam int LATENCY = 3;

  logic        clock = 1'b0;
  logic [31:0] multiplicand = 32'd0;
  logic [31:0] multiplier = 32'd0;
  logic [63:0] product;

  logic [63:0] expected [$];
  int errors = 0;
  int checked = 0;

  always #0.5555 clock = ~clock;

  mdp_multiplier dut (
    .clock        (clock),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // Pick corner values often
  function automatic logic [31:0] pick(input int choice);
    case (choice % 6)
      0: return 32'd0;
      1: return 32'hFFFF_FFFF;
      2: return 32'd1 << ($urandom % 32);
      3: return 32'd10 ** ($urandom % 10);
      default: return $urandom;
    endcase
  endfunction

  // Drive and sample at the falling edge, away from the flops' edge
  initial begin
    $display("multiplier_tb: %0d vectors", VECTORS);
    for (int vector = 0; vector < VECTORS + LATENCY; vector++) begin
      @(negedge clock);
      if (vector >= LATENCY) begin
        logic [63:0] want;
        want = expected.pop_front();
        checked++;
        if (product !== want) begin
          errors++;
          if (errors < 10)
            $display("ERROR: product %h, expected %h", product, want);
        end
      end
      multiplicand = pick($urandom);
      multiplier = pick($urandom);
      expected.push_back(64'(multiplicand) * 64'(multiplier));
    end
    $display("multiplier_tb: %0d products checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("PASS multiplier_tb");
    else
      $display("FAIL multiplier_tb");
    $finish;
  end

endmodule
