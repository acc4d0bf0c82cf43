// ------------------------------------------------------------------
// tae_event_fifo.sv
// Event record assembly and two-clock record FIFO
// ------------------------------------------------------------------

module tae_event_fifo #(
  parameter int N_ENGINES = 6
) (
  input  logic                 clk,
  input  logic                 clk_reg,
  input  logic                 rst,
  input  logic                 reg_rst,
  input  logic [N_ENGINES-1:0] accept,
  input  logic [N_ENGINES-1:0] fail,
  input  logic [47:0]          s4_time,
  input  logic [8:0]           s4_index,
  input  logic [2:0]           scenario,
  input  logic                 load_mark,
  input  logic                 freeze_start,
  input  logic                 fifo_rd_en,
  input  logic                 fifo_pop,
  output logic [127:0]         fifo_rdata,
  output logic                 fifo_empty,
  output logic [7:0]           fifo_count
);

  // ----------------------------------------------------------------
  // Record register (S5)
  // ----------------------------------------------------------------

  logic        record_valid;
  logic [11:0] record_accept;
  logic [11:0] record_fail;
  logic [47:0] record_time;
  logic [8:0]  record_index;
  logic [2:0]  record_scenario;
  logic        record_load;
  logic [2:0]  scenario_q;

  // The scenario number changes on the start edge Ls, one edge before the
  // last sample of the old program reaches S5 on Ls+1. Records take it one
  // cycle late, which still gives the load record on Ls+2 the new number.
  always_ff @(posedge clk)
    scenario_q <= scenario;

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= (|accept) | (|fail) | load_mark;
  end

  always_ff @(posedge clk) begin
    record_accept   <= 12'(accept);
    record_fail     <= 12'(fail);
    record_time     <= s4_time;
    record_index    <= s4_index;
    record_scenario <= scenario_q;
    record_load     <= load_mark;
  end

  // ----------------------------------------------------------------
  // Write side (clk)
  // ----------------------------------------------------------------

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   occupancy;
  logic         full;
  logic         write_en;
  logic         record_drop;
  logic         reg_rst_q;
  logic         reg_reset_start;
  logic [7:0]   records_lost;
  logic [7:0]   records_lost_q;
  logic [8:0]   records_lost_next_q;
  logic [16:0]  drop_base;
  logic [16:0]  drop_increment;
  logic [15:0]  count_kept;
  logic [15:0]  count_dropped;
  logic [15:0]  drop_next;
  logic [15:0]  drop_count;
  logic         lost_load;
  logic         lost_freeze;
  logic [7:0]   load_pointer;
  logic [7:0]   freeze_pointer;
  logic         load_held;
  logic         freeze_held;
  logic         load_in_fifo;
  logic         freeze_in_fifo;
  logic         reset_lost_load_q;
  logic         reset_lost_freeze_q;
  logic [127:0] record;

  assign occupancy = write_pointer - read_pointer;
  assign full      = (write_pointer[7] ^ read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);

  // No record is written while either side is in reset
  assign write_en    = record_valid & ~rst & ~reg_rst & ~full;
  assign record_drop = record_valid & ~rst & (reg_rst | full);

  // reg_rst changes only on register edges, so the core first sees it one
  // core edge later. The read side cannot pop in between, and the core
  // writes nothing once it sees the reset, so the occupancy counted on that
  // first core edge is what the read side discards on the next register edge.
  always_ff @(posedge clk)
    reg_rst_q <= reg_rst;

  assign reg_reset_start = reg_rst & ~reg_rst_q;

  // In a core reset the read side never pops, so after the first edge the
  // pointers are equal and later edges add nothing
  assign records_lost = (rst | reg_reset_start) ? occupancy : 8'd0;

  // Newest load and freeze records written. Records leave in order, so
  // the FIFO holds a record of either kind exactly when it still holds
  // the newest one. A pointer is dropped once a write finds it 128
  // entries back, which the record can only be if it was read, so that
  // an old pointer never aliases a later occupied entry.
  assign load_in_fifo   = load_held & ((load_pointer - read_pointer) < occupancy);
  assign freeze_in_fifo = freeze_held & ((freeze_pointer - read_pointer) < occupancy);

  always_ff @(posedge clk) begin
    if (rst | reg_rst) begin
      load_held   <= 1'b0;
      freeze_held <= 1'b0;
    end else if (write_en) begin
      if (record_load) begin
        load_pointer <= write_pointer;
        load_held    <= 1'b1;
      end else if (write_pointer == {~load_pointer[7], load_pointer[6:0]}) begin
        load_held    <= 1'b0;
      end
      if (freeze_start) begin
        freeze_pointer <= write_pointer;
        freeze_held    <= 1'b1;
      end else if (write_pointer == {~freeze_pointer[7], freeze_pointer[6:0]}) begin
        freeze_held    <= 1'b0;
      end
    end
  end

  // The lost records join the count one edge later, to keep the pointer
  // subtraction out of the counter path. Either reset is still active on
  // that edge, so no record is written before the count is complete.
  always_ff @(posedge clk) begin
    if (rst & reg_rst) begin
      records_lost_q      <= 8'd0;
      records_lost_next_q <= 9'd1;
      reset_lost_load_q   <= 1'b0;
      reset_lost_freeze_q <= 1'b0;
    end else begin
      records_lost_q      <= records_lost;
      records_lost_next_q <= {1'b0, records_lost} + 9'd1;
      reset_lost_load_q   <= (rst | reg_reset_start) & load_in_fifo;
      reset_lost_freeze_q <= (rst | reg_reset_start) & freeze_in_fifo;
    end
  end

  // Both sums are formed ahead, so the full flag only selects
  assign drop_base      = {1'b0, drop_count} + {9'd0, records_lost_q};
  assign drop_increment = {1'b0, drop_count} + {8'd0, records_lost_next_q};
  assign count_kept     = drop_base[16] ? 16'hffff : drop_base[15:0];
  assign count_dropped  = drop_increment[16] ? 16'hffff : drop_increment[15:0];
  assign drop_next      = record_drop ? count_dropped : count_kept;

  // Both domains in reset clear both pointers and the drop state, because
  // the pointers are unknown at power-up. While both are held clk_reg is
  // stopped, so the read side clears on the register edge that sees both
  // resets, or copies the cleared write pointer after the core leaves reset.
  always_ff @(posedge clk) begin
    if (rst & reg_rst) begin
      write_pointer <= 8'd0;
      drop_count    <= 16'd0;
      lost_load     <= 1'b0;
      lost_freeze   <= 1'b0;
    end else if (rst) begin
      write_pointer <= read_pointer;
      drop_count    <= drop_next;
      lost_load     <= lost_load | reset_lost_load_q;
      lost_freeze   <= lost_freeze | reset_lost_freeze_q;
    end else if (write_en) begin
      write_pointer <= write_pointer + 8'd1;
      drop_count    <= 16'd0;
      lost_load     <= 1'b0;
      lost_freeze   <= 1'b0;
    end else begin
      drop_count  <= drop_next;
      lost_load   <= lost_load | reset_lost_load_q | (record_drop & record_load);
      lost_freeze <= lost_freeze | reset_lost_freeze_q | (record_drop & freeze_start);
    end
  end

  // Freeze flag joins the record at the write
  assign record = {
    24'd0,
    drop_count,
    lost_freeze,
    lost_load,
    freeze_start,
    record_load,
    record_scenario,
    record_index,
    record_time,
    record_fail,
    record_accept
  };

  // ----------------------------------------------------------------
  // Read side (clk_reg)
  // ----------------------------------------------------------------

  // A core reset shows an empty FIFO, so the register side neither pops
  // nor returns a record that the write side is discarding on that edge
  assign fifo_empty = rst | (write_pointer == read_pointer);
  assign fifo_count = rst ? 8'd0 : occupancy;

  always_ff @(posedge clk_reg) begin
    if (reg_rst & rst)
      read_pointer <= 8'd0;
    else if (reg_rst)
      read_pointer <= write_pointer;
    else if (fifo_pop & ~fifo_empty)
      read_pointer <= read_pointer + 8'd1;
  end

  // ----------------------------------------------------------------
  // Record memory
  // ----------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    tae_regfile_128x64 u_fifo (
      .wclk  (clk),
      .wen   (write_en),
      .waddr (write_pointer[6:0]),
      .wdata (record[64*i +: 64]),
      .rclk  (clk_reg),
      .ren   (fifo_rd_en),
      .raddr (read_pointer[6:0]),
      .rdata (fifo_rdata[64*i +: 64])
    );
  end

endmodule
