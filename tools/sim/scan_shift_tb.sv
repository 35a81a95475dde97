// Shifts a random pattern through every scan chain of a netlist with scan_en held high.
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP vxu_tile
`endif

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int PATTERN = 256;
  parameter int LONGEST = 1000;

  localparam int CYCLES = LONGEST + PATTERN;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] table_words [2*CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        pattern [CHAINS][CYCLES];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  string       table_file;
  int          seed;

  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_SECOND_CLOCK
    .`SCAN_SECOND_CLOCK (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT CLOCK
  // The clock starts high, so that the first edge is a falling one and the first shift takes bit 0.
  initial begin
    clk = 1'b1;
    forever #5 clk = ~clk;
  end

  // CHAIN TABLE AND PATTERNS
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no +chains table");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(table_file, table_words);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = table_words[2*c];
      inverted[c] = table_words[2*c + 1][0];
      if ($isunknown(table_words[2*c]) || length[c] < 1 || length[c] > LONGEST) begin
        $display("FAIL chain %0d: no usable length in %s", c, table_file);
        $finish;
      end
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) pattern[c][t] = $urandom_range(1);
      errors[c] = 0;
      first_error[c] = -1;
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are read at the falling edge, half a period from every shift.
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t < length[c] + PATTERN) begin
          if (scan_out[c] !== (pattern[c][t - length[c]] ^ inverted[c])) begin
            if (first_error[c] < 0) first_error[c] = t - length[c];
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("PASS chain %0d: %0d flops, %0d bits delivered%s", c, length[c], PATTERN,
                 inverted[c] ? " inverted" : "");
      else
        $display("FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d, for %0d flops", c, errors[c],
                 PATTERN, first_error[c], length[c]);
    end
    $finish;
  end

endmodule
