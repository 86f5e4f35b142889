package rvd_demosaic_pkg;

  // where a window row comes from
  typedef enum logic [1:0] {
    SOURCE_SLOT   = 2'd0,
    SOURCE_EDGE14 = 2'd1,
    SOURCE_EDGE15 = 2'd2,
    SOURCE_MIRROR = 2'd3
  } source_t;

  // one sequencer step, carried down the read pipeline
  typedef struct packed {
    logic            beat;
    logic [1:0]      step;
    logic [1:0]      block;
    logic            site_row;
    logic            site_column;
    logic            last_column;
    logic            last;
    logic            user;
    source_t [2:0]   left_source;
    logic [2:0][3:0] row_index;
    logic [2:0]      left_capture;
    logic            even_valid;
    logic            even_high;
    logic            odd_valid;
    logic            odd_high;
    logic            edge_valid;
    logic [1:0]      edge_target;
    logic            edge14_left_capture;
    logic            edge15_left_capture;
    logic            edge_right_capture;
    logic [1:0]      right_source;
    logic            write;
    logic            write_bottom;
    logic [6:0]      write_column;
    logic [1:0]      write_segment;
  } token_t;

  localparam logic [1:0] EDGE_TARGET_WINDOW  = 2'd0;
  localparam logic [1:0] EDGE_TARGET_RIGHT14 = 2'd1;
  localparam logic [1:0] EDGE_TARGET_RIGHT15 = 2'd2;

  localparam logic [1:0] RIGHT_NONE   = 2'd0;
  localparam logic [1:0] RIGHT_EDGE14 = 2'd1;
  localparam logic [1:0] RIGHT_EDGE15 = 2'd2;

endpackage
