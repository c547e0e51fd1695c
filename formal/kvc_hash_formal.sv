// Two copies of kvc_hash on keys that differ only in their low DIFFERENCE_W bits: some sketch row must
// tell them apart. With 40 row index bits the property cannot hold for a 64-bit difference.
module kvc_hash_formal
  import kvc_pkg::*;
#(
  parameter int DIFFERENCE_W = 32
) (
  input logic [KEY_W-1:0]        key,
  input logic [DIFFERENCE_W-1:0] difference
);

  logic [ROW_INDEX_W-1:0] rows_a [ROWS];
  logic [ROW_INDEX_W-1:0] rows_b [ROWS];
  logic                   all_equal;

  kvc_hash u_hash_a (
    .key      (key),
    .row_index(rows_a),
    .slice    (),
    .set      ()
  );

  kvc_hash u_hash_b (
    .key      (key ^ {{(KEY_W-DIFFERENCE_W){1'b0}}, difference}),
    .row_index(rows_b),
    .slice    (),
    .set      ()
  );

  always_comb begin
    all_equal = 1'b1;
    for (int row = 0; row < ROWS; row++) begin
      if (rows_a[row] != rows_b[row]) all_equal = 1'b0;
    end
  end

  formal_assume u_difference (
    .holds(difference != '0)
  );

  formal_assert u_rows_differ (
    .holds(!all_equal)
  );

endmodule
