// Scan shift driver and checker for a set of chains
module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int TAIL = 128
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned errors [CHAINS];
  int unsigned failed;
  logic        pattern [CHAINS][];
  int unsigned state;

  // chain lengths, one plusarg each
  initial begin
    scan_in = '0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] == 0) begin
        $error("SCAN FAIL: no +length%0d given", k);
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  // Every chain gets its own pseudo-random pattern. Bit t enters before edge t,
  // so after edge t the chain end shows bit t - length + 1.
  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[longest + TAIL + 1];
      state = 32'h9e3779b9 ^ (k * 32'h01000193 + 1);
      for (int t = 0; t <= longest + TAIL; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][t] = state[7];
      end
      errors[k] = 0;
    end

    @(negedge scan_clk);
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][1];
    end
    for (int t = 1; t <= longest + TAIL; t++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] && t < length[k] + TAIL) begin
          if (scan_out[k] !== pattern[k][t - length[k] + 1]) begin
            if (errors[k] < 4) begin
              $display("chain %0d: after edge %0d scan_out is %b, expected %b", k, t, scan_out[k],
                       pattern[k][t - length[k] + 1]);
            end
            errors[k]++;
          end
        end
        if (t < longest + TAIL) begin
          scan_in[k] = pattern[k][t + 1];
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out in order", k, length[k], TAIL);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", k, length[k], errors[k], TAIL);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
