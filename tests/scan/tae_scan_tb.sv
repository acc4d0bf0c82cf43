// ------------------------------------------------------------------
// tae_scan_tb.sv
// Scan shift testbench for the tae layout netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tae_scan_tb;

  // Chain count, lengths and scan_out polarity of the database
  `include "scan_chain_sizes.svh"

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------

  // A random load of more than twice the longest chain, a flush of
  // zeros, a flush of ones, and random data that pushes the ones out
  localparam int RANDOM_EDGES = 2 * LONGEST + 100;
  localparam int FLUSH_EDGES  = LONGEST + 50;
  localparam int ZEROS_FIRST  = RANDOM_EDGES + 1;
  localparam int ONES_FIRST   = RANDOM_EDGES + FLUSH_EDGES + 1;
  localparam int TAIL_FIRST   = RANDOM_EDGES + 2 * FLUSH_EDGES + 1;
  localparam int EDGES        = RANDOM_EDGES + 3 * FLUSH_EDGES;

  // sent[e][c] is the value on scan_in[c] at shift edge e
  logic [CHAINS-1:0] sent [EDGES + 1];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic make_pattern();
    logic [31:0] state [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * chain;

    sent[0] = '0;
    for (int shift_edge = 1; shift_edge <= EDGES; shift_edge++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        if (shift_edge >= ZEROS_FIRST && shift_edge < ONES_FIRST)
          sent[shift_edge][chain] = 1'b0;
        else if (shift_edge >= ONES_FIRST && shift_edge < TAIL_FIRST)
          sent[shift_edge][chain] = 1'b1;
        else
          sent[shift_edge][chain] = state[chain][0];
      end
  endtask

  // ----------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------

  // Shift clock, 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tae dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .probe_data    ('0),
    .probe_valid   (1'b0),
    .probe_time    ('0),
    .xtrig_in      ('0),
    .xtrig_out     (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_phase   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // seen[c][k] is the QN of flip-flop k of chain c, corrected for the
  // inversions from scan_in[c], so after edge e it must equal the bit
  // sent on edge e - k
  logic seen [CHAINS][LONGEST];

  `include "scan_chain_taps.svh"

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  localparam int RANDOM_DATA = 0;
  localparam int ZERO_FLUSH  = 1;
  localparam int ONE_FLUSH   = 2;

  int out_bits           [CHAINS][3];
  int out_errors         [CHAINS];
  int flop_errors        [CHAINS];
  int first_bad_position [CHAINS];
  int first_bad_edge     [CHAINS];

  function automatic int segment(int shift_edge);
    if (shift_edge >= ZEROS_FIRST && shift_edge < ONES_FIRST)
      return ZERO_FLUSH;
    if (shift_edge >= ONES_FIRST && shift_edge < TAIL_FIRST)
      return ONE_FLUSH;
    return RANDOM_DATA;
  endfunction

  // Every flip-flop is checked after every edge. After edge e, scan_out
  // carries the bit sent on edge e - L + 1, which a tester strobing on
  // the next edge receives exactly L edges after sending it.
  task automatic check_edge(int shift_edge);
    int entered;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain] && position < shift_edge; position++)
        if (seen[chain][position] !== sent[shift_edge - position][chain]) begin
          flop_errors[chain]++;
          if (first_bad_position[chain] < 0 || position < first_bad_position[chain])
            first_bad_position[chain] = position;
        end

      entered = shift_edge - CHAIN_LENGTH[chain] + 1;
      if (entered >= 1) begin
        out_bits[chain][segment(entered)]++;
        if ((scan_out[chain] ^ OUT_INVERTED[chain]) !== sent[entered][chain]) begin
          out_errors[chain]++;
          if (first_bad_edge[chain] < 0)
            first_bad_edge[chain] = entered;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Shift and report
  // ----------------------------------------------------------------

  initial begin
    int failed;

    make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_bits[chain]           = '{0, 0, 0};
      out_errors[chain]         = 0;
      flop_errors[chain]        = 0;
      first_bad_position[chain] = -1;
      first_bad_edge[chain]     = -1;
    end

    // Inputs change at the falling edge, half a period from the shift
    for (int shift_edge = 1; shift_edge <= EDGES; shift_edge++) begin
      scan_in = sent[shift_edge];
      @(posedge clk);
      @(negedge clk);
      check_edge(shift_edge);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("CHAIN %0d LENGTH %0d OUT %0s RANDOM %0d ZEROS %0d ONES %0d",
             chain, CHAIN_LENGTH[chain], OUT_INVERTED[chain] ? "inverted" : "true",
             out_bits[chain][RANDOM_DATA], out_bits[chain][ZERO_FLUSH], out_bits[chain][ONE_FLUSH]);
      $display(" OUT_ERRORS %0d FLOP_ERRORS %0d FIRST_BAD_POSITION %0d FIRST_BAD_EDGE %0d",
               out_errors[chain], flop_errors[chain], first_bad_position[chain], first_bad_edge[chain]);
      if (CHAIN_LENGTH[chain] < 1 || out_errors[chain] != 0 || flop_errors[chain] != 0
          || out_bits[chain][RANDOM_DATA] < 2 * LONGEST
          || out_bits[chain][ZERO_FLUSH] != FLUSH_EDGES || out_bits[chain][ONE_FLUSH] != FLUSH_EDGES)
        failed++;
    end

    if (failed != 0)
      $fatal(1, "SCAN BENCH FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN BENCH PASS: %0d edges", EDGES);
    $finish;
  end

endmodule
