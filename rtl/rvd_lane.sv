module rvd_lane #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n_i,
  // the lane clock gate is placed at the top level
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        load_start,
  input  logic [2:0]  load_slot,
  input  logic [2:0]  load_qshift,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic        load_done,
  input  logic [8:0]  load_words,
  output logic        decode_done,
  output logic        err_past63,
  output logic        err_past_end,
  input  logic [1:0]  bayer_phase,
  output logic [6:0]  q_index,
  input  logic [7:0]  q_value,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [9:0]  out_index,
  output logic [2:0]  out_slot,
  input  logic        out_credit
);

  // tile parameters
  logic [2:0] tile_slot;
  logic [2:0] tile_qshift;
  logic [7:0] load_address;
  logic [7:0] load_next;

  assign load_address = load_start ? 8'd0 : load_next;

  always_ff @(posedge clk) begin
    if (load_start) begin
      tile_slot   <= load_slot;
      tile_qshift <= load_qshift;
    end
    if (load_start || load_valid) begin
      load_next <= load_address + 8'(load_valid);
    end
  end

  // coded tile
  logic        read_request;
  logic [7:0]  read_address;
  logic [63:0] payload_word;

  rvd_sram_256x64 u_payload (
    .clk       (clk),
    .rst_n_i   (rst_n_i),
    .enable    (load_valid || read_request),
    .write     (load_valid),
    .address   (load_valid ? load_address : read_address),
    .write_data(load_data),
    .read_data (payload_word)
  );

  // decoder
  logic             coefficient_write;
  logic [5:0]       coefficient_address;
  logic [63:0]      coefficient_data;
  logic [63:0]      coefficient_mask;
  logic [3:0]       slot_complete;
  logic [3:0][2:0]  slot_tile;
  logic [3:0][3:0]  slot_block;
  logic [3:0]       slot_zeros;
  logic [3:0][63:0] slot_valid;
  logic             slot_release;

  rvd_vld u_vld (
    .clk                (clk),
    .rst_n_i            (rst_n_i),
    .tile_start         (load_done),
    .tile_words         (load_words),
    .tile_slot          (tile_slot),
    .tile_qshift        (tile_qshift),
    .bayer_phase        (bayer_phase),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_data          (payload_word),
    .q_index            (q_index),
    .q_value            (q_value),
    .coefficient_write  (coefficient_write),
    .coefficient_address(coefficient_address),
    .coefficient_data   (coefficient_data),
    .coefficient_mask   (coefficient_mask),
    .slot_complete      (slot_complete),
    .slot_tile          (slot_tile),
    .slot_block         (slot_block),
    .slot_zeros         (slot_zeros),
    .slot_valid         (slot_valid),
    .slot_release       (slot_release),
    .decode_done        (decode_done),
    .err_past63         (err_past63),
    .err_past_end       (err_past_end)
  );

  // coefficient slots
  logic        coefficient_read;
  logic [5:0]  coefficient_read_address;
  logic [63:0] coefficient_word;

  rvd_regfile_64x64 u_coefficients (
    .clk          (clk),
    .rst_n_i      (rst_n_i),
    .write_enable (coefficient_write),
    .write_address(coefficient_address),
    .write_data   (coefficient_data),
    .write_mask   (coefficient_mask),
    .read_enable  (coefficient_read),
    .read_address (coefficient_read_address),
    .read_data    (coefficient_word)
  );

  // inverse transform
  rvd_idct #(
    .CREDITS(CREDITS)
  ) u_idct (
    .clk          (clk),
    .rst_n_i      (rst_n_i),
    .slot_complete(slot_complete),
    .slot_tile    (slot_tile),
    .slot_block   (slot_block),
    .slot_zeros   (slot_zeros),
    .slot_valid   (slot_valid),
    .slot_release (slot_release),
    .read_enable  (coefficient_read),
    .read_address (coefficient_read_address),
    .read_data    (coefficient_word),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_index    (out_index),
    .out_slot     (out_slot),
    .out_credit   (out_credit)
  );

endmodule
