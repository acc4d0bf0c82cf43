// ------------------------------------------------------------------
// tae_clock_reset.sv
// Register clock divider and reset copies
// ------------------------------------------------------------------

module tae_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_reg,
  output logic core_rst,
  output logic core_rst_axi,
  output logic reg_rst,
  output logic phase,
  output logic phase_out,
  output logic command_hold
);

  logic div_q;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------

  tae_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  always_ff @(posedge clk)
    core_rst <= ~core_rst_sync_n;

  // The AXI ready outputs are gated by the core reset combinationally,
  // and that path has only the 221 ps left by the 890 ps output budget.
  // A copy of its own, which drives those three gates alone, lets it sit
  // beside the north pins.
  (* keep *)
  always_ff @(posedge clk)
    core_rst_axi <= ~core_rst_sync_n;

  // ----------------------------------------------------------------
  // Register clock
  // ----------------------------------------------------------------

  // The divider stops only while both domains are held in reset, so
  // the register domain still sees its clock during a core reset alone.
  logic div_d;
  logic phase_q;

  assign div_d = ~(core_rst & reg_rst) & ~div_q;

  always_ff @(posedge clk)
    div_q <= div_d;

  // While the divider is stopped, the register domain's command registers
  // keep what they held before, at power-up any value. The core takes no
  // command until the first register edge after the stop, at which the
  // register reset clears them.
  always_ff @(posedge clk)
    command_hold <= (core_rst & reg_rst) | (command_hold & ~div_q);

  // s_axi_phase has its own copy of the divider, placed by the north
  // pins, for the same 221 ps output path
  (* keep *)
  always_ff @(posedge clk)
    phase_q <= div_d;

  tae_clock_gate u_reg_gate (
    .clk         (clk),
    .enable      (div_q),
    .test_enable (scan_en),
    .gclk        (clk_reg)
  );

  assign phase     = div_q;
  assign phase_out = phase_q;

  // ----------------------------------------------------------------
  // Register reset
  // ----------------------------------------------------------------

  tae_reset_sync u_reg_sync (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  always_ff @(posedge clk_reg)
    reg_rst <= ~reg_rst_sync_n;

endmodule
