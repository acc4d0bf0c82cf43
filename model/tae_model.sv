// ------------------------------------------------------------------
// tae_model.sv
// Cycle reference model of the assertion engine
// ------------------------------------------------------------------

package tae_model_pkg;

  // ----------------------------------------------------------------
  // Scenario image
  // ----------------------------------------------------------------

  localparam int IMAGE_BITS  = 8192;
  localparam int MAX_ENGINES = 12;

  typedef bit [IMAGE_BITS-1:0] image_t;

  typedef struct {
    bit [3:0] psel;
    bit [4:0] jump;
    bit       pred_en;
    bit       self_en;
    bit       start;
    bit       accept;
    bit       fail;
  } state_entry_t;

  typedef struct {
    bit [4:0]  bound;
    bit [11:0] min;
    bit [11:0] max;
    bit [3:0]  exit_pred;
  } counter_entry_t;

  typedef struct {
    state_entry_t   states [32];
    counter_entry_t counters [2];
    bit [7:0]       accept_mask;
    bit [7:0]       fail_mask;
  } engine_entry_t;

  typedef struct {
    bit [4:0]  offset;
    bit [31:0] mask;
    bit [31:0] op_a;
    bit [31:0] op_b;
    bit        range;
    bit        invert;
    bit        source;
  } predicate_entry_t;

  typedef struct {
    engine_entry_t    engines [MAX_ENGINES];
    predicate_entry_t predicates [16];
    bit [7:0]         freeze_mask;
    bit [8:0]         freeze_post;
    bit [7:0]         load_mask;
    bit [2:0]         load_next;
  } program_t;

  function automatic int west_engines(int engines);
    return (engines + 1) / 2;
  endfunction

  function automatic int engine_base(int engine, int engines);
    if (engine < west_engines(engines))
      return 530 * engine;
    return 4096 + 530 * (engine - west_engines(engines));
  endfunction

  function automatic int predicate_base(int predicate, int engines);
    if (predicate < 8)
      return 530 * west_engines(engines) + 104 * predicate;
    return 4096 + 530 * (engines - west_engines(engines)) + 104 * (predicate - 8);
  endfunction

  function automatic int control_base(int engines);
    return 4096 + 530 * (engines - west_engines(engines)) + 832;
  endfunction

  // The image functions that the bench calls carry no_inline_task, because
  // the simulator otherwise copies them into every call in its run tasks.

  // Program with every engine idle and every predicate always true
  function automatic program_t empty_program();
    /* verilator no_inline_task */
    program_t setup;
    for (int e = 0; e < MAX_ENGINES; e++) begin
      for (int i = 0; i < 32; i++) begin
        setup.engines[e].states[i] = '{psel: 4'd0, jump: 5'(i), pred_en: 1'b0, self_en: 1'b0,
                                         start: 1'b0, accept: 1'b0, fail: 1'b0};
      end
      for (int c = 0; c < 2; c++)
        setup.engines[e].counters[c] = '{bound: 5'd0, min: 12'd0, max: 12'd0, exit_pred: 4'd0};
      setup.engines[e].accept_mask = 8'h00;
      setup.engines[e].fail_mask   = 8'h00;
    end
    for (int p = 0; p < 16; p++)
      setup.predicates[p] = '{offset: 5'd0, mask: 32'h0, op_a: 32'h0, op_b: 32'h0,
                                range: 1'b0, invert: 1'b0, source: 1'b0};
    setup.freeze_mask = 8'h00;
    setup.freeze_post = 9'd2;
    setup.load_mask   = 8'h00;
    setup.load_next   = 3'd0;
    return setup;
  endfunction

  function automatic image_t encode_program(program_t setup, int engines);
    /* verilator no_inline_task */
    image_t image = '0;
    for (int e = 0; e < engines; e++) begin
      int base = engine_base(e, engines);
      for (int i = 0; i < 32; i++) begin
        state_entry_t s = setup.engines[e].states[i];
        image[base + 14 * i +: 14] = {s.fail, s.accept, s.start, s.self_en, s.pred_en, s.jump, s.psel};
      end
      for (int c = 0; c < 2; c++) begin
        counter_entry_t k = setup.engines[e].counters[c];
        image[base + 448 + 33 * c +: 33] = {k.exit_pred, k.max, k.min, k.bound};
      end
      image[base + 514 +: 8] = setup.engines[e].accept_mask;
      image[base + 522 +: 8] = setup.engines[e].fail_mask;
    end
    for (int p = 0; p < 16; p++) begin
      predicate_entry_t q = setup.predicates[p];
      image[predicate_base(p, engines) +: 104] = {q.source, q.invert, q.range, q.op_b, q.op_a, q.mask, q.offset};
    end
    image[control_base(engines) +: 28] = {setup.load_next, setup.load_mask,
                                           setup.freeze_post, setup.freeze_mask};
    return image;
  endfunction

  function automatic program_t decode_program(image_t image, int engines);
    program_t setup = empty_program();
    for (int e = 0; e < engines; e++) begin
      int base = engine_base(e, engines);
      for (int i = 0; i < 32; i++) begin
        bit [13:0] s = image[base + 14 * i +: 14];
        setup.engines[e].states[i] = '{psel: s[3:0], jump: s[8:4], pred_en: s[9], self_en: s[10],
                                         start: s[11], accept: s[12], fail: s[13]};
      end
      for (int c = 0; c < 2; c++) begin
        bit [32:0] k = image[base + 448 + 33 * c +: 33];
        setup.engines[e].counters[c] = '{bound: k[4:0], min: k[16:5], max: k[28:17], exit_pred: k[32:29]};
      end
      setup.engines[e].accept_mask = image[base + 514 +: 8];
      setup.engines[e].fail_mask   = image[base + 522 +: 8];
    end
    for (int p = 0; p < 16; p++) begin
      bit [103:0] q = image[predicate_base(p, engines) +: 104];
      setup.predicates[p] = '{offset: q[4:0], mask: q[36:5], op_a: q[68:37], op_b: q[100:69],
                                range: q[101], invert: q[102], source: q[103]};
    end
    {setup.load_next, setup.load_mask, setup.freeze_post, setup.freeze_mask} =
      image[control_base(engines) +: 28];
    return setup;
  endfunction

  function automatic image_t used_bits(int engines);
    /* verilator no_inline_task */
    image_t used = '0;
    for (int e = 0; e < engines; e++)
      used[engine_base(e, engines) +: 530] = '1;
    for (int p = 0; p < 16; p++)
      used[predicate_base(p, engines) +: 104] = '1;
    used[control_base(engines) +: 28] = '1;
    return used;
  endfunction

  // ----------------------------------------------------------------
  // Register map and record layout
  // ----------------------------------------------------------------

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_LOAD        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_HIST_CTRL   = 12'h00C;
  localparam bit [11:0] ADDR_HIST_STATUS = 12'h010;
  localparam bit [11:0] ADDR_HIST_ADDR   = 12'h014;
  localparam bit [11:0] ADDR_HIST_DATA   = 12'h020;
  localparam bit [11:0] ADDR_STAGE       = 12'h040;
  localparam bit [11:0] ADDR_COMMIT      = 12'h060;
  localparam bit [11:0] ADDR_EVENT       = 12'h070;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int REC_ACCEPT      = 0;
  localparam int REC_FAIL        = 12;
  localparam int REC_TIME        = 24;
  localparam int REC_INDEX       = 72;
  localparam int REC_SCENARIO    = 81;
  localparam int REC_LOAD        = 84;
  localparam int REC_FREEZE      = 85;
  localparam int REC_LOST_LOAD   = 86;
  localparam int REC_LOST_FREEZE = 87;
  localparam int REC_DROPPED     = 88;

  // ----------------------------------------------------------------
  // Timing of the core pipeline, in core edges
  // ----------------------------------------------------------------

  localparam int TRIGGER_DELAY    = 4;   // sample edge to the edge after which xtrig_out shows it
  localparam int RECORD_DELAY     = 5;   // sample edge to FIFO write
  localparam int FREEZE_DELAY     = 5;   // sample edge to the edge on which its freeze takes effect
  localparam int EVENT_LOAD_DELAY = 5;   // sample edge to the start of its event load
  localparam int LOAD_CMD_DELAY   = 2;   // LOAD register edge to the start of its load
  localparam int LOAD_BUSY        = 8;   // load start to the last edge with loading high
  localparam int COMMIT_FREE      = 8;   // load start to the first edge a waiting commit can be written
  localparam int LOAD_FREE        = 9;   // load start to the first edge the next load can start
  localparam int COMMIT_CMD_DELAY = 1;   // COMMIT register edge to its row write when the store is idle
  localparam int EVALUATE_DELAY   = 2;   // a sample is resolved once every load that can hold it is known
  localparam int STATUS_BEFORE    = 10;  // status reads match the model within this window
  localparam int STATUS_AFTER     = 2;

  typedef struct {
    bit [255:0] probe_data;
    bit         probe_valid;
    bit [47:0]  probe_time;
    bit [7:0]   xtrig_in;
    bit         rst_n;
    bit         rst_low_seen;
    bit         reg_rst_n;
    bit         reg_rst_low_seen;
    bit         test_mode;
    bit         register_edge;
    bit [11:0]  awaddr;
    bit         awvalid;
    bit [31:0]  wdata;
    bit [3:0]   wstrb;
    bit         wvalid;
    bit         bready;
    bit [11:0]  araddr;
    bit         arvalid;
    bit         rready;
  } pins_t;

  typedef struct {
    bit [7:0]  xtrig_out;
    bit        awready;
    bit        wready;
    bit        arready;
    bit        bvalid;
    bit [1:0]  bresp;
    bit        rvalid;
    bit [31:0] rdata;
    bit [1:0]  rresp;
    bit        phase;
    bit [7:0]  scan_out;
  } outputs_t;

  typedef struct {
    bit [255:0] data;
    bit         valid;
    bit [47:0]  stamp;
    bit [7:0]   xtrig;
    longint     edge_number;
  } sample_t;

  typedef struct {
    bit [127:0] bits;
    bit [127:0] care;
    longint     write_edge;
    longint     sample_edge;
  } record_t;

  typedef struct {
    longint   start;
    int       scenario;
    program_t setup;
  } load_t;

  typedef struct {
    longint     due;
    int         kind;        // 0 load, 1 commit, 2 unfreeze
    longint     taken;
    int         scenario;
    bit         from_axi;
    int         macro;
    int         row;
    bit [255:0] data;
    bit [255:0] known;
  } command_t;

  typedef struct {
    longint     edge_number;
    bit [11:0]  address;
    bit [31:0]  data;
  } deferred_read_t;

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  class tae_model;

    int     engines;
    longint now;
    int     errors;
    int     error_limit;
    string  run_name;
    bit     trace;

    // Reset synchronizers and reset copies. With test_mode high the pins
    // pass the synchronizers, and only the reset copy register remains.
    bit core_sync1;
    bit core_sync2;
    bit core_rst;
    bit reg_sync1;
    bit reg_sync2;
    bit reg_rst;
    bit both_in_reset [4];
    longint core_reset_last;
    bit     phase_known;
    bit     phase_last;

    // Capture and cross-trigger hold
    sample_t samples [$];
    bit [7:0] held;

    // Program and engines
    program_t setup;
    int       setup_scenario;
    bit       engines_armed;
    bit [31:0] active [MAX_ENGINES];
    bit [11:0] count [MAX_ENGINES][2];

    // Scenario store and loads
    bit [255:0] store [4][64];
    bit [255:0] store_known [4][64];
    load_t      loads [$];
    longint     load_windows [$];
    longint     load_start_last;
    longint     load_pending_since;
    bit         pending_valid;
    int         pending_scenario;
    command_t   commands [$];
    command_t   new_commands [$];
    bit         commit_waiting;
    command_t   commit_command;
    bit         commit_status;
    longint     commit_written_row_edge;
    int         commit_written_macro;
    int         commit_written_row;
    bit         load_status;
    bit         events_enabled;
    bit         armed_status;
    longint     armed_at;
    bit         scenario_known;
    int         scenario_status;
    bit         load_started_now;
    int         load_scenario_now;
    bit         pending_from_axi;

    // History
    bit [255:0] history [512];
    bit [255:0] history_previous [512];
    bit         history_known [512];
    bit         history_previous_known [512];
    longint     history_time [512];
    int         write_index;
    int         history_state;   // 0 records, 1 freezing, 2 frozen
    int         freeze_left;
    int         freeze_index;
    bit         freeze_known;
    longint     freeze_edge;

    // Records and FIFO
    record_t  fifo [$];
    record_t  scheduled_records [$];
    int       dropped;
    bit       lost_load;
    bit       lost_freeze;
    bit       drop_uncertain;
    bit       flags_uncertain;
    longint   last_record_write;
    int       pops_now;
    int       records_written;
    int       records_dropped;
    bit       reg_seen_last;

    // Cross-trigger outputs
    bit [7:0] trigger_at [64];
    longint   trigger_edge [64];
    bit [7:0] xtrig_expected;
    longint   samples_evaluated;

    // Register domain
    bit         aw_held;
    bit [11:0]  aw_addr;
    bit         w_held;
    bit [31:0]  w_data;
    bit [3:0]   w_strb;
    bit         write_performed;
    bit         b_valid;
    bit [1:0]   b_resp;
    bit         b_free;
    bit         commit_issued;
    longint     commit_perform;
    longint     commit_written;
    bit         commit_lost;
    bit         commit_lost_certain;
    bit         ar_held;
    bit [11:0]  ar_addr;
    int         ar_age;
    longint     ar_edge;
    bit         read_answered;
    bit         r_valid;
    bit [31:0]  r_data;
    bit [31:0]  r_care;
    bit [1:0]   r_resp;
    bit         r_free;
    bit         r_either;
    bit [31:0]  r_alternative;
    bit         hist_read_lost;
    bit         hist_read_lost_certain;
    int         hist_read_entry;
    bit [127:0] event_snapshot;
    bit [127:0] event_snapshot_care;
    bit         event_uncertain;
    bit [8:0]   hist_addr;
    bit [31:0]  stage [8];
    bit [31:0]  stage_known [8];
    bit         awready_q;
    outputs_t   previous;
    bit         have_previous;
    bit         wready_q;
    bit         arready_q;
    longint     last_write_perform;

    // Status seen by the register domain
    bit [31:0] status_ring [64];
    bit [31:0] status_care_ring [64];
    bit [31:0] hist_status_ring [64];
    bit [31:0] hist_status_care_ring [64];
    deferred_read_t deferred [$];

    function new(int engines_count, string name);
      engines     = engines_count;
      run_name    = name;
      errors      = 0;
      error_limit = 20;
      now         = 0;
      for (int m = 0; m < 4; m++)
        for (int r = 0; r < 64; r++) begin
          store[m][r]       = '0;
          store_known[m][r] = '0;
        end
      for (int i = 0; i < 512; i++) begin
        history_known[i]          = 1'b0;
        history_previous_known[i] = 1'b0;
        history_time[i]           = -1000;
      end
      for (int w = 0; w < 8; w++) begin
        stage[w]       = '0;
        stage_known[w] = '0;
      end
      setup          = empty_program();
      setup_scenario = 0;
      last_record_write       = -1000;
      commit_written_row_edge = -1000;
      commit_written          = -1;
      reg_seen_last           = 1'b1;
      have_previous           = 1'b0;
      scenario_known   = 1'b0;
      scenario_status  = 0;
      start_in_reset(0);
    endfunction

    // Both domains held in reset, as after the bench's first reset
    function void start_in_reset(longint edge_number);
      now        = edge_number;
      core_sync1 = 1'b0;
      core_sync2 = 1'b0;
      core_rst   = 1'b1;
      reg_sync1  = 1'b0;
      reg_sync2  = 1'b0;
      reg_rst    = 1'b1;
      for (int i = 0; i < 4; i++)
        both_in_reset[i] = 1'b1;
      phase_known = 1'b1;
      phase_last  = 1'b0;
      core_reset_actions();
      register_reset_actions();
      core_reset_last  = edge_number;
      pops_now         = 0;
      records_written  = 0;
      records_dropped  = 0;
      dropped          = 0;
      lost_load        = 1'b0;
      lost_freeze      = 1'b0;
      drop_uncertain   = 1'b1;
      flags_uncertain  = 1'b1;
      fifo.delete();
      samples_evaluated = 0;
      awready_q = 1'b0;
      wready_q  = 1'b0;
      arready_q = 1'b0;
      for (int i = 0; i < 64; i++) begin
        status_ring[i]           = '0;
        status_care_ring[i]      = '0;
        hist_status_ring[i]      = '0;
        hist_status_care_ring[i] = '0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL: %s: core edge %0d: %s", run_name, now, message);
    endfunction

    // --------------------------------------------------------------
    // One core edge
    // --------------------------------------------------------------

    function void step(pins_t pins);
      bit core_acting;
      bit reg_acting;
      bit reg_seen;

      now++;
      core_acting = core_rst;
      reg_acting  = pins.register_edge && reg_rst;
      reg_seen    = reg_rst;

      // Reset synchronizers
      if (pins.rst_low_seen) begin
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
      end
      if (pins.reg_rst_low_seen) begin
        reg_sync1 = 1'b0;
        reg_sync2 = 1'b0;
      end
      core_rst   = pins.test_mode ? !pins.rst_n : !core_sync2;
      core_sync2 = core_sync1;
      core_sync1 = pins.rst_n;
      if (pins.register_edge) begin
        reg_rst   = pins.test_mode ? !pins.reg_rst_n : !reg_sync2;
        reg_sync2 = reg_sync1;
        reg_sync1 = pins.reg_rst_n;
      end
      if (core_rst)
        core_reset_last = now;

      // Register domain first, so that it sees the core as it was before this edge
      new_commands.delete();
      pops_now = 0;
      if (pins.register_edge) begin
        if (reg_acting)
          register_reset_actions();
        else
          register_step(pins);
      end

      // Both domains in reset clear the drop flags, which are then left unchecked
      if (core_acting && reg_seen)
        flags_uncertain = 1'b1;

      if (core_acting)
        core_reset_actions();
      else
        core_step(pins, reg_seen);

      foreach (new_commands[i])
        commands.push_back(new_commands[i]);
      for (int i = 0; i < pops_now; i++)
        if (fifo.size() > 0)
          fifo.delete(0);

      register_outputs();
      record_status();
      check_deferred();

      for (int i = 3; i > 0; i--)
        both_in_reset[i] = both_in_reset[i - 1];
      both_in_reset[0] = core_rst && reg_rst;
    endfunction

    // --------------------------------------------------------------
    // Core domain
    // --------------------------------------------------------------

    function void core_reset_actions();
      samples.delete();
      held           = '0;
      engines_armed  = 1'b0;
      for (int e = 0; e < MAX_ENGINES; e++)
        active[e] = '0;
      loads.delete();
      load_windows.delete();
      load_start_last    = -1000;
      load_pending_since = -1000;
      pending_valid      = 1'b0;
      load_status        = 1'b0;
      armed_status       = 1'b0;
      events_enabled     = 1'b0;
      scenario_known     = 1'b0;
      commit_status      = 1'b0;
      armed_at           = -1;
      foreach (commands[i])
        if (commands[i].kind == 1)
          commit_lost_now(commands[i]);
      commands.delete();
      if (commit_waiting)
        commit_lost_now(commit_command);
      commit_waiting = 1'b0;

      // A row written on the first edge of the reset may or may not have reached the macro
      if (commit_written_row_edge >= now - 1)
        for (int b = 0; b < 256; b++)
          store_known[commit_written_macro][commit_written_row][b] = 1'b0;

      // A row written just before the reset may still be answered either way
      if (commit_issued && !commit_lost && b_free && commit_written >= now - 3) begin
        commit_lost         = 1'b1;
        commit_lost_certain = 1'b0;
      end
      for (int i = 0; i < 64; i++)
        trigger_at[i] = '0;
      xtrig_expected = '0;

      // History index and freeze state, and the entries that may not have reached the macros
      for (int i = 0; i < 512; i++)
        if (history_time[i] > now - 8) begin
          history_known[i]          = 1'b0;
          history_previous_known[i] = 1'b0;
        end
      write_index   = 0;
      history_state = 0;
      freeze_left   = 0;
      freeze_known  = 1'b0;

      if (ar_held && !read_answered && is_hist_data(ar_addr) && !hist_read_lost) begin
        hist_read_lost         = 1'b1;
        hist_read_lost_certain = (now <= ar_edge + 1);
      end

      // FIFO write side follows the read side
      if (scheduled_records.size() > 0 || last_record_write >= now - 2) begin
        drop_uncertain  = 1'b1;
        flags_uncertain = 1'b1;
      end
      if (dropped != 0)
        drop_uncertain = 1'b1;
      scheduled_records.delete();
      flush_fifo();
    endfunction

    // Records flushed by a reset count as dropped, with their flags
    function void flush_fifo();
      foreach (fifo[i]) begin
        lost_load   = lost_load | fifo[i].bits[REC_LOAD];
        lost_freeze = lost_freeze | fifo[i].bits[REC_FREEZE];
      end
      dropped          = saturate(dropped + fifo.size());
      records_dropped += fifo.size();
      fifo.delete();
    endfunction

    function void commit_lost_now(command_t command);
      if (!commit_issued || commit_lost)
        return;
      commit_lost         = 1'b1;
      commit_lost_certain = (now <= commit_perform + 1) || (now >= commit_perform + 3);
      if (!commit_lost_certain)
        for (int b = 0; b < 256; b++)
          store_known[command.macro][command.row][b] = 1'b0;
    endfunction

    function int saturate(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    function void core_step(pins_t pins, bit reg_seen);
      sample_t  taken;
      command_t arrivals [$];
      command_t remaining [$];
      bit       busy;
      bit       commit_now;

      taken.data        = pins.probe_data;
      taken.valid       = pins.probe_valid;
      taken.stamp       = pins.probe_time;
      taken.xtrig       = pins.xtrig_in;
      taken.edge_number = now;
      samples.push_back(taken);

      // Commands that reach the core on this edge
      foreach (commands[i]) begin
        if (commands[i].taken == now && commands[i].kind == 1)
          commit_status = 1'b1;
        if (commands[i].taken == now && commands[i].kind == 0)
          load_pending_since = now;
        if (commands[i].due == now)
          arrivals.push_back(commands[i]);
        else if (commands[i].due > now)
          remaining.push_back(commands[i]);
      end
      commands = remaining;

      foreach (arrivals[i]) begin
        case (arrivals[i].kind)
          0: begin
            if (arrivals[i].from_axi || events_enabled) begin
              pending_valid    = 1'b1;
              pending_scenario = arrivals[i].scenario;
              if (!arrivals[i].from_axi)
                load_pending_since = now;
              pending_from_axi = arrivals[i].from_axi;
            end
          end
          1: begin
            commit_waiting = 1'b1;
            commit_command = arrivals[i];
          end
          // A freeze that takes effect on the HIST_CTRL edge or later stays
          2: begin
            if (freeze_edge < arrivals[i].taken)
              history_state = 0;
          end
          default: ;
        endcase
      end

      // Store arbitration: a waiting commit goes ahead of a pending load
      busy       = (now <= load_start_last + COMMIT_FREE - 1);
      commit_now = 1'b0;
      if (commit_waiting && !busy) begin
        for (int b = 0; b < 256; b++) begin
          store[commit_command.macro][commit_command.row][b]       = commit_command.data[b];
          store_known[commit_command.macro][commit_command.row][b] = commit_command.known[b];
        end
        commit_waiting          = 1'b0;
        commit_status           = 1'b0;
        commit_now              = 1'b1;
        commit_written_row_edge = now;
        commit_written_macro    = commit_command.macro;
        commit_written_row      = commit_command.row;
        if (commit_issued && !commit_lost)
          commit_written = now;
        if (trace)
          $display("%0d: model commit of macro %0d row %0d written", now, commit_command.macro, commit_command.row);
      end
      load_started_now = 1'b0;
      if (pending_valid && now >= load_start_last + LOAD_FREE && !commit_now)
        start_load(pending_scenario, pending_from_axi);

      evaluate(reg_seen);

      // Records due on this edge
      begin
        record_t later [$];
        foreach (scheduled_records[i]) begin
          if (scheduled_records[i].write_edge == now)
            write_record(scheduled_records[i], reg_seen);
          else
            later.push_back(scheduled_records[i]);
        end
        scheduled_records = later;
      end
      // Register reset seen by the core: boundaries near a record are not fixed
      if (reg_seen != reg_seen_last) begin
        bit near = (last_record_write >= now - 3);
        foreach (scheduled_records[i])
          if (scheduled_records[i].write_edge <= now + 3)
            near = 1'b1;
        if (near) begin
          drop_uncertain  = 1'b1;
          flags_uncertain = 1'b1;
        end
      end
      reg_seen_last = reg_seen;
      if (reg_seen)
        flush_fifo();

      load_status = (now >= load_start_last) && (now <= load_start_last + LOAD_BUSY);
      if (now == armed_at)
        armed_status = 1'b1;
      xtrig_expected = (trigger_edge[now % 64] == now) ? trigger_at[now % 64] : 8'h00;
    endfunction

    function void start_load(int scenario, bit from_axi);
      load_t  load;
      image_t image;
      image_t known;
      image_t used = used_bits(engines);
      for (int m = 0; m < 4; m++)
        for (int j = 0; j < 8; j++) begin
          image[2048 * m + 256 * j +: 256] = store[m][8 * scenario + j];
          known[2048 * m + 256 * j +: 256] = store_known[m][8 * scenario + j];
        end
      if ((used & ~known) != '0)
        fail($sformatf("bench fault: scenario %0d is loaded with unwritten rows", scenario));
      if (trace)
        $display("%0d: model load of scenario %0d starts (%s)", now, scenario, from_axi ? "LOAD" : "event");
      load.start    = now;
      load.scenario = scenario;
      load.setup  = decode_program(image, engines);
      loads.push_back(load);
      load_windows.push_back(now);
      while (load_windows.size() > 4)
        load_windows.delete(0);
      load_start_last   = now;
      pending_valid     = 1'b0;
      scenario_known    = 1'b1;
      scenario_status   = scenario;
      load_started_now  = 1'b1;
      load_scenario_now = scenario;
      armed_at          = now + 9;
      if (from_axi)
        events_enabled = 1'b1;
    endfunction

    function bit in_load_window(longint edge_number);
      foreach (load_windows[i])
        if (edge_number >= load_windows[i] - 2 && edge_number <= load_windows[i] + 9)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit predicate_value(predicate_entry_t p, bit [255:0] data, bit [7:0] seen);
      bit [31:0] field;
      bit [31:0] masked;
      bit        result;
      int        offset;
      if (p.source) begin
        field = {31'b0, seen[p.offset[2:0]]};
      end else begin
        offset = (p.offset > 28) ? 28 : int'(p.offset);
        field  = data[8 * offset +: 32];
      end
      masked = field & p.mask;
      if (p.range)
        result = (p.op_a <= masked) && (masked <= p.op_b);
      else
        result = (masked == p.op_a);
      return result ^ p.invert;
    endfunction

    function void engine_step(int e, bit [15:0] predicates, output bit accepted, output bit failed);
      bit [31:0] previous = active[e];
      bit [31:0] exit_open = '1;
      bit [31:0] self_open = '1;
      bit [31:0] next_active;
      bit [31:0] entered;
      bit        counter_fail = 1'b0;

      // Counter gates
      for (int c = 0; c < 2; c++) begin
        counter_entry_t k = setup.engines[e].counters[c];
        bit [11:0] m = count[e][c];
        bit        x = predicates[k.exit_pred];
        if (k.max != 0 && previous[k.bound]) begin
          if (!(k.min <= m && m <= k.max))
            exit_open[k.bound] = 1'b0;
          if (!(m < k.max && !(m >= k.min && x)))
            self_open[k.bound] = 1'b0;
          if (m == k.max && !x)
            counter_fail = 1'b1;
        end
      end

      // State update
      for (int i = 0; i < 32; i++) begin
        state_entry_t s = setup.engines[e].states[i];
        bit p         = predicates[s.psel];
        bit from_pred = s.pred_en && (i > 0) && previous[(i + 31) % 32] && exit_open[(i + 31) % 32];
        bit from_self = s.self_en && previous[i] && self_open[i];
        bit from_jump = (int'(s.jump) != i) && previous[s.jump] && exit_open[s.jump];
        entered[i]     = p && (s.start || from_pred || from_jump);
        next_active[i] = p && (s.start || from_pred || from_self || from_jump);
      end

      // Counts for the next sample
      for (int c = 0; c < 2; c++) begin
        counter_entry_t k = setup.engines[e].counters[c];
        if (entered[k.bound])
          count[e][c] = 12'd1;
        else if (next_active[k.bound])
          count[e][c] = count[e][c] + 12'd1;
      end

      accepted = 1'b0;
      failed   = counter_fail;
      for (int i = 0; i < 32; i++) begin
        if (next_active[i] && setup.engines[e].states[i].accept)
          accepted = 1'b1;
        if (next_active[i] && setup.engines[e].states[i].fail)
          failed = 1'b1;
      end
      active[e] = next_active;
    endfunction

    function void evaluate(bit reg_seen);
      sample_t   s;
      bit        found = 1'b0;
      bit        evaluated;
      bit [7:0]  seen;
      bit [15:0] predicates;
      bit [11:0] accept_vector = '0;
      bit [11:0] fail_vector = '0;
      bit [7:0]  channels = '0;
      int        index = -1;
      bit        recorded = 1'b0;
      bit        freeze_now = 1'b0;

      while (samples.size() > 0 && samples[0].edge_number < now - EVALUATE_DELAY)
        samples.delete(0);
      if (samples.size() > 0 && samples[0].edge_number == now - EVALUATE_DELAY) begin
        s     = samples.pop_front();
        found = 1'b1;
      end
      if (!found) begin
        if (load_started_now)
          schedule_load_record(s, 1'b0, -1);
        return;
      end

      // New setup for samples from the end of its load
      while (loads.size() > 0 && loads[0].start + 10 <= s.edge_number) begin
        setup          = loads[0].setup;
        setup_scenario = loads[0].scenario;
        engines_armed    = 1'b1;
        for (int e = 0; e < MAX_ENGINES; e++) begin
          active[e]   = '0;
          count[e][0] = '0;
          count[e][1] = '0;
        end
        loads.delete(0);
      end

      evaluated = s.valid && !in_load_window(s.edge_number);
      seen      = s.xtrig | held;
      held      = evaluated ? 8'h00 : seen;

      // History write
      if (s.valid && history_state != 2) begin
        index = write_index;
        history_previous[index]       = history[index];
        history_previous_known[index] = history_known[index];
        history[index]                = s.data;
        history_known[index]          = 1'b1;
        history_time[index]           = now;
        write_index = (write_index + 1) % 512;
        recorded    = (history_state == 0);
        if (history_state == 1) begin
          freeze_left--;
          if (freeze_left == 0)
            history_state = 2;
        end
      end

      if (evaluated && engines_armed) begin
        samples_evaluated++;
        for (int p = 0; p < 16; p++)
          predicates[p] = predicate_value(setup.predicates[p], s.data, seen);
        for (int e = 0; e < engines; e++) begin
          bit accepted;
          bit failed;
          engine_step(e, predicates, accepted, failed);
          accept_vector[e] = accepted;
          fail_vector[e]   = failed;
          if (accepted)
            channels |= setup.engines[e].accept_mask;
          if (failed)
            channels |= setup.engines[e].fail_mask;
        end
      end else if (evaluated) begin
        samples_evaluated++;
      end

      trigger_at[(s.edge_number + TRIGGER_DELAY) % 64]   = channels;
      trigger_edge[(s.edge_number + TRIGGER_DELAY) % 64] = s.edge_number + TRIGGER_DELAY;

      // Freeze and event load. Only a sample written while the history
      // records can freeze it: kept samples, cancelled writes and samples
      // not written while frozen never do.
      if ((channels & setup.freeze_mask) != 0 && recorded) begin
        history_state = 1;
        freeze_left   = (setup.freeze_post < 2) ? 2 : int'(setup.freeze_post);
        freeze_index  = index;
        freeze_known  = 1'b1;
        freeze_edge   = s.edge_number + FREEZE_DELAY;
        freeze_now    = 1'b1;
      end
      if ((channels & setup.load_mask) != 0) begin
        command_t request;
        request.due      = s.edge_number + EVENT_LOAD_DELAY;
        request.taken    = s.edge_number + EVENT_LOAD_DELAY;
        request.kind     = 0;
        request.scenario = setup.load_next;
        request.from_axi = 1'b0;
        commands.push_back(request);
      end

      if ((accept_vector | fail_vector) != 0) begin
        record_t r;
        r.bits = '0;
        r.care = '1;
        r.bits[REC_ACCEPT +: 12]  = accept_vector;
        r.bits[REC_FAIL +: 12]    = fail_vector;
        r.bits[REC_TIME +: 48]    = s.stamp;
        r.bits[REC_INDEX +: 9]    = 9'(index);
        r.bits[REC_SCENARIO +: 3] = 3'(setup_scenario);
        r.bits[REC_FREEZE]        = freeze_now;
        if (index < 0)
          r.care[REC_INDEX +: 9] = '0;
        r.write_edge  = s.edge_number + RECORD_DELAY;
        r.sample_edge = s.edge_number;
        scheduled_records.push_back(r);
      end

      if (load_started_now)
        schedule_load_record(s, 1'b1, index);
    endfunction

    function void schedule_load_record(sample_t s, bit found, int index);
      record_t r;
      r.bits = '0;
      r.care = '1;
      r.bits[REC_TIME +: 48]    = s.stamp;
      r.bits[REC_INDEX +: 9]    = 9'(index);
      r.bits[REC_SCENARIO +: 3] = 3'(load_scenario_now);
      r.bits[REC_LOAD]          = 1'b1;
      if (!found || !s.valid)
        r.care[REC_TIME +: 48] = '0;
      if (index < 0)
        r.care[REC_INDEX +: 9] = '0;
      r.write_edge  = now + 3;
      r.sample_edge = now - 2;
      scheduled_records.push_back(r);
    endfunction

    function void write_record(record_t r, bit reg_seen);
      last_record_write = now;
      if (reg_seen || fifo.size() >= 128) begin
        dropped     = saturate(dropped + 1);
        lost_load   = lost_load | r.bits[REC_LOAD];
        lost_freeze = lost_freeze | r.bits[REC_FREEZE];
        records_dropped++;
        return;
      end
      r.bits[REC_DROPPED +: 16] = 16'(dropped);
      r.bits[REC_LOST_LOAD]     = lost_load;
      r.bits[REC_LOST_FREEZE]   = lost_freeze;
      if (drop_uncertain)
        r.care[REC_DROPPED +: 16] = '0;
      if (flags_uncertain) begin
        r.care[REC_LOST_LOAD]   = 1'b0;
        r.care[REC_LOST_FREEZE] = 1'b0;
      end
      dropped         = 0;
      lost_load       = 1'b0;
      lost_freeze     = 1'b0;
      drop_uncertain  = 1'b0;
      flags_uncertain = 1'b0;
      r.write_edge   = now;
      fifo.push_back(r);
      records_written++;
    endfunction

    // --------------------------------------------------------------
    // Register domain
    // --------------------------------------------------------------

    function bit is_hist_data(bit [11:0] address);
      return address >= ADDR_HIST_DATA && address < ADDR_HIST_DATA + 32;
    endfunction

    function bit is_event(bit [11:0] address);
      return address >= ADDR_EVENT && address < ADDR_EVENT + 16;
    endfunction

    function void register_reset_actions();
      aw_held         = 1'b0;
      w_held          = 1'b0;
      write_performed = 1'b0;
      b_valid         = 1'b0;
      b_free          = 1'b0;
      commit_issued   = 1'b0;
      ar_held         = 1'b0;
      read_answered   = 1'b0;
      r_valid         = 1'b0;
      r_free          = 1'b0;
      r_either        = 1'b0;
      hist_read_lost  = 1'b0;
      hist_addr       = '0;
    endfunction

    function void status_word(output bit [31:0] value, output bit [31:0] care);
      value = '0;
      care  = '1;
      value[2:0]   = 3'(scenario_status);
      value[3]     = load_status;
      value[4]     = pending_valid || (load_pending_since == now);
      value[5]     = armed_status;
      value[6]     = events_enabled;
      value[7]     = commit_waiting || commit_status;
      value[15:8]  = 8'(fifo.size());
      value[16]    = (history_state == 1);
      value[17]    = (history_state == 2);
      if (!scenario_known)
        care[2:0] = '0;
    endfunction

    function void hist_status_word(output bit [31:0] value, output bit [31:0] care);
      value = '0;
      care  = '1;
      value[8:0]   = 9'(write_index);
      value[24:16] = 9'(freeze_index);
      value[28]    = (history_state == 1);
      value[29]    = (history_state == 2);
      if (!freeze_known)
        care[24:16] = '0;
    endfunction

    function void record_status();
      bit [31:0] value;
      bit [31:0] care;
      status_word(value, care);
      status_ring[now % 64]      = value;
      status_care_ring[now % 64] = care;
      hist_status_word(value, care);
      hist_status_ring[now % 64]      = value;
      hist_status_care_ring[now % 64] = care;
    endfunction

    function bit [31:0] stage_mask(bit [3:0] strobes);
      return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    endfunction

    // Local register read; status words are checked later against a window
    function void local_read(bit [11:0] address, output bit [31:0] data, output bit [31:0] care,
                             output bit [1:0] resp);
      data = '0;
      care = '1;
      resp = RESP_OKAY;
      if (address == ADDR_ID)
        data = {16'h7AE1, 8'h01, 8'(engines)};
      else if (address == ADDR_LOAD || address == ADDR_HIST_CTRL || address == ADDR_COMMIT)
        data = '0;
      else if (address == ADDR_STATUS || address == ADDR_HIST_STATUS)
        care = '0;
      else if (address == ADDR_HIST_ADDR)
        data = {23'b0, hist_addr};
      else if (address >= ADDR_STAGE && address < ADDR_STAGE + 32) begin
        data = stage[address[4:2]];
        care = stage_known[address[4:2]];
      end else
        resp = RESP_SLVERR;
    endfunction

    function void perform_write();
      bit [11:0] a = aw_addr;
      bit [31:0] mask;
      last_write_perform = now;
      write_performed    = 1'b1;
      b_resp             = RESP_OKAY;
      if (a == ADDR_LOAD) begin
        if (w_strb[0]) begin
          command_t c;
          c.kind     = 0;
          c.taken    = now + 1;
          c.due      = now + LOAD_CMD_DELAY;
          c.scenario = w_data[2:0];
          c.from_axi = 1'b1;
          new_commands.push_back(c);
        end
      end else if (a == ADDR_HIST_CTRL) begin
        if (w_strb[0] && w_data[0]) begin
          command_t c;
          // The first sample written again is the one taken on the next
          // edge, which the model resolves EVALUATE_DELAY edges later.
          c.kind  = 2;
          c.taken = now + 1;
          c.due   = now + 1 + EVALUATE_DELAY;
          new_commands.push_back(c);
        end
      end else if (a == ADDR_HIST_ADDR) begin
        if (w_strb[0])
          hist_addr[7:0] = w_data[7:0];
        if (w_strb[1])
          hist_addr[8] = w_data[8];
      end else if (a >= ADDR_STAGE && a < ADDR_STAGE + 32) begin
        mask = stage_mask(w_strb);
        stage[a[4:2]]       = (stage[a[4:2]] & ~mask) | (w_data & mask);
        stage_known[a[4:2]] = stage_known[a[4:2]] | mask;
      end else if (a == ADDR_COMMIT) begin
        if (w_strb[0]) begin
          command_t c;
          c.kind  = 1;
          c.taken = now + 1;
          c.due   = now + COMMIT_CMD_DELAY;
          c.macro = w_data[7:6];
          c.row   = w_data[5:0];
          for (int w = 0; w < 8; w++) begin
            c.data[32 * w +: 32]  = stage[w];
            c.known[32 * w +: 32] = stage_known[w];
          end
          new_commands.push_back(c);
          commit_issued       = 1'b1;
          commit_perform      = now;
          commit_written      = -1;
          commit_lost         = 1'b0;
          commit_lost_certain = 1'b0;
          b_free              = 1'b1;
          return;
        end
      end else if (a == ADDR_ID || a == ADDR_STATUS || a == ADDR_HIST_STATUS ||
                   is_hist_data(a) || is_event(a)) begin
        b_resp = RESP_SLVERR;
      end else begin
        b_resp = RESP_SLVERR;
      end
      b_valid         = 1'b1;
    endfunction

    // A write due on the edge that starts a register reset: its response is dropped,
    // and whether it took effect is not fixed.
    function void ambiguous_write();
      bit [11:0] a = aw_addr;
      write_performed = 1'b1;
      if (a >= ADDR_STAGE && a < ADDR_STAGE + 32)
        stage_known[a[4:2]] = stage_known[a[4:2]] & ~stage_mask(w_strb);
      else if (a == ADDR_LOAD || a == ADDR_HIST_CTRL || a == ADDR_COMMIT)
        fail($sformatf("bench fault: write to %03h due on the first edge of a register reset", a));
    endfunction

    function void event_snapshot_take();
      int word = ar_addr[3:2];
      event_uncertain      = 1'b0;
      if (fifo.size() > 0) begin
        event_snapshot      = fifo[0].bits;
        event_snapshot_care = fifo[0].care;
        if (fifo[0].write_edge >= now - 3)
          event_uncertain = 1'b1;
        else if (word == 3)
          pops_now++;
      end else begin
        event_snapshot      = '0;
        event_snapshot_care = '1;
        foreach (scheduled_records[i])
          if (scheduled_records[i].write_edge <= now + 2) begin
            event_uncertain = 1'b1;
            event_snapshot      = scheduled_records[i].bits;
            event_snapshot_care = scheduled_records[i].care;
            break;
          end
      end
      if (event_uncertain && word == 3)
        fail("bench fault: EVENT3 read while a record may or may not have reached the FIFO");
    endfunction

    function void register_step(pins_t pins);
      bit aw_handshake = pins.awvalid && awready_q;
      bit w_handshake  = pins.wvalid && wready_q;
      bit ar_handshake = pins.arvalid && arready_q;
      bit b_handshake  = b_valid && pins.bready;
      bit r_handshake  = r_valid && pins.rready;

      if (b_handshake) begin
        b_valid         = 1'b0;
        aw_held         = 1'b0;
        w_held          = 1'b0;
        write_performed = 1'b0;
        commit_issued   = 1'b0;
      end
      if (r_handshake) begin
        r_valid       = 1'b0;
        ar_held       = 1'b0;
        read_answered = 1'b0;
      end

      // Read data, taken before this edge's write is performed
      if (ar_held && !read_answered) begin
        ar_age++;
        if (is_event(ar_addr)) begin
          if (ar_age == 1)
            event_snapshot_take();
          if (ar_age == 2) begin
            r_valid       = 1'b1;
            r_resp        = RESP_OKAY;
            r_data        = event_snapshot[32 * ar_addr[3:2] +: 32];
            r_care        = event_snapshot_care[32 * ar_addr[3:2] +: 32];
            r_either      = event_uncertain;
            r_alternative = '0;
            read_answered = 1'b1;
          end
        end else if (is_hist_data(ar_addr)) begin
          if (ar_age == 1)
            r_free = 1'b1;
          if (ar_age > 9 && !hist_read_lost) begin
            fail($sformatf("HIST_DATA read accepted %0d register edges ago has no response (at most 9)",
                           ar_age - 1));
            r_free = 1'b0;
            read_answered = 1'b1;
          end
        end else if (ar_age == 1) begin
          local_read(ar_addr, r_data, r_care, r_resp);
          r_valid       = 1'b1;
          r_either      = 1'b0;
          read_answered = 1'b1;
        end
      end

      if (aw_held && w_held && !write_performed) begin
        if (reg_rst)
          ambiguous_write();
        else
          perform_write();
      end

      if (aw_handshake) begin
        aw_held = 1'b1;
        aw_addr = pins.awaddr;
      end
      if (w_handshake) begin
        w_held = 1'b1;
        w_data = pins.wdata;
        w_strb = pins.wstrb;
      end
      if (ar_handshake) begin
        ar_held        = 1'b1;
        ar_addr        = pins.araddr;
        ar_age         = 0;
        ar_edge        = now;
        read_answered  = 1'b0;
        hist_read_lost = 1'b0;
        r_free         = 1'b0;
        if (is_hist_data(pins.araddr))
          hist_read_entry = hist_addr;
      end
    endfunction

    function void register_outputs();
      awready_q = !aw_held && !core_rst && !reg_rst;
      wready_q  = !w_held && !core_rst && !reg_rst;
      arready_q = !ar_held && !core_rst && !reg_rst;
    endfunction

    // --------------------------------------------------------------
    // Comparison with the design's outputs after each core edge
    // --------------------------------------------------------------

    function bit history_word_matches(int entry, int word, bit [31:0] data, longint first, longint last);
      bit current_ok;
      bit previous_ok;
      current_ok  = !history_known[entry] || history[entry][32 * word +: 32] == data;
      previous_ok = !history_previous_known[entry] || history_previous[entry][32 * word +: 32] == data;
      if (history_time[entry] <= first - 8)
        return current_ok;
      if (history_time[entry] > last + 2)
        return previous_ok;
      return current_ok || previous_ok;
    endfunction

    function void check(outputs_t d, bit register_edge);
      bit [7:0] expected_xtrig = core_rst ? 8'h00 : xtrig_expected;

      if (d.xtrig_out !== expected_xtrig)
        fail($sformatf("xtrig_out %02h, expected %02h", d.xtrig_out, expected_xtrig));
      if (d.awready !== awready_q)
        fail($sformatf("s_axi_awready %0b, expected %0b", d.awready, awready_q));
      if (d.wready !== wready_q)
        fail($sformatf("s_axi_wready %0b, expected %0b", d.wready, wready_q));
      if (d.arready !== arready_q)
        fail($sformatf("s_axi_arready %0b, expected %0b", d.arready, arready_q));

      // Phase: alternates while either domain runs, low while both are held
      if (both_in_reset[1] && both_in_reset[2]) begin
        if (d.phase !== 1'b0)
          fail("s_axi_phase high while both domains are held in reset");
      end else if (!both_in_reset[1] && !both_in_reset[2] && phase_known) begin
        if (d.phase === phase_last)
          fail($sformatf("s_axi_phase did not alternate (stayed %0b)", d.phase));
      end
      phase_last  = d.phase;
      phase_known = 1'b1;

      // Responses move only on register edges
      if (!register_edge && have_previous) begin
        if (d.bvalid !== previous.bvalid || d.rvalid !== previous.rvalid ||
            (d.bvalid && d.bresp !== previous.bresp) ||
            (d.rvalid && (d.rdata !== previous.rdata || d.rresp !== previous.rresp)))
          fail("AXI response changed after a core edge that is not a register edge");
      end
      previous      = d;
      have_previous = 1'b1;

      check_write_response(d, register_edge);
      check_read_response(d, register_edge);
    endfunction

    function void check_write_response(outputs_t d, bit register_edge);
      if (reg_rst) begin
        if (d.bvalid !== 1'b0)
          fail("s_axi_bvalid high while the register domain is in reset");
        return;
      end
      if (b_free && !b_valid) begin
        bit may_respond;
        bit must_respond;
        if (commit_lost) begin
          may_respond  = 1'b1;
          must_respond = (now > core_reset_last + 24);
        end else begin
          may_respond  = (now >= commit_perform + 2) &&
                         (commit_written >= 0 ? now >= commit_written - 1 : 1'b0);
          must_respond = (commit_written >= 0) && (now > commit_written + 8);
        end
        if (d.bvalid === 1'b1) begin
          if (!register_edge)
            fail("COMMIT response raised after a core edge that is not a register edge");
          if (!may_respond)
            fail("COMMIT response before its row can have been written");
          if (commit_lost && commit_lost_certain && d.bresp !== RESP_SLVERR)
            fail($sformatf("COMMIT lost to a core reset answered %02b, expected SLVERR", d.bresp));
          if (!commit_lost && d.bresp !== RESP_OKAY)
            fail($sformatf("COMMIT answered %02b, expected OKAY", d.bresp));
          b_valid         = 1'b1;
          b_resp          = d.bresp;
          b_free          = 1'b0;
        end else if (must_respond) begin
          fail("COMMIT has no write response in time");
          b_free = 1'b0;
        end
        return;
      end
      if (d.bvalid !== b_valid)
        fail($sformatf("s_axi_bvalid %0b, expected %0b", d.bvalid, b_valid));
      else if (b_valid && d.bresp !== b_resp)
        fail($sformatf("s_axi_bresp %02b, expected %02b", d.bresp, b_resp));
    endfunction

    function void check_read_response(outputs_t d, bit register_edge);
      if (reg_rst) begin
        if (d.rvalid !== 1'b0)
          fail("s_axi_rvalid high while the register domain is in reset");
        return;
      end
      if (r_free && !r_valid) begin
        bit must_respond = hist_read_lost ? (now > core_reset_last + 24) : 1'b0;
        if (d.rvalid === 1'b1) begin
          int word = ar_addr[4:2];
          if (!register_edge)
            fail("HIST_DATA response raised after a core edge that is not a register edge");
          if (hist_read_lost && hist_read_lost_certain) begin
            if (d.rresp !== RESP_SLVERR || d.rdata !== 32'h0)
              fail($sformatf("HIST_DATA read lost to a core reset answered %02b data %08h, expected SLVERR and 0",
                             d.rresp, d.rdata));
          end else if (hist_read_lost && d.rresp === RESP_SLVERR) begin
            if (d.rdata !== 32'h0)
              fail($sformatf("HIST_DATA SLVERR with data %08h, expected 0", d.rdata));
          end else begin
            if (d.rresp !== RESP_OKAY)
              fail($sformatf("HIST_DATA read answered %02b, expected OKAY", d.rresp));
            if (!history_word_matches(hist_read_entry, word, d.rdata, ar_edge, now))
              fail($sformatf("HIST_DATA%0d of entry %0d is %08h, expected %08h", word, hist_read_entry,
                             d.rdata, history[hist_read_entry][32 * word +: 32]));
          end
          r_valid       = 1'b1;
          r_data        = d.rdata;
          r_care        = '1;
          r_resp        = d.rresp;
          r_either      = 1'b0;
          r_free        = 1'b0;
          read_answered = 1'b1;
        end else if (must_respond) begin
          fail("HIST_DATA read lost to a core reset has no response in time");
          r_free = 1'b0;
          read_answered = 1'b1;
        end
        return;
      end
      if (d.rvalid !== r_valid) begin
        fail($sformatf("s_axi_rvalid %0b, expected %0b (read of %03h)", d.rvalid, r_valid, ar_addr));
        return;
      end
      if (!r_valid)
        return;
      if (d.rresp !== r_resp)
        fail($sformatf("s_axi_rresp %02b, expected %02b (read of %03h)", d.rresp, r_resp, ar_addr));
      if (ar_addr == ADDR_STATUS || ar_addr == ADDR_HIST_STATUS) begin
        if (r_care == '0) begin
          deferred_read_t q;
          q.edge_number = now;
          q.address     = ar_addr;
          q.data        = d.rdata;
          deferred.push_back(q);
          r_data = d.rdata;
          r_care = '1;
        end else if (d.rdata !== r_data) begin
          fail($sformatf("s_axi_rdata changed to %08h while s_axi_rvalid is high", d.rdata));
        end
        return;
      end
      if (r_either) begin
        if (((d.rdata ^ r_data) & r_care) != 0 && d.rdata !== r_alternative)
          fail($sformatf("EVENT%0d read %08h, expected %08h or %08h", ar_addr[3:2], d.rdata, r_data,
                         r_alternative));
        return;
      end
      if (((d.rdata ^ r_data) & r_care) != 0)
        fail($sformatf("s_axi_rdata %08h, expected %08h under mask %08h (read of %03h)", d.rdata, r_data,
                       r_care, ar_addr));
    endfunction

    // Status reads against the model's status over a window around the read
    function void check_deferred();
      deferred_read_t waiting [$];
      foreach (deferred[i]) begin
        if (deferred[i].edge_number + STATUS_AFTER > now) begin
          waiting.push_back(deferred[i]);
          continue;
        end
        if (deferred[i].address == ADDR_STATUS)
          check_status_fields(deferred[i], 1'b1);
        else
          check_status_fields(deferred[i], 1'b0);
      end
      deferred = waiting;
    endfunction

    function void check_status_fields(deferred_read_t q, bit is_status);
      bit [31:0] fields [9];
      int        field_count;
      string     name = is_status ? "STATUS" : "HIST_STATUS";
      bit [31:0] reserved;
      if (is_status) begin
        fields      = '{32'h7, 32'h8, 32'h10, 32'h20, 32'h40, 32'h80, 32'hFF00, 32'h10000, 32'h20000};
        field_count = 9;
        reserved    = 32'hFFFC_0000;
      end else begin
        fields      = '{32'h1FF, 32'h1FF_0000, 32'h1000_0000, 32'h2000_0000, 0, 0, 0, 0, 0};
        field_count = 4;
        reserved    = 32'hCE00_FE00;
      end
      if ((q.data & reserved) != 0)
        fail($sformatf("%s read %08h sets reserved bits", name, q.data));
      for (int f = 0; f < field_count; f++) begin
        bit        matched = 1'b0;
        bit [31:0] nearest = '0;
        for (longint k = q.edge_number - STATUS_BEFORE; k <= q.edge_number + STATUS_AFTER; k++) begin
          if (k >= 0 && status_field_matches(k, q.data, fields[f], is_status))
            matched = 1'b1;
          if (k == q.edge_number)
            nearest = is_status ? status_ring[k % 64] : hist_status_ring[k % 64];
        end
        if (!matched)
          fail($sformatf("%s read %08h at edge %0d, field %08h expected %08h", name, q.data,
                         q.edge_number, fields[f], nearest & fields[f]));
      end
    endfunction

    function bit status_field_matches(longint k, bit [31:0] data, bit [31:0] field, bit is_status);
      bit [31:0] value = is_status ? status_ring[k % 64] : hist_status_ring[k % 64];
      bit [31:0] care  = is_status ? status_care_ring[k % 64] : hist_status_care_ring[k % 64];
      return (((value ^ data) & care) & field) == 0;
    endfunction

    // --------------------------------------------------------------
    // Queries for the bench
    // --------------------------------------------------------------

    function bit fifo_settled(longint margin);
      if (fifo.size() > 0 && fifo[0].write_edge > now - margin)
        return 1'b0;
      if (fifo.size() == 0 && scheduled_records.size() > 0)
        return 1'b0;
      return 1'b1;
    endfunction

    function int fifo_count();
      return fifo.size();
    endfunction

    function bit core_in_reset();
      return core_rst;
    endfunction

    function bit reg_in_reset();
      return reg_rst;
    endfunction

    function int history_write_index();
      return write_index;
    endfunction

  endclass

endpackage
