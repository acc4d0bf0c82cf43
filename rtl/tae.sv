// ------------------------------------------------------------------
// tae.sv
// Trumpeter-TAE top level
// ------------------------------------------------------------------

module tae #(
  parameter int N_ENGINES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic [255:0] probe_data,
  input  logic         probe_valid,
  input  logic [47:0]  probe_time,

  input  logic [7:0]   xtrig_in,
  output logic [7:0]   xtrig_out,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         s_axi_phase,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------

  // Clocks and resets
  logic                   clk_reg;
  logic                   core_rst;
  logic                   core_rst_axi;
  logic                   command_hold;
  logic                   reg_rst;
  logic                   phase;

  // Probe pipeline
  logic [255:0]           s1_data;
  logic                   s1_valid;
  logic                   s1_eval;
  logic                   s2_eval;
  logic [47:0]            s4_time;
  logic [7:0]             s1_xtrig;
  logic [15:0]            hit;
  logic [N_ENGINES-1:0]   accept;
  logic [N_ENGINES-1:0]   fail;
  logic [8*N_ENGINES-1:0] contrib;
  logic [7:0]             chan_q;

  // History
  logic [8:0]             s4_index;
  logic                   freeze_start;
  logic [8:0]             wr_index;
  logic [8:0]             freeze_index;
  logic                   freezing;
  logic                   frozen;
  logic [31:0]            hist_rd_data;
  logic                   hist_rd_done;

  // Scenario store and loads
  logic [1023:0]          load_data;
  logic [7:0]             load_en;
  logic                   loading;
  logic                   load_end;
  logic                   load_mark;
  logic [2:0]             scenario;
  logic                   load_pending;
  logic                   armed;
  logic                   evt_enabled;
  logic                   commit_waiting;
  logic                   commit_done;

  // Event FIFO
  logic [127:0]           fifo_rdata;
  logic                   fifo_empty;
  logic [7:0]             fifo_count;

  // Register commands
  logic                   load_cmd;
  logic [2:0]             load_cmd_scenario;
  logic                   commit_cmd;
  logic [1:0]             commit_macro;
  logic [5:0]             commit_row;
  logic [255:0]           stage_data;
  logic                   hist_rd_req;
  logic [8:0]             hist_rd_addr;
  logic [2:0]             hist_rd_word;
  logic                   unfreeze;
  logic                   fifo_rd_en;
  logic                   fifo_pop;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  tae_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_reg      (clk_reg),
    .core_rst     (core_rst),
    .core_rst_axi (core_rst_axi),
    .reg_rst      (reg_rst),
    .phase        (phase),
    .phase_out    (s_axi_phase),
    .command_hold (command_hold)
  );

  // ----------------------------------------------------------------
  // Probe pipeline
  // ----------------------------------------------------------------

  tae_capture u_capture (
    .clk         (clk),
    .rst         (core_rst),
    .probe_data  (probe_data),
    .probe_valid (probe_valid),
    .probe_time  (probe_time),
    .loading     (loading),
    .s1_data     (s1_data),
    .s1_valid    (s1_valid),
    .s1_eval     (s1_eval),
    .s2_eval     (s2_eval),
    .s4_time     (s4_time)
  );

  for (genvar p = 0; p < 16; p++) begin : g_predicate
    tae_predicate #(
      .BASE (tae_pkg::predicate_base(p, N_ENGINES))
    ) u_predicate (
      .clk       (clk),
      .scan_en   (scan_en),
      .s1_data   (s1_data),
      .s1_xtrig  (s1_xtrig),
      .load_en   (load_en),
      .load_data (load_data),
      .hit       (hit[p])
    );
  end

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    tae_engine #(
      .BASE (tae_pkg::engine_base(e, N_ENGINES))
    ) u_engine (
      .clk       (clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .hit       (hit),
      .s2_eval   (s2_eval),
      .loading   (loading),
      .load_end  (load_end),
      .load_en   (load_en),
      .load_data (load_data),
      .accept    (accept[e]),
      .fail      (fail[e]),
      .contrib   (contrib[8*e +: 8])
    );
  end

  tae_trigger #(
    .N_ENGINES (N_ENGINES)
  ) u_trigger (
    .clk       (clk),
    .rst       (core_rst),
    .xtrig_in  (xtrig_in),
    .s1_eval   (s1_eval),
    .loading   (loading),
    .contrib   (contrib),
    .xtrig_out (xtrig_out),
    .s1_xtrig  (s1_xtrig),
    .chan_q    (chan_q)
  );

  // ----------------------------------------------------------------
  // Probe history
  // ----------------------------------------------------------------

  tae_history #(
    .N_ENGINES (N_ENGINES)
  ) u_history (
    .clk          (clk),
    .rst          (core_rst),
    .phase        (phase),
    .scan_en      (scan_en),
    .s1_data      (s1_data),
    .s1_valid     (s1_valid),
    .chan_q       (chan_q),
    .load_en      (load_en),
    .load_data    (load_data),
    .hist_rd_req  (hist_rd_req & ~command_hold),
    .hist_rd_addr (hist_rd_addr),
    .hist_rd_word (hist_rd_word),
    .unfreeze     (unfreeze & ~command_hold),
    .s4_index     (s4_index),
    .freeze_start (freeze_start),
    .wr_index     (wr_index),
    .freeze_index (freeze_index),
    .freezing     (freezing),
    .frozen       (frozen),
    .hist_rd_data (hist_rd_data),
    .hist_rd_done (hist_rd_done)
  );

  // ----------------------------------------------------------------
  // Scenario store
  // ----------------------------------------------------------------

  tae_scenario #(
    .N_ENGINES (N_ENGINES)
  ) u_scenario (
    .clk               (clk),
    .rst               (core_rst),
    .phase             (phase),
    .scan_en           (scan_en),
    .load_cmd          (load_cmd & ~command_hold),
    .load_cmd_scenario (load_cmd_scenario),
    .commit_cmd        (commit_cmd & ~command_hold),
    .commit_macro      (commit_macro),
    .commit_row        (commit_row),
    .stage_data        (stage_data),
    .chan_q            (chan_q),
    .load_data         (load_data),
    .load_en           (load_en),
    .loading           (loading),
    .load_end          (load_end),
    .load_mark         (load_mark),
    .scenario          (scenario),
    .load_pending      (load_pending),
    .armed             (armed),
    .evt_enabled       (evt_enabled),
    .commit_waiting    (commit_waiting),
    .commit_done       (commit_done)
  );

  // ----------------------------------------------------------------
  // Event FIFO
  // ----------------------------------------------------------------

  tae_event_fifo #(
    .N_ENGINES (N_ENGINES)
  ) u_event_fifo (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .rst          (core_rst),
    .reg_rst      (reg_rst),
    .accept       (accept),
    .fail         (fail),
    .s4_time      (s4_time),
    .s4_index     (s4_index),
    .scenario     (scenario),
    .load_mark    (load_mark),
    .freeze_start (freeze_start),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_pop     (fifo_pop),
    .fifo_rdata   (fifo_rdata),
    .fifo_empty   (fifo_empty),
    .fifo_count   (fifo_count)
  );

  // ----------------------------------------------------------------
  // Register slave
  // ----------------------------------------------------------------

  tae_regs #(
    .N_ENGINES (N_ENGINES)
  ) u_regs (
    .clk_reg           (clk_reg),
    .reg_rst           (reg_rst),
    .core_rst          (core_rst),
    .core_rst_ready    (core_rst_axi),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .scenario          (scenario),
    .loading           (loading),
    .load_pending      (load_pending),
    .armed             (armed),
    .evt_enabled       (evt_enabled),
    .commit_waiting    (commit_waiting),
    .fifo_count        (fifo_count),
    .freezing          (freezing),
    .frozen            (frozen),
    .wr_index          (wr_index),
    .freeze_index      (freeze_index),
    .hist_rd_data      (hist_rd_data),
    .hist_rd_done      (hist_rd_done),
    .commit_done       (commit_done),
    .fifo_rdata        (fifo_rdata),
    .fifo_empty        (fifo_empty),
    .load_cmd          (load_cmd),
    .load_cmd_scenario (load_cmd_scenario),
    .commit_cmd        (commit_cmd),
    .commit_macro      (commit_macro),
    .commit_row        (commit_row),
    .stage_data        (stage_data),
    .hist_rd_req       (hist_rd_req),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_word      (hist_rd_word),
    .unfreeze          (unfreeze),
    .fifo_rd_en        (fifo_rd_en),
    .fifo_pop          (fifo_pop)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched after synthesis, so scan_in has no load here
  assign scan_out = '0;

endmodule
