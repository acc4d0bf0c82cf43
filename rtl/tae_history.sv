// ------------------------------------------------------------------
// tae_history.sv
// Probe history write, freeze and read port
// ------------------------------------------------------------------

module tae_history #(
  parameter int N_ENGINES = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          phase,
  input  logic          scan_en,
  input  logic [255:0]  s1_data,
  input  logic          s1_valid,
  input  logic [7:0]    chan_q,
  input  logic [7:0]    load_en,
  input  logic [1023:0] load_data,
  input  logic          hist_rd_req,
  input  logic [8:0]    hist_rd_addr,
  input  logic [2:0]    hist_rd_word,
  input  logic          unfreeze,
  output logic [8:0]    s4_index,
  output logic          freeze_start,
  output logic [8:0]    wr_index,
  output logic [8:0]    freeze_index,
  output logic          freezing,
  output logic          frozen,
  output logic [31:0]   hist_rd_data,
  output logic          hist_rd_done
);

  localparam int CONTROL_WIDTH = tae_pkg::CONTROL_LOAD_MASK - tae_pkg::CONTROL_FREEZE_MASK;

  logic [CONTROL_WIDTH-1:0] control;
  logic [7:0]               freeze_mask;
  logic [8:0]               freeze_post;
  logic [8:0]               post_length;

  (* keep *) logic [255:0]  s2_data;
  logic [8:0]               next_index;
  logic [8:0]               s2_index;
  logic [8:0]               s3_index;
  logic [8:0]               s5_index;
  logic                     s2_write;
  logic [1:0]               s2_bank_write;
  logic                     s2_recorded;
  logic                     s3_recorded;
  logic                     s4_recorded;
  logic                     s5_recorded;
  logic [8:0]               s5_stop;
  logic [8:0]               stop_index;

  logic                     recording;
  logic                     limiting;
  logic                     cancel;
  logic [8:0]               base_index;
  logic [8:0]               stop;
  logic                     done;
  logic                     write_sample;
  logic                     freeze_end;

  logic                     read_want;
  logic                     read_fire;
  logic                     read_pending;
  logic                     read_capture;
  logic                     read_ready;
  logic                     read_done;
  logic [1:0][255:0]        bank_rdata;
  logic [255:0]             read_entry;

  // ----------------------------------------------------------------
  // Control fields
  // ----------------------------------------------------------------

  tae_config #(
    .BASE  (tae_pkg::control_base(N_ENGINES) + tae_pkg::CONTROL_FREEZE_MASK),
    .WIDTH (CONTROL_WIDTH)
  ) u_control (
    .clk       (clk),
    .scan_en   (scan_en),
    .load_en   (load_en),
    .load_data (load_data),
    .cfg       (control)
  );

  assign freeze_mask = control[tae_pkg::CONTROL_FREEZE_POST-1:0];
  assign freeze_post = control[CONTROL_WIDTH-1:tae_pkg::CONTROL_FREEZE_POST];

  // Lengths 0 and 1 act as 2
  assign post_length = (freeze_post < 9'd2) ? 9'd2 : freeze_post;

  // ----------------------------------------------------------------
  // Freeze decision
  // ----------------------------------------------------------------

  // A freeze is decided in the cycle after S5, when up to three later
  // samples already hold indices. The write of the one still in S2 is
  // cancelled when it lies past the last index to keep, which only
  // happens with a length of 2. Only a sample that was written while
  // the history recorded can start a freeze, so a freeze start clears
  // the flag of every later sample in S2 to S4, kept or cancelled.
  assign recording    = ~freezing & ~frozen;
  assign freeze_start = recording & s5_recorded & |(chan_q & freeze_mask);
  assign limiting     = freeze_start | freezing;
  assign cancel       = freeze_start & s2_write & (s2_index == s5_stop);
  assign base_index   = cancel ? s2_index : next_index;
  assign stop         = freeze_start ? s5_stop : stop_index;
  assign done         = limiting & (base_index == stop);
  assign write_sample = s1_valid & ~frozen & ~done;
  assign freeze_end   = unfreeze & ~phase & ~recording;

  // ----------------------------------------------------------------
  // Write index and index pipeline
  // ----------------------------------------------------------------

  // A sample that is not written carries the next write index
  always_ff @(posedge clk) begin
    s2_data  <= s1_data;
    s2_index <= base_index;
    s3_index <= s2_index;
    s4_index <= s3_index;
    s5_index <= s4_index;
    s5_stop  <= s4_index + post_length + 9'd1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      next_index    <= '0;
      s2_write      <= 1'b0;
      s2_bank_write <= '0;
      s2_recorded   <= 1'b0;
      s3_recorded   <= 1'b0;
      s4_recorded   <= 1'b0;
      s5_recorded   <= 1'b0;
    end else begin
      next_index    <= base_index + {8'd0, write_sample};
      s2_write      <= write_sample;
      s2_bank_write <= {write_sample & base_index[0], write_sample & ~base_index[0]};
      s2_recorded   <= write_sample & ~limiting;
      s3_recorded   <= s2_recorded & ~freeze_start;
      s4_recorded   <= s3_recorded & ~freeze_start;
      s5_recorded   <= s4_recorded & ~freeze_start;
    end

  // Status takes the S2 index, so a cancelled write never shows in it
  assign wr_index = s2_index;

  // ----------------------------------------------------------------
  // Freeze state
  // ----------------------------------------------------------------

  always_ff @(posedge clk)
    if (rst) begin
      freezing <= 1'b0;
      frozen   <= 1'b0;
    end else if (freeze_end) begin
      freezing <= 1'b0;
      frozen   <= 1'b0;
    end else begin
      freezing <= limiting & ~done;
      frozen   <= frozen | done;
    end

  always_ff @(posedge clk)
    if (rst)
      freeze_index <= '0;
    else if (freeze_start)
      freeze_index <= s5_index;

  always_ff @(posedge clk)
    if (freeze_start)
      stop_index <= s5_stop;

  // ----------------------------------------------------------------
  // History banks
  // ----------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic       bank_ce;
    logic [7:0] bank_addr;

    assign bank_write = s2_bank_write[bank] & ~cancel;
    assign bank_read  = read_fire & (hist_rd_addr[0] == bank[0]);
    assign bank_ce    = bank_write | bank_read;
    assign bank_addr  = s2_bank_write[bank] ? s2_index[8:1] : hist_rd_addr[8:1];

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      tae_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (s2_bank_write[bank]),
        .addr  (bank_addr),
        .wdata (s2_data[64*slice +: 64]),
        .rdata (bank_rdata[bank][64*slice +: 64])
      );
    end
  end

  // ----------------------------------------------------------------
  // Register-side read
  // ----------------------------------------------------------------

  // The request is taken in its first core cycle and waits while its
  // bank is written. The done pulse is placed in a cycle with phase
  // high so that exactly one register edge samples it.
  assign read_want = (hist_rd_req & ~phase) | read_pending;
  assign read_fire = read_want & ~s2_bank_write[hist_rd_addr[0]];

  always_ff @(posedge clk)
    if (rst) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      read_ready   <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read_want & ~read_fire;
      read_capture <= read_fire;
      read_ready   <= (read_capture | read_ready) & phase;
      read_done    <= (read_capture | read_ready) & ~phase;
    end

  assign read_entry = bank_rdata[hist_rd_addr[0]];

  always_ff @(posedge clk)
    if (read_capture)
      hist_rd_data <= read_entry[32*hist_rd_word +: 32];

  assign hist_rd_done = read_done & ~rst;

endmodule
