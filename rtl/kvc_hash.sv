// Key hash: four sketch row indices, slice select and set index
module kvc_hash
  import kvc_pkg::*;
(
  input  logic [KEY_W-1:0]       key,
  output logic [ROW_INDEX_W-1:0] row_index [ROWS],
  output logic [SLICE_W-1:0]     slice,
  output logic [SET_W-1:0]       set
);

  localparam int FOLD_W = 130;
  localparam int FOLD_PARTS = FOLD_W / ROW_INDEX_W;
  localparam int ROW_ROTATE [ROWS] = '{0, 41, 82, 123};
  localparam int SLICE_ROTATE = 19;

  function automatic logic [KEY_W-1:0] rotate_left(input logic [KEY_W-1:0] value, input int amount);
    return (value << amount) | (value >> (KEY_W - amount));
  endfunction

  function automatic logic [ROW_INDEX_W-1:0] fold(input logic [KEY_W-1:0] value);
    logic [FOLD_W-1:0] extended;
    logic [ROW_INDEX_W-1:0] folded;
    extended = {{(FOLD_W-KEY_W){1'b0}}, value};
    folded = '0;
    for (int part = 0; part < FOLD_PARTS; part++) begin
      folded = folded ^ extended[part*ROW_INDEX_W +: ROW_INDEX_W];
    end
    return folded;
  endfunction

  logic [ROW_INDEX_W-1:0] select_index;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_index[row] = fold(rotate_left(key, ROW_ROTATE[row]));
    end
  end

  assign select_index = fold(rotate_left(key, SLICE_ROTATE));
  assign slice = select_index[ROW_INDEX_W-1 -: SLICE_W];
  assign set = select_index[SET_W-1:0];

endmodule
