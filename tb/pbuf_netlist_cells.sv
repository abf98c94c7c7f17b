// Sequential kit cells for zero-delay netlist runs

`timescale 1ns / 1ps

// The kit's own models build these cells from primitives whose outputs change in the active region, so with no
// delay a macro model clocked at the same edge reads the new register values. These forms load at the nonblocking
// assignment, and the bench's build lists them ahead of the kit's models, whose second definitions it drops.

`define PBUF_SCAN_FLOP(name) \
module name ( \
  output logic QN, \
  input  logic D, \
  input  logic SE, \
  input  logic SI, \
  input  logic CLK \
); \
  always_ff @(posedge CLK) \
    QN <= ~(SE ? SI : D); \
endmodule

`define PBUF_FLOP(name) \
module name ( \
  output logic QN, \
  input  logic D, \
  input  logic CLK \
); \
  always_ff @(posedge CLK) \
    QN <= ~D; \
endmodule

`define PBUF_CLOCK_GATE(name) \
module name ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable_latch; \
  always_latch \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`PBUF_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`PBUF_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`PBUF_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`PBUF_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PBUF_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`PBUF_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`PBUF_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`PBUF_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`PBUF_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`PBUF_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`PBUF_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`PBUF_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`PBUF_FLOP(DFFHQNx1_ASAP7_75t_R)
`PBUF_FLOP(DFFHQNx2_ASAP7_75t_R)
`PBUF_FLOP(DFFHQNx3_ASAP7_75t_R)
`PBUF_FLOP(DFFHQNx1_ASAP7_75t_L)
`PBUF_FLOP(DFFHQNx2_ASAP7_75t_L)
`PBUF_FLOP(DFFHQNx3_ASAP7_75t_L)
`PBUF_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PBUF_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PBUF_FLOP(DFFHQNx3_ASAP7_75t_SL)

`PBUF_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`PBUF_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`PBUF_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`PBUF_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`PBUF_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`PBUF_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`PBUF_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`PBUF_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`PBUF_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`PBUF_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`PBUF_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`PBUF_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`PBUF_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`PBUF_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`PBUF_CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef PBUF_SCAN_FLOP
`undef PBUF_FLOP
`undef PBUF_CLOCK_GATE
