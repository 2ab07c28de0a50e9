package sbt_pkg;

  // multipliers per transform engine
  localparam int N_MULT = 4;

  // broadcast beat kinds
  localparam logic [1:0] BC_RES = 2'd0;
  localparam logic [1:0] BC_HDR = 2'd1;
  localparam logic [1:0] BC_TABLE = 2'd2;
  localparam logic [1:0] BC_END = 2'd3;

  localparam int CAND_W = 69;
  localparam int COST_W = 37;
  localparam int SEL_W = 3;

endpackage
