module scan_shift_tb;

  `include "chains.svh"

  localparam int CHECKED = 512;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode throughout; the reset stays inactive because the scan flops ignore it
`ifdef TOP_LEVEL
  crieff_rbc dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rbc_bank dut (
    .clk(clk),
    .reset(1'b0),
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit pattern [CHAINS][$];
  int wrong [CHAINS];
  int longest;
  int failed;

  initial begin
    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];

    // A new bit enters at every rising edge. After edge n the last flop of a chain of L flops
    // holds the bit that entered at edge n - L + 1.
    for (int edge_count = 0; edge_count < longest + CHECKED; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_count];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - LENGTH[chain] + 1;
        if (first >= 0 && first < CHECKED && scan_out[chain] !== (pattern[chain][first] ^ INVERTS[chain]))
          wrong[chain]++;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong at the output", chain, LENGTH[chain], wrong[chain], CHECKED);
      if (wrong[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan shift: %0d chains broken", failed);
    $display("scan shift: every chain shifts %0d bits through", CHECKED);
    $finish;
  end

endmodule
