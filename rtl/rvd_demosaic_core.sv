module rvd_demosaic_core
  import rvd_demosaic_pkg::*;
  import rvd_reorder_pkg::RD_LATENCY;
(
  input  logic              clk,
  input  logic              rst_n_i,
  input  token_t            token,
  input  logic [3:0][127:0] rd_data,
  input  logic [127:0]      edge_rd_data,
  output logic              edge_wr_valid,
  output logic              edge_wr_odd,
  output logic [6:0]        edge_wr_column,
  output logic              edge_wr_bottom,
  output logic [1:0]        edge_wr_segment,
  output logic [127:0]      edge_wr_data,
  output logic              push,
  output logic [119:0]      push_data,
  output logic              push_last,
  output logic              push_user
);

  typedef logic [7:0][15:0] word_t;

  // the record meets its read data RD_LATENCY cycles after the request
  token_t [RD_LATENCY-1:0] delay;
  token_t                  stage4;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      delay <= '0;
    end else begin
      delay <= {delay[RD_LATENCY-2:0], token};
    end
  end

  assign stage4 = delay[RD_LATENCY-1];

  // window stage
  logic            beat5;
  logic [1:0]      step5;
  logic [1:0]      block5;
  logic [3:0][3:0] site5;
  logic            last_column5;
  logic            last5;
  logic            user5;
  logic            write5;
  logic            write_bottom5;
  logic [6:0]      write_column5;
  logic [1:0]      write_segment5;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      beat5  <= 1'b0;
      write5 <= 1'b0;
    end else begin
      beat5  <= stage4.beat;
      write5 <= stage4.write;
    end
  end

  always_ff @(posedge clk) begin
    step5          <= stage4.step;
    block5         <= stage4.block;
    last_column5   <= stage4.last_column;
    last5          <= stage4.last;
    user5          <= stage4.user;
    write_bottom5  <= stage4.write_bottom;
    write_column5  <= stage4.write_column;
    write_segment5 <= stage4.write_segment;
  end

  // one-hot site of each pixel: red, green in a red row, green in a blue row, blue
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      site5[p] <= 4'b0001 << {stage4.site_row, p[0] ^ stage4.site_column};
    end
  end

  // window rows: 0 above, 1 middle, 2 below
  word_t [2:0]       next_even;
  word_t [2:0]       next_odd;
  word_t [2:0]       current_even;
  word_t [2:0]       current_odd;
  logic [2:0][15:0]  previous;
  logic [2:0][15:0]  right;
  logic [15:0][15:0] left;
  logic [15:0]       edge14_left;
  logic [15:0]       edge15_left;
  logic [15:0]       edge14_right;
  logic [15:0]       edge15_right;

  word_t      word_even;
  word_t      word_odd;
  word_t      word_edge;
  logic [1:0] fetch_row;

  assign word_even = rd_data[{stage4.even_high, 1'b0}];
  assign word_odd  = rd_data[{stage4.odd_high, 1'b1}];
  assign word_edge = edge_rd_data;

  // slot words come in the order middle, above, below
  always_comb begin
    case (stage4.step)
      2'd0:    fetch_row = 2'd1;
      2'd1:    fetch_row = 2'd0;
      default: fetch_row = 2'd2;
    endcase
  end

  // capture at the read latency
  always_ff @(posedge clk) begin
    if (stage4.even_valid) begin
      if (stage4.step == 2'd3) begin
        right[stage4.block] <= word_even[0];
      end else begin
        next_even[fetch_row] <= word_even;
      end
      if (stage4.edge_right_capture && stage4.step == 2'd0) begin
        edge14_right <= word_even[0];
      end
      if (stage4.edge_right_capture && stage4.step == 2'd2) begin
        edge15_right <= word_even[0];
      end
    end
    if (stage4.odd_valid) begin
      next_odd[fetch_row] <= word_odd;
    end

    if (stage4.edge_valid) begin
      case (stage4.edge_target)
        EDGE_TARGET_RIGHT14: edge14_right <= word_edge[0];
        EDGE_TARGET_RIGHT15: edge15_right <= word_edge[0];
        default: begin
          case (stage4.step)
            2'd0: next_even[1] <= word_edge;
            2'd1: next_odd[1]  <= word_edge;
            2'd2: next_even[0] <= word_edge;
            2'd3: next_odd[0]  <= word_edge;
          endcase
          if (stage4.step == 2'd3 && stage4.edge14_left_capture) begin
            edge14_left <= word_edge[7];
          end
          if (stage4.step == 2'd3 && stage4.edge15_left_capture) begin
            edge15_left <= word_edge[7];
          end
        end
      endcase
    end

    case (stage4.right_source)
      RIGHT_EDGE14: right[stage4.block] <= edge14_right;
      RIGHT_EDGE15: right[stage4.block] <= edge15_right;
      default: ;
    endcase

    // block start
    if (stage4.beat && stage4.step == 2'd0) begin
      for (int k = 0; k < 3; k++) begin
        current_even[k] <= next_even[k];
        current_odd[k]  <= next_odd[k];
        if (stage4.block != 2'd0) begin
          previous[k] <= current_odd[k][7];
        end else begin
          case (stage4.left_source[k])
            SOURCE_EDGE14: previous[k] <= edge14_left;
            SOURCE_EDGE15: previous[k] <= edge15_left;
            SOURCE_MIRROR: previous[k] <= next_odd[k][0];
            default:       previous[k] <= left[stage4.row_index[k]];
          endcase
        end
      end
    end
  end

  // left column for the next tile, written a cycle after its block starts
  logic [2:0][15:0] left_write;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      left_write[k] <= '0;
      if (stage4.beat && stage4.step == 2'd0 && stage4.block == 2'd3 && stage4.left_capture[k]) begin
        left_write[k][stage4.row_index[k]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      for (int k = 0; k < 3; k++) begin
        if (left_write[k][row]) begin
          left[row] <= current_odd[k][7];
        end
      end
    end
  end

  // window of three rows and six columns around the four pixels
  logic [2:0][5:0][15:0] window;

  logic [2:0] odd_before;
  logic [2:0] even_at;
  logic [2:0] even_after;

  assign odd_before = {step5, 1'b0} - 3'd1;
  assign even_at    = {step5, 1'b0};
  assign even_after = {step5, 1'b0} + 3'd2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window[k][0] = (step5 == 2'd0) ? previous[k] : current_odd[k][odd_before];
      window[k][1] = current_even[k][even_at];
      window[k][2] = current_odd[k][even_at];
      window[k][3] = current_even[k][even_at + 3'd1];
      window[k][4] = current_odd[k][even_at + 3'd1];
      if (step5 != 2'd3) begin
        window[k][5] = current_even[k][even_after];
      end else if (block5 != 2'd3) begin
        window[k][5] = next_even[k][0];
      end else if (last_column5) begin
        window[k][5] = current_even[k][7];
      end else begin
        window[k][5] = right[k];
      end
    end
  end

  // the centre is scaled by four and pair sums by two, so that (sum + 130) >> 8 gives the
  // interpolation and the 10-bit rounding in one step
  logic [5:0][16:0]      column_sum;
  logic [3:0][2:0][17:0] sums;

  always_comb begin
    for (int q = 0; q < 6; q++) begin
      column_sum[q] = 17'(window[0][q]) + 17'(window[2][q]);
    end
    for (int p = 0; p < 4; p++) begin
      logic [17:0] centre;
      logic [17:0] horizontal;
      logic [17:0] vertical;
      logic [17:0] neighbours;
      logic [17:0] diagonal;
      centre     = {window[1][p+1], 2'b00};
      horizontal = {17'(window[1][p]) + 17'(window[1][p+2]), 1'b0};
      vertical   = {column_sum[p+1], 1'b0};
      neighbours = 18'(column_sum[p+1]) + 18'(window[1][p]) + 18'(window[1][p+2]);
      diagonal   = 18'(column_sum[p]) + 18'(column_sum[p+2]);
      sums[p] = ({54{site5[p][0]}} & {centre, neighbours, diagonal}) |
                ({54{site5[p][1]}} & {horizontal, centre, vertical}) |
                ({54{site5[p][2]}} & {vertical, centre, horizontal}) |
                ({54{site5[p][3]}} & {diagonal, neighbours, centre});
    end
  end

  logic [3:0][2:0][17:0] sums_q;
  logic                  beat_q;
  logic                  last_q;
  logic                  user_q;

  always_ff @(posedge clk) begin
    sums_q <= sums;
    last_q <= last5;
    user_q <= user5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= beat5;
    end
  end

  // rounding and saturation to 10 bits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        logic [10:0] rounded;
        rounded = 11'((19'(sums_q[p][c]) + 19'd130) >> 8);
        push_data[30*p + 10*c +: 10] = rounded[10] ? 10'h3ff : rounded[9:0];
      end
    end
  end

  assign push      = beat_q;
  assign push_last = last_q;
  assign push_user = user_q;

  // edge-row write, even half then odd half
  logic second_pending;
  logic second_bottom;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      edge_wr_valid  <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      edge_wr_valid  <= write5 || second_pending;
      second_pending <= write5;
    end
  end

  always_ff @(posedge clk) begin
    if (write5) begin
      second_bottom   <= write_bottom5;
      edge_wr_odd     <= 1'b0;
      edge_wr_column  <= write_column5;
      edge_wr_bottom  <= write_bottom5;
      edge_wr_segment <= write_segment5;
      edge_wr_data    <= write_bottom5 ? next_even[2] : next_even[1];
    end else if (second_pending) begin
      edge_wr_odd  <= 1'b1;
      edge_wr_data <= second_bottom ? next_odd[2] : next_odd[1];
    end
  end

endmodule
