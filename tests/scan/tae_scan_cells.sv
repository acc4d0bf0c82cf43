// ------------------------------------------------------------------
// tae_scan_cells.sv
// Own models of the kit's sequential cells
// ------------------------------------------------------------------

// The kit models of these cells are built on UDP tables and on the
// delayed nets of specify timing checks, which Verilator does not
// support. These models keep the cell function. Every register takes
// its new value by nonblocking assignment, so a flip-flop behind more
// clock buffers than its neighbour still shifts the old value.

// ------------------------------------------------------------------
// Scan flip-flop
// ------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule

// ------------------------------------------------------------------
// Flip-flop with asynchronous set and reset
// ------------------------------------------------------------------

// Set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule

// ------------------------------------------------------------------
// Clock gate
// ------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
