// ------------------------------------------------------------------
// tae_regs.sv
// AXI4-Lite slave and register map
// ------------------------------------------------------------------

module tae_regs #(
  parameter int N_ENGINES = 6
) (
  input  logic          clk_reg,
  input  logic          reg_rst,
  input  logic          core_rst,
  input  logic          core_rst_ready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic [2:0]    scenario,
  input  logic          loading,
  input  logic          load_pending,
  input  logic          armed,
  input  logic          evt_enabled,
  input  logic          commit_waiting,
  input  logic [7:0]    fifo_count,
  input  logic          freezing,
  input  logic          frozen,
  input  logic [8:0]    wr_index,
  input  logic [8:0]    freeze_index,
  input  logic [31:0]   hist_rd_data,
  input  logic          hist_rd_done,
  input  logic          commit_done,
  input  logic [127:0]  fifo_rdata,
  input  logic          fifo_empty,
  output logic          load_cmd,
  output logic [2:0]    load_cmd_scenario,
  output logic          commit_cmd,
  output logic [1:0]    commit_macro,
  output logic [5:0]    commit_row,
  output logic [255:0]  stage_data,
  output logic          hist_rd_req,
  output logic [8:0]    hist_rd_addr,
  output logic [2:0]    hist_rd_word,
  output logic          unfreeze,
  output logic          fifo_rd_en,
  output logic          fifo_pop
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_LOAD        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_HIST_CTRL   = 12'h00c;
  localparam logic [11:0] ADDR_HIST_STATUS = 12'h010;
  localparam logic [11:0] ADDR_HIST_ADDR   = 12'h014;
  localparam logic [11:0] ADDR_COMMIT      = 12'h060;

  localparam logic [15:0] ID_CODE    = 16'h7ae1;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // Groups of eight and four words, aligned
  function automatic logic is_hist_data(input logic [11:0] address);
    return (address & 12'hfe3) == 12'h020;
  endfunction

  function automatic logic is_stage(input logic [11:0] address);
    return (address & 12'hfe3) == 12'h040;
  endfunction

  function automatic logic is_event(input logic [11:0] address);
    return (address & 12'hff3) == 12'h070;
  endfunction

  // ----------------------------------------------------------------
  // Write channels
  // ----------------------------------------------------------------

  logic        aw_held;
  logic [11:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        b_pending;
  logic        b_error;
  logic        commit_wait;

  assign s_axi_awready = ~aw_held & ~reg_rst & ~core_rst_ready;
  assign s_axi_wready  = ~w_held & ~reg_rst & ~core_rst_ready;
  assign s_axi_bvalid  = b_pending & ~reg_rst;
  assign s_axi_bresp   = {b_error, 1'b0};

  always_ff @(posedge clk_reg) begin
    if (s_axi_awvalid & s_axi_awready)
      aw_address <= s_axi_awaddr;
    if (s_axi_wvalid & s_axi_wready) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
  end

  // Write decode
  logic write_go;
  logic write_stage;
  logic write_hist_addr;
  logic write_load;
  logic write_hist_ctrl;
  logic write_commit;
  logic write_error;
  logic commit_issue;
  logic commit_refused;

  assign write_go        = aw_held & w_held & ~b_pending & ~commit_wait;
  assign write_stage     = is_stage(aw_address);
  assign write_hist_addr = aw_address == ADDR_HIST_ADDR;
  assign write_load      = aw_address == ADDR_LOAD;
  assign write_hist_ctrl = aw_address == ADDR_HIST_CTRL;
  assign write_commit    = aw_address == ADDR_COMMIT;
  assign write_error     = ~(write_stage | write_hist_addr | write_load | write_hist_ctrl | write_commit);

  // A commit that meets a core reset is refused, because the core may or
  // may not take the pulse on the following core edge
  assign commit_issue   = write_commit & w_strobe[0] & ~core_rst;
  assign commit_refused = write_commit & w_strobe[0] & core_rst;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      b_pending   <= 1'b0;
      b_error     <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      if (s_axi_awvalid & s_axi_awready)
        aw_held <= 1'b1;
      if (s_axi_wvalid & s_axi_wready)
        w_held <= 1'b1;

      if (s_axi_bvalid & s_axi_bready) begin
        aw_held   <= 1'b0;
        w_held    <= 1'b0;
        b_pending <= 1'b0;
      end

      // commit_done wins over a core reset seen on the same edge, because
      // the row has been written
      if (write_go) begin
        b_pending   <= ~commit_issue;
        b_error     <= write_error | commit_refused;
        commit_wait <= commit_issue;
      end else if (commit_wait & (commit_done | core_rst)) begin
        b_pending   <= 1'b1;
        b_error     <= ~commit_done;
        commit_wait <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Writable registers
  // ----------------------------------------------------------------

  logic [8:0] hist_addr;
  logic [8:0] hist_addr_next;

  // Byte lanes of HIST_ADDR
  logic write_hist_low;
  logic write_hist_high;

  assign write_hist_low       = write_go & write_hist_addr & w_strobe[0];
  assign write_hist_high      = write_go & write_hist_addr & w_strobe[1];
  assign hist_addr_next[7:0]  = write_hist_low ? w_data[7:0] : hist_addr[7:0];
  assign hist_addr_next[8]    = write_hist_high ? w_data[8] : hist_addr[8];

  always_ff @(posedge clk_reg) begin
    if (reg_rst)
      hist_addr <= 9'd0;
    else
      hist_addr <= hist_addr_next;
  end

  // Staging words keep their contents through either reset
  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic        selected;
    logic [31:0] value;

    assign selected = write_go & write_stage & (aw_address[4:2] == 3'(word));

    always_ff @(posedge clk_reg) begin
      for (int lane = 0; lane < 4; lane++)
        if (selected & w_strobe[lane])
          value[8*lane +: 8] <= w_data[8*lane +: 8];
    end

    assign stage_data[32*word +: 32] = value;
  end

  // Command pulses and their fields
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      load_cmd          <= 1'b0;
      load_cmd_scenario <= 3'd0;
      commit_cmd        <= 1'b0;
      commit_macro      <= 2'd0;
      commit_row        <= 6'd0;
      unfreeze          <= 1'b0;
    end else begin
      load_cmd   <= write_go & write_load & w_strobe[0];
      commit_cmd <= write_go & commit_issue;
      unfreeze   <= write_go & write_hist_ctrl & w_strobe[0] & w_data[0];

      if (write_go & write_load & w_strobe[0])
        load_cmd_scenario <= w_data[2:0];

      if (write_go & commit_issue) begin
        commit_macro <= w_data[7:6];
        commit_row   <= w_data[5:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Read channels
  // ----------------------------------------------------------------

  logic        ar_go;
  logic        ar_event;
  logic        ar_hist;
  logic        ar_held;
  logic [11:0] ar_address;
  logic        read_local;
  logic        read_event;
  logic        event_ready;
  logic        event_empty;
  logic        read_hist;
  logic        r_pending;
  logic        r_error;
  logic [31:0] r_data;

  assign s_axi_arready = ~ar_held & ~reg_rst & ~core_rst_ready;
  assign s_axi_rvalid  = r_pending & ~reg_rst;
  assign s_axi_rresp   = {r_error, 1'b0};
  assign s_axi_rdata   = r_data;

  assign ar_go    = s_axi_arvalid & s_axi_arready;
  assign ar_event = is_event(s_axi_araddr);
  assign ar_hist  = is_hist_data(s_axi_araddr);

  // Local read data
  logic [31:0] local_data;
  logic        local_error;
  logic [31:0] stage_read;

  assign stage_read = stage_data[32*ar_address[4:2] +: 32];

  always_comb begin
    local_data  = 32'd0;
    local_error = 1'b0;
    if (ar_address == ADDR_ID)
      local_data = {ID_CODE, ID_VERSION, 8'(N_ENGINES)};
    else if (ar_address == ADDR_STATUS)
      local_data = {14'd0, frozen, freezing, fifo_count, commit_waiting, evt_enabled, armed, load_pending, loading, scenario};
    else if (ar_address == ADDR_HIST_STATUS)
      local_data = {2'd0, frozen, freezing, 3'd0, freeze_index, 7'd0, wr_index};
    else if (ar_address == ADDR_HIST_ADDR)
      local_data = {23'd0, hist_addr};
    else if (is_stage(ar_address))
      local_data = stage_read;
    else if (ar_address == ADDR_LOAD || ar_address == ADDR_HIST_CTRL || ar_address == ADDR_COMMIT)
      local_data = 32'd0;
    else
      local_error = 1'b1;
  end

  // Front record word, 0 when the FIFO was empty at the read
  logic [31:0] event_data;

  assign event_data = event_empty ? 32'd0 : fifo_rdata[32*ar_address[3:2] +: 32];

  // A local read answers on the next register edge. An event read takes
  // the FIFO on the next edge and answers one edge later. A history read
  // answers on hist_rd_done, or with SLVERR once a core reset is seen
  // before it.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      ar_held      <= 1'b0;
      read_local   <= 1'b0;
      read_event   <= 1'b0;
      event_ready  <= 1'b0;
      event_empty  <= 1'b1;
      read_hist    <= 1'b0;
      r_pending    <= 1'b0;
      r_error      <= 1'b0;
      r_data       <= 32'd0;
      fifo_rd_en   <= 1'b0;
      fifo_pop     <= 1'b0;
      hist_rd_req  <= 1'b0;
      hist_rd_addr <= 9'd0;
      hist_rd_word <= 3'd0;
    end else begin
      fifo_rd_en  <= ar_go & ar_event;
      fifo_pop    <= ar_go & ar_event & (s_axi_araddr[3:2] == 2'd3);
      hist_rd_req <= ar_go & ar_hist;

      if (ar_go) begin
        ar_held    <= 1'b1;
        ar_address <= s_axi_araddr;
        read_local <= ~ar_event & ~ar_hist;
        read_event <= ar_event;
        read_hist  <= ar_hist;
      end

      // A HIST_ADDR write performed on this edge is seen by the read
      if (ar_go & ar_hist) begin
        hist_rd_addr <= hist_addr_next;
        hist_rd_word <= s_axi_araddr[4:2];
      end

      if (read_local) begin
        read_local <= 1'b0;
        r_pending  <= 1'b1;
        r_error    <= local_error;
        r_data     <= local_data;
      end

      if (read_event) begin
        read_event  <= 1'b0;
        event_ready <= 1'b1;
        event_empty <= fifo_empty;
      end

      if (event_ready) begin
        event_ready <= 1'b0;
        r_pending   <= 1'b1;
        r_error     <= 1'b0;
        r_data      <= event_data;
      end

      if (read_hist & (hist_rd_done | core_rst)) begin
        read_hist <= 1'b0;
        r_pending <= 1'b1;
        r_error   <= ~hist_rd_done;
        r_data    <= hist_rd_done ? hist_rd_data : 32'd0;
      end

      if (s_axi_rvalid & s_axi_rready) begin
        ar_held   <= 1'b0;
        r_pending <= 1'b0;
      end
    end
  end

endmodule
