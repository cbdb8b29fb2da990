// Engine freeze as the surviving mutants and the planted fault compute it, against the RTL's own.

module freeze_sites (
  input  logic       first_step,
  input  logic       last_valid,
  input  logic [1:0] last_kind,
  input  logic       lo_valid,
  input  logic       hi_valid,
  input  logic       tail_busy,
  input  logic       stall_low,
  input  logic       stall_high,
  input  logic       stall,
  output logic       agrees_104,
  output logic       agrees_105,
  output logic       agrees_108,
  output logic       agrees_low_inverted
);

  localparam logic [1:0] PAIR_LOW  = 2'd1;
  localparam logic [1:0] PAIR_HIGH = 2'd2;

  logic stall_104;
  logic stall_105;
  logic stall_108;
  logic stall_low_inverted;

  // last_valid stuck at 1 in the stall
  assign stall_104 = first_step & (stall_low | stall_high);

  // the high wait's pair compare inverted
  assign stall_105 = first_step & last_valid & (stall_low | ((last_kind != PAIR_HIGH) & (lo_valid | hi_valid)));

  // stall stuck at 0 in the advance
  assign stall_108 = 1'b0;

  // the low wait's pair compare inverted
  assign stall_low_inverted = first_step & last_valid & (((last_kind != PAIR_LOW) & (tail_busy | lo_valid)) | stall_high);

  assign agrees_104 = stall_104 == stall;
  assign agrees_105 = stall_105 == stall;
  assign agrees_108 = stall_108 == stall;
  assign agrees_low_inverted = stall_low_inverted == stall;

endmodule

bind pzu_engine freeze_sites u_freeze_sites (
  .first_step          (first_step),
  .last_valid          (last_valid),
  .last_kind           (last_kind),
  .lo_valid            (lo_valid),
  .hi_valid            (hi_valid),
  .tail_busy           (tail_busy),
  .stall_low           (stall_low),
  .stall_high          (stall_high),
  .stall               (stall),
  .agrees_104          (),
  .agrees_105          (),
  .agrees_108          (),
  .agrees_low_inverted ()
);
