// Loads, captures and unloads every scan chain of a netlist, then shifts a random pattern through each chain.
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP vxu_tile
`endif

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int PATTERN = 256;
  parameter int LONGEST = 1000;
  parameter int CAPTURES = 2;

  localparam int CYCLES = LONGEST + PATTERN;
  localparam int SCAN_EN_WINDOW_PS = 5 * 680;  // five core clock periods

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] table_words [2*CHAINS];
  int          length [CHAINS];
  int          longest;
  logic        inverted [CHAINS];
  logic        load [CHAINS][LONGEST];
  logic        pattern [CHAINS][CYCLES];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          unloaded;
  int          captured;
  string       table_file;
  int          seed;
  int          scan_en_delay_ps;
  bit          ready = 1'b0;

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
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = table_words[2*c];
      inverted[c] = table_words[2*c + 1][0];
      if ($isunknown(table_words[2*c]) || length[c] < 1 || length[c] > LONGEST) begin
        $display("FAIL chain %0d: no usable length in %s", c, table_file);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < LONGEST; t++) load[c][t] = $urandom_range(1);
      for (int t = 0; t < CYCLES; t++) pattern[c][t] = $urandom_range(1);
      errors[c] = 0;
      first_error[c] = -1;
    end
    ready = 1'b1;
  end

  // SCAN ENABLE
  // scan_en changes at a falling edge. A run with +scan_en_delay_ps=N moves each change N ps later, towards the next
  // rising edge.
  initial begin
    if (!$value$plusargs("scan_en_delay_ps=%d", scan_en_delay_ps)) scan_en_delay_ps = 0;
  end

  task automatic drive_scan_en(input logic value);
    scan_en <= #(scan_en_delay_ps / 1000.0) value;
  endtask

  // SCAN ENABLE WINDOW
  // The flow gives scan_en a five-cycle setup multicycle on the core clock, so each change must come at least
  // 3.4 ns before the next rising edge and hold through it. A change in the time step of a rising edge breaks its hold.
  realtime scan_en_changed = 0.0;
  realtime last_rise = -1.0;
  int      scan_en_changes = 0;
  int      scan_en_errors = 0;

  always @(scan_en) begin
    if ($realtime > 0) begin
      scan_en_changes++;
      scan_en_changed = $realtime;
      assert ($realtime != last_rise) else begin
        scan_en_errors++;
        $error("scan_en changed to %b at the rising edge at %.3f ns", scan_en, $realtime);
      end
    end
  end

  always @(posedge clk) begin
    if ($realtime > 0) begin
      last_rise = $realtime;
      assert ($rtoi(1000.0 * ($realtime - scan_en_changed) + 0.5) >= SCAN_EN_WINDOW_PS) else begin
        scan_en_errors++;
        $error("scan_en changed at %.3f ns, %.3f ns before the rising edge at %.3f ns, inside the %0d ps window",
               scan_en_changed, $realtime - scan_en_changed, $realtime, SCAN_EN_WINDOW_PS);
      end
    end
  end

  // LOAD, CAPTURE, UNLOAD AND SHIFT
  // Inputs change and outputs are read at the falling edge, half a period from every shift. Without the capture, the
  // unload would return the load, so the bits that differ from it show the captured state.
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    wait (ready);
    for (int t = 0; t < longest; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = load[c][t];
    end

    @(negedge clk);
    drive_scan_en(1'b0);
    repeat (CAPTURES) @(posedge clk);

    unloaded = 0;
    captured = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      if (t == 0) drive_scan_en(1'b1);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c]) begin
          unloaded++;
          if (scan_out[c] !== (load[c][longest - length[c] + t] ^ inverted[c])) captured++;
        end else if (t < length[c] + PATTERN) begin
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
    $display("capture: %0d edges, %0d of %0d unloaded bits differ from the load", CAPTURES, captured, unloaded);
    if (scan_en_changes < 2)
      $display("FAIL scan_en: %0d changes, no capture", scan_en_changes);
    else if (scan_en_errors == 0)
      $display("PASS scan_en: %0d changes, each at least %0d ps before the next rising edge", scan_en_changes,
               SCAN_EN_WINDOW_PS);
    else
      $display("FAIL scan_en: %0d violations of the %0d ps window in %0d changes", scan_en_errors, SCAN_EN_WINDOW_PS,
               scan_en_changes);
    $finish;
  end

endmodule
