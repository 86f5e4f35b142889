package rvd_reorder_pkg;

  // cycles from rd_req to rd_data at the reorder ports
  localparam int RD_LATENCY = 3;

endpackage
