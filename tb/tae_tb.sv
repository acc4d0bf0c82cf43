// ------------------------------------------------------------------
// tae_tb.sv
// Self-checking top-level testbench
// ------------------------------------------------------------------

module tae_tb;
  import tae_model_pkg::*;

  localparam int ENGINES = 6;

  // ----------------------------------------------------------------
  // Clock, resets and design
  // ----------------------------------------------------------------

  real  period_ns;
  logic clk       = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [255:0] probe_data    = '0;
  logic         probe_valid   = 1'b0;
  logic [47:0]  probe_time    = '0;
  logic [7:0]   xtrig_in      = '0;
  logic [7:0]   xtrig_out;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic         s_axi_phase;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  tae dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .probe_data    (probe_data),
    .probe_valid   (probe_valid),
    .probe_time    (probe_time),
    .xtrig_in      (xtrig_in),
    .xtrig_out     (xtrig_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_phase   (s_axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Reset pins as the synchronizers see them on each core edge
  bit rst_fell;
  bit reg_rst_fell;
  bit rst_at_edge;
  bit reg_rst_at_edge;
  bit rst_low_seen;
  bit reg_rst_low_seen;

  always @(negedge rst_n)
    rst_fell = 1'b1;

  always @(negedge reg_rst_n)
    reg_rst_fell = 1'b1;

  always @(posedge clk) begin
    rst_at_edge      = rst_n;
    rst_low_seen     = rst_fell || !rst_n;
    rst_fell         = 1'b0;
    reg_rst_at_edge  = reg_rst_n;
    reg_rst_low_seen = reg_rst_fell || !reg_rst_n;
    reg_rst_fell     = 1'b0;
  end

  // ----------------------------------------------------------------
  // Monitor: steps the model and compares every output after every core edge
  // ----------------------------------------------------------------

  tae_model model;
  event     tick;
  longint   cycle         = 0;
  longint   cycle_limit   = 40000;
  bit       register_edge = 1'b0;
  bit       phase_seen    = 1'b0;
  bit       checking      = 1'b0;
  outputs_t now_out;
  outputs_t before_out;
  bit       aw_done_now;
  bit       w_done_now;
  bit       ar_done_now;
  bit       b_done_now;
  bit       r_done_now;
  bit [1:0] b_resp_now;
  bit [1:0] r_resp_now;
  bit [31:0] r_data_now;
  int       bench_errors  = 0;
  string    test_name;

  function automatic outputs_t sample_outputs();
    outputs_t o;
    o.xtrig_out = xtrig_out;
    o.awready   = s_axi_awready;
    o.wready    = s_axi_wready;
    o.arready   = s_axi_arready;
    o.bvalid    = s_axi_bvalid;
    o.bresp     = s_axi_bresp;
    o.rvalid    = s_axi_rvalid;
    o.rdata     = s_axi_rdata;
    o.rresp     = s_axi_rresp;
    o.phase     = s_axi_phase;
    o.scan_out  = scan_out;
    return o;
  endfunction

  initial begin : monitor
    pins_t pins;
    forever begin
      @(posedge clk);
      #(period_ns * 0.2);
      cycle++;
      register_edge = phase_seen;
      before_out    = now_out;

      // Handshakes on this edge, from the values before it
      aw_done_now = register_edge && s_axi_awvalid && before_out.awready;
      w_done_now  = register_edge && s_axi_wvalid && before_out.wready;
      ar_done_now = register_edge && s_axi_arvalid && before_out.arready;
      b_done_now  = register_edge && s_axi_bready && before_out.bvalid;
      r_done_now  = register_edge && s_axi_rready && before_out.rvalid;
      b_resp_now  = before_out.bresp;
      r_resp_now  = before_out.rresp;
      r_data_now  = before_out.rdata;

      if (checking) begin
        pins.probe_data       = probe_data;
        pins.probe_valid      = probe_valid;
        pins.probe_time       = probe_time;
        pins.xtrig_in         = xtrig_in;
        pins.rst_n            = rst_at_edge;
        pins.rst_low_seen     = rst_low_seen;
        pins.reg_rst_n        = reg_rst_at_edge;
        pins.reg_rst_low_seen = reg_rst_low_seen;
        pins.test_mode        = test_mode;
        pins.register_edge    = register_edge;
        pins.awaddr           = s_axi_awaddr;
        pins.awvalid          = s_axi_awvalid;
        pins.wdata            = s_axi_wdata;
        pins.wstrb            = s_axi_wstrb;
        pins.wvalid           = s_axi_wvalid;
        pins.bready           = s_axi_bready;
        pins.araddr           = s_axi_araddr;
        pins.arvalid          = s_axi_arvalid;
        pins.rready           = s_axi_rready;
        model.step(pins);
      end
      now_out = sample_outputs();
      if (checking)
        model.check(now_out, register_edge);
      phase_seen = now_out.phase;

      if (cycle >= cycle_limit) begin
        bench_fail($sformatf("watchdog: run still going after %0d core cycles", cycle));
        finish_run();
      end
      if (model != null && model.errors > model.error_limit)
        finish_run();
      -> tick;
    end
  end

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH FAIL: %s: core edge %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void expect_value(string what, longint seen, longint expected);
    if (seen != expected)
      bench_fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  task automatic finish_run();
    int total = bench_errors + (model == null ? 0 : model.errors);
    $display("%s: %0d core cycles, %0d records written, %0d dropped, %0d samples evaluated",
             test_name, cycle, model.records_written, model.records_dropped, model.samples_evaluated);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, total);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Probe driver
  // ----------------------------------------------------------------

  typedef struct {
    bit [255:0] data;
    bit         valid;
    bit [7:0]   xtrig;
  } word_t;

  word_t      script [longint];
  int         valid_percent = 0;
  int         xtrig_percent = 0;
  bit [7:0]   xtrig_lanes   = 8'h00;
  bit [31:0]  field0_fixed  = 32'h0;
  bit         field0_hold   = 1'b0;
  bit [47:0]  time_base     = 48'h0001_2000_0000;

  function automatic bit [255:0] random_word();
    /* verilator no_inline_task */
    bit [255:0] w;
    for (int i = 0; i < 8; i++)
      w[32 * i +: 32] = $urandom;
    return w;
  endfunction

  // A random word with field 0 (bytes 0 to 3) set to a tag
  function automatic bit [255:0] tag_word(bit [31:0] tag);
    /* verilator no_inline_task */
    bit [255:0] w = random_word();
    w[31:0] = tag;
    return w;
  endfunction

  function automatic void schedule_word(longint edge_number, bit [255:0] data, bit valid, bit [7:0] xtrig = 8'h00);
    if (edge_number <= cycle)
      bench_fail($sformatf("bench fault: probe word scheduled for past edge %0d", edge_number));
    script[edge_number] = '{data: data, valid: valid, xtrig: xtrig};
  endfunction

  // Words are driven a little after the AXI master, so a test can still schedule
  // the very next edge from the same tick.
  initial begin : probe_driver
    longint target;
    word_t  w;
    forever begin
      @(tick);
      #(period_ns * 0.05);
      begin
        target = cycle + 1;
        if (script.exists(target)) begin
          w = script[target];
          script.delete(target);
        end else begin
          w.data  = random_word();
          w.valid = ($urandom_range(99) < valid_percent);
          w.xtrig = 8'h00;
          for (int lane = 0; lane < 8; lane++)
            if (xtrig_lanes[lane] && $urandom_range(99) < xtrig_percent)
              w.xtrig[lane] = 1'b1;
          if (field0_hold)
            w.data[31:0] = field0_fixed;
        end
        probe_data  = w.data;
        probe_valid = w.valid;
        xtrig_in    = w.xtrig;
        probe_time  = time_base + 48'(target);
      end
    end
  end

  // ----------------------------------------------------------------
  // AXI4-Lite master on the register edges that s_axi_phase announces
  // ----------------------------------------------------------------

  longint last_aw_edge;
  longint last_w_edge;
  longint last_b_edge;
  longint last_ar_edge;
  longint last_r_edge;
  bit     master_abort = 1'b0;

  task automatic wait_ticks(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_register_tick();
    do
      @(tick);
    while (!register_edge);
  endtask

  task automatic wait_register_edges(int count);
    repeat (count) wait_register_tick();
  endtask

  task automatic drive_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                             output bit [1:0] resp, input int data_lag, input int address_lag,
                             input int response_lag, input bit start_now);
    int k = 0;
    bit aw_ok = 1'b0;
    bit w_ok = 1'b0;
    resp = 2'b11;
    if (!start_now)
      wait_register_tick();
    forever begin
      if (!aw_ok && k >= address_lag) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_ok && k >= data_lag) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobes;
        s_axi_wvalid = 1'b1;
      end
      wait_register_tick();
      k++;
      if (aw_done_now) begin
        aw_ok         = 1'b1;
        s_axi_awvalid = 1'b0;
        last_aw_edge  = cycle;
      end
      if (w_done_now) begin
        w_ok         = 1'b1;
        s_axi_wvalid = 1'b0;
        last_w_edge  = cycle;
      end
      if (aw_ok && w_ok)
        break;
      if (master_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      if (k > 400) begin
        bench_fail($sformatf("write to %03h: address or data never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    k = 0;
    forever begin
      if (k >= response_lag)
        s_axi_bready = 1'b1;
      wait_register_tick();
      k++;
      if (b_done_now) begin
        resp         = b_resp_now;
        s_axi_bready = 1'b0;
        last_b_edge  = cycle;
        break;
      end
      if (master_abort) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (k > 400) begin
        bench_fail($sformatf("write to %03h: no write response", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic drive_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                            input int response_lag, input bit start_now);
    int k = 0;
    resp = 2'b11;
    data = '0;
    if (!start_now)
      wait_register_tick();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      wait_register_tick();
      k++;
      if (ar_done_now) begin
        s_axi_arvalid = 1'b0;
        last_ar_edge  = cycle;
        break;
      end
      if (master_abort) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (k > 400) begin
        bench_fail($sformatf("read of %03h: address never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    k = 0;
    forever begin
      if (k >= response_lag)
        s_axi_rready = 1'b1;
      wait_register_tick();
      k++;
      if (r_done_now) begin
        data         = r_data_now;
        resp         = r_resp_now;
        s_axi_rready = 1'b0;
        last_r_edge  = cycle;
        break;
      end
      if (master_abort) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (k > 400) begin
        bench_fail($sformatf("read of %03h: no read response", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  // Each channel pair has one process of its own, so the handshake code is
  // built once and not inlined at every call. A caller that starts on a
  // register tick is served in the same time step.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobes;
    int        data_lag;
    int        address_lag;
    int        response_lag;
    bit        start_now;
  } request_t;

  request_t  write_request;
  request_t  read_request;
  bit [1:0]  write_result;
  bit [1:0]  read_result;
  bit [31:0] read_value;
  bit        write_owned = 1'b0;
  bit        read_owned  = 1'b0;
  bit        write_go    = 1'b0;
  bit        read_go     = 1'b0;

  initial begin : write_channel
    forever begin
      wait (write_go);
      drive_write(write_request.address, write_request.data, write_request.strobes, write_result,
                  write_request.data_lag, write_request.address_lag, write_request.response_lag,
                  write_request.start_now);
      write_go = 1'b0;
    end
  end

  initial begin : read_channel
    forever begin
      wait (read_go);
      drive_read(read_request.address, read_value, read_result, read_request.response_lag,
                 read_request.start_now);
      read_go = 1'b0;
    end
  end

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                           output bit [1:0] resp, input int data_lag = 0, input int address_lag = 0,
                           input int response_lag = 0, input bit start_now = 1'b0);
    wait (!write_owned);
    write_owned   = 1'b1;
    write_request = '{address: address, data: data, strobes: strobes, data_lag: data_lag,
                      address_lag: address_lag, response_lag: response_lag, start_now: start_now};
    write_go      = 1'b1;
    wait (!write_go);
    resp        = write_result;
    write_owned = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                          input int response_lag = 0, input bit start_now = 1'b0);
    wait (!read_owned);
    read_owned   = 1'b1;
    read_request = '{address: address, data: 32'h0, strobes: 4'h0, data_lag: 0, address_lag: 0,
                     response_lag: response_lag, start_now: start_now};
    read_go      = 1'b1;
    wait (!read_go);
    data       = read_value;
    resp       = read_result;
    read_owned = 1'b0;
  endtask

  bit trace = 1'b0;

  task automatic write_register(input bit [11:0] address, input bit [31:0] data,
                                input bit [3:0] strobes = 4'hF, input bit [1:0] expected = RESP_OKAY);
    bit [1:0] resp;
    axi_write(address, data, strobes, resp, 0, 0, 0, register_edge);
    if (trace)
      $display("%0d: write %03h %08h strobes %h resp %02b", cycle, address, data, strobes, resp);
    if (resp !== expected)
      bench_fail($sformatf("write to %03h answered %02b, expected %02b", address, resp, expected));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data,
                               input bit [1:0] expected = RESP_OKAY);
    bit [1:0] resp;
    axi_read(address, data, resp, 0, register_edge);
    if (trace)
      $display("%0d: read %03h %08h resp %02b", cycle, address, data, resp);
    if (resp !== expected)
      bench_fail($sformatf("read of %03h answered %02b, expected %02b", address, resp, expected));
  endtask

  // ----------------------------------------------------------------
  // Programs
  // ----------------------------------------------------------------

  // Functions that only compute carry no_inline_task, because Verilator
  // otherwise copies them into every call inside the run tasks, and the
  // bench then takes many minutes to compile.

  function automatic predicate_entry_t field_equal(int offset, bit [31:0] mask, bit [31:0] value,
                                                   bit invert = 1'b0);
    return '{offset: 5'(offset), mask: mask, op_a: value, op_b: 32'h0, range: 1'b0, invert: invert,
             source: 1'b0};
  endfunction

  function automatic predicate_entry_t field_range(int offset, bit [31:0] mask, bit [31:0] low,
                                                   bit [31:0] high, bit invert = 1'b0);
    return '{offset: 5'(offset), mask: mask, op_a: low, op_b: high, range: 1'b1, invert: invert,
             source: 1'b0};
  endfunction

  function automatic predicate_entry_t xtrig_watch(int lane, bit invert = 1'b0);
    return '{offset: 5'(lane), mask: 32'h1, op_a: 32'h1, op_b: 32'h0, range: 1'b0, invert: invert,
             source: 1'b1};
  endfunction

  function automatic predicate_entry_t tag_equal(bit [31:0] tag);
    return field_equal(0, 32'hFFFF_FFFF, tag);
  endfunction

  function automatic predicate_entry_t always_true();
    return field_equal(0, 32'h0, 32'h0);
  endfunction

  // Engine e, state i: set its predicate and sources
  function automatic void set_state(ref program_t setup, input int e, input int i, input int psel,
                                    input bit start = 1'b0, input bit pred_en = 1'b0,
                                    input bit self_en = 1'b0, input int jump = -1,
                                    input bit accept = 1'b0, input bit fail = 1'b0);
    /* verilator no_inline_task */
    setup.engines[e].states[i] = '{psel: 4'(psel), jump: 5'(jump < 0 ? i : jump), pred_en: pred_en,
                                   self_en: self_en, start: start, accept: accept, fail: fail};
  endfunction

  function automatic void set_counter(ref program_t setup, input int e, input int c, input int bound,
                                      input int min, input int max, input int exit_pred);
    /* verilator no_inline_task */
    setup.engines[e].counters[c] = '{bound: 5'(bound), min: 12'(min), max: 12'(max),
                                     exit_pred: 4'(exit_pred)};
  endfunction

  // Writes every row that holds image bits, skipping staging words that already match
  task automatic write_scenario(input int scenario, input program_t setup);
    image_t image = encode_program(setup, ENGINES);
    image_t used  = used_bits(ENGINES);
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < 8; j++) begin
        bit [255:0] row      = image[2048 * m + 256 * j +: 256];
        bit [255:0] row_used = used[2048 * m + 256 * j +: 256];
        if (row_used == '0)
          continue;
        for (int w = 0; w < 8; w++)
          if (model.stage_known[w] != '1 || model.stage[w] != row[32 * w +: 32])
            write_register(ADDR_STAGE + 12'(4 * w), row[32 * w +: 32]);
        write_register(ADDR_COMMIT, {24'b0, 2'(m), 6'(8 * scenario + j)});
      end
    end
  endtask

  // LOAD over AXI, then wait until the new program evaluates samples
  task automatic load_scenario(input int scenario);
    write_register(ADDR_LOAD, 32'(scenario));
    wait_ticks(2);
    while (cycle < model.load_start_last + 12 || model.pending_valid)
      wait_ticks(1);
  endtask

  task automatic wait_fifo_settled();
    int guard = 0;
    while (!model.fifo_settled(10)) begin
      wait_ticks(1);
      if (++guard > 2000) begin
        bench_fail("bench fault: FIFO never settles");
        return;
      end
    end
  endtask

  // Reads the front record once it has been in the FIFO long enough to be certain
  task automatic read_record(output bit [127:0] record);
    bit [31:0] word;
    int        guard = 0;
    while (model.fifo_count() == 0 || !model.fifo_settled(10)) begin
      wait_ticks(1);
      if (++guard > 3000) begin
        bench_fail("expected record never reached the FIFO");
        record = '0;
        return;
      end
    end
    for (int w = 0; w < 4; w++) begin
      read_register(ADDR_EVENT + 12'(4 * w), word);
      record[32 * w +: 32] = word;
    end
  endtask

  task automatic drain_records(output int count);
    bit [127:0] record;
    count = 0;
    wait_ticks(12);
    wait_fifo_settled();
    while (model.fifo_count() > 0) begin
      read_record(record);
      count++;
      wait_fifo_settled();
    end
  endtask

  function automatic longint record_field(bit [127:0] record, int low, int width);
    return longint'((record >> low) & ((128'h1 << width) - 1));
  endfunction

  // Bring both domains out of the power-up reset. The pins fall after time 0
  // and before the first clock edge, so that the synchronizers see a falling
  // edge and clear whatever state the simulator started them in, because the
  // register clock may not run before its reset has acted.
  task automatic power_up();
    #(period_ns * 0.3);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_ticks(8);
    model = new(ENGINES, test_name);
    model.start_in_reset(cycle);
    model.trace = trace;
    checking = 1'b1;
    wait_ticks(2);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    while (model.core_in_reset() || model.reg_in_reset())
      wait_ticks(1);
    wait_ticks(4);
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Every engine inert and every predicate always true
  function automatic program_t blank_program();
    /* verilator no_inline_task */
    program_t setup = empty_program();
    for (int e = 0; e < MAX_ENGINES; e++)
      for (int i = 0; i < 32; i++)
        setup.engines[e].states[i].jump = 5'd0;
    return setup;
  endfunction

  // Jump fields of a used engine point at their own state, which means no jump
  function automatic void use_engine(ref program_t setup, input int e);
    /* verilator no_inline_task */
    for (int i = 0; i < 32; i++)
      setup.engines[e].states[i].jump = 5'(i);
  endfunction

  function automatic bit [47:0] time_of(longint edge_number);
    return time_base + 48'(edge_number);
  endfunction

  // Reads records until the FIFO is empty and returns them in order
  task automatic collect_records(ref bit [127:0] records [$]);
    bit [127:0] record;
    records.delete();
    wait_ticks(12);
    wait_fifo_settled();
    while (model.fifo_count() > 0) begin
      read_record(record);
      records.push_back(record);
      wait_fifo_settled();
    end
  endtask

  function automatic int count_loads(bit [127:0] records [$], output string order);
    int loads = 0;
    order = "";
    foreach (records[i])
      if (records[i][REC_LOAD]) begin
        loads++;
        order = {order, $sformatf("%0d", record_field(records[i], REC_SCENARIO, 3))};
      end
    return loads;
  endfunction

  // Register edge after which s_axi_bvalid last rose
  longint bvalid_rise_edge = 0;
  always @(tick)
    if (now_out.bvalid && !before_out.bvalid)
      bvalid_rise_edge = cycle;

  // ----------------------------------------------------------------
  // Workload: sustained samples, throughput and trigger latency
  // ----------------------------------------------------------------

  // The marker takes the last engine, so the programs above it are
  // dropped at small engine counts
  localparam int MARKER = ENGINES - 1;

  function automatic program_t workload_program();
    /* verilator no_inline_task */
    program_t p = blank_program();
    p.predicates[0]  = field_equal(0, 32'h1, 32'h1);
    p.predicates[1]  = field_equal(4, 32'h3, 32'h0);
    p.predicates[2]  = field_equal(31, 32'h8000_0000, 32'h8000_0000);
    p.predicates[3]  = field_range(12, 32'hFF, 32'h00, 32'h3F);
    p.predicates[4]  = field_range(17, 32'hFF00, 32'h0000, 32'hBF00, 1'b1);
    p.predicates[5]  = xtrig_watch(2);
    p.predicates[6]  = always_true();
    p.predicates[7]  = field_equal(20, 32'h7, 32'h5);
    p.predicates[8]  = field_equal(24, 32'h3, 32'h0);
    p.predicates[9]  = field_equal(8, 32'hFFFF_FFFF, 32'hA5A5_5A5A);
    p.predicates[10] = field_equal(1, 32'hFC, 32'h30);
    p.predicates[11] = field_equal(3, 32'h1, 32'h0, 1'b1);
    p.predicates[12] = xtrig_watch(7, 1'b1);
    p.predicates[13] = field_range(9, 32'hFFFF, 32'h4000, 32'h3FFF, 1'b1);
    p.predicates[14] = field_range(28, 32'hFFFF_0000, 32'h0, 32'h3FFF_FFFF);
    p.predicates[15] = field_equal(16, 32'h1, 32'h1);

    // Request then acknowledge 3 to 9 samples later, counted
    use_engine(p, 0);
    set_state(p, 0, 0, 10, .start(1));
    set_state(p, 0, 1, 6, .pred_en(1), .self_en(1));
    set_state(p, 0, 2, 7, .pred_en(1), .accept(1));
    set_counter(p, 0, 0, 1, 3, 9, 7);
    p.engines[0].accept_mask = 8'h01;
    p.engines[0].fail_mask   = 8'h02;

    // Unrolled window with jumps back into the chain
    use_engine(p, 1);
    set_state(p, 1, 0, 10, .start(1));
    set_state(p, 1, 1, 11, .pred_en(1));
    set_state(p, 1, 2, 15, .pred_en(1));
    set_state(p, 1, 3, 2, .pred_en(1));
    set_state(p, 1, 4, 3, .pred_en(1), .fail(1));
    set_state(p, 1, 5, 8, .jump(1));
    set_state(p, 1, 6, 7, .pred_en(1), .accept(1));
    p.engines[1].accept_mask = 8'h04;
    p.engines[1].fail_mask   = 8'h02;

    // Repetition held by a self-loop, second counter
    use_engine(p, 2);
    set_state(p, 2, 0, 3, .start(1));
    set_state(p, 2, 1, 15, .pred_en(1), .self_en(1));
    set_state(p, 2, 2, 8, .pred_en(1));
    set_state(p, 2, 3, 10, .pred_en(1), .self_en(1), .accept(1));
    set_counter(p, 2, 1, 1, 4, 6, 14);
    p.engines[2].accept_mask = 8'h04;
    p.engines[2].fail_mask   = 8'h08;

    // Held cross-trigger input opens a chain
    use_engine(p, 3);
    set_state(p, 3, 0, 5, .start(1));
    set_state(p, 3, 1, 12, .pred_en(1));
    set_state(p, 3, 2, 11, .pred_en(1), .self_en(1));
    set_state(p, 3, 3, 7, .pred_en(1));
    set_state(p, 3, 4, 10, .pred_en(1), .accept(1));
    p.engines[3].accept_mask = 8'h08;

    // Two counters on one state
    use_engine(p, 4);
    set_state(p, 4, 0, 1, .start(1));
    set_state(p, 4, 1, 6, .pred_en(1), .self_en(1));
    set_state(p, 4, 2, 10, .pred_en(1), .accept(1));
    set_counter(p, 4, 0, 1, 2, 12, 7);
    set_counter(p, 4, 1, 1, 5, 8, 3);
    p.engines[4].accept_mask = 8'h40;
    p.engines[4].fail_mask   = 8'h40;

    if (MARKER > 5) begin
      // Ten states with loops back through jumps
      use_engine(p, 5);
      set_state(p, 5, 0, 0, .start(1));
      for (int i = 1; i < 10; i++)
        set_state(p, 5, i, (i % 2 == 0) ? 15 : 2, .pred_en(1));
      set_state(p, 5, 5, 11, .pred_en(1), .jump(2));
      set_state(p, 5, 7, 4, .pred_en(1), .jump(3));
      set_state(p, 5, 9, 1, .pred_en(1), .accept(1));
      p.engines[5].accept_mask = 8'h10;
    end

    if (MARKER > 6) begin
      // Long chain
      use_engine(p, 6);
      set_state(p, 6, 0, 3, .start(1));
      for (int i = 1; i < 14; i++)
        set_state(p, 6, i, (i % 3 == 0) ? 0 : ((i % 3 == 1) ? 15 : 11), .pred_en(1));
      set_state(p, 6, 13, 2, .pred_en(1), .accept(1));
      p.engines[6].accept_mask = 8'h20;
    end

    // Marker for the latency figure, and a rare failure
    use_engine(p, MARKER);
    set_state(p, MARKER, 0, 9, .start(1), .accept(1));
    set_state(p, MARKER, 1, 10, .start(1));
    set_state(p, MARKER, 2, 7, .pred_en(1));
    set_state(p, MARKER, 3, 4, .pred_en(1), .fail(1));
    p.engines[MARKER].accept_mask = 8'h80;
    p.engines[MARKER].fail_mask   = 8'h40;
    return p;
  endfunction

  bit drain_running = 1'b0;

  task automatic drain_loop();
    bit [127:0] record;
    drain_running = 1'b1;
    while (drain_running) begin
      if (model.fifo_count() > 0 && model.fifo_settled(10))
        read_record(record);
      else
        wait_ticks(1);
    end
  endtask

  task automatic test_workload();
    localparam int WINDOW = 6000;
    longint start_edge;
    longint evaluated_before;
    int     errors_before;
    longint evaluated;
    real    gbps;
    int     latency_max = 0;
    int     count;

    cycle_limit = 20000;
    power_up();
    write_scenario(1, workload_program());
    load_scenario(1);

    xtrig_lanes   = 8'hFF;
    xtrig_percent = 4;
    fork
      drain_loop();
    join_none

    // Samples on every edge from start_edge to start_edge + WINDOW - 1
    valid_percent    = 100;
    start_edge       = cycle + 1;
    evaluated_before = model.samples_evaluated;
    errors_before    = model.errors;
    for (int k = 0; k < 3; k++) begin
      longint driven;
      int     latency = -1;
      wait_ticks(WINDOW / 4);

      // Probe pin to cross-trigger pin: the word is on the pins after tick "driven"
      schedule_word(cycle + 1, random_word() & ~(256'hFFFF_FFFF << 64) | (256'hA5A5_5A5A << 64), 1'b1);
      driven = cycle;
      for (int t = 0; t < 12; t++) begin
        wait_ticks(1);
        if (now_out.xtrig_out[7] && latency < 0)
          latency = int'(cycle - driven);
      end
      if (latency < 0)
        bench_fail("marker sample never reached xtrig_out[7]");
      if (latency > latency_max)
        latency_max = latency;
    end
    wait_ticks(int'(start_edge + WINDOW - 1 - cycle));
    valid_percent = 0;
    xtrig_percent = 0;
    wait_ticks(8);
    evaluated = model.samples_evaluated - evaluated_before;
    if (model.errors != errors_before)
      evaluated = 0;
    gbps = real'(evaluated) * 256.0 / (real'(WINDOW) * period_ns);
    if (latency_max > 6)
      bench_fail($sformatf("trigger latency %0d core cycles, the limit is 6", latency_max));
    expect_value("trigger latency in core cycles", latency_max, 5);
    expect_value("samples seen at the outputs in the window", evaluated, WINDOW);

    wait_ticks(20);
    drain_running = 1'b0;
    wait_ticks(40);
    drain_records(count);
    $display("FIGURE probe_gbps %.1f", gbps);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // ----------------------------------------------------------------
  // Scenario write and load
  // ----------------------------------------------------------------

  // A configuration clock gate that opened on the falling edge inside its
  // load_en cycle, instead of the rising edge after it, would take the
  // same store row, since the store output is registered. The bits would
  // only be seen half a cycle early by the S2 and S3 registers of samples
  // taken on edges Ls+1 and Ls+2, which no engine evaluates, so no run can
  // show such a gate.

  task automatic test_scenario();
    program_t   a, b, c, d, e, f, g, h;
    bit [31:0]  value;
    bit [127:0] records [$];
    string      order;
    longint     start;
    longint     tick_edge;
    int         latency;
    int         latency_max;
    bit [1:0]   resp;

    cycle_limit = 70000;
    power_up();

    // Nothing loaded and event loads disabled after reset
    read_register(ADDR_STATUS, value);
    expect_value("STATUS armed after reset", value[5], 0);
    expect_value("STATUS event loads after reset", value[6], 0);
    expect_value("STATUS loading after reset", value[3], 0);
    expect_value("STATUS occupancy after reset", value[15:8], 0);

    // Staging words read back
    for (int w = 0; w < 8; w++)
      write_register(ADDR_STAGE + 12'(4 * w), 32'h1357_9BDF ^ (32'h0101_0101 << w));
    for (int w = 0; w < 8; w++) begin
      read_register(ADDR_STAGE + 12'(4 * w), value);
      expect_value($sformatf("STAGE%0d", w), value, 32'h1357_9BDF ^ (32'h0101_0101 << w));
    end

    // Two programs that share predicate index 0 (design review R8)
    a = blank_program();
    a.predicates[0] = tag_equal(32'hA000_0001);
    use_engine(a, 0);
    set_state(a, 0, 0, 0, .start(1), .accept(1));
    a.engines[0].accept_mask = 8'h01;
    b = blank_program();
    b.predicates[0] = tag_equal(32'hB000_0002);
    use_engine(b, 0);
    set_state(b, 0, 0, 0, .start(1), .accept(1));
    b.engines[0].accept_mask = 8'h01;
    write_scenario(1, a);
    write_scenario(2, b);

    load_scenario(1);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS scenario", value[2:0], 1);
    expect_value("STATUS armed", value[5], 1);
    expect_value("STATUS event loads after the first LOAD", value[6], 1);
    collect_records(records);

    valid_percent = 100;
    field0_fixed  = 32'hA000_0001;
    field0_hold   = 1'b1;
    wait_ticks(16);
    write_register(ADDR_LOAD, 32'd2);
    start = model.last_write_perform + 2;
    wait_ticks(24);
    expect_value("load start after LOAD", model.load_start_last, start);
    field0_fixed = 32'hB000_0002;
    wait_ticks(6);
    field0_hold   = 1'b0;
    valid_percent = 0;
    collect_records(records);
    foreach (records[i]) begin
      longint sample = longint'(record_field(records[i], REC_TIME, 48)) - longint'(time_base);
      if (records[i][REC_LOAD]) begin
        expect_value("load record scenario", record_field(records[i], REC_SCENARIO, 3), 2);
        expect_value("load record sample", sample, start - 2);
      end else if (sample >= start - 2 && sample <= start + 9) begin
        bench_fail($sformatf("record for sample %0d inside the load window %0d to %0d", sample, start - 2,
                             start + 9));
      end else if (sample > start + 9 && record_field(records[i], REC_SCENARIO, 3) != 2) begin
        bench_fail("record after the load carries the old scenario");
      end
    end

    // Event loads, a pending load and its replacement
    c = blank_program();
    c.predicates[0] = tag_equal(32'hC000_0003);
    use_engine(c, 0);
    set_state(c, 0, 0, 0, .start(1), .accept(1));
    c.engines[0].accept_mask = 8'h10;
    c.load_mask = 8'h10;
    c.load_next = 3'd4;
    d = blank_program();
    d.predicates[1] = tag_equal(32'hD000_0004);
    use_engine(d, 1);
    set_state(d, 1, 0, 1, .start(1), .accept(1));
    d.engines[1].accept_mask = 8'h02;
    e = blank_program();
    e.predicates[2] = tag_equal(32'hE000_0005);
    use_engine(e, 2);
    set_state(e, 2, 0, 2, .start(1), .accept(1));
    e.engines[2].accept_mask = 8'h04;
    f = blank_program();
    f.predicates[3] = tag_equal(32'hF000_0006);
    use_engine(f, 3);
    set_state(f, 3, 0, 3, .start(1), .accept(1));
    f.engines[3].accept_mask = 8'h08;
    write_scenario(3, c);
    write_scenario(4, d);
    write_scenario(5, e);
    write_scenario(6, f);

    // An accepted sample requests a load of load_next, five edges later
    valid_percent = 100;
    load_scenario(3);
    wait_ticks(5);
    start = cycle + 2 + 5;
    schedule_word(cycle + 2, tag_word(32'hC000_0003), 1'b1);
    wait_ticks(30);
    expect_value("event load start", model.load_start_last, start);
    schedule_word(cycle + 2, tag_word(32'hD000_0004), 1'b1);
    wait_ticks(10);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS scenario after the event load", value[2:0], 4);

    // A request from the last old sample waits as the pending load
    load_scenario(3);
    wait_register_tick();
    tick_edge = cycle;
    schedule_word(tick_edge + 3, tag_word(32'hC000_0003), 1'b1);
    axi_write(ADDR_LOAD, 32'd5, 4'hF, resp, 0, 0, 0, 1'b1);
    expect_value("LOAD performed on the planned edge", model.last_write_perform, tick_edge + 4);
    wait_ticks(40);
    expect_value("pending load start", model.load_start_last, tick_edge + 6 + LOAD_FREE);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS scenario after the pending load", value[2:0], 4);

    // A later LOAD replaces the pending request
    load_scenario(3);
    wait_register_tick();
    tick_edge = cycle;
    schedule_word(tick_edge + 3, tag_word(32'hC000_0003), 1'b1);
    axi_write(ADDR_LOAD, 32'd5, 4'hF, resp, 0, 0, 0, 1'b1);
    axi_write(ADDR_LOAD, 32'd6, 4'hF, resp, 0, 0, 0, 1'b1);
    if (model.last_write_perform + LOAD_CMD_DELAY > tick_edge + 6 + LOAD_FREE - 1)
      bench_fail("bench fault: second LOAD performed after the first load ended");
    wait_ticks(40);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS scenario after the replacement", value[2:0], 6);
    valid_percent = 0;
    collect_records(records);
    void'(count_loads(records, order));
    if (order != "34354356")
      bench_fail($sformatf("load records name scenarios %s, expected 34354356", order));

    // Commit and event load on one edge: the row is written first, the load follows
    valid_percent = 100;
    load_scenario(3);
    do
      wait_ticks(1);
    while (!phase_seen);
    schedule_word(cycle + 1, tag_word(32'hC000_0003), 1'b1);
    wait_register_tick();
    tick_edge = cycle;
    axi_write(ADDR_COMMIT, {24'b0, 2'd0, 6'd56}, 4'hF, resp, 0, 0, 0, 1'b1);
    expect_value("COMMIT performed on the planned edge", model.last_write_perform, tick_edge + 4);
    if (bvalid_rise_edge > tick_edge + 8)
      bench_fail($sformatf("COMMIT on an idle store answered on edge %0d, after the event load", bvalid_rise_edge));
    wait_ticks(30);
    expect_value("load start after a commit on the same edge", model.load_start_last,
                 tick_edge + 4 + COMMIT_CMD_DELAY + 1);

    // Commits under a continuous event-load trigger (design review R9)
    g = blank_program();
    g.predicates[0] = tag_equal(32'h6000_0007);
    use_engine(g, 0);
    set_state(g, 0, 0, 0, .start(1), .accept(1));
    g.engines[0].accept_mask = 8'h01;
    g.load_mask = 8'h01;
    g.load_next = 3'd6;
    write_scenario(6, g);
    h = blank_program();
    h.predicates[5] = tag_equal(32'h7000_0008);
    use_engine(h, 5);
    set_state(h, 5, 0, 5, .start(1), .accept(1));
    h.engines[5].accept_mask = 8'h20;
    valid_percent = 0;
    collect_records(records);
    valid_percent = 100;
    load_scenario(6);
    field0_fixed = 32'h6000_0007;
    field0_hold  = 1'b1;
    wait_ticks(40);
    fork
      begin
        bit [31:0] status;
        repeat (20) read_register(ADDR_STATUS, status);
      end
    join_none
    begin
      image_t image = encode_program(h, ENGINES);
      image_t used  = used_bits(ENGINES);
      latency_max = 0;
      for (int m = 0; m < 4; m++)
        for (int j = 0; j < 8; j++) begin
          bit [255:0] row = image[2048 * m + 256 * j +: 256];
          if (used[2048 * m + 256 * j +: 256] == '0)
            continue;
          for (int w = 0; w < 8; w++)
            if (model.stage_known[w] != '1 || model.stage[w] != row[32 * w +: 32])
              write_register(ADDR_STAGE + 12'(4 * w), row[32 * w +: 32]);
          write_register(ADDR_COMMIT, {24'b0, 2'(m), 6'(56 + j)});
          latency = int'(bvalid_rise_edge - model.last_write_perform);
          if (latency > latency_max)
            latency_max = latency;
        end
    end
    while (model.fifo_count() < 128)
      wait_ticks(1);
    wait_ticks(50);
    $display("%s: longest COMMIT response under continuous loads: %0d core cycles", test_name, latency_max);
    if (latency_max > 14)
      bench_fail($sformatf("COMMIT answered after %0d core cycles, more than 9 of waiting and the crossings",
                           latency_max));
    field0_hold = 1'b0;
    wait_ticks(60);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy after continuous loads", value[15:8], 128);
    valid_percent = 0;
    collect_records(records);
    expect_value("records kept through the overflow", records.size(), 128);

    // The committed scenario works, and its first record reports the drops
    load_scenario(7);
    valid_percent = 100;
    wait_ticks(4);
    schedule_word(cycle + 2, tag_word(32'h7000_0008), 1'b1);
    wait_ticks(20);
    valid_percent = 0;
    collect_records(records);
    if (records.size() < 2 || !records[0][REC_LOAD] || !records[0][REC_LOST_LOAD] ||
        record_field(records[0], REC_DROPPED, 16) == 0)
      bench_fail("first record after the overflow does not carry the drop count and lost_load");
    if (records.size() < 2 || record_field(records[1], REC_ACCEPT, 12) != 12'h020)
      bench_fail("scenario written under continuous loads does not accept its tag");

    // Random programs written and loaded one after the other
    random_phases(0, 12, 1200);
  endtask

  task automatic wait_until_tick(longint edge_number);
    if (cycle > edge_number)
      bench_fail($sformatf("bench fault: tick %0d already passed", edge_number));
    while (cycle < edge_number)
      wait_ticks(1);
  endtask

  // Tick after which the next edge is a register edge
  task automatic wait_phase_high();
    do
      wait_ticks(1);
    while (!phase_seen);
  endtask

  // Ends a freeze with no samples near the HIST_CTRL write, and checks the next index
  task automatic end_freeze(input int expected_next = -1);
    int        saved = valid_percent;
    bit [31:0] value;
    valid_percent = 0;
    wait_ticks(12);
    write_register(ADDR_HIST_CTRL, 32'h1);
    wait_ticks(12);
    if (expected_next >= 0) begin
      read_register(ADDR_HIST_STATUS, value);
      expect_value("HIST_STATUS frozen after HIST_CTRL", value[29], 0);
      expect_value("HIST_STATUS next index after HIST_CTRL", value[8:0], expected_next);
    end
    valid_percent = saved;
  endtask

  task automatic read_hist_entry(input int entry, input int word, output bit [31:0] value);
    write_register(ADDR_HIST_ADDR, 32'(entry));
    read_register(ADDR_HIST_DATA + 12'(4 * word), value);
  endtask

  // ----------------------------------------------------------------
  // Probe history
  // ----------------------------------------------------------------

  // Tagged samples on edges F and F + later, freeze_post 2, and HIST_CTRL
  // performed on F + 5. The later sample is kept (later 2) or its write is
  // cancelled (later 3), so it starts no freeze, although its decision on
  // F + 7 or F + 8 comes after the HIST_CTRL has taken effect on F + 6.
  task automatic hist_ctrl_meets_freeze(input int later);
    longint     first;
    int         freeze_at;
    bit [31:0]  value;
    bit [127:0] records [$];
    bit [1:0]   resp;
    int         saved = valid_percent;

    valid_percent = 0;
    collect_records(records);

    // Valid samples on every edge from F - 2 to F + 12
    wait_register_tick();
    first = cycle + 3;
    for (longint k = first - 2; k <= first + 12; k++)
      schedule_word(k, (k == first || k == first + later) ? tag_word(32'hF1EE_0001) : random_word(), 1'b1);

    // Started on register edge F + 1, the write is performed on F + 5
    wait_until_tick(first + 1);
    axi_write(ADDR_HIST_CTRL, 32'h1, 4'hF, resp, 0, 0, 0, 1'b1);
    if (model.last_write_perform != first + 5)
      bench_fail($sformatf("bench fault: HIST_CTRL performed on edge %0d, planned on %0d", model.last_write_perform,
                           first + 5));
    wait_ticks(30);
    freeze_at = model.freeze_index;

    // Samples from F + 6 on are written after the three of the first freeze
    read_register(ADDR_HIST_STATUS, value);
    expect_value($sformatf("HIST_STATUS frozen, tagged sample %0d after F", later), value[29], 0);
    expect_value($sformatf("HIST_STATUS freezing, tagged sample %0d after F", later), value[28], 0);
    expect_value($sformatf("HIST_STATUS freeze index, tagged sample %0d after F", later), value[24:16], freeze_at);
    expect_value($sformatf("HIST_STATUS next write index, tagged sample %0d after F", later), value[8:0],
                 (freeze_at + 10) % 512);

    collect_records(records);
    expect_value($sformatf("records of tagged samples 0 and %0d after F", later), records.size(), 2);
    if (records.size() == 2) begin
      expect_value("record time of the sample on F", record_field(records[0], REC_TIME, 48), time_of(first));
      expect_value("record freeze flag of the sample on F", records[0][REC_FREEZE], 1);
      expect_value("record index of the sample on F", record_field(records[0], REC_INDEX, 9), freeze_at);
      expect_value($sformatf("record time of the sample on F + %0d", later), record_field(records[1], REC_TIME, 48),
                   time_of(first + later));
      expect_value($sformatf("record freeze flag of the sample on F + %0d", later), records[1][REC_FREEZE], 0);
      expect_value($sformatf("record index of the sample on F + %0d", later), record_field(records[1], REC_INDEX, 9),
                   (freeze_at + later) % 512);
    end
    valid_percent = saved;
  endtask

  // Tagged sample on F and two samples after it, freeze_post 5, and
  // HIST_CTRL while three kept samples are still to come. Eight samples
  // after the HIST_CTRL then run past the point where it would have stopped.
  task automatic hist_ctrl_while_freezing();
    int         freeze_at;
    bit [31:0]  value;
    bit [127:0] records [$];
    int         saved = valid_percent;

    valid_percent = 0;
    collect_records(records);

    // Freezing, with three kept samples to come
    schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
    schedule_word(cycle + 3, random_word(), 1'b1);
    schedule_word(cycle + 4, random_word(), 1'b1);
    wait_ticks(20);
    freeze_at = model.freeze_index;
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freezing before HIST_CTRL", value[28], 1);
    expect_value("HIST_STATUS frozen before HIST_CTRL", value[29], 0);
    expect_value("HIST_STATUS freeze index before HIST_CTRL", value[24:16], freeze_at);
    expect_value("HIST_STATUS next index before HIST_CTRL", value[8:0], (freeze_at + 3) % 512);

    // HIST_CTRL ends the freeze at once
    write_register(ADDR_HIST_CTRL, 32'h1);
    wait_ticks(12);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freezing after HIST_CTRL while freezing", value[28], 0);
    expect_value("HIST_STATUS frozen after HIST_CTRL while freezing", value[29], 0);

    // Recording goes on past the samples the freeze would have kept
    for (int k = 2; k < 10; k++)
      schedule_word(cycle + k, random_word(), 1'b1);
    wait_ticks(20);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freezing after eight more samples", value[28], 0);
    expect_value("HIST_STATUS frozen after eight more samples", value[29], 0);
    expect_value("HIST_STATUS next index after eight more samples", value[8:0], (freeze_at + 11) % 512);

    // A new freeze request is honoured
    schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
    wait_ticks(20);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freezing on a request after HIST_CTRL", value[28], 1);
    expect_value("HIST_STATUS freeze index of a request after HIST_CTRL", value[24:16], (freeze_at + 11) % 512);

    collect_records(records);
    expect_value("records of the tagged samples around HIST_CTRL", records.size(), 2);
    if (records.size() == 2) begin
      expect_value("record freeze flag of the sample before HIST_CTRL", records[0][REC_FREEZE], 1);
      expect_value("record index of the sample before HIST_CTRL", record_field(records[0], REC_INDEX, 9), freeze_at);
      expect_value("record freeze flag of the sample after HIST_CTRL", records[1][REC_FREEZE], 1);
      expect_value("record index of the sample after HIST_CTRL", record_field(records[1], REC_INDEX, 9),
                   (freeze_at + 11) % 512);
    end

    end_freeze((freeze_at + 12) % 512);
    valid_percent = saved;
  endtask

  task automatic test_history();
    program_t   p;
    bit [31:0]  value;
    bit [127:0] records [$];
    int         freeze_at;
    int         entry;

    cycle_limit = 60000;
    power_up();
    p = blank_program();
    p.predicates[0] = tag_equal(32'hF1EE_0001);
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1), .accept(1));
    p.engines[0].accept_mask = 8'h04;
    p.freeze_mask = 8'h04;
    p.freeze_post = 9'd5;
    write_scenario(1, p);
    p.freeze_post = 9'd0;
    write_scenario(2, p);
    p.freeze_post = 9'd1;
    write_scenario(3, p);
    p.freeze_post = 9'd511;
    write_scenario(4, p);
    p.engines[0].accept_mask = 8'h01;
    p.freeze_mask = 8'h01;
    p.freeze_post = 9'd2;
    write_scenario(5, p);
    load_scenario(1);

    // Recording
    valid_percent = 100;
    wait_ticks(100);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freezing while recording", value[28], 0);
    expect_value("HIST_STATUS frozen while recording", value[29], 0);

    // Reads of entries that are written while they are read, and of an old one
    for (int k = 0; k < 8; k++) begin
      entry = (model.history_write_index() + 5 + k) % 512;
      read_hist_entry(entry, k, value);
    end
    read_hist_entry((model.history_write_index() + 400) % 512, 3, value);

    // A tagged sample freezes the history after five more samples
    schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
    wait_ticks(30);
    freeze_at = model.freeze_index;
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS frozen", value[29], 1);
    expect_value("HIST_STATUS freezing", value[28], 0);
    expect_value("HIST_STATUS freeze index", value[24:16], freeze_at);
    expect_value("HIST_STATUS next write index", value[8:0], (freeze_at + 6) % 512);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS history frozen", value[17], 1);
    for (int i = -2; i <= 5; i++) begin
      write_register(ADDR_HIST_ADDR, 32'((freeze_at + i + 512) % 512));
      for (int w = 0; w < 8; w++)
        read_register(ADDR_HIST_DATA + 12'(4 * w), value);
    end
    read_hist_entry(freeze_at, 0, value);
    expect_value("HIST_DATA0 of the freezing sample", value, 32'hF1EE_0001);

    // A freeze request while frozen is ignored
    schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
    wait_ticks(20);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS freeze index after a second request", value[24:16], freeze_at);

    // HIST_CTRL without byte 0, or with bit 0 clear, leaves the history frozen
    write_register(ADDR_HIST_CTRL, 32'h1, 4'b1110);
    write_register(ADDR_HIST_CTRL, 32'hFFFF_FFFE);
    wait_ticks(10);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS frozen after writes that do not end it", value[29], 1);

    // Ending the freeze: recording goes on from the next index
    end_freeze((freeze_at + 6) % 512);
    wait_ticks(40);

    // freeze_post 0 and 1 act as 2
    for (int s = 2; s <= 3; s++) begin
      load_scenario(s);
      schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
      wait_ticks(30);
      freeze_at = model.freeze_index;
      read_register(ADDR_HIST_STATUS, value);
      expect_value($sformatf("HIST_STATUS next index with freeze_post %0d", s - 2), value[8:0],
                   (freeze_at + 3) % 512);
      end_freeze();
      wait_ticks(20);
    end

    // A kept sample and a cancelled write meet a HIST_CTRL before their decisions
    load_scenario(5);
    hist_ctrl_meets_freeze(3);
    end_freeze();
    hist_ctrl_meets_freeze(2);
    end_freeze();

    // HIST_CTRL while freezing
    load_scenario(1);
    hist_ctrl_while_freezing();

    // freeze_post 511 keeps the freezing sample and 511 after it
    load_scenario(4);
    schedule_word(cycle + 2, tag_word(32'hF1EE_0001), 1'b1);
    wait_ticks(560);
    freeze_at = model.freeze_index;
    read_register(ADDR_HIST_STATUS, value);
    expect_value("HIST_STATUS frozen with freeze_post 511", value[29], 1);
    expect_value("HIST_STATUS next index with freeze_post 511", value[8:0], freeze_at);
    read_hist_entry(freeze_at, 0, value);
    expect_value("HIST_DATA0 of the freezing sample after 511 more", value, 32'hF1EE_0001);
    read_hist_entry((freeze_at + 511) % 512, 7, value);

    // HIST_ADDR honours the byte strobes and keeps nine bits
    write_register(ADDR_HIST_ADDR, 32'hFFFF_FFFF);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after writing ones", value, 32'h1FF);
    write_register(ADDR_HIST_ADDR, 32'h0, 4'b0001);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after byte 0", value, 32'h100);
    write_register(ADDR_HIST_ADDR, 32'h0, 4'b0010);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after byte 1", value, 32'h000);
    write_register(ADDR_HIST_ADDR, 32'h1AB, 4'b1100);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after bytes 2 and 3", value, 32'h000);

    valid_percent = 0;
    collect_records(records);
    end_freeze();

    // Random programs, whose freezes start at random channels and lengths
    random_phases(36, 12, 1200);
  endtask

  // ----------------------------------------------------------------
  // Event FIFO
  // ----------------------------------------------------------------

  // Accepts in field 0 and failures in bytes 4 to 7, each behind a 24-bit tag
  function automatic bit [255:0] event_word(bit [7:0] accepts, bit [7:0] fails);
    /* verilator no_inline_task */
    bit [255:0] w = random_word();
    if (accepts != 0)
      w[31:0] = {24'hFA5701, accepts};
    if (fails != 0)
      w[63:32] = {24'hFA5702, fails};
    return w;
  endfunction

  function automatic program_t event_program();
    /* verilator no_inline_task */
    program_t p = blank_program();
    for (int e = 0; e < 8; e++) begin
      p.predicates[e]     = field_equal(0, 32'hFFFF_FF00 | (32'h1 << e), 32'hFA57_0100 | (32'h1 << e));
      p.predicates[8 + e] = field_equal(4, 32'hFFFF_FF00 | (32'h1 << e), 32'hFA57_0200 | (32'h1 << e));
      use_engine(p, e);
      set_state(p, e, 0, e, .start(1), .accept(1));
      set_state(p, e, 1, 8 + e, .start(1), .fail(1));
      p.engines[e].accept_mask = 8'(1 << e);
    end
    p.freeze_mask = 8'(1 << (ENGINES - 1));
    p.freeze_post = 9'd2;
    return p;
  endfunction

  task automatic test_fifo();
    bit [31:0]  value;
    bit [127:0] record;
    bit [127:0] records [$];
    longint     first;

    cycle_limit = 160000;
    power_up();
    write_scenario(1, event_program());
    load_scenario(1);
    collect_records(records);
    valid_percent = 100;

    // Reads of an empty FIFO return 0 and pop nothing
    wait_ticks(20);
    for (int w = 0; w < 4; w++) begin
      read_register(ADDR_EVENT + 12'(4 * w), value);
      expect_value($sformatf("EVENT%0d of an empty FIFO", w), value, 0);
    end
    read_register(ADDR_EVENT + 12'd12, value);

    // Every engine accepts and fails on one sample
    first = cycle + 2;
    schedule_word(first, event_word(8'hFF, 8'hFF), 1'b1);
    read_record(record);
    expect_value("accept vector", record_field(record, REC_ACCEPT, 12), (1 << ENGINES) - 1);
    expect_value("fail vector", record_field(record, REC_FAIL, 12), (1 << ENGINES) - 1);
    expect_value("record time", record_field(record, REC_TIME, 48), time_of(first));
    expect_value("record freeze flag", record[REC_FREEZE], 1);
    end_freeze();

    // Only a read of EVENT3 pops, and a write to it is refused
    first = cycle + 2;
    schedule_word(first, event_word(8'h01, 8'h00), 1'b1);
    schedule_word(first + 1, event_word(8'h02, 8'h04), 1'b1);
    wait_fifo_settled();
    wait_ticks(10);
    read_register(ADDR_EVENT + 12'd4, value);
    read_register(ADDR_EVENT + 12'd4, value);
    read_register(ADDR_EVENT + 12'd0, value);
    read_register(ADDR_EVENT + 12'd8, value);
    write_register(ADDR_EVENT + 12'd12, 32'h0, 4'hF, RESP_SLVERR);
    read_register(ADDR_EVENT + 12'd0, value);
    expect_value("EVENT0 read again", value[11:0], 12'h001);
    read_register(ADDR_EVENT + 12'd12, value);
    read_record(record);
    expect_value("second record time", record_field(record, REC_TIME, 48), time_of(first + 1));
    expect_value("second record fail vector", record_field(record, REC_FAIL, 12), 12'h004);

    // 140 records with no read: 128 kept, 12 dropped
    first = cycle + 2;
    for (int k = 0; k < 140; k++)
      schedule_word(first + k, event_word(8'(1 << (k % (ENGINES - 1))), (k % 5 == 0) ? 8'h10 : 8'h00), 1'b1);
    wait_ticks(170);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy of a full FIFO", value[15:8], 128);

    // A load and a freeze while the FIFO is full (design review R12)
    write_register(ADDR_LOAD, 32'd1);
    wait_ticks(24);
    schedule_word(cycle + 2, event_word(8'(1 << (ENGINES - 1)), 8'h00), 1'b1);
    wait_ticks(24);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("history frozen by the dropped record", value[29], 1);

    // The 128 records come out in order
    valid_percent = 0;
    collect_records(records);
    expect_value("records kept", records.size(), 128);
    foreach (records[i])
      if (record_field(records[i], REC_TIME, 48) != time_of(first + i)) begin
        bench_fail($sformatf("record %0d belongs to sample %0d, expected %0d", i,
                             record_field(records[i], REC_TIME, 48) - time_base, first + i));
        break;
      end

    // The next record carries the drop count and both flags
    valid_percent = 100;
    schedule_word(cycle + 2, event_word(8'h01, 8'h00), 1'b1);
    read_record(record);
    expect_value("dropped count", record_field(record, REC_DROPPED, 16), 14);
    expect_value("lost_load", record[REC_LOST_LOAD], 1);
    expect_value("lost_freeze", record[REC_LOST_FREEZE], 1);
    schedule_word(cycle + 2, event_word(8'h01, 8'h00), 1'b1);
    read_record(record);
    expect_value("dropped count after it was reported", record_field(record, REC_DROPPED, 16), 0);
    expect_value("lost_load after it was reported", record[REC_LOST_LOAD], 0);
    valid_percent = 0;
    end_freeze();

    // An accept on every sample for 65,800 samples: the drop count saturates
    field0_fixed  = {24'hFA5701, 8'h01};
    field0_hold   = 1'b1;
    valid_percent = 100;
    wait_ticks(65800);
    valid_percent = 0;
    field0_hold   = 1'b0;
    collect_records(records);
    expect_value("records kept through the long overflow", records.size(), 128);
    schedule_word(cycle + 2, event_word(8'h02, 8'h00), 1'b1);
    read_record(record);
    expect_value("saturated drop count", record_field(record, REC_DROPPED, 16), 65535);

    // The long overflow again, then a core reset with the FIFO full: the
    // 128 records that it flushes join the saturated count, which stays
    // at 65,535 instead of wrapping to 127
    field0_hold   = 1'b1;
    valid_percent = 100;
    wait_ticks(65800);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy before the core reset at the saturated count", value[15:8], 128);
    valid_percent = 0;
    field0_hold   = 1'b0;
    wait_ticks(20);
    rst_n = 1'b0;
    wait_ticks(6);
    rst_n = 1'b1;
    while (model.core_in_reset())
      wait_ticks(1);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy after the core reset at the saturated count", value[15:8], 0);
    write_register(ADDR_LOAD, 32'd1);
    wait_ticks(20);
    collect_records(records);
    if (records.size() != 1 || !records[0][REC_LOAD])
      bench_fail("expected one load record after the core reset at the saturated count");
    else
      expect_value("saturated drop count with 128 records flushed by the core reset",
                   record_field(records[0], REC_DROPPED, 16), 65535);
  endtask

  // ----------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ----------------------------------------------------------------

  task automatic test_core_reset();
    program_t   p;
    bit [31:0]  value;
    bit [127:0] record;
    bit [127:0] records [$];
    bit [1:0]   commit_resp;
    bit [1:0]   read_resp;
    bit [31:0]  read_data;
    bit [255:0] first_word;
    longint     n;
    longint     released;
    longint     first_register_edge;

    cycle_limit = 12000;
    power_up();
    p = blank_program();
    p.predicates[0] = tag_equal(32'h0C0D_0001);
    p.predicates[1] = tag_equal(32'h0C0D_0002);
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1), .accept(1));
    p.engines[0].accept_mask = 8'h01;
    use_engine(p, 1);
    set_state(p, 1, 0, 1, .start(1), .accept(1));
    p.load_mask = 8'h01;
    p.load_next = 3'd3;
    write_scenario(3, p);
    load_scenario(3);
    collect_records(records);
    for (int w = 0; w < 8; w++)
      write_register(ADDR_STAGE + 12'(4 * w), 32'hC0DE_0000 + 32'(w));
    write_register(ADDR_HIST_ADDR, 32'h0);
    valid_percent = 100;

    // Five records in the FIFO
    for (int i = 0; i < 5; i++)
      schedule_word(cycle + 2 + 3 * i, tag_word(32'h0C0D_0002), 1'b1);
    wait_ticks(40);

    // Three accepts start a load and a pending load; the commit then waits behind the second
    wait_register_tick();
    n = cycle + 3;
    for (int i = 0; i < 3; i++)
      schedule_word(n + i, tag_word(32'h0C0D_0001), 1'b1);
    commit_resp = 2'b11;
    read_resp   = 2'b11;
    fork
      begin
        wait_until_tick(n + 11);
        axi_write(ADDR_COMMIT, {24'b0, 2'd1, 6'd48}, 4'hF, commit_resp, 0, 0, 0, 1'b1);
      end
      begin
        wait_until_tick(n + 17);
        axi_read(ADDR_HIST_DATA, read_data, read_resp, 0, 1'b1);
      end
    join_none
    wait_until_tick(n + 18);
    if (!model.commit_waiting)
      bench_fail("bench fault: the commit is not waiting when the core reset starts");
    rst_n = 1'b0;
    valid_percent = 0;
    for (int k = 0; k < 40 && (commit_resp === 2'b11 || read_resp === 2'b11); k++)
      wait_ticks(1);
    if (commit_resp === 2'b11 || read_resp === 2'b11)
      bench_fail("COMMIT or HIST_DATA accepted before the core reset has no response while the reset is held");
    expect_value("COMMIT lost to the core reset", commit_resp, RESP_SLVERR);
    expect_value("HIST_DATA read lost to the core reset", read_resp, RESP_SLVERR);
    expect_value("HIST_DATA read data lost to the core reset", read_data, 0);
    if (last_ar_edge != n + 19)
      bench_fail("bench fault: the HIST_DATA read was not accepted on the first edge of the reset");

    // The first access after the reset, presented while it is still asserted
    wait_register_tick();
    fork
      axi_read(ADDR_HIST_STATUS, value, read_resp, 0, 1'b1);
      begin
        wait_ticks(3);
        released = cycle;
        rst_n = 1'b1;
        first_word = random_word();
        schedule_word(released + 1, random_word(), 1'b1);
        schedule_word(released + 2, random_word(), 1'b1);
        schedule_word(released + 3, random_word(), 1'b1);
        schedule_word(released + 4, first_word, 1'b1);
      end
    join
    first_register_edge = released + 4;
    if (((first_register_edge - last_ar_edge) % 2) != 0)
      first_register_edge++;
    expect_value("first read accepted after the core reset on edge", last_ar_edge, first_register_edge);

    // Only the sample on the fourth edge after the release is recorded
    wait_ticks(10);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("history next index after the core reset", value[8:0], 1);
    read_register(ADDR_HIST_DATA, value);
    expect_value("first history entry after the core reset", value, first_word[31:0]);
    read_register(ADDR_HIST_DATA + 12'd28, value);
    expect_value("first history entry after the core reset, word 7", value, first_word[255:224]);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS armed after the core reset", value[5], 0);
    expect_value("STATUS event loads after the core reset", value[6], 0);
    expect_value("STATUS loading after the core reset", value[3], 0);
    expect_value("STATUS occupancy after the core reset", value[15:8], 0);
    for (int w = 0; w < 8; w++)
      read_register(ADDR_STAGE + 12'(4 * w), value);
    read_register(ADDR_HIST_ADDR, value);

    // The next record reports the ten records that the reset lost
    write_register(ADDR_LOAD, 32'd3);
    wait_ticks(20);
    collect_records(records);
    if (records.size() != 1 || !records[0][REC_LOAD])
      bench_fail("expected one load record after the core reset");
    else
      expect_value("records lost to the core reset", record_field(records[0], REC_DROPPED, 16), 10);

    // A load record and a freeze record left in the FIFO by a core reset
    p.engines[1].accept_mask = 8'h02;
    p.freeze_mask = 8'h02;
    write_scenario(4, p);
    load_scenario(4);
    schedule_word(cycle + 2, tag_word(32'h0C0D_0002), 1'b1);
    wait_ticks(60);
    rst_n = 1'b0;
    wait_ticks(6);
    rst_n = 1'b1;
    while (model.core_in_reset())
      wait_ticks(1);
    write_register(ADDR_LOAD, 32'd4);
    wait_ticks(20);
    collect_records(records);
    if (records.size() != 1 || !records[0][REC_LOAD]) begin
      bench_fail("expected one load record after the second core reset");
    end else begin
      expect_value("records flushed by the core reset", record_field(records[0], REC_DROPPED, 16), 2);
      expect_value("lost_load after the core reset", records[0][REC_LOST_LOAD], 1);
      expect_value("lost_freeze after the core reset", records[0][REC_LOST_FREEZE], 1);
    end
  endtask

  // ----------------------------------------------------------------
  // Register reset alone in mid-traffic
  // ----------------------------------------------------------------

  task automatic test_reg_reset();
    program_t   p;
    bit [31:0]  value;
    bit [127:0] record;
    bit [127:0] records [$];
    bit [1:0]   resp;
    longint     released;
    longint     expected_edge;
    int         register_edges;

    cycle_limit = 12000;
    power_up();
    p = blank_program();
    p.predicates[0] = tag_equal(32'h5E6E_0001);
    p.predicates[1] = xtrig_watch(5);
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1), .accept(1));
    p.engines[0].accept_mask = 8'h01;
    use_engine(p, 1);
    set_state(p, 1, 0, 1, .start(1));
    set_state(p, 1, 1, 1, .pred_en(1), .fail(1));
    p.engines[1].fail_mask = 8'h20;
    write_scenario(1, p);
    p.freeze_mask = 8'h01;
    write_scenario(2, p);
    load_scenario(1);
    collect_records(records);
    write_register(ADDR_HIST_ADDR, 32'h55);
    valid_percent = 100;

    // Six records in the FIFO
    for (int i = 0; i < 6; i++)
      schedule_word(cycle + 2 + 4 * i, tag_word(32'h5E6E_0001), 1'b1);
    wait_ticks(50);

    // A write answered but not yet taken, and a read in flight, when the reset starts
    fork
      axi_write(ADDR_STAGE + 12'd8, 32'hD00D_F00D, 4'hF, resp, 0, 0, 30);
      begin
        bit [31:0] data;
        bit [1:0]  read_resp;
        wait_register_edges(5);
        axi_read(ADDR_EVENT, data, read_resp, 30);
      end
      begin
        wait_register_edges(10);
        wait_ticks(1);
        reg_rst_n    = 1'b0;
        master_abort = 1'b1;
      end
    join

    // The core goes on triggering; three records are produced during the reset
    for (int i = 0; i < 3; i++)
      schedule_word(cycle + 8 + 6 * i, tag_word(32'h5E6E_0001), 1'b1);
    schedule_word(cycle + 12, random_word(), 1'b1, 8'h20);
    wait_ticks(36);
    master_abort = 1'b0;
    released     = cycle;
    reg_rst_n    = 1'b1;

    // The first read is accepted on the fourth register edge after the release
    wait_register_tick();
    register_edges = 1;
    expected_edge  = cycle + 6;
    axi_read(ADDR_STATUS, value, resp, 0, 1'b1);
    expect_value("first read accepted after the register reset on edge", last_ar_edge, expected_edge);
    expect_value("STATUS occupancy after the register reset", value[15:8], 0);

    // The FIFO is empty, HIST_ADDR is cleared and the staging words are kept
    for (int w = 0; w < 4; w++) begin
      read_register(ADDR_EVENT + 12'(4 * w), value);
      expect_value($sformatf("EVENT%0d after the register reset", w), value, 0);
    end
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after the register reset", value, 0);
    read_register(ADDR_STAGE + 12'd8, value);
    expect_value("STAGE2 after the register reset", value, 32'hD00D_F00D);

    // The next record counts the six in the FIFO and the three produced during the reset
    schedule_word(cycle + 2, tag_word(32'h5E6E_0001), 1'b1);
    read_record(record);
    expect_value("records dropped by the register reset", record_field(record, REC_DROPPED, 16), 9);
    valid_percent = 0;
    collect_records(records);

    // A load record and a freeze record left in the FIFO by a register reset
    load_scenario(2);
    schedule_word(cycle + 2, tag_word(32'h5E6E_0001), 1'b1);
    wait_ticks(60);
    reg_rst_n = 1'b0;
    wait_ticks(6);
    reg_rst_n = 1'b1;
    while (model.reg_in_reset())
      wait_ticks(1);
    schedule_word(cycle + 2, tag_word(32'h5E6E_0001), 1'b1);
    read_record(record);
    expect_value("accept vector after the second register reset", record_field(record, REC_ACCEPT, 12), 1);
    expect_value("records flushed by the register reset", record_field(record, REC_DROPPED, 16), 2);
    expect_value("lost_load after the register reset", record[REC_LOST_LOAD], 1);
    expect_value("lost_freeze after the register reset", record[REC_LOST_FREEZE], 1);
  endtask

  // ----------------------------------------------------------------
  // Resets asserted near clock edges during traffic
  // ----------------------------------------------------------------

  bit writer_running = 1'b0;
  bit writer_idle    = 1'b1;

  task automatic background_writer();
    bit [1:0] resp;
    writer_running = 1'b1;
    writer_idle    = 1'b0;
    while (writer_running) begin
      if (master_abort || model.reg_in_reset() || model.core_in_reset()) begin
        wait_ticks(1);
        continue;
      end
      axi_write(ADDR_STAGE + 12'(4 * $urandom_range(7)), $urandom, 4'(1 + $urandom_range(14)), resp,
                $urandom_range(2), $urandom_range(2), $urandom_range(2));
      if (!master_abort && resp !== RESP_OKAY && resp !== 2'b11)
        bench_fail($sformatf("background STAGE write answered %02b", resp));
      if (!master_abort && resp === 2'b11)
        bench_fail("background STAGE write lost its response");
    end
    writer_idle = 1'b1;
  endtask

  // Drive a reset pin at a small offset from a chosen core edge
  task automatic reset_pin_at(input int which, input bit level, input bit register_kind, input real offset_ns);
    longint target;
    do
      wait_ticks(1);
    while (phase_seen != register_kind);
    target = cycle + 1;
    #(period_ns * 0.8 + offset_ns);
    if (which != 1)
      rst_n = level;
    if (which != 0)
      reg_rst_n = level;
  endtask

  // A HIST_DATA read is accepted on the register edge on which both resets
  // take hold, so clk_reg stops with the request still in the register
  // domain. The read gets no answer, and the first read after the resets
  // is answered from HIST_ADDR 0. A short register pulse ends that reset
  // two register edges sooner, the earliest the register domain can run
  // again. A write due on that edge is left out, because whether it takes
  // effect is not fixed.
  //
  // This is the one case in which command_hold holds back a history read.
  // Let through, the stale read is done at once, but its done pulse meets
  // the second register edge after the restart, which the register reset
  // still holds in every case, so no port can tell the two apart.
  task automatic stop_edge_read(input bit short_register_pulse, input int held);
    bit [31:0] value;
    int        word = $urandom_range(7);

    write_register(ADDR_HIST_ADDR, 32'($urandom_range(1, 511)));

    // Both pins fall in the core cycle before the handshake edge
    wait_phase_high();
    s_axi_araddr  = ADDR_HIST_DATA + 12'(4 * word);
    s_axi_arvalid = 1'b1;
    #(period_ns * 0.3);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    if (short_register_pulse) begin
      #(period_ns * 0.1);
      reg_rst_n = 1'b1;
    end
    wait_ticks(1);
    if (!ar_done_now)
      bench_fail("HIST_DATA read not accepted on the edge that starts both resets");
    s_axi_arvalid = 1'b0;

    wait_ticks(held);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    while (model.core_in_reset() || model.reg_in_reset())
      wait_ticks(1);

    read_register(ADDR_HIST_DATA + 12'(4 * word), value);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after a read dropped by both resets", value, 0);
    read_register(ADDR_STATUS, value);
    expect_value("FIFO occupancy after a read dropped by both resets", value[15:8], 0);
  endtask

  task automatic test_reset_edges();
    program_t p;
    bit [31:0] value;
    real      offsets [2];
    string    kinds [3];

    cycle_limit = 14000;
    offsets = '{-0.02, 0.02};
    kinds   = '{"core", "register", "both"};
    power_up();
    p = blank_program();
    p.predicates[0] = field_equal(0, 32'h1, 32'h1);
    p.predicates[1] = field_equal(0, 32'h6, 32'h0);
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1), .accept(1));
    p.engines[0].accept_mask = 8'h0F;
    use_engine(p, 1);
    set_state(p, 1, 0, 1, .start(1), .fail(1));
    p.engines[1].fail_mask = 8'hF0;
    write_scenario(1, p);
    load_scenario(1);
    valid_percent = 100;
    fork
      background_writer();
    join_none

    for (int which = 0; which < 3; which++)
      for (int register_kind = 0; register_kind < 2; register_kind++)
        for (int f = 0; f < 2; f++) begin
          wait_ticks(20 + $urandom_range(5));
          if (which != 0)
            master_abort = 1'b1;
          reset_pin_at(which, 1'b0, register_kind[0], offsets[f]);
          wait_ticks(8 + $urandom_range(4));
          reset_pin_at(which, 1'b1, (which == 2) ? 1'b0 : !register_kind[0], offsets[1 - f]);
          while (model.core_in_reset() || model.reg_in_reset())
            wait_ticks(1);
          master_abort = 1'b0;
          wait_ticks(4);
          if (which != 1) begin
            writer_running = 1'b0;
            while (!writer_idle)
              wait_ticks(1);
            write_register(ADDR_LOAD, 32'd1);
            wait_ticks(14);
            fork
              background_writer();
            join_none
          end
          $display("%s: %s reset at %0.2f ns from a %s edge done", test_name, kinds[which], offsets[f],
                   register_kind ? "register" : "core");
        end
    writer_running = 1'b0;
    valid_percent  = 0;
    wait_ticks(60);
    read_register(ADDR_STATUS, value);

    // A read on the edge that stops the register clock. The writer forked
    // by the last pass has only started after the stop above, so it is
    // stopped again here.
    writer_running = 1'b0;
    while (!writer_idle)
      wait_ticks(1);
    stop_edge_read(1'b0, 8);
    stop_edge_read(1'b1, 5);
    stop_edge_read(1'b0, 3);
  endtask

  // ----------------------------------------------------------------
  // AXI rules and the register phase after each reset
  // ----------------------------------------------------------------

  task automatic read_write_order(input int lead);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] seen;
    bit [1:0]  resp;
    longint    start;
    old_value = $urandom;
    new_value = ~old_value;
    write_register(ADDR_STAGE, old_value);
    wait_register_tick();
    start = cycle;
    fork
      axi_write(ADDR_STAGE, new_value, 4'hF, resp, 0, 0, 0, 1'b1);
      begin
        if (lead > 0)
          wait_register_edges(lead);
        axi_read(ADDR_STAGE, seen, resp, 0, 1'b1);
      end
    join
    if (last_ar_edge < model.last_write_perform)
      expect_value($sformatf("STAGE0 read accepted %0d edges before the write", model.last_write_perform - last_ar_edge),
                   seen, old_value);
    else
      expect_value($sformatf("STAGE0 read accepted %0d edges after the write", last_ar_edge - model.last_write_perform),
                   seen, new_value);
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [1:0]  resp;
    bit [11:0] unmapped [9];
    bit [11:0] read_only [5];

    cycle_limit = 14000;
    unmapped  = '{12'h018, 12'h01C, 12'h064, 12'h068, 12'h06C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_HIST_STATUS, ADDR_HIST_DATA + 12'd12, ADDR_EVENT + 12'd4};
    power_up();

    read_register(ADDR_ID, value);
    expect_value("ID", value, {16'h7AE1, 8'h01, 8'(ENGINES)});

    // Unmapped and read-only addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      read_register(unmapped[i], value, RESP_SLVERR);
      expect_value($sformatf("read of unmapped %03h", unmapped[i]), value, 0);
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    for (int w = 0; w < 8; w++)
      write_register(ADDR_HIST_DATA + 12'(4 * w), 32'h0, 4'h1, RESP_SLVERR);
    read_register(ADDR_ID, value);
    expect_value("ID after refused writes", value, {16'h7AE1, 8'h01, 8'(ENGINES)});

    // Write-only registers read 0
    read_register(ADDR_LOAD, value);
    expect_value("LOAD read", value, 0);
    read_register(ADDR_HIST_CTRL, value);
    expect_value("HIST_CTRL read", value, 0);
    read_register(ADDR_COMMIT, value);
    expect_value("COMMIT read", value, 0);

    // Byte strobes on the staging words
    write_register(ADDR_STAGE + 12'd12, 32'hFFFF_FFFF);
    write_register(ADDR_STAGE + 12'd12, 32'h1234_5678, 4'b0101);
    read_register(ADDR_STAGE + 12'd12, value);
    expect_value("STAGE3 after strobes 0101", value, 32'hFF34_FF78);
    write_register(ADDR_STAGE + 12'd12, 32'h0, 4'b0000);
    read_register(ADDR_STAGE + 12'd12, value);
    expect_value("STAGE3 after strobes 0000", value, 32'hFF34_FF78);
    for (int s = 0; s < 16; s++) begin
      write_register(ADDR_STAGE + 12'd20, $urandom, 4'(s));
      read_register(ADDR_STAGE + 12'd20, value);
    end

    // LOAD, HIST_CTRL and COMMIT without wstrb[0] complete and do nothing
    write_register(ADDR_LOAD, 32'h1, 4'b1110);
    write_register(ADDR_COMMIT, 32'h0, 4'b1110);
    write_register(ADDR_HIST_CTRL, 32'h1, 4'b1110);
    wait_ticks(16);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS armed after LOAD without byte 0", value[5], 0);

    // Address and data in either order, late response handshakes
    axi_write(ADDR_STAGE + 12'd4, 32'hA1A1_A1A1, 4'hF, resp, 3, 0);
    axi_write(ADDR_STAGE + 12'd8, 32'hB2B2_B2B2, 4'hF, resp, 0, 3);
    axi_write(ADDR_STAGE + 12'd16, 32'hC3C3_C3C3, 4'hF, resp, 1, 1, 5);
    axi_read(ADDR_STAGE + 12'd4, value, resp, 4);
    expect_value("STAGE1 written data-late", value, 32'hA1A1_A1A1);
    axi_read(ADDR_STAGE + 12'd8, value, resp, 1);
    expect_value("STAGE2 written address-late", value, 32'hB2B2_B2B2);
    fork
      axi_write(ADDR_STAGE + 12'd24, 32'hD4D4_D4D4, 4'hF, resp, 2, 0, 2);
      axi_read(ADDR_ID, value, resp, 3);
    join

    // A read and a write on one register: the outcome follows the handshake edges
    for (int lead = 0; lead < 4; lead++)
      read_write_order(lead);

    // The register phase after a core reset alone, a register reset alone and both
    for (int round = 0; round < 3; round++) begin
      wait_ticks(7 + round);
      if (round != 1)
        rst_n = 1'b0;
      if (round != 0)
        reg_rst_n = 1'b0;
      wait_ticks(14);
      rst_n = 1'b1;
      if (round == 2)
        wait_ticks(1 + 2 * $urandom_range(3));
      reg_rst_n = 1'b1;
      read_register(ADDR_ID, value);
      expect_value("ID after a reset", value, {16'h7AE1, 8'h01, 8'(ENGINES)});
      write_register(ADDR_STAGE, 32'(round));
      read_register(ADDR_STAGE, value);
      expect_value("STAGE0 after a reset", value, round);
    end

    // The register reset first and the core reset after it on either
    // parity, so that a register edge sees both domains in reset
    for (int round = 0; round < 2; round++) begin
      wait_ticks(5);
      reg_rst_n = 1'b0;
      wait_ticks(9 + round);
      rst_n = 1'b0;
      wait_ticks(10);
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
      read_register(ADDR_STATUS, value);
      expect_value("STATUS occupancy after both resets", value[15:8], 0);
    end

    // Both resets released in either order and on either parity
    for (int round = 0; round < 4; round++) begin
      wait_ticks(5);
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      wait_ticks(12 + round);
      if (round % 2 == 0) begin
        reg_rst_n = 1'b1;
        wait_ticks(round + 1);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        wait_ticks(round + 4);
        reg_rst_n = 1'b1;
      end
      read_register(ADDR_STATUS, value);
      write_register(ADDR_STAGE + 12'd28, 32'(round) << 8);
      read_register(ADDR_STAGE + 12'd28, value);
      expect_value("STAGE7 after both resets", value, round << 8);
    end

    // With test_mode high the reset pins pass their synchronizers, so a
    // released domain runs from its second edge after the rise. scan_en stays
    // low, which keeps the chains of a stitched netlist out of shift.
    wait_ticks(5);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_ticks(8);
    test_mode = 1'b1;
    wait_ticks(4);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    read_register(ADDR_ID, value);
    expect_value("ID in test mode", value, {16'h7AE1, 8'h01, 8'(ENGINES)});

    // Core reset alone: ready after the first core edge
    wait_ticks(5);
    rst_n = 1'b0;
    wait_ticks(9);
    rst_n = 1'b1;
    wait_ticks(1);
    expect_value("s_axi_arready after the first core edge of a test-mode release", now_out.arready, 1);
    expect_value("s_axi_awready after the first core edge of a test-mode release", now_out.awready, 1);
    write_register(ADDR_STAGE + 12'd4, 32'h7E57_0001);
    read_register(ADDR_STAGE + 12'd4, value);
    expect_value("STAGE1 after a test-mode core reset", value, 32'h7E57_0001);

    // Register reset alone: ready after the first register edge
    wait_ticks(5);
    reg_rst_n = 1'b0;
    wait_ticks(10);
    reg_rst_n = 1'b1;
    wait_register_tick();
    expect_value("s_axi_arready after the first register edge of a test-mode release", now_out.arready, 1);
    expect_value("s_axi_wready after the first register edge of a test-mode release", now_out.wready, 1);
    read_register(ADDR_HIST_ADDR, value);
    expect_value("HIST_ADDR after a test-mode register reset", value, 0);

    // Back to functional mode through a reset of both domains
    wait_ticks(5);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_ticks(8);
    test_mode = 1'b0;
    wait_ticks(4);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    read_register(ADDR_ID, value);
    expect_value("ID after test mode", value, {16'h7AE1, 8'h01, 8'(ENGINES)});
  endtask

  // ----------------------------------------------------------------
  // Probe traffic before the first load (design review R4)
  // ----------------------------------------------------------------

  task automatic test_no_load();
    program_t   p;
    bit [31:0]  value;
    int         pulses;

    cycle_limit = 12000;
    power_up();
    valid_percent = 100;
    xtrig_lanes   = 8'hFF;
    xtrig_percent = 20;
    wait_ticks(1500);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy before any load", value[15:8], 0);
    expect_value("STATUS armed before any load", value[5], 0);
    expect_value("STATUS event loads before any load", value[6], 0);
    read_register(ADDR_EVENT, value);
    expect_value("EVENT0 before any load", value, 0);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("history frozen before any load", value[29], 0);

    // A program that triggers every channel on every sample, then a core reset
    p = blank_program();
    for (int e = 0; e < 8; e++) begin
      use_engine(p, e);
      set_state(p, e, 0, 6, .start(1), .accept(1), .fail(e % 2 == 1));
      p.engines[e].accept_mask = 8'hFF;
      p.engines[e].fail_mask   = 8'hFF;
    end
    p.freeze_mask = 8'hFF;
    p.load_mask   = 8'hFF;
    p.load_next   = 3'd1;
    write_scenario(1, p);
    write_register(ADDR_LOAD, 32'd1);
    wait_ticks(60);
    rst_n = 1'b0;
    wait_ticks(10);
    rst_n = 1'b1;
    while (model.core_in_reset())
      wait_ticks(1);

    // Nothing is armed: no trigger, no record, no event load
    pulses = 0;
    for (int k = 0; k < 1500; k++) begin
      wait_ticks(1);
      if (now_out.xtrig_out != 0)
        pulses++;
    end
    expect_value("cycles with xtrig_out after the core reset", pulses, 0);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS occupancy after the core reset", value[15:8], 0);
    expect_value("STATUS armed after the core reset", value[5], 0);
    expect_value("STATUS event loads after the core reset", value[6], 0);
    expect_value("STATUS loading after the core reset", value[3], 0);
    read_register(ADDR_HIST_STATUS, value);
    expect_value("history frozen after the core reset", value[29], 0);

    // The first AXI load arms the engines again
    write_register(ADDR_LOAD, 32'd1);
    wait_ticks(40);
    valid_percent = 0;
    xtrig_percent = 0;
    rst_n = 1'b0;
    wait_ticks(6);
    rst_n = 1'b1;
    wait_ticks(20);
  endtask

  // ----------------------------------------------------------------
  // Overlapping requests in a counted state and unrolled (design review R5)
  // ----------------------------------------------------------------

  localparam bit [31:0] REQ_TAG = 32'h5EC0_0001;
  localparam bit [31:0] ACK_TAG = 32'hACC0_0001;

  function automatic bit [255:0] request_word(bit request, bit acknowledge);
    /* verilator no_inline_task */
    bit [255:0] w = random_word();
    if (request)
      w[31:0] = REQ_TAG;
    if (acknowledge)
      w[63:32] = ACK_TAG;
    return w;
  endfunction

  // Plays one case: samples[i] is 1 for a request, 2 for an acknowledge; gap idle edges between samples
  task automatic play_samples(input int kinds [$], input int gap, ref longint edges [$]);
    longint     next;
    bit [127:0] leftover [$];

    // Neutral samples first, so states left by the previous case have run out
    next = cycle + 2;
    for (int i = 0; i < 8; i++)
      schedule_word(next + i, request_word(1'b0, 1'b0), 1'b1);
    wait_until_tick(next + 18);
    collect_records(leftover);
    next = cycle + 2;
    edges.delete();
    foreach (kinds[i]) begin
      schedule_word(next, request_word(kinds[i] == 1, kinds[i] == 2), 1'b1);
      edges.push_back(next);
      next += 1 + gap;
    end
    wait_until_tick(next + 10);
  endtask

  task automatic expect_records(input string what, input bit [127:0] records [$], input longint edges [$],
                                input int samples [$], input int accepts [$], input int fails [$]);
    if (records.size() != samples.size()) begin
      bench_fail($sformatf("%s: %0d records, expected %0d", what, records.size(), samples.size()));
      return;
    end
    foreach (records[i]) begin
      expect_value($sformatf("%s: record %0d sample", what, i), record_field(records[i], REC_TIME, 48),
                   time_of(edges[samples[i]]));
      expect_value($sformatf("%s: record %0d accepts", what, i), record_field(records[i], REC_ACCEPT, 12),
                   accepts[i]);
      expect_value($sformatf("%s: record %0d failures", what, i), record_field(records[i], REC_FAIL, 12),
                   fails[i]);
    end
  endtask

  task automatic test_overlap();
    program_t   p;
    bit [127:0] records [$];
    longint     edges [$];

    cycle_limit = 50000;
    power_up();
    p = blank_program();
    p.predicates[0] = tag_equal(REQ_TAG);
    p.predicates[1] = field_equal(4, 32'hFFFF_FFFF, ACK_TAG);
    p.predicates[2] = field_equal(4, 32'hFFFF_FFFF, ACK_TAG, 1'b1);
    p.predicates[3] = always_true();

    // Counted: state 1 counts 1 to 3 samples after the request's successor state
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1));
    set_state(p, 0, 1, 3, .pred_en(1), .self_en(1));
    set_state(p, 0, 2, 1, .pred_en(1), .jump(0), .accept(1));
    set_counter(p, 0, 0, 1, 1, 3, 1);
    p.engines[0].accept_mask = 8'h01;
    p.engines[0].fail_mask   = 8'h02;

    // Unrolled: one state per sample of the window
    use_engine(p, 1);
    set_state(p, 1, 0, 0, .start(1));
    for (int i = 1; i <= 4; i++)
      set_state(p, 1, i, 2, .pred_en(1), .fail(i == 4));
    for (int i = 0; i < 4; i++)
      set_state(p, 1, 5 + i, 1, .jump(i), .accept(1));
    p.engines[1].accept_mask = 8'h04;
    p.engines[1].fail_mask   = 8'h08;
    write_scenario(1, p);
    load_scenario(1);
    collect_records(records);

    // Requests at 0 and 2, acknowledge at 6: the counted form misses the first failure
    for (int gap = 0; gap < 3; gap += 2) begin
      play_samples('{1, 0, 1, 0, 0, 0, 2}, gap, edges);
      collect_records(records);
      expect_records($sformatf("requests 0 and 2, gap %0d", gap), records, edges, '{4, 6}, '{0, 3}, '{2, 0});
    end

    // One request and no acknowledge in time: both forms fail at sample 4
    play_samples('{1, 0, 0, 0, 0, 2}, 1, edges);
    collect_records(records);
    expect_records("late acknowledge", records, edges, '{4}, '{0}, '{3});

    // Acknowledge on the first and on the fourth sample after the request
    play_samples('{1, 2}, 0, edges);
    collect_records(records);
    expect_records("acknowledge at 1", records, edges, '{1}, '{3}, '{0});
    play_samples('{1, 0, 0, 2}, 3, edges);
    collect_records(records);
    expect_records("acknowledge at 3", records, edges, '{3}, '{3}, '{0});
    play_samples('{1, 0, 0, 0, 2}, 0, edges);
    collect_records(records);
    expect_records("acknowledge at 4", records, edges, '{4}, '{3}, '{0});

    // Random programs exercise every state and counter field
    random_phases(12, 12, 1200);
  endtask

  // ----------------------------------------------------------------
  // Counted window with exit predicate
  // ----------------------------------------------------------------

  task automatic play_window(input int acknowledges [$], input int length, input int gap,
                             ref longint edges [$]);
    longint next = cycle + 2;
    bit [127:0] leftover [$];
    for (int i = 0; i < 8; i++)
      schedule_word(next + i, request_word(1'b0, 1'b0), 1'b1);
    wait_until_tick(next + 18);
    collect_records(leftover);
    next = cycle + 2;
    edges.delete();
    for (int i = 0; i < length; i++) begin
      bit acknowledge = 1'b0;
      foreach (acknowledges[k])
        if (acknowledges[k] == i)
          acknowledge = 1'b1;
      schedule_word(next, request_word(i == 0, acknowledge), 1'b1);
      edges.push_back(next);
      next += 1 + gap;
    end
    wait_until_tick(next + 10);
  endtask

  task automatic test_window();
    program_t   p;
    bit [127:0] records [$];
    bit [127:0] engine0 [$];
    longint     edges [$];
    int         cases [8][4];
    int         outcome [$];

    cycle_limit = 50000;
    power_up();
    p = blank_program();
    p.predicates[0] = tag_equal(REQ_TAG);
    p.predicates[1] = field_equal(4, 32'hFFFF_FFFF, ACK_TAG);
    p.predicates[3] = always_true();
    p.predicates[4] = field_equal(8, 32'h3, 32'h0);

    // Ack must follow req by 50 to 100 samples
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1));
    set_state(p, 0, 1, 3, .pred_en(1), .self_en(1));
    set_state(p, 0, 2, 1, .pred_en(1), .accept(1));
    set_counter(p, 0, 0, 1, 49, 99, 1);
    p.engines[0].accept_mask = 8'h01;
    p.engines[0].fail_mask   = 8'h02;

    // Two counters on one state
    use_engine(p, 1);
    set_state(p, 1, 0, 0, .start(1));
    set_state(p, 1, 1, 3, .pred_en(1), .self_en(1));
    set_state(p, 1, 2, 1, .pred_en(1), .accept(1));
    set_counter(p, 1, 0, 1, 10, 20, 1);
    set_counter(p, 1, 1, 1, 15, 30, 4);
    p.engines[1].accept_mask = 8'h04;
    p.engines[1].fail_mask   = 8'h08;
    write_scenario(1, p);
    load_scenario(1);
    collect_records(records);

    // Each case lists its acknowledges, then the sample of engine 0's record and its kind (1 accept, 2 fail)
    cases = '{'{70, -1, 70, 1}, '{30, 70, 70, 1}, '{-1, -1, 100, 2}, '{50, -1, 50, 1}, '{100, -1, 100, 1},
              '{49, -1, 100, 2}, '{101, -1, 100, 2}, '{18, -1, 100, 2}};
    foreach (cases[c]) begin
      int acknowledges [$];
      if (cases[c][0] >= 0)
        acknowledges.push_back(cases[c][0]);
      if (cases[c][1] >= 0)
        acknowledges.push_back(cases[c][1]);
      play_window(acknowledges, 110, (c == 1) ? 1 : 0, edges);
      collect_records(records);
      engine0.delete();
      foreach (records[i])
        if (record_field(records[i], REC_ACCEPT, 1) || record_field(records[i], REC_FAIL, 1))
          engine0.push_back(records[i]);
      if (engine0.size() != 1) begin
        bench_fail($sformatf("window case %0d: engine 0 reported %0d times, expected once", c, engine0.size()));
        continue;
      end
      expect_value($sformatf("window case %0d: sample of engine 0's record", c),
                   record_field(engine0[0], REC_TIME, 48), time_of(edges[cases[c][2]]));
      expect_value($sformatf("window case %0d: engine 0 accepted", c), record_field(engine0[0], REC_ACCEPT, 1),
                   cases[c][3] == 1);
      expect_value($sformatf("window case %0d: engine 0 failed", c), record_field(engine0[0], REC_FAIL, 1),
                   cases[c][3] == 2);
    end

    // Random programs exercise every state and counter field
    random_phases(24, 12, 1200);
  endtask

  // ----------------------------------------------------------------
  // Held cross-trigger inputs, one pulse per sample, lone resets after LOAD
  // ----------------------------------------------------------------

  task automatic test_xtrig_hold();
    program_t   p;
    bit [31:0]  value;
    bit [127:0] records [$];
    longint     start;
    int         pulses;

    cycle_limit = 12000;
    power_up();
    p = blank_program();
    p.predicates[0] = xtrig_watch(2);
    p.predicates[1] = xtrig_watch(6);
    p.predicates[2] = tag_equal(32'h1D1E_0001);
    use_engine(p, 0);
    set_state(p, 0, 0, 0, .start(1), .accept(1));
    p.engines[0].accept_mask = 8'h01;
    use_engine(p, 1);
    set_state(p, 1, 0, 1, .start(1), .accept(1));
    p.engines[1].accept_mask = 8'h02;
    use_engine(p, 2);
    set_state(p, 2, 0, 2, .start(1), .accept(1));
    p.engines[2].accept_mask = 8'h04;
    write_scenario(1, p);
    write_scenario(2, p);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS event loads before the first LOAD", value[6], 0);
    load_scenario(1);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS event loads after the first LOAD", value[6], 1);
    collect_records(records);

    // A pulse while probe_valid is low waits for the next evaluated sample
    start = cycle + 2;
    schedule_word(start, random_word(), 1'b0, 8'h04);
    schedule_word(start + 20, random_word(), 1'b1);
    schedule_word(start + 21, random_word(), 1'b1);
    wait_ticks(40);
    collect_records(records);
    if (records.size() != 1 || record_field(records[0], REC_TIME, 48) != time_of(start + 20))
      bench_fail("held xtrig_in pulse not seen by exactly the next evaluated sample");

    // A pulse seen directly, an input held high, pulses on both lanes
    start = cycle + 2;
    schedule_word(start, random_word(), 1'b1, 8'h04);
    for (int i = 0; i < 10; i++)
      schedule_word(start + 4 + i, random_word(), 1'b1, 8'h40);
    schedule_word(start + 20, random_word(), 1'b0, 8'h44);
    schedule_word(start + 21, random_word(), 1'b0, 8'h00);
    schedule_word(start + 22, random_word(), 1'b1, 8'h00);
    wait_ticks(40);
    collect_records(records);
    expect_value("records from direct and held pulses", records.size(), 12);

    // A pulse during a load waits for the first sample of the new program
    valid_percent = 100;
    wait_register_tick();
    start = cycle;
    axi_write(ADDR_LOAD, 32'd2, 4'hF, value[1:0], 0, 0, 0, 1'b1);
    start = model.last_write_perform + LOAD_CMD_DELAY;
    expect_value("load start after LOAD", model.load_start_last, start);
    schedule_word(start + 3, random_word(), 1'b1, 8'h04);
    wait_ticks(30);
    valid_percent = 0;
    collect_records(records);
    if (records.size() != 2 || record_field(records[1], REC_TIME, 48) != time_of(start + 10))
      bench_fail("pulse during a load not seen by the first sample of the new program");

    // One accept and 200 idle cycles: exactly one record and one pulse
    schedule_word(cycle + 2, tag_word(32'h1D1E_0001), 1'b1);
    pulses = 0;
    for (int k = 0; k < 210; k++) begin
      wait_ticks(1);
      if (now_out.xtrig_out[2])
        pulses++;
    end
    expect_value("xtrig_out[2] pulses from one accept", pulses, 1);
    collect_records(records);
    expect_value("records from one accept", records.size(), 1);

    // A register reset after one LOAD, with triggers on every sample, starts no load
    valid_percent = 100;
    xtrig_lanes   = 8'h40;
    xtrig_percent = 100;
    write_register(ADDR_LOAD, 32'd1);
    wait_ticks(30);
    reg_rst_n = 1'b0;
    wait_ticks(10);
    reg_rst_n = 1'b1;
    wait_ticks(60);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS scenario after a register reset", value[2:0], 1);
    expect_value("STATUS loading after a register reset", value[3], 0);

    // A core reset after three LOADs starts no load either
    write_register(ADDR_LOAD, 32'd2);
    write_register(ADDR_LOAD, 32'd1);
    write_register(ADDR_LOAD, 32'd2);
    wait_ticks(30);
    rst_n = 1'b0;
    wait_ticks(10);
    rst_n = 1'b1;
    wait_ticks(60);
    read_register(ADDR_STATUS, value);
    expect_value("STATUS armed after a core reset", value[5], 0);
    expect_value("STATUS loading after a core reset", value[3], 0);
    valid_percent = 0;
    xtrig_percent = 0;
    wait_ticks(10);
  endtask

  // ----------------------------------------------------------------
  // Random programs on random traffic
  // ----------------------------------------------------------------

  typedef enum {HOLDS_RARELY, HOLDS_MOSTLY, HOLDS_HALF, WATCHES_LANE, HOLDS_ALWAYS} predicate_kind_t;

  // Predicate q of program k takes kind (q + 3k) mod 16 of this list, so that
  // every predicate takes every kind and source within 16 programs
  function automatic predicate_kind_t kind_at(int position);
    case (position)
      0, 5, 9, 14:     return HOLDS_RARELY;
      2, 7, 13:        return WATCHES_LANE;
      4, 12:           return HOLDS_HALF;
      10:              return HOLDS_ALWAYS;
      default:         return HOLDS_MOSTLY;
    endcase
  endfunction

  function automatic bit [31:0] random_bits(int count);
    bit [31:0] mask = '0;
    while ($countones(mask) < count)
      mask[$urandom_range(31)] = 1'b1;
    return mask;
  endfunction

  // Range over one byte of the field, of the given width
  function automatic void byte_range(ref predicate_entry_t q, input int width);
    int lane = $urandom_range(3);
    int low  = $urandom_range(255 - width);
    q.range = 1'b1;
    q.mask  = 32'hFF << (8 * lane);
    q.op_a  = 32'(low) << (8 * lane);
    q.op_b  = 32'(low + width) << (8 * lane);
  endfunction

  function automatic predicate_entry_t random_predicate(predicate_kind_t kind);
    /* verilator no_inline_task */
    predicate_entry_t q;
    bit               use_range = ($urandom_range(99) < 40);
    q.offset = 5'($urandom_range(31));
    q.range  = 1'b0;
    q.invert = 1'b0;
    q.source = 1'b0;
    q.op_b   = $urandom;
    case (kind)

      // About one sample in 8 to 32
      HOLDS_RARELY: begin
        if (use_range) begin
          byte_range(q, $urandom_range(7, 31));
        end else begin
          q.mask = random_bits($urandom_range(3, 5));
          q.op_a = $urandom & q.mask;
        end
      end

      // Between 3 samples in 4 and 7 in 8
      HOLDS_MOSTLY: begin
        if (use_range && $urandom_range(1)) begin
          byte_range(q, $urandom_range(31, 63));
          q.invert = 1'b1;
        end else if (use_range) begin
          byte_range(q, $urandom_range(191, 223));
        end else begin
          q.mask   = random_bits($urandom_range(2, 3));
          q.op_a   = $urandom & q.mask;
          q.invert = 1'b1;
        end
      end

      HOLDS_HALF: begin
        if (use_range) begin
          byte_range(q, $urandom_range(96, 160));
        end else begin
          q.mask = random_bits($urandom_range(1, 2));
          q.op_a = $urandom & q.mask;
        end
        q.invert = 1'($urandom_range(1));
      end

      // Offset bits 4:3 are random too, since only bits 2:0 pick the lane
      WATCHES_LANE: begin
        q.source = 1'b1;
        q.mask   = $urandom | 32'h1;
        if ($urandom_range(99) < 10)
          q.mask[0] = 1'b0;
        q.range = 1'(use_range);
        q.op_a  = 32'($urandom_range(1));
        if (use_range)
          q.op_b = q.op_a[0] ? 32'($urandom_range(1, 9)) : 32'h0;
        q.invert = ($urandom_range(99) < 25);
      end

      default: begin
        q.mask = 32'h0;
        q.op_a = 32'h0;
        if (use_range)
          q.range = 1'b1;
      end

    endcase
    return q;
  endfunction

  function automatic int pick(int choices [$]);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // The state before state i starts on a rare predicate and reports nothing
  function automatic void feed(ref engine_entry_t g, input int i, input int rare_set [$]);
    if (i == 0)
      return;
    g.states[i - 1].start  = 1'b1;
    g.states[i - 1].psel   = 4'(pick(rare_set));
    g.states[i - 1].accept = 1'b0;
    g.states[i - 1].fail   = 1'b0;
  endfunction

  // A chain that tokens enter at a few start states on rare predicates and
  // walk while mostly-true predicates hold. Accept flags on a quarter of the
  // states, on the engine's own lane, and fail flags on a few make a wrong
  // state bit show at xtrig_out within a few samples.
  function automatic engine_entry_t random_engine(int e, int k, int bounds [2], int rare_set [$],
                                                  int common_set [$], int half_set [$], int lane_set [$],
                                                  int true_set [$]);
    engine_entry_t g;
    for (int i = 0; i < 32; i++) begin
      bit start = ((i + 3 * e + k) % 8 == 0) || ($urandom_range(99) < 4);
      int roll  = $urandom_range(99);
      int psel;
      int jump  = i;
      if (start)
        psel = (roll < 85) ? pick(rare_set) : pick(lane_set);
      else if (roll < 65)
        psel = pick(common_set);
      else if (roll < 80)
        psel = pick(half_set);
      else if (roll < 90)
        psel = pick(lane_set);
      else if (roll < 93)
        psel = pick(true_set);
      else
        psel = pick(rare_set);

      // A jump on every third state, its source moving on with the program
      // so that every source bit is used, and a few more from anywhere
      roll = $urandom_range(99);
      if ((i + k + e) % 3 == 0)
        jump = (i + 1 + (7 * k + 3 * i) % 31) % 32;
      else if (roll < 6)
        jump = $urandom_range(31);

      roll = $urandom_range(99);
      g.states[i] = '{psel: 4'(psel), jump: 5'(jump), pred_en: ($urandom_range(99) < 90),
                      self_en: ($urandom_range(99) < 20), start: start, accept: (roll < 25),
                      fail: (roll >= 25 && roll < 33)};
    end

    // Counter shapes: short window, empty window, long minimum, long maximum,
    // disabled and fully random. One counter takes a short shape in every
    // program, so that over 32 programs nearly every state of every engine
    // has a short count bound to it. The other counter rotates through all
    // six.
    for (int c = 0; c < 2; c++) begin
      int b     = bounds[c];
      int shape = (c == k % 2) ? (k / 2) % 2 : (k / 2 + e) % 6;
      int min;
      int max;
      g.states[b].self_en = 1'b1;
      g.states[b].psel    = 4'(pick(common_set));
      case (shape)
        0: begin
          min = $urandom_range(3);
          max = min + $urandom_range(1, 6);
        end
        1: begin
          max = $urandom_range(1, 4);
          min = max + $urandom_range(1, 3);
        end
        2: begin
          min = (1 << $urandom_range(3, 11)) | $urandom_range(3);
          max = 12'hFFF;
        end
        3: begin
          min = $urandom_range(2);
          max = (1 << $urandom_range(3, 11)) | $urandom_range(3);
        end
        4: begin
          min = $urandom_range(4095);
          max = 0;
        end
        default: begin
          min = $urandom_range(4095);
          max = $urandom_range(1, 4095);
        end
      endcase

      // A short count shows a self-loop gate only through the flags of its
      // own state. A long one needs a bound state that holds, and would hide
      // the lanes if flagged.
      if (shape < 2) begin
        feed(g, b, rare_set);
        g.states[b].pred_en = 1'b1;
        g.states[b].accept  = ($urandom_range(99) < 60);
        g.states[b].fail    = !g.states[b].accept && ($urandom_range(99) < 50);
      end else if (shape < 4) begin
        g.states[b].psel   = 4'(pick(true_set));
        g.states[b].accept = 1'b0;
        g.states[b].fail   = 1'b0;
      end
      g.counters[c] = '{bound: 5'(b), min: 12'(min), max: 12'(max),
                        exit_pred: 4'($urandom_range(1) ? pick(half_set) : pick(lane_set))};
    end

    // Two states a program hold their tokens through a self-loop and report
    // them, fed by a rare start in the state before. Over 32 programs nearly
    // every state is held while each counter in turn runs a short count
    // elsewhere, so a self-loop gate that follows the wrong counter is seen.
    for (int h = 0; h < 2; h++) begin
      int held = (11 * k + 7 * h + e) % 32;
      if (held == bounds[0] || held == bounds[1])
        continue;
      feed(g, held, rare_set);
      g.states[held].pred_en = 1'b1;
      g.states[held].self_en = 1'b1;
      g.states[held].psel    = 4'(pick(common_set));
      g.states[held].accept  = 1'b1;
      g.states[held].fail    = 1'b0;
    end

    g.accept_mask = 8'(1 << (e % 6));
    g.fail_mask   = 8'(1 << (6 + e % 2));
    return g;
  endfunction

  tae_model trial;

  // Engine e of the program on random samples in a model of its own: the
  // shares of samples on which it accepts and fails, the samples on which
  // the least visited bound state of an enabled counter is set, and the mean
  // number of states set
  function automatic void trial_run(program_t p, int e, output real accepts, output real fails,
                                    output int bound_visits, output real density);
    int accepted_count = 0;
    int failed_count   = 0;
    int set_count      = 0;
    int visits [2]     = '{0, 0};
    if (trial == null)
      trial = new(ENGINES, "trial");
    trial.setup     = p;
    trial.active[e] = '0;
    trial.count[e]  = '{12'd0, 12'd0};
    for (int n = 0; n < 300; n++) begin
      bit [255:0] data = random_word();
      bit [7:0]   seen;
      bit [15:0]  values;
      bit         accepted;
      bit         failed;
      for (int lane = 0; lane < 8; lane++)
        seen[lane] = ($urandom_range(99) < 20);
      for (int q = 0; q < 16; q++)
        values[q] = trial.predicate_value(p.predicates[q], data, seen);
      trial.engine_step(e, values, accepted, failed);
      accepted_count += accepted;
      failed_count   += failed;
      set_count      += $countones(trial.active[e]);
      for (int c = 0; c < 2; c++)
        visits[c] += trial.active[e][p.engines[e].counters[c].bound];
    end
    density      = real'(set_count) / 300.0;
    accepts      = real'(accepted_count) / 300.0;
    fails        = real'(failed_count) / 300.0;
    bound_visits = 300;
    for (int c = 0; c < 2; c++)
      if (p.engines[e].counters[c].max != 0 && visits[c] < bound_visits)
        bound_visits = visits[c];
  endfunction

  // Engines are drawn again, up to 12 times, until they report on a fair
  // share of samples, reach their counted states and keep few states set
  function automatic program_t random_program(int k);
    program_t p = blank_program();
    int       rare_set [$];
    int       common_set [$];
    int       half_set [$];
    int       lane_set [$];
    int       true_set [$];
    for (int q = 0; q < 16; q++) begin
      predicate_kind_t kind = kind_at((q + 3 * k) % 16);
      p.predicates[q] = random_predicate(kind);
      case (kind)
        HOLDS_RARELY: rare_set.push_back(q);
        HOLDS_MOSTLY: common_set.push_back(q);
        HOLDS_HALF:   half_set.push_back(q);
        WATCHES_LANE: lane_set.push_back(q);
        default:      true_set.push_back(q);
      endcase
    end
    for (int e = 0; e < ENGINES; e++) begin
      int            bounds [2];
      real           best = 1.0e6;
      engine_entry_t chosen;
      bounds[0] = (3 * k + 7 * e) % 32;
      bounds[1] = (k % 7 == 3) ? bounds[0] : (bounds[0] + 16) % 32;
      for (int attempt = 0; attempt < 12; attempt++) begin
        real accepts;
        real fails;
        int  visits;
        real density;
        real distance = 0.0;
        p.engines[e] = random_engine(e, k, bounds, rare_set, common_set, half_set, lane_set, true_set);
        trial_run(p, e, accepts, fails, visits, density);
        if (density > 3.0)
          distance += 0.1 * (density - 3.0);
        if (accepts < 0.05)
          distance += 0.05 - accepts;
        if (accepts > 0.45)
          distance += accepts - 0.45;
        if (fails < 0.01)
          distance += 0.01 - fails;
        if (fails > 0.15)
          distance += fails - 0.15;
        if (visits < 10)
          distance += 0.01 * real'(10 - visits);
        if (distance < best) begin
          best   = distance;
          chosen = p.engines[e];
        end
        if (distance == 0.0)
          break;
      end
      p.engines[e] = chosen;
    end
    p.freeze_mask = 8'($urandom);
    p.freeze_post = 9'($urandom_range(511));
    p.load_mask   = 8'h00;
    p.load_next   = 3'($urandom_range(7));
    return p;
  endfunction

  // Each program is written while the one before it runs, then loaded and
  // run on random traffic. Records are read only at the end, with the
  // traffic stopped, so the drop count of the next record covers every phase.
  task automatic random_phases(input int first, input int count, input int samples);
    bit [127:0] records [$];
    xtrig_lanes = 8'hFF;
    for (int k = first; k < first + count; k++) begin
      write_scenario(k % 8, random_program(k));
      write_register(ADDR_LOAD, 32'(k % 8));
      wait_ticks(14);
      valid_percent = 60 + $urandom_range(40);
      xtrig_percent = 5 + $urandom_range(25);
      wait_ticks(samples);
    end
    valid_percent = 0;
    xtrig_percent = 0;
    collect_records(records);
    if (model.history_state != 0)
      end_freeze();
    write_register(ADDR_LOAD, 32'((first + count - 1) % 8));
    collect_records(records);
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "scenario":    test_scenario();
      "history":     test_history();
      "fifo":        test_fifo();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "reset_edges": test_reset_edges();
      "axi":         test_axi();
      "no_load":     test_no_load();
      "overlap":     test_overlap();
      "window":      test_window();
      "xtrig_hold":  test_xtrig_hold();
      default: begin
        power_up();
        bench_fail($sformatf("no run named %s", name));
      end
    endcase
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    model = new(ENGINES, test_name);
    run_test(test_name);
    finish_run();
  end

endmodule
