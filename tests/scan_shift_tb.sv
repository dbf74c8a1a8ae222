// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 1;
`endif
  localparam int MAX_CYCLES = 20000;
  localparam int COMPARED = 256;
  localparam int SLACK_CYCLES = 64;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

`ifdef SCAN_TOP
  lpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(),
    .req_data(128'd0),
    .res_valid(),
    .res_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .in_valid(1'b0),
    .in_write(1'b0),
    .in_data(88'd0),
    .in_node_valid(1'b0),
    .in_node(9'd0),
    .in_pass(2'd0),
    .in_best_valid(1'b0),
    .in_best(13'd0)
  );
`endif

  int lengths [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int cycles;
  int failures;

  // 10 ns shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int longest;
    int length;
    int ones;
    int unknown;
    int delay;
    bit inverted;
    bit straight;
    bit flipped;

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_shift: no length given for chain %0d", chain);
        $display("FAIL scan_shift: chain lengths missing");
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) longest = lengths[chain];
      lfsr[chain] = 16'hace1 + 16'(chain * 977);
    end
    cycles = longest + SLACK_CYCLES + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift mode, with rst_n held high, since test mode lets it act at once
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive each bit on a falling edge and sample after the next rising edge
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (index > 0) seen[chain][index - 1] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][index] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles - 1] = scan_out[chain];

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      ones = 0;
      unknown = 0;
      for (int index = cycles - COMPARED; index < cycles; index++) begin
        if (seen[chain][index] === 1'b1) ones++;
        if (seen[chain][index] !== 1'b0 && seen[chain][index] !== 1'b1) unknown++;
      end
      // Find the delay at which scan_out repeats scan_in, straight or inverted
      delay = 0;
      inverted = 1'b0;
      for (int candidate = 1; candidate <= longest + SLACK_CYCLES && delay == 0; candidate++) begin
        straight = 1'b1;
        flipped = 1'b1;
        for (int index = cycles - COMPARED; index < cycles; index++) begin
          if (seen[chain][index] !== sent[chain][index - candidate + 1]) straight = 1'b0;
          if (seen[chain][index] !== ~sent[chain][index - candidate + 1]) flipped = 1'b0;
        end
        if (straight || flipped) begin
          delay = candidate;
          inverted = flipped;
        end
      end
      if (delay == lengths[chain] && inverted) begin
        $display("scan_shift: chain %0d passes %0d bits after %0d flops, inverted", chain, COMPARED, delay);
      end else if (delay == lengths[chain]) begin
        $display("scan_shift: chain %0d passes %0d bits after %0d flops", chain, COMPARED, delay);
      end else if (delay > 0) begin
        failures++;
        $display("scan_shift: chain %0d repeats scan_in after %0d cycles, but holds %0d scan flops", chain, delay,
                 lengths[chain]);
      end else begin
        failures++;
        $display("scan_shift: chain %0d does not repeat scan_in (last %0d bits: %0d ones, %0d unknown)", chain,
                 COMPARED, ones, unknown);
      end
    end

    if (failures > 0) $display("FAIL scan_shift: %0d of %0d chains broken", failures, CHAINS);
    else $display("PASS scan_shift: %0d chains shift through", CHAINS);
    $finish;
  end

endmodule
