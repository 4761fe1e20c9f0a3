`timescale 1ns / 1ps
// Shifts a known pattern through every scan chain and checks what comes out
module scan_shift_tb;

  import scan_shift_chains::*;

  logic             clock;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  int               wrong [CHAINS];
  int               first_wrong [CHAINS];
  int               failed;

  scan_shift_design u_design (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // A 10 ns cycle: new bits in at 1 ns, outputs compared at 4 ns, the rising
  // edge at 5 ns. A chain of n flops gives back the bit of cycle c at cycle c + n.
  initial begin
    clock = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[PORT[chain]] = PATTERN[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]
            && scan_out[PORT[chain]] !== (PATTERN[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = cycle;
          end
          wrong[chain]++;
        end
      end
      #1;
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("chain %0d: %0d bits out after exactly %0d cycles%s", PORT[chain], CYCLES - LENGTH[chain],
                 LENGTH[chain], INVERTED[chain] ? ", inverted" : "");
      end else begin
        $display("chain %0d: %0d of %0d bits wrong, the first at cycle %0d (length %0d%s)", PORT[chain],
                 wrong[chain], CYCLES - LENGTH[chain], first_wrong[chain], LENGTH[chain],
                 INVERTED[chain] ? ", inverted" : "");
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
