module rvd_vld (
  input  logic             clk,
  input  logic             rst_n_i,
  input  logic             tile_start,
  input  logic [8:0]       tile_words,
  input  logic [2:0]       tile_slot,
  input  logic [2:0]       tile_qshift,
  input  logic [1:0]       bayer_phase,
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic [63:0]      read_data,
  output logic [6:0]       q_index,
  input  logic [7:0]       q_value,
  output logic             coefficient_write,
  output logic [5:0]       coefficient_address,
  output logic [63:0]      coefficient_data,
  output logic [63:0]      coefficient_mask,
  output logic [3:0]       slot_complete,
  output logic [3:0][2:0]  slot_tile,
  output logic [3:0][3:0]  slot_block,
  output logic [3:0]       slot_zeros,
  output logic [3:0][63:0] slot_valid,
  input  logic             slot_release,
  output logic             decode_done,
  output logic             err_past63,
  output logic             err_past_end
);

  localparam logic [63:0][5:0] ZIGZAG = {
    6'd63, 6'd62, 6'd55, 6'd47, 6'd54, 6'd61, 6'd60, 6'd53,
    6'd46, 6'd39, 6'd31, 6'd38, 6'd45, 6'd52, 6'd59, 6'd58,
    6'd51, 6'd44, 6'd37, 6'd30, 6'd23, 6'd15, 6'd22, 6'd29,
    6'd36, 6'd43, 6'd50, 6'd57, 6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7, 6'd6, 6'd13, 6'd20, 6'd27,
    6'd34, 6'd41, 6'd48, 6'd40, 6'd33, 6'd26, 6'd19, 6'd12,
    6'd5, 6'd4, 6'd11, 6'd18, 6'd25, 6'd32, 6'd24, 6'd17,
    6'd10, 6'd3, 6'd2, 6'd9, 6'd16, 6'd8, 6'd1, 6'd0
  };

  function automatic logic [5:0] symbol_length(input logic [3:0] header);
    logic [5:0] length;
    case (header)
      4'd0:    length = 6'd4;
      4'd11:   length = 6'd14;
      4'd12:   length = 6'd18;
      4'd13:   length = 6'd26;
      4'd14:   length = 6'd48;
      4'd15:   length = 6'd42;
      default: length = 6'd5 + 6'(header);
    endcase
    return length;
  endfunction

  logic       decoding;
  logic       running;
  logic       stall;
  logic       advance;
  logic       stop;
  logic [8:0] words;

  // refill: one word per cycle while fewer than four words are held or in flight
  logic [8:0]        requested;
  logic [8:0]        arrived;
  logic [1:0]        returning;
  logic signed [9:0] words_ahead;
  logic [14:0]       bit_pointer;
  logic [255:0]      buffer;

  assign words_ahead  = {1'b0, requested} - {1'b0, bit_pointer[14:6]};
  assign read_request = decoding && requested != words && words_ahead < 10'sd4;
  assign read_address = requested[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      requested <= 9'd0;
      arrived   <= 9'd0;
      returning <= 2'b00;
    end else if (tile_start) begin
      requested <= 9'd0;
      arrived   <= 9'd0;
      returning <= 2'b00;
    end else begin
      requested <= requested + 9'(read_request);
      arrived   <= arrived + 9'(returning[1]);
      returning <= {returning[0], read_request};
    end
  end

  // stream bit q of the buffered payload sits at buffer[q mod 256]
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (returning[1] && arrived[1:0] == 2'(slot)) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          buffer[64*slot + bit_index] <= read_data[63 - bit_index];
        end
      end
    end
  end

  // window at the pointer, rotated one pointer bit at a time; the last six
  // bits of a 48-bit symbol are never read, so the window is 42 bits
  logic [168:0] rotate_7;
  logic [104:0] rotate_6;
  logic [72:0]  rotate_5;
  logic [56:0]  rotate_4;
  logic [48:0]  rotate_3;
  logic [44:0]  rotate_2;
  logic [42:0]  rotate_1;
  logic [41:0]  window;
  logic [3:0]   header;

  always_comb begin
    for (int i = 0; i < 169; i++) begin
      rotate_7[i] = bit_pointer[7] ? buffer[(i + 128) % 256] : buffer[i];
    end
    for (int i = 0; i < 105; i++) begin
      rotate_6[i] = bit_pointer[6] ? rotate_7[i + 64] : rotate_7[i];
    end
    for (int i = 0; i < 73; i++) begin
      rotate_5[i] = bit_pointer[5] ? rotate_6[i + 32] : rotate_6[i];
    end
    for (int i = 0; i < 57; i++) begin
      rotate_4[i] = bit_pointer[4] ? rotate_5[i + 16] : rotate_5[i];
    end
    for (int i = 0; i < 49; i++) begin
      rotate_3[i] = bit_pointer[3] ? rotate_4[i + 8] : rotate_4[i];
    end
    for (int i = 0; i < 45; i++) begin
      rotate_2[i] = bit_pointer[2] ? rotate_3[i + 4] : rotate_3[i];
    end
    for (int i = 0; i < 43; i++) begin
      rotate_1[i] = bit_pointer[1] ? rotate_2[i + 2] : rotate_2[i];
    end
    for (int i = 0; i < 42; i++) begin
      window[i] = bit_pointer[0] ? rotate_1[i + 1] : rotate_1[i];
    end
    header = {window[0], window[1], window[2], window[3]};
  end

  // symbol loop: the low six bits are summed for every header while the
  // header is still being selected, so the header only picks a sum
  // (lengths are below 64)
  logic [15:0][6:0] low_sum;
  logic [6:0]       selected_sum;
  logic [8:0]       word_next;
  logic [14:0]      next_pointer;

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      low_sum[h] = {1'b0, bit_pointer[5:0]} + {1'b0, symbol_length(4'(h))};
    end
    selected_sum = '0;
    for (int h = 0; h < 16; h++) begin
      selected_sum = selected_sum | (header == 4'(h) ? low_sum[h] : 7'd0);
    end
    word_next    = bit_pointer[14:6] + 9'd1;
    next_pointer = {selected_sum[6] ? word_next : bit_pointer[14:6], selected_sum[5:0]};
  end

  assign advance = running && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      decoding <= 1'b0;
      running  <= 1'b0;
    end else if (tile_start) begin
      decoding <= 1'b1;
      running  <= 1'b0;
    end else if (stop) begin
      decoding <= 1'b0;
      running  <= 1'b0;
    end else if (decoding && !running && (arrived == words || arrived != 9'd0)) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      bit_pointer <= 15'd0;
      words       <= tile_words;
    end else if (advance) begin
      bit_pointer <= next_pointer;
    end
  end

  // at least 49 bits are held at each symbol until the last word has arrived
  logic signed [16:0] held_bits;

  assign held_bits = 17'({arrived, 6'd0}) - 17'(bit_pointer);

  // A check is taken two edges after its attempt starts and is dropped if the reset is seen
  // meanwhile, so the state from before the reset has first reached this unit is never checked.
  enough_bits: assert property (@(posedge clk) disable iff (rst_n_i !== 1'b1)
    ##2 ((advance && arrived != words) -> held_bits >= 17'sd49));

  // symbol stage
  logic               symbol_valid;
  logic [15:0]        symbol_remaining;
  logic [47:6]        symbol_bits;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      symbol_valid <= 1'b0;
    end else if (tile_start || stop) begin
      symbol_valid <= 1'b0;
    end else if (!stall) begin
      symbol_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      symbol_remaining <= 16'({words, 6'd0}) - 16'(bit_pointer);
      for (int i = 0; i < 42; i++) begin
        symbol_bits[47 - i] <= window[i];
      end
    end
  end

  // fields
  logic [3:0]         symbol_header;
  logic               symbol_past_end;
  logic [5:0]         symbol_run;
  logic signed [15:0] symbol_level;
  logic signed [15:0] short_level;
  logic signed [31:0] long_level;

  assign symbol_header   = symbol_bits[47:44];
  // Fewer bits than the shortest symbol are past the end whatever the header is. Decide that
  // case without the header, because its bits then come from words that were never loaded.
  assign symbol_past_end = symbol_remaining[15] || symbol_remaining[14:2] == 13'd0
                           || (symbol_remaining[14:6] == 9'd0 && symbol_remaining[5:0] < symbol_length(symbol_header));
  assign symbol_run      = symbol_header > 4'd10 ? symbol_bits[43:38] : 6'd0;
  assign short_level     = symbol_bits[43:28];
  assign long_level      = symbol_bits[37:6];

  always_comb begin
    case (symbol_header)
      4'd0:         symbol_level = 16'sd0;
      4'd11:        symbol_level = 16'(signed'(symbol_bits[37:34]));
      4'd12:        symbol_level = 16'(signed'(symbol_bits[37:30]));
      4'd13, 4'd14: symbol_level = symbol_bits[37:22];
      4'd15: begin
        if (long_level[31:15] == {17{long_level[31]}}) begin
          symbol_level = long_level[15:0];
        end else if (long_level[31]) begin
          symbol_level = -16'sd32768;
        end else begin
          symbol_level = 16'sd32767;
        end
      end
      default:      symbol_level = short_level >>> (4'd15 - symbol_header);
    endcase
  end

  // field stage
  logic               field_valid;
  logic               field_eob;
  logic               field_past_end;
  logic [5:0]         field_run;
  logic signed [15:0] field_level;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      field_valid <= 1'b0;
    end else if (tile_start || stop) begin
      field_valid <= 1'b0;
    end else if (!stall) begin
      field_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      field_eob      <= symbol_header == 4'd0;
      field_past_end <= symbol_past_end;
      field_run      <= symbol_run;
      field_level    <= symbol_level;
    end
  end

  // scan position and blocks
  logic [5:0] scan_position;
  logic [3:0] block;
  logic [1:0] write_slot;
  logic [1:0] release_slot;
  logic [2:0] slots_used;
  logic [6:0] target;
  logic       take;
  logic       first;
  logic       past63;
  logic       write;
  logic       block_end;
  logic       zeros_follow;
  logic       green;

  assign target       = {1'b0, scan_position} + {1'b0, field_run};
  assign first        = scan_position == 6'd0;
  assign stall        = field_valid && decoding && first && slots_used[2];
  assign take         = field_valid && decoding && !stall;
  assign past63       = !field_past_end && target[6];
  assign write        = take && !field_past_end && !field_eob && !target[6];
  assign block_end    = take && (field_past_end || field_eob || target[6] || target[5:0] == 6'd63);
  assign zeros_follow = field_past_end || past63;
  assign stop         = take && (zeros_follow || (block_end && block == 4'd15));
  assign green        = block[2] ^ block[3] ^ bayer_phase[0] ^ bayer_phase[1];

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      scan_position <= 6'd0;
      block         <= 4'd0;
      write_slot    <= 2'd0;
    end else if (tile_start) begin
      scan_position <= 6'd0;
      block         <= 4'd0;
    end else if (block_end) begin
      scan_position <= 6'd0;
      block         <= block + 4'd1;
      write_slot    <= write_slot + 2'd1;
    end else if (write) begin
      scan_position <= target[5:0] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      decode_done  <= 1'b0;
      err_past63   <= 1'b0;
      err_past_end <= 1'b0;
    end else begin
      decode_done  <= stop;
      err_past63   <= take && past63;
      err_past_end <= take && field_past_end && words != 9'd0;
    end
  end

  // quantizer lookup, zig-zag and inverse quantization
  logic               lookup_valid;
  logic               lookup_write;
  logic               lookup_end;
  logic               lookup_zeros;
  logic [1:0]         lookup_slot;
  logic [5:0]         lookup_position;
  logic               lookup_matrix;
  logic signed [15:0] lookup_level;
  logic [2:0]         lookup_qshift;

  logic               wait_valid;
  logic               wait_write;
  logic               wait_end;
  logic               wait_zeros;
  logic [1:0]         wait_slot;
  logic [5:0]         wait_raster;
  logic signed [15:0] wait_level;
  logic [2:0]         wait_qshift;

  logic               scale_valid;
  logic               scale_write;
  logic               scale_end;
  logic               scale_zeros;
  logic [1:0]         scale_slot;
  logic [5:0]         scale_raster;
  logic signed [15:0] scale_level;
  logic [2:0]         scale_qshift;

  logic               product_valid;
  logic               product_write;
  logic               product_end;
  logic               product_zeros;
  logic [1:0]         product_slot;
  logic [5:0]         product_raster;

  logic               store_valid;
  logic               store_write;
  logic               store_end;
  logic               store_zeros;
  logic [1:0]         store_slot;
  logic [5:0]         store_raster;
  logic signed [15:0] store_coefficient;

  logic               finish_end;
  logic               finish_zeros;
  logic [1:0]         finish_slot;

  assign q_index = {lookup_matrix, lookup_position};

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      lookup_valid    <= 1'b0;
      lookup_matrix   <= 1'b0;
      lookup_position <= 6'd0;
      wait_valid      <= 1'b0;
      scale_valid     <= 1'b0;
      product_valid   <= 1'b0;
      store_valid     <= 1'b0;
      finish_end      <= 1'b0;
    end else begin
      lookup_valid    <= take;
      lookup_matrix   <= !green;
      lookup_position <= target[5:0];
      wait_valid      <= lookup_valid;
      scale_valid     <= wait_valid;
      product_valid   <= scale_valid;
      store_valid     <= product_valid;
      finish_end      <= store_valid && store_end;
    end
  end

  always_ff @(posedge clk) begin
    lookup_write  <= write;
    lookup_end    <= block_end;
    lookup_zeros  <= zeros_follow;
    lookup_slot   <= write_slot;
    lookup_level  <= field_level;
    lookup_qshift <= tile_qshift;

    wait_write  <= lookup_write;
    wait_end    <= lookup_end;
    wait_zeros  <= lookup_zeros;
    wait_slot   <= lookup_slot;
    wait_raster <= ZIGZAG[lookup_position];
    wait_level  <= lookup_level;
    wait_qshift <= lookup_qshift;

    scale_write  <= wait_write;
    scale_end    <= wait_end;
    scale_zeros  <= wait_zeros;
    scale_slot   <= wait_slot;
    scale_raster <= wait_raster;
    scale_level  <= wait_level;
    scale_qshift <= wait_qshift;

    product_write  <= scale_write;
    product_end    <= scale_end;
    product_zeros  <= scale_zeros;
    product_slot   <= scale_slot;
    product_raster <= scale_raster;

    store_write  <= product_write;
    store_end    <= product_end;
    store_zeros  <= product_zeros;
    store_slot   <= product_slot;
    store_raster <= product_raster;

    finish_zeros <= store_zeros;
    finish_slot  <= store_slot;
  end

  rvd_iq u_iq (
    .clk        (clk),
    .level      (scale_level),
    .step       (q_value),
    .shift      (scale_qshift),
    .coefficient(store_coefficient)
  );

  // coefficients stored by column: word {slot, v, u[2]}, field u[1:0]
  assign coefficient_write   = store_valid && store_write;
  assign coefficient_address = {store_slot, store_raster[2:0], store_raster[5]};
  assign coefficient_data    = {4{store_coefficient}};
  assign coefficient_mask    = 64'hffff << {store_raster[4:3], 4'd0};

  // block slots
  logic allocate;

  assign allocate = take && first;

  always_ff @(posedge clk) begin
    if (!rst_n_i) begin
      slots_used    <= 3'd0;
      release_slot  <= 2'd0;
      slot_complete <= 4'b0000;
    end else begin
      slots_used <= slots_used + 3'(allocate) - 3'(slot_release);
      if (slot_release) begin
        release_slot                <= release_slot + 2'd1;
        slot_complete[release_slot] <= 1'b0;
      end
      if (finish_end) begin
        slot_complete[finish_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_tile[write_slot]  <= tile_slot;
      slot_block[write_slot] <= block;
      slot_valid[write_slot] <= 64'd0;
    end
    if (coefficient_write) begin
      slot_valid[store_slot][{store_raster[2:0], store_raster[5:3]}] <= 1'b1;
    end
    if (finish_end) begin
      slot_zeros[finish_slot] <= finish_zeros;
    end
  end


endmodule
