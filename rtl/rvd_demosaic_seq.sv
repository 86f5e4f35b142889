module rvd_demosaic_seq
  import rvd_demosaic_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n_i,
  input  logic [6:0]      cols_m1,
  input  logic [9:0]      rows_m1,
  input  logic [1:0]      bayer_phase,
  input  logic [7:0]      slot_complete,
  input  logic            pop,
  output logic [3:0]      rd_req,
  output logic [3:0][7:0] rd_addr,
  output logic            edge_rd_req,
  output logic [6:0]      edge_rd_column,
  output logic            edge_rd_bottom,
  output logic [1:0]      edge_rd_segment,
  output logic            edge_rd_odd,
  output token_t          token,
  output logic            slot_release,
  output logic [2:0]      slot_release_id
);

  typedef struct packed {
    source_t    kind;
    logic [3:0] index;
  } row_t;

  // rows -2 and -1 are rows 14 and 15 of the tile above, or mirrors at the top of a frame,
  // and row 16 is a mirror at the bottom
  function automatic row_t row_source(input logic signed [5:0] row, input logic top);
    row_t result;
    result.kind  = SOURCE_SLOT;
    result.index = row[3:0];
    if (row == -6'sd2) begin
      result.kind  = SOURCE_EDGE14;
      result.index = 4'd14;
    end else if (row == -6'sd1) begin
      if (top) begin
        result.index = 4'd1;
      end else begin
        result.kind  = SOURCE_EDGE15;
        result.index = 4'd15;
      end
    end else if (row == 6'sd16) begin
      result.index = 4'd14;
    end
    return result;
  endfunction

  function automatic logic [1:0] bank_of(input logic row_odd, input logic odd, input logic slot_odd);
    return {row_odd, odd} + {slot_odd, 1'b0};
  endfunction

  // line is the output row plus one, so line 0 is row 15 of the tile above
  logic                       running;
  logic [6:0]                 column;
  logic [9:0]                 tile_row;
  logic [2:0]                 slot;
  logic [4:0]                 line;
  logic [1:0]                 block;
  logic [1:0]                 step;
  logic                       go_next;
  logic [$clog2(DEPTH+1)-1:0] reserved;
  logic [5:0]                 write_shadow;

  // current and next tile
  logic       top;
  logic       bottom;
  logic       first_column;
  logic       last_column;
  logic [4:0] first_line;
  logic [4:0] last_line;
  logic [6:0] next_column;
  logic [9:0] next_tile_row;
  logic [2:0] next_slot;
  logic       next_top;
  logic       next_last_column;
  logic       startable;
  logic       next_startable;
  logic       penultimate_column;
  logic       single_column;
  logic       advance;
  logic [6:0] column_next;
  logic [9:0] tile_row_next;

  assign first_line       = top ? 5'd1 : 5'd0;
  assign last_line        = bottom ? 5'd16 : 5'd15;
  assign next_column      = last_column ? 7'd0 : column + 7'd1;
  assign next_tile_row    = !last_column ? tile_row : (bottom ? 10'd0 : tile_row + 10'd1);
  assign next_slot        = slot + 3'd1;
  assign next_top         = last_column ? bottom : top;
  assign next_last_column = last_column ? single_column : penultimate_column;

  // tile flags are registered for both outcomes and chosen late by advance
  assign column_next   = advance ? next_column : column;
  assign tile_row_next = advance ? next_tile_row : tile_row;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      top                <= 1'b1;
      bottom             <= 1'b0;
      first_column       <= 1'b1;
      last_column        <= 1'b0;
      penultimate_column <= 1'b0;
      single_column      <= 1'b0;
    end else begin
      top                <= advance ? (next_tile_row == 10'd0) : (tile_row == 10'd0);
      bottom             <= advance ? (next_tile_row == rows_m1) : (tile_row == rows_m1);
      first_column       <= advance ? (next_column == 7'd0) : (column == 7'd0);
      last_column        <= advance ? (next_column == cols_m1) : (column == cols_m1);
      penultimate_column <= advance ? (last_column ? (cols_m1 == 7'd1) : (column + 7'd2 == cols_m1)) :
                                      (column + 7'd1 == cols_m1);
      single_column      <= (cols_m1 == 7'd0);
    end
  end

  // a tile starts once its own slot and the next one, which holds its right column, are complete
  assign startable      = slot_complete[slot] && (last_column || slot_complete[next_slot]);
  assign next_startable = slot_complete[next_slot] && (next_last_column || slot_complete[next_slot + 3'd1]);

  logic last_block;
  logic last_step;
  logic go;

  assign last_block = running && (line == last_line) && (block == 2'd3);
  assign last_step  = last_block && (step == 2'd3);
  assign go         = (step == 2'd0) ? next_startable : go_next;

  // fetch target: the block after the one being output
  logic       fetch_valid;
  logic [4:0] fetch_line;
  logic [1:0] fetch_block;
  logic [2:0] fetch_slot;
  logic       fetch_next;
  logic       fetch_top;
  logic       fetch_bottom;

  always_comb begin
    fetch_valid  = 1'b1;
    fetch_line   = line;
    fetch_block  = block + 2'd1;
    fetch_slot   = slot;
    fetch_next   = 1'b0;
    fetch_top    = top;
    fetch_bottom = bottom;
    if (!running) begin
      fetch_line  = first_line;
      fetch_block = 2'd0;
    end else if (block == 2'd3) begin
      if (line != last_line) begin
        fetch_line = line + 5'd1;
      end else begin
        fetch_valid  = go;
        fetch_line   = next_top ? 5'd1 : 5'd0;
        fetch_slot   = next_slot;
        fetch_next   = 1'b1;
        fetch_top    = next_top;
        fetch_bottom = 1'b0;
      end
    end
  end

  row_t fetch_above;
  row_t fetch_middle;
  row_t fetch_below;

  assign fetch_above  = row_source($signed({1'b0, fetch_line}) - 6'sd2, fetch_top);
  assign fetch_middle = row_source($signed({1'b0, fetch_line}) - 6'sd1, fetch_top);
  assign fetch_below  = row_source($signed({1'b0, fetch_line}), fetch_top);

  // window rows of the output row
  row_t [2:0] window_row;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_row[k] = row_source($signed({1'b0, line}) - 6'sd2 + 6'(k), top);
    end
  end

  // reads of this step
  logic       even_valid;
  logic [1:0] even_bank;
  logic [7:0] even_addr;
  logic       odd_valid;
  logic [1:0] odd_bank;
  logic [7:0] odd_addr;
  logic       edge_valid;
  logic [1:0] edge_target;
  logic       edge_bottom;
  logic       edge_odd;
  logic [6:0] edge_column;
  logic [1:0] edge_segment;
  logic [1:0] right_source;
  logic       write;
  row_t       step_row;
  row_t       right_row;
  logic [6:0] prefetch_column;

  assign prefetch_column = last_column ? 7'd1 : column + 7'd2;
  always_comb begin
    case (block)
      2'd0:    right_row = window_row[0];
      2'd1:    right_row = window_row[1];
      default: right_row = window_row[2];
    endcase
  end

  always_comb begin
    case (step)
      2'd0:    step_row = fetch_middle;
      2'd1:    step_row = fetch_above;
      default: step_row = fetch_below;
    endcase

    even_valid   = 1'b0;
    even_bank    = bank_of(step_row.index[0], 1'b0, fetch_slot[0]);
    even_addr    = {fetch_slot, step_row.index[3:1], fetch_block};
    odd_valid    = 1'b0;
    odd_bank     = bank_of(step_row.index[0], 1'b1, fetch_slot[0]);
    odd_addr     = {fetch_slot, step_row.index[3:1], fetch_block};
    edge_valid   = 1'b0;
    edge_target  = EDGE_TARGET_WINDOW;
    edge_bottom  = 1'b0;
    edge_odd     = step[0];
    edge_column  = column;
    edge_segment = fetch_block;
    right_source = RIGHT_NONE;

    // slot words of the middle, above and below rows
    if (step != 2'd3 && step_row.kind == SOURCE_SLOT && fetch_valid) begin
      even_valid = 1'b1;
      odd_valid  = 1'b1;
    end

    // edge words of the middle row, then of the row above
    if (fetch_valid) begin
      if (step[1] == 1'b0 && fetch_middle.kind != SOURCE_SLOT) begin
        edge_valid  = 1'b1;
        edge_bottom = (fetch_middle.kind == SOURCE_EDGE15);
      end
      if (step[1] == 1'b1 && fetch_above.kind != SOURCE_SLOT) begin
        edge_valid  = 1'b1;
        edge_bottom = (fetch_above.kind == SOURCE_EDGE15);
      end
      if (fetch_next) begin
        edge_column = next_column;
      end
    end

    // right neighbours from the next slot
    if (step == 2'd3 && running && block != 2'd3 && !last_column) begin
      if (right_row.kind == SOURCE_SLOT) begin
        even_valid = 1'b1;
        even_bank  = bank_of(right_row.index[0], 1'b0, next_slot[0]);
        even_addr  = {next_slot, right_row.index[3:1], 2'd0};
      end else begin
        right_source = (right_row.kind == SOURCE_EDGE14) ? RIGHT_EDGE14 : RIGHT_EDGE15;
      end
    end

    // right neighbours of the edge rows for the next tile. with two tile columns these are
    // this tile's own rows 14 and 15, which the core takes from the slot words instead
    if (running && fetch_line == 5'd4 && fetch_block == 2'd1 && step[1] == 1'b0) begin
      edge_valid   = 1'b1;
      edge_target  = step[0] ? EDGE_TARGET_RIGHT15 : EDGE_TARGET_RIGHT14;
      edge_bottom  = step[0];
      edge_odd     = 1'b0;
      edge_column  = prefetch_column;
      edge_segment = 2'd0;
    end

    write = fetch_valid && fetch_line == 5'd15 && !fetch_bottom && !step[0];
  end

  // the next step is prepared a cycle ahead, so that issue depends on flops alone
  logic       produce;
  logic       load;
  logic       issue;
  token_t     candidate;
  logic       candidate_valid;
  logic [3:0] candidate_request;
  logic [7:0] candidate_even_addr;
  logic [7:0] candidate_odd_addr;
  logic       candidate_edge;
  logic [6:0] candidate_edge_column;
  logic       candidate_edge_bottom;
  logic [1:0] candidate_edge_segment;
  logic       candidate_edge_odd;
  logic [2:0] candidate_slot;
  token_t     step_token;

  assign produce = running || step != 2'd0 || startable;
  assign advance = load && last_step;
  assign load    = !candidate_valid || issue;
  assign issue   = candidate_valid && !(candidate.edge_valid && write_shadow[0]) &&
                   !(candidate.beat && 32'(reserved) >= DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      running         <= 1'b0;
      column          <= '0;
      tile_row        <= '0;
      slot            <= '0;
      line            <= '0;
      block           <= '0;
      step            <= '0;
      go_next         <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (load) begin
      candidate_valid <= produce;
      if (produce) begin
        step <= step + 2'd1;
        if (!running) begin
          if (step == 2'd3) begin
            running <= 1'b1;
            line    <= first_line;
            block   <= 2'd0;
          end
        end else begin
          if (step == 2'd0 && last_block) begin
            go_next <= next_startable;
          end
          if (step == 2'd3) begin
            block <= block + 2'd1;
            if (block == 2'd3) begin
              if (line != last_line) begin
                line <= line + 5'd1;
              end else begin
                column   <= column_next;
                tile_row <= tile_row_next;
                slot     <= next_slot;
                running  <= go_next;
                line     <= next_top ? 5'd1 : 5'd0;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate                    <= step_token;
      candidate_request            <= '0;
      candidate_request[even_bank] <= even_valid;
      if (odd_valid) begin
        candidate_request[odd_bank] <= 1'b1;
      end
      candidate_even_addr    <= even_addr;
      candidate_odd_addr     <= odd_addr;
      candidate_edge         <= edge_valid;
      candidate_edge_column  <= edge_column;
      candidate_edge_bottom  <= edge_bottom;
      candidate_edge_segment <= edge_segment;
      candidate_edge_odd     <= edge_odd;
      candidate_slot         <= slot;
    end
  end

  // an edge read issued six cycles after a step that fetches rows 14 and 15 would reach the
  // macros together with their write, so it waits a cycle
  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      reserved     <= '0;
      write_shadow <= '0;
      slot_release <= 1'b0;
      rd_req       <= '0;
      edge_rd_req  <= 1'b0;
      token        <= '0;
    end else begin
      reserved     <= reserved + $bits(reserved)'(issue && candidate.beat) - $bits(reserved)'(pop);
      write_shadow <= {issue && candidate.write, write_shadow[5:1]};
      slot_release <= issue && candidate.last;
      rd_req       <= issue ? candidate_request : '0;
      edge_rd_req  <= issue && candidate_edge;
      token        <= issue ? candidate : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      slot_release_id <= '0;
    end else if (issue && candidate.last) begin
      slot_release_id <= candidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_addr[bank] <= (bank[0] == 1'b0) ? candidate_even_addr : candidate_odd_addr;
    end
    edge_rd_column  <= candidate_edge_column;
    edge_rd_bottom  <= candidate_edge_bottom;
    edge_rd_segment <= candidate_edge_segment;
    edge_rd_odd     <= candidate_edge_odd;
  end

  // step record
  always_comb begin
    step_token               = '0;
    step_token.beat          = running;
    step_token.step          = step;
    step_token.block         = block;
    step_token.site_row      = !line[0] ^ bayer_phase[1];
    step_token.site_column   = bayer_phase[0];
    step_token.last_column   = last_column;
    step_token.last          = last_step;
    step_token.user          = top && first_column && line == 5'd1 && block == 2'd0 && step == 2'd0;
    for (int k = 0; k < 3; k++) begin
      step_token.left_source[k] = first_column ? SOURCE_MIRROR : window_row[k].kind;
      step_token.row_index[k]   = window_row[k].index;
    end
    step_token.left_capture  = {line == 5'd15 && !bottom, line == last_line, line >= 5'd2};
    step_token.even_valid    = even_valid;
    step_token.even_high     = even_bank[1];
    step_token.odd_valid     = odd_valid;
    step_token.odd_high      = odd_bank[1];
    step_token.edge_valid    = edge_valid;
    step_token.edge_target   = edge_target;
    step_token.edge14_left_capture  = fetch_line == 5'd0 && fetch_block == 2'd3;
    step_token.edge15_left_capture  = fetch_line == 5'd1 && !fetch_top && fetch_block == 2'd3;
    step_token.edge_right_capture    = fetch_line == 5'd15 && fetch_block == 2'd0 && !fetch_next &&
                               last_column && column == 7'd1;
    step_token.right_source  = right_source;
    step_token.write         = write;
    step_token.write_bottom  = step[1];
    step_token.write_column  = column;
    step_token.write_segment = fetch_block;
  end

endmodule
