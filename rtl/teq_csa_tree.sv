module teq_csa_tree
  import teq_pkg::*;
#(
  parameter int WIDTH = 24,
  parameter int ROWS = 12
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = csa_rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset_at(int level);
    int offset = 0;
    for (int step = 0; step < level; step++) begin
      offset += rows_at(step);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = offset_at(LEVELS) + 2;

  // every level's rows, level 0 first
  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int IN = offset_at(level);
    localparam int OUT = offset_at(level + 1);

    for (genvar group = 0; group < COUNT / 4; group++) begin : gen_42
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] d;
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] carry_in;

      assign a = node[IN + 4 * group];
      assign b = node[IN + 4 * group + 1];
      assign c = node[IN + 4 * group + 2];
      assign d = node[IN + 4 * group + 3];

      // the carry into the next column depends only on a, b and c, so nothing ripples
      assign partial = a ^ b ^ c;
      assign carry_in = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      assign node[OUT + 2 * group] = partial ^ (d ^ carry_in);
      assign node[OUT + 2 * group + 1] = {(partial[WIDTH-2:0] & d[WIDTH-2:0]) | (partial[WIDTH-2:0] & carry_in[WIDTH-2:0]) | (d[WIDTH-2:0] & carry_in[WIDTH-2:0]), 1'b0};
    end

    if (COUNT % 4 == 3) begin : gen_32
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[IN + COUNT - 3];
      assign b = node[IN + COUNT - 2];
      assign c = node[IN + COUNT - 1];
      assign node[OUT + COUNT / 4 * 2] = a ^ b ^ c;
      assign node[OUT + COUNT / 4 * 2 + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end else begin : gen_pass
      for (genvar row = 0; row < COUNT % 4; row++) begin : gen_row
        assign node[OUT + COUNT / 4 * 2 + row] = node[IN + COUNT / 4 * 4 + row];
      end
    end
  end

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
