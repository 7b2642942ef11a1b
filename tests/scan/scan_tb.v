// Shift bench: a pattern with a marker goes through every chain of a placed netlist.
`timescale 1ns / 1ps
module scan_tb;

  localparam real SCAN_HALF_NS = 5.0;        // scan_clk 10 ns
  localparam integer MARK_AT = 16;           // first marker bit of chain 0
  localparam integer MARK_STEP = 4;          // marker offset between chains, so a crossed chain is seen
  localparam integer MARK_W = 8;
  localparam [MARK_W-1:0] MARK = 8'b11101000; // never inside 0011 repeated, nor inverted
  localparam integer TAIL = 64;
  localparam integer MAX_STEPS = 4096;

  // PINS
  reg clk = 1'b0;
  reg [`SCAN_W-1:0] scan_in = {`SCAN_W{1'b0}};
  wire [`SCAN_W-1:0] scan_out;

  always #(SCAN_HALF_NS) clk = !clk;

`ifdef SCAN_TOP_LEVEL
  // Shift mode at the top: test_mode selects scan_clk and holds the reset off.
  fls_top dut (
    .fab_clk   (1'b0),
    .fab_rst_n (1'b1),
    .scan_clk  (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAIN TABLE
  // One line a chain from the netlist: scan bit, flops, inversions mod 2, scan_out bit
  integer length [0:`SCAN_W-1];
  integer inverts [0:`SCAN_W-1];
  reg [`SCAN_W-1:0] listed = {`SCAN_W{1'b0}};
  integer steps = 0;

  task read_table;
    reg [8*512-1:0] path;
    integer file;
    integer bit_number;
    integer flops;
    integer parity;
    integer end_bit;
    begin
      if (!$value$plusargs("table=%s", path))
        $fatal(1, "no +table");
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "cannot open %0s", path);
      while ($fscanf(file, "%d %d %d %d\n", bit_number, flops, parity, end_bit) == 4) begin
        length[bit_number] = flops;
        inverts[bit_number] = parity;
        listed[bit_number] = 1'b1;
        if (flops + MARK_AT + MARK_STEP * `SCAN_W + MARK_W + TAIL > steps)
          steps = flops + MARK_AT + MARK_STEP * `SCAN_W + MARK_W + TAIL;
      end
      $fclose(file);
      if (steps > MAX_STEPS)
        $fatal(1, "chains longer than the bench holds");
    end
  endtask

  // PATTERN
  // 0011 repeated, with the marker at a position of its own for each chain
  function pattern(input integer chain, input integer step);
    integer mark;
    begin
      mark = MARK_AT + MARK_STEP * chain;
      if (step < mark)
        pattern = step[1];
      else if (step < mark + MARK_W)
        pattern = MARK[MARK_W - 1 - (step - mark)];
      else
        pattern = (step - mark - MARK_W) >> 1 & 1;
    end
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge of the scan clock.
  reg [MAX_STEPS-1:0] seen [0:`SCAN_W-1];
  reg [MAX_STEPS-1:0] known [0:`SCAN_W-1];
  integer chain;
  integer step;

  task shift;
    begin
      for (step = 0; step < steps; step = step + 1) begin
        for (chain = 0; chain < `SCAN_W; chain = chain + 1)
          scan_in[chain] = pattern(chain, step);
        @(posedge clk);
        @(negedge clk);
        for (chain = 0; chain < `SCAN_W; chain = chain + 1) begin
          seen[chain][step] = scan_out[chain] === 1'b1;
          known[chain][step] = scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1;
        end
      end
    end
  endtask

  // CHECK
  // The marker's first output step gives the length, its polarity the inversion,
  // and every bit after the chain has filled must match the pattern.
  integer measured;
  integer polarity;
  integer errors;
  integer window;
  integer i;
  integer passed = 0;
  integer failed = 0;

  task check_chain(input integer chain);
    reg [MARK_W-1:0] bits;
    reg window_known;
    begin
      measured = -1;
      polarity = -1;
      for (step = MARK_W - 1; step < steps && measured < 0; step = step + 1) begin
        window_known = 1'b1;
        for (i = 0; i < MARK_W; i = i + 1) begin
          bits[MARK_W - 1 - i] = seen[chain][step - MARK_W + 1 + i];
          window_known = window_known & known[chain][step - MARK_W + 1 + i];
        end
        if (window_known && (bits == MARK || bits == ~MARK)) begin
          measured = step - MARK_W + 1 - (MARK_AT + MARK_STEP * chain) + 1;
          polarity = bits == MARK ? 0 : 1;
        end
      end
      errors = 0;
      for (step = length[chain] - 1; step < steps; step = step + 1)
        if (!known[chain][step] || seen[chain][step] !== (pattern(chain, step - length[chain] + 1) ^ (inverts[chain] != 0)))
          errors = errors + 1;
      if (measured == length[chain] && polarity == inverts[chain] && errors == 0) begin
        passed = passed + 1;
        $display("CHECK PASS chain %0d: %0d flops, inverts %0d, %0d bits compared",
                 chain, measured, polarity, steps - length[chain] + 1);
      end else begin
        failed = failed + 1;
        $display("CHECK FAIL chain %0d: netlist %0d flops inverts %0d, shift %0d flops inverts %0d, %0d bits wrong",
                 chain, length[chain], inverts[chain], measured, polarity, errors);
      end
    end
  endtask

  initial begin
    read_table;
    shift;
    for (window = 0; window < `SCAN_W; window = window + 1)
      if (listed[window])
        check_chain(window);
      else begin
        failed = failed + 1;
        $display("CHECK FAIL chain %0d: not in the chain table", window);
      end
    $finish;
  end

endmodule
