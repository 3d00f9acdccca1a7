package ofe_pkg;

  // sizing
  localparam int EGRESS_FIFO_DEPTH = 4;

  localparam int PORTS = 8;
  localparam int SESSIONS = 32;
  localparam int SESSIONS_PER_PORT = 4;
  localparam int BEATS = 16;

endpackage
